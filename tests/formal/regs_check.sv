// Marker period register check

module regs_check
  import ctx_pkg::*;
(
  input logic                rst_free,
  input logic                reg_req,
  input logic                reg_we,
  input logic [11:0]         reg_addr,
  input logic [31:0]         reg_wdata,
  input logic [LANES-1:0]    lane_down,
  input logic [LANES-1:0]    eb_error,
  input logic [VLANES-1:0]   vl_block_lock,
  input logic [VLANES-1:0]   vl_am_lock,
  input logic [VLANES*5-1:0] vl_lane_id,
  input logic [VLANES-1:0]   vl_bip_error,
  input logic                aligned,
  input logic                align_loss,
  input logic [1:0]          frame_done,
  input logic                fcs_error,
  input logic                ptp_edited,
  input logic                overflow
);

  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // Reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic [15:0] am_period;

  ctx_regs u_regs (
    .clk           (clk),
    .rst           (~started | rst_free),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (),
    .reg_err       (),
    .reg_rdata     (),
    .am_period     (am_period),
    .edit_enable   (),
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

  // The period that the virtual lanes assume
  always_comb begin
    if (started) begin
      assert (am_period >= 16'd64);
    end
  end

endmodule
