// Ones' complement sum of two words

module ctx_ones_add (
  input  logic [15:0] left,
  input  logic [15:0] right,
  output logic [15:0] sum
);

  // Add each byte with and without a carry in
  logic [8:0] low;
  logic [8:0] low_one;
  logic [8:0] high;
  logic [8:0] high_one;
  logic       wrap;
  logic       middle;

  assign low = {1'b0, left[7:0]} + {1'b0, right[7:0]};
  assign low_one = {1'b0, left[7:0]} + {1'b0, right[7:0]} + 9'd1;
  assign high = {1'b0, left[15:8]} + {1'b0, right[15:8]};
  assign high_one = {1'b0, left[15:8]} + {1'b0, right[15:8]} + 9'd1;

  // Feed the carry out of the word back into bit 0
  assign wrap = low[8] ? high_one[8] : high[8];
  assign middle = wrap ? low_one[8] : low[8];
  assign sum = {middle ? high_one[7:0] : high[7:0], wrap ? low_one[7:0] : low[7:0]};

endmodule
