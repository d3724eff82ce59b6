// Marker spacing monitor

module marker_monitor (
  input  logic clk,
  input  logic enable,
  input  logic vl_valid,
  input  logic vl_am,
  input  logic am_lock,
  output logic [5:0] gap,
  output logic       valid_locked,
  output logic       marker_valid,
  output logic       marker_spaced,
  output logic       lock_held
);

  logic lock_1 = 1'b0;
  logic lock_2 = 1'b0;

  initial gap = 6'd63;

  // Count the blocks since the last marker, full after a lock loss
  always_ff @(posedge clk) begin
    if (~enable | ~am_lock) begin
      gap <= 6'd63;
    end else if (vl_am) begin
      gap <= 6'd0;
    end else if (vl_valid & (gap != 6'd63)) begin
      gap <= gap + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (~enable) begin
      lock_1 <= 1'b0;
      lock_2 <= 1'b0;
    end else begin
      lock_1 <= am_lock;
      lock_2 <= lock_1;
    end
  end

  assign valid_locked = ~vl_valid | am_lock;
  assign marker_valid = ~vl_am | vl_valid;
  assign marker_spaced = ~vl_am | (gap == 6'd63);
  assign lock_held = ~(lock_2 & ~lock_1 & am_lock);

endmodule
