// FCS regeneration

module ctx_fcs_regen
  import ctx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [7:0]   in_sync,
  input  logic [6:0]   in_tag,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [7:0]   out_sync
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB8_8320;
  localparam logic [31:0] INITIAL = 32'hFFFF_FFFF;

  // Step the CRC register back over zero bytes
  function automatic logic [31:0] rewind(input logic [31:0] start, input int bytes);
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

  // Rows of the rewind over a number of bytes
  function automatic logic [31:0][31:0] rewind_rows(input int bytes);
    logic [31:0][31:0] rows;
    logic [31:0]       column;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = rewind(32'h1 << input_bit, bytes);
      for (int row = 0; row < 32; row++) begin
        rows[row][input_bit] = column[row];
      end
    end
    return rows;
  endfunction

  function automatic logic [31:0] apply(input logic [31:0][31:0] rows, input logic [31:0] value);
    logic [31:0] result;
    for (int row = 0; row < 32; row++) begin
      result[row] = ^(rows[row] & value);
    end
    return result;
  endfunction

  // A frame that starts in the second block has eight zero bytes ahead of it
  localparam logic [31:0] SEED = rewind(INITIAL, 8);
  localparam logic [31:0][31:0] REWIND_1 = rewind_rows(1);
  localparam logic [31:0][31:0] REWIND_2 = rewind_rows(2);
  localparam logic [31:0][31:0] REWIND_3 = rewind_rows(3);
  localparam logic [31:0][31:0] REWIND_4 = rewind_rows(4);
  localparam logic [31:0][31:0] REWIND_8 = rewind_rows(8);
  localparam logic [31:0][31:0] REWIND_12 = rewind_rows(12);

  // Tag fields
  logic [4:0] fcs_position;
  logic       fcs_here;
  logic       fcs_bad;

  assign fcs_position = in_tag[4:0];
  assign fcs_here = in_tag[5];
  assign fcs_bad = in_tag[6];

  // Pick the half of the entry in turn
  logic        second_half_q;
  logic        done_q;
  logic        working;
  logic [63:0] first_payload;
  logic [63:0] second_payload;
  logic [1:0]  first_sync;
  logic [1:0]  second_sync;

  assign first_payload = second_half_q ? in_data[191:128] : in_data[63:0];
  assign second_payload = second_half_q ? in_data[255:192] : in_data[127:64];
  assign first_sync = second_half_q ? in_sync[5:4] : in_sync[1:0];
  assign second_sync = second_half_q ? in_sync[7:6] : in_sync[3:2];

  // Classify both blocks
  logic first_data;
  logic second_data;
  logic first_start;
  logic second_start;
  logic first_holds_fcs;
  logic second_holds_fcs;

  assign first_data = first_sync == SYNC_DATA;
  assign second_data = second_sync == SYNC_DATA;
  assign first_start = first_sync == SYNC_CTRL && first_payload[7:0] == BT_START;
  assign second_start = second_sync == SYNC_CTRL && second_payload[7:0] == BT_START;
  assign first_holds_fcs = fcs_here && fcs_position[4:3] == {second_half_q, 1'b0};
  assign second_holds_fcs = fcs_here && fcs_position[4:3] == {second_half_q, 1'b1};

  // Count the frame bytes ahead of the FCS
  logic       active_q;
  logic       second_active;
  logic       next_active;
  logic [3:0] fcs_offset;
  logic [3:0] first_count;
  logic [3:0] second_count;

  // Skip the type byte where the FCS starts in a terminate block
  always_comb begin
    fcs_offset = {1'b0, fcs_position[2:0]};
    if (fcs_position[2:0] != 3'd0) begin
      fcs_offset = {1'b0, fcs_position[2:0]} - 4'(!(first_holds_fcs ? first_data : second_data));
    end
  end

  always_comb begin
    first_count = 4'd0;
    if (active_q && first_holds_fcs) begin
      first_count = fcs_offset;
    end else if (active_q && first_data) begin
      first_count = 4'd8;
    end

    second_active = first_start || (active_q && first_data && !first_holds_fcs);
    second_count = 4'd0;
    if (second_active && second_holds_fcs) begin
      second_count = fcs_offset;
    end else if (second_active && second_data) begin
      second_count = 4'd8;
    end

    next_active = second_start || (second_active && second_data && !second_holds_fcs);
  end

  // Pack the frame bytes for the CRC
  logic [127:0] crc_data;
  logic [15:0]  crc_valid;
  logic [31:0]  crc_q;
  logic [31:0]  crc_seed;
  logic [31:0]  crc_next;

  assign crc_data[63:0] = first_data ? first_payload : {8'd0, first_payload[63:8]};
  assign crc_data[127:64] = second_data ? second_payload : {8'd0, second_payload[63:8]};
  assign crc_seed = first_start ? SEED : crc_q;

  always_comb begin
    for (int octet = 0; octet < 8; octet++) begin
      crc_valid[octet] = 4'(octet) < first_count;
      crc_valid[8 + octet] = 4'(octet) < second_count;
    end
  end

  ctx_crc32_128 u_crc (
    .crc_in     (crc_seed),
    .data       (crc_data),
    .byte_valid (crc_valid),
    .crc_out    (crc_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_q <= INITIAL;
      active_q <= 1'b0;
    end else if (working) begin
      crc_q <= second_start ? INITIAL : crc_next;
      active_q <= next_active;
    end
  end

  // Keep the CRC of the bytes ahead of the FCS with the zero bytes behind them
  logic        raw_load;
  logic        raw_valid;
  logic [31:0] raw_crc;
  logic [3:0]  raw_zeros;
  logic        raw_bad;
  logic [4:0]  frame_end;

  assign raw_load = working && (first_holds_fcs || second_holds_fcs);
  assign frame_end = second_count != 4'd0 ? 5'd8 + 5'(second_count) : 5'(first_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      raw_valid <= 1'b0;
    end else begin
      raw_valid <= raw_load;
    end
  end

  // Take the seed itself when no frame byte is in the half
  always_ff @(posedge clk) begin
    if (raw_load) begin
      raw_crc <= frame_end == 5'd0 ? crc_seed : crc_next;
      raw_zeros <= frame_end == 5'd0 ? 4'd0 : 4'(5'd16 - frame_end);
      raw_bad <= fcs_bad;
    end
  end

  // Rewind over the zero bytes and form the FCS
  logic [31:0] fine;
  logic [31:0] coarse;
  logic [31:0] fcs_q;

  always_comb begin
    case (raw_zeros[1:0])
      2'd1: fine = apply(REWIND_1, raw_crc);
      2'd2: fine = apply(REWIND_2, raw_crc);
      2'd3: fine = apply(REWIND_3, raw_crc);
      default: fine = raw_crc;
    endcase
    case (raw_zeros[3:2])
      2'd1: coarse = apply(REWIND_4, fine);
      2'd2: coarse = apply(REWIND_8, fine);
      2'd3: coarse = apply(REWIND_12, fine);
      default: coarse = fine;
    endcase
  end

  always_ff @(posedge clk) begin
    if (raw_valid) begin
      fcs_q <= ~coarse ^ {32{raw_bad}};
    end
  end

  // Entry waiting for the FCS insert
  logic         entry_valid;
  logic [255:0] entry_data;
  logic [7:0]   entry_sync;
  logic [4:0]   entry_position;
  logic         entry_fcs_here;
  logic [31:0]  entry_carry_fcs;
  logic [1:0]   entry_carry;
  logic         take;

  // Hold back a second FCS of a short frame until the first has been written
  assign working = in_valid && !done_q && !((first_holds_fcs || second_holds_fcs) && entry_valid && entry_fcs_here);

  // Wait for the FCS of the entry's own frame
  assign out_valid = entry_valid && !(entry_fcs_here && raw_valid);
  assign in_ready = (second_half_q || done_q) && (!entry_valid || (out_valid && out_ready));
  assign take = in_valid && in_ready;

  // Step through the halves
  always_ff @(posedge clk) begin
    if (rst) begin
      second_half_q <= 1'b0;
      done_q <= 1'b0;
    end else if (take) begin
      second_half_q <= 1'b0;
      done_q <= 1'b0;
    end else if (working) begin
      second_half_q <= 1'b1;
      done_q <= second_half_q;
    end
  end

  // Carry FCS bytes into the next entry
  logic [1:0] carry_q;
  logic [1:0] carry_next;

  always_comb begin
    carry_next = 2'd0;
    if (fcs_here && fcs_position[4:3] == 2'd3 && fcs_position[2:0] > 3'd4) begin
      carry_next = 2'(fcs_position[2:0] - 3'd4);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_q <= 2'd0;
    end else if (take) begin
      carry_q <= carry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else if (take) begin
      entry_valid <= 1'b1;
    end else if (out_valid && out_ready) begin
      entry_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      entry_data <= in_data;
      entry_sync <= in_sync;
      entry_position <= fcs_position;
      entry_fcs_here <= fcs_here;
      entry_carry_fcs <= fcs_q;
      entry_carry <= carry_q;
    end
  end

  // Write the FCS bytes in place
  logic       hit;
  logic [1:0] index;
  logic [7:0] fill;

  always_comb begin
    out_data = entry_data;
    hit = 1'b0;
    index = 2'd0;
    fill = 8'd0;
    for (int block = 0; block < 4; block++) begin
      for (int octet = 0; octet < 8; octet++) begin
        hit = 1'b0;
        index = 2'd0;
        fill = 8'd0;
        if (entry_fcs_here && entry_position[4:3] == 2'(block) && 3'(octet) >= entry_position[2:0]
            && 3'(octet) - entry_position[2:0] <= 3'd3) begin
          hit = 1'b1;
          index = 2'(3'(octet) - entry_position[2:0]);
          fill = fcs_q[8*index +: 8];
        end
        if (block > 0 && octet > 0 && entry_fcs_here && entry_position[4:3] == 2'(block - 1)
            && 4'd7 - {1'b0, entry_position[2:0]} + 4'(octet) <= 4'd3) begin
          hit = 1'b1;
          index = 2'(3'd7 - entry_position[2:0] + 3'(octet));
          fill = fcs_q[8*index +: 8];
        end
        if (block == 0 && octet > 0 && octet < 4 && 2'(octet) <= entry_carry) begin
          hit = 1'b1;
          index = 2'(2'd3 - entry_carry + 2'(octet));
          fill = entry_carry_fcs[8*index +: 8];
        end
        if (hit) begin
          out_data[64*block + 8*octet +: 8] = fill;
        end
      end
    end
  end

  assign out_sync = entry_sync;

endmodule
