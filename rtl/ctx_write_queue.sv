// Staging write queue

module ctx_write_queue (
  input  logic         clk,
  input  logic         rst,
  input  logic         step,

  input  logic         track_valid,
  input  logic         track_half,
  input  logic [127:0] track_payload,
  input  logic [3:0]   track_sync,
  input  logic         track_lane_low,
  input  logic         track_lane_high,
  input  logic [3:0]   track_index,
  input  logic         track_parity,
  input  logic         track_start,
  input  logic [15:0]  track_crc_mask,
  input  logic         track_shift_low,
  input  logic         track_shift_high,

  output logic         stage2_start,
  output logic         stage3_valid,
  output logic [127:0] stage3_view,
  output logic [15:0]  stage3_frame_lanes,
  output logic [1:0]   stage3_terminate,
  output logic         stage3_lane_low,
  output logic         stage3_lane_high,
  output logic [3:0]   stage3_index,
  output logic         stage3_parity,

  input  logic [15:0]  correction_mark,
  input  logic [15:0]  checksum_mark,

  input  logic         fcs_valid,
  input  logic         fcs_bad,
  input  logic [3:0]   fcs_lane,
  input  logic         fcs_previous,

  input  logic         edit_valid,
  input  logic         checksum_valid,
  input  logic         edit_parity,
  input  logic [127:0] correction_lanes,
  input  logic [127:0] checksum_lanes,

  output logic         wq_valid,
  output logic [255:0] wq_data,
  output logic [7:0]   wq_sync,
  output logic [6:0]   wq_tag
);

  // Pair tag: {fcs_here, fcs_bad, lane of the first FCS byte}
  localparam int TAG_BITS = 6;

  // Pair stages 2 to 8
  logic               stage_valid [2:8];
  logic               stage_half [2:8];
  logic [127:0]       stage_payload [2:8];
  logic [3:0]         stage_sync [2:8];
  logic               stage_parity [2:8];
  logic               stage_lane_low [2:3];
  logic               stage_lane_high [2:3];
  logic [3:0]         stage_index [2:3];
  logic [15:0]        stage_frame_lanes [2:3];
  logic [1:0]         stage_terminate [2:3];
  logic               stage_start;
  logic [15:0]        stage_correction_mark [4:8];
  logic [15:0]        stage_checksum_mark [4:8];
  logic [TAG_BITS-1:0] stage_tag [4:8];

  assign stage2_start = stage_start;
  assign stage3_valid = stage_valid[3];
  assign stage3_view = stage_payload[3];
  assign stage3_frame_lanes = stage_frame_lanes[3];
  assign stage3_terminate = stage_terminate[3];
  assign stage3_lane_low = stage_lane_low[3];
  assign stage3_lane_high = stage_lane_high[3];
  assign stage3_index = stage_index[3];
  assign stage3_parity = stage_parity[3];

  // Tag of the pair holding the first FCS byte
  logic [TAG_BITS-1:0] verdict_tag;
  logic [TAG_BITS-1:0] tag4;
  logic [TAG_BITS-1:0] tag5;

  assign verdict_tag = {1'b1, fcs_bad, fcs_lane};
  assign tag4 = fcs_valid && !fcs_previous ? verdict_tag : '0;
  assign tag5 = fcs_valid && fcs_previous ? verdict_tag : stage_tag[4];

  // Stage 3 holds each terminate block rotated down one byte, so that its
  // data byte j sits in lane j as in a data block. Stage 4 rotates it back.
  logic [127:0] view2;
  logic [127:0] restored3;

  for (genvar half = 0; half < 2; half++) begin : g_view
    logic [63:0] block2;
    logic [63:0] block3;
    assign block2 = stage_payload[2][64 * half +: 64];
    assign block3 = stage_payload[3][64 * half +: 64];
    assign view2[64 * half +: 64] = stage_terminate[2][half] ? {block2[7:0], block2[63:8]} : block2;
    assign restored3[64 * half +: 64] = stage_terminate[3][half] ? {block3[55:0], block3[63:56]} : block3;
  end

  // Write the new correctionField and checksum bytes into stages 6 to 8
  logic [127:0] edited_payload [6:8];

  for (genvar stage = 6; stage <= 8; stage++) begin : g_edit
    logic owner;
    assign owner = stage_valid[stage] && stage_parity[stage] == edit_parity;
    for (genvar lane = 0; lane < 16; lane++) begin : g_lane
      logic correction_hit;
      logic checksum_hit;
      assign correction_hit = edit_valid && owner && stage_correction_mark[stage][lane];
      assign checksum_hit = checksum_valid && owner && stage_checksum_mark[stage][lane];
      assign edited_payload[stage][8 * lane +: 8] = correction_hit ? correction_lanes[8 * lane +: 8] :
                                                    checksum_hit ? checksum_lanes[8 * lane +: 8] :
                                                    stage_payload[stage][8 * lane +: 8];
    end
  end

  // Advance one pair per step
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 2; stage <= 8; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
      stage_start <= 1'b0;
    end else if (step) begin
      stage_valid[2] <= track_valid;
      for (int stage = 3; stage <= 8; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
      stage_start <= track_start;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      stage_half[2] <= track_half;
      stage_payload[2] <= track_payload;
      stage_sync[2] <= track_sync;
      stage_parity[2] <= track_parity;
      stage_lane_low[2] <= track_lane_low;
      stage_lane_high[2] <= track_lane_high;
      stage_index[2] <= track_index;
      stage_frame_lanes[2] <= track_crc_mask;
      stage_terminate[2] <= {track_shift_high, track_shift_low};

      stage_half[3] <= stage_half[2];
      stage_payload[3] <= view2;
      stage_sync[3] <= stage_sync[2];
      stage_parity[3] <= stage_parity[2];
      stage_lane_low[3] <= stage_lane_low[2];
      stage_lane_high[3] <= stage_lane_high[2];
      stage_index[3] <= stage_index[2];
      stage_frame_lanes[3] <= stage_frame_lanes[2];
      stage_terminate[3] <= stage_terminate[2];

      stage_half[4] <= stage_half[3];
      stage_payload[4] <= restored3;
      stage_sync[4] <= stage_sync[3];
      stage_parity[4] <= stage_parity[3];
      stage_correction_mark[4] <= correction_mark;
      stage_checksum_mark[4] <= checksum_mark;
      stage_tag[4] <= tag4;

      stage_half[5] <= stage_half[4];
      stage_payload[5] <= stage_payload[4];
      stage_sync[5] <= stage_sync[4];
      stage_parity[5] <= stage_parity[4];
      stage_correction_mark[5] <= stage_correction_mark[4];
      stage_checksum_mark[5] <= stage_checksum_mark[4];
      stage_tag[5] <= tag5;

      stage_half[6] <= stage_half[5];
      stage_payload[6] <= stage_payload[5];
      stage_sync[6] <= stage_sync[5];
      stage_parity[6] <= stage_parity[5];
      stage_correction_mark[6] <= stage_correction_mark[5];
      stage_checksum_mark[6] <= stage_checksum_mark[5];
      stage_tag[6] <= stage_tag[5];

      for (int stage = 7; stage <= 8; stage++) begin
        stage_half[stage] <= stage_half[stage - 1];
        stage_payload[stage] <= edited_payload[stage - 1];
        stage_sync[stage] <= stage_sync[stage - 1];
        stage_parity[stage] <= stage_parity[stage - 1];
        stage_correction_mark[stage] <= stage_correction_mark[stage - 1];
        stage_checksum_mark[stage] <= stage_checksum_mark[stage - 1];
        stage_tag[stage] <= stage_tag[stage - 1];
      end
    end
  end

  // Assemble entries of two pairs
  logic [TAG_BITS-1:0] low_tag;
  logic [TAG_BITS-1:0] high_tag;
  logic                leave_low;
  logic                leave_high;

  assign high_tag = stage_tag[8];
  assign leave_low = step && stage_valid[8] && !stage_half[8];
  assign leave_high = step && stage_valid[8] && stage_half[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_valid <= 1'b0;
    end else begin
      wq_valid <= leave_high;
    end
  end

  always_ff @(posedge clk) begin
    if (leave_low) begin
      wq_data[127:0] <= edited_payload[8];
      wq_sync[3:0] <= stage_sync[8];
      low_tag <= stage_tag[8];
    end
    if (leave_high) begin
      wq_data[255:128] <= edited_payload[8];
      wq_sync[7:4] <= stage_sync[8];
      if (high_tag[5]) begin
        wq_tag <= {high_tag[4], 2'b11, high_tag[3:0]};
      end else if (low_tag[5]) begin
        wq_tag <= {low_tag[4], 2'b10, low_tag[3:0]};
      end else begin
        wq_tag <= 7'd0;
      end
    end
  end

endmodule
