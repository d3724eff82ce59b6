// Crabapple-CTX constants

package ctx_pkg;

  // Physical and virtual lanes
  localparam int LANES = 4;
  localparam int VL_PER_LANE = 5;
  localparam int VLANES = LANES * VL_PER_LANE;
  localparam int WORD_BITS = 40;
  localparam int VL_BITS = WORD_BITS / VL_PER_LANE;

  // 64b/66b sync headers, bit 0 first on the wire
  localparam logic [1:0] SYNC_DATA = 2'b10;
  localparam logic [1:0] SYNC_CTRL = 2'b01;

  // Control block types (payload bits 7:0)
  localparam logic [7:0] BT_IDLE = 8'h1E;
  localparam logic [7:0] BT_START = 8'h78;
  localparam logic [7:0] BT_ORDERED = 8'h4B;
  localparam logic [7:0] BT_TERM0 = 8'h87;
  localparam logic [7:0] BT_TERM1 = 8'h99;
  localparam logic [7:0] BT_TERM2 = 8'hAA;
  localparam logic [7:0] BT_TERM3 = 8'hB4;
  localparam logic [7:0] BT_TERM4 = 8'hCC;
  localparam logic [7:0] BT_TERM5 = 8'hD2;
  localparam logic [7:0] BT_TERM6 = 8'hE1;
  localparam logic [7:0] BT_TERM7 = 8'hFF;

  // Error block: type 0x1E with eight /E/ characters
  localparam logic [65:0] ERROR_BLOCK = {{8{7'h1E}}, BT_IDLE, SYNC_CTRL};

  // Time of day unit is 2^-16 ns
  localparam logic [63:0] BLOCK_TIME = 64'd838861;
  localparam logic [63:0] ROW_SLOT_TIME = 64'd41943;
  localparam logic [63:0] UI_TIME = 64'd2542;

  // Alignment-marker period reset value, in blocks per PCS lane
  localparam logic [15:0] AM_PERIOD_DEFAULT = 16'd16384;

  // Alignment-marker bytes M0, M1, M2 of each PCS lane
  function automatic logic [23:0] am_code(input logic [4:0] pcs_lane);
    logic [23:0] code;
    case (pcs_lane)
      5'd0: code = 24'h2168C1;
      5'd1: code = 24'h8E719D;
      5'd2: code = 24'hE84B59;
      5'd3: code = 24'h7B954D;
      5'd4: code = 24'h0907F5;
      5'd5: code = 24'hC214DD;
      5'd6: code = 24'h264A9A;
      5'd7: code = 24'h66457B;
      5'd8: code = 24'h7624A0;
      5'd9: code = 24'hFBC968;
      5'd10: code = 24'h996CFD;
      5'd11: code = 24'h5591B9;
      5'd12: code = 24'hB2B95C;
      5'd13: code = 24'hBDF81A;
      5'd14: code = 24'hCAC783;
      5'd15: code = 24'hCD3635;
      5'd16: code = 24'h4C31C4;
      5'd17: code = 24'hB7D6AD;
      5'd18: code = 24'h2A665F;
      5'd19: code = 24'hE5F0C0;
      default: code = 24'h000000;
    endcase
    return code;
  endfunction

endpackage
