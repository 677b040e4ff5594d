// ============================================================================
// scan_shift_tb.sv : gate-level shift through all sixteen scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  MAX_CYCLES = 8192;
  localparam real PERIOD     = 10.0;

  // ---------------------------------------------------------------- block ports
  logic            clk_core       = 1'b0;
  logic            scan_clk       = 1'b0;
  logic            rst_core_n     = 1'b1;
  logic            rst_half_n     = 1'b1;
  logic            rst_qtr_n      = 1'b1;
  logic            div_sync       = 1'b0;
  logic            scan_mode      = 1'b1;
  logic            scan_en        = 1'b1;
  logic [15:0]     scan_in        = '0;
  logic [15:0]     scan_out;
  logic [3:0]      rx_valid       = '0;
  logic [7:0]      rx_tag         = '0;
  logic [7:0]      rx_mark        = '0;
  logic [1023:0]   rx_data        = '0;
  logic            crd_valid;
  logic [35:0]     crd_hdr;
  logic [43:0]     crd_data;
  logic            xb0_valid;
  logic            xb0_ready      = 1'b0;
  logic [511:0]    xb0_data;
  logic [3:0]      xb0_sop;
  logic [3:0]      xb0_segv;
  logic            xb1_valid;
  logic            xb1_ready      = 1'b0;
  logic [511:0]    xb1_data;
  logic [3:0]      xb1_sop;
  logic [3:0]      xb1_segv;
  logic            xb2_valid;
  logic            xb2_ready      = 1'b0;
  logic [511:0]    xb2_data;
  logic [3:0]      xb2_sop;
  logic [3:0]      xb2_segv;
  logic            xb3_valid;
  logic            xb3_ready      = 1'b0;
  logic [511:0]    xb3_data;
  logic [3:0]      xb3_sop;
  logic [3:0]      xb3_segv;
  logic [3:0]      sch_desc_valid;
  logic [3:0]      sch_desc_ready = '0;
  logic [255:0]    sch_desc_data;
  logic [3:0]      sch_gnt_valid  = '0;
  logic [3:0]      sch_gnt_ready;
  logic [143:0]    sch_gnt_data   = '0;
  logic            axi_awvalid    = 1'b0;
  logic            axi_awready;
  logic [11:0]     axi_awaddr     = '0;
  logic            axi_wvalid     = 1'b0;
  logic            axi_wready;
  logic [31:0]     axi_wdata      = '0;
  logic [3:0]      axi_wstrb      = '0;
  logic            axi_bvalid;
  logic            axi_bready     = 1'b0;
  logic [1:0]      axi_bresp;
  logic            axi_arvalid    = 1'b0;
  logic            axi_arready;
  logic [11:0]     axi_araddr     = '0;
  logic            axi_rvalid;
  logic            axi_rready     = 1'b0;
  logic [31:0]     axi_rdata;
  logic [1:0]      axi_rresp;

  kimzeyite_ing dut (
    .clk_core       (clk_core),
    .scan_clk       (scan_clk),
    .rst_core_n     (rst_core_n),
    .rst_half_n     (rst_half_n),
    .rst_qtr_n      (rst_qtr_n),
    .div_sync       (div_sync),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rx_valid       (rx_valid),
    .rx_tag         (rx_tag),
    .rx_mark        (rx_mark),
    .rx_data        (rx_data),
    .crd_valid      (crd_valid),
    .crd_hdr        (crd_hdr),
    .crd_data       (crd_data),
    .xb0_valid      (xb0_valid),
    .xb0_ready      (xb0_ready),
    .xb0_data       (xb0_data),
    .xb0_sop        (xb0_sop),
    .xb0_segv       (xb0_segv),
    .xb1_valid      (xb1_valid),
    .xb1_ready      (xb1_ready),
    .xb1_data       (xb1_data),
    .xb1_sop        (xb1_sop),
    .xb1_segv       (xb1_segv),
    .xb2_valid      (xb2_valid),
    .xb2_ready      (xb2_ready),
    .xb2_data       (xb2_data),
    .xb2_sop        (xb2_sop),
    .xb2_segv       (xb2_segv),
    .xb3_valid      (xb3_valid),
    .xb3_ready      (xb3_ready),
    .xb3_data       (xb3_data),
    .xb3_sop        (xb3_sop),
    .xb3_segv       (xb3_segv),
    .sch_desc_valid (sch_desc_valid),
    .sch_desc_ready (sch_desc_ready),
    .sch_desc_data  (sch_desc_data),
    .sch_gnt_valid  (sch_gnt_valid),
    .sch_gnt_ready  (sch_gnt_ready),
    .sch_gnt_data   (sch_gnt_data),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp)
  );

  // ---------------------------------------------------------------- chain table
  int          length [CHAINS];
  logic        invert [CHAINS];
  int          traced [CHAINS];
  int          longest;
  int          cycles;
  logic [15:0] pattern [MAX_CYCLES];
  int          checked [CHAINS];
  int          errors  [CHAINS];
  int          first_error [CHAINS];

  initial begin
    string path;
    int    file;
    int    chain;
    int    seed;
    int    state;
    int    inverters;
    int    inverted;
    int    failed;
    logic  expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if ($fscanf(file, "%d %d %d %d %d", chain, length[index], inverted, traced[index], inverters) != 5 ||
          chain != index) begin
        $fatal(1, "%s: bad line for chain %0d", path, index);
      end
      invert[index] = inverted[0];
      longest       = (length[index] > longest) ? length[index] : longest;
    end
    $fclose(file);

    // ---------------------------------------------------------------- pattern
    // Shift for twice the longest chain, so that every chain is first
    // flushed and then checked for at least one full length.
    cycles = 2 * longest + 16;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "longest chain of %0d flops needs more than %0d cycles", longest, MAX_CYCLES);
    end
    state = seed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = 16'($random(state));
    end

    for (int index = 0; index < CHAINS; index++) begin
      checked[index]     = 0;
      errors[index]      = 0;
      first_error[index] = -1;
    end

    // ---------------------------------------------------------------- shift
    // scan_in changes after the falling edge and scan_out is sampled before
    // the rising edge at PERIOD / 2. The value seen in cycle m left scan_in
    // in cycle m - length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD * 0.3);

      for (int index = 0; index < CHAINS; index++) begin
        if (cycle >= length[index]) begin
          expected = pattern[cycle - length[index]][index] ^ invert[index];
          checked[index]++;
          if (scan_out[index] !== expected) begin
            errors[index]++;
            if (first_error[index] < 0) begin
              first_error[index] = cycle;
            end
          end
        end
      end

      #(PERIOD * 0.2);
      scan_clk = 1'b1;
      #(PERIOD * 0.5);
      scan_clk = 1'b0;
    end

    // ---------------------------------------------------------------- results
    failed = 0;
    $display("chain  length  traced  inverted  checked  errors  first error  result");
    for (int index = 0; index < CHAINS; index++) begin
      if (errors[index] != 0 || checked[index] < length[index]) begin
        failed++;
      end
      $display("%5d  %6d  %6d  %8d  %7d  %6d  %11d  %s", index, length[index], traced[index], invert[index],
               checked[index], errors[index], first_error[index],
               (errors[index] == 0 && checked[index] >= length[index]) ? "PASS" : "FAIL");
    end
    $display("%0d cycles of %0.1f ns, seed %0d", cycles, PERIOD, seed);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
