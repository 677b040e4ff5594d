# ============================================================================
# detail_place.tcl : legalization and placement checks
# ============================================================================

source flow/common.tcl
load_design $results_dir/3_2_repair.odb $func_sdc

detailed_placement
optimize_mirroring
check_placement -verbose

# Every cell now sits on a row, so the grid check covers instances too.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $results_dir/3_3_detail_place.odb
