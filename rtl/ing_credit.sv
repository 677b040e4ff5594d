// ============================================================================
// ing_credit.sv : credit accumulation and clk_qtr credit messages
// ============================================================================

module ing_credit
  import ing_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               qtr_clk,
  input  logic                               core_rst,
  input  logic                               qtr_rst,
  input  logic [1:0]                         core_phase,
  input  logic [1:0]                         cfg_bifurcation,
  input  logic                               cfg_restart,
  input  logic [PORTS-1:0][3:0]              rel_hdr,
  input  logic [PORTS-1:0][6:0]              rel_data,
  output logic                               crd_valid,
  output logic [PORTS*HDR_CREDIT_W-1:0]      crd_hdr,
  output logic [PORTS*DAT_CREDIT_W-1:0]      crd_data,
  output logic                               idle
);

  // ---------------------------------------------------------------- full pools
  logic [HDR_CREDIT_W-1:0] pool_hdr  [PORTS];
  logic [DAT_CREDIT_W-1:0] pool_data [PORTS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      case (cfg_bifurcation)
        BIF_X4: begin
          pool_hdr[port]  = (port == 0) ? 9'd256   : 9'd0;
          pool_data[port] = (port == 0) ? 11'd1024 : 11'd0;
        end
        BIF_X2: begin
          pool_hdr[port]  = (port < 2) ? 9'd128  : 9'd0;
          pool_data[port] = (port < 2) ? 11'd512 : 11'd0;
        end
        default: begin
          pool_hdr[port]  = 9'd64;
          pool_data[port] = 11'd256;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- send decision
  // One decision serves both sides of the crossing. It is made in phase 3, so
  // the clk_qtr registers capture the counts at the edge where the clk_core
  // side clears them.
  logic [HDR_CREDIT_W-1:0] hdr_count_q    [PORTS];
  logic [DAT_CREDIT_W-1:0] data_count_q   [PORTS];
  logic                    message_valid_q;
  logic [HDR_CREDIT_W-1:0] message_hdr_q  [PORTS];
  logic [DAT_CREDIT_W-1:0] message_data_q [PORTS];
  logic                    pending;
  logic                    send;

  always_comb begin
    pending = 1'b0;
    for (int port = 0; port < PORTS; port++) begin
      pending = pending | (hdr_count_q[port] != '0) | (data_count_q[port] != '0);
    end
  end

  // The message register also spaces messages two clk_qtr cycles apart.
  // core_rst is left out because its net reaches the whole clk_core domain and
  // is too slow for a clk_core to clk_qtr path. A message formed while the
  // core is in reset is harmless: qtr_rst rises at the same clk_qtr edge and
  // masks crd_valid, and the reset reloads the accumulators.
  assign send = (core_phase == 2'd3) & pending & ~message_valid_q & ~qtr_rst & ~cfg_restart;

  // ---------------------------------------------------------------- clk_core accumulators
  // A message captured at the edge where qtr_rst rises is masked at the
  // output, so its counts are taken back on the next clk_core edge.
  logic                    qtr_rst_seen_q;
  logic                    take_back;
  logic [HDR_CREDIT_W-1:0] hdr_count_next  [PORTS];
  logic [DAT_CREDIT_W-1:0] data_count_next [PORTS];

  assign take_back = qtr_rst & ~qtr_rst_seen_q & message_valid_q;

  // Send and take-back are exclusive, and the sum does not wait for the send
  // decision.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      logic [HDR_CREDIT_W-1:0] hdr_kept;
      logic [DAT_CREDIT_W-1:0] data_kept;

      hdr_kept  = hdr_count_q[port] + HDR_CREDIT_W'(rel_hdr[port]) + (take_back ? message_hdr_q[port] : '0);
      data_kept = data_count_q[port] + DAT_CREDIT_W'(rel_data[port]) + (take_back ? message_data_q[port] : '0);

      if (send) begin
        hdr_count_next[port]  = HDR_CREDIT_W'(rel_hdr[port]);
        data_count_next[port] = DAT_CREDIT_W'(rel_data[port]);
      end else begin
        hdr_count_next[port]  = hdr_kept;
        data_count_next[port] = data_kept;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    qtr_rst_seen_q <= qtr_rst;

    for (int port = 0; port < PORTS; port++) begin
      if (core_rst || cfg_restart) begin
        hdr_count_q[port]  <= pool_hdr[port];
        data_count_q[port] <= pool_data[port];
      end else begin
        hdr_count_q[port]  <= hdr_count_next[port];
        data_count_q[port] <= data_count_next[port];
      end
    end
  end

  // ---------------------------------------------------------------- clk_qtr message
  always_ff @(posedge qtr_clk) begin
    if (qtr_rst) begin
      message_valid_q <= 1'b0;
    end else begin
      message_valid_q <= send;
    end
  end

  always_ff @(posedge qtr_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (send) begin
        message_hdr_q[port]  <= hdr_count_q[port];
        message_data_q[port] <= data_count_q[port];
      end
    end
  end

  assign crd_valid = message_valid_q & ~qtr_rst;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign crd_hdr[port*HDR_CREDIT_W +: HDR_CREDIT_W]  = message_hdr_q[port];
    assign crd_data[port*DAT_CREDIT_W +: DAT_CREDIT_W] = message_data_q[port];
  end

  assign idle = ~pending & ~message_valid_q;

endmodule
