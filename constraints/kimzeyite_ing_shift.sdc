# ============================================================================
# kimzeyite_ing_shift.sdc : scan shift mode constraints
# ============================================================================

# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# ---------------------------------------------------------------- test inputs
# Scan mode: every clock root, divided ones included, selects scan_clk.
# scan_en stays free, so that shift and capture paths are both timed.
set_case_analysis 1 [get_ports scan_mode]
# clk_core is stopped during scan test.
set_case_analysis 0 [get_ports clk_core]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The register files have only a typical view, so they carry 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------- drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- ports
set scan_clock  [at_mean_arrival scan_clk]
set data_inputs [all_inputs -no_clocks]

set_input_delay  {*}$scan_clock -max 4000 $data_inputs
set_input_delay  {*}$scan_clock -min 0    $data_inputs
set_output_delay {*}$scan_clock -max 4000 [all_outputs]
set_output_delay {*}$scan_clock -min 0    [all_outputs]
