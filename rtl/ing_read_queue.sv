// ============================================================================
// ing_read_queue.sv : granted requests of one stream, by port
// ============================================================================

module ing_read_queue #(
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             flush,
  input  logic             age_tick,

  // push
  input  logic             push_valid,
  input  logic [1:0]       push_port,
  input  logic [2:0]       push_pair,
  input  logic [6:0]       push_row,
  input  logic [4:0]       push_segs,
  input  logic [1:0]       push_queue,
  input  logic [5:0]       push_entry,
  output logic [4:0]       count,

  // ports with a request, and the oldest entry
  output logic [3:0]       port_present,
  output logic             overdue,
  output logic [1:0]       overdue_port,

  // pop of the oldest request of one port
  input  logic             pop,
  input  logic [1:0]       pop_port,
  output logic [2:0]       pop_pair,
  output logic [6:0]       pop_row,
  output logic [4:0]       pop_segs,
  output logic [1:0]       pop_queue,
  output logic [5:0]       pop_entry
);

  // ---------------------------------------------------------------- entries
  logic [DEPTH-1:0]       valid_q;
  logic [DEPTH-1:0][1:0]  port_q;
  logic [DEPTH-1:0][2:0]  pair_q;
  logic [DEPTH-1:0][6:0]  row_q;
  logic [DEPTH-1:0][4:0]  segs_q;
  logic [DEPTH-1:0][1:0]  queue_q;
  logic [DEPTH-1:0][5:0]  entry_q;
  logic [DEPTH-1:0][1:0]  age_q;

  // ---------------------------------------------------------------- oldest entry per port
  // The first entry and the collapse vector of every port are formed ahead
  // of the choice, so only a 4-way select of them waits for the chosen port.
  logic [3:0][DEPTH-1:0]  first;
  logic [3:0][DEPTH-1:0]  shift_from;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [DEPTH-1:0] match;
      for (int i = 0; i < DEPTH; i++) begin
        match[i] = valid_q[i] & (port_q[i] == 2'(port));
      end
      first[port]        = match & ~(match - 1'b1);
      shift_from[port]   = ~(first[port] - 1'b1) & {DEPTH{|match}};
      port_present[port] = |match;
    end
  end

  // The age counts ticks of 32 cycles. The oldest entry is taken first once
  // it has waited at least 64 cycles, so that a port with loaded banks still
  // releases its credits in time.
  assign overdue      = valid_q[0] & (age_q[0] == 2'd3);
  assign overdue_port = port_q[0];

  // ---------------------------------------------------------------- popped entry
  logic [DEPTH-1:0] pop_hot;

  assign pop_hot = first[pop_port];

  always_comb begin
    pop_pair  = '0;
    pop_row   = '0;
    pop_segs  = '0;
    pop_queue = '0;
    pop_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pop_pair  = pop_pair  | ({3{pop_hot[i]}} & pair_q[i]);
      pop_row   = pop_row   | ({7{pop_hot[i]}} & row_q[i]);
      pop_segs  = pop_segs  | ({5{pop_hot[i]}} & segs_q[i]);
      pop_queue = pop_queue | ({2{pop_hot[i]}} & queue_q[i]);
      pop_entry = pop_entry | ({6{pop_hot[i]}} & entry_q[i]);
    end
  end

  // ---------------------------------------------------------------- collapse and push
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] push_here;

  assign shift = pop ? shift_from[pop_port] : '0;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      valid_shifted[i] = shift[i] ? ((i == DEPTH - 1) ? 1'b0 : valid_q[i+1]) : valid_q[i];
    end
    for (int i = 0; i < DEPTH; i++) begin
      push_here[i] = push_valid & ~valid_shifted[i] & ((i == 0) ? 1'b1 : valid_shifted[i-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_shifted | push_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_here[i]) begin
        port_q[i]  <= push_port;
        pair_q[i]  <= push_pair;
        row_q[i]   <= push_row;
        segs_q[i]  <= push_segs;
        queue_q[i] <= push_queue;
        entry_q[i] <= push_entry;
        age_q[i]   <= 2'd0;
      end else if (shift[i] && i < DEPTH - 1) begin
        port_q[i]  <= port_q[i+1];
        pair_q[i]  <= pair_q[i+1];
        row_q[i]   <= row_q[i+1];
        segs_q[i]  <= segs_q[i+1];
        queue_q[i] <= queue_q[i+1];
        entry_q[i] <= entry_q[i+1];
        age_q[i]   <= (age_tick && age_q[i+1] != 2'd3) ? age_q[i+1] + 2'd1 : age_q[i+1];
      end else if (age_tick && age_q[i] != 2'd3) begin
        age_q[i]   <= age_q[i] + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------- count
  // Entries are contiguous from entry 0, so the count is a priority encode.
  always_comb begin
    count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid_q[i]) begin
        count = 5'(i + 1);
      end
    end
  end

endmodule
