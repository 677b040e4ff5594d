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

# Port delays are kept out of the session and only their clocks are noted.
# write_timing_model sets them aside anyway, and the divided clock arcs
# below are measured from zero delays on those clocks.
set port_clocks {}
foreach command {set_input_delay_cmd set_output_delay_cmd} {
  rename ::sta::$command ::sta::${command}_constrained
  proc ::sta::$command {pin edge clock args} {
    if {$clock ne "NULL"} {
      dict set ::port_clocks [sta::get_full_name $pin] [sta::get_name $clock]
    }
  }
}
set ::clock_tree_built 1
set failed [catch {read_constraints $func_sdc} result]
rename ::sta::set_drive_cell_cmd {}
rename ::sta::set_drive_cell_all_ports ::sta::set_drive_cell_cmd
# The constraints wrap set_input_delay_cmd once more, and call the command
# they found as ::clock_arrival::set_delay.
rename ::clock_arrival::set_delay {}
rename ::sta::set_input_delay_cmd_constrained ::clock_arrival::set_delay
rename ::sta::set_output_delay_cmd {}
rename ::sta::set_output_delay_cmd_constrained ::sta::set_output_delay_cmd
if {$failed} {
  error $result
}
set_propagated_clock [all_clocks]

set model $results_dir/6_final_$corner.lib
write_timing_model -scene $corner -library_name kimzeyite_ing_$corner -cell_name kimzeyite_ing $model

# ---------------------------------------------------------------- divided clock arcs
# write_timing_model ties each arc to the pins of the clock its paths are
# timed on, and clk_half and clk_qtr are generated inside the block. Their
# ports are timed here from clk_core on the model's terms, without derates
# or port loads and with the divided trees' latency. Both divided clocks
# rise on the clk_core edge at time zero, which the arcs refer to.
source flow/model_arcs.tcl
unset_timing_derate
set divided_clocks {clk_half clk_qtr}
set divided_started [clock seconds]

# divided ports at zero delay
set divided_inputs {}
set divided_outputs {}
dict for {name clock} $port_clocks {
  if {$clock ni $divided_clocks} continue
  set port [get_ports $name]
  if {[llength $port] != 1} {
    error "port $name is not found once"
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    lappend divided_inputs $name $port
  } else {
    lappend divided_outputs $name $port
  }
}

# input setup and hold
set groups {}
set arcs {}
foreach {name port} $divided_inputs {
  set margins [input_margins $port]
  if {![dict exists $margins captures]} continue
  foreach capture [dict keys [dict get $margins captures]] {
    if {$capture ni {"clk_half ^" "clk_qtr ^"}} {
      error "$name is captured on $capture, which the arcs from clk_core do not model"
    }
  }
  foreach {check type} {hold hold_rising setup setup_rising} {
    if {[dict exists $margins $check]} {
      dict lappend groups $name {*}[check_group $type clk_core [dict get $margins $check]]
      dict set arcs $name $check [dict get $margins $check]
    }
  }
}
set timed_inputs [dict size $groups]

# clock-to-output tables
set stream [open $model]
set text [read $stream]
close $stream
if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\);} $text -> axis]} {
  error "$model has no load table template_1 for the clock-to-output arcs"
}
# A load above the port net's own capacitance takes the place of its
# parasitics, so each table entry is the delay into that total load.
set loads [lmap value [split $axis ,] {string trim $value}]
foreach load $loads {
  set_load $load [lmap {name port} $divided_outputs {set port}]
  sta::worst_slack_cmd max
  foreach {name port} $divided_outputs {
    foreach rf {rise fall} {
      set arrivals [output_arrivals $port $rf]
      if {![dict exists $arrivals max]} continue
      foreach launch [dict keys [dict get $arrivals launches]] {
        if {$launch ni {"clk_half ^" "clk_qtr ^"}} {
          error "$name is launched on $launch, which the arcs from clk_core do not model"
        }
      }
      dict lappend delays($name) $rf [dict get $arrivals max]
      dict lappend transitions($name) $rf [get_property $port slew_max_$rf]
      if {$load == [lindex $loads 0]} {
        dict set arcs $name spread $rf [expr {[dict get $arrivals max] - [dict get $arrivals min]}]
      }
    }
  }
}
set_load 0 [lmap {name port} $divided_outputs {set port}]
set timed_outputs 0
foreach {name port} $divided_outputs {
  if {![info exists delays($name)] || [dict size $delays($name)] != 2} continue
  dict set groups $name [delay_group clk_core template_1 $axis $delays($name) $transitions($name)]
  dict set arcs $name delay [dict map {rf values} $delays($name) {lindex $values 0}]
  incr timed_outputs
}

