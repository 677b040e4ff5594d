// ============================================================================
// divider_phase_tb.sv : divider phase after core reset release
// ============================================================================

`timescale 1ns/1ps

module divider_phase_tb;

  logic       clk_core   = 1'b0;
  logic       scan_clk   = 1'b0;
  logic       scan_mode  = 1'b0;
  logic       div_sync   = 1'b0;
  logic       rst_core_n = 1'b0;
  logic       rst_half_n = 1'b1;
  logic       rst_qtr_n  = 1'b1;
  logic       core_clk;
  logic       half_clk;
  logic       qtr_clk;
  logic       core_rst;
  logic       half_rst;
  logic       half_pin_rst;
  logic       qtr_rst;
  logic [1:0] core_phase;
  logic       phase_error;

  ing_clocks dut (
    .clk_core     (clk_core),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .div_sync     (div_sync),
    .rst_core_n   (rst_core_n),
    .rst_half_n   (rst_half_n),
    .rst_qtr_n    (rst_qtr_n),
    .core_clk     (core_clk),
    .half_clk     (half_clk),
    .qtr_clk      (qtr_clk),
    .core_rst     (core_rst),
    .half_rst     (half_rst),
    .half_pin_rst (half_pin_rst),
    .qtr_rst      (qtr_rst),
    .core_phase   (core_phase),
    .phase_error  (phase_error)
  );

  always #0.5 clk_core = ~clk_core;

  // ---------------------------------------------------------------- station phase
  // phase counts the station's clk_core cycles. div_sync is high in phase 3,
  // the cycle before clk_half and clk_qtr must rise together. +shift=N moves
  // the pulse that the block sees by N cycles, which is a misplaced div_sync.
  integer phase = 0;
  integer shift = 0;

  always @(posedge clk_core) begin
    phase    <= (phase + 1) % 4;
    div_sync <= ((phase + 1 + shift) % 4) == 3;
  end

  // ---------------------------------------------------------------- checks
  integer errors   = 0;
  integer checked  = 0;
  logic   checking = 1'b0;
  logic   expected_half;
  logic   expected_qtr;

  always @(posedge clk_core) begin
    #0.2;
    expected_half = (phase == 0) || (phase == 2);
    expected_qtr  = (phase == 0) || (phase == 1);
    if (checking) begin
      checked = checked + 1;
      if (half_clk !== expected_half || qtr_clk !== expected_qtr || core_phase !== phase[1:0]) begin
        errors = errors + 1;
        if (errors <= 4) begin
          $display("divider: phase %0d half %b (want %b) qtr %b (want %b) core_phase %0d",
                   phase, half_clk, expected_half, qtr_clk, expected_qtr, core_phase);
        end
      end
    end
  end

  // ---------------------------------------------------------------- releases at each phase
  integer release_phase;
  integer failed = 0;

  initial begin
    if (!$value$plusargs("shift=%d", shift)) begin
      shift = 0;
    end
    for (release_phase = 0; release_phase < 4; release_phase = release_phase + 1) begin
      rst_core_n = 1'b0;
      repeat (12) @(posedge clk_core);
      while (phase != release_phase) begin
        @(posedge clk_core);
      end
      #0.1;
      rst_core_n = 1'b1;
      errors  = 0;
      checked = 0;
      @(posedge clk_core);
      checking = 1'b1;
      repeat (40) @(posedge clk_core);
      #0.3;
      checking = 1'b0;
      if (errors == 0 && checked >= 40) begin
        $display("divider: release in phase %0d: %0d cycles in phase", release_phase, checked);
      end else begin
        $display("divider: release in phase %0d: %0d of %0d cycles out of phase", release_phase, errors, checked);
        failed = failed + 1;
      end
    end
    if (failed == 0) begin
      $display("DIVIDER PHASE PASS");
    end else begin
      $display("DIVIDER PHASE FAIL");
    end
    $finish;
  end

endmodule
