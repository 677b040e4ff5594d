// ============================================================================
// ing_gearbox.sv : read data packing and subport beat registers
// ============================================================================

module ing_gearbox (
  input  logic                       core_clk,
  input  logic                       half_clk,
  input  logic                       half_rst,
  input  logic                       scan_en,

  // read data and where it goes, [stream][lane]
  input  logic [15:0][63:0]          bank_rd_data,
  input  logic [3:0][7:0]            land_pair   [4],
  input  logic [3:0][3:0]            land_enable [4],

  // beats presented by the streams
  input  logic [3:0]                 present_valid,
  input  logic [3:0][1:0]            present_beat,
  input  logic [3:0][3:0]            present_segv,
  input  logic [3:0][3:0]            present_sop,
  output logic [3:0]                 taken,

  // subports
  output logic [3:0]                 xb_valid,
  input  logic [3:0]                 xb_ready,
  output logic [3:0][511:0]          xb_data,
  output logic [3:0][3:0]            xb_sop,
  output logic [3:0][3:0]            xb_segv
);

  // ---------------------------------------------------------------- lane select
  // Each lane of each stream takes the segment of one bank pair. The select
  // is a register, so the bank output goes through a single AND-OR level.
  logic [127:0] pair_data [8];
  logic [127:0] lane_data [4][4];

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      pair_data[p] = {bank_rd_data[2*p+1], bank_rd_data[2*p]};
    end
    for (int n = 0; n < 4; n++) begin
      for (int j = 0; j < 4; j++) begin
        logic [7:0] select;
        select          = land_pair[n][j];
        lane_data[n][j] = '0;
        for (int p = 0; p < 8; p++) begin
          lane_data[n][j] = lane_data[n][j] | ({128{select[p]}} & pair_data[p]);
        end
      end
    end
  end

  // ---------------------------------------------------------------- beat buffers
  // Four beats per stream, the presented one included. Each 128-bit slot has
  // its own clock gate, because a slot loads only when read data lands in it.
  logic [3:0][3:0][3:0][127:0] buffer;

  for (genvar n = 0; n < 4; n++) begin : g_stream
    for (genvar b = 0; b < 4; b++) begin : g_beat
      for (genvar j = 0; j < 4; j++) begin : g_lane
        logic         slot_clk;
        logic [127:0] slot_q;

        ing_clkgate u_gate (
          .clk         (core_clk),
          .enable      (land_enable[n][j][b]),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
          slot_q <= lane_data[n][j];
        end

        assign buffer[n][b][j] = slot_q;
      end
    end
  end

  // ---------------------------------------------------------------- subport beat registers
  // xb_ready drives only the load enable, which gates the clock of the 512
  // data registers. Data loads even when no beat is presented, because
  // xb_valid then marks it empty.
  logic [3:0] load;
  logic [3:0] valid_q;

  assign load = ~valid_q | xb_ready;

  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      valid_q <= '0;
      taken   <= '0;
      xb_sop  <= '0;
      xb_segv <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        if (load[n]) begin
          valid_q[n] <= present_valid[n];
          xb_sop[n]  <= present_sop[n];
          xb_segv[n] <= present_segv[n];
        end
        taken[n] <= load[n] & present_valid[n];
      end
    end
  end

  for (genvar n = 0; n < 4; n++) begin : g_subport
    logic         beat_clk;
    logic [511:0] data_q;

    ing_clkgate u_gate (
      .clk         (half_clk),
      .enable      (load[n]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data_q <= buffer[n][present_beat[n]];
    end

    assign xb_data[n] = data_q;
  end

  assign xb_valid = valid_q & ~{4{half_rst}};

endmodule
