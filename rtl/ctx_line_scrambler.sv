// Line scrambler and port register

module ctx_line_scrambler (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [256:0] in_data,
  output logic [256:0] line_data,
  output logic         line_valid,
  input  logic         line_ready
);

  localparam int WIDTH = 257;
  localparam int STATE = 58;
  localparam int TAP = 39;

  // Expand each output bit down to the word and the previous 58 output bits. The network
  // is then about five XOR levels deep, where the recursion would chain through the word.
  function automatic logic [WIDTH+STATE-1:0] tap_mask(input int position);
    logic [WIDTH+STATE-1:0] masks [WIDTH];
    logic [WIDTH+STATE-1:0] mask;
    for (int bit_index = 0; bit_index <= position; bit_index++) begin
      mask = '0;
      mask[STATE + bit_index] = 1'b1;
      if (bit_index >= TAP) begin
        mask = mask ^ masks[bit_index - TAP];
      end else begin
        mask[STATE + bit_index - TAP] = !mask[STATE + bit_index - TAP];
      end
      if (bit_index >= STATE) begin
        mask = mask ^ masks[bit_index - STATE];
      end else begin
        mask[bit_index] = !mask[bit_index];
      end
      masks[bit_index] = mask;
    end
    return masks[position];
  endfunction

  // Scramble the whole word at once
  logic [STATE-1:0] state_q;
  logic [WIDTH-1:0] scrambled;

  for (genvar position = 0; position < WIDTH; position++) begin : g_bit
    localparam logic [WIDTH+STATE-1:0] MASK = tap_mask(position);
    assign scrambled[position] = ^({in_data, state_q} & MASK);
  end

  // Load the port register only while it is empty. Transfers are then at least two cycles
  // apart, and line_ready reaches nothing but the valid flag.
  logic load;

  assign in_ready = !line_valid;
  assign load = in_valid && !line_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= '1;
    end else if (load) begin
      state_q <= scrambled[WIDTH-1 -: STATE];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      line_data <= scrambled;
    end
  end

  // Hold the word until it is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid <= 1'b0;
    end else if (line_valid) begin
      line_valid <= !line_ready;
    end else begin
      line_valid <= in_valid;
    end
  end

endmodule
