// ============================================================================
// ing_clkmux.sv : two-input clock multiplexer from kit cells
// ============================================================================

module ing_clkmux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no MUX2 cell, so the multiplexer is an AO22 with its own
  // select inverter. Select is static in use, so the glitch on a select
  // change does not matter.
  INVx2_ASAP7_75t_R u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
