// ============================================================================
// ing_pkg.sv : shared sizes, codes and field positions
// ============================================================================

package ing_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int SLOTS        = 4;      // 32-byte slots per clk_core cycle
  localparam int SEGMENTS     = 8;      // 16-byte segments per clk_core cycle
  localparam int BANKS        = 16;     // 8-byte payload banks
  localparam int ROWS         = 128;    // words per bank
  localparam int PORTS        = 4;
  localparam int QUEUES       = 4;
  localparam int QUEUE_DEPTH  = 64;
  localparam int STREAMS      = 4;      // crossbar subports

  // ---------------------------------------------------------------- widths
  localparam int ADDR_W       = 11;     // {row, bank}
  localparam int SEGS_W       = 5;      // stored segments, 1 to 17
  localparam int ENTRY_W      = 6;
  localparam int SEQ_W        = 8;
  localparam int HANDLE_W     = 36;
  localparam int INFO_W       = 28;     // header bits [27:0]
  localparam int DESC_W       = 64;
  localparam int HDR_CREDIT_W = 9;
  localparam int DAT_CREDIT_W = 11;

  // ---------------------------------------------------------------- bifurcation
  localparam logic [1:0] BIF_X4 = 2'd0;
  localparam logic [1:0] BIF_X2 = 2'd1;
  localparam logic [1:0] BIF_X1 = 2'd2;

  // ---------------------------------------------------------------- slot marks
  localparam logic [1:0] MARK_IDLE   = 2'd0;
  localparam logic [1:0] MARK_TL     = 2'd1;
  localparam logic [1:0] MARK_FLIT   = 2'd2;
  localparam logic [1:0] MARK_CRC    = 2'd3;

  // ---------------------------------------------------------------- header segment
  localparam int HDR_LEN_LSB    = 0;    // [8:0]   byte length of the payload
  localparam int HDR_TC_LSB     = 9;    // [11:9]  traffic class
  localparam int HDR_DEST_LSB   = 12;   // [23:12] destination
  localparam int HDR_OP_LSB     = 24;   // [27:24] opcode

  // ---------------------------------------------------------------- handle
  localparam int H_ADDR_LSB     = 0;    // [10:0]
  localparam int H_SEGS_LSB     = 11;   // [15:11]
  localparam int H_PORT_LSB     = 16;   // [17:16]
  localparam int H_QUEUE_LSB    = 18;   // [19:18]
  localparam int H_ENTRY_LSB    = 20;   // [25:20]
  localparam int H_EPOCH_LSB    = 26;   // [27:26]
  localparam int H_SEQ_LSB      = 28;   // [35:28]

endpackage
