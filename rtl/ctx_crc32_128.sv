// CRC-32 step over 16 bytes

module ctx_crc32_128 (
  input  logic [31:0]  crc_in,
  input  logic [127:0] data,
  input  logic [15:0]  byte_valid,
  output logic [31:0]  crc_out
);

  // Reflected IEEE 802.3 generator
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  // Find which of {data, crc_in} each output bit depends on
  function automatic logic [31:0][159:0] build_masks();
    logic [31:0][159:0] masks;
    logic [31:0] state;
    logic feedback;
    masks = '0;
    for (int column = 0; column < 160; column++) begin
      state = 32'h0;
      if (column < 32) begin
        state[column] = 1'b1;
      end
      for (int position = 0; position < 128; position++) begin
        feedback = state[0] ^ (column == position + 32);
        state = state >> 1;
        if (feedback) begin
          state = state ^ POLYNOMIAL;
        end
      end
      for (int row = 0; row < 32; row++) begin
        masks[row][column] = state[row];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][159:0] MASKS = build_masks();

  // A byte whose byte_valid bit is low enters as zero. After a short last word the
  // state is therefore the CRC of the valid bytes advanced over the zero bytes behind them.
  logic [127:0] data_valid;

  for (genvar index = 0; index < 16; index++) begin : g_byte
    assign data_valid[8*index +: 8] = data[8*index +: 8] & {8{byte_valid[index]}};
  end

  // Take the parity of each masked input set
  for (genvar row = 0; row < 32; row++) begin : g_row
    assign crc_out[row] = ^({data_valid, crc_in} & MASKS[row]);
  end

endmodule