# model with the added arcs
set stream [open $model w]
puts -nonewline $stream [add_pin_groups $text $groups]
close $stream

# ---------------------------------------------------------------- divided clock report
set spread 0.0
set csv [open $reports_dir/6_final_${corner}_divided_arcs.csv w]
puts $csv "port,clock,setup_rise_ps,setup_fall_ps,hold_rise_ps,hold_fall_ps,delay_rise_ps,delay_fall_ps,spread_ps"
dict for {name arc} $arcs {
  set row [list $name [dict get $port_clocks $name]]
  foreach key {{setup rise} {setup fall} {hold rise} {hold fall} {delay rise} {delay fall}} {
    lappend row [expr {[dict exists $arc {*}$key] ? [format %.1f [dict get $arc {*}$key]] : ""}]
  }
  if {[dict exists $arc spread]} {
    set port_spread [tcl::mathfunc::max {*}[dict values [dict get $arc spread]]]
    set spread [expr {max($spread, $port_spread)}]
    lappend row [format %.1f $port_spread]
  } else {
    lappend row ""
  }
  puts $csv [join $row ,]
}
close $csv
puts [format "divided clock arcs on %d of %d inputs and %d of %d outputs at %s in %d s, clock-to-output spread up to %.1f ps" \
  $timed_inputs [expr {[llength $divided_inputs] / 2}] $timed_outputs [expr {[llength $divided_outputs] / 2}] \
  $corner [expr {[clock seconds] - $divided_started}] $spread]

# ---------------------------------------------------------------- model check
# write_timing_model makes arcs only for clocks defined on ports, and drops
# the others without a warning, so every data port must be shown to have an
# arc. A port is let off only if its net reaches no cell of the block or is
# tied to a constant. The scan ports are held or unused in functional mode.
set stream [open $model]
set text [read $stream]
close $stream
if {![regexp {cell\s*\(\s*"?kimzeyite_ing"?\s*\)} $text]} {
  error "$model holds no cell kimzeyite_ing"
}
set current ""
set pin_arcs {}
set related_pins {}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{} $line -> current]} {
    dict set pin_arcs $current 0
  } elseif {[regexp {^\s*bus\s*\(} $line]} {
    set current ""
  } elseif {$current ne "" && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    dict set pin_arcs $current 1
  } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related]} {
    dict set related_pins $related 1
  }
}
set block [ord::get_db_block]
set bare_ports {}
set untimed_ports {}
dict for {port has_arc} $pin_arcs {
  if {$has_arc || [string match scan_* $port] || $port in {VDD VSS}} continue
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "$model has a pin $port that the block does not have"
  }
  set net [$bterm getNet]
  set cells [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]}]
  if {![llength $cells] || ([llength $cells] == 1 && [string match TIE* [lindex $cells 0]])} {
    lappend untimed_ports $port
  } else {
    lappend bare_ports $port
  }
}
if {[llength $bare_ports]} {
  file rename -force $model $model.incomplete
  error "[llength $bare_ports] of [dict size $pin_arcs] ports have no timing arc at $corner, first [lrange $bare_ports 0 4]"
}
foreach related [dict keys $related_pins] {
  if {$related ne "clk_core"} {
    file rename -force $model $model.incomplete
    error "$model has arcs from $related, and the top times the block from clk_core only"
  }
}
puts "timing model at $corner with arcs on every data port, [llength $untimed_ports] unconnected or tied ports without, first [lrange $untimed_ports 0 4]"
