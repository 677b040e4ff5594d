// ============================================================================
// ing_queue.sv : descriptor queue macro with gated clocks
// ============================================================================

module ing_queue (
  input  logic        core_clk,
  input  logic        half_clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [5:0]  wr_entry,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_entry,
  output logic [63:0] rd_data
);

  // ---------------------------------------------------------------- clock gates
  logic write_clk;
  logic read_clk;

  ing_clkgate u_write_gate (
    .clk         (core_clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ing_clkgate u_read_gate (
    .clk         (half_clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // ---------------------------------------------------------------- macro
  fakeregfile_64x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_entry),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_entry),
    .rdata_out (rd_data)
  );

endmodule
