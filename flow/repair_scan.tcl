# ============================================================================
# repair_scan.tcl : electrical repair of the scan enable in shift mode
# ============================================================================

source flow/common.tcl
load_design $results_dir/3_2_scan_stitch.odb $shift_sdc

# scan_en is held by case analysis in the functional constraints, so only
# the shift constraints show its fanout of one SE pin per flip-flop.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement

repair_design
global_connect

write_db $results_dir/3_2_repair_scan.odb
