# ============================================================================
# pin_place.tcl : port sides, layers and order from the data flow
# ============================================================================

source flow/common.tcl
load_design $results_dir/2_2_macro_place.odb
set block [ord::get_db_block]

set die       [$block getDieArea]
set die_x2    [microns [$die xMax]]
set die_y2    [microns [$die yMax]]
set core      [$block getCoreArea]
set core_x1   [microns [$core xMin]]
set core_y1   [microns [$core yMin]]
set core_x2   [microns [$core xMax]]
set core_y2   [microns [$core yMax]]
set keepout   [[lindex [$block getBlockages] 0] getBBox]

suppress_message PPL 70

proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# Spreads the pins evenly from one end of a stretch of edge to the other,
# alternating between the two layers. place_pin snaps each to a track.
proc place_along {pins edge from to layers} {
  set count [llength $pins]
  set step  [expr {($to - $from) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % 2}]]
    switch $edge {
      west  { set location [list 0 $along] }
      east  { set location [list $::die_x2 $along] }
      south { set location [list $along 0] }
      north { set location [list $along $::die_y2] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# ---------------------------------------------------------------- west edge
# Credit return at the south end, then the receive slots in order from the
# south, all below the keep-out.
set west_pins [concat crd_valid [bits crd_hdr 36] [bits crd_data 44]]
for {set slot 0} {$slot < 4} {incr slot} {
  lappend west_pins "rx_valid\[$slot\]"
  foreach field {rx_tag rx_mark} {
    lappend west_pins "$field\[[expr {2 * $slot}]\]" "$field\[[expr {2 * $slot + 1}]\]"
  }
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend west_pins "rx_data\[[expr {256 * $slot + $bit}]\]"
  }
}
place_along $west_pins west $core_y1 [expr {[microns [$keepout yMin]] - 1.0}] {M4 M6}

# ---------------------------------------------------------------- east edge
# Subport N in band N from the south.
set band_height [expr {($core_y2 - $core_y1) / 4}]
for {set port 0} {$port < 4} {incr port} {
  set pins [concat xb${port}_valid xb${port}_ready [bits xb${port}_sop 4] [bits xb${port}_segv 4] \
                   [bits xb${port}_data 512]]
  set from [expr {$core_y1 + $port * $band_height}]
  place_along $pins east $from [expr {$from + $band_height}] {M4 M6}
}

# ---------------------------------------------------------------- north edge
# AXI4-Lite next to the keep-out, then the scheduler: one descriptor channel
# per queue, then one grant channel per subport.
set axi_pins {}
foreach port [$block getBTerms] {
  if {[string match axi_* [$port getName]]} {
    lappend axi_pins [$port getName]
  }
}
set axi_pins [lsort -dictionary $axi_pins]

set scheduler_pins {}
for {set queue 0} {$queue < 4} {incr queue} {
  lappend scheduler_pins "sch_desc_valid\[$queue\]" "sch_desc_ready\[$queue\]"
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend scheduler_pins "sch_desc_data\[[expr {64 * $queue + $bit}]\]"
  }
}
for {set port 0} {$port < 4} {incr port} {
  lappend scheduler_pins "sch_gnt_valid\[$port\]" "sch_gnt_ready\[$port\]"
  for {set bit 0} {$bit < 36} {incr bit} {
    lappend scheduler_pins "sch_gnt_data\[[expr {36 * $port + $bit}]\]"
  }
}
place_along [concat $axi_pins $scheduler_pins] north [expr {[microns [$keepout xMax]] + 1.0}] $core_x2 {M5 M7}

# ---------------------------------------------------------------- south edge
# clk_core in the middle, then the resets, the phase reference and scan.
set south_pins [concat clk_core rst_core_n rst_half_n rst_qtr_n div_sync scan_clk scan_mode scan_en \
                       [bits scan_in 16] [bits scan_out 16]]
set middle [expr {($core_x1 + $core_x2) / 2}]
set pitch  0.5
place_along $south_pins south [expr {$middle - $pitch / 2}] \
  [expr {$middle - $pitch / 2 + $pitch * [llength $south_pins]}] {M5 M7}

# ---------------------------------------------------------------- every port placed
set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports have no place, first [lindex $unplaced 0]"
}

write_db $results_dir/2_3_pin_place.odb
