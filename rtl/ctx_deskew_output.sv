// Deskew pair output

module ctx_deskew_output
  import ctx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Control
  input  logic                 reading,
  input  logic                 start,
  input  logic                 loss,
  input  logic [VLANES*5-1:0]  lane_id,

  // Row times
  input  logic                 row_valid,
  input  logic [63:0]          row_time,

  // Heads and the first mux stage
  input  logic [VLANES-1:0]    head_valid,
  output logic [VLANES-1:0]    consume,
  output logic [VLANES-1:0]    select0,
  output logic [VLANES-1:0]    select1,
  input  logic [LANES*66-1:0]  candidate0,
  input  logic [LANES*66-1:0]  candidate1,

  // Pair stream
  output logic                 ds_valid,
  output logic [65:0]          ds_block0,
  output logic [65:0]          ds_block1,
  output logic [63:0]          ds_time,
  output logic                 aligned,
  output logic                 align_loss
);

  // Time of pair i after the row's first pair
  function automatic logic [19:0] pair_offset(input logic [3:0] pair);
    return 20'(64'(pair) * 2 * ROW_SLOT_TIME);
  endfunction

  // Row times, kept until the row's last pair leaves the mux
  logic [63:0] queue [3];
  logic [1:0]  write_slot;
  logic [1:0]  issue_slot;
  logic [1:0]  rows_waiting;
  logic        row_done;

  // Find the heads of the current pair
  logic [3:0]        pair;
  logic [3:0]        pair_next;
  logic [VLANES-1:0] need0;
  logic [VLANES-1:0] need1;
  logic              issue;

  assign issue = reading
               & (rows_waiting != 2'd0)
               & (|(need0 & head_valid))
               & (|(need1 & head_valid));

  assign consume = (need0 | need1) & {VLANES{issue}};
  assign row_done = issue & (pair == 4'd9);

  always_comb begin
    if (~reading) begin
      pair_next = 4'd0;
    end else if (issue) begin
      pair_next = (pair == 4'd9) ? 4'd0 : pair + 4'd1;
    end else begin
      pair_next = pair;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair <= 4'd0;
      need0 <= '0;
      need1 <= '0;
    end else begin
      pair <= pair_next;
      for (int v = 0; v < VLANES; v++) begin
        need0[v] <= lane_id[v*5 +: 5] == {pair_next, 1'b0};
        need1[v] <= lane_id[v*5 +: 5] == {pair_next, 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select0 <= '0;
      select1 <= '0;
    end else begin
      select0 <= need0 & {VLANES{issue}};
      select1 <= need1 & {VLANES{issue}};
    end
  end

  // Three slots cover the rows between a launch and the last pair of the row two launches back
  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (rst | ~reading) begin
      write_slot <= 2'd0;
      issue_slot <= 2'd0;
      rows_waiting <= 2'd0;
    end else begin
      if (row_valid) begin
        write_slot <= next_slot(write_slot);
      end
      if (row_done) begin
        issue_slot <= next_slot(issue_slot);
      end
      rows_waiting <= rows_waiting + 2'(row_valid) - 2'(row_done);
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      queue[write_slot] <= row_time;
    end
  end

  // Track the pair through the mux stages
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic [1:0] slot1;
  logic [1:0] slot2;
  logic [1:0] slot3;
  logic [3:0] pair1;
  logic [3:0] pair2;
  logic [3:0] pair3;
  logic       reading1;
  logic       reading2;
  logic       reading3;
  logic       lost1;
  logic       lost2;
  logic       lost3;
  logic       error1;
  logic       error2;
  logic       error3;
  logic       sent;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      sent <= 1'b0;
    end else if (issue) begin
      sent <= 1'b1;
    end
  end

  // The loss follows the last pair issued, one stage behind it
  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      reading1 <= 1'b0;
      reading2 <= 1'b0;
      reading3 <= 1'b0;
      lost1 <= 1'b0;
      lost2 <= 1'b0;
      lost3 <= 1'b0;
      error1 <= 1'b0;
      error2 <= 1'b0;
      error3 <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2;
      reading1 <= reading;
      reading2 <= reading1;
      reading3 <= reading2;
      lost1 <= loss;
      lost2 <= lost1;
      lost3 <= lost2;
      error1 <= loss & sent;
      error2 <= error1;
      error3 <= error2;
    end
  end

  always_ff @(posedge clk) begin
    slot1 <= issue_slot;
    slot2 <= slot1;
    slot3 <= slot2;
    pair1 <= pair;
    pair2 <= pair1;
    pair3 <= pair2;
  end

  // Add the pair's offset to the row time
  logic [63:0] row3;
  logic [63:0] time3;

  always_comb begin
    row3 = 64'd0;
    for (int slot = 0; slot < 3; slot++) begin
      if (slot3 == 2'(slot)) begin
        row3 = queue[slot];
      end
    end
  end

  assign time3 = row3 + 64'(pair_offset(pair3));

  // Join the lanes' shares
  logic [65:0] block0;
  logic [65:0] block1;

  always_ff @(posedge clk) begin
    block0 <= candidate0[0 +: 66] | candidate0[66 +: 66] | candidate0[132 +: 66] | candidate0[198 +: 66];
    block1 <= candidate1[0 +: 66] | candidate1[66 +: 66] | candidate1[132 +: 66] | candidate1[198 +: 66];
  end

  // Descramble the pair
  logic [127:0] plain;

  ctx_descrambler u_descrambler (
    .clk       (clk),
    .clear     (start),
    .advance   (valid3),
    .scrambled ({block1[65:2], block0[65:2]}),
    .plain     (plain)
  );

  // Register the outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      ds_valid <= 1'b0;
      aligned <= 1'b0;
      align_loss <= 1'b0;
    end else begin
      ds_valid <= valid3 | error3;
      aligned <= reading3;
      align_loss <= lost3;
    end
  end

  always_ff @(posedge clk) begin
    if (error3) begin
      ds_block0 <= ERROR_BLOCK;
      ds_block1 <= ERROR_BLOCK;
    end else begin
      ds_block0 <= {plain[63:0], block0[1:0]};
      ds_block1 <= {plain[127:64], block1[1:0]};
    end
  end

  // The error pair keeps the time of the last pair
  always_ff @(posedge clk) begin
    if (valid3) begin
      ds_time <= time3;
    end
  end

endmodule
