// ============================================================================
// kimzeyite_ing.sv : ingress of one x4 station, top level
// ============================================================================

module kimzeyite_ing #(
  parameter int ALIGN_POSITIONS = 8
) (
  // clocks, resets, phase
  input  logic           clk_core,
  input  logic           scan_clk,
  input  logic           rst_core_n,
  input  logic           rst_half_n,
  input  logic           rst_qtr_n,
  input  logic           div_sync,

  // scan
  input  logic           scan_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  // receive
  input  logic [3:0]     rx_valid,
  input  logic [7:0]     rx_tag,
  input  logic [7:0]     rx_mark,
  input  logic [1023:0]  rx_data,

  // credit return
  output logic           crd_valid,
  output logic [35:0]    crd_hdr,
  output logic [43:0]    crd_data,

  // crossbar subports
  output logic           xb0_valid,
  input  logic           xb0_ready,
  output logic [511:0]   xb0_data,
  output logic [3:0]     xb0_sop,
  output logic [3:0]     xb0_segv,
  output logic           xb1_valid,
  input  logic           xb1_ready,
  output logic [511:0]   xb1_data,
  output logic [3:0]     xb1_sop,
  output logic [3:0]     xb1_segv,
  output logic           xb2_valid,
  input  logic           xb2_ready,
  output logic [511:0]   xb2_data,
  output logic [3:0]     xb2_sop,
  output logic [3:0]     xb2_segv,
  output logic           xb3_valid,
  input  logic           xb3_ready,
  output logic [511:0]   xb3_data,
  output logic [3:0]     xb3_sop,
  output logic [3:0]     xb3_segv,

  // scheduler
  output logic [3:0]     sch_desc_valid,
  input  logic [3:0]     sch_desc_ready,
  output logic [255:0]   sch_desc_data,
  input  logic [3:0]     sch_gnt_valid,
  output logic [3:0]     sch_gnt_ready,
  input  logic [143:0]   sch_gnt_data,

  // AXI4-Lite
  input  logic           axi_awvalid,
  output logic           axi_awready,
  input  logic [11:0]    axi_awaddr,
  input  logic           axi_wvalid,
  output logic           axi_wready,
  input  logic [31:0]    axi_wdata,
  input  logic [3:0]     axi_wstrb,
  output logic           axi_bvalid,
  input  logic           axi_bready,
  output logic [1:0]     axi_bresp,
  input  logic           axi_arvalid,
  output logic           axi_arready,
  input  logic [11:0]    axi_araddr,
  output logic           axi_rvalid,
  input  logic           axi_rready,
  output logic [31:0]    axi_rdata,
  output logic [1:0]     axi_rresp
);

  // ---------------------------------------------------------------- clocks and resets
  logic        core_clk;
  logic        half_clk;
  logic        qtr_clk;
  logic        core_rst;
  logic        half_rst;
  logic        half_rst_core;
  logic        half_pin_rst;
  logic        qtr_rst;
  logic [1:0]  core_phase;
  logic        phase_error;

  ing_clocks u_clocks (
    .clk_core    (clk_core),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .div_sync    (div_sync),
    .rst_core_n  (rst_core_n),
    .rst_half_n  (rst_half_n),
    .rst_qtr_n   (rst_qtr_n),
    .core_clk    (core_clk),
    .half_clk    (half_clk),
    .qtr_clk     (qtr_clk),
    .core_rst    (core_rst),
    .half_rst    (half_rst),
    .half_rst_core (half_rst_core),
    .half_pin_rst(half_pin_rst),
    .qtr_rst     (qtr_rst),
    .core_phase  (core_phase),
    .phase_error (phase_error)
  );

  // Scan chains are stitched into the netlist after placement.
  assign scan_out = '0;

  // ---------------------------------------------------------------- configuration
  logic        cfg_enable;
  logic [1:0]  cfg_bifurcation;
  logic        cfg_restart;
  logic        buffers_empty;
  logic [1:0]  epoch;

  // ---------------------------------------------------------------- intake and trackers
  logic [7:0]        seg_keep;
  logic [7:0]        seg_head;
  logic [7:0]        seg_end;
  logic [7:0][127:0] seg_data;
  logic [3:0]        tag_error;
  logic [3:0]        length_error;

  ing_intake u_intake (
    .clk             (core_clk),
    .rst             (core_rst),
    .cfg_enable      (cfg_enable),
    .cfg_bifurcation (cfg_bifurcation),
    .rx_valid        (rx_valid),
    .rx_tag          (rx_tag),
    .rx_mark         (rx_mark),
    .rx_data         (rx_data),
    .seg_keep        (seg_keep),
    .seg_head        (seg_head),
    .seg_end         (seg_end),
    .seg_data        (seg_data),
    .tag_error       (tag_error),
    .length_error    (length_error)
  );

  // ---------------------------------------------------------------- aligner
  logic [15:0]        bank_wr_en;
  logic [15:0][6:0]   bank_wr_row;
  logic [15:0][63:0]  bank_wr_data;
  logic [3:0]         req_valid;
  logic [3:0][1:0]    req_port;
  logic [3:0][10:0]   req_addr;
  logic [3:0][4:0]    req_segs;
  logic [3:0][27:0]   req_info;

  ing_aligner #(
    .ALIGN_POSITIONS (ALIGN_POSITIONS)
  ) u_aligner (
    .clk             (core_clk),
    .rst             (core_rst),
    .cfg_bifurcation (cfg_bifurcation),
    .cfg_restart     (cfg_restart),
    .seg_keep        (seg_keep),
    .seg_head        (seg_head),
    .seg_end         (seg_end),
    .seg_data        (seg_data),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_row     (bank_wr_row),
    .bank_wr_data    (bank_wr_data),
    .req_valid       (req_valid),
    .req_port        (req_port),
    .req_addr        (req_addr),
    .req_segs        (req_segs),
    .req_info        (req_info)
  );

  // ---------------------------------------------------------------- payload banks
  logic [15:0]        bank_rd_en;
  logic [15:0][6:0]   bank_rd_row;
  logic [15:0][63:0]  bank_rd_data;

  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    ing_bank u_bank (
      .clk     (core_clk),
      .scan_en (scan_en),
      .wr_en   (bank_wr_en[bank]),
      .wr_row  (bank_wr_row[bank]),
      .wr_data (bank_wr_data[bank]),
      .rd_en   (bank_rd_en[bank]),
      .rd_row  (bank_rd_row[bank]),
      .rd_data (bank_rd_data[bank])
    );
  end

  // ---------------------------------------------------------------- descriptor builder and queues
  logic [3:0]        q_write;
  logic [3:0][4:0]   q_write_segs;

  ing_descq u_descq (
    .core_clk        (core_clk),
    .half_clk        (half_clk),
    .core_rst        (core_rst),
    .half_rst        (half_rst),
    .half_pin_rst    (half_pin_rst),
    .core_phase      (core_phase),
    .scan_en         (scan_en),
    .cfg_bifurcation (cfg_bifurcation),
    .cfg_restart     (cfg_restart),
    .req_valid       (req_valid),
    .req_port        (req_port),
    .req_addr        (req_addr),
    .req_segs        (req_segs),
    .req_info        (req_info),
    .sch_desc_valid  (sch_desc_valid),
    .sch_desc_ready  (sch_desc_ready),
    .sch_desc_data   (sch_desc_data),
    .epoch           (epoch),
    .q_write         (q_write),
    .q_write_segs    (q_write_segs)
  );

  // ---------------------------------------------------------------- reader and gearbox
  logic [3:0]        done_valid;
  logic [3:0][1:0]   done_queue;
  logic [3:0][5:0]   done_entry;
  logic [3:0]        stale_grant;
  logic [3:0]        xb_valid;
  logic [3:0]        xb_ready;
  logic [3:0][511:0] xb_data;
  logic [3:0][3:0]   xb_sop;
  logic [3:0][3:0]   xb_segv;

  ing_reader u_reader (
    .core_clk        (core_clk),
    .half_clk        (half_clk),
    .core_rst        (core_rst),
    .half_rst        (half_rst),
    .half_rst_core   (half_rst_core),
    .scan_en         (scan_en),
    .core_phase      (core_phase),
    .cfg_bifurcation (cfg_bifurcation),
    .epoch           (epoch),
    .sch_gnt_valid   (sch_gnt_valid),
    .sch_gnt_ready   (sch_gnt_ready),
    .sch_gnt_data    (sch_gnt_data),
    .bank_rd_en      (bank_rd_en),
    .bank_rd_row     (bank_rd_row),
    .bank_rd_data    (bank_rd_data),
    .done_valid      (done_valid),
    .done_queue      (done_queue),
    .done_entry      (done_entry),
    .stale_grant     (stale_grant),
    .xb_valid        (xb_valid),
    .xb_ready        (xb_ready),
    .xb_data         (xb_data),
    .xb_sop          (xb_sop),
    .xb_segv         (xb_segv)
  );

  assign xb_ready  = {xb3_ready, xb2_ready, xb1_ready, xb0_ready};
  assign xb0_valid = xb_valid[0];
  assign xb0_data  = xb_data[0];
  assign xb0_sop   = xb_sop[0];
  assign xb0_segv  = xb_segv[0];
  assign xb1_valid = xb_valid[1];
  assign xb1_data  = xb_data[1];
  assign xb1_sop   = xb_sop[1];
  assign xb1_segv  = xb_segv[1];
  assign xb2_valid = xb_valid[2];
  assign xb2_data  = xb_data[2];
  assign xb2_sop   = xb_sop[2];
  assign xb2_segv  = xb_segv[2];
  assign xb3_valid = xb_valid[3];
  assign xb3_data  = xb_data[3];
  assign xb3_sop   = xb_sop[3];
  assign xb3_segv  = xb_segv[3];

  // ---------------------------------------------------------------- release and credits
  logic [3:0][3:0]   rel_hdr;
  logic [3:0][6:0]   rel_data;
  logic              release_idle;
  logic              credit_idle;

  ing_release u_release (
    .clk             (core_clk),
    .rst             (core_rst),
    .half_rst        (half_rst),
    .cfg_bifurcation (cfg_bifurcation),
    .cfg_restart     (cfg_restart),
    .q_write         (q_write),
    .q_write_segs    (q_write_segs),
    .done_valid      (done_valid),
    .done_queue      (done_queue),
    .done_entry      (done_entry),
    .rel_hdr         (rel_hdr),
    .rel_data        (rel_data),
    .idle            (release_idle)
  );

  ing_credit u_credit (
    .core_clk        (core_clk),
    .qtr_clk         (qtr_clk),
    .core_rst        (core_rst),
    .qtr_rst         (qtr_rst),
    .core_phase      (core_phase),
    .cfg_bifurcation (cfg_bifurcation),
    .cfg_restart     (cfg_restart),
    .rel_hdr         (rel_hdr),
    .rel_data        (rel_data),
    .crd_valid       (crd_valid),
    .crd_hdr         (crd_hdr),
    .crd_data        (crd_data),
    .idle            (credit_idle)
  );

  assign buffers_empty = release_idle & credit_idle;

  // ---------------------------------------------------------------- configuration and counters
  ing_csr u_csr (
    .core_clk        (core_clk),
    .half_clk        (half_clk),
    .core_rst        (core_rst),
    .half_rst        (half_rst),
    .core_phase      (core_phase),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .cfg_enable      (cfg_enable),
    .cfg_bifurcation (cfg_bifurcation),
    .cfg_restart     (cfg_restart),
    .buffers_empty   (buffers_empty),
    .epoch           (epoch),
    .phase_error     (phase_error),
    .req_valid       (req_valid),
    .req_port        (req_port),
    .tag_error       (tag_error),
    .length_error    (length_error),
    .stale_grant     (stale_grant)
  );

endmodule
