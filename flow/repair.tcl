# ============================================================================
# repair.tcl : electrical and setup repair on the placed netlist
# ============================================================================

source flow/common.tcl
load_design $results_dir/3_2_repair_scan.odb $func_sdc
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

repair_design

# Clocks are still ideal, so only setup is repaired here. Hold waits for the
# tree.
repair_timing -setup -setup_margin 0 -max_utilization 70

# ---------------------------------------------------------------- rebuffer chains
# repair_timing can string its own rebuffer cells into a long chain on a side
# path and then fail on that path (27 of them cost 580 ps on the first run).
# Each chain is cut back to its first two buffers, and setup is repaired
# again.
proc rebuffer_load {inst} {
  set net   [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm getInst
  }]
  if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 &&
      [string match rebuffer* [[lindex $loads 0] getName]]} {
    return [lindex $loads 0]
  }
  return ""
}

set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set next [rebuffer_load $inst]
  if {$next ne "" && [rebuffer_load $next] ne ""} {
    lappend chained [[rebuffer_load $next] getName]
  }
}
set chained [lsort -unique $chained]
puts "rebuffer chains: [llength $chained] buffers removed"
if {[llength $chained]} {
  remove_buffers {*}$chained
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0 -max_utilization 70
}

global_connect

write_db $results_dir/3_2_repair.odb
