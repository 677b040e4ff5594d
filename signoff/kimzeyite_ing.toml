# ============================================================================
# kimzeyite_ing.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/kimzeyite_ing.limits.toml"
design  = "design.json"
patience = 4

# The database that the checks read: the final one, or an earlier stage's
# given by -D stage=NAME for a partial run while working.
[vars]
stage = "6_final"

[files]
synth = "build/kimzeyite_ing/results/1_synth.v"
odb   = "build/kimzeyite_ing/results/$stage.odb"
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

# ---------------------------------------------------------------- netlist structure
[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of both responses is always 0 (interface specification, section 2.6)"

[[allow]]
what   = "unread_input"
names  = [
          "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]",
          "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]",
          "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]",
          "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]",
          "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]",
          "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]",
          "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]",
          "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"
]
reason = "CTRL holds the only writable bits, bits 2:0 in byte 0, and STATUS is cleared through bit 1, so write data above bit 2 and the strobes of bytes 1 to 3 have nothing to write (interface specification, section 3)"

[[allow]]
what   = "unread_input"
names  = [
          "sch_gnt_data[0]", "sch_gnt_data[28]", "sch_gnt_data[29]",
          "sch_gnt_data[30]", "sch_gnt_data[31]", "sch_gnt_data[32]",
          "sch_gnt_data[33]", "sch_gnt_data[34]", "sch_gnt_data[35]",
          "sch_gnt_data[36]", "sch_gnt_data[64]", "sch_gnt_data[65]",
          "sch_gnt_data[66]", "sch_gnt_data[67]", "sch_gnt_data[68]",
          "sch_gnt_data[69]", "sch_gnt_data[70]", "sch_gnt_data[71]",
          "sch_gnt_data[72]", "sch_gnt_data[100]", "sch_gnt_data[101]",
          "sch_gnt_data[102]", "sch_gnt_data[103]", "sch_gnt_data[104]",
          "sch_gnt_data[105]", "sch_gnt_data[106]", "sch_gnt_data[107]",
          "sch_gnt_data[108]", "sch_gnt_data[136]", "sch_gnt_data[137]",
          "sch_gnt_data[138]", "sch_gnt_data[139]", "sch_gnt_data[140]",
          "sch_gnt_data[141]", "sch_gnt_data[142]", "sch_gnt_data[143]"
]
reason = "a grant returns the descriptor's handle unchanged; its address bit 0 is always 0 and its sequence number (bits 35:28) serves the scheduler's ordering, so the reader uses neither (interface specification, section 2.4)"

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
delay_ps = { "*DF*" = 20, "u_clocks.u_divider.half_q*" = 1, "u_clocks.u_divider.qtr_q*" = 1 }

# The dividers are written with blocking assignments for the same reason, and
# Yosys's reading turns them into ordinary flip-flops.
[[mutants.keep]]
module = "ing_divider"
reason = "the two divider registers, alone in this module, need their blocking assignments, which Yosys's reading drops, so that divided-clock registers capture clk_core data as the hardware does"
