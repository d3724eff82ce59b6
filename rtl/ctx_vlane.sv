// Virtual lane block and marker lock

module ctx_vlane
  import ctx_pkg::*;
#(
  parameter int VL = 0,
  parameter int SPLIT = 20,
  parameter int GROUP = 11,
  parameter int GROUPS = (64 - SPLIT) / GROUP
) (
  input  logic              clk,
  input  logic              clear,
  input  logic              test_en,
  input  logic [15:0]       am_period,

  input  logic [7:0]        chunk,
  input  logic              chunk_valid,
  input  logic [63:0]       chunk_time,
  input  logic [63:SPLIT]   group_dec,
  input  logic [GROUPS-1:1] lower_zero,

  output logic              vl_valid,
  output logic [65:0]       vl_block,
  output logic              vl_am,
  output logic [63:0]       vl_time,
  output logic [4:0]        vl_lane_id,
  output logic              block_lock,
  output logic              am_lock,
  output logic              bip_error
);

  // Gearbox start after reset, in units of two bits
  localparam logic [5:0] START_RESET = 6'd41;

  // Block lock counts
  localparam logic [5:0] LOCK_HEADERS = 6'd63;
  localparam logic [3:0] BAD_HEADERS = 4'd15;
  localparam logic [1:0] MARKER_MISSES = 2'd3;

  typedef enum logic [1:0] {
    AM_SEARCH,
    AM_CONFIRM,
    AM_LOCKED
  } am_state_t;

  // The oldest possible block start lies 330 unit intervals before the word
  localparam logic [63:0] TIME_BACK = 64'd330 * UI_TIME;

  // Parts of the low time bits
  localparam int PART = 5;
  localparam int PARTS = SPLIT / PART;

  // Offset from the word to the block start, by one-hot start position, plus one unit of the high bits
  // The added 2^SPLIT keeps every offset positive, so the high bits are the word's or one less.
  function automatic logic [SPLIT-1:0] time_offset(input logic [7:0] select);
    logic [SPLIT-1:0] offset;
    offset = '0;
    for (int position = 0; position < 8; position++) begin
      if (select[position]) begin
        offset = offset | SPLIT'((64'd1 << SPLIT) - TIME_BACK + 64'(5 * position + VL) * UI_TIME);
      end
    end
    return offset;
  endfunction

  // Interleaved parity of one block
  function automatic logic [7:0] block_parity(input logic [65:0] value);
    logic [7:0] parity;
    parity = '0;
    for (int index = 2; index < 66; index++) begin
      parity[(index - 2) % 8] = parity[(index - 2) % 8] ^ value[index];
    end
    parity[3] = parity[3] ^ value[0];
    parity[4] = parity[4] ^ value[1];
    return parity;
  endfunction

  // Gearbox window over the last 73 bits
  logic [5:0]  start;
  logic [5:0]  start_next;
  logic [1:0]  phase;
  logic [7:0]  next_select;
  logic        delay;
  logic        carry;
  logic [64:0] history;
  logic [7:0]  chunk_in;
  logic [72:0] window;
  logic        extract;
  logic        slip;
  logic        block_done;

  // Delay the input by one bit after an odd number of slips
  assign chunk_in = delay ? {chunk[6:0], carry} : chunk;
  assign window = {chunk_in, history};
  assign extract = chunk_valid && start[5:3] == 3'd0;

  // Shift the history on every word
  logic history_clk;

  ctx_clock_gate u_history_gate (
    .clk     (clk),
    .en      (chunk_valid),
    .test_en (test_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge history_clk) begin
    history <= window[72:8];
    carry <= chunk[7];
  end

  // Capture the block at one of four even offsets
  // The phase register copies start[1:0] and alone drives the 66 window muxes, so the start count keeps a light load.
  logic block_clk;

  ctx_clock_gate u_block_gate (
    .clk     (clk),
    .en      (extract),
    .test_en (test_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    vl_block <= window[7'({phase, 1'b0}) +: 66];
  end

  // Move the start by words, blocks and slips
  // A slip that turns the delay on also moves the start by two bits, so every slip moves the boundary one bit later.
  logic       delay_next;
  logic [2:0] index_next;
  logic [7:0] select_next;

  assign delay_next = delay ^ slip;
  assign index_next = {start_next[1:0], 1'b1} - {2'b00, delay_next};
  assign select_next = 8'b1 << index_next;

  always_comb begin
    start_next = start;
    if (chunk_valid) begin
      start_next = start_next - 6'd4;
    end
    if (extract) begin
      start_next = start_next + 6'd33;
    end
    if (slip && !delay) begin
      start_next = start_next + 6'd1;
    end
  end

  // Check the sync header and the marker
  logic [55:0] payload;
  logic        header_valid;
  logic        marker_form;
  logic        code_found;
  logic [4:0]  code_lane;
  logic        marker_found;
  logic        marker_match;
  logic [7:0]  parity;
  logic        parity_error;

  assign payload = vl_block[57:2];
  assign header_valid = vl_block[0] ^ vl_block[1];
  assign marker_form = vl_block[1:0] == SYNC_CTRL && payload[55:32] == ~payload[23:0];

  always_comb begin
    code_found = 1'b0;
    code_lane = '0;
    for (int lane = 0; lane < VLANES; lane++) begin
      if (payload[23:0] == am_code(5'(lane))) begin
        code_found = 1'b1;
        code_lane = code_lane | 5'(lane);
      end
    end
  end

  assign marker_found = marker_form && code_found;
  assign marker_match = marker_found && code_lane == vl_lane_id;
  assign parity = block_parity(vl_block);

  // Block lock
  logic [5:0] header_count;
  logic [3:0] bad_count;
  logic       skip;
  logic       lock_next;
  logic [5:0] header_next;
  logic [3:0] bad_next;
  logic       skip_next;
  logic       slip_next;

  always_comb begin
    lock_next = block_lock;
    header_next = header_count;
    bad_next = bad_count;
    skip_next = skip;
    slip_next = 1'b0;
    if (block_done) begin
      // The block after a slip straddles the change, so its header is not counted
      if (skip) begin
        skip_next = 1'b0;
      end else if (!block_lock) begin
        if (header_valid) begin
          header_next = header_count + 1'b1;
          bad_next = '0;
          if (header_count == LOCK_HEADERS) begin
            lock_next = 1'b1;
          end
        end else begin
          header_next = '0;
          slip_next = 1'b1;
          skip_next = 1'b1;
        end
      end else if (!header_valid && bad_count == BAD_HEADERS) begin
        lock_next = 1'b0;
        header_next = '0;
        bad_next = '0;
        slip_next = 1'b1;
        skip_next = 1'b1;
      end else if (header_count == LOCK_HEADERS) begin
        header_next = '0;
        bad_next = '0;
      end else begin
        header_next = header_count + 1'b1;
        if (!header_valid) begin
          bad_next = bad_count + 1'b1;
        end
      end
    end
  end

  // Marker lock
  am_state_t   am_state;
  am_state_t   am_state_next;
  logic [4:0]  lane_next;
  logic [1:0]  miss_count;
  logic [1:0]  miss_next;
  logic [15:0] am_count;
  logic [15:0] am_count_next;
  logic [15:0] am_limit;
  logic [15:0] am_limit_next;
  logic        expect_marker;
  logic [7:0]  bip_sum;
  logic [7:0]  bip_sum_next;
  logic        at_marker;
  logic        accept;

  assign parity_error = payload[31:24] != bip_sum;

  // Restart the marker count and parity at each expected marker, and at every block while searching
  // Nothing reads them while searching, so their 40 bits do not wait for the marker test.
  logic restart;

  assign restart = am_state == AM_SEARCH || expect_marker;
  assign am_count_next = restart ? 16'd1 : am_count + 1'b1;
  assign am_limit_next = am_state == AM_SEARCH ? am_period : am_limit;
  assign bip_sum_next = restart ? parity : bip_sum ^ parity;

  always_comb begin
    am_state_next = am_state;
    lane_next = vl_lane_id;
    miss_next = miss_count;
    at_marker = 1'b0;
    accept = 1'b0;
    if (block_done) begin
      case (am_state)
        AM_SEARCH: begin
          if (marker_found) begin
            am_state_next = AM_CONFIRM;
            lane_next = code_lane;
          end
        end
        AM_CONFIRM: begin
          if (expect_marker) begin
            if (marker_match) begin
              am_state_next = AM_LOCKED;
              miss_next = '0;
              at_marker = 1'b1;
              accept = 1'b1;
            end else begin
              am_state_next = AM_SEARCH;
            end
          end
        end
        default: begin
          if (expect_marker) begin
            at_marker = 1'b1;
            if (marker_match) begin
              miss_next = '0;
              accept = 1'b1;
            end else if (miss_count == MARKER_MISSES) begin
              am_state_next = AM_SEARCH;
            end else begin
              miss_next = miss_count + 1'b1;
            end
          end
        end
      endcase
      if (!lock_next) begin
        am_state_next = AM_SEARCH;
      end
    end
  end

  // Update the lock state
  always_ff @(posedge clk) begin
    if (clear) begin
      start <= START_RESET;
      phase <= START_RESET[1:0];
      next_select <= 8'b1 << {START_RESET[1:0], 1'b1};
      delay <= 1'b0;
      slip <= 1'b0;
      block_done <= 1'b0;
      block_lock <= 1'b0;
      header_count <= '0;
      bad_count <= '0;
      skip <= 1'b0;
      am_state <= AM_SEARCH;
      vl_lane_id <= '0;
      miss_count <= '0;
      vl_valid <= 1'b0;
      vl_am <= 1'b0;
      bip_error <= 1'b0;
    end else begin
      start <= start_next;
      phase <= start_next[1:0];
      next_select <= select_next;
      delay <= delay_next;
      slip <= slip_next;
      block_done <= extract;
      block_lock <= lock_next;
      header_count <= header_next;
      bad_count <= bad_next;
      skip <= skip_next;
      am_state <= am_state_next;
      vl_lane_id <= lane_next;
      miss_count <= miss_next;
      vl_valid <= block_done && am_state_next == AM_LOCKED;
      vl_am <= at_marker && am_state_next == AM_LOCKED;
      bip_error <= accept && lock_next && parity_error;
    end
  end

  assign am_lock = am_state == AM_LOCKED;

  // Compare the marker count once it settles
  always_ff @(posedge clk) begin
    expect_marker <= am_count == am_limit;
  end

  // Load the marker counts once per block
  logic count_clk;

  ctx_clock_gate u_count_gate (
    .clk     (clk),
    .en      (block_done),
    .test_en (test_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk) begin
    am_count <= am_count_next;
    am_limit <= am_limit_next;
    bip_sum <= bip_sum_next;
  end

  // Add the offset to the low time bits in parts of five, each with its own carry out
  // The offset comes from the one-hot register of the next block, so the sums start from a light load and a shallow table.
  logic [SPLIT-1:0] block_offset;
  logic [SPLIT-1:0] part_sum;
  logic [PARTS-1:0] part_out;
  logic [PARTS-1:0] part_full;

  assign block_offset = time_offset(next_select);

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      {part_out[part], part_sum[part * PART +: PART]} = {1'b0, chunk_time[part * PART +: PART]} + {1'b0, block_offset[part * PART +: PART]};
      part_full[part] = &part_sum[part * PART +: PART];
    end
  end

  // Pass the carries between the parts one cycle later
  // Each part keeps its carry out and whether it is all ones, so the carries cross the parts in one gate each.
  logic [SPLIT-1:0] time_low;
  logic [PARTS-1:0] part_carry;
  logic [PARTS-1:0] part_ones;
  logic [PARTS:0]   carry_in;
  logic [SPLIT-1:0] low_sum;

  always_ff @(posedge block_clk) begin
    part_carry <= part_out;
    part_ones <= part_full;
  end

  assign carry_in[0] = 1'b0;

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    assign low_sum[part * PART +: PART] = time_low[part * PART +: PART] + PART'(carry_in[part]);
    assign carry_in[part + 1] = part_carry[part] || (carry_in[part] && part_ones[part]);
  end

  // Take one less in a group of high bits unless the low sum carried or a lower group is not zero
  logic [63:SPLIT]  time_high;
  logic [63:SPLIT]  high_sum;

  always_comb begin
    if (carry_in[PARTS]) begin
      high_sum[SPLIT +: GROUP] = time_high[SPLIT +: GROUP];
    end else begin
      high_sum[SPLIT +: GROUP] = group_dec[SPLIT +: GROUP];
    end
    for (int group = 1; group < GROUPS; group++) begin
      if (carry_in[PARTS] || !lower_zero[group]) begin
        high_sum[SPLIT + group * GROUP +: GROUP] = time_high[SPLIT + group * GROUP +: GROUP];
      end else begin
        high_sum[SPLIT + group * GROUP +: GROUP] = group_dec[SPLIT + group * GROUP +: GROUP];
      end
    end
  end

  // Copy block_done once for the low bits and once for each two groups of high bits
  // One flop would drive all 64 time muxes, so each copy selects at most 22 of them.
  logic [2:0] time_done;

  always_ff @(posedge clk) begin
    if (clear) begin
      time_done <= '0;
    end else begin
      time_done <= {3{extract}};
    end
  end

  // Load the word time with the block, then the sums one cycle later
  logic time_clk;
  logic time_load;

  assign time_load = extract || block_done;

  ctx_clock_gate u_time_gate (
    .clk     (clk),
    .en      (time_load),
    .test_en (test_en),
    .gclk    (time_clk)
  );

  always_ff @(posedge time_clk) begin
    if (time_done[0]) begin
      time_low <= low_sum;
    end else begin
      time_low <= part_sum;
    end
    for (int group = 0; group < GROUPS; group++) begin
      if (time_done[1 + group / 2]) begin
        time_high[SPLIT + group * GROUP +: GROUP] <= high_sum[SPLIT + group * GROUP +: GROUP];
      end else begin
        time_high[SPLIT + group * GROUP +: GROUP] <= chunk_time[SPLIT + group * GROUP +: GROUP];
      end
    end
  end

  // vl_time holds partial sums for one cycle after a block is taken, and is whole when vl_valid is set
  assign vl_time = {time_high, time_low};

endmodule
