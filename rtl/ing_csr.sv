// ============================================================================
// ing_csr.sv : AXI4-Lite slave, control registers and counters
// ============================================================================

module ing_csr
  import ing_pkg::*;
(
  input  logic            core_clk,
  input  logic            half_clk,
  input  logic            core_rst,
  input  logic            half_rst,
  input  logic [1:0]      core_phase,

  // AXI4-Lite
  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [11:0]     axi_awaddr,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  input  logic [31:0]     axi_wdata,
  input  logic [3:0]      axi_wstrb,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [11:0]     axi_araddr,
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,

  // configuration and status
  output logic            cfg_enable,
  output logic [1:0]      cfg_bifurcation,
  output logic            cfg_restart,
  input  logic            buffers_empty,
  input  logic [1:0]      epoch,
  input  logic            phase_error,

  // events
  input  logic [3:0]      req_valid,
  input  logic [3:0][1:0] req_port,
  input  logic [3:0]      tag_error,
  input  logic [3:0]      length_error,
  input  logic [3:0]      stale_grant
);

  // ---------------------------------------------------------------- register map
  localparam logic [11:0] ADDR_CTRL          = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h004;
  localparam logic [11:0] ADDR_REQUESTS      = 12'h010;
  localparam logic [11:0] ADDR_TAG_ERRORS    = 12'h020;
  localparam logic [11:0] ADDR_STALE_GRANTS  = 12'h030;
  localparam logic [11:0] ADDR_LENGTH_ERRORS = 12'h034;

  localparam logic [1:0]  RESP_OKAY          = 2'd0;
  localparam logic [1:0]  RESP_SLVERR        = 2'd2;

  // ---------------------------------------------------------------- clk_half registers

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_COLLECT,
    STATE_CORE,
    STATE_RESPOND
  } access_state_t;

  access_state_t state_q;
  logic          awready_q;
  logic          wready_q;
  logic          arready_q;
  logic          bvalid_q;
  logic          rvalid_q;
  logic [1:0]    response_q;
  logic [31:0]   rdata_q;
  logic          address_seen_q;
  logic          data_seen_q;
  logic          prefer_read_q;
  logic          core_request_q;

  // held for the core side through the whole access
  logic          access_write_q;
  logic [11:0]   access_address_q;
  logic [2:0]    access_data_q;
  logic          access_strobe_q;

  // from the core side
  logic          response_valid_q;
  logic          response_error_q;
  logic [31:0]   response_data_q;

  // ---------------------------------------------------------------- handshakes
  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic b_fire;
  logic r_fire;
  logic address_seen;
  logic data_seen;
  logic start_write;

  assign aw_fire      = axi_awvalid & awready_q;
  assign w_fire       = axi_wvalid & wready_q;
  assign ar_fire      = axi_arvalid & arready_q;
  assign b_fire       = axi_bready & bvalid_q;
  assign r_fire       = axi_rready & rvalid_q;
  assign address_seen = address_seen_q | aw_fire;
  assign data_seen    = data_seen_q | w_fire;

  // Reads and writes take turns when both are waiting.
  assign start_write  = (axi_awvalid | axi_wvalid) & ~(axi_arvalid & prefer_read_q);

  // ---------------------------------------------------------------- access sequence
  // Every ready is a one-cycle pulse raised after its valid is seen, so each
  // pulse completes a handshake.
  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      state_q        <= STATE_IDLE;
      awready_q      <= 1'b0;
      wready_q       <= 1'b0;
      arready_q      <= 1'b0;
      bvalid_q       <= 1'b0;
      rvalid_q       <= 1'b0;
      response_q     <= RESP_OKAY;
      address_seen_q <= 1'b0;
      data_seen_q    <= 1'b0;
      prefer_read_q  <= 1'b0;
      core_request_q <= 1'b0;
    end else begin
      awready_q      <= 1'b0;
      wready_q       <= 1'b0;
      arready_q      <= 1'b0;
      core_request_q <= 1'b0;

      case (state_q)
        STATE_IDLE: begin
          if (start_write) begin
            state_q   <= STATE_COLLECT;
            awready_q <= axi_awvalid;
            wready_q  <= axi_wvalid;
          end else if (axi_arvalid) begin
            state_q   <= STATE_COLLECT;
            arready_q <= 1'b1;
          end
        end

        STATE_COLLECT: begin
          if (access_write_q) begin
            address_seen_q <= address_seen;
            data_seen_q    <= data_seen;
            awready_q      <= axi_awvalid & ~address_seen & ~awready_q;
            wready_q       <= axi_wvalid & ~data_seen & ~wready_q;
            if (address_seen & data_seen) begin
              state_q        <= STATE_CORE;
              address_seen_q <= 1'b0;
              data_seen_q    <= 1'b0;
              core_request_q <= 1'b1;
            end
          end else begin
            arready_q <= axi_arvalid & ~arready_q;
            if (ar_fire) begin
              state_q        <= STATE_CORE;
              core_request_q <= 1'b1;
            end
          end
        end

        STATE_CORE: begin
          if (response_valid_q) begin
            state_q    <= STATE_RESPOND;
            response_q <= response_error_q ? RESP_SLVERR : RESP_OKAY;
            bvalid_q   <= access_write_q;
            rvalid_q   <= ~access_write_q;
          end
        end

        STATE_RESPOND: begin
          if (b_fire | r_fire) begin
            state_q       <= STATE_IDLE;
            bvalid_q      <= 1'b0;
            rvalid_q      <= 1'b0;
            prefer_read_q <= access_write_q;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- access capture
  always_ff @(posedge half_clk) begin
    if (state_q == STATE_IDLE) begin
      access_write_q <= start_write;
    end

    if (aw_fire) begin
      access_address_q <= axi_awaddr;
    end else if (ar_fire) begin
      access_address_q <= axi_araddr;
    end

    if (w_fire) begin
      access_data_q   <= axi_wdata[2:0];
      access_strobe_q <= axi_wstrb[0];
    end

    if (state_q == STATE_CORE && response_valid_q && !access_write_q) begin
      rdata_q <= response_data_q;
    end
  end

  // ---------------------------------------------------------------- AXI outputs
  // Ready and valid are masked with half_rst as well, because the registers
  // behind them are cleared only at the first edge that sees the reset.
  assign axi_awready = awready_q & ~half_rst;
  assign axi_wready  = wready_q & ~half_rst;
  assign axi_arready = arready_q & ~half_rst;
  assign axi_bvalid  = bvalid_q & ~half_rst;
  assign axi_rvalid  = rvalid_q & ~half_rst;
  assign axi_bresp   = response_q;
  assign axi_rresp   = response_q;
  assign axi_rdata   = rdata_q;

  // ---------------------------------------------------------------- clk_core registers

  logic                   enable_q;
  logic [1:0]             bifurcation_q;
  logic                   restart_q;
  logic                   phase_error_seen_q;
  logic [PORTS-1:0][31:0] request_count_q;
  logic [SLOTS-1:0][31:0] tag_error_count_q;
  logic [31:0]            stale_grant_count_q;
  logic [31:0]            length_error_count_q;

  // ---------------------------------------------------------------- request from clk_half
  // The request is held for one clk_half cycle and taken in the first of its
  // two clk_core cycles, so it acts exactly once.
  logic request_take;
  logic ctrl_write;
  logic status_clear;

  assign request_take = core_request_q & ~core_phase[0];
  assign ctrl_write   = request_take & access_write_q & access_strobe_q & (access_address_q == ADDR_CTRL);
  assign status_clear = request_take & access_write_q & access_strobe_q & (access_address_q == ADDR_STATUS) & access_data_q[1];

  // ---------------------------------------------------------------- read multiplexer
  logic [31:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    case (access_address_q)
      ADDR_CTRL:                read_value = {29'd0, bifurcation_q, enable_q};
      ADDR_STATUS:              read_value = {28'd0, epoch, phase_error_seen_q, buffers_empty};
      ADDR_REQUESTS + 12'h0:    read_value = request_count_q[0];
      ADDR_REQUESTS + 12'h4:    read_value = request_count_q[1];
      ADDR_REQUESTS + 12'h8:    read_value = request_count_q[2];
      ADDR_REQUESTS + 12'hc:    read_value = request_count_q[3];
      ADDR_TAG_ERRORS + 12'h0:  read_value = tag_error_count_q[0];
      ADDR_TAG_ERRORS + 12'h4:  read_value = tag_error_count_q[1];
      ADDR_TAG_ERRORS + 12'h8:  read_value = tag_error_count_q[2];
      ADDR_TAG_ERRORS + 12'hc:  read_value = tag_error_count_q[3];
      ADDR_STALE_GRANTS:        read_value = stale_grant_count_q;
      ADDR_LENGTH_ERRORS:       read_value = length_error_count_q;
      default:                  mapped     = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------- response to clk_half
  // Updated only in cycles with core_phase[0] equal to 0, so the value is
  // stable across every clk_half edge.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      response_valid_q <= 1'b0;
    end else if (!core_phase[0]) begin
      response_valid_q <= request_take;
    end
  end

  always_ff @(posedge core_clk) begin
    if (request_take) begin
      response_error_q <= ~mapped;
      response_data_q  <= read_value;
    end
  end

  // ---------------------------------------------------------------- CTRL and STATUS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      enable_q           <= 1'b1;
      bifurcation_q      <= BIF_X4;
      restart_q          <= 1'b0;
      phase_error_seen_q <= 1'b0;
    end else begin
      restart_q <= ctrl_write & access_data_q[0] & ~enable_q;

      if (ctrl_write) begin
        enable_q <= access_data_q[0];
      end

      // Code 3 is not a setting and leaves the field unchanged.
      if (ctrl_write && !enable_q && buffers_empty && access_data_q[2:1] != 2'd3) begin
        bifurcation_q <= access_data_q[2:1];
      end

      if (phase_error) begin
        phase_error_seen_q <= 1'b1;
      end else if (status_clear) begin
        phase_error_seen_q <= 1'b0;
      end
    end
  end

  assign cfg_enable      = enable_q;
  assign cfg_bifurcation = bifurcation_q;
  assign cfg_restart     = restart_q;

  // ---------------------------------------------------------------- event increments
  logic [PORTS-1:0][2:0] request_step;
  logic [PORTS-1:0][2:0] request_step_q;
  logic [2:0]            stale_grant_step_q;
  logic [2:0]            length_error_step_q;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      request_step[port] = '0;
      for (int lane = 0; lane < SLOTS; lane++) begin
        request_step[port] += 3'(req_valid[lane] && req_port[lane] == port[1:0]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_step_q      <= '0;
      stale_grant_step_q  <= '0;
      length_error_step_q <= '0;
    end else begin
      request_step_q      <= request_step;
      stale_grant_step_q  <= 3'(stale_grant[0]) + 3'(stale_grant[1]) + 3'(stale_grant[2]) + 3'(stale_grant[3]);
      length_error_step_q <= 3'(length_error[0]) + 3'(length_error[1]) + 3'(length_error[2]) + 3'(length_error[3]);
    end
  end

  // ---------------------------------------------------------------- counters
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_count_q      <= '0;
      tag_error_count_q    <= '0;
      stale_grant_count_q  <= '0;
      length_error_count_q <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        request_count_q[port] <= request_count_q[port] + 32'(request_step_q[port]);
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        tag_error_count_q[slot] <= tag_error_count_q[slot] + 32'(tag_error[slot]);
      end
      stale_grant_count_q  <= stale_grant_count_q + 32'(stale_grant_step_q);
      length_error_count_q <= length_error_count_q + 32'(length_error_step_q);
    end
  end

endmodule
