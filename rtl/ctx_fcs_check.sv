// Received FCS check

module ctx_fcs_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         step,
  input  logic [127:0] track_payload,
  input  logic [15:0]  track_crc_mask,
  input  logic         track_shift_low,
  input  logic         track_shift_high,
  input  logic         track_seed,
  input  logic         track_restart,
  input  logic         track_good,
  input  logic         track_runt,
  input  logic [3:0]   track_end_count,
  input  logic [3:0]   track_fcs_lane,
  input  logic         track_fcs_previous,
  output logic         fcs_valid,
  output logic         fcs_bad,
  output logic [3:0]   fcs_lane,
  output logic         fcs_previous,
  output logic         fcs_error
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] INITIAL = 32'hFFFFFFFF;
  localparam logic [31:0] GOOD_REMAINDER = 32'hDEBB20E3;

  // Advance the register over zero bytes
  function automatic logic [31:0] advance_zeros(input logic [31:0] start, input int bytes);
    logic [31:0] state;
    state = start;
    for (int position = 0; position < 8 * bytes; position++) begin
      if (state[0]) begin
        state = (state >> 1) ^ POLYNOMIAL;
      end else begin
        state = state >> 1;
      end
    end
    return state;
  endfunction

  // Step the register back over zero bytes
  function automatic logic [31:0] rewind_zeros(input logic [31:0] start, input int bytes);
    logic [31:0] state;
    state = start;
    for (int position = 0; position < 8 * bytes; position++) begin
      if (state[31]) begin
        state = ((state ^ POLYNOMIAL) << 1) | 32'h1;
      end else begin
        state = state << 1;
      end
    end
    return state;
  endfunction

  // Remainder of a good frame after its zero-filled last word
  function automatic logic [15:0][31:0] build_remainders();
    logic [15:0][31:0] table_out;
    for (int count = 0; count < 16; count++) begin
      table_out[count] = advance_zeros(GOOD_REMAINDER, 16 - count);
    end
    return table_out;
  endfunction

  // A frame that starts in block1 of a word has eight zero lanes ahead of it. The seed
  // is the initial value stepped back over them, so the zero lanes bring it to all ones.
  localparam logic [31:0] SEED = rewind_zeros(INITIAL, 8);
  localparam logic [15:0][31:0] REMAINDERS = build_remainders();

  // Move terminate block bytes down one lane
  logic [127:0] word;

  assign word[63:0] = track_shift_low ? {8'h00, track_payload[63:8]} : track_payload[63:0];
  assign word[127:64] = track_shift_high ? {8'h00, track_payload[127:72]} : track_payload[127:64];

  // One-cycle CRC loop
  logic [31:0] state;
  logic [31:0] crc_in;
  logic [31:0] crc_out;

  assign crc_in = track_seed ? SEED : state;

  ctx_crc32_128 u_crc (
    .crc_in     (crc_in),
    .data       (word),
    .byte_valid (track_crc_mask),
    .crc_out    (crc_out)
  );

  always_ff @(posedge clk) begin
    if (step) begin
      state <= track_restart ? INITIAL : crc_out;
    end
  end

  // Frame end register
  logic        end_valid;
  logic [31:0] end_state;
  logic [3:0]  end_count;
  logic [3:0]  end_lane;
  logic        end_previous;
  logic        end_bad;

  // A runt ends without an FCS and counts as an FCS error
  logic end_runt;

  always_ff @(posedge clk) begin
    if (rst) begin
      end_valid <= 1'b0;
      end_runt <= 1'b0;
    end else if (step) begin
      end_valid <= track_good;
      end_runt <= track_runt;
    end
  end

  always_ff @(posedge clk) begin
    if (step && track_good) begin
      end_state <= crc_out;
      end_count <= track_end_count;
      end_lane <= track_fcs_lane;
      end_previous <= track_fcs_previous;
    end
  end

  assign end_bad = end_state != REMAINDERS[end_count];

  // Verdict, aligned with the pair at stage 3
  always_ff @(posedge clk) begin
    if (rst) begin
      fcs_valid <= 1'b0;
      fcs_error <= 1'b0;
    end else begin
      fcs_error <= step && ((end_valid && end_bad) || end_runt);
      if (step) begin
        fcs_valid <= end_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && end_valid) begin
      fcs_bad <= end_bad;
      fcs_lane <= end_lane;
      fcs_previous <= end_previous;
    end
  end

endmodule
