# ============================================================================
# views.tcl : abstract LEF, SPEF and timing models for the top
# ============================================================================

source flow/common.tcl
source flow/corner.tcl
set_thread_count 4
suppress_message STA 1212
suppress_message ORD 2056

set view     $::env(VIEW)
set database [expr {[info exists ::env(VIEWS_ODB)] ? $::env(VIEWS_ODB) : "$results_dir/6_final.odb"}]
set spef     $results_dir/6_final.spef

if {$view ni {lef spef lib}} {
  error "unknown VIEW $view"
}

# ---------------------------------------------------------------- abstract
# Every layer the block uses is blocked over the whole outline, with the
# pins on its edges. The monitor keep-out is then cut out of each blockage,
# as the integration notes, section 1, require. The block's own routing
# obstructions over the keep-out would otherwise block it too.
proc subtract_box {box hole} {
  lassign $box x1 y1 x2 y2
  lassign $hole hx1 hy1 hx2 hy2
  set hx1 [expr {max($hx1, $x1)}]
  set hy1 [expr {max($hy1, $y1)}]
  set hx2 [expr {min($hx2, $x2)}]
  set hy2 [expr {min($hy2, $y2)}]
  if {$hx1 >= $hx2 || $hy1 >= $hy2} {
    return [list $box]
  }
  set pieces {}
  if {$y1 < $hy1} {
    lappend pieces [list $x1 $y1 $x2 $hy1]
  }
  if {$hy2 < $y2} {
    lappend pieces [list $x1 $hy2 $x2 $y2]
  }
  if {$x1 < $hx1} {
    lappend pieces [list $x1 $hy1 $hx1 $hy2]
  }
  if {$hx2 < $x2} {
    lappend pieces [list $hx2 $hy1 $x2 $hy2]
  }
  return $pieces
}

if {$view eq "lef"} {
  read_db $database
  set block [ord::get_db_block]
  set keepout [[lindex [$block getBlockages] 0] getBBox]
  set hole [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]

  set lef $results_dir/6_final.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set stream [open $lef]
  set lines [split [read $stream] \n]
  close $stream
  set in_obstructions 0
  set cut 0
  set rewritten {}
  foreach line $lines {
    if {$line eq "  OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && $line eq "  END"} {
      set in_obstructions 0
    } elseif {$in_obstructions && [regexp {^(\s+)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x1 y1 x2 y2]} {
      set box [lmap value [list $x1 $y1 $x2 $y2] {dbu $value}]
      foreach piece [subtract_box $box $hole] {
        lappend rewritten "${indent}RECT [join [lmap value $piece {format %.11g [microns $value]}]] ;"
      }
      incr cut
      continue
    }
    lappend rewritten $line
  }
  if {!$cut} {
    error "$lef has no obstructions to cut the keep-out from"
  }
  set stream [open $lef w]
  puts -nonewline $stream [join $rewritten \n]
  close $stream
  puts "abstract written with the keep-out cut from $cut obstructions"
  exit
}

# ---------------------------------------------------------------- parasitics
# ASAP7 has one set of extraction rules, so one SPEF serves both corners.
if {$view eq "spef"} {
  read_db $database
  if {![design_is_routed -verbose]} {
    error "[file tail $database] is not routed, and parasitics are extracted from routed wires only"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  exit
}

# ---------------------------------------------------------------- timing model
# One corner per session. With several corners loaded the fast model takes
# the slow clock-to-output delays and hides hold misses at the top.
set corner $::env(CORNER)
if {$corner ni {slow fast}} {
  error "unknown CORNER $corner"
}
if {![file exists $spef]} {
  error "$spef is missing, and a timing model without parasitics is no hand-off view"
}

read_corner $corner
read_db $database
read_spef $spef

# The clock port gets no driving cell. write_timing_model counts that cell's
# delay into every arc from the clock, OpenSTA has no command that removes a
# driving cell, and set_input_transition or set_drive leave it in place.
rename ::sta::set_drive_cell_cmd ::sta::set_drive_cell_all_ports
proc ::sta::set_drive_cell_cmd {library cell port args} {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    return
  }
  ::sta::set_drive_cell_all_ports $library $cell $port {*}$args
}
set ::clock_tree_built 1
set failed [catch {read_constraints $func_sdc} result]
rename ::sta::set_drive_cell_cmd {}
rename ::sta::set_drive_cell_all_ports ::sta::set_drive_cell_cmd
if {$failed} {
  error $result
}
set_propagated_clock [all_clocks]

set model $results_dir/6_final_$corner.lib
write_timing_model -scene $corner -library_name kimzeyite_ing_$corner -cell_name kimzeyite_ing $model

# ---------------------------------------------------------------- model check
# write_timing_model makes arcs only for clocks defined on ports. Paths that
# start or end at a clock generated inside the block are dropped without a
# warning, so every data port must be shown to have an arc. The scan ports
# are held or unused in functional mode.
set stream [open $model]
set text [read $stream]
close $stream
if {![regexp {cell\s*\(\s*"?kimzeyite_ing"?\s*\)} $text]} {
  error "$model holds no cell kimzeyite_ing"
}
set current ""
set pin_arcs {}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> current]} {
    dict set pin_arcs $current 0
  } elseif {[regexp {^\s*bus\s*\(} $line]} {
    set current ""
  } elseif {$current ne "" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    dict set pin_arcs $current 1
  }
}
set bare_ports {}
dict for {port has_arc} $pin_arcs {
  if {$has_arc || [string match scan_* $port] || $port in {VDD VSS}} continue
  lappend bare_ports $port
}
if {[llength $bare_ports]} {
  file rename -force $model $model.incomplete
  error "[llength $bare_ports] of [dict size $pin_arcs] ports have no timing arc at $corner, first [lrange $bare_ports 0 4]"
}
puts "timing model at $corner with arcs on every data port"
