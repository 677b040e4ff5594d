// ============================================================================
// ing_read_arbiter.sv : per-bank read arbitration and bank read registers
// ============================================================================

module ing_read_arbiter (
  input  logic                       clk,
  input  logic                       flush,

  // offers, [stream] then [pair][level]
  input  logic [7:0][7:0]            offer_levels [4],
  input  logic [7:0][7:0][6:0]       offer_row    [4],
  input  logic [7:0][7:0][1:0]       offer_lane   [4],
  input  logic [3:0][1:0]            offer_beat   [4],   // [stream][rank]
  output logic [7:0][7:0]            won          [4],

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
  // pointer. The first stream in turn order is found at every level while the
  // lowest level is found, and the two are combined last. The wide ORs are
  // written as reductions, which synthesis reads as balanced trees, where a
  // loop that accumulates reads as a chain.
  logic [1:0] pointer_q    [8];
  logic [7:0] grant;
  logic [7:0] open_level   [8];      // [pair], level with none below
  logic [7:0] first_at     [8][4];   // [pair][stream], level
  logic [3:0] winner       [8];
  logic [6:0] grant_row    [8];
  logic [1:0] grant_stream [8];
  logic [1:0] grant_lane   [8];
  logic [1:0] grant_beat   [8];

  // The offered rows and lanes, and the won levels, are read through unpacked
  // copies, so that each read takes a loop index in one packed dimension
  // only. Icarus elaborates no more than that, and the copies are wires.
  logic [6:0] row_in       [4][8][8];   // [stream][pair][level]
  logic [1:0] lane_in      [4][8][8];
  logic [7:0] won_in       [4][8];      // [stream][pair], level

  for (genvar n = 0; n < 4; n++) begin : g_offer_in
    for (genvar p = 0; p < 8; p++) begin : g_pair
      assign won_in[n][p] = won[n][p];
      for (genvar l = 0; l < 8; l++) begin : g_level
        assign row_in[n][p][l]  = offer_row[n][p][l];
        assign lane_in[n][p][l] = offer_lane[n][p][l];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [7:0] any_level;
      any_level = offer_levels[0][p] | offer_levels[1][p] | offer_levels[2][p] | offer_levels[3][p];
      grant[p]  = |any_level;

      // lowest level
      for (int l = 0; l < 8; l++) begin
        open_level[p][l] = ~|(any_level & ((8'd1 << l) - 8'd1));
      end

      // turn order from the pointer
      for (int n = 0; n < 4; n++) begin
        logic [7:0] ahead;
        ahead = '0;
        for (int m = 0; m < 4; m++) begin
          if (m != n && (2'(m) - pointer_q[p]) < (2'(n) - pointer_q[p])) begin
            ahead = ahead | offer_levels[m][p];
          end
        end
        first_at[p][n] = offer_levels[n][p] & ~ahead;
      end

      for (int n = 0; n < 4; n++) begin
        won[n][p]    = first_at[p][n] & open_level[p];
        winner[p][n] = |won[n][p];
      end
      grant_stream[p] = {winner[p][2] | winner[p][3], winner[p][1] | winner[p][3]};
    end
  end

  // ---------------------------------------------------------------- winning slot per pair
  // slot of the first stream per level
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [6:0] level_row  [8];
      logic [1:0] level_lane [8];
      logic [1:0] level_beat [8];
      for (int l = 0; l < 8; l++) begin
        logic [3:0][6:0] row_terms;
        logic [3:0][1:0] lane_terms;
        logic [3:0][1:0] beat_terms;
        for (int n = 0; n < 4; n++) begin
          row_terms[n]  = {7{first_at[p][n][l]}} & row_in[n][p][l];
          lane_terms[n] = {2{first_at[p][n][l]}} & lane_in[n][p][l];
          beat_terms[n] = {2{first_at[p][n][l]}} & offer_beat[n][l % 4];
        end
        level_row[l]  = row_terms[0]  | row_terms[1]  | row_terms[2]  | row_terms[3];
        level_lane[l] = lane_terms[0] | lane_terms[1] | lane_terms[2] | lane_terms[3];
        level_beat[l] = beat_terms[0] | beat_terms[1] | beat_terms[2] | beat_terms[3];
      end
      for (int b = 0; b < 7; b++) begin
        logic [7:0] terms;
        for (int l = 0; l < 8; l++) begin
          terms[l] = open_level[p][l] & level_row[l][b];
        end
        grant_row[p][b] = |terms;
      end
      for (int b = 0; b < 2; b++) begin
        logic [7:0] lane_terms;
        logic [7:0] beat_terms;
        for (int l = 0; l < 8; l++) begin
          lane_terms[l] = open_level[p][l] & level_lane[l][b];
          beat_terms[l] = open_level[p][l] & level_beat[l][b];
        end
        grant_lane[p][b] = |lane_terms;
        grant_beat[p][b] = |beat_terms;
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
      for (int j = 0; j < 4; j++) begin
        logic [31:0] terms;
        for (int p = 0; p < 8; p++) begin
          for (int l = 0; l < 4; l++) begin
            terms[4*p + l] = won_in[n][p][l] & (lane_in[n][p][l] == 2'(j));
          end
        end
        first_won[n][j] = |terms;
      end
    end
    for (int p = 0; p < 8; p++) begin
      logic [15:0] terms;
      for (int n = 0; n < 4; n++) begin
        for (int l = 4; l < 8; l++) begin
          terms[4*n + l - 4] = won_in[n][p][l] & first_won[n][lane_in[n][p][l]];
        end
      end
      void_read[p] = |terms;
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
