// correctionField and UDP checksum edit

module ctx_ptp_edit (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         step,
  input  logic         edit_enable,

  input  logic         field_done,
  input  logic         field_udp,
  input  logic         field_parity,
  input  logic [15:0]  field_rotation,
  input  logic [15:0]  field_port,
  input  logic [15:0]  field_checksum,
  input  logic         field_event,
  input  logic [63:0]  field_correction,
  input  logic [7:0]   field_shift,
  input  logic [63:0]  field_time,
  input  logic [15:0]  field_fold,
  input  logic         field_time_parity,

  output logic         edit_valid,
  output logic         checksum_valid,
  output logic         edit_parity,
  output logic [127:0] correction_lanes,
  output logic [127:0] checksum_lanes,
  output logic         ptp_edited
);

  localparam logic [15:0] EVENT_PORT = 16'd319;

  // Edit decision
  logic port_ok;
  logic first_go;

  assign port_ok = !field_udp || field_port == EVENT_PORT;
  assign first_go = field_done && field_event && port_ok && edit_enable && field_time_parity == field_parity;

  // First cycle: low half of the subtraction and the checksum sum
  logic        first_valid;
  logic        first_checksum;
  logic        first_clock;
  logic [32:0] first_low;
  logic [31:0] first_correction_high;
  logic [31:0] first_time_high;
  logic [15:0] first_sum;
  logic [15:0] first_rotation;
  logic [7:0]  first_shift;
  logic        first_parity;
  logic [15:0] checksum_sum;

  ctx_ones_add u_checksum_sum (
    .left  (field_checksum),
    .right (field_fold),
    .sum   (checksum_sum)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      first_checksum <= 1'b0;
    end else if (step) begin
      first_valid <= first_go;
      first_checksum <= first_go && field_udp && field_checksum != 16'd0;
    end
  end

  ctx_clock_gate u_first_gate (
    .clk     (clk),
    .en      (step && field_done),
    .test_en (test_en),
    .gclk    (first_clock)
  );

  // The new checksum is the old one plus the timestamp less the borrow of the
  // 64-bit subtraction, modulo 0xFFFF. This is RFC 1624 equation 3 summed over
  // the four words of the old and new correctionField.
  always_ff @(posedge first_clock) begin
    first_low <= {1'b0, field_correction[31:0]} - {1'b0, field_time[31:0]};
    first_correction_high <= field_correction[63:32];
    first_time_high <= field_time[63:32];
    first_sum <= checksum_sum;
    first_rotation <= field_rotation;
    first_shift <= field_shift;
    first_parity <= field_parity;
  end

  // Second cycle: high half and the checksum after the borrow
  logic [32:0] high_difference;
  logic        borrow;
  logic [15:0] checksum_plain;
  logic [15:0] checksum_less;
  logic        second_clock;
  logic [63:0] second_correction;
  logic [15:0] second_checksum;
  logic [15:0] second_rotation;
  logic [7:0]  second_shift;
  logic [7:0][15:0] place;

  assign high_difference = {1'b0, first_correction_high} - {1'b0, first_time_high} - {32'd0, first_low[32]};
  assign borrow = high_difference[32];

  // Send a zero result as 0xFFFF
  always_comb begin
    if (first_sum == 16'h0000) begin
      checksum_plain = 16'hFFFF;
    end else begin
      checksum_plain = first_sum;
    end
    if (first_sum == 16'h0000 || first_sum == 16'hFFFF) begin
      checksum_less = 16'hFFFE;
    end else if (first_sum == 16'h0001) begin
      checksum_less = 16'hFFFF;
    end else begin
      checksum_less = first_sum - 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      edit_valid <= 1'b0;
      checksum_valid <= 1'b0;
      ptp_edited <= 1'b0;
    end else begin
      ptp_edited <= step && edit_valid;
      if (step) begin
        edit_valid <= first_valid;
        checksum_valid <= first_checksum;
      end
    end
  end

  ctx_clock_gate u_second_gate (
    .clk     (clk),
    .en      (step && first_valid),
    .test_en (test_en),
    .gclk    (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_correction <= {high_difference[31:0], first_low[31:0]};
    second_checksum <= borrow ? checksum_less : checksum_plain;
    second_rotation <= first_rotation;
    second_shift <= first_shift;
    edit_parity <= first_parity;
  end

  // One-hot lane of each correctionField byte. Byte i sits at lane rotation + i,
  // or one lane further where it came from a terminate block, modulo 16.
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      for (int lane = 0; lane < 16; lane++) begin
        if (second_shift[byte_index]) begin
          place[byte_index][lane] = second_rotation[(lane - 1 - byte_index) & 15];
        end else begin
          place[byte_index][lane] = second_rotation[(lane - byte_index) & 15];
        end
      end
    end
  end

  // Place the new bytes in their lanes. The checksum byte i sits at lane
  // rotation + 6 + i, modulo 16.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      correction_lanes[8 * lane +: 8] = 8'h00;
      checksum_lanes[8 * lane +: 8] = 8'h00;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        correction_lanes[8 * lane +: 8] = correction_lanes[8 * lane +: 8] |
          (second_correction[63 - 8 * byte_index -: 8] & {8{place[byte_index][lane]}});
      end
      for (int byte_index = 0; byte_index < 2; byte_index++) begin
        checksum_lanes[8 * lane +: 8] = checksum_lanes[8 * lane +: 8] |
          (second_checksum[15 - 8 * byte_index -: 8] & {8{second_rotation[(lane - 6 - byte_index) & 15]}});
      end
    end
  end

endmodule
