// Pass-through bus

module ctx_passthru (
  input  logic         clk,
  input  logic [543:0] pt_in,
  output logic [543:0] pt_out
);

  // Register at the west and east edges
  logic [543:0] west_q;
  logic [543:0] east_q;

  always_ff @(posedge clk) begin
    west_q <= pt_in;
    east_q <= west_q;
  end

  assign pt_out = east_q;

endmodule
