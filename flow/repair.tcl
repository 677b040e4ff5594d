# ============================================================================
# repair.tcl : electrical and setup repair on the placed netlist
# ============================================================================

source flow/common.tcl
load_design $results_dir/3_2_repair_scan.odb $func_sdc

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

repair_design

# Clocks are still ideal, so only setup is repaired here. Hold waits for the
# tree.
repair_timing -setup -setup_margin 0 -max_utilization 70
global_connect

write_db $results_dir/3_2_repair.odb
