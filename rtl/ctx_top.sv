// Crabapple-CTX client slice

module ctx_top
  import ctx_pkg::*;
#(
  parameter int EB_DEPTH = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic [39:0]  rx_data0,
  input  logic [39:0]  rx_data1,
  input  logic [39:0]  rx_data2,
  input  logic [39:0]  rx_data3,

  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,
  input  logic         mgmt_req,
  input  logic         mgmt_we,
  input  logic [11:0]  mgmt_addr,
  input  logic [31:0]  mgmt_wdata,
  output logic         mgmt_ack,
  output logic         mgmt_err,
  output logic [31:0]  mgmt_rdata,

  input  logic [543:0] pt_in,
  output logic [543:0] pt_out,

  input  logic [63:0]  tod_in,

  output logic [256:0] line_data,
  output logic         line_valid,
  input  logic         line_ready,

  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // Domain resets
  logic core_rst;
  logic mgmt_rst;

  ctx_domain_reset u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  ctx_domain_reset u_mgmt_reset (
    .clk   (mgmt_clk),
    .rst_n (mgmt_rst_n),
    .rst   (mgmt_rst)
  );

  // Time of day at the west edge
  logic [63:0] tod;

  always_ff @(posedge core_clk) begin
    tod <= tod_in;
  end

  // Lane receive and alignment
  logic [LANES-1:0]         rx_clk;
  logic [LANES-1:0]         rx_rst_n;
  logic [LANES*40-1:0]      rx_data;
  logic [LANES*40-1:0]      word;
  logic [LANES-1:0]         word_valid;
  logic [LANES*64-1:0]      word_time;
  logic [LANES-1:0]         lane_down;
  logic [LANES-1:0]         eb_error;
  logic [15:0]              am_period;
  logic [VLANES-1:0]        vl_valid;
  logic [VLANES*66-1:0]     vl_block;
  logic [VLANES-1:0]        vl_am;
  logic [VLANES*64-1:0]     vl_time;
  logic [VLANES*5-1:0]      vl_lane_id;
  logic [VLANES-1:0]        vl_block_lock;
  logic [VLANES-1:0]        vl_am_lock;
  logic [VLANES-1:0]        vl_bip_error;

  assign rx_clk = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
  assign rx_rst_n = {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0};
  assign rx_data = {rx_data3, rx_data2, rx_data1, rx_data0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ctx_lane_rx #(
      .EB_DEPTH (EB_DEPTH)
    ) u_lane_rx (
      .rx_clk     (rx_clk[lane]),
      .rx_rst_n   (rx_rst_n[lane]),
      .rx_data    (rx_data[lane*40 +: 40]),
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .core_rst   (core_rst),
      .test_en    (scan_en),
      .tod        (tod),
      .word       (word[lane*40 +: 40]),
      .word_valid (word_valid[lane]),
      .word_time  (word_time[lane*64 +: 64]),
      .lane_down  (lane_down[lane]),
      .eb_error   (eb_error[lane])
    );

    ctx_lane_align u_lane_align (
      .clk        (core_clk),
      .rst        (core_rst),
      .test_en    (scan_en),
      .am_period  (am_period),
      .word       (word[lane*40 +: 40]),
      .word_valid (word_valid[lane]),
      .word_time  (word_time[lane*64 +: 64]),
      .lane_down  (lane_down[lane]),
      .vl_valid   (vl_valid[lane*5 +: 5]),
      .vl_block   (vl_block[lane*5*66 +: 5*66]),
      .vl_am      (vl_am[lane*5 +: 5]),
      .vl_time    (vl_time[lane*5*64 +: 5*64]),
      .vl_lane_id (vl_lane_id[lane*5*5 +: 5*5]),
      .block_lock (vl_block_lock[lane*5 +: 5]),
      .am_lock    (vl_am_lock[lane*5 +: 5]),
      .bip_error  (vl_bip_error[lane*5 +: 5])
    );
  end

  // Deskew, reorder, marker removal and descrambling
  logic        ds_valid;
  logic [65:0] ds_block0;
  logic [65:0] ds_block1;
  logic [63:0] ds_time;
  logic        aligned;
  logic        align_loss;

  ctx_deskew u_deskew (
    .clk        (core_clk),
    .rst        (core_rst),
    .test_en    (scan_en),
    .vl_valid   (vl_valid),
    .vl_block   (vl_block),
    .vl_am      (vl_am),
    .vl_time    (vl_time),
    .vl_lane_id (vl_lane_id),
    .vl_am_lock (vl_am_lock),
    .ds_valid   (ds_valid),
    .ds_block0  (ds_block0),
    .ds_block1  (ds_block1),
    .ds_time    (ds_time),
    .aligned    (aligned),
    .align_loss (align_loss)
  );

  // Parse, FCS check, edit and staging write queue
  logic         edit_enable;
  logic         wq_valid;
  logic [255:0] wq_data;
  logic [7:0]   wq_sync;
  logic [6:0]   wq_tag;
  logic         frame_done;
  logic         fcs_error;
  logic         ptp_edited;

  ctx_parse u_parse (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_en     (scan_en),
    .edit_enable (edit_enable),
    .ds_valid    (ds_valid),
    .ds_block0   (ds_block0),
    .ds_block1   (ds_block1),
    .ds_time     (ds_time),
    .align_loss  (align_loss),
    .wq_valid    (wq_valid),
    .wq_data     (wq_data),
    .wq_sync     (wq_sync),
    .wq_tag      (wq_tag),
    .frame_done  (frame_done),
    .fcs_error   (fcs_error),
    .ptp_edited  (ptp_edited)
  );

  // Staging buffer
  logic         st_valid;
  logic         st_ready;
  logic [255:0] st_data;
  logic [7:0]   st_sync;
  logic [6:0]   st_tag;
  logic         overflow;

  ctx_staging u_staging (
    .clk      (core_clk),
    .rst      (core_rst),
    .test_en  (scan_en),
    .wq_valid (wq_valid),
    .wq_data  (wq_data),
    .wq_sync  (wq_sync),
    .wq_tag   (wq_tag),
    .st_valid (st_valid),
    .st_ready (st_ready),
    .st_data  (st_data),
    .st_sync  (st_sync),
    .st_tag   (st_tag),
    .overflow (overflow)
  );

  // FCS regeneration, transcoder and line port
  ctx_line_out u_line_out (
    .clk        (core_clk),
    .rst        (core_rst),
    .st_valid   (st_valid),
    .st_ready   (st_ready),
    .st_data    (st_data),
    .st_sync    (st_sync),
    .st_tag     (st_tag),
    .line_data  (line_data),
    .line_valid (line_valid),
    .line_ready (line_ready)
  );

  // Pass-through
  ctx_passthru u_passthru (
    .clk    (core_clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // Register port
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic        reg_err;
  logic [31:0] reg_rdata;

  ctx_mgmt_port u_mgmt_port (
    .mgmt_clk   (mgmt_clk),
    .mgmt_rst   (mgmt_rst),
    .mgmt_req   (mgmt_req),
    .mgmt_we    (mgmt_we),
    .mgmt_addr  (mgmt_addr),
    .mgmt_wdata (mgmt_wdata),
    .mgmt_ack   (mgmt_ack),
    .mgmt_err   (mgmt_err),
    .mgmt_rdata (mgmt_rdata),
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_err    (reg_err),
    .reg_rdata  (reg_rdata)
  );

  ctx_regs u_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_err       (reg_err),
    .reg_rdata     (reg_rdata),
    .am_period     (am_period),
    .edit_enable   (edit_enable),
    .lane_down     (lane_down),
    .eb_error      (eb_error),
    .vl_block_lock (vl_block_lock),
    .vl_am_lock    (vl_am_lock),
    .vl_lane_id    (vl_lane_id),
    .vl_bip_error  (vl_bip_error),
    .aligned       (aligned),
    .align_loss    (align_loss),
    .frame_done    (frame_done),
    .fcs_error     (fcs_error),
    .ptp_edited    (ptp_edited),
    .overflow      (overflow)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
