// ============================================================================
// ing_read_arbiter.sv : per-bank read arbitration and bank read registers
// ============================================================================

module ing_read_arbiter (
  input  logic                       clk,
  input  logic                       flush,

  // offers, [stream] then [pair]
  input  logic [7:0][7:0]            offer_levels [4],
  output logic [7:0][7:0]            pair_level,
  output logic [7:0]                 won          [4],
  input  logic [7:0][6:0]            offer_row    [4],
  input  logic [7:0][1:0]            offer_lane   [4],
  input  logic [7:0][1:0]            offer_beat   [4],
  input  logic [7:0]                 offer_second [4],

  // banks
  output logic [15:0]                bank_rd_en,
  output logic [15:0][6:0]           bank_rd_row,

  // read data arriving, [stream][lane]
  output logic [3:0]                 land_valid [4],
  output logic [3:0][1:0]            land_beat  [4],
  output logic [3:0][7:0]            land_pair  [4]
);

  // ---------------------------------------------------------------- arbitration per pair
  // The lowest level wins. Streams at that level take turns from the pair's
  // pointer.
  logic [1:0] pointer_q    [8];
  logic [7:0] grant;
  logic [3:0] winner       [8];
  logic [6:0] grant_row    [8];
  logic [1:0] grant_stream [8];
  logic [1:0] grant_lane   [8];
  logic [1:0] grant_beat   [8];
  logic [7:0] grant_second;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [7:0] any_level;
      logic [7:0] best;
      logic [3:0] at_best;
      any_level = '0;
      for (int n = 0; n < 4; n++) begin
        any_level = any_level | offer_levels[n][p];
      end
      best          = any_level & ~(any_level - 8'd1);
      pair_level[p] = best;
      for (int n = 0; n < 4; n++) begin
        at_best[n] = |(offer_levels[n][p] & best);
      end

      // turn order from the pointer
      for (int n = 0; n < 4; n++) begin
        logic ahead;
        ahead = 1'b0;
        for (int m = 0; m < 4; m++) begin
          if (m != n && (2'(m) - pointer_q[p]) < (2'(n) - pointer_q[p])) begin
            ahead = ahead | at_best[m];
          end
        end
        winner[p][n] = at_best[n] & ~ahead;
      end

      grant[p]        = |at_best;
      grant_stream[p] = {winner[p][2] | winner[p][3], winner[p][1] | winner[p][3]};
    end
  end

  // ---------------------------------------------------------------- winning slot per pair
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      grant_row[p]    = '0;
      grant_lane[p]   = '0;
      grant_beat[p]   = '0;
      grant_second[p] = 1'b0;
      for (int n = 0; n < 4; n++) begin
        grant_row[p]    = grant_row[p]    | ({7{winner[p][n]}} & offer_row[n][p]);
        grant_lane[p]   = grant_lane[p]   | ({2{winner[p][n]}} & offer_lane[n][p]);
        grant_beat[p]   = grant_beat[p]   | ({2{winner[p][n]}} & offer_beat[n][p]);
        grant_second[p] = grant_second[p] | (winner[p][n] & offer_second[n][p]);
      end
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int p = 0; p < 8; p++) begin
        won[n][p] = winner[p][n];
      end
    end
  end

  // ---------------------------------------------------------------- second candidates
  // A lane lands one segment per cycle. When a lane wins with both of its
  // candidates, the second read is made but its data is dropped, and the
  // stream keeps that slot waiting.
  logic [3:0] first_won [4];   // [stream], lane
  logic [7:0] void_read;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      first_won[n] = '0;
      for (int p = 0; p < 8; p++) begin
        first_won[n] = first_won[n] | ({4{winner[p][n] & ~offer_second[n][p]}} & (4'b0001 << offer_lane[n][p]));
      end
    end
    for (int p = 0; p < 8; p++) begin
      logic [3:0] lanes;
      lanes        = first_won[grant_stream[p]];
      void_read[p] = grant_second[p] & lanes[grant_lane[p]];
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int p = 0; p < 8; p++) begin
        pointer_q[p] <= '0;
      end
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (grant[p]) begin
          pointer_q[p] <= grant_stream[p] + 2'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- bank read registers
  always_ff @(posedge clk) begin
    if (flush) begin
      bank_rd_en <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        bank_rd_en[2*p]   <= grant[p];
        bank_rd_en[2*p+1] <= grant[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      if (grant[p]) begin
        bank_rd_row[2*p]   <= grant_row[p];
        bank_rd_row[2*p+1] <= grant_row[p];
      end
    end
  end

  // ---------------------------------------------------------------- read pipeline
  // Stage one is aligned with the bank read registers, and stage two with the
  // cycle in which the bank output is valid.
  logic [7:0] read_valid_q;
  logic [7:0] read_void_q;
  logic [1:0] read_stream_q [8];
  logic [1:0] read_lane_q   [8];
  logic [1:0] read_beat_q   [8];

  always_ff @(posedge clk) begin
    if (flush) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    read_void_q <= void_read;
    for (int p = 0; p < 8; p++) begin
      read_stream_q[p] <= grant_stream[p];
      read_lane_q[p]   <= grant_lane[p];
      read_beat_q[p]   <= grant_beat[p];
    end
  end

  logic [7:0] arriving      [4][4];   // [stream][lane], pair
  logic [1:0] arriving_beat [4][4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int j = 0; j < 4; j++) begin
        arriving_beat[n][j] = '0;
        for (int p = 0; p < 8; p++) begin
          arriving[n][j][p]   = read_valid_q[p] & ~read_void_q[p]
                              & (read_stream_q[p] == 2'(n)) & (read_lane_q[p] == 2'(j));
          arriving_beat[n][j] = arriving_beat[n][j] | ({2{arriving[n][j][p]}} & read_beat_q[p]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int n = 0; n < 4; n++) begin
        land_valid[n] <= '0;
        land_pair[n]  <= '0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        for (int j = 0; j < 4; j++) begin
          land_valid[n][j] <= |arriving[n][j];
          land_pair[n][j]  <= arriving[n][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      for (int j = 0; j < 4; j++) begin
        land_beat[n][j] <= arriving_beat[n][j];
      end
    end
  end

endmodule
