# ============================================================================
# kimzeyite_ing.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/kimzeyite_ing.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/kimzeyite_ing/results/1_synth.v"
odb   = "build/kimzeyite_ing/results/6_final.odb"
gds   = "build/kimzeyite_ing/results/6_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kimzeyite_ing_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kimzeyite_ing_shift.sdc"]

# ---------------------------------------------------------------- reset crossings
[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous block reset, asserted and released through ing_sync u_clocks.u_core_sync on clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_half_n"]
modes  = ["func"]
reason = "asynchronous reset of the clk_half domain, asserted and released through ing_sync u_clocks.u_half_sync on clk_half"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_qtr_n"]
modes  = ["func"]
reason = "asynchronous reset of the clk_qtr domain, asserted and released through ing_sync u_clocks.u_qtr_sync on clk_qtr"

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops after the floorplan and the sixteen chains are stitched after global placement; with scan_en at 0 every scan flip-flop takes its D input"

# ---------------------------------------------------------------- simulation
# The divided clocks come from flip-flops of clk_core. In a netlist without
# delays every divided-clock register would then capture clk_core data of the
# same edge, one cycle early. Flip-flops get 20 ps from clock to output, and
# the two dividers 1 ps, so that the divided clocks rise before any data
# moves, as they do in the block.
[sim]
delay_ps = { "*DF*" = 20, "u_clocks.half_divider_q*" = 1, "u_clocks.qtr_divider_q*" = 1 }

# The dividers are written with blocking assignments for the same reason, and
# Yosys's reading turns them into ordinary flip-flops.
[[mutants.keep]]
module = "ing_clocks"
reason = "the dividers need their blocking assignments, which Yosys's reading drops, so that divided-clock registers capture clk_core data as the hardware does"
