// ============================================================================
// ing_release.sv : in-order release of requests per port
// ============================================================================

module ing_release
  import ing_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            half_rst,
  input  logic [1:0]                      cfg_bifurcation,
  input  logic                            cfg_restart,

  // descriptor writes
  input  logic [QUEUES-1:0]               q_write,
  input  logic [QUEUES-1:0][SEGS_W-1:0]   q_write_segs,

  // completed reads
  input  logic [STREAMS-1:0]              done_valid,
  input  logic [STREAMS-1:0][1:0]         done_queue,
  input  logic [STREAMS-1:0][ENTRY_W-1:0] done_entry,

  // released credits
  output logic [PORTS-1:0][3:0]           rel_hdr,
  output logic [PORTS-1:0][6:0]           rel_data,
  output logic                            idle
);

  // Entries are interleaved over four banks by their two low bits, so the
  // four entries from a release pointer lie in four different banks.
  localparam int POINTER_W = ENTRY_W + 1;
  localparam int BANKS_Q   = 4;
  localparam int BANK_ROWS = QUEUE_DEPTH / BANKS_Q;

  logic restart;

  assign restart = rst | cfg_restart;

  // ---------------------------------------------------------------- queue state
  // The head of a queue is kept per bank, as the row of the bank's oldest
  // unreleased entry, so the four head entries are read without an adder.
  logic [ENTRY_W-1:0]   write_ptr_q   [QUEUES];
  logic [1:0]           head_bank_q   [QUEUES];
  logic [3:0]           head_row_q    [QUEUES][BANKS_Q];
  logic [POINTER_W-1:0] outstanding_q [QUEUES];
  logic [POINTER_W-1:0] flush_left_q  [QUEUES];

  // ---------------------------------------------------------------- entry state
  logic [BANK_ROWS-1:0] done_q [QUEUES][BANKS_Q];
  logic [SEGS_W-1:0]    segs_q [QUEUES][BANKS_Q][BANK_ROWS];

  // ---------------------------------------------------------------- head entries
  logic [BANK_ROWS-1:0] head_select [QUEUES][BANKS_Q];
  logic [BANKS_Q-1:0]   head_done   [QUEUES];
  logic [SEGS_W-1:0]    head_segs   [QUEUES][BANKS_Q];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int bank = 0; bank < BANKS_Q; bank++) begin
        head_select[queue][bank] = BANK_ROWS'(1) << head_row_q[queue][bank];
        head_done[queue][bank]   = |(done_q[queue][bank] & head_select[queue][bank]);

        head_segs[queue][bank] = '0;
        for (int row = 0; row < BANK_ROWS; row++) begin
          head_segs[queue][bank] = head_segs[queue][bank] | ({SEGS_W{head_select[queue][bank][row]}} & segs_q[queue][bank][row]);
        end
      end
    end
  end

  // ---------------------------------------------------------------- ready in queue order
  logic [BANKS_Q-1:0] queue_ready [QUEUES];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int slot = 0; slot < BANKS_Q; slot++) begin
        logic [1:0] bank;
        logic       written;
        logic       flushed;

        bank                     = head_bank_q[queue] + 2'(slot);
        written                  = outstanding_q[queue] > POINTER_W'(slot);
        flushed                  = flush_left_q[queue] > POINTER_W'(slot);
        queue_ready[queue][slot] = written & (head_done[queue][bank] | flushed);
      end
    end
  end

  // ---------------------------------------------------------------- port order
  // The next four requests of a port, in arrival order, follow the builder's
  // round-robin over the port's queues. Release counts are one-hot (bit n
  // for n releases) to keep the loop from the done bits back to the queue
  // state free of adders.
  logic [1:0]          rotate_q        [PORTS];
  logic [BANKS_Q-1:0]  candidate_ready [PORTS];
  logic [BANKS_Q:0]    release_hot     [PORTS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int slot = 0; slot < BANKS_Q; slot++) begin
        logic [1:0] queue;
        logic [1:0] depth;
        logic       present;

        case (cfg_bifurcation)
          BIF_X4: begin
            queue   = rotate_q[0] + 2'(slot);
            depth   = 2'd0;
            present = port == 0;
          end
          BIF_X2: begin
            queue   = {1'(port), rotate_q[port][0] ^ 1'(slot)};
            depth   = 2'(slot / 2);
            present = port < 2;
          end
          default: begin
            queue   = 2'(port);
            depth   = 2'(slot);
            present = 1'b1;
          end
        endcase

        candidate_ready[port][slot] = present & queue_ready[queue][depth];
      end

      release_hot[port][0] = ~candidate_ready[port][0];
      release_hot[port][1] = candidate_ready[port][0] & ~candidate_ready[port][1];
      release_hot[port][2] = &candidate_ready[port][1:0] & ~candidate_ready[port][2];
      release_hot[port][3] = &candidate_ready[port][2:0] & ~candidate_ready[port][3];
      release_hot[port][4] = &candidate_ready[port][3:0];
    end
  end

  // ---------------------------------------------------------------- releases per queue
  logic [BANKS_Q:0]   queue_hot     [QUEUES];
  logic [BANKS_Q-1:0] bank_released [QUEUES];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic [1:0]       place;
      logic             pair_first;
      logic [BANKS_Q:0] pair_hot;
      logic             released;

      place      = 2'(queue) - rotate_q[0];
      pair_first = 1'(queue) == rotate_q[queue / 2][0];
      pair_hot   = release_hot[queue / 2];

      released = 1'b0;
      for (int count = 1; count <= BANKS_Q; count++) begin
        released = released | (release_hot[0][count] & (count > int'(place)));
      end

      queue_hot[queue] = '0;
      case (cfg_bifurcation)
        BIF_X4: begin
          queue_hot[queue][0] = ~released;
          queue_hot[queue][1] = released;
        end
        BIF_X2: begin
          if (pair_first) begin
            queue_hot[queue][0] = pair_hot[0];
            queue_hot[queue][1] = pair_hot[1] | pair_hot[2];
            queue_hot[queue][2] = pair_hot[3] | pair_hot[4];
          end else begin
            queue_hot[queue][0] = pair_hot[0] | pair_hot[1];
            queue_hot[queue][1] = pair_hot[2] | pair_hot[3];
            queue_hot[queue][2] = pair_hot[4];
          end
        end
        default: begin
          queue_hot[queue] = release_hot[queue];
        end
      endcase

      for (int bank = 0; bank < BANKS_Q; bank++) begin
        logic [1:0] slot;

        slot                       = 2'(bank) - head_bank_q[queue];
        bank_released[queue][bank] = 1'b0;
        for (int count = 1; count <= BANKS_Q; count++) begin
          bank_released[queue][bank] = bank_released[queue][bank] | (queue_hot[queue][count] & (count > int'(slot)));
        end
      end
    end
  end

  // ---------------------------------------------------------------- reset of clk_half
  // On the first cycle that half_rst is seen, every written entry that is not
  // yet released, including one written at this edge, counts as done. The
  // builder advances the epoch at the same edge.
  logic half_rst_seen_q;
  logic half_rst_rise;

  assign half_rst_rise = half_rst & ~half_rst_seen_q;

  always_ff @(posedge clk) begin
    half_rst_seen_q <= half_rst;
  end

  // ---------------------------------------------------------------- queue state update
  // Every candidate next value is formed from registers, and the release
  // count only selects among them, to keep the release loop short.
  logic [1:0]            rotate_mask;
  logic [POINTER_W-1:0]  outstanding_next [QUEUES];
  logic [POINTER_W-1:0]  flush_left_next  [QUEUES];
  logic [1:0]            head_bank_next   [QUEUES];
  logic [1:0]            rotate_next      [PORTS];
  logic [2:0]            release_count    [PORTS];

  always_comb begin
    case (cfg_bifurcation)
      BIF_X4:  rotate_mask = 2'b11;
      BIF_X2:  rotate_mask = 2'b01;
      default: rotate_mask = 2'b00;
    endcase
  end

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      logic [POINTER_W-1:0] filled;
      logic [POINTER_W-1:0] flush_after;

      filled                  = outstanding_q[queue] + POINTER_W'(q_write[queue]);
      outstanding_next[queue] = '0;
      flush_after             = '0;
      head_bank_next[queue]   = '0;
      for (int count = 0; count <= BANKS_Q; count++) begin
        logic [POINTER_W-1:0] flush_left;

        if (flush_left_q[queue] > POINTER_W'(count)) begin
          flush_left = flush_left_q[queue] - POINTER_W'(count);
        end else begin
          flush_left = '0;
        end

        outstanding_next[queue] = outstanding_next[queue] | ({POINTER_W{queue_hot[queue][count]}} & (filled - POINTER_W'(count)));
        flush_after             = flush_after | ({POINTER_W{queue_hot[queue][count]}} & flush_left);
        head_bank_next[queue]   = head_bank_next[queue] | ({2{queue_hot[queue][count]}} & (head_bank_q[queue] + 2'(count)));
      end

      if (half_rst_rise) begin
        flush_left_next[queue] = outstanding_next[queue];
      end else begin
        flush_left_next[queue] = flush_after;
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      rotate_next[port]   = '0;
      release_count[port] = '0;
      for (int count = 0; count <= BANKS_Q; count++) begin
        rotate_next[port]   = rotate_next[port] | ({2{release_hot[port][count]}} & ((rotate_q[port] + 2'(count)) & rotate_mask));
        release_count[port] = release_count[port] | ({3{release_hot[port][count]}} & 3'(count));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (restart) begin
        write_ptr_q[queue]   <= '0;
        head_bank_q[queue]   <= '0;
        outstanding_q[queue] <= '0;
        flush_left_q[queue]  <= '0;
      end else begin
        write_ptr_q[queue]   <= write_ptr_q[queue] + ENTRY_W'(q_write[queue]);
        head_bank_q[queue]   <= head_bank_next[queue];
        outstanding_q[queue] <= outstanding_next[queue];
        flush_left_q[queue]  <= flush_left_next[queue];
      end

      for (int bank = 0; bank < BANKS_Q; bank++) begin
        if (restart) begin
          head_row_q[queue][bank] <= '0;
        end else if (bank_released[queue][bank]) begin
          head_row_q[queue][bank] <= head_row_q[queue][bank] + 4'd1;
        end
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      if (restart) begin
        rotate_q[port] <= '0;
      end else begin
        rotate_q[port] <= rotate_next[port];
      end
    end
  end

  // ---------------------------------------------------------------- entry decode
  logic [BANK_ROWS-1:0] write_select [QUEUES][BANKS_Q];
  logic [BANK_ROWS-1:0] done_select  [QUEUES][BANKS_Q];

  always_comb begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int bank = 0; bank < BANKS_Q; bank++) begin
        logic write_bank;

        write_bank                = q_write[queue] && write_ptr_q[queue][1:0] == 2'(bank);
        write_select[queue][bank] = {BANK_ROWS{write_bank}} & (BANK_ROWS'(1) << write_ptr_q[queue][5:2]);

        done_select[queue][bank] = '0;
        for (int stream = 0; stream < STREAMS; stream++) begin
          logic [ENTRY_W-1:0] entry;
          logic               done_bank;

          entry                    = done_entry[stream];
          done_bank                = done_valid[stream] && done_queue[stream] == 2'(queue) && entry[1:0] == 2'(bank);
          done_select[queue][bank] = done_select[queue][bank] | ({BANK_ROWS{done_bank}} & (BANK_ROWS'(1) << entry[5:2]));
        end
      end
    end
  end

  // ---------------------------------------------------------------- done bits
  // A done bit is cleared when its entry is written, not when it is released,
  // which keeps it off the release loop. A stale bit of a released entry is
  // never read, because only written entries are candidates. The write wins
  // over a completion in the same cycle, which can only be a late one for the
  // entry's previous request.
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int bank = 0; bank < BANKS_Q; bank++) begin
        if (restart) begin
          done_q[queue][bank] <= '0;
        end else begin
          done_q[queue][bank] <= (done_q[queue][bank] | done_select[queue][bank]) & ~write_select[queue][bank];
        end
      end
    end
  end

  // ---------------------------------------------------------------- segment counts
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int bank = 0; bank < BANKS_Q; bank++) begin
        for (int row = 0; row < BANK_ROWS; row++) begin
          if (write_select[queue][bank][row]) begin
            segs_q[queue][bank][row] <= q_write_segs[queue];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------- data credit sums
  logic [SEGS_W-1:0] released_segs_q [QUEUES][BANKS_Q];
  logic [6:0]        queue_sum_q     [QUEUES];
  logic [2:0]        count_q         [PORTS];
  logic [2:0]        count_sum_q     [PORTS];
  logic [6:0]        pair_sum        [2];
  logic [6:0]        all_sum;

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int bank = 0; bank < BANKS_Q; bank++) begin
        if (restart || !bank_released[queue][bank]) begin
          released_segs_q[queue][bank] <= '0;
        end else begin
          released_segs_q[queue][bank] <= head_segs[queue][bank];
        end
      end

      if (restart) begin
        queue_sum_q[queue] <= '0;
      end else begin
        queue_sum_q[queue] <= 7'(released_segs_q[queue][0])
                            + 7'(released_segs_q[queue][1])
                            + 7'(released_segs_q[queue][2])
                            + 7'(released_segs_q[queue][3]);
      end
    end

    for (int port = 0; port < PORTS; port++) begin
      if (restart) begin
        count_q[port]     <= '0;
        count_sum_q[port] <= '0;
      end else begin
        count_q[port]     <= release_count[port];
        count_sum_q[port] <= count_q[port];
      end
    end
  end

  assign pair_sum[0] = queue_sum_q[0] + queue_sum_q[1];
  assign pair_sum[1] = queue_sum_q[2] + queue_sum_q[3];
  assign all_sum     = pair_sum[0] + pair_sum[1];

  // ---------------------------------------------------------------- credit output
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (restart) begin
        rel_hdr[port]  <= '0;
        rel_data[port] <= '0;
      end else begin
        rel_hdr[port] <= 4'(count_sum_q[port]);
        case (cfg_bifurcation)
          BIF_X4:  rel_data[port] <= (port == 0) ? all_sum : 7'd0;
          BIF_X2:  rel_data[port] <= (port < 2) ? pair_sum[port % 2] : 7'd0;
          default: rel_data[port] <= queue_sum_q[port];
        endcase
      end
    end
  end

  // ---------------------------------------------------------------- idle
  logic busy;

  always_comb begin
    busy = |q_write | |rel_hdr;
    for (int queue = 0; queue < QUEUES; queue++) begin
      busy = busy | (outstanding_q[queue] != '0);
    end
    for (int port = 0; port < PORTS; port++) begin
      busy = busy | (count_q[port] != '0) | (count_sum_q[port] != '0);
    end
  end

  assign idle = ~busy;

endmodule
