// Lane receive and elastic buffer

module ctx_lane_rx
  import ctx_pkg::*;
#(
  parameter int EB_DEPTH = 8
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [39:0] rx_data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst,
  input  logic        test_en,
  input  logic [63:0] tod,

  output logic [39:0] word,
  output logic        word_valid,
  output logic [63:0] word_time,
  output logic        lane_down,
  output logic        eb_error
);

  localparam int INDEX_BITS = $clog2(EB_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam int TIMEOUT = 8;
  localparam int IDLE_BITS = $clog2(TIMEOUT);

  // Two rx cycles and 2.5 core cycles of synchronizer and read, less the two register stages of tod_in (3.603 ns)
  localparam logic [63:0] RESIDENCE = 64'd236128;

  // Reset the rx domain from either reset pin
  logic rx_rst_n_any;
  logic rx_rst;

  assign rx_rst_n_any = rx_rst_n & core_rst_n;

  ctx_domain_reset u_rx_reset (
    .clk   (rx_clk),
    .rst_n (rx_rst_n_any),
    .rst   (rx_rst)
  );

  // Hold the lane on the core side from the same pins
  logic lane_hold;

  ctx_domain_reset u_lane_hold (
    .clk   (core_clk),
    .rst_n (rx_rst_n_any),
    .rst   (lane_hold)
  );

  // Capture the word at the pins
  logic [39:0] rx_data_q;

  always_ff @(posedge rx_clk) begin
    rx_data_q <= rx_data;
  end

  // Advance the write pointer in binary and Gray
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray;

  assign write_next = write_pointer + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (rx_rst) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // Write one storage entry per rx cycle
  logic [39:0] storage [EB_DEPTH];

  for (genvar entry = 0; entry < EB_DEPTH; entry++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [39:0] entry_q;

    assign entry_write = !rx_rst && write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(entry);

    ctx_clock_gate u_entry_gate (
      .clk     (rx_clk),
      .en      (entry_write),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= rx_data_q;
    end

    assign storage[entry] = entry_q;
  end

  // Synchronize the Gray pointer
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] write_sync;

  for (genvar index = 0; index < POINTER_BITS; index++) begin : g_pointer_sync
    ctx_sync_bit u_sync (
      .clk (core_clk),
      .d   (write_gray[index]),
      .q   (write_gray_sync[index])
    );
  end

  always_comb begin
    for (int index = 0; index < POINTER_BITS; index++) begin
      write_sync[index] = ^(write_gray_sync >> index);
    end
  end

  // Read a word once the synchronized pointer shows it
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    available;
  logic                    word_clk;

  assign available = !core_rst && !lane_hold && !lane_down && write_sync != read_pointer;

  ctx_clock_gate u_word_gate (
    .clk     (core_clk),
    .en      (available),
    .test_en (test_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= storage[read_pointer[INDEX_BITS-1:0]];
    word_time <= tod - RESIDENCE;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      word_valid <= 1'b0;
      read_pointer <= '0;
    end else begin
      word_valid <= available;
      if (lane_down) begin
        read_pointer <= '0;
      end else if (available) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Take the lane down on its hold or a missing word
  logic [IDLE_BITS-1:0] idle_count;
  logic                 armed;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_down <= 1'b1;
      armed <= 1'b0;
      idle_count <= '0;
    end else if (lane_down) begin
      armed <= 1'b0;
      idle_count <= '0;
      if (!lane_hold && write_sync == '0) begin
        lane_down <= 1'b0;
      end
    end else begin
      if (available) begin
        armed <= 1'b1;
        idle_count <= '0;
      end else if (armed) begin
        idle_count <= idle_count + 1'b1;
      end
      if (lane_hold || (armed && !available && idle_count == IDLE_BITS'(TIMEOUT - 1))) begin
        lane_down <= 1'b1;
      end
    end
  end

  // Flag an occupancy beyond the buffer
  logic [POINTER_BITS-1:0] occupancy;
  logic                    overrun;
  logic                    overrun_q;

  assign occupancy = write_sync - read_pointer;
  assign overrun = !lane_down && occupancy[POINTER_BITS-1];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      overrun_q <= 1'b0;
      eb_error <= 1'b0;
    end else begin
      overrun_q <= overrun;
      eb_error <= overrun && !overrun_q;
    end
  end

endmodule
