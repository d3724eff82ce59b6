// Deskew miter

module deskew_miter (
  input wire          rst_free,
  input wire [19:0]   vl_valid,
  input wire [1319:0] vl_block,
  input wire [19:0]   vl_am,
  input wire [1279:0] vl_time,
  input wire [99:0]   vl_lane_id,
  input wire [19:0]   vl_am_lock
);

  // Core clock from the solver's steps
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Hold reset for the first cycles
  reg [2:0] cycle = 3'd0;
  wire      rst;

  always @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign rst = (cycle < 3'd4) | rst_free;

  // Same inputs to both copies
  wire        original_valid;
  wire [65:0] original_block0;
  wire [65:0] original_block1;
  wire [63:0] original_time;
  wire        original_aligned;
  wire        original_loss;
  wire        mutant_valid;
  wire [65:0] mutant_block0;
  wire [65:0] mutant_block1;
  wire [63:0] mutant_time;
  wire        mutant_aligned;
  wire        mutant_loss;

  ctx_deskew u_original (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .vl_valid   (vl_valid),
    .vl_block   (vl_block),
    .vl_am      (vl_am),
    .vl_time    (vl_time),
    .vl_lane_id (vl_lane_id),
    .vl_am_lock (vl_am_lock),
    .ds_valid   (original_valid),
    .ds_block0  (original_block0),
    .ds_block1  (original_block1),
    .ds_time    (original_time),
    .aligned    (original_aligned),
    .align_loss (original_loss)
  );

  ctx_deskew_mutant u_mutant (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .vl_valid   (vl_valid),
    .vl_block   (vl_block),
    .vl_am      (vl_am),
    .vl_time    (vl_time),
    .vl_lane_id (vl_lane_id),
    .vl_am_lock (vl_am_lock),
    .ds_valid   (mutant_valid),
    .ds_block0  (mutant_block0),
    .ds_block1  (mutant_block1),
    .ds_time    (mutant_time),
    .aligned    (mutant_aligned),
    .align_loss (mutant_loss)
  );

  // Compare every port after reset
  wire data_checked;

`ifdef QUALIFIED
  // Blocks and time only with ds_valid, as the parse unit takes them
  assign data_checked = original_valid;
`else
  assign data_checked = 1'b1;
`endif

  always @* begin
    if (cycle >= 3'd4) begin
      assert (mutant_valid == original_valid);
      assert (mutant_aligned == original_aligned);
      assert (mutant_loss == original_loss);
      assert (!data_checked || mutant_block0 == original_block0);
      assert (!data_checked || mutant_block1 == original_block1);
      assert (!data_checked || mutant_time == original_time);
    end
  end

endmodule
