# ============================================================================
# global_place.tcl : port buffers, tie cells and timing-driven placement
# ============================================================================

source flow/common.tcl
load_design $results_dir/2_6_scan_swap.odb $func_sdc
set block [ord::get_db_block]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# ---------------------------------------------------------------- netlist
# The buffers of the clock wrappers carry the generated clocks, so only
# synthesis buffers are removed.
set clock_buffers [lmap inst [$block getInsts] {
  if {![string match BUF*_ASAP7_75t_R [[$inst getMaster] getName]]} continue
  get_cells [$inst getName]
}]
set_dont_touch $clock_buffers
remove_buffers
unset_dont_touch $clock_buffers

# Synthesis leaves one tie cell for all the write masks. Each load gets its own.
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L

buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# buffer_ports skips inputs held by case analysis.
foreach port {scan_mode scan_en scan_clk} {
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[$block findBTerm $port] getNet] getName] \
    -buffer_name ${port}_buffer
}

# ---------------------------------------------------------------- placement
global_placement -timing_driven -routability_driven -density 0.60

# Global placement leaves a few cells across the keep-out's edge. They are
# legalized here, so that the checks and the scan stitching see every cell
# on a row.
detailed_placement
global_connect

write_db $results_dir/3_1_global_place.odb
