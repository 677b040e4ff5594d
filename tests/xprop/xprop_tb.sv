// ============================================================================
// xprop_tb.sv : four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module xprop_tb;

  logic           clk_core   = 1'b0;
  logic           scan_clk   = 1'b0;
  logic           rst_core_n = 1'b0;
  logic           rst_half_n = 1'b0;
  logic           rst_qtr_n  = 1'b0;
  logic           div_sync   = 1'b0;
  logic [3:0]     rx_valid   = 4'b0000;
  logic [3:0]     xb_ready   = 4'b1111;
  logic [3:0]     sch_desc_ready = 4'b1111;
  logic [3:0]     sch_gnt_valid  = 4'b0000;

  // Data inputs stay unknown throughout, so only the valid and ready inputs
  // and the resets decide the control outputs.
  logic [7:0]     rx_tag       = 'x;
  logic [7:0]     rx_mark      = 'x;
  logic [1023:0]  rx_data      = 'x;
  logic [143:0]   sch_gnt_data = 'x;
  logic [15:0]    scan_in      = 'x;

  logic           crd_valid;
  logic [35:0]    crd_hdr;
  logic [43:0]    crd_data;
  logic [3:0]     xb_valid;
  logic [511:0]   xb_data  [4];
  logic [3:0]     xb_sop   [4];
  logic [3:0]     xb_segv  [4];
  logic [3:0]     sch_desc_valid;
  logic [255:0]   sch_desc_data;
  logic [3:0]     sch_gnt_ready;
  logic [15:0]    scan_out;
  logic           axi_awready;
  logic           axi_wready;
  logic           axi_bvalid;
  logic [1:0]     axi_bresp;
  logic           axi_arready;
  logic           axi_rvalid;
  logic [31:0]    axi_rdata;
  logic [1:0]     axi_rresp;

  kimzeyite_ing dut (
    .clk_core       (clk_core),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_half_n     (rst_half_n),
    .rst_qtr_n      (rst_qtr_n),
    .div_sync       (div_sync),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_valid       (rx_valid),
    .rx_tag         (rx_tag),
    .rx_mark        (rx_mark),
    .rx_data        (rx_data),
    .crd_valid      (crd_valid),
    .crd_hdr        (crd_hdr),
    .crd_data       (crd_data),
    .xb0_valid      (xb_valid[0]),
    .xb0_ready      (xb_ready[0]),
    .xb0_data       (xb_data[0]),
    .xb0_sop        (xb_sop[0]),
    .xb0_segv       (xb_segv[0]),
    .xb1_valid      (xb_valid[1]),
    .xb1_ready      (xb_ready[1]),
    .xb1_data       (xb_data[1]),
    .xb1_sop        (xb_sop[1]),
    .xb1_segv       (xb_segv[1]),
    .xb2_valid      (xb_valid[2]),
    .xb2_ready      (xb_ready[2]),
    .xb2_data       (xb_data[2]),
    .xb2_sop        (xb_sop[2]),
    .xb2_segv       (xb_segv[2]),
    .xb3_valid      (xb_valid[3]),
    .xb3_ready      (xb_ready[3]),
    .xb3_data       (xb_data[3]),
    .xb3_sop        (xb_sop[3]),
    .xb3_segv       (xb_segv[3]),
    .sch_desc_valid (sch_desc_valid),
    .sch_desc_ready (sch_desc_ready),
    .sch_desc_data  (sch_desc_data),
    .sch_gnt_valid  (sch_gnt_valid),
    .sch_gnt_ready  (sch_gnt_ready),
    .sch_gnt_data   (sch_gnt_data),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     (12'hxxx),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      (32'hxxxxxxxx),
    .axi_wstrb      (4'hx),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     (12'hxxx),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  always #0.5 clk_core = ~clk_core;

  // ---------------------------------------------------------------- station phase
  integer phase = 0;

  always @(posedge clk_core) begin
    phase    <= (phase + 1) % 4;
    div_sync <= ((phase + 1) % 4) == 3;
  end

  // ---------------------------------------------------------------- control outputs
  logic [39:0] control;

  assign control = {crd_valid, xb_valid, sch_desc_valid, sch_gnt_ready, scan_out,
                    axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                    axi_bresp, axi_rresp, xb_segv[0][0], xb_sop[0][0], 1'b0};

  integer errors  = 0;
  integer checked = 0;
  logic   checking = 1'b0;

  always @(posedge clk_core) begin
    #0.3;
    if (checking) begin
      checked = checked + 1;
      if ((^control) === 1'bx) begin
        errors = errors + 1;
        if (errors <= 8) begin
          $display("xprop: unknown control output at %0t: crd_valid %b xb_valid %b sch_desc_valid %b sch_gnt_ready %b scan_out %h axi %b",
                   $time, crd_valid, xb_valid, sch_desc_valid, sch_gnt_ready, scan_out,
                   {axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid});
        end
      end
    end
  end

  // ---------------------------------------------------------------- reset, then idle
  integer hold_cycles;

  initial begin
    if (!$value$plusargs("hold=%d", hold_cycles)) begin
      hold_cycles = 24;
    end
    repeat (hold_cycles) @(posedge clk_core);
    #0.1;
    rst_core_n = 1'b1;
    rst_half_n = 1'b1;
    rst_qtr_n  = 1'b1;
    repeat (2) @(posedge clk_core);
    checking = 1'b1;
    repeat (200) @(posedge clk_core);
    checking = 1'b0;
    if (errors == 0 && checked >= 200) begin
      $display("xprop: %0d cycles checked, no unknown control output", checked);
      $display("XPROP PASS");
    end else begin
      $display("xprop: %0d of %0d cycles with an unknown control output", errors, checked);
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
