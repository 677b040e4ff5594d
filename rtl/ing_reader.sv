// ============================================================================
// ing_reader.sv : grant intake, read streams and bank reads
// ============================================================================

module ing_reader
  import ing_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       half_clk,
  input  logic                       core_rst,
  input  logic                       half_rst,
  input  logic                       half_rst_core,
  input  logic                       scan_en,
  input  logic [1:0]                 core_phase,
  input  logic [1:0]                 cfg_bifurcation,
  input  logic [1:0]                 epoch,

  // scheduler grants
  input  logic [3:0]                 sch_gnt_valid,
  output logic [3:0]                 sch_gnt_ready,
  input  logic [143:0]               sch_gnt_data,

  // banks
  output logic [15:0]                bank_rd_en,
  output logic [15:0][6:0]           bank_rd_row,
  input  logic [15:0][63:0]          bank_rd_data,

  // release and counters
  output logic [3:0]                 done_valid,
  output logic [3:0][1:0]            done_queue,
  output logic [3:0][5:0]            done_entry,
  output logic [3:0]                 stale_grant,

  // subports
  output logic [3:0]                 xb_valid,
  input  logic [3:0]                 xb_ready,
  output logic [3:0][511:0]          xb_data,
  output logic [3:0][3:0]            xb_sop,
  output logic [3:0][3:0]            xb_segv
);

  localparam int QUEUE_SLOTS = 16;

  logic       flush;
  logic       phase_first;
  logic [1:0] bifurcation_q;

  assign flush       = core_rst | half_rst_core;
  assign phase_first = ~core_phase[0];

  // The setting changes only while the block is idle, so a local copy one
  // cycle late is safe and keeps the wide fanout off the configuration
  // register.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bifurcation_q <= BIF_X4;
    end else begin
      bifurcation_q <= cfg_bifurcation;
    end
  end

  // ---------------------------------------------------------------- grant registers (clk_half)
  logic [3:0]        grant_ready_q;
  logic [3:0]        grant_valid_q;
  logic [27:0]       grant_handle_q [4];
  logic [3:0][4:0]   queue_count;
  logic [3:0]        room;

  // Room is counted for the grant that the current ready may bring and for
  // the one that the next ready allows.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      room[n] = ({1'b0, queue_count[n]} + {5'd0, grant_ready_q[n]}) < 6'(QUEUE_SLOTS);
    end
  end

  assign sch_gnt_ready = grant_ready_q & ~{4{half_rst}};

  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      grant_ready_q <= '0;
      grant_valid_q <= '0;
    end else begin
      grant_ready_q <= room;
      grant_valid_q <= sch_gnt_valid & sch_gnt_ready;
    end
  end

  always_ff @(posedge half_clk) begin
    for (int n = 0; n < 4; n++) begin
      grant_handle_q[n] <= sch_gnt_data[36*n +: 28];
    end
  end

  // ---------------------------------------------------------------- grant intake (clk_core)
  logic [3:0] push;
  logic [3:0] stale;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      push[n]  = phase_first & grant_valid_q[n] & ~flush & (grant_handle_q[n][27:26] == epoch);
      stale[n] = phase_first & grant_valid_q[n] & ~flush & (grant_handle_q[n][27:26] != epoch);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stale_grant <= '0;
    end else begin
      stale_grant <= stale;
    end
  end

  // ---------------------------------------------------------------- request age
  logic [4:0] age_count_q;
  logic       age_tick;

  assign age_tick = age_count_q == 5'd31;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      age_count_q <= '0;
    end else begin
      age_count_q <= age_count_q + 5'd1;
    end
  end

  // ---------------------------------------------------------------- port choice
  // A stream prefers the port whose banks the other streams load least. The
  // load counts are two cycles old, so the choices of the last two cycles are
  // counted separately and rank first.
  logic [3:0][4:0]      port_load [4];
  logic [3:0][3:0]      others_q  [4];
  logic [3:0]           pick_want;
  logic [3:0][1:0]      pick_port;
  logic [3:0]           pick_go;
  logic [3:0]           recent_valid_q;
  logic [3:0][1:0]      recent_port_q;
  logic [3:0]           older_valid_q;
  logic [3:0][1:0]      older_port_q;
  logic [3:0][6:0]      port_key  [4];
  logic [1:0]           turn_q;

  always_ff @(posedge core_clk) begin
    if (flush) begin
      for (int n = 0; n < 4; n++) begin
        others_q[n] <= '0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        for (int p = 0; p < 4; p++) begin
          logic [6:0] sum;
          sum = '0;
          for (int m = 0; m < 4; m++) begin
            if (m != n) begin
              sum = sum + {2'b00, port_load[m][p]};
            end
          end
          others_q[n][p] <= (sum > 7'd15) ? 4'd15 : sum[3:0];
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < 4; p++) begin
        logic [2:0] count;
        count = '0;
        for (int m = 0; m < 4; m++) begin
          if (m != n) begin
            count = count + 3'(recent_valid_q[m] & (recent_port_q[m] == 2'(p)))
                          + 3'(older_valid_q[m]  & (older_port_q[m]  == 2'(p)));
          end
        end
        port_key[n][p] = {count, others_q[n][p]};
      end
    end
  end

  // In x1 one stream at a time may start a request on a port, in x2 two, so
  // that streams starting together spread over the banks. The order of
  // precedence turns every cycle.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [2:0] ahead;
      logic [1:0] my_order;
      ahead    = '0;
      my_order = 2'(n) - turn_q;
      for (int m = 0; m < 4; m++) begin
        if (m != n && (2'(m) - turn_q) < my_order) begin
          ahead = ahead + 3'(pick_want[m] & (pick_port[m] == pick_port[n]));
        end
      end
      case (bifurcation_q)
        BIF_X4:  pick_go[n] = pick_want[n];
        BIF_X2:  pick_go[n] = pick_want[n] & (ahead < 3'd2);
        default: pick_go[n] = pick_want[n] & (ahead == 3'd0);
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (flush) begin
      recent_valid_q <= '0;
      older_valid_q  <= '0;
      turn_q         <= '0;
    end else begin
      recent_valid_q <= pick_go;
      older_valid_q  <= recent_valid_q;
      turn_q         <= turn_q + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    recent_port_q <= pick_port;
    older_port_q  <= recent_port_q;
  end

  // ---------------------------------------------------------------- streams
  logic [7:0][7:0]       offer_levels [4];
  logic [7:0][7:0][6:0]  offer_row    [4];
  logic [7:0][7:0][1:0]  offer_lane   [4];
  logic [3:0][1:0]       offer_beat   [4];
  logic [7:0][7:0]       won          [4];
  logic [3:0]            land_valid   [4];
  logic [3:0][1:0]       land_beat    [4];
  logic [3:0][7:0]       land_pair    [4];
  logic [3:0][3:0]       land_enable  [4];
  logic [3:0]            taken;
  logic [3:0]            present_valid;
  logic [3:0][1:0]       present_beat;
  logic [3:0][3:0]       present_segv;
  logic [3:0][3:0]       present_sop;
  logic [3:0]            done_q;

  for (genvar n = 0; n < 4; n++) begin : g_stream
    ing_read_stream u_stream (
      .clk             (core_clk),
      .flush           (flush),
      .phase_first     (phase_first),
      .cfg_bifurcation (bifurcation_q),
      .age_tick        (age_tick),
      .push_valid      (push[n]),
      .push_handle     (grant_handle_q[n][25:1]),
      .queue_count     (queue_count[n]),
      .port_key        (port_key[n]),
      .turn            (turn_q),
      .pick_want       (pick_want[n]),
      .pick_port       (pick_port[n]),
      .pick_go         (pick_go[n]),
      .port_load       (port_load[n]),
      .offer_levels    (offer_levels[n]),
      .offer_row       (offer_row[n]),
      .offer_lane      (offer_lane[n]),
      .offer_beat      (offer_beat[n]),
      .won             (won[n]),
      .land_valid      (land_valid[n]),
      .land_beat       (land_beat[n]),
      .land_enable     (land_enable[n]),
      .taken           (taken[n]),
      .present_valid   (present_valid[n]),
      .present_beat    (present_beat[n]),
      .present_segv    (present_segv[n]),
      .present_sop     (present_sop[n]),
      .done_valid      (done_q[n]),
      .done_queue      (done_queue[n]),
      .done_entry      (done_entry[n])
    );
  end

  // The release unit marks every old request done when it first sees
  // half_rst, so no completion may follow from that cycle on.
  assign done_valid = done_q & ~{4{half_rst}};

  // ---------------------------------------------------------------- bank arbitration
  ing_read_arbiter u_arbiter (
    .clk          (core_clk),
    .flush        (flush),
    .offer_levels (offer_levels),
    .offer_row    (offer_row),
    .offer_lane   (offer_lane),
    .offer_beat   (offer_beat),
    .won          (won),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_row  (bank_rd_row),
    .land_valid   (land_valid),
    .land_beat    (land_beat),
    .land_pair    (land_pair)
  );

  // ---------------------------------------------------------------- gearbox
  ing_gearbox u_gearbox (
    .core_clk      (core_clk),
    .half_clk      (half_clk),
    .half_rst      (half_rst),
    .scan_en       (scan_en),
    .bank_rd_data  (bank_rd_data),
    .land_pair     (land_pair),
    .land_enable   (land_enable),
    .present_valid (present_valid),
    .present_beat  (present_beat),
    .present_segv  (present_segv),
    .present_sop   (present_sop),
    .taken         (taken),
    .xb_valid      (xb_valid),
    .xb_ready      (xb_ready),
    .xb_data       (xb_data),
    .xb_sop        (xb_sop),
    .xb_segv       (xb_segv)
  );

endmodule
