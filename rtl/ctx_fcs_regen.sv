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

  // Step the CRC register over zero bytes
  function automatic logic [31:0] advance(input logic [31:0] start, input int bytes);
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
  localparam logic [31:0] SEED_TERM = advance(INITIAL, 8);
  localparam logic [31:0][31:0] REWIND_1 = rewind_rows(1);
  localparam logic [31:0][31:0] REWIND_2 = rewind_rows(2);
  localparam logic [31:0][31:0] REWIND_3 = rewind_rows(3);
  localparam logic [31:0][31:0] REWIND_4 = rewind_rows(4);
  localparam logic [31:0][31:0] REWIND_8 = rewind_rows(8);
  localparam logic [31:0][31:0] REWIND_12 = rewind_rows(12);

  // Classify the offered blocks
  logic [3:0]      offer_data;
  logic [3:0]      offer_start;
  logic [3:0]      offer_holds_fcs;
  logic [3:0][3:0] offer_offset;

  // Skip the type byte where the FCS starts in a terminate block
  always_comb begin
    for (int block = 0; block < 4; block++) begin
      offer_data[block] = in_sync[2*block +: 2] == SYNC_DATA;
      offer_start[block] = in_sync[2*block +: 2] == SYNC_CTRL && in_data[64*block +: 8] == BT_START;
      offer_holds_fcs[block] = in_tag[5] && in_tag[4:3] == 2'(block);
      offer_offset[block] = {1'b0, in_tag[2:0]};
      if (in_tag[2:0] != 3'd0) begin
        offer_offset[block] = {1'b0, in_tag[2:0]} - 4'(!offer_data[block]);
      end
    end
  end

  // Follow the frame through the offered blocks
  logic       open_q;
  logic [3:0] offer_active;
  logic       offer_open_after;

  always_comb begin
    offer_open_after = open_q;
    for (int block = 0; block < 4; block++) begin
      offer_active[block] = offer_open_after;
      offer_open_after = offer_start[block] || (offer_open_after && offer_data[block] && !offer_holds_fcs[block]);
    end
  end

  // Count the frame bytes ahead of the FCS in each block
  logic [3:0][3:0] offer_count;
  logic [3:0][7:0] offer_keep;

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      offer_count[block] = 4'd0;
      if (offer_active[block] && offer_holds_fcs[block]) begin
        offer_count[block] = offer_offset[block];
      end else if (offer_active[block] && offer_data[block]) begin
        offer_count[block] = 4'd8;
      end
    end
  end

  // Mark the same bytes one by one
  always_comb begin
    for (int block = 0; block < 4; block++) begin
      for (int octet = 0; octet < 8; octet++) begin
        if (offer_holds_fcs[block]) begin
          offer_keep[block][octet] = offer_active[block]
                                     && 4'(octet) + 4'(!offer_data[block]) < {1'b0, in_tag[2:0]};
        end else begin
          offer_keep[block][octet] = offer_active[block] && offer_data[block];
        end
      end
    end
  end

  // Hold the entry under work
  logic            held_valid;
  logic [255:0]    held_data;
  logic [7:0]      held_sync;
  logic [6:0]      held_tag;
  logic            second_half_q;
  logic            done_q;
  logic            working;
  logic            take;
  logic            load;
  logic            capture;

  assign in_ready = !held_valid || take;
  assign load = in_valid && in_ready;

  // Capture the offer's CRC inputs in every cycle in which the held entry needs no more
  // CRC steps. A load can only come in such a cycle, and capture does not wait on the
  // line side's ready as load does.
  assign capture = !held_valid || done_q || (second_half_q && working);

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      open_q <= 1'b0;
    end else if (load) begin
      held_valid <= 1'b1;
      open_q <= offer_open_after;
    end else if (take) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_data <= in_data;
      held_sync <= in_sync;
      held_tag <= in_tag;
    end
  end

  // Tag fields
  logic [4:0] fcs_position;
  logic       fcs_here;
  logic       fcs_bad;

  assign fcs_position = held_tag[4:0];
  assign fcs_here = held_tag[5];
  assign fcs_bad = held_tag[6];

  // Shift control blocks past the type byte and mask the bytes outside the frame
  logic [3:0][63:0] offer_shifted;
  logic [3:0][63:0] offer_frame_bytes;

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      offer_shifted[block] = in_data[64*block +: 64];
      if (!offer_data[block]) begin
        offer_shifted[block] = {8'd0, in_data[64*block + 8 +: 56]};
      end
      for (int octet = 0; octet < 8; octet++) begin
        offer_frame_bytes[block][8*octet +: 8] = offer_shifted[block][8*octet +: 8]
                                                 & {8{offer_keep[block][octet]}};
      end
    end
  end

  // Collect what the CRC step of each half needs
  typedef struct packed {
    logic [127:0] bytes;
    logic         first_start;
    logic         second_start;
    logic         holds_fcs;
    logic         empty;
    logic [3:0]   first_count;
    logic [3:0]   second_count;
  } crc_half_t;

  crc_half_t [1:0] offer_half;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      offer_half[half].bytes = {offer_frame_bytes[2*half + 1], offer_frame_bytes[2*half]};
      offer_half[half].first_start = offer_start[2*half];
      offer_half[half].second_start = offer_start[2*half + 1];
      offer_half[half].holds_fcs = offer_holds_fcs[2*half] || offer_holds_fcs[2*half + 1];
      offer_half[half].empty = !offer_keep[2*half][0] && !offer_keep[2*half + 1][0];
      offer_half[half].first_count = offer_count[2*half];
      offer_half[half].second_count = offer_count[2*half + 1];
    end
  end

  // Keep both halves in registers, so that the CRC step takes its bytes and flags straight
  // from flops. The first half is set at the capture, and the second follows from the upper
  // register as the first is stepped.
  crc_half_t half_q;
  crc_half_t upper_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      half_q <= offer_half[0];
      upper_q <= offer_half[1];
    end else if (working && !second_half_q) begin
      half_q <= upper_q;
    end
  end

  // Step the CRC over the half. The state enters apart from the bytes, so that the
  // choice of seed is made after both XOR trees.
  logic [31:0] crc_q;
  logic [31:0] crc_seed;
  logic [31:0] crc_next;
  logic [31:0] data_term;
  logic [31:0] state_term;

  ctx_crc32_128 u_data_crc (
    .crc_in     (32'd0),
    .data       (half_q.bytes),
    .byte_valid (16'hFFFF),
    .crc_out    (data_term)
  );

  ctx_crc32_128 u_state_crc (
    .crc_in     (crc_q),
    .data       (128'd0),
    .byte_valid (16'hFFFF),
    .crc_out    (state_term)
  );

  assign crc_seed = half_q.first_start ? SEED : crc_q;
  assign crc_next = data_term ^ (half_q.first_start ? SEED_TERM : state_term);

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_q <= INITIAL;
    end else if (working) begin
      crc_q <= half_q.second_start ? INITIAL : crc_next;
    end
  end

  // Keep the CRC of the bytes ahead of the FCS with the zero bytes behind them
  logic        raw_load;
  logic        raw_valid;
  logic [31:0] raw_crc;
  logic [3:0]  raw_zeros;
  logic        raw_bad;
  logic [4:0]  frame_end;
  logic [3:0]  half_zeros;

  assign frame_end = half_q.second_count != 4'd0 ? 5'd8 + 5'(half_q.second_count)
                                                 : 5'(half_q.first_count);
  assign half_zeros = half_q.empty ? 4'd0 : 4'(5'd16 - frame_end);

  assign raw_load = working && half_q.holds_fcs;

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
      raw_crc <= half_q.empty ? crc_seed : crc_next;
      raw_zeros <= half_zeros;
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

  // Hold back a second FCS of a short frame until the first has been written
  assign working = held_valid && !done_q && !(half_q.holds_fcs && entry_valid && entry_fcs_here);

  // Wait for the FCS of the entry's own frame, and let the entry go only once both halves
  // have passed the CRC
  assign out_valid = entry_valid && !(entry_fcs_here && raw_valid);
  assign take = held_valid && (done_q || (second_half_q && working)) && (!entry_valid || (out_valid && out_ready));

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
      entry_data <= held_data;
      entry_sync <= held_sync;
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
