# ============================================================================
# floorplan.tcl : outline, rows and the monitor keep-out
# ============================================================================

source flow/common.tcl
load_design $results_dir/1_synth.odb
set block [ord::get_db_block]

# ---------------------------------------------------------------- outline
# Sized from the synthesis of the full RTL (ALIGN_POSITIONS = 8), before
# scan, taps, trees and repair:
#   standard cells     17626.56 um2 (135,163 cells)
#   macros              5430.66 um2 (16 x 8.36 x 33.60, 4 x 8.36 x 28.00)
#   core at 48%        (17626.56 + 5430.66) / 0.48 = 48035.9 um2
# The die is 0.54k by 0.81k um, so that it is exactly 1.5 times taller than
# wide and the core, 1.08 um inside it, keeps the site and row grid. k = 335
# gives a core of 178.740 x 269.190 um = 48115.0 um2, which is 47.9%.
set die_width    180.900
set die_height   271.350
set core_margin    1.080

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

source $platform_dir/openRoad/make_tracks.tcl

# ---------------------------------------------------------------- keep-out
# The top places its process and thermal monitor in the north-west corner.
set keepout_size 30.0
set keepout [list 0 [expr {$die_height - $keepout_size}] $keepout_size $die_height]
lassign [lmap value $keepout {dbu $value}] keepout_x1 keepout_y1 keepout_x2 keepout_y2

odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}

# Rows are cut back to the keep-out's east edge, so that neither taps nor the
# rails of the power grid enter it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box xMin] >= $keepout_x2} {
    continue
  }
  set site   [$row getSite]
  set name   [$row getName]
  set orient [$row getOrient]
  set y      [$box yMin]
  set skip   [expr {($keepout_x2 - [$box xMin] + $site_width - 1) / $site_width}]
  set x      [expr {[$box xMin] + $skip * $site_width}]
  set count  [expr {[$row getSiteCount] - $skip}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $count $site_width
}

write_db $results_dir/2_1_floorplan.odb
