// ============================================================================
// ing_tracker.sv : request boundary tracker of one port
// ============================================================================

module ing_tracker #(
  parameter int SLOTS = 4
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        restart,
  input  logic [SLOTS-1:0]            slot_tl,
  input  logic [SLOTS-1:0][1:0][8:0]  seg_length,
  output logic [SLOTS-1:0][1:0]       seg_keep,
  output logic [SLOTS-1:0][1:0]       seg_head,
  output logic [SLOTS-1:0][1:0]       seg_end,
  output logic [SLOTS-1:0]            length_error
);

  // A state is {pad, distance}: distance counts the TL segments left before
  // the next header, and pad is set when the one segment left is the padding
  // of a request without payload.
  localparam int STATE_W = 6;
  localparam int PAD     = 5;
  localparam int OUTCOMES   = SLOTS * (SLOTS + 1) / 2;

  // state after slot last, given the first header of the cycle in slot first
  function automatic int outcome(int last, int first);
    return last * (last + 1) / 2 + first;
  endfunction

  function automatic logic [STATE_W-1:0] advance(logic [STATE_W-1:0] from, logic tl, logic [3:0] exit0, logic [4:0] exit1, logic bare1);
    logic [STATE_W-1:0] to;
    if (!tl) begin
      to = from;
    end else if (from[4:1] != 4'd0) begin
      to = {1'b0, from[4:0] - 5'd2};
    end else if (from[0]) begin
      to = {bare1, exit1};
    end else begin
      to = {2'b00, exit0};
    end
    return to;
  endfunction

  // ---------------------------------------------------------------- span decode
  // exit0 and exit1 are the distances left after the slot when its header is
  // in segment 0 or 1. A payload of 0 or 1 segment spans two segments.
  logic [SLOTS-1:0][3:0]  exit0;
  logic [SLOTS-1:0][4:0]  exit1;
  logic [SLOTS-1:0]       bare0;
  logic [SLOTS-1:0]       bare1;
  logic [SLOTS-1:0]       short0;
  logic [SLOTS-1:0][1:0]  bad_length;

  for (genvar k = 0; k < SLOTS; k++) begin : g_decode
    logic [8:0] length0;
    logic [8:0] length1;

    assign length0 = seg_length[k][0];
    assign length1 = seg_length[k][1];

    assign bare0[k]  = !length0[8] & (length0[7:4] == 4'd0);
    assign bare1[k]  = !length1[8] & (length1[7:4] == 4'd0);
    assign exit0[k]  = length0[8] ? 4'd15 : bare0[k] ? 4'd0 : length0[7:4] - 4'd1;
    assign exit1[k]  = length1[8] ? 5'd16 : bare1[k] ? 5'd1 : {1'b0, length1[7:4]};
    assign short0[k] = !length0[8] & (length0[7:5] == 3'd0);

    assign bad_length[k][0] = (length0[8] & (length0[7:0] != 8'd0)) | (length0[3:0] != 4'd0);
    assign bad_length[k][1] = (length1[8] & (length1[7:0] != 8'd0)) | (length1[3:0] != 4'd0);
  end

  logic                   decode_restart;
  logic [SLOTS-1:0]       decode_tl;
  logic [SLOTS-1:0][3:0]  decode_exit0;
  logic [SLOTS-1:0][4:0]  decode_exit1;
  logic [SLOTS-1:0]       decode_bare0;
  logic [SLOTS-1:0]       decode_bare1;
  logic [SLOTS-1:0]       decode_short0;
  logic [SLOTS-1:0][1:0]  decode_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_restart <= 1'b1;
      decode_tl      <= '0;
    end else begin
      decode_restart <= restart;
      decode_tl      <= slot_tl;
    end
  end

  always_ff @(posedge clk) begin
    decode_exit0  <= exit0;
    decode_exit1  <= exit1;
    decode_bare0  <= bare0;
    decode_bare1  <= bare1;
    decode_short0 <= short0;
    decode_bad    <= bad_length;
  end

  // ---------------------------------------------------------------- lookahead
  // Every outcome of the cycle is worked out here for each slot that could
  // hold the first header, so the loop below is only a compare and a select.
  logic [OUTCOMES-1:0][1:0][STATE_W-1:0]  chain;
  logic [SLOTS:0][2:0]                 seen;

  for (genvar last = 0; last < SLOTS; last++) begin : g_last
    logic [last:0][1:0][STATE_W-1:0] after;

    assign after[last][0] = {2'b00, decode_exit0[last]};
    assign after[last][1] = {decode_bare1[last], decode_exit1[last]};

    for (genvar first = 0; first < last; first++) begin : g_first
      for (genvar e = 0; e < 2; e++) begin : g_entry
        assign after[first][e] = advance(g_last[last-1].after[first][e], decode_tl[last], decode_exit0[last], decode_exit1[last], decode_bare1[last]);
      end
    end

    for (genvar first = 0; first <= last; first++) begin : g_outcome
      assign chain[outcome(last, first)] = after[first];
    end
  end

  // TL slots among slots 0 to j-1
  assign seen[0] = 3'd0;

  for (genvar j = 1; j <= SLOTS; j++) begin : g_seen
    assign seen[j] = seen[j-1] + {2'b00, decode_tl[j-1]};
  end

  logic                           lookahead_restart;
  logic [SLOTS-1:0]               lookahead_tl;
  logic [OUTCOMES-1:0][1:0][STATE_W-1:0]  lookahead_chain;
  logic [SLOTS:0][2:0]            lookahead_seen;
  logic [SLOTS-1:0]               lookahead_bare0;
  logic [SLOTS-1:0]               lookahead_short0;
  logic [SLOTS-1:0][1:0]          lookahead_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookahead_restart <= 1'b1;
      lookahead_tl      <= '0;
    end else begin
      lookahead_restart <= decode_restart;
      lookahead_tl      <= decode_tl;
    end
  end

  always_ff @(posedge clk) begin
    lookahead_chain  <= chain;
    lookahead_seen   <= seen;
    lookahead_bare0  <= decode_bare0;
    lookahead_short0 <= decode_short0;
    lookahead_bad    <= decode_bad;
  end

  // ---------------------------------------------------------------- header loop
  logic [STATE_W-1:0]             state_q;
  logic [STATE_W-1:0]             current;
  logic [SLOTS:0][STATE_W-1:0]    entry;
  logic [SLOTS-1:0]               hit;

  assign current  = lookahead_restart ? '0 : state_q;
  assign entry[0] = current;

  // slot k holds the first header of the cycle
  for (genvar k = 0; k < SLOTS; k++) begin : g_hit
    assign hit[k] = lookahead_tl[k] & (current[4:1] == {1'b0, lookahead_seen[k]});
  end

  for (genvar j = 1; j <= SLOTS; j++) begin : g_entry
    logic [j:0][STATE_W-1:0] chosen;

    assign chosen[0] = '0;

    for (genvar k = 0; k < j; k++) begin : g_first
      assign chosen[k+1] = chosen[k] | (lookahead_chain[outcome(j - 1, k)][current[0]] & {STATE_W{hit[k]}});
    end

    assign entry[j] = (hit[j-1:0] != '0) ? chosen[j] : {current[PAD], current[4:0] - {1'b0, lookahead_seen[j], 1'b0}};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= '0;
    end else begin
      state_q <= entry[SLOTS];
    end
  end

  // ---------------------------------------------------------------- segment marks
  for (genvar k = 0; k < SLOTS; k++) begin : g_mark
    logic at_zero;
    logic at_one;
    logic at_two;

    assign at_zero = entry[k][4:0] == 5'd0;
    assign at_one  = entry[k][4:0] == 5'd1;
    assign at_two  = entry[k][4:0] == 5'd2;

    assign seg_head[k][0]  = lookahead_tl[k] & at_zero;
    assign seg_head[k][1]  = lookahead_tl[k] & at_one;
    assign seg_end[k][0]   = lookahead_tl[k] & at_one;
    assign seg_end[k][1]   = lookahead_tl[k] & (at_two | (at_zero & lookahead_short0[k]));
    assign seg_keep[k][0]  = lookahead_tl[k] & !(at_one & entry[k][PAD]);
    assign seg_keep[k][1]  = lookahead_tl[k] & !(at_zero & lookahead_bare0[k]);
    assign length_error[k] = lookahead_tl[k] & ((at_zero & lookahead_bad[k][0]) | (at_one & lookahead_bad[k][1]));
  end

endmodule
