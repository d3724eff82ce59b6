// Virtual lane block and marker lock

module ctx_vlane
  import ctx_pkg::*;
#(
  parameter int VL = 0,
  parameter int SPLIT = 17
) (
  input  logic              clk,
  input  logic              clear,
  input  logic              test_en,
  input  logic [15:0]       am_period,

  input  logic [7:0]        chunk,
  input  logic              chunk_valid,
  input  logic [63:0]       time_base,
  input  logic [63:SPLIT]   time_base_inc,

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

  // Unit-interval steps from the oldest block start, by start offset
  function automatic logic [SPLIT-1:0] time_step(input logic [2:0] index);
    logic [SPLIT-1:0] step;
    step = '0;
    for (int offset = 0; offset < 8; offset++) begin
      if (index == 3'(offset)) begin
        step = SPLIT'(64'(5 * offset + VL) * UI_TIME);
      end
    end
    return step;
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
  logic       block_clk;
  logic [2:0] time_index;

  ctx_clock_gate u_block_gate (
    .clk     (clk),
    .en      (extract),
    .test_en (test_en),
    .gclk    (block_clk)
  );

  always_ff @(posedge block_clk) begin
    vl_block <= window[7'({start[1:0], 1'b0}) +: 66];
    time_index <= {start[1:0], 1'b1} - {2'b00, delay};
  end

  // Move the start by words, blocks and slips
  // A slip that turns the delay on also moves the start by two bits, so every slip moves the boundary one bit later.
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

  always_comb begin
    am_state_next = am_state;
    lane_next = vl_lane_id;
    miss_next = miss_count;
    am_count_next = am_count + 1'b1;
    am_limit_next = am_limit;
    bip_sum_next = bip_sum ^ parity;
    at_marker = 1'b0;
    accept = 1'b0;
    if (block_done) begin
      case (am_state)
        AM_SEARCH: begin
          if (marker_found) begin
            am_state_next = AM_CONFIRM;
            lane_next = code_lane;
            am_count_next = 16'd1;
            am_limit_next = am_period;
            bip_sum_next = parity;
          end
        end
        AM_CONFIRM: begin
          if (expect_marker) begin
            am_count_next = 16'd1;
            bip_sum_next = parity;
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
            am_count_next = 16'd1;
            bip_sum_next = parity;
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
      delay <= 1'b0;
      slip <= 1'b0;
      block_done <= 1'b0;
      block_lock <= 1'b0;
      header_count <= '0;
      bad_count <= '0;
      skip <= 1'b0;
      am_state <= AM_SEARCH;
      am_lock <= 1'b0;
      vl_lane_id <= '0;
      miss_count <= '0;
      vl_valid <= 1'b0;
      vl_am <= 1'b0;
      bip_error <= 1'b0;
    end else begin
      start <= start_next;
      if (slip) begin
        delay <= !delay;
      end
      slip <= slip_next;
      block_done <= extract;
      block_lock <= lock_next;
      header_count <= header_next;
      bad_count <= bad_next;
      skip <= skip_next;
      am_state <= am_state_next;
      am_lock <= am_state_next == AM_LOCKED;
      vl_lane_id <= lane_next;
      miss_count <= miss_next;
      vl_valid <= block_done && am_state_next == AM_LOCKED;
      vl_am <= at_marker && am_state_next == AM_LOCKED;
      bip_error <= accept && lock_next && parity_error;
    end
  end

  // Compare the marker count once it settles
  always_ff @(posedge clk) begin
    expect_marker <= am_count == am_limit;
  end

  // Load the block time and marker counts once per block
  logic             time_clk;
  logic [SPLIT:0]   time_low;

  assign time_low = {1'b0, time_base[SPLIT-1:0]} + {1'b0, time_step(time_index)};

  ctx_clock_gate u_time_gate (
    .clk     (clk),
    .en      (block_done),
    .test_en (test_en),
    .gclk    (time_clk)
  );

  always_ff @(posedge time_clk) begin
    vl_time[SPLIT-1:0] <= time_low[SPLIT-1:0];
    vl_time[63:SPLIT] <= time_low[SPLIT] ? time_base_inc : time_base[63:SPLIT];
    am_count <= am_count_next;
    am_limit <= am_limit_next;
    bip_sum <= bip_sum_next;
  end

endmodule
