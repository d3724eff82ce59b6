// Clock domain reset

module ctx_domain_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic       rst_n_sync;
  logic [1:0] rst_q;

  ctx_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (rst_n_sync)
  );

  // Time assertion like release
  always_ff @(posedge clk) begin
    rst_q <= {rst_q[0], ~rst_n_sync};
  end

  assign rst = rst_q[1];

endmodule
