// ============================================================================
// ing_bank.sv : payload bank macro with gated clocks
// ============================================================================

module ing_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_row,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_row,
  output logic [63:0] rd_data
);

  // ---------------------------------------------------------------- clock gates
  logic write_clk;
  logic read_clk;

  ing_clkgate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  ing_clkgate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // ---------------------------------------------------------------- macro
  // Every write covers the whole 8-byte word, because a segment always fills
  // two whole banks.
  fakeregfile_128x64 u_ram (
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_row),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_row),
    .rdata_out (rd_data)
  );

endmodule
