// Lane alignment into virtual lanes

module ctx_lane_align
  import ctx_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      test_en,
  input  logic [15:0]               am_period,

  input  logic [39:0]               word,
  input  logic                      word_valid,
  input  logic [63:0]               word_time,
  input  logic                      lane_down,

  output logic [VL_PER_LANE-1:0]    vl_valid,
  output logic [VL_PER_LANE*66-1:0] vl_block,
  output logic [VL_PER_LANE-1:0]    vl_am,
  output logic [VL_PER_LANE*64-1:0] vl_time,
  output logic [VL_PER_LANE*5-1:0]  vl_lane_id,
  output logic [VL_PER_LANE-1:0]    block_lock,
  output logic [VL_PER_LANE-1:0]    am_lock,
  output logic [VL_PER_LANE-1:0]    bip_error
);

  localparam int SPLIT = 17;

  // The oldest possible block start lies 330 unit intervals before the word
  localparam logic [63:0] TIME_BACK = 64'd330 * UI_TIME;
  localparam logic [63:0] TIME_BACK_INC = TIME_BACK - (64'd1 << SPLIT);

  // Clear the virtual lanes on reset or lane loss
  logic clear;

  assign clear = rst || lane_down;

  // Refer the word time back to the oldest block start
  logic [63:0]      time_base;
  logic [63:SPLIT]  time_base_inc;

  always_ff @(posedge clk) begin
    time_base <= word_time - TIME_BACK;
    time_base_inc <= (64 - SPLIT)'((word_time - TIME_BACK_INC) >> SPLIT);
  end

  // Split the word by bit position modulo five
  logic [7:0] chunk [VL_PER_LANE];

  always_comb begin
    for (int lane = 0; lane < VL_PER_LANE; lane++) begin
      for (int index = 0; index < VL_BITS; index++) begin
        chunk[lane][index] = word[VL_PER_LANE * index + lane];
      end
    end
  end

  for (genvar lane = 0; lane < VL_PER_LANE; lane++) begin : g_vlane
    ctx_vlane #(
      .VL    (lane),
      .SPLIT (SPLIT)
    ) u_vlane (
      .clk           (clk),
      .clear         (clear),
      .test_en       (test_en),
      .am_period     (am_period),
      .chunk         (chunk[lane]),
      .chunk_valid   (word_valid),
      .time_base     (time_base),
      .time_base_inc (time_base_inc),
      .vl_valid      (vl_valid[lane]),
      .vl_block      (vl_block[lane*66 +: 66]),
      .vl_am         (vl_am[lane]),
      .vl_time       (vl_time[lane*64 +: 64]),
      .vl_lane_id    (vl_lane_id[lane*5 +: 5]),
      .block_lock    (block_lock[lane]),
      .am_lock       (am_lock[lane]),
      .bip_error     (bip_error[lane])
    );
  end

endmodule
