// ============================================================================
// ing_aligner.sv : segment compaction, rotation and request records
// ============================================================================

module ing_aligner
  import ing_pkg::*;
#(
  parameter int ALIGN_POSITIONS = 8       // 8 or 16
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [1:0]          cfg_bifurcation,
  input  logic                cfg_restart,
  input  logic [7:0]          seg_keep,
  input  logic [7:0]          seg_head,
  input  logic [7:0]          seg_end,
  input  logic [7:0][127:0]   seg_data,
  output logic [15:0]         bank_wr_en,
  output logic [15:0][6:0]    bank_wr_row,
  output logic [15:0][63:0]   bank_wr_data,
  output logic [3:0]          req_valid,
  output logic [3:0][1:0]     req_port,
  output logic [3:0][10:0]    req_addr,
  output logic [3:0][4:0]     req_segs,
  output logic [3:0][27:0]    req_info
);

  // A unit is the rotation step, 128 / ALIGN_POSITIONS bytes.
  localparam int UNITS      = ALIGN_POSITIONS;
  localparam int UNIT_W     = 1024 / UNITS;
  localparam int UNIT_SEGS  = UNITS / SEGMENTS;     // units per segment
  localparam int UNIT_BANKS = BANKS / UNITS;        // banks per unit
  localparam int POS_W      = (UNITS == 16) ? 4 : 3;

  // ---------------------------------------------------------------- partitions
  logic                         bif_x4;
  logic                         bif_x2;
  logic                         bif_x1;
  logic [SLOTS-1:0][1:0]        slot_port;
  logic [POS_W-1:0]             unit_mask;

  assign bif_x4 = cfg_bifurcation == BIF_X4;
  assign bif_x2 = cfg_bifurcation == BIF_X2;
  assign bif_x1 = !bif_x4 & !bif_x2;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_port
    assign slot_port[s] = bif_x4 ? 2'd0 : bif_x2 ? 2'(s / 2) : 2'(s);
  end

  assign unit_mask = bif_x4 ? {POS_W{1'b1}} : bif_x2 ? {1'b0, {(POS_W-1){1'b1}}} : {2'b00, {(POS_W-2){1'b1}}};

  // ---------------------------------------------------------------- segment counts
  // Counts restart at each port's first segment: x4 groups all eight
  // segments, x2 groups four and x1 groups two.
  logic [3:0][1:0]              pair_kept;
  logic [2:0][1:0]              pair_dropped;
  logic [1:0][2:0]              quad_kept;
  logic [2:0]                   quad_dropped;
  logic [SEGMENTS-1:0][2:0]     kept_before;
  logic [SEGMENTS-1:0][2:0]     dropped_before;
  logic [PORTS-1:0][3:0]        kept_total;

  for (genvar j = 0; j < 4; j++) begin : g_pair
    assign pair_kept[j] = 2'(seg_keep[2*j]) + 2'(seg_keep[2*j+1]);
  end

  for (genvar j = 0; j < 3; j++) begin : g_pair_dropped
    assign pair_dropped[j] = 2'(!seg_keep[2*j]) + 2'(!seg_keep[2*j+1]);
  end

  for (genvar q = 0; q < 2; q++) begin : g_quad
    assign quad_kept[q] = 3'(pair_kept[2*q]) + 3'(pair_kept[2*q+1]);
  end

  assign quad_dropped = 3'(pair_dropped[0]) + 3'(pair_dropped[1]);

  for (genvar i = 0; i < SEGMENTS; i++) begin : g_before
    logic [2:0] kept_in_pair;
    logic [2:0] kept_in_quad;
    logic [2:0] kept_in_half;
    logic [2:0] dropped_in_pair;
    logic [2:0] dropped_in_quad;
    logic [2:0] dropped_in_half;

    if (i % 2 == 1) begin : g_odd
      assign kept_in_pair    = 3'(seg_keep[i-1]);
      assign dropped_in_pair = 3'(!seg_keep[i-1]);
    end else begin : g_even
      assign kept_in_pair    = 3'd0;
      assign dropped_in_pair = 3'd0;
    end

    if (i % 4 >= 2) begin : g_upper_pair
      assign kept_in_quad    = bif_x1 ? 3'd0 : 3'(pair_kept[i/2-1]);
      assign dropped_in_quad = bif_x1 ? 3'd0 : 3'(pair_dropped[i/2-1]);
    end else begin : g_lower_pair
      assign kept_in_quad    = 3'd0;
      assign dropped_in_quad = 3'd0;
    end

    if (i >= 4) begin : g_upper_quad
      assign kept_in_half    = bif_x4 ? quad_kept[0] : 3'd0;
      assign dropped_in_half = bif_x4 ? quad_dropped : 3'd0;
    end else begin : g_lower_quad
      assign kept_in_half    = 3'd0;
      assign dropped_in_half = 3'd0;
    end

    assign kept_before[i]    = kept_in_pair + kept_in_quad + kept_in_half;
    assign dropped_before[i] = dropped_in_pair + dropped_in_quad + dropped_in_half;
  end

  assign kept_total[0] = bif_x4 ? 4'(quad_kept[0]) + 4'(quad_kept[1]) : bif_x2 ? 4'(quad_kept[0]) : 4'(pair_kept[0]);
  assign kept_total[1] = bif_x4 ? 4'd0 : bif_x2 ? 4'(quad_kept[1]) : 4'(pair_kept[1]);
  assign kept_total[2] = bif_x1 ? 4'(pair_kept[2]) : 4'd0;
  assign kept_total[3] = bif_x1 ? 4'(pair_kept[3]) : 4'd0;

  // ---------------------------------------------------------------- compaction
  // Each kept segment moves down by the number of dropped segments before it
  // in its port, one bit of that count per stage from the lowest bit up, so
  // no two segments ever meet.
  logic [3:0][SEGMENTS-1:0][127:0]  move_data;
  logic [3:0][SEGMENTS-1:0]         move_valid;
  logic [2:0][SEGMENTS-1:0][2:0]    move_count;

  assign move_data[0]  = seg_data;
  assign move_valid[0] = seg_keep;
  assign move_count[0] = dropped_before;

  for (genvar b = 0; b < 3; b++) begin : g_compact
    for (genvar i = 0; i < SEGMENTS; i++) begin : g_position
      if (i + (1 << b) < SEGMENTS) begin : g_pull
        logic pull;

        assign pull                 = move_valid[b][i + (1 << b)] & move_count[b][i + (1 << b)][b];
        assign move_valid[b+1][i]   = pull | (move_valid[b][i] & !move_count[b][i][b]);
        assign move_data[b+1][i]    = pull ? move_data[b][i + (1 << b)] : move_data[b][i];
        if (b < 2) begin : g_count
          assign move_count[b+1][i] = pull ? move_count[b][i + (1 << b)] : move_count[b][i];
        end
      end else begin : g_hold
        assign move_valid[b+1][i]   = move_valid[b][i] & !move_count[b][i][b];
        assign move_data[b+1][i]    = move_data[b][i];
        if (b < 2) begin : g_count
          assign move_count[b+1][i] = move_count[b][i];
        end
      end
    end
  end

  // ---------------------------------------------------------------- write pointers
  // Unit position within the partition row, and the row.
  logic [PORTS-1:0][POS_W-1:0]  pos_q;
  logic [PORTS-1:0][6:0]        row_q;
  logic [PORTS-1:0][6:0]        row_ahead;
  logic [PORTS-1:0][POS_W:0]    pos_sum;
  logic [PORTS-1:0]             pos_wrap;

  for (genvar p = 0; p < PORTS; p++) begin : g_pointer
    assign row_ahead[p] = row_q[p] + 7'd1;
    assign pos_sum[p]   = (POS_W+1)'(pos_q[p]) + (POS_W+1)'(kept_total[p]) * (POS_W+1)'(UNIT_SEGS);
    assign pos_wrap[p]  = bif_x4 ? pos_sum[p][POS_W] : bif_x2 ? pos_sum[p][POS_W-1] : pos_sum[p][POS_W-2];

    always_ff @(posedge clk) begin
      if (rst || cfg_restart) begin
        pos_q[p] <= '0;
        row_q[p] <= '0;
      end else begin
        pos_q[p] <= pos_sum[p][POS_W-1:0] & unit_mask;
        row_q[p] <= pos_wrap[p] ? row_ahead[p] : row_q[p];
      end
    end
  end

  // ---------------------------------------------------------------- header addresses
  // A slot holds at most one header.
  logic [SLOTS-1:0]             slot_head;
  logic [SLOTS-1:0][2:0]        head_before;
  logic [SLOTS-1:0][27:0]       head_info;
  logic [SLOTS-1:0][10:0]       head_addr;

  for (genvar s = 0; s < SLOTS; s++) begin : g_head
    logic [POS_W:0]   offset;
    logic             wrap;
    logic [POS_W-1:0] position;
    logic [3:0]       base_bank;

    assign slot_head[s]   = seg_head[2*s] | seg_head[2*s+1];
    assign head_before[s] = seg_head[2*s] ? kept_before[2*s] : kept_before[2*s+1];
    assign head_info[s]   = seg_head[2*s] ? seg_data[2*s][27:0] : seg_data[2*s+1][27:0];

    assign offset    = (POS_W+1)'(pos_q[slot_port[s]]) + (POS_W+1)'(head_before[s]) * (POS_W+1)'(UNIT_SEGS);
    assign wrap      = bif_x4 ? offset[POS_W] : bif_x2 ? offset[POS_W-1] : offset[POS_W-2];
    assign position  = offset[POS_W-1:0] & unit_mask;
    assign base_bank = bif_x4 ? 4'd0 : bif_x2 ? {slot_port[s][0], 3'd0} : {slot_port[s], 2'd0};

    assign head_addr[s][10:4] = wrap ? row_ahead[slot_port[s]] : row_q[slot_port[s]];
    assign head_addr[s][3:0]  = base_bank | 4'(position * UNIT_BANKS);
  end

  // ---------------------------------------------------------------- open requests
  // The request of each port that is still open at the end of the cycle.
  logic [PORTS-1:0][10:0]       open_addr;
  logic [PORTS-1:0][4:0]        open_segs;
  logic [PORTS-1:0][27:0]       open_info;
  logic [PORTS-1:0][10:0]       open_addr_next;
  logic [PORTS-1:0][4:0]        open_segs_next;
  logic [PORTS-1:0][27:0]       open_info_next;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      open_addr_next[p] = open_addr[p];
      open_info_next[p] = open_info[p];
      open_segs_next[p] = open_segs[p] + 5'(kept_total[p]);
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_head[s] && slot_port[s] == 2'(p)) begin
          open_addr_next[p] = head_addr[s];
          open_info_next[p] = head_info[s];
          open_segs_next[p] = 5'(kept_total[p]) - 5'(head_before[s]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || cfg_restart) begin
      open_segs <= '0;
    end else begin
      open_segs <= open_segs_next;
    end
  end

  always_ff @(posedge clk) begin
    open_addr <= open_addr_next;
    open_info <= open_info_next;
  end

  // ---------------------------------------------------------------- request ends
  // The header of a request that ends in slot s is the header in segment 0 of
  // that slot when the end is in segment 1, else the last header of an
  // earlier slot of the same port, else the open request of the port.
  logic [SLOTS-1:0]             end_valid;
  logic [SLOTS-1:0][10:0]       end_addr;
  logic [SLOTS-1:0][4:0]        end_segs;
  logic [SLOTS-1:0][27:0]       end_info;

  always_comb begin
    logic [3:0] end_kept;
    logic [2:0] head_kept;
    logic       from_open;
    for (int s = 0; s < SLOTS; s++) begin
      end_valid[s] = seg_end[2*s] | seg_end[2*s+1];
      end_kept     = seg_end[2*s+1] ? 4'(kept_before[2*s+1]) + 4'(seg_keep[2*s+1]) : 4'(kept_before[2*s]) + 4'(seg_keep[2*s]);
      from_open    = 1'b1;
      head_kept    = 3'd0;
      end_addr[s]  = open_addr[slot_port[s]];
      end_info[s]  = open_info[slot_port[s]];
      for (int t = 0; t < SLOTS; t++) begin
        if (t < s && slot_head[t] && slot_port[t] == slot_port[s]) begin
          from_open   = 1'b0;
          head_kept   = head_before[t];
          end_addr[s] = head_addr[t];
          end_info[s] = head_info[t];
        end
      end
      if (seg_head[2*s] && seg_end[2*s+1]) begin
        from_open   = 1'b0;
        head_kept   = head_before[s];
        end_addr[s] = head_addr[s];
        end_info[s] = head_info[s];
      end
      end_segs[s] = from_open ? open_segs[slot_port[s]] + 5'(end_kept) : 5'(end_kept) - 5'(head_kept);
    end
  end

  // ---------------------------------------------------------------- compaction registers
  logic [SEGMENTS-1:0][127:0]   compact_data;
  logic [SEGMENTS-1:0]          compact_valid;
  logic [PORTS-1:0][POS_W-1:0]  compact_pos;
  logic [PORTS-1:0][6:0]        compact_row;
  logic [SLOTS-1:0]             compact_end;
  logic [SLOTS-1:0][1:0]        compact_port;
  logic [SLOTS-1:0][10:0]       compact_addr;
  logic [SLOTS-1:0][4:0]        compact_segs;
  logic [SLOTS-1:0][27:0]       compact_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      compact_valid <= '0;
      compact_pos   <= '0;
      compact_row   <= '0;
      compact_end   <= '0;
    end else begin
      compact_valid <= move_valid[3];
      compact_pos   <= pos_q;
      compact_row   <= row_q;
      compact_end   <= end_valid;
    end
  end

  always_ff @(posedge clk) begin
    compact_data <= move_data[3];
    compact_port <= slot_port;
    compact_addr <= end_addr;
    compact_segs <= end_segs;
    compact_info <= end_info;
  end

  // ---------------------------------------------------------------- rotation
  // Each port's units rotate up by its write position within the port's own
  // group. A rotation by r in a group of 2H units is a rotation by r mod H in
  // each half, then an exchange of the halves wherever (u mod H) < (r mod H)
  // differs from bit H of r. Every stage is then one 2:1 select per bit in
  // every bifurcation, and the partition size changes only the selects. The
  // valid bit rides along as the top bit of each unit. With 16 positions the
  // write positions stay even, because requests are whole segments, so
  // synthesis removes the 8-byte stage.
  logic [POS_W:0][UNITS-1:0][UNIT_W:0]  turn;
  logic [UNITS-1:0][POS_W-1:0]          unit_pos;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    assign turn[0][u]  = {compact_valid[u / UNIT_SEGS], compact_data[u / UNIT_SEGS][(u % UNIT_SEGS) * UNIT_W +: UNIT_W]};
    assign unit_pos[u] = bif_x4 ? compact_pos[0] : bif_x2 ? compact_pos[u / (UNITS/2)] : compact_pos[u / (UNITS/4)];
  end

  for (genvar st = 0; st < POS_W; st++) begin : g_rotate
    localparam int HALF = 1 << st;

    logic active;

    if (st == POS_W - 1) begin : g_x4
      assign active = bif_x4;
    end else if (st == POS_W - 2) begin : g_x2
      assign active = !bif_x1;
    end else begin : g_all
      assign active = 1'b1;
    end

    for (genvar u = 0; u < UNITS; u++) begin : g_unit
      logic lower;
      logic exchange;

      assign lower         = POS_W'(u % HALF) < (unit_pos[u] & POS_W'(HALF - 1));
      assign exchange      = active & (lower ^ unit_pos[u][st]);
      assign turn[st+1][u] = exchange ? turn[st][u ^ HALF] : turn[st][u];
    end
  end

  // Units below the write position have wrapped into the next row.
  logic [UNITS-1:0][6:0]        unit_row;

  for (genvar u = 0; u < UNITS; u++) begin : g_row
    logic [1:0]       port;
    logic [POS_W-1:0] local_pos;
    logic [6:0]       row;

    assign port      = bif_x4 ? 2'd0 : bif_x2 ? 2'(u / (UNITS/2)) : 2'(u / (UNITS/4));
    assign local_pos = bif_x4 ? POS_W'(u) : bif_x2 ? POS_W'(u % (UNITS/2)) : POS_W'(u % (UNITS/4));
    assign row       = compact_row[port];
    assign unit_row[u] = (local_pos < compact_pos[port]) ? row + 7'd1 : row;
  end

  // ---------------------------------------------------------------- bank write registers
  logic [BANKS-1:0]             bank_en_next;
  logic [BANKS-1:0][6:0]        bank_row_next;
  logic [BANKS-1:0][63:0]       bank_data_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_en_next[b]   = turn[POS_W][b / UNIT_BANKS][UNIT_W];
    assign bank_row_next[b]  = unit_row[b / UNIT_BANKS];
    assign bank_data_next[b] = turn[POS_W][b / UNIT_BANKS][(b % UNIT_BANKS) * 64 +: 64];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_wr_en <= '0;
    end else begin
      bank_wr_en <= bank_en_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_wr_row  <= bank_row_next;
    bank_wr_data <= bank_data_next;
  end

  // ---------------------------------------------------------------- request records
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= '0;
    end else begin
      req_valid <= compact_end;
    end
  end

  always_ff @(posedge clk) begin
    req_port <= compact_port;
    req_addr <= compact_addr;
    req_segs <= compact_segs;
    req_info <= compact_info;
  end

endmodule
