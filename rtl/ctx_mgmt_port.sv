// Register port crossing

module ctx_mgmt_port (
  input  logic        mgmt_clk,
  input  logic        mgmt_rst,
  input  logic        mgmt_req,
  input  logic        mgmt_we,
  input  logic [11:0] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic        mgmt_err,
  output logic [31:0] mgmt_rdata,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        reg_req,
  output logic        reg_we,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic        reg_err,
  input  logic [31:0] reg_rdata
);

  // Crossing levels and held words
  logic        request_level;
  logic        answer_level;
  logic        request_seen;
  logic        answer_seen;
  logic        blocked;
  logic        blocked_seen;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_wdata;
  logic        answer_err;
  logic [31:0] answer_rdata;

  // Synchronize into the management domain
  ctx_sync_bit #(
    .STAGES (2)
  ) u_answer_sync (
    .clk (mgmt_clk),
    .d   (answer_level),
    .q   (answer_seen)
  );

  ctx_sync_bit #(
    .STAGES (2)
  ) u_blocked_sync (
    .clk (mgmt_clk),
    .d   (blocked),
    .q   (blocked_seen)
  );

  // Management side handshake
  logic request_q;
  logic start;
  logic finish;

  assign start = request_q && !request_level && !mgmt_ack && !answer_seen && !blocked_seen;
  assign finish = request_level && answer_seen && !blocked_seen;

  always_ff @(posedge mgmt_clk) begin
    if (mgmt_rst) begin
      request_q <= 1'b0;
      request_level <= 1'b0;
      mgmt_ack <= 1'b0;
      mgmt_err <= 1'b0;
    end else begin
      request_q <= mgmt_req;

      // Withdraw a request while the core is blocked and raise it again after
      if (start) begin
        request_level <= 1'b1;
      end else if (finish || blocked_seen) begin
        request_level <= 1'b0;
      end

      // Answer the requester and wait for it to let go
      if (finish) begin
        mgmt_ack <= 1'b1;
        mgmt_err <= answer_err;
      end else if (!request_q) begin
        mgmt_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (start) begin
      held_write <= mgmt_we;
      held_address <= mgmt_addr;
      held_wdata <= mgmt_wdata;
    end
    if (finish) begin
      mgmt_rdata <= answer_rdata;
    end
  end

  // Synchronize into the core domain
  ctx_sync_bit #(
    .STAGES (2)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request_level),
    .q   (request_seen)
  );

  // Core side handshake
  logic busy;
  logic capture;

  assign capture = request_seen && !busy && !answer_level && !blocked;

  // Block requests from reset until the request level is seen low
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      blocked <= 1'b1;
    end else if (!request_seen) begin
      blocked <= 1'b0;
    end
  end

  // Drop the answer of a request withdrawn by a management reset
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy <= 1'b0;
      answer_level <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= capture;
      if (capture) begin
        busy <= 1'b1;
      end else if (reg_ack) begin
        busy <= 1'b0;
      end
      if (reg_ack && request_seen) begin
        answer_level <= 1'b1;
      end else if (!request_seen) begin
        answer_level <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      reg_we <= held_write;
      reg_addr <= held_address;
      reg_wdata <= held_wdata;
    end
    if (reg_ack) begin
      answer_err <= reg_err;
      answer_rdata <= reg_rdata;
    end
  end

endmodule
