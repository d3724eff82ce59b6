// Parse and edit

module ctx_parse
  import ctx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         edit_enable,
  input  logic         ds_valid,
  input  logic [65:0]  ds_block0,
  input  logic [65:0]  ds_block1,
  input  logic [63:0]  ds_time,
  input  logic         align_loss,
  output logic         wq_valid,
  output logic [255:0] wq_data,
  output logic [7:0]   wq_sync,
  output logic [6:0]   wq_tag,
  output logic         frame_done,
  output logic         fcs_error,
  output logic         ptp_edited
);

  // Every stage advances one pair per step, so the edit and the FCS verdict
  // reach their pairs at fixed stages. After an alignment loss, and after any
  // pair that arrives while draining, the unit steps every cycle for
  // DRAIN_CYCLES. That moves the last pair from the input register out to the
  // entry register.
  localparam logic [3:0] DRAIN_CYCLES = 4'd9;

  // Input register
  logic        input_valid;
  logic        input_loss;
  logic [65:0] input_block0;
  logic [65:0] input_block1;
  logic [63:0] input_time;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_loss <= 1'b0;
    end else begin
      input_valid <= ds_valid;
      input_loss <= align_loss;
    end
  end

  always_ff @(posedge clk) begin
    input_block0 <= ds_block0;
    input_block1 <= ds_block1;
    input_time <= ds_time;
  end

  // Step control and drain
  logic [3:0]  drain_count;
  logic        draining;
  logic        step;
  logic        half_pending;
  logic        pair_valid;
  logic [65:0] pair_block0;
  logic [65:0] pair_block1;

  assign draining = input_loss || drain_count != 4'd0;
  assign step = input_valid || draining;

  // Complete a half entry with error blocks in a drain cycle without a pair
  assign pair_valid = input_valid || (draining && half_pending);
  assign pair_block0 = input_valid ? input_block0 : ERROR_BLOCK;
  assign pair_block1 = input_valid ? input_block1 : ERROR_BLOCK;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_count <= 4'd0;
    end else if (input_loss || (draining && input_valid)) begin
      drain_count <= DRAIN_CYCLES;
    end else if (drain_count != 4'd0) begin
      drain_count <= drain_count - 4'd1;
    end
  end

  // Frame delineation
  logic         track_valid;
  logic         track_half;
  logic [127:0] track_payload;
  logic [3:0]   track_sync;
  logic         track_lane_low;
  logic         track_lane_high;
  logic [3:0]   track_index;
  logic         track_start_block;
  logic         track_parity;
  logic         track_start;
  logic [15:0]  track_crc_mask;
  logic         track_shift_low;
  logic         track_shift_high;
  logic         track_seed;
  logic         track_restart;
  logic         track_good;
  logic         track_runt;
  logic [3:0]   track_end_count;
  logic [3:0]   track_fcs_lane;
  logic         track_fcs_previous;
  logic [63:0]  stamp_time;
  logic         stamp_block;
  logic         stamp_parity;
  logic [15:0]  stamp_sum_low;
  logic [15:0]  stamp_sum_high;

  ctx_frame_track u_frame_track (
    .clk                (clk),
    .rst                (rst),
    .test_en            (test_en),
    .step               (step),
    .pair_valid         (pair_valid),
    .pair_block0        (pair_block0),
    .pair_block1        (pair_block1),
    .pair_time          (input_time),
    .pair_loss          (input_loss),
    .half_pending       (half_pending),
    .track_valid        (track_valid),
    .track_half         (track_half),
    .track_payload      (track_payload),
    .track_sync         (track_sync),
    .track_lane_low     (track_lane_low),
    .track_lane_high    (track_lane_high),
    .track_index        (track_index),
    .track_start_block  (track_start_block),
    .track_parity       (track_parity),
    .track_start        (track_start),
    .track_crc_mask     (track_crc_mask),
    .track_shift_low    (track_shift_low),
    .track_shift_high   (track_shift_high),
    .track_seed         (track_seed),
    .track_restart      (track_restart),
    .track_good         (track_good),
    .track_runt         (track_runt),
    .track_end_count    (track_end_count),
    .track_fcs_lane     (track_fcs_lane),
    .track_fcs_previous (track_fcs_previous),
    .stamp_time         (stamp_time),
    .stamp_block        (stamp_block),
    .stamp_parity       (stamp_parity),
    .stamp_sum_low      (stamp_sum_low),
    .stamp_sum_high     (stamp_sum_high),
    .frame_done         (frame_done)
  );

  // Received FCS check
  logic       fcs_valid;
  logic       fcs_bad;
  logic [3:0] fcs_lane;
  logic       fcs_previous;

  ctx_fcs_check u_fcs_check (
    .clk                (clk),
    .rst                (rst),
    .step               (step),
    .track_payload      (track_payload),
    .track_crc_mask     (track_crc_mask),
    .track_shift_low    (track_shift_low),
    .track_shift_high   (track_shift_high),
    .track_seed         (track_seed),
    .track_restart      (track_restart),
    .track_good         (track_good),
    .track_runt         (track_runt),
    .track_end_count    (track_end_count),
    .track_fcs_lane     (track_fcs_lane),
    .track_fcs_previous (track_fcs_previous),
    .fcs_valid          (fcs_valid),
    .fcs_bad            (fcs_bad),
    .fcs_lane           (fcs_lane),
    .fcs_previous       (fcs_previous),
    .fcs_error          (fcs_error)
  );

  // Pair stages and entry output
  logic         stage3_valid;
  logic [127:0] stage3_view;
  logic [15:0]  stage3_frame_lanes;
  logic [1:0]   stage3_terminate;
  logic         stage3_lane_low;
  logic         stage3_lane_high;
  logic [3:0]   stage3_index;
  logic         stage3_parity;
  logic         stage2_start;
  logic [15:0]  correction_mark;
  logic [15:0]  checksum_mark;
  logic         edit_valid;
  logic         checksum_valid;
  logic         edit_parity;
  logic [127:0] correction_lanes;
  logic [127:0] checksum_lanes;

  ctx_write_queue u_write_queue (
    .clk                (clk),
    .rst                (rst),
    .step               (step),
    .track_valid        (track_valid),
    .track_half         (track_half),
    .track_payload      (track_payload),
    .track_sync         (track_sync),
    .track_lane_low     (track_lane_low),
    .track_lane_high    (track_lane_high),
    .track_index        (track_index),
    .track_parity       (track_parity),
    .track_start        (track_start),
    .track_crc_mask     (track_crc_mask),
    .track_shift_low    (track_shift_low),
    .track_shift_high   (track_shift_high),
    .stage2_start       (stage2_start),
    .stage3_valid       (stage3_valid),
    .stage3_view        (stage3_view),
    .stage3_frame_lanes (stage3_frame_lanes),
    .stage3_terminate   (stage3_terminate),
    .stage3_lane_low    (stage3_lane_low),
    .stage3_lane_high   (stage3_lane_high),
    .stage3_index       (stage3_index),
    .stage3_parity      (stage3_parity),
    .correction_mark    (correction_mark),
    .checksum_mark      (checksum_mark),
    .fcs_valid          (fcs_valid),
    .fcs_bad            (fcs_bad),
    .fcs_lane           (fcs_lane),
    .fcs_previous       (fcs_previous),
    .edit_valid         (edit_valid),
    .checksum_valid     (checksum_valid),
    .edit_parity        (edit_parity),
    .correction_lanes   (correction_lanes),
    .checksum_lanes     (checksum_lanes),
    .wq_valid           (wq_valid),
    .wq_data            (wq_data),
    .wq_sync            (wq_sync),
    .wq_tag             (wq_tag)
  );

  // PTP parse and field capture
  logic         field_done;
  logic         field_udp;
  logic         field_parity;
  logic [15:0]  field_rotation;
  logic [15:0]  field_port;
  logic [15:0]  field_checksum;
  logic         field_event;
  logic [63:0]  field_correction;
  logic [7:0]   field_shift;
  logic [63:0]  field_time;
  logic [15:0]  field_fold;
  logic         field_time_parity;

  ctx_ptp_parse u_ptp_parse (
    .clk                (clk),
    .rst                (rst),
    .test_en            (test_en),
    .step               (step),
    .track_payload      (track_payload),
    .track_lane_low     (track_lane_low),
    .track_lane_high    (track_lane_high),
    .track_index        (track_index),
    .track_start_block  (track_start_block),
    .track_parity       (track_parity),
    .track_start        (track_start),
    .stage2_start       (stage2_start),
    .stage3_valid       (stage3_valid),
    .stage3_view        (stage3_view),
    .stage3_frame_lanes (stage3_frame_lanes),
    .stage3_terminate   (stage3_terminate),
    .stage3_lane_low    (stage3_lane_low),
    .stage3_lane_high   (stage3_lane_high),
    .stage3_index       (stage3_index),
    .stage3_parity      (stage3_parity),
    .stamp_time         (stamp_time),
    .stamp_block        (stamp_block),
    .stamp_parity       (stamp_parity),
    .stamp_sum_low      (stamp_sum_low),
    .stamp_sum_high     (stamp_sum_high),
    .correction_mark    (correction_mark),
    .checksum_mark      (checksum_mark),
    .field_done         (field_done),
    .field_udp          (field_udp),
    .field_parity       (field_parity),
    .field_rotation     (field_rotation),
    .field_port         (field_port),
    .field_checksum     (field_checksum),
    .field_event        (field_event),
    .field_correction   (field_correction),
    .field_shift        (field_shift),
    .field_time         (field_time),
    .field_fold         (field_fold),
    .field_time_parity  (field_time_parity)
  );

  // correctionField and checksum edit
  ctx_ptp_edit u_ptp_edit (
    .clk               (clk),
    .rst               (rst),
    .test_en           (test_en),
    .step              (step),
    .edit_enable       (edit_enable),
    .field_done        (field_done),
    .field_udp         (field_udp),
    .field_parity      (field_parity),
    .field_rotation    (field_rotation),
    .field_port        (field_port),
    .field_checksum    (field_checksum),
    .field_event       (field_event),
    .field_correction  (field_correction),
    .field_shift       (field_shift),
    .field_time        (field_time),
    .field_fold        (field_fold),
    .field_time_parity (field_time_parity),
    .edit_valid        (edit_valid),
    .checksum_valid    (checksum_valid),
    .edit_parity       (edit_parity),
    .correction_lanes  (correction_lanes),
    .checksum_lanes    (checksum_lanes),
    .ptp_edited        (ptp_edited)
  );

endmodule
