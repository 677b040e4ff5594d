# ============================================================================
# macro_place.tcl : bank columns and queue row from the data flow
# ============================================================================

source flow/common.tcl
load_design $results_dir/2_1_floorplan.odb
set block [ord::get_db_block]

set core      [$block getCoreArea]
set core_x1   [microns [$core xMin]]
set core_y1   [microns [$core yMin]]
set core_x2   [microns [$core xMax]]
set core_y2   [microns [$core yMax]]

# Macro origins sit on the site grid in x, and at multiples of 2.16 um in y,
# which are row boundaries that put every left-edge M4 pin on an M4 track.
# The 2 um halo around each macro is cut from the rows by tapcell.tcl.
proc place_on_grid {inst x y orientation} {
  set x [expr {$::core_x1 + round(($x - $::core_x1) / 0.054) * 0.054}]
  set y [expr {floor($y / 2.16) * 2.16}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------- bank columns
# West to east: intake and aligner, channel A, column 0 (R0), column 1 (MY),
# channel B, column 2 (R0), column 3 (MY), channel C, gearbox. Every bank has
# its pins on its west edge, so the mirrored columns face channels B and C.
# A bank needs 72 write and 64 read data registers (SDFHx1, 0.36 um2) and
# about five hold buffers (BUFx2, 0.07 um2) on each of its 80 live inputs:
# 79 um2, or 316 um2 for a column. Along the 134 um of a column's macro
# edges at 60% density that is 3.9 um, beside a 2 um halo. Channels A and C
# serve one column and channel B two, with room for the logic between.
set bank_width     8.36
set bank_height    33.60
set channel_a      10.0
set channel_b      16.0
set channel_c      10.0
set strip_width    [expr {($core_x2 - $core_x1 - 4 * $bank_width - $channel_a - $channel_b - $channel_c) / 2}]

set column_x(0)    [expr {$core_x1 + $strip_width + $channel_a}]
set column_x(1)    [expr {$column_x(0) + $bank_width}]
set column_x(2)    [expr {$column_x(1) + $bank_width + $channel_b}]
set column_x(3)    [expr {$column_x(2) + $bank_width}]
set column_orient  {R0 MY R0 MY}

# Bank row q holds quarter q (banks 4q to 4q+3), counted from the south like
# the receive slots on the west edge. The rows fill the height below the
# queue row, with room for the clock root under the lowest one.
set queue_height   28.00
set queue_y        [expr {$core_y2 - $queue_height}]
set bottom_gap     5.0
set top_gap        6.0
set row_pitch      [expr {($queue_y - $top_gap - $core_y1 - $bottom_gap - $bank_height) / 3}]

set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "bank macro [$inst getName] has no bank index"
  }
  set column [expr {$bank % 4}]
  set row    [expr {$bank / 4}]
  place_on_grid $inst $column_x($column) [expr {$core_y1 + $bottom_gap + $row * $row_pitch}] \
    [lindex $column_orient $column]
  incr banks
}
if {$banks != 16} {
  error "found $banks bank macros, expected 16"
}

# ---------------------------------------------------------------- queue row
# The four descriptor queues stand along the north edge, east of the
# keep-out, in queue order, with a pin channel west of each.
set keepout        [[lindex [$block getBlockages] 0] getBBox]
set queue_x0       [expr {[microns [$keepout xMax]] + 6.0}]
set queue_pitch    [expr {$bank_width + 6.0}]

set queues [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  $inst getName
}]]
if {[llength $queues] != 4} {
  error "found [llength $queues] queue macros, expected 4"
}
foreach name $queues index {0 1 2 3} {
  place_on_grid [$block findInst $name] [expr {$queue_x0 + $index * $queue_pitch}] $queue_y R0
}

write_db $results_dir/2_2_macro_place.odb
