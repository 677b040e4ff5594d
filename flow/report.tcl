# ============================================================================
# report.tcl : placed timing, area, congestion and layout dump
# ============================================================================

source flow/common.tcl
load_design $results_dir/3_3_detail_place.odb $func_sdc
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
estimate_parasitics -placement

set summary [open $reports_dir/3_4_report.txt w]
puts $summary "Placed kimzeyite_ing at SS, ideal clocks, func mode"

# ---------------------------------------------------------------- setup per clock
puts $summary "\nSetup (ps)"
puts $summary [format "  %-12s %10s %12s %10s" group "worst" "TNS" "failing"]
foreach group [lsort [sta::path_group_names]] {
  set worst ""
  set total 0.0
  set failing 0
  foreach pin [sta::endpoints] {
    set slack [sta::endpoint_slack $pin $group max]
    if {$slack > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst ne ""} {
    puts $summary [format "  %-12s %10.1f %12.1f %10d" $group $worst $total $failing]
  }
}

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $reports_dir/3_4_setup_paths.txt

# ---------------------------------------------------------------- area
set core_area   [expr {[microns [[$block getCoreArea] dx]] * [microns [[$block getCoreArea] dy]]}]
set cell_area   0.0
set macro_area  0.0
set cells       0
set taps        0
set flops       0
set slvt        0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
puts $summary "\nArea"
puts $summary [format "  core                 %10.1f um2" $core_area]
puts $summary [format "  standard cells       %10.1f um2" $cell_area]
puts $summary [format "  macros               %10.1f um2" $macro_area]
puts $summary [format "  utilization          %10.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary "\nCells"
puts $summary [format "  cells                %10d (taps and end caps aside)" $cells]
puts $summary [format "  taps and end caps    %10d" $taps]
puts $summary [format "  scan flip-flops      %10d" $flops]
puts $summary [format "  SLVT                 %10.1f %%" [expr {100.0 * $slvt / $cells}]]

# ---------------------------------------------------------------- congestion
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose -congestion_report_file $reports_dir/3_4_congestion.rpt
set overflow 0
if {[file exists $reports_dir/3_4_congestion.rpt]} {
  set stream [open $reports_dir/3_4_congestion.rpt]
  foreach line [split [read $stream] \n] {
    if {[string match violation* [string trim $line]]} {
      incr overflow
    }
  }
  close $stream
}
puts $summary "\nGlobal route, clock nets aside"
puts $summary [format "  congested gcells     %10d" $overflow]
puts $summary "  overflow free        [expr {$overflow ? "no" : "yes"}]"

close $summary

# ---------------------------------------------------------------- layout dump
# Only flip-flops keep their unit in their name after flat synthesis. Every
# other cell takes the unit of the first flip-flop whose fan-in cone holds
# it, found backwards from the flip-flops' inputs.
proc unit_of_name {name} {
  if {[regexp {^(u_reader\.u_gearbox|u_[a-z]+|g_bank)} $name -> unit]} {
    return [string map {u_reader.u_gearbox u_gearbox} $unit]
  }
  return ""
}

set frontier {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit($inst) macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set unit($inst) tap
  } elseif {[$master isSequential] || [string match ICG* [$master getName]]} {
    set name_unit [unit_of_name [$inst getName]]
    if {$name_unit ne ""} {
      set unit($inst) $name_unit
      lappend frontier $inst
    }
  }
}
while {[llength $frontier]} {
  set next {}
  foreach inst $frontier {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        if {[info exists unit($source)]} continue
        set unit($source) $unit($inst)
        lappend next $source
      }
    }
  }
  set frontier $next
}

set dump [open $reports_dir/3_4_layout.txt w]
set die [$block getDieArea]
puts $dump "die 0 0 [microns [$die xMax]] [microns [$die yMax]]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $dump "keepout [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set label [expr {[info exists unit($inst)] ? $unit($inst) : "other"}]
  puts $dump "$label [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
close $dump
