// Deskew row timestamp

module ctx_deskew_time
  import ctx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                idle,
  input  logic                launch_data,

  // Reference lane from the four lanes
  input  logic [LANES*64-1:0] ref_time,
  input  logic [LANES*5-1:0]  ref_count,

  // Pin time of the reference block of the row
  output logic                row_valid,
  output logic [63:0]         row_time
);

  localparam logic [24:0] STEP = 25'(BLOCK_TIME);

  // Snapshot the reference lane every cycle
  logic [63:0] snapshot_time;
  logic [4:0]  snapshot_count;

  always_ff @(posedge clk) begin
    snapshot_time <= ref_time[0 +: 64] | ref_time[64 +: 64] | ref_time[128 +: 64] | ref_time[192 +: 64];
    snapshot_count <= ref_count[0 +: 5] | ref_count[5 +: 5] | ref_count[10 +: 5] | ref_count[15 +: 5];
  end

  // Multiply the blocks written after the row by the block time
  logic [4:0]  after;
  logic [24:0] product;
  logic [24:0] delay;
  logic [63:0] last_time;

  assign after = snapshot_count - 5'd1;

  always_comb begin
    product = 25'd0;
    for (int k = 0; k < 5; k++) begin
      if (after[k]) begin
        product += STEP << k;
      end
    end
  end

  always_ff @(posedge clk) begin
    delay <= product;
    last_time <= snapshot_time;
  end

  // The snapshot holds the rings as they were when the launch was decided
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= launch_data & ~idle;
    end
  end

  assign row_time = last_time - 64'(delay);

endmodule
