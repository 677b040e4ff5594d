// ============================================================================
// ing_clkbuf.sv : clock buffer cell wrapper
// ============================================================================

module ing_clkbuf (
  input  logic clk,
  output logic clk_out
);

  // The constraints define the divided clocks on the output of this cell, so
  // that their latency includes the divider register.
  BUFx4_ASAP7_75t_R u_cell (
    .A (clk),
    .Y (clk_out)
  );

endmodule
