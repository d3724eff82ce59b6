// 256b/257b transcoder

module ctx_transcoder
  import ctx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [7:0]   in_sync,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [256:0] out_data
);

  // Replace blocks with an invalid sync header
  logic [63:0] payload [4];
  logic [3:0]  data_flag;

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      data_flag[block] = in_sync[2*block +: 2] == SYNC_DATA;
      payload[block] = in_data[64*block +: 64];
      if (in_sync[2*block +: 2] != SYNC_DATA && in_sync[2*block +: 2] != SYNC_CTRL) begin
        payload[block] = ERROR_BLOCK[65:2];
      end
    end
  end

  // Place the blocks around the first control block
  logic [256:0] word;

  always_comb begin
    if (&data_flag) begin
      word = {payload[3], payload[2], payload[1], payload[0], 1'b1};
    end else if (!data_flag[0]) begin
      word = {payload[3], payload[2], payload[1], payload[0][63:8], payload[0][7:4], data_flag, 1'b0};
    end else if (!data_flag[1]) begin
      word = {payload[3], payload[2], payload[1][63:8], payload[1][7:4], payload[0], data_flag, 1'b0};
    end else if (!data_flag[2]) begin
      word = {payload[3], payload[2][63:8], payload[2][7:4], payload[1], payload[0], data_flag, 1'b0};
    end else begin
      word = {payload[3][63:8], payload[3][7:4], payload[2], payload[1], payload[0], data_flag, 1'b0};
    end
  end

  // Output register
  assign in_ready = !out_valid || out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      out_data <= word;
    end
  end

endmodule
