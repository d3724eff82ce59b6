// PTP event message parser

module ctx_ptp_parse
  import ctx_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               test_en,
  input  logic               step,

  input  logic [127:0]       track_payload,
  input  logic               track_lane_low,
  input  logic               track_lane_high,
  input  logic [3:0]         track_index,
  input  logic               track_start_block,
  input  logic               track_parity,
  input  logic               track_start,

  input  logic               stage2_start,
  input  logic               stage3_valid,
  input  logic [127:0]       stage3_view,
  input  logic [15:0]        stage3_frame_lanes,
  input  logic [1:0]         stage3_terminate,
  input  logic               stage3_lane_low,
  input  logic               stage3_lane_high,
  input  logic [3:0]         stage3_index,
  input  logic               stage3_parity,

  input  logic [63:0]        stamp_time,
  input  logic               stamp_block,
  input  logic               stamp_parity,
  input  logic [15:0]        stamp_sum_low,
  input  logic [15:0]        stamp_sum_high,

  output logic [15:0]        correction_mark,
  output logic [15:0]        checksum_mark,

  output logic               field_done,
  output logic               field_udp,
  output logic               field_parity,
  output logic [15:0]        field_rotation,
  output logic [15:0]        field_port,
  output logic [15:0]        field_checksum,
  output logic               field_event,
  output logic [63:0]        field_correction,
  output logic [7:0]         field_shift,
  output logic [63:0]        field_time,
  output logic [15:0]        field_fold,
  output logic               field_time_parity
);

  // Field bytes after the UDP header start: destination port, checksum,
  // messageType and correctionField. An L2 message is placed eight bytes
  // after a notional UDP start, so that its fields use the same offsets.
  localparam int FIELDS = 13;
  localparam int FIELD_OFFSET [FIELDS] = '{2, 3, 6, 7, 8, 16, 17, 18, 19, 20, 21, 22, 23};
  localparam int PORT = 0;
  localparam int CHECKSUM = 2;
  localparam int MESSAGE = 4;
  localparam int CORRECTION = 5;
  localparam int LAST = 12;

  localparam logic [15:0] TPID_CUSTOMER = 16'h8100;
  localparam logic [15:0] TPID_SERVICE = 16'h88A8;
  localparam logic [15:0] TYPE_PTP = 16'h88F7;
  localparam logic [15:0] TYPE_IPV4 = 16'h0800;
  localparam logic [15:0] TYPE_IPV6 = 16'h86DD;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;

  // Presence of frame byte OFFSET in the decoded pair. Lane of frame byte k is
  // k + 8 when /S/ was block0 and k when it was block1, taken modulo 16.
  function automatic logic byte_present(input int offset, input logic start_block,
                                        input logic [3:0] index, input logic lane_low,
                                        input logic lane_high);
    int position;
    position = start_block ? offset : offset + 8;
    return index == 4'(position / 16) && ((position % 16) >= 8 ? lane_high : lane_low);
  endfunction

  function automatic logic [7:0] byte_value(input int offset, input logic start_block,
                                            input logic [127:0] payload);
    return start_block ? payload[8 * (offset % 16) +: 8] : payload[8 * ((offset + 8) % 16) +: 8];
  endfunction

  // Header flags for zero, one and two VLAN tags
  logic [1:0]      type_tag;
  logic [2:0]      type_ptp;
  logic [2:0]      type_ipv4;
  logic [2:0]      type_ipv6;
  logic [2:0]      ipv4_header_ok;
  logic [2:0]      fragment_zero;
  logic [2:0]      next_header_udp;
  logic [2:0]      protocol_udp;
  logic [2:0][6:0] ipv4_position;
  logic [2:0]      type_fresh;
  logic            header_parity;
  logic            header_start_block;

  // Header bytes in the decoded pair
  logic [2:0]       type_seen;
  logic [2:0][15:0] type_value;
  logic [2:0]       version_seen;
  logic [2:0][7:0]  version_value;
  logic [2:0]       fragment_seen;
  logic [2:0][15:0] fragment_value;
  logic [2:0]       protocol_seen;
  logic [2:0][7:0]  protocol_value;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      type_seen[slot] = byte_present(12 + 4 * slot, track_start_block, track_index, track_lane_low, track_lane_high);
      type_value[slot] = {byte_value(12 + 4 * slot, track_start_block, track_payload),
                          byte_value(13 + 4 * slot, track_start_block, track_payload)};
      version_seen[slot] = byte_present(14 + 4 * slot, track_start_block, track_index, track_lane_low, track_lane_high);
      version_value[slot] = byte_value(14 + 4 * slot, track_start_block, track_payload);
      fragment_seen[slot] = byte_present(20 + 4 * slot, track_start_block, track_index, track_lane_low, track_lane_high);
      fragment_value[slot] = {byte_value(20 + 4 * slot, track_start_block, track_payload),
                              byte_value(21 + 4 * slot, track_start_block, track_payload)};
      protocol_seen[slot] = byte_present(23 + 4 * slot, track_start_block, track_index, track_lane_low, track_lane_high);
      protocol_value[slot] = byte_value(23 + 4 * slot, track_start_block, track_payload);
    end
  end

  // Capture the header flags
  always_ff @(posedge clk) begin
    if (rst) begin
      type_tag <= '0;
      type_ptp <= '0;
      type_ipv4 <= '0;
      type_ipv6 <= '0;
      ipv4_header_ok <= '0;
      fragment_zero <= '0;
      next_header_udp <= '0;
      protocol_udp <= '0;
      type_fresh <= '0;
    end else if (step) begin
      type_fresh <= (track_start ? 3'b000 : type_fresh) | type_seen;
      for (int slot = 0; slot < 2; slot++) begin
        if (type_seen[slot]) begin
          type_tag[slot] <= type_value[slot] == TPID_CUSTOMER || type_value[slot] == TPID_SERVICE;
        end
      end
      for (int slot = 0; slot < 3; slot++) begin
        if (type_seen[slot]) begin
          type_ptp[slot] <= type_value[slot] == TYPE_PTP;
          type_ipv4[slot] <= type_value[slot] == TYPE_IPV4;
          type_ipv6[slot] <= type_value[slot] == TYPE_IPV6;
        end
        if (version_seen[slot]) begin
          ipv4_header_ok[slot] <= version_value[slot][7:4] == 4'd4 && version_value[slot][3:0] >= 4'd5;
        end
        if (fragment_seen[slot]) begin
          fragment_zero[slot] <= fragment_value[slot][13:0] == 14'd0;
          next_header_udp[slot] <= fragment_value[slot][15:8] == PROTOCOL_UDP;
        end
        if (protocol_seen[slot]) begin
          protocol_udp[slot] <= protocol_value[slot] == PROTOCOL_UDP;
        end
      end
    end
  end

  // UDP start of each IPv4 case, plus eight, less the lane offset of block1 starts
  always_ff @(posedge clk) begin
    if (step) begin
      header_parity <= track_parity;
      header_start_block <= track_start_block;
      for (int slot = 0; slot < 3; slot++) begin
        if (version_seen[slot]) begin
          ipv4_position[slot] <= 7'(22 + 4 * slot) + {1'b0, version_value[slot][3:0], 2'b00} -
                                 (track_start_block ? 7'd8 : 7'd0);
        end
      end
    end
  end

  // Select the tag count and the message kind
  logic [2:0] select;
  logic       kind_ptp;
  logic       ipv4_ok;
  logic       ipv6_ok;
  logic [6:0] position;

  assign select[0] = !type_tag[0];
  assign select[1] = type_tag[0] && !type_tag[1];
  assign select[2] = type_tag[0] && type_tag[1];
  assign kind_ptp = |(select & type_ptp);
  assign ipv4_ok = |(select & type_ipv4 & ipv4_header_ok & fragment_zero & protocol_udp);
  assign ipv6_ok = |(select & type_ipv6 & next_header_udp);

  // The type that decides the offsets must come from this frame. The flags for
  // later bytes of the IPv4 header arrive no later than the first UDP field.
  logic type_known;

  assign type_known = (select[0] && type_fresh[0]) ||
                      (select[1] && type_fresh[1:0] == 2'b11) ||
                      (select[2] && type_fresh == 3'b111);

  always_comb begin
    position = 7'd0;
    for (int slot = 0; slot < 3; slot++) begin
      if (select[slot] && type_ptp[slot]) begin
        position = position | (7'(14 + 4 * slot) - (header_start_block ? 7'd8 : 7'd0));
      end
      if (select[slot] && type_ipv4[slot]) begin
        position = position | ipv4_position[slot];
      end
      if (select[slot] && type_ipv6[slot]) begin
        position = position | (7'(62 + 4 * slot) - (header_start_block ? 7'd8 : 7'd0));
      end
    end
  end

  // Registered one-hot lane of the UDP start and the pair of each field byte
  logic                    parse_valid;
  logic                    parse_parity;
  logic                    parse_udp;
  logic [15:0]             parse_rotation;
  logic [2:0]              parse_base;
  logic [FIELDS-1:0][1:0]  parse_carry;
  logic [FIELDS-1:0][3:0]  parse_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_valid <= 1'b0;
    end else if (step) begin
      parse_valid <= type_known && (kind_ptp || ipv4_ok || ipv6_ok);
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      parse_parity <= header_parity;
      parse_udp <= ipv4_ok || ipv6_ok;
      parse_rotation <= 16'h0001 << position[3:0];
      parse_base <= position[6:4];
      for (int field = 0; field < FIELDS; field++) begin
        parse_carry[field] <= 2'(({2'b00, position[3:0]} + 6'(FIELD_OFFSET[field])) >> 4);
        parse_lane[field] <= position[3:0] + 4'(FIELD_OFFSET[field]);
      end
    end
  end

  // Match field bytes in the pair at stage 3. A terminate block arrives
  // rotated, so its data bytes sit in the lanes of a data block.
  logic [3:0]        relative;
  logic              owner;
  logic [FIELDS-1:0] match;
  logic [FIELDS-1:0] take;
  logic [FIELDS-1:0][7:0] value;
  logic [15:0]       lane_ok;

  assign relative = stage3_index - {1'b0, parse_base};
  assign owner = parse_valid && stage3_valid && stage3_parity == parse_parity;
  assign lane_ok = {{8{stage3_lane_high}}, {8{stage3_lane_low}}};

  always_comb begin
    for (int field = 0; field < FIELDS; field++) begin
      match[field] = owner && relative == {2'b00, parse_carry[field]};
      take[field] = match[field] && stage3_frame_lanes[parse_lane[field]];
      value[field] = 8'h00;
      for (int lane = 0; lane < 16; lane++) begin
        value[field] = value[field] |
                       (stage3_view[8 * lane +: 8] & {8{parse_rotation[(lane - FIELD_OFFSET[field]) & 15]}});
      end
    end
  end

  // Select correctionField byte i for each lane of the received pair. In a
  // terminate block the byte of view lane n is written back to lane n + 1.
  logic [15:0][7:0] correction_select;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if (!stage3_terminate[lane / 8]) begin
          correction_select[lane][byte_index] = stage3_frame_lanes[lane] &&
                                                parse_rotation[(lane - byte_index) & 15];
        end else if (lane % 8 != 0) begin
          correction_select[lane][byte_index] = stage3_frame_lanes[lane - 1] &&
                                                parse_rotation[(lane - 1 - byte_index) & 15];
        end else begin
          correction_select[lane][byte_index] = 1'b0;
        end
      end
    end
  end

  // Mark the lanes that the edit will write
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      correction_mark[lane] = 1'b0;
      checksum_mark[lane] = 1'b0;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        correction_mark[lane] = correction_mark[lane] ||
                                (correction_select[lane][byte_index] && match[CORRECTION + byte_index]);
      end
      for (int byte_index = 0; byte_index < 2; byte_index++) begin
        checksum_mark[lane] = checksum_mark[lane] ||
                              (parse_rotation[(lane - 6 - byte_index) & 15] && match[CHECKSUM + byte_index]);
      end
      checksum_mark[lane] = checksum_mark[lane] && lane_ok[lane];
    end
  end

  // Capture the fields
  always_ff @(posedge clk) begin
    if (rst) begin
      field_done <= 1'b0;
    end else if (step) begin
      field_done <= take[LAST];
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      if (take[PORT]) begin
        field_port[15:8] <= value[PORT];
      end
      if (take[PORT + 1]) begin
        field_port[7:0] <= value[PORT + 1];
      end
      if (take[CHECKSUM]) begin
        field_checksum[15:8] <= value[CHECKSUM];
      end
      if (take[CHECKSUM + 1]) begin
        field_checksum[7:0] <= value[CHECKSUM + 1];
      end
      if (take[MESSAGE]) begin
        field_event <= value[MESSAGE][3:2] == 2'b00;
      end
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        if (take[CORRECTION + byte_index]) begin
          field_correction[63 - 8 * byte_index -: 8] <= value[CORRECTION + byte_index];
          field_shift[byte_index] <= stage3_terminate[parse_lane[CORRECTION + byte_index][3]];
        end
      end
    end
  end

  // Ingress timestamp of the frame at stage 3, loaded as its first pair enters
  // stage 3. A frame that completes its correctionField is long enough that the
  // next /S/ reaches the start register only after this load.
  logic [64:0] time_sum;
  logic        time_clock;
  logic [63:0] stage3_time;
  logic [15:0] stage3_fold;
  logic        stage3_time_parity;

  assign time_sum = {1'b0, stamp_time} + (stamp_block ? {1'b0, ROW_SLOT_TIME} : 65'd0);

  // Sum three words with a carry-save step, where the carry out of bit 15 wraps to bit 0
  logic [15:0] slot_time;
  logic [15:0] save_sum;
  logic [15:0] save_carry;
  logic [15:0] fold_sum;

  assign slot_time = stamp_block ? ROW_SLOT_TIME[15:0] : 16'd0;
  assign save_sum = stamp_sum_low ^ stamp_sum_high ^ slot_time;
  assign save_carry = (stamp_sum_low & stamp_sum_high) | (stamp_sum_low & slot_time) | (stamp_sum_high & slot_time);

  ctx_ones_add u_fold (
    .left  (save_sum),
    .right ({save_carry[14:0], save_carry[15]}),
    .sum   (fold_sum)
  );

  ctx_clock_gate u_time_gate (
    .clk     (clk),
    .en      (step && stage2_start),
    .test_en (test_en),
    .gclk    (time_clock)
  );

  // The words of the timestamp are summed in ones' complement for the UDP checksum.
  // Where the block1 offset wraps the time of day, the sum is the small remainder itself.
  always_ff @(posedge time_clock) begin
    stage3_time <= time_sum[63:0];
    stage3_time_parity <= stamp_parity;
    if (time_sum[64]) begin
      stage3_fold <= time_sum[15:0];
    end else begin
      stage3_fold <= fold_sum;
    end
  end

  // Keep the timestamp with the fields of the message
  logic field_clock;

  ctx_clock_gate u_field_gate (
    .clk     (clk),
    .en      (step && take[LAST]),
    .test_en (test_en),
    .gclk    (field_clock)
  );

  always_ff @(posedge field_clock) begin
    field_time <= stage3_time;
    field_fold <= stage3_fold;
    field_time_parity <= stage3_time_parity;
    field_udp <= parse_udp;
    field_parity <= parse_parity;
    field_rotation <= parse_rotation;
  end

endmodule
