// Payload descrambler

module ctx_descrambler (
  input  logic         clk,
  input  logic         clear,
  input  logic         advance,
  input  logic [127:0] scrambled,
  output logic [127:0] plain
);

  // Received bits, the newest in bit 57
  logic [57:0] history;
  logic [146:0] sequence_bits;

  assign sequence_bits = {scrambled[88:0], history};

  // Apply x^58 + x^39 + 1 to every bit
  for (genvar i = 0; i < 128; i++) begin : g_bit
    assign plain[i] = scrambled[i] ^ sequence_bits[i + 19] ^ sequence_bits[i];
  end

  // The state starts from zero, so the first 58 bits after alignment are not valid
  always_ff @(posedge clk) begin
    if (clear) begin
      history <= 58'd0;
    end else if (advance) begin
      history <= scrambled[127:70];
    end
  end

endmodule
