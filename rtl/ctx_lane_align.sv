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

  // Time bits below SPLIT are summed in each virtual lane, and the rest decremented here
  localparam int SPLIT = 20;

  // Clear the virtual lanes on reset or lane loss
  logic clear;

  assign clear = rst || lane_down;

  // Decrement each group of high time bits on its own, and flag where every lower group is zero
  // The virtual lanes combine the groups one cycle later, so no borrow chain runs past one group.
  localparam int GROUP = 11;
  localparam int GROUPS = (64 - SPLIT) / GROUP;

  logic [63:SPLIT]   group_dec;
  logic [GROUPS-1:0] zero_below;
  logic [GROUPS-1:1] lower_zero;

  assign zero_below[0] = 1'b1;

  for (genvar group = 1; group < GROUPS; group++) begin : g_group
    assign zero_below[group] = zero_below[group - 1] && word_time[SPLIT + (group - 1) * GROUP +: GROUP] == '0;
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_dec[SPLIT + group * GROUP +: GROUP] <= word_time[SPLIT + group * GROUP +: GROUP] - 1'b1;
    end
    lower_zero <= zero_below[GROUPS-1:1];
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
      .SPLIT (SPLIT),
      .GROUP (GROUP)
    ) u_vlane (
      .clk           (clk),
      .clear         (clear),
      .test_en       (test_en),
      .am_period     (am_period),
      .chunk         (chunk[lane]),
      .chunk_valid   (word_valid),
      .chunk_time    (word_time),
      .group_dec     (group_dec),
      .lower_zero    (lower_zero),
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
