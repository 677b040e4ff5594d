# ============================================================================
# detail_route.tcl : detailed routing from the global routes
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_design $results_dir/5_1_global_route.odb $func_sdc
set block [ord::get_db_block]
set_thread_count 12
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

# The global routes, pin access points and rail via cuts come from the
# global route stage, which stores them in its database.
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {!$guided} {
  error "5_1_global_route.odb holds no global routes"
}
puts "nets with global routes: $guided"

# ---------------------------------------------------------------- detailed route
# The router keeps to the layers of the global routes: signals on M2 to M7, with M1
# for pin access only.
detailed_route \
  -output_drc           $reports_dir/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter      64 \
  -verbose              1

if {[antenna_rules_present] && [check_antennas -report_file $reports_dir/5_2_antennas.rpt]} {
  error "antenna violations remain after detailed routing"
}
if {![design_is_routed -verbose]} {
  error "the design has unrouted nets"
}

write_db $results_dir/5_route.odb
