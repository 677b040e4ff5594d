# ============================================================================
# kimzeyite_ing_func.sdc : functional mode constraints
# ============================================================================

# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clock cells
set half_clock_pin   u_clocks.u_half_buf.u_cell/Y
set qtr_clock_pin    u_clocks.u_qtr_buf.u_cell/Y

# ---------------------------------------------------------------- clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]

# ---------------------------------------------------------------- clk_half and clk_qtr
# Generated on the buffer behind each divider register, not on the register
# output: a generated clock on a divider's own output stops the tree builder.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 [get_pins $half_clock_pin]
# Same for the divide-by-4 register, which rises on the same clk_core edge.
create_generated_clock -name clk_qtr  -source [get_ports clk_core] -divide_by 4 [get_pins $qtr_clock_pin]

set_clock_uncertainty -setup 60  [get_clocks clk_half]
set_clock_uncertainty -hold  10  [get_clocks clk_half]
set_clock_uncertainty -setup 120 [get_clocks clk_qtr]
set_clock_uncertainty -hold  10  [get_clocks clk_qtr]

# ---------------------------------------------------------------- test inputs
# Functional mode: every clock root selects its functional clock, and scan_clk
# is left undefined.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops and clock gates take their functional inputs.
set_case_analysis 0 [get_ports scan_en]
# scan_clk is held low outside scan test.
set_case_analysis 0 [get_ports scan_clk]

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

# ---------------------------------------------------------------- receive and phase reference
set core_clock [at_mean_arrival clk_core]

set_input_delay {*}$core_clock -max 400 [get_ports rx_*]
set_input_delay {*}$core_clock -min 0   [get_ports rx_*]

set_input_delay {*}$core_clock -max 500 [get_ports div_sync]
set_input_delay {*}$core_clock -min 0   [get_ports div_sync]

# ---------------------------------------------------------------- credit return
set qtr_clock [at_mean_arrival clk_qtr]

set_output_delay {*}$qtr_clock -max 1600 [get_ports crd_*]
set_output_delay {*}$qtr_clock -min 0    [get_ports crd_*]

# ---------------------------------------------------------------- crossbar subports
set half_clock [at_mean_arrival clk_half]

set_input_delay  {*}$half_clock -max 1000 [get_ports xb*_ready]
set_input_delay  {*}$half_clock -min 0    [get_ports xb*_ready]

set subport_outputs [get_ports {xb*_valid xb*_data* xb*_sop* xb*_segv*}]
set_output_delay {*}$half_clock -max 1000 $subport_outputs
set_output_delay {*}$half_clock -min 0    $subport_outputs

# ---------------------------------------------------------------- scheduler
set_input_delay  {*}$half_clock -max 900 [get_ports -filter "direction == input" sch_*]
set_input_delay  {*}$half_clock -min 0   [get_ports -filter "direction == input" sch_*]
set_output_delay {*}$half_clock -max 900 [get_ports -filter "direction == output" sch_*]
set_output_delay {*}$half_clock -min 0   [get_ports -filter "direction == output" sch_*]

# ---------------------------------------------------------------- AXI4-Lite
set_input_delay  {*}$half_clock -max 700 [get_ports -filter "direction == input" axi_*]
set_input_delay  {*}$half_clock -min 0   [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$half_clock -max 700 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$half_clock -min 0   [get_ports -filter "direction == output" axi_*]

# ---------------------------------------------------------------- scan chain ends
set_input_delay  {*}$core_clock -max 500 [get_ports scan_in*]
set_input_delay  {*}$core_clock -min 0   [get_ports scan_in*]
set_output_delay {*}$core_clock -max 500 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0   [get_ports scan_out*]

# ---------------------------------------------------------------- resets
set reset_ports [get_ports {rst_core_n rst_half_n rst_qtr_n}]

# The zero input delays tie each reset to its own clock. The bound below
# replaces their setup check.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_half 0 [get_ports rst_half_n]
set_input_delay -clock clk_qtr  0 [get_ports rst_qtr_n]

# Each reset is asynchronous and goes only to a two-flop synchronizer on its
# own clock, so it is bounded from the pin rather than timed to a clock edge.
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
# The synchronizer's first stage may go metastable anyway, so no hold check.
set_false_path -hold -from $reset_ports
