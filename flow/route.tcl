# ============================================================================
# route.tcl : global routing on M2 to M7
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_design $results_dir/4_cts.odb $func_sdc
set block [ord::get_db_block]
set_thread_count 12

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# ---------------------------------------------------------------- global route
# M2 and M3 carry the cell pins and the bank channels, so they are kept
# further from their capacity than the upper layers.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-$max_routing_layer 0.20

# ---------------------------------------------------------------- rail vias
source flow/rail_vias.tcl
cut_rail_vias $block

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose

# ---------------------------------------------------------------- timing at global route
# Setup is repaired after the tree. A repair on the global routes takes as
# long as that one at this size, so misses that remain are left to the ECO
# on the routed database.
estimate_parasitics -global_routing
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]

set report [open $reports_dir/5_1_global_route.rpt w]
puts $report "Global route of kimzeyite_ing, SS, global route parasitics"
puts $report [format "  %-24s %10s %12s" "" "worst (ps)" "total (ps)"]
puts $report [format "  %-24s %10.1f %12.1f" "setup" $worst $total]
puts $report "  overflow                          0 (global routing stops on any)"
close $report

# A miss of more than 15% of the period at global route points to a broken
# netlist or constraint rather than to paths for repair, so the run stops.
if {$worst < -150} {
  error "setup misses by [format %.1f $worst] ps at global route"
}

# ---------------------------------------------------------------- antennas
if {[antenna_rules_present] && [check_antennas -report_file $reports_dir/5_1_antennas.rpt]} {
  repair_antennas -iterations 5
  check_placement -verbose
}

write_db $results_dir/5_1_global_route.odb
