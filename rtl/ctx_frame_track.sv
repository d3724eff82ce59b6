// Frame delineation over block pairs

module ctx_frame_track
  import ctx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         step,
  input  logic         pair_valid,
  input  logic [65:0]  pair_block0,
  input  logic [65:0]  pair_block1,
  input  logic [63:0]  pair_time,
  input  logic         pair_loss,
  output logic         half_pending,

  output logic         track_valid,
  output logic         track_half,
  output logic [127:0] track_payload,
  output logic [3:0]   track_sync,
  output logic         track_lane_low,
  output logic         track_lane_high,
  output logic [3:0]   track_index,
  output logic         track_start_block,
  output logic         track_parity,
  output logic         track_start,

  output logic [15:0]  track_crc_mask,
  output logic         track_shift_low,
  output logic         track_shift_high,
  output logic         track_seed,
  output logic         track_restart,
  output logic         track_good,
  output logic         track_runt,
  output logic [3:0]   track_end_count,
  output logic [3:0]   track_fcs_lane,
  output logic         track_fcs_previous,

  output logic [63:0]  stamp_time,
  output logic         stamp_block,
  output logic         stamp_parity,
  output logic [15:0]  stamp_sum_low,
  output logic [15:0]  stamp_sum_high,

  output logic         frame_done
);

  // Terminate block types
  function automatic logic is_terminate(input logic [7:0] block_type);
    return block_type == BT_TERM0 || block_type == BT_TERM1 || block_type == BT_TERM2 ||
           block_type == BT_TERM3 || block_type == BT_TERM4 || block_type == BT_TERM5 ||
           block_type == BT_TERM6 || block_type == BT_TERM7;
  endfunction

  function automatic logic [2:0] terminate_count(input logic [7:0] block_type);
    logic [2:0] count;
    case (block_type)
      BT_TERM1: count = 3'd1;
      BT_TERM2: count = 3'd2;
      BT_TERM3: count = 3'd3;
      BT_TERM4: count = 3'd4;
      BT_TERM5: count = 3'd5;
      BT_TERM6: count = 3'd6;
      BT_TERM7: count = 3'd7;
      default: count = 3'd0;
    endcase
    return count;
  endfunction

  // Block classes
  logic [63:0] payload0;
  logic [63:0] payload1;
  logic        data0;
  logic        data1;
  logic        start0;
  logic        start1;
  logic        term0;
  logic        term1;
  logic [2:0]  count0;
  logic [2:0]  count1;

  assign payload0 = pair_block0[65:2];
  assign payload1 = pair_block1[65:2];
  assign data0 = pair_valid && pair_block0[1:0] == SYNC_DATA;
  assign data1 = pair_valid && pair_block1[1:0] == SYNC_DATA;
  assign start0 = pair_valid && pair_block0[1:0] == SYNC_CTRL && payload0[7:0] == BT_START;
  assign start1 = pair_valid && pair_block1[1:0] == SYNC_CTRL && payload1[7:0] == BT_START;
  assign term0 = pair_valid && pair_block0[1:0] == SYNC_CTRL && is_terminate(payload0[7:0]);
  assign term1 = pair_valid && pair_block1[1:0] == SYNC_CTRL && is_terminate(payload1[7:0]);
  assign count0 = terminate_count(payload0[7:0]);
  assign count1 = terminate_count(payload1[7:0]);

  // Frame state
  logic       in_frame;
  logic       has_data;
  logic [3:0] index;
  logic       parity;
  logic       start_block;
  logic       half;
  logic       start_late;

  assign half_pending = half;

  // Walk block0, then block1, then an alignment loss
  logic       frame_data0;
  logic       frame_data1;
  logic       end_good0;
  logic       end_good1;
  logic       end_bad0;
  logic       end_bad1;
  logic       end_loss;
  logic       frame1;
  logic       frame2;
  logic       seen1;
  logic       seen2;
  logic [2:0] ends;
  logic       runt;

  always_comb begin
    frame_data0 = data0 && in_frame;
    end_good0 = term0 && in_frame && (has_data || count0 >= 3'd4);
    end_bad0 = pair_valid && in_frame && !data0 && !end_good0;
    frame1 = pair_valid ? start0 || frame_data0 : in_frame;
    seen1 = !start0 && (has_data || frame_data0);

    frame_data1 = data1 && frame1;
    end_good1 = term1 && frame1 && (seen1 || count1 >= 3'd4);
    end_bad1 = pair_valid && frame1 && !data1 && !end_good1;
    frame2 = pair_valid ? start1 || frame_data1 : frame1;
    seen2 = !start1 && (seen1 || frame_data1);

    end_loss = pair_loss && frame2;
    runt = (term0 && in_frame && !has_data && count0 < 3'd4) || (term1 && frame1 && !seen1 && count1 < 3'd4);
    ends = 3'(end_good0) + 3'(end_bad0) + 3'(end_good1) + 3'(end_bad1) + 3'(end_loss);
  end

  // Pair index and parity of the latest frame
  logic [3:0] index_next;
  logic       parity_next;
  logic       start_block_next;

  always_comb begin
    if (start1) begin
      index_next = 4'd0;
    end else if (start0) begin
      index_next = 4'd1;
    end else if (index == 4'd15) begin
      index_next = index;
    end else begin
      index_next = index + 4'd1;
    end
  end

  assign parity_next = parity ^ start0 ^ start1;
  assign start_block_next = start1 || (!start0 && start_block);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      has_data <= 1'b0;
      index <= 4'd0;
      parity <= 1'b0;
      start_block <= 1'b0;
      half <= 1'b0;
      start_late <= 1'b0;
    end else if (step) begin
      in_frame <= frame2 && !pair_loss;
      has_data <= seen2;
      index <= index_next;
      parity <= parity_next;
      start_block <= start_block_next;
      half <= half ^ pair_valid;
      if (pair_valid || pair_loss) begin
        start_late <= start1 && !pair_loss;
      end
    end
  end

  // CRC byte mask, with the bytes of a terminate block moved down one lane
  logic [7:0] mask_low;
  logic [7:0] mask_high;

  always_comb begin
    if (frame_data0) begin
      mask_low = 8'hFF;
    end else if (term0 && in_frame) begin
      mask_low = (8'h01 << count0) - 8'h01;
    end else begin
      mask_low = 8'h00;
    end
    if (frame_data1) begin
      mask_high = 8'hFF;
    end else if (term1 && frame1) begin
      mask_high = (8'h01 << count1) - 8'h01;
    end else begin
      mask_high = 8'h00;
    end
  end

  // Lane of the first FCS byte
  logic [3:0] fcs_lane;
  logic       fcs_previous;
  logic [3:0] end_count;

  always_comb begin
    if (end_good0) begin
      end_count = {1'b0, count0};
      if (count0 >= 3'd4) begin
        fcs_lane = {1'b0, count0} - 4'd3;
        fcs_previous = 1'b0;
      end else begin
        fcs_lane = 4'd12 + {1'b0, count0};
        fcs_previous = 1'b1;
      end
    end else begin
      end_count = 4'd8 + {1'b0, count1};
      fcs_previous = 1'b0;
      if (count1 >= 3'd4) begin
        fcs_lane = 4'd5 + {1'b0, count1};
      end else begin
        fcs_lane = 4'd4 + {1'b0, count1};
      end
    end
  end

  // Decoded pair register
  always_ff @(posedge clk) begin
    if (rst) begin
      track_valid <= 1'b0;
      track_start <= 1'b0;
      track_good <= 1'b0;
      track_runt <= 1'b0;
    end else if (step) begin
      track_valid <= pair_valid;
      track_start <= start0 || (start_late && pair_valid);
      track_good <= end_good0 || end_good1;
      track_runt <= runt;
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      track_half <= half;
      track_payload <= {payload1, payload0};
      track_sync <= {pair_block1[1:0], pair_block0[1:0]};
      track_lane_low <= frame_data0;
      track_lane_high <= frame_data1;
      track_index <= start0 ? 4'd0 : index;
      track_start_block <= start0 ? 1'b0 : start_block;
      track_parity <= parity ^ start0;
      track_crc_mask <= {mask_high, mask_low};
      track_shift_low <= term0;
      track_shift_high <= term1;
      track_seed <= start0 && !start1;
      track_restart <= start1;
      track_end_count <= end_count;
      track_fcs_lane <= fcs_lane;
      track_fcs_previous <= fcs_previous;
    end
  end

  // Start timestamp, loaded once per frame
  logic        stamp_clock;
  logic [15:0] sum_low;
  logic [15:0] sum_high;

  ctx_ones_add u_sum_low (
    .left  (pair_time[15:0]),
    .right (pair_time[31:16]),
    .sum   (sum_low)
  );

  ctx_ones_add u_sum_high (
    .left  (pair_time[47:32]),
    .right (pair_time[63:48]),
    .sum   (sum_high)
  );

  ctx_clock_gate u_stamp_gate (
    .clk     (clk),
    .en      (step && (start0 || start1)),
    .test_en (test_en),
    .gclk    (stamp_clock)
  );

  always_ff @(posedge stamp_clock) begin
    stamp_time <= pair_time;
    stamp_block <= start1;
    stamp_parity <= parity_next;
    stamp_sum_low <= sum_low;
    stamp_sum_high <= sum_high;
  end

  // Spread frame ends over cycles
  logic [2:0] done_pending;
  logic [3:0] done_total;

  assign done_total = {1'b0, done_pending} + (step ? {1'b0, ends} : 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      done_pending <= 3'd0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= done_total != 4'd0;
      if (done_total > 4'd8) begin
        done_pending <= 3'd7;
      end else if (done_total != 4'd0) begin
        done_pending <= 3'(done_total - 4'd1);
      end else begin
        done_pending <= 3'd0;
      end
    end
  end

endmodule
