// Line output

module ctx_line_out (
  input  logic         clk,
  input  logic         rst,
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [255:0] st_data,
  input  logic [7:0]   st_sync,
  input  logic [6:0]   st_tag,
  output logic [256:0] line_data,
  output logic         line_valid,
  input  logic         line_ready
);

  // FCS regeneration
  logic         edited_valid;
  logic         edited_ready;
  logic [255:0] edited_data;
  logic [7:0]   edited_sync;

  ctx_fcs_regen u_fcs_regen (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (st_valid),
    .in_ready  (st_ready),
    .in_data   (st_data),
    .in_sync   (st_sync),
    .in_tag    (st_tag),
    .out_valid (edited_valid),
    .out_ready (edited_ready),
    .out_data  (edited_data),
    .out_sync  (edited_sync)
  );

  // Transcoder
  logic         word_valid;
  logic         word_ready;
  logic [256:0] word;

  ctx_transcoder u_transcoder (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (edited_valid),
    .in_ready  (edited_ready),
    .in_data   (edited_data),
    .in_sync   (edited_sync),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word)
  );

  // Scrambler and port register
  ctx_line_scrambler u_scrambler (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (word_valid),
    .in_ready   (word_ready),
    .in_data    (word),
    .line_data  (line_data),
    .line_valid (line_valid),
    .line_ready (line_ready)
  );

endmodule
