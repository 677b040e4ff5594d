// ============================================================================
// ing_read_stream.sv : read stream control of one subport
// ============================================================================

module ing_read_stream
  import ing_pkg::*;
#(
  parameter bit SECONDS = 1'b1
) (
  input  logic                  clk,
  input  logic                  flush,
  input  logic                  phase_first,
  input  logic [1:0]            cfg_bifurcation,
  input  logic                  age_tick,

  // granted requests
  input  logic                  push_valid,
  input  logic [25:1]           push_handle,
  output logic [4:0]            queue_count,

  // port choice
  input  logic [3:0][6:0]       port_key,
  input  logic [1:0]            turn,
  output logic                  pick_want,
  output logic [1:0]            pick_port,
  input  logic                  pick_go,
  output logic [3:0][4:0]       port_load,

  // read offers, per bank pair and level
  output logic [7:0][7:0]       offer_levels,
  output logic [7:0][7:0][6:0]  offer_row,
  output logic [7:0][7:0][1:0]  offer_lane,
  output logic [3:0][1:0]       offer_beat,
  input  logic [7:0][7:0]       won,

  // read data arriving, per lane
  input  logic [3:0]            land_valid,
  input  logic [3:0][1:0]       land_beat,
  output logic [3:0][3:0]       land_enable,

  // beat presented to the subport register
  input  logic                  taken,
  output logic                  present_valid,
  output logic [1:0]            present_beat,
  output logic [3:0]            present_segv,
  output logic [3:0]            present_sop,

  // request read completely
  output logic                  done_valid,
  output logic [1:0]            done_queue,
  output logic [5:0]            done_entry
);

  // ---------------------------------------------------------------- constants
  localparam logic [1:0] SLOT_EMPTY = 2'd0;
  localparam logic [1:0] SLOT_WAIT  = 2'd1;   // laid, not yet read
  localparam logic [1:0] SLOT_READ  = 2'd2;   // bank read in flight
  localparam logic [1:0] SLOT_HELD  = 2'd3;   // data in the buffer
  localparam int         BACKLOG    = 8;      // segments laid and not read, or not yet laid

  // ---------------------------------------------------------------- functions
  function automatic logic [1:0] pair_port(input logic [2:0] pair, input logic [1:0] bif);
    case (bif)
      BIF_X4:  pair_port = 2'd0;
      BIF_X2:  pair_port = {1'b0, pair[2]};
      default: pair_port = pair[2:1];
    endcase
  endfunction

  // Position k segments further along the port's partition ring.
  function automatic logic [9:0] ring_step(input logic [2:0] pair, input logic [6:0] row,
                                           input logic [2:0] k, input logic [1:0] bif);
    logic [3:0] sum;
    logic [2:0] next_pair;
    logic [2:0] carry;
    case (bif)
      BIF_X4: begin
        sum       = {1'b0, pair} + {1'b0, k};
        next_pair = sum[2:0];
        carry     = {2'b00, sum[3]};
      end
      BIF_X2: begin
        sum       = {2'b00, pair[1:0]} + {1'b0, k};
        next_pair = {pair[2], sum[1:0]};
        carry     = {1'b0, sum[3:2]};
      end
      default: begin
        sum       = {3'b000, pair[0]} + {1'b0, k};
        next_pair = {pair[2:1], sum[0]};
        carry     = sum[3:1];
      end
    endcase
    ring_step = {row + {4'd0, carry}, next_pair};
  endfunction

  function automatic logic [3:0] rank_turned(input logic [3:0] ranks, input logic step);
    rank_turned = step ? {ranks[0], ranks[3:1]} : ranks;
  endfunction

  function automatic logic [3:0] lowest(input logic [3:0] ranks);
    lowest = ranks & ~(ranks - 4'd1);
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] twos;
    logic [3:0][2:0] fours;
    logic [1:0][3:0] eights;
    for (int i = 0; i < 8; i++) begin
      twos[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      fours[i] = {1'b0, twos[2*i]} + {1'b0, twos[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      eights[i] = {1'b0, fours[2*i]} + {1'b0, fours[2*i+1]};
    end
    count_ones = {1'b0, eights[0]} + {1'b0, eights[1]};
  endfunction

  // ---------------------------------------------------------------- state
  // Slots are {beat, lane}, four beats of four lanes. The waiting bits, pairs
  // and rows are also kept in rank order, rank 0 being the beat nearest the
  // output, so that the arbitration loop starts from registers. For the same
  // reason the nearest two waiting ranks of each lane and the pairs are also
  // kept one-hot.
  logic [15:0][1:0]     slot_state_q;
  logic [15:0]          slot_lap_q;
  logic [15:0][1:0]     slot_record_q;
  logic [15:0]          slot_sop_q;
  logic [3:0]           wait_rank_q [4];      // [lane], rank
  logic [3:0]           first_hot_q  [4];     // [lane], rank
  logic [3:0]           second_hot_q [4];
  logic [2:0]           pair_rank_q [4][4];   // [rank][lane]
  logic [7:0]           pair_hot_q  [4][4];   // [rank][lane], one-hot pair
  logic [6:0]           row_rank_q  [4][4];   // [rank][lane]
  logic [1:0]           rank_start_q;
  logic [15:0]          issued_q;

  logic [2:0]           head_q;
  logic [4:0]           lay_pos_q;

  logic                 cur_valid_q;
  logic [4:0]           cur_left_q;
  logic                 cur_first_q;
  logic [2:0]           cur_pair_q;
  logic [6:0]           cur_row_q;
  logic [1:0]           cur_port_q;
  logic [1:0]           cur_record_q;

  logic                 next_valid_q;
  logic [4:0]           next_segs_q;
  logic [2:0]           next_pair_q;
  logic [6:0]           next_row_q;
  logic [1:0]           next_port_q;
  logic [1:0]           next_record_q;

  logic [3:0]           record_valid_q;
  logic [3:0][1:0]      record_queue_q;
  logic [3:0][5:0]      record_entry_q;
  logic [3:0][4:0]      record_left_q;

  logic [4:0]           waiting_q;

  // ---------------------------------------------------------------- grant queue
  logic [3:0]           port_present;
  logic                 overdue;
  logic [1:0]           overdue_port;
  logic [2:0]           pop_pair;
  logic [6:0]           pop_row;
  logic [4:0]           pop_segs;
  logic [1:0]           pop_queue;
  logic [5:0]           pop_entry;

  ing_read_queue u_queue (
    .clk          (clk),
    .flush        (flush),
    .age_tick     (age_tick),
    .push_valid   (push_valid),
    .push_port    (push_handle[17:16]),
    .push_pair    (push_handle[3:1]),
    .push_row     (push_handle[10:4]),
    .push_segs    (push_handle[15:11]),
    .push_queue   (push_handle[19:18]),
    .push_entry   (push_handle[25:20]),
    .count        (queue_count),
    .port_present (port_present),
    .overdue      (overdue),
    .overdue_port (overdue_port),
    .pop          (pick_go),
    .pop_port     (pick_port),
    .pop_pair     (pop_pair),
    .pop_row      (pop_row),
    .pop_segs     (pop_segs),
    .pop_queue    (pop_queue),
    .pop_entry    (pop_entry)
  );

  // ---------------------------------------------------------------- laying
  // Up to four positions are laid per cycle, from the end of the current
  // request and the start of the next one.
  logic [2:0]           window_end;
  logic [4:0]           room;
  logic [4:0]           cur_avail;
  logic [4:0]           next_avail;
  logic [5:0]           lay_total;
  logic [2:0]           lay_count;
  logic                 cur_done;
  logic                 next_free;
  logic [3:0]           lay_en;
  logic [3:0]           lay_slot [4];
  logic [3:0]           lay_lap;
  logic [3:0][1:0]      lay_rank;
  logic [2:0]           lay_pair [4];
  logic [6:0]           lay_row  [4];
  logic [3:0]           lay_sop;
  logic [3:0][1:0]      lay_record;

  assign window_end = head_q + 3'd4 + {2'b00, present_valid};
  assign room       = {window_end, 2'b00} - lay_pos_q;
  assign cur_avail  = cur_valid_q ? cur_left_q : 5'd0;
  assign next_avail = next_valid_q ? next_segs_q : 5'd0;
  assign lay_total  = {1'b0, cur_avail} + {1'b0, next_avail};

  // The lay enables compare each position with the room and the segments
  // left, side by side, rather than through the count.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lay_en[i] = (room > 5'(i)) & (lay_total > 6'(i));
    end
    lay_count = {2'b00, lay_en[0]} + {2'b00, lay_en[1]} + {2'b00, lay_en[2]} + {2'b00, lay_en[3]};
  end

  assign cur_done  = cur_avail <= {2'b00, lay_count};
  assign next_free = ~next_valid_q | cur_done;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic       from_cur;
      logic [2:0] k;
      logic [4:0] pos;
      from_cur      = 5'(i) < cur_avail;
      k             = from_cur ? 3'(i) : 3'(i) - cur_avail[2:0];
      pos           = lay_pos_q + 5'(i);
      lay_slot[i]   = pos[3:0];
      lay_lap[i]    = pos[4];
      lay_rank[i]   = pos[3:2] - rank_start_q;
      {lay_row[i], lay_pair[i]} = from_cur ? ring_step(cur_pair_q, cur_row_q, k, cfg_bifurcation)
                                           : ring_step(next_pair_q, next_row_q, k, cfg_bifurcation);
      lay_sop[i]    = from_cur ? (cur_first_q & (i == 0)) : (k == 3'd0);
      lay_record[i] = from_cur ? cur_record_q : next_record_q;
    end
  end

  // ---------------------------------------------------------------- port choice
  // Ports are ranked by the key from the reader. Ties go to the port after
  // the turn, which moves every cycle.
  logic                 record_free;
  logic [3:0]           record_alloc;
  logic [3:0]           port_allowed;
  logic [3:0]           port_open;
  logic [3:0][8:0]      choice_key;
  logic [3:0]           port_best;
  logic [1:0]           best_port;
  logic [5:0]           backlog;

  assign record_free  = ~&record_valid_q;
  assign record_alloc = ~record_valid_q & (record_valid_q + 4'd1);

  always_comb begin
    case (cfg_bifurcation)
      BIF_X4:  port_allowed = 4'b0001;
      BIF_X2:  port_allowed = 4'b0011;
      default: port_allowed = 4'b1111;
    endcase
  end

  assign port_open = port_present & port_allowed;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      choice_key[p] = {port_key[p], 2'(p) - turn};
    end
    for (int a = 0; a < 4; a++) begin
      port_best[a] = port_open[a];
      for (int b = 0; b < 4; b++) begin
        if (b != a) begin
          port_best[a] = port_best[a] & (~port_open[b] | (choice_key[a] < choice_key[b]));
        end
      end
    end
    best_port = {port_best[2] | port_best[3], port_best[1] | port_best[3]};
  end

  assign pick_port = overdue ? overdue_port : best_port;
  assign backlog   = {1'b0, waiting_q} + {1'b0, cur_avail} + {1'b0, next_avail};
  assign pick_want = next_free & (|port_open) & record_free & (backlog < 6'(BACKLOG)) & ~flush;

  // ---------------------------------------------------------------- read offers
  // Each lane offers its two waiting positions nearest the output. The level
  // of a candidate is its rank, plus four for the second one. The row and lane
  // are offered for every level of every pair, all from registers, so that
  // the arbiter selects them in parallel with its own choice of the level.
  logic [3:0]           level_hit  [8][8];   // [pair][level], lane
  logic [3:0]           level_lane [8][8];
  logic                 levels_out [8][8];   // [pair][level]
  logic [1:0]           lane_out   [8][8];
  logic [6:0]           row_out    [8][8];
  logic [7:0]           won_in     [8];      // [pair], level

  // The offers are built in unpacked arrays and wired to the packed ports,
  // and the won levels come in the same way, so that each write or read
  // takes a loop index in one packed dimension only.
  // Icarus elaborates no more than that.
  for (genvar p = 0; p < 8; p++) begin : g_offer_out
    for (genvar l = 0; l < 8; l++) begin : g_level
      assign offer_levels[p][l] = levels_out[p][l];
      assign offer_lane[p][l]   = lane_out[p][l];
      assign offer_row[p][l]    = row_out[p][l];
    end
    assign won_in[p] = won[p];
  end

  // lowest lane per level
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int r = 0; r < 4; r++) begin
        for (int j = 0; j < 4; j++) begin
          level_hit[p][r][j]     = first_hot_q[j][r]  & pair_hot_q[r][j][p];
          level_hit[p][r + 4][j] = second_hot_q[j][r] & pair_hot_q[r][j][p];
        end
      end
      for (int l = 0; l < 8; l++) begin
        level_lane[p][l]   = level_hit[p][l] & ~(level_hit[p][l] - 4'd1);
        levels_out[p][l] = |level_hit[p][l];
        lane_out[p][l]   = {level_lane[p][l][2] | level_lane[p][l][3], level_lane[p][l][1] | level_lane[p][l][3]};
        row_out[p][l]    = '0;
        for (int j = 0; j < 4; j++) begin
          row_out[p][l] = row_out[p][l] | ({7{level_lane[p][l][j]}} & row_rank_q[l % 4][j]);
        end
      end
    end
    for (int r = 0; r < 4; r++) begin
      offer_beat[r] = rank_start_q + 2'(r);
    end
  end

  // ---------------------------------------------------------------- won candidates
  // The arbiter returns the winning level of each pair that this stream won.
  // A lane lands one segment per cycle. When it wins with both candidates,
  // the arbiter drops the data of the second read, so that slot stays
  // waiting.
  logic [3:0]           first_won;    // lane
  logic [3:0]           second_won;
  logic [3:0]           first_beat  [4];   // [lane], beat
  logic [3:0]           second_beat [4];
  logic [15:0]          issued;

  // The wide ORs are written as reductions, which synthesis reads as
  // balanced trees, where a loop that accumulates reads as a chain.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [31:0] by_first;
      logic [31:0] by_second;
      for (int p = 0; p < 8; p++) begin
        for (int r = 0; r < 4; r++) begin
          by_first[4*p + r]  = won_in[p][r]     & level_lane[p][r][j];
          by_second[4*p + r] = won_in[p][r + 4] & level_lane[p][r + 4][j];
        end
      end
      first_won[j]  = |by_first;
      second_won[j] = |by_second;
    end
  end

  // issued slots in beat order
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < 4; b++) begin
        first_beat[j][b]  = first_hot_q[j][2'(2'(b) - rank_start_q)];
        second_beat[j][b] = second_hot_q[j][2'(2'(b) - rank_start_q)];
        issued[4*b + j]   = (first_won[j] & first_beat[j][b])
                          | (second_won[j] & ~first_won[j] & second_beat[j][b]);
      end
    end
  end

  // ---------------------------------------------------------------- landing
  // A read that lands on the slots of the presented beat before that beat is
  // taken is dropped and read again, because the beat register may still
  // load the old data.
  logic                 advance;
  logic [3:0]           land_ok;
  logic [3:0][3:0]      land_slot;

  assign advance = phase_first & taken;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      land_slot[j] = {land_beat[j], 2'(j)};
      land_ok[j]   = land_valid[j] & ~((land_beat[j] == head_q[1:0])
                                       & (slot_lap_q[land_slot[j]] != head_q[2])
                                       & ~advance);
      land_enable[j] = {4{land_ok[j]}} & (4'b0001 << land_beat[j]);
    end
  end

  // ---------------------------------------------------------------- presentation
  // A beat is presented once in each clk_half cycle, in the cycle after the
  // clk_half edge. A beat with fewer than four segments is presented only
  // when nothing further is laid.
  logic [2:0]           present_head;
  logic [3:0]           lane_ready;
  logic [2:0]           ready_count;
  logic                 present_update;
  logic                 present_full;
  logic                 present_part;

  assign present_head   = advance ? head_q + 3'd1 : head_q;
  assign present_update = phase_first & (~present_valid | taken);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [3:0] slot;
      slot          = {present_head[1:0], 2'(j)};
      lane_ready[j] = (slot_lap_q[slot] == present_head[2])
                    & ((slot_state_q[slot] == SLOT_HELD)
                       | ((slot_state_q[slot] == SLOT_READ) & land_ok[j] & (land_beat[j] == present_head[1:0])));
    end
    ready_count = 3'd0;
    for (int j = 3; j >= 0; j--) begin
      ready_count = lane_ready[j] ? ready_count + 3'd1 : 3'd0;
    end
  end

  assign present_full = ready_count == 3'd4;
  assign present_part = (ready_count != 3'd0) & ~cur_valid_q & ~next_valid_q
                      & (lay_pos_q == {present_head, ready_count[1:0]});

  always_ff @(posedge clk) begin
    if (flush) begin
      present_valid <= 1'b0;
      present_beat  <= 2'd0;
      present_segv  <= 4'd0;
      present_sop   <= 4'd0;
    end else if (present_update) begin
      present_valid <= present_full | present_part;
      present_beat  <= present_head[1:0];
      case (ready_count)
        3'd4:    present_segv <= 4'b1111;
        3'd3:    present_segv <= 4'b0111;
        3'd2:    present_segv <= 4'b0011;
        3'd1:    present_segv <= 4'b0001;
        default: present_segv <= 4'b0000;
      endcase
      for (int j = 0; j < 4; j++) begin
        present_sop[j] <= slot_sop_q[{present_head[1:0], 2'(j)}] & (3'(j) < ready_count)
                        & (present_full | present_part);
      end
    end
  end

  // ---------------------------------------------------------------- slot registers
  always_ff @(posedge clk) begin
    if (flush) begin
      slot_state_q <= '0;
    end else begin
      for (int s = 0; s < 16; s++) begin
        if (advance && s[3:2] == head_q[1:0] && slot_state_q[s] == SLOT_HELD && slot_lap_q[s] == head_q[2]) begin
          slot_state_q[s] <= SLOT_EMPTY;
        end
        if (issued_q[s]) begin
          slot_state_q[s] <= SLOT_READ;
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (land_valid[j]) begin
          slot_state_q[land_slot[j]] <= land_ok[j] ? SLOT_HELD : SLOT_WAIT;
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (lay_en[i]) begin
          slot_state_q[lay_slot[i]] <= SLOT_WAIT;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (lay_en[i]) begin
        slot_lap_q[lay_slot[i]]    <= lay_lap[i];
        slot_record_q[lay_slot[i]] <= lay_record[i];
        slot_sop_q[lay_slot[i]]    <= lay_sop[i];
      end
    end
  end

  // ---------------------------------------------------------------- rank order
  // The rank starts one beat later while a beat is presented, because the
  // presented beat's slots then hold positions four beats on. The turn is
  // taken one cycle after the presentation changes, to keep the presentation
  // logic off the select of the rank-ordered registers. Each cycle those
  // registers take this cycle's changes and turn by one when told to.
  logic                 rank_turn_q;
  logic [3:0]           wait_set         [4];   // [lane], rank
  logic [3:0]           wait_kept        [4];   // nothing won
  logic [3:0]           wait_less_first  [4];
  logic [3:0]           wait_less_second [4];
  logic [3:0]           first_next       [4];
  logic [3:0]           second_next      [4];
  logic [2:0]           pair_now [4][4];
  logic [6:0]           row_now  [4][4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      wait_set[j] = '0;
      for (int r = 0; r < 4; r++) begin
        pair_now[r][j] = pair_rank_q[r][j];
        row_now[r][j]  = row_rank_q[r][j];
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (lay_en[i]) begin
        wait_set[lay_slot[i][1:0]][lay_rank[i]] = 1'b1;
        pair_now[lay_rank[i]][lay_slot[i][1:0]] = lay_pair[i];
        row_now[lay_rank[i]][lay_slot[i][1:0]]  = lay_row[i];
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (land_valid[j] && !land_ok[j]) begin
        wait_set[j][2'(land_beat[j] - rank_start_q)] = 1'b1;
      end
    end
  end

  // The next waiting bits and their nearest two ranks are found for each
  // outcome of the lane before the won bits arrive, which then only select.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [3:0] kept_lowest;
      logic [3:0] less_first_lowest;
      logic [3:0] less_second_lowest;
      wait_kept[j]        = rank_turned(wait_rank_q[j] | wait_set[j], rank_turn_q);
      wait_less_first[j]  = rank_turned((wait_rank_q[j] & ~first_hot_q[j]) | wait_set[j], rank_turn_q);
      wait_less_second[j] = rank_turned((wait_rank_q[j] & ~second_hot_q[j]) | wait_set[j], rank_turn_q);
      kept_lowest         = lowest(wait_kept[j]);
      less_first_lowest   = lowest(wait_less_first[j]);
      less_second_lowest  = lowest(wait_less_second[j]);
      if (first_won[j]) begin
        first_next[j]  = less_first_lowest;
        second_next[j] = lowest(wait_less_first[j] & ~less_first_lowest);
      end else if (second_won[j]) begin
        first_next[j]  = less_second_lowest;
        second_next[j] = lowest(wait_less_second[j] & ~less_second_lowest);
      end else begin
        first_next[j]  = kept_lowest;
        second_next[j] = lowest(wait_kept[j] & ~kept_lowest);
      end
      if (!SECONDS) begin
        second_next[j] = 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      for (int j = 0; j < 4; j++) begin
        wait_rank_q[j]  <= '0;
        first_hot_q[j]  <= '0;
        second_hot_q[j] <= '0;
      end
      rank_start_q <= 2'd0;
      rank_turn_q  <= 1'b0;
      issued_q     <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (first_won[j]) begin
          wait_rank_q[j] <= wait_less_first[j];
        end else if (second_won[j]) begin
          wait_rank_q[j] <= wait_less_second[j];
        end else begin
          wait_rank_q[j] <= wait_kept[j];
        end
        first_hot_q[j]  <= first_next[j];
        second_hot_q[j] <= second_next[j];
      end
      rank_start_q <= rank_start_q + {1'b0, rank_turn_q};
      rank_turn_q  <= present_update & (present_full | present_part);
      issued_q     <= issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        pair_rank_q[r][j] <= rank_turn_q ? pair_now[(r + 1) % 4][j] : pair_now[r][j];
        pair_hot_q[r][j]  <= 8'b1 << (rank_turn_q ? pair_now[(r + 1) % 4][j] : pair_now[r][j]);
        row_rank_q[r][j]  <= rank_turn_q ? row_now[(r + 1) % 4][j]  : row_now[r][j];
      end
    end
  end

  // ---------------------------------------------------------------- head and lay position
  always_ff @(posedge clk) begin
    if (flush) begin
      head_q    <= 3'd0;
      lay_pos_q <= 5'd0;
    end else begin
      if (advance) begin
        head_q <= head_q + 3'd1;
      end
      if (present_update && present_part && !present_full) begin
        lay_pos_q <= {present_head + 3'd1, 2'b00};
      end else begin
        lay_pos_q <= lay_pos_q + {2'b00, lay_count};
      end
    end
  end

  // ---------------------------------------------------------------- current and next request
  logic [2:0]           next_used;
  logic [4:0]           next_rest;
  logic [9:0]           cur_moved;
  logic [9:0]           next_moved;

  assign next_used  = lay_count - cur_avail[2:0];
  assign next_rest  = next_segs_q - {2'b00, next_used};
  assign cur_moved  = ring_step(cur_pair_q, cur_row_q, lay_count, cfg_bifurcation);
  assign next_moved = ring_step(next_pair_q, next_row_q, next_used, cfg_bifurcation);

  always_ff @(posedge clk) begin
    if (flush) begin
      cur_valid_q  <= 1'b0;
      next_valid_q <= 1'b0;
    end else if (cur_done) begin
      cur_valid_q  <= next_valid_q & (next_rest != 5'd0);
      next_valid_q <= pick_go;
    end else begin
      next_valid_q <= next_valid_q | pick_go;
    end
  end

  always_ff @(posedge clk) begin
    if (cur_done) begin
      cur_left_q              <= next_rest;
      cur_first_q             <= next_used == 3'd0;
      {cur_row_q, cur_pair_q} <= next_moved;
      cur_port_q              <= next_port_q;
      cur_record_q            <= next_record_q;
    end else begin
      cur_left_q              <= cur_left_q - {2'b00, lay_count};
      cur_first_q             <= cur_first_q & (lay_count == 3'd0);
      {cur_row_q, cur_pair_q} <= cur_moved;
    end
    if (pick_go) begin
      next_segs_q <= pop_segs;
      next_pair_q <= pop_pair;
      next_row_q  <= pop_row;
      next_port_q <= pick_port;
      for (int r = 0; r < 4; r++) begin
        if (record_alloc[r]) begin
          next_record_q <= 2'(r);
        end
      end
    end
  end

  // ---------------------------------------------------------------- records and completion
  logic [3:0][2:0]      record_landed;
  logic [3:0][4:0]      record_left_next;
  logic [3:0]           record_finished;
  logic [3:0]           record_retire;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      record_landed[r] = '0;
      for (int j = 0; j < 4; j++) begin
        record_landed[r] = record_landed[r] + 3'(land_ok[j] & (slot_record_q[land_slot[j]] == 2'(r)));
      end
      record_left_next[r] = record_left_q[r] - {2'b00, record_landed[r]};
      record_finished[r]  = record_valid_q[r] & (record_left_q[r] == 5'd0);
    end
    record_retire = record_finished & ~(record_finished - 4'd1);
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      record_valid_q <= '0;
      done_valid     <= 1'b0;
    end else begin
      record_valid_q <= (record_valid_q & ~record_retire) | (pick_go ? record_alloc : 4'd0);
      done_valid     <= |record_retire;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      if (pick_go && record_alloc[r]) begin
        record_left_q[r]  <= pop_segs;
        record_queue_q[r] <= pop_queue;
        record_entry_q[r] <= pop_entry;
      end else begin
        record_left_q[r]  <= record_left_next[r];
      end
      if (record_retire[r]) begin
        done_queue <= record_queue_q[r];
        done_entry <= record_entry_q[r];
      end
    end
  end

  // ---------------------------------------------------------------- loads
  // Segments still to be read, per port, for the choices of the other streams.
  logic [15:0]          waiting_slots;
  logic [15:0]          port_slots [4];
  logic [4:0]           waiting_count;
  logic [5:0]           load_count [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 4; j++) begin
        waiting_slots[4*r + j] = wait_rank_q[j][r];
        for (int p = 0; p < 4; p++) begin
          port_slots[p][4*r + j] = wait_rank_q[j][r]
                                 & (pair_port(pair_rank_q[r][j], cfg_bifurcation) == 2'(p));
        end
      end
    end
    waiting_count = count_ones(waiting_slots);
    for (int p = 0; p < 4; p++) begin
      load_count[p] = {1'b0, count_ones(port_slots[p])}
                    + ((cur_port_q == 2'(p))  ? {1'b0, cur_avail}  : 6'd0)
                    + ((next_port_q == 2'(p)) ? {1'b0, next_avail} : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      waiting_q <= 5'd0;
      port_load <= '0;
    end else begin
      waiting_q <= waiting_count;
      for (int p = 0; p < 4; p++) begin
        port_load[p] <= (load_count[p] > 6'd31) ? 5'd31 : load_count[p][4:0];
      end
    end
  end

endmodule
