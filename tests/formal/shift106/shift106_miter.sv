// Pair output miter for mutant 106

`define SAME(path) (u_original.path == u_mutant.path)

module shift106_miter
  import ctx_pkg::*;
(
  input logic                 clk,
  input logic                 reading_free,
  input logic [VLANES*5-1:0]  lane_id,
  input logic                 row_valid,
  input logic [63:0]          row_time,
  input logic [VLANES-1:0]    head_valid,
  input logic [VLANES*66-1:0] head
);

  // Hold reset for the first two cycles
  logic [2:0] cycle = 3'd0;
  logic       rst;
  logic       checked;

  always_ff @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign rst = cycle < 3'd2;
  assign checked = cycle >= 3'd2;

  // Drive reading, start and loss as the control does
  logic       reading;
  logic       reading_last = 1'b0;
  logic       reading_before = 1'b0;
  logic       start;
  logic       loss;
  logic [5:0] loss_history = 6'd0;

  assign reading = reading_free & ~rst;
  assign start = reading & ~reading_last;
  assign loss = reading_last & ~reading;

  always_ff @(posedge clk) begin
    reading_last <= reading;
    reading_before <= reading_last;
    loss_history <= {loss_history[4:0], loss};
  end

  // The control needs six cycles from a loss back to READ
  always_comb begin
    assume (!(reading && (loss || |loss_history[4:0])));
  end

  // Rows come from launches decided in READ, two cycles before
  always_comb begin
    assume (!row_valid || (reading_last && reading_before));
  end

  // Original, mutant and original with the loss one cycle later
  logic       shifted_reading;
  logic       shifted_loss;

  assign shifted_reading = reading | loss;
  assign shifted_loss = loss_history[0];

  logic [VLANES-1:0]   original_consume;
  logic [VLANES-1:0]   original_select0;
  logic [VLANES-1:0]   original_select1;
  logic [LANES*66-1:0] original_candidate0 = '0;
  logic [LANES*66-1:0] original_candidate1 = '0;
  logic                original_valid;
  logic [65:0]         original_block0;
  logic [65:0]         original_block1;
  logic [63:0]         original_time;
  logic                original_aligned;
  logic                original_loss;

  logic [VLANES-1:0]   mutant_consume;
  logic [VLANES-1:0]   mutant_select0;
  logic [VLANES-1:0]   mutant_select1;
  logic [LANES*66-1:0] mutant_candidate0 = '0;
  logic [LANES*66-1:0] mutant_candidate1 = '0;
  logic                mutant_valid;
  logic [65:0]         mutant_block0;
  logic [65:0]         mutant_block1;
  logic [63:0]         mutant_time;
  logic                mutant_aligned;
  logic                mutant_loss;

  logic [VLANES-1:0]   shifted_consume;
  logic [VLANES-1:0]   shifted_select0;
  logic [VLANES-1:0]   shifted_select1;
  logic [LANES*66-1:0] shifted_candidate0 = '0;
  logic [LANES*66-1:0] shifted_candidate1 = '0;
  logic                shifted_valid;
  logic [65:0]         shifted_block0;
  logic [65:0]         shifted_block1;
  logic [63:0]         shifted_time;
  logic                shifted_aligned;
  logic                shifted_align_loss;

  ctx_deskew_output u_original (
    .clk        (clk),
    .rst        (rst),
    .reading    (reading),
    .start      (start),
    .loss       (loss),
    .lane_id    (lane_id),
    .row_valid  (row_valid),
    .row_time   (row_time),
    .head_valid (head_valid),
    .consume    (original_consume),
    .select0    (original_select0),
    .select1    (original_select1),
    .candidate0 (original_candidate0),
    .candidate1 (original_candidate1),
    .ds_valid   (original_valid),
    .ds_block0  (original_block0),
    .ds_block1  (original_block1),
    .ds_time    (original_time),
    .aligned    (original_aligned),
    .align_loss (original_loss)
  );

  ctx_deskew_output_mutant u_mutant (
    .clk        (clk),
    .rst        (rst),
    .reading    (reading),
    .start      (start),
    .loss       (loss),
    .lane_id    (lane_id),
    .row_valid  (row_valid),
    .row_time   (row_time),
    .head_valid (head_valid),
    .consume    (mutant_consume),
    .select0    (mutant_select0),
    .select1    (mutant_select1),
    .candidate0 (mutant_candidate0),
    .candidate1 (mutant_candidate1),
    .ds_valid   (mutant_valid),
    .ds_block0  (mutant_block0),
    .ds_block1  (mutant_block1),
    .ds_time    (mutant_time),
    .aligned    (mutant_aligned),
    .align_loss (mutant_loss)
  );

  ctx_deskew_output u_shifted (
    .clk        (clk),
    .rst        (rst),
    .reading    (shifted_reading),
    .start      (start),
    .loss       (shifted_loss),
    .lane_id    (lane_id),
    .row_valid  (row_valid),
    .row_time   (row_time),
    .head_valid (head_valid),
    .consume    (shifted_consume),
    .select0    (shifted_select0),
    .select1    (shifted_select1),
    .candidate0 (shifted_candidate0),
    .candidate1 (shifted_candidate1),
    .ds_valid   (shifted_valid),
    .ds_block0  (shifted_block0),
    .ds_block1  (shifted_block1),
    .ds_time    (shifted_time),
    .aligned    (shifted_aligned),
    .align_loss (shifted_align_loss)
  );

  // Select each copy's share of the heads, as the fetch units do
  function automatic logic [LANES*66-1:0] share(input logic [VLANES*66-1:0] heads,
                                                input logic [VLANES-1:0] select);
    logic [LANES*66-1:0] result;
    result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int v = 0; v < 5; v++) begin
        result[lane*66 +: 66] |= heads[(lane*5 + v)*66 +: 66] & {66{select[lane*5 + v]}};
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    original_candidate0 <= share(head, original_select0);
    original_candidate1 <= share(head, original_select1);
    mutant_candidate0 <= share(head, mutant_select0);
    mutant_candidate1 <= share(head, mutant_select1);
    shifted_candidate0 <= share(head, shifted_select0);
    shifted_candidate1 <= share(head, shifted_select1);
  end

  // Follow the pair that only the mutant issues
  logic       extra;
  logic       first;
  logic [4:0] extra_history = 5'd0;
  logic [4:0] first_history = 5'd0;
  logic       sent_differs = 1'b0;
  logic       history_differs = 1'b0;
  logic       time_differs = 1'b0;

  assign extra = u_mutant.issue & ~u_original.issue;
  assign first = extra & ~u_original.sent;

  always_ff @(posedge clk) begin
    extra_history <= {extra_history[3:0], extra};
    first_history <= {first_history[3:0], first};
    sent_differs <= (sent_differs & ~start) | first;
    history_differs <= (history_differs | extra_history[2]) & ~start;
    time_differs <= (time_differs | extra_history[2]) & ~u_original.valid3;
  end

`ifdef PORTS
  // The mutant at the unit's ports against the original
  always_comb begin
    assert (!extra || (loss && u_original.rows_waiting != 2'd0));
    assert (mutant_aligned == original_aligned);
    assert (mutant_loss == original_loss);
    assert (mutant_valid == original_valid || (extra_history[3] && first_history[3] && mutant_valid));
    assert (!(mutant_valid && original_valid) || (mutant_block0 == original_block0 && mutant_block1 == original_block1));
    assert (!(mutant_valid && original_valid) || mutant_time == original_time || (extra_history[3] && !first_history[3]));
    assert (!extra_history[3] || (mutant_valid && mutant_loss && !mutant_aligned));
  end

  // A data pair of the original never comes with a loss
  always_comb begin
    if (original_valid && (original_loss || !original_aligned)) begin
      assert (original_block0 == ERROR_BLOCK && original_block1 == ERROR_BLOCK);
    end
  end
`endif

`ifdef HELPERS
  // Internal state of the mutant against the original
  always_comb begin
    assert (reading_last || u_original.rows_waiting == 2'd0);
    assert (`SAME(pair) && `SAME(need0) && `SAME(need1));
    assert (`SAME(write_slot) && `SAME(issue_slot) && `SAME(rows_waiting));
    assert (`SAME(queue[0]) && `SAME(queue[1]) && `SAME(queue[2]));
    assert (`SAME(reading1) && `SAME(reading2) && `SAME(reading3));
    assert (`SAME(lost1) && `SAME(lost2) && `SAME(lost3));
    assert (`SAME(error1) && `SAME(error2) && `SAME(error3));
    assert (`SAME(slot1) && `SAME(slot2) && `SAME(slot3));
    assert (`SAME(pair1) && `SAME(pair2) && `SAME(pair3));
    assert (`SAME(sent) || (sent_differs && u_mutant.sent));
    assert (!sent_differs || (!u_original.sent && !reading_last));
    assert (`SAME(select0) || extra_history[0]);
    assert (`SAME(select1) || extra_history[0]);
    assert (mutant_candidate0 == original_candidate0 || extra_history[1]);
    assert (mutant_candidate1 == original_candidate1 || extra_history[1]);
    assert (`SAME(block0) || extra_history[2]);
    assert (`SAME(block1) || extra_history[2]);
    assert (`SAME(valid1) || (extra_history[0] && u_mutant.valid1));
    assert (`SAME(valid2) || (extra_history[1] && u_mutant.valid2));
    assert (`SAME(valid3) || (extra_history[2] && u_mutant.valid3));
    assert (`SAME(u_descrambler.history) || history_differs);
    assert (!history_differs || (!reading_last && !u_original.valid1 && !u_original.valid2 && !u_original.valid3));
    assert (!history_differs || (!u_original.error1 && !u_original.error2 && !u_original.error3));
    assert (`SAME(ds_time) || time_differs);
    assert (!(extra_history[0] || extra_history[1] || extra_history[2] || extra_history[3]) || !reading_last);
    assert (!extra_history[0] || u_original.error1 == !first_history[0]);
    assert (!extra_history[1] || u_original.error2 == !first_history[1]);
    assert (!extra_history[2] || u_original.error3 == !first_history[2]);
    assert (!extra_history[0] || (!u_original.valid1 && u_original.lost1));
    assert (!time_differs || !u_original.error3);
    assert (!(time_differs && u_original.error2) || u_original.valid3);
    assert (!(time_differs && u_original.error1) || u_original.valid2 || u_original.valid3);
    assert (!(time_differs && reading_last && u_original.sent) || u_original.valid1 || u_original.valid2 || u_original.valid3);
  end
`endif

`ifdef SHIFT
  // The mutant against the original with the loss one cycle later
  logic       mutant_pair_out = 1'b0;
  logic       mutant_error_out = 1'b0;
  logic       mutant_error_before = 1'b0;
  logic       shifted_error_out = 1'b0;
  logic       mutant_loss_last = 1'b0;
  logic       mutant_aligned_last = 1'b0;
  logic [2:0] mutant_errors_last = 3'd0;
  logic [4:0] loss_issue = 5'd0;

  always_ff @(posedge clk) begin
    mutant_pair_out <= u_mutant.valid3;
    mutant_error_out <= u_mutant.error3;
    mutant_error_before <= mutant_error_out;
    shifted_error_out <= u_shifted.error3;
    mutant_loss_last <= mutant_loss;
    mutant_aligned_last <= mutant_aligned;
    mutant_errors_last <= {u_mutant.error3, u_mutant.error2, u_mutant.error1};
    loss_issue <= {loss_issue[3:0], loss & u_mutant.issue};
  end

  // Ports of the two
  always_comb begin
    assert (shifted_time == mutant_time);
    assert (shifted_align_loss == mutant_loss_last);
    assert (shifted_aligned == (mutant_aligned | mutant_aligned_last));
    assert (shifted_error_out == (mutant_error_before | loss_issue[4]));
    assert (shifted_valid == (mutant_pair_out | shifted_error_out));
    assert (mutant_valid == (mutant_pair_out | mutant_error_out));
    assert (shifted_error_out || mutant_error_out
            || (shifted_block0 == mutant_block0 && shifted_block1 == mutant_block1));
  end

`ifdef HELPERS
  `define SHIFTED(path) (u_mutant.path == u_shifted.path)

  // Internal state of the two
  always_comb begin
    assert (u_mutant.issue == u_shifted.issue);
    assert (reading_last || u_mutant.rows_waiting == 2'd0);
    assert (reading_last || loss_history[0] || u_shifted.rows_waiting == 2'd0);
    assert (`SHIFTED(queue[0]) && `SHIFTED(queue[1]) && `SHIFTED(queue[2]));
    assert ((`SHIFTED(write_slot) && `SHIFTED(issue_slot) && `SHIFTED(rows_waiting)) || loss_history[0]);
    assert ((`SHIFTED(pair) && `SHIFTED(need0) && `SHIFTED(need1)) || loss_history[0]);
    assert ((`SHIFTED(slot1) && `SHIFTED(pair1)) || loss_history[1]);
    assert ((`SHIFTED(slot2) && `SHIFTED(pair2)) || loss_history[2]);
    assert ((`SHIFTED(slot3) && `SHIFTED(pair3)) || loss_history[3]);
    assert (!loss_history[1] || !u_mutant.valid1);
    assert (!loss_history[2] || !u_mutant.valid2);
    assert (!loss_history[3] || !u_mutant.valid3);
    assert (`SHIFTED(sent) && `SHIFTED(select0) && `SHIFTED(select1));
    assert (`SHIFTED(valid1) && `SHIFTED(valid2) && `SHIFTED(valid3));
    assert (mutant_candidate0 == shifted_candidate0 && mutant_candidate1 == shifted_candidate1);
    assert (`SHIFTED(block0) && `SHIFTED(block1) && `SHIFTED(u_descrambler.history));
    assert (u_shifted.reading1 == (u_mutant.reading1 | loss_history[0]));
    assert (u_shifted.reading2 == (u_mutant.reading2 | loss_history[1]));
    assert (u_shifted.reading3 == (u_mutant.reading3 | loss_history[2]));
    assert (u_mutant.lost1 == loss_history[0] && u_shifted.lost1 == loss_history[1]);
    assert (u_mutant.lost2 == loss_history[1] && u_shifted.lost2 == loss_history[2]);
    assert (u_mutant.lost3 == loss_history[2] && u_shifted.lost3 == loss_history[3]);
    assert (mutant_loss == loss_history[3] && shifted_align_loss == loss_history[4]);
    assert (u_mutant.reading1 == reading_last);
    assert (u_shifted.error1 == (mutant_errors_last[0] | loss_issue[1]));
    assert (u_shifted.error2 == (mutant_errors_last[1] | loss_issue[2]));
    assert (u_shifted.error3 == (mutant_errors_last[2] | loss_issue[3]));
    assert (!loss_issue[0] || loss_history[0]);
    assert (!loss_issue[1] || loss_history[1]);
    assert (!loss_issue[2] || loss_history[2]);
    assert (!loss_issue[3] || loss_history[3]);
  end
`endif
`endif

`ifdef WITNESS
  // Show both cases and a port difference from the shifted original
  always_comb begin
    if (checked) begin
      cover (extra_history[3] && first_history[3]);
      cover (extra_history[3] && !first_history[3]);
      cover (mutant_valid && mutant_loss && mutant_block0 != ERROR_BLOCK);
      cover (mutant_aligned != shifted_aligned || mutant_loss != shifted_align_loss || mutant_valid != shifted_valid);
    end
  end
`endif

endmodule
