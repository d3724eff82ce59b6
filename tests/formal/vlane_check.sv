// Virtual lane marker check

module vlane_check
  import ctx_pkg::*;
(
  input logic              clear_free,
  input logic [15:0]       am_period,
  input logic [7:0]        chunk,
  input logic              chunk_valid,
  input logic [63:0]       chunk_time,
  input logic [63:20]      group_dec,
  input logic [3:1]        lower_zero
);

  // Core clock from the solver steps
  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // Clear for the first cycles
  logic [1:0] cycle = 2'd0;
  logic       clear;


  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign clear = (cycle == 2'd0) | clear_free;

  // The marker period register never holds less than 64
  always_comb begin
    assume (am_period >= 16'd64);
  end

  logic        vl_valid;
  logic [65:0] vl_block;
  logic        vl_am;
  logic [63:0] vl_time;
  logic [4:0]  vl_lane_id;
  logic        block_lock;
  logic        am_lock;
  logic        bip_error;

  ctx_vlane #(
    .VL (3)
  ) u_vlane (
    .clk         (clk),
    .clear       (clear),
    .test_en     (1'b0),
    .am_period   (am_period),
    .chunk       (chunk),
    .chunk_valid (chunk_valid),
    .chunk_time  (chunk_time),
    .group_dec   (group_dec),
    .lower_zero  (lower_zero),
    .vl_valid    (vl_valid),
    .vl_block    (vl_block),
    .vl_am       (vl_am),
    .vl_time     (vl_time),
    .vl_lane_id  (vl_lane_id),
    .block_lock  (block_lock),
    .am_lock     (am_lock),
    .bip_error   (bip_error)
  );

  // Check the marker spacing
  logic [5:0] gap;
  logic       valid_locked;
  logic       marker_valid;
  logic       marker_spaced;
  logic       lock_held;

  marker_monitor u_monitor (
    .clk           (clk),
    .enable        (cycle != 2'd0),
    .vl_valid      (vl_valid),
    .vl_am         (vl_am),
    .am_lock       (am_lock),
    .gap           (gap),
    .valid_locked  (valid_locked),
    .marker_valid  (marker_valid),
    .marker_spaced (marker_spaced),
    .lock_held     (lock_held)
  );

  always_comb begin
    if (cycle != 2'd0) begin
      assert (valid_locked);
      assert (marker_valid);
      assert (marker_spaced);
      assert (lock_held);
    end
  end

`ifdef HELPERS
  // Tie the monitor to the marker count
  logic       after_done = 1'b0;
  logic [5:0] count_gap;

  always_ff @(posedge clk) begin
    after_done <= u_vlane.block_done;
  end

  assign count_gap = (u_vlane.am_count > 16'd63) ? 6'd63 : 6'(u_vlane.am_count - 16'd1);

  always_comb begin
    if (cycle != 2'd0) begin
      if (u_vlane.am_state != 2'd0) begin
        assert (u_vlane.am_limit >= 16'd64);
        assert (u_vlane.am_count >= 16'd1);
        assert (u_vlane.am_count <= u_vlane.am_limit);
      end
      if (!after_done) begin
        assert (u_vlane.expect_marker == (u_vlane.am_count == u_vlane.am_limit));
      end
      if (am_lock && !after_done) begin
        assert (gap == count_gap);
      end
      assert (!(after_done && u_vlane.block_done));
    end
  end
`endif

endmodule
