// Deskew miter

`define ORIGINAL u_original
`define MUTANT u_mutant
`define SAME(path) (`ORIGINAL.path == `MUTANT.path)

module deskew_miter
  import ctx_pkg::*;
(
  input logic                 rst_free,
  input logic [VLANES-1:0]    vl_valid,
  input logic [VLANES*66-1:0] vl_block,
  input logic [VLANES-1:0]    vl_am,
  input logic [VLANES*64-1:0] vl_time,
  input logic [VLANES*5-1:0]  vl_lane_id,
  input logic [VLANES-1:0]    vl_am_lock
);

  localparam logic [1:0] WAIT = 2'd0;
  localparam logic [1:0] ARM = 2'd1;
  localparam logic [1:0] MERGE = 2'd2;
  localparam logic [1:0] READ = 2'd3;

  // Core clock from the solver steps
  logic clk;

  formal_clock u_clock (
    .clk (clk)
  );

  // Hold reset for the first cycles
  logic [2:0] cycle = 3'd0;
  logic       rst;

  always_ff @(posedge clk) begin
    if (cycle != 3'd7) begin
      cycle <= cycle + 3'd1;
    end
  end

  assign rst = (cycle < 3'd4) | rst_free;

  // Same inputs to both copies
  logic        original_valid;
  logic [65:0] original_block0;
  logic [65:0] original_block1;
  logic [63:0] original_time;
  logic        original_aligned;
  logic        original_loss;
  logic        mutant_valid;
  logic [65:0] mutant_block0;
  logic [65:0] mutant_block1;
  logic [63:0] mutant_time;
  logic        mutant_aligned;
  logic        mutant_loss;

  ctx_deskew u_original (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .vl_valid   (vl_valid),
    .vl_block   (vl_block),
    .vl_am      (vl_am),
    .vl_time    (vl_time),
    .vl_lane_id (vl_lane_id),
    .vl_am_lock (vl_am_lock),
    .ds_valid   (original_valid),
    .ds_block0  (original_block0),
    .ds_block1  (original_block1),
    .ds_time    (original_time),
    .aligned    (original_aligned),
    .align_loss (original_loss)
  );

  ctx_deskew_mutant u_mutant (
    .clk        (clk),
    .rst        (rst),
    .test_en    (1'b0),
    .vl_valid   (vl_valid),
    .vl_block   (vl_block),
    .vl_am      (vl_am),
    .vl_time    (vl_time),
    .vl_lane_id (vl_lane_id),
    .vl_am_lock (vl_am_lock),
    .ds_valid   (mutant_valid),
    .ds_block0  (mutant_block0),
    .ds_block1  (mutant_block1),
    .ds_time    (mutant_time),
    .aligned    (mutant_aligned),
    .align_loss (mutant_loss)
  );

  // Compare the ports after reset
  logic data_checked;

`ifdef QUALIFIED
  // Blocks and time only with ds_valid, as the parse unit takes them
  assign data_checked = original_valid;
`else
  assign data_checked = 1'b1;
`endif

  always_comb begin
    if (cycle >= 3'd4) begin
      assert (mutant_valid == original_valid);
      assert (mutant_aligned == original_aligned);
      assert (mutant_loss == original_loss);
`ifndef CONTROL_ONLY
      assert (!data_checked || mutant_block0 == original_block0);
      assert (!data_checked || mutant_block1 == original_block1);
      assert (!data_checked || mutant_time == original_time);
`endif
    end
  end

`ifdef UPSTREAM
  // Hold the lane inputs to what the virtual lanes are proved to give
  logic [5:0]        gap [VLANES];
  logic [VLANES-1:0] valid_locked;
  logic [VLANES-1:0] marker_valid;
  logic [VLANES-1:0] marker_spaced;
  logic [VLANES-1:0] lock_held;

  for (genvar v = 0; v < VLANES; v++) begin : g_monitor
    marker_monitor u_monitor (
      .clk           (clk),
      .enable        (cycle != 3'd0),
      .vl_valid      (vl_valid[v]),
      .vl_am         (vl_am[v]),
      .am_lock       (vl_am_lock[v]),
      .gap           (gap[v]),
      .valid_locked  (valid_locked[v]),
      .marker_valid  (marker_valid[v]),
      .marker_spaced (marker_spaced[v]),
      .lock_held     (lock_held[v])
    );
  end

  always_comb begin
    if (cycle != 3'd0) begin
      assume (&valid_locked);
      assume (&marker_valid);
      assume (&marker_spaced);
      assume (&lock_held);
    end
  end
`endif

`ifdef HELPERS
  // Track the launch that only the mutant makes
  logic extra;
  logic extra_marker;
  logic after1 = 1'b0;
  logic after2 = 1'b0;
  logic after3 = 1'b0;
  logic after4 = 1'b0;
  logic marker1 = 1'b0;
  logic marker2 = 1'b0;

  assign extra = (`ORIGINAL.u_control.state == READ) & `ORIGINAL.u_control.broken
               & `ORIGINAL.u_control.row_present & (`ORIGINAL.u_control.hold_off == 2'd0)
               & ((`ORIGINAL.u_control.all_marker & (&`ORIGINAL.u_control.fetch_idle))
                  | (~`ORIGINAL.u_control.any_marker & (&`ORIGINAL.u_control.fetch_room)));
  assign extra_marker = extra & `ORIGINAL.u_control.all_marker;

  always_ff @(posedge clk) begin
    after1 <= extra & ~rst;
    after2 <= after1 & ~rst;
    after3 <= after2 & ~rst;
    after4 <= after3 & ~rst;
    marker1 <= extra_marker & ~rst;
    marker2 <= marker1 & ~rst;
  end

  // Control differences of the extra launch
  always_comb begin
    assert (`SAME(u_control.locked));
    assert (`SAME(u_control.merge_count));
`ifndef CONTROL_ONLY
    assert (`SAME(u_control.ref_select));
`endif
    assert (`SAME(u_control.loss));
    assert (`SAME(u_control.start));
`ifndef CONTROL_ONLY
    assert (`SAME(u_control.group_select));
    assert (`SAME(u_control.merged_select));
    assert (`SAME(u_control.group_time[0]) && `SAME(u_control.group_time[1]));
    assert (`SAME(u_control.group_id[0]) && `SAME(u_control.group_id[1]));
`endif
    assert (`SAME(u_control.lane_id) || (after4 && `ORIGINAL.u_control.state == WAIT && !`ORIGINAL.u_control.locked));
    assert (`SAME(u_control.launch) || (after1 && !`ORIGINAL.u_control.launch));
    assert (`SAME(u_control.launch_data) || (after1 && !`ORIGINAL.u_control.launch_data));
    assert (!after1 || (`MUTANT.u_control.launch && (`MUTANT.u_control.launch_data == !marker1)));
    assert (`SAME(u_control.hold_off)
            || (after1 && `MUTANT.u_control.hold_off == 2'd2 && `ORIGINAL.u_control.hold_off == 2'd0)
            || (after2 && `MUTANT.u_control.hold_off == 2'd1 && `ORIGINAL.u_control.hold_off == 2'd0));
    assert (`SAME(u_control.state)
            || (after3 && `ORIGINAL.u_control.state == WAIT && `MUTANT.u_control.state == ARM));
    assert (!after1 || `ORIGINAL.u_control.state == WAIT);
    assert (!`ORIGINAL.u_control.launch || `ORIGINAL.u_control.hold_off == 2'd2);
    assert (!`ORIGINAL.u_control.launch_data || `ORIGINAL.u_control.launch);
    assert (!after2 || `ORIGINAL.u_control.state != READ);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_same
    // Ring control
    always_comb begin
      assert (`SAME(g_lane[lane].u_write.overrun)
              || (after2 && marker2 && !`MUTANT.g_lane[lane].u_write.overrun));
      assert (`SAME(g_lane[lane].u_write.write_last));
      assert (`SAME(g_lane[lane].u_write.sram_write));
      assert (`SAME(g_lane[lane].u_write.write_vl));
      assert (`SAME(g_lane[lane].u_write.write_capture));
      assert (`SAME(g_lane[lane].u_write.best_valid));
      assert (`SAME(g_lane[lane].u_write.hold_valid));
      assert (`SAME(g_lane[lane].u_write.hold_capture));
      assert (`SAME(g_lane[lane].u_write.marker_written));
      assert (`SAME(g_lane[lane].u_write.tracking));
      assert (`SAME(g_lane[lane].u_write.row_ready));
      assert (`SAME(g_lane[lane].u_write.fetch_idle));
      assert (`SAME(g_lane[lane].u_write.fetch_room));
      assert (`SAME(g_lane[lane].u_fetch.sram_read));
      assert (`SAME(g_lane[lane].u_fetch.stage1_vl));
      assert (`SAME(g_lane[lane].u_fetch.stage2_vl));
      assert (`SAME(g_lane[lane].u_fetch.stage3_vl));
      assert (`SAME(g_lane[lane].u_fetch.fetching));
      assert (`SAME(g_lane[lane].u_fetch.head_valid));
`ifndef CONTROL_ONLY
      assert (`SAME(g_lane[lane].u_write.best_time));
      assert (`SAME(g_lane[lane].u_write.best_id));
      assert (`SAME(g_lane[lane].u_write.best_vl));
`endif
    end

`ifndef CONTROL_ONLY
    // Ring contents and read path
    for (genvar row = 0; row < 128; row++) begin : g_row_same
      always_comb begin
        assert (`SAME(g_lane[lane].u_ring.u_macro.memory[row]));
      end
    end

    always_comb begin
      assert (`SAME(g_lane[lane].u_ring.u_macro.rdata_out));
      assert (`SAME(g_lane[lane].u_write.sram_write_address));
      assert (`SAME(g_lane[lane].u_fetch.sram_read_address));
      assert (`SAME(g_lane[lane].u_fetch.stage1_sync));
      assert (`SAME(g_lane[lane].u_fetch.stage2_sync));
      assert (`SAME(g_lane[lane].u_fetch.stage3_sync));
      assert (`SAME(g_lane[lane].u_fetch.read_data));
      assert (`SAME(g_lane[lane].u_fetch.candidate0));
      assert (`SAME(g_lane[lane].u_fetch.candidate1));
    end

    for (genvar v = 0; v < 5; v++) begin : g_head_same
      always_comb begin
        assert (`SAME(g_lane[lane].u_fetch.g_head[v].head_block));
        assert (`SAME(g_lane[lane].u_fetch.g_head[v].u_head_gate.u_icg.enable));
      end
    end
`endif

    for (genvar v = 0; v < 5; v++) begin : g_hold_same
      always_comb begin
`ifndef CONTROL_ONLY
        assert (`SAME(g_lane[lane].u_write.g_vl[v].held_time));
        assert (`SAME(g_lane[lane].u_write.g_vl[v].u_hold_gate.u_icg.enable));
        assert (`SAME(g_lane[lane].u_write.g_vl[v].held_payload));
`endif
      end
`ifndef CONTROL_ONLY
      for (genvar entry = 0; entry < 25; entry++) begin : g_sync_same
        always_comb begin
          assert (`SAME(g_lane[lane].u_write.g_vl[v].sync_ring[entry]));
        end
      end
`endif
    end

    for (genvar v = 0; v < 5; v++) begin : g_vl_same
      logic       marker_differs;
      logic       row_differs;
      logic       tracking;
      logic [4:0] stored;
      logic [4:0] occupied;
      logic [5:0] distance;
      logic [6:0] sum;
      logic [4:0] position;

      assign marker_differs = !`SAME(g_lane[lane].u_write.marker_pending[v]);
      assign row_differs = !`SAME(g_lane[lane].u_write.row_marker[v]);
      assign tracking = `ORIGINAL.g_lane[lane].u_write.tracking[v];
      assign stored = `ORIGINAL.g_lane[lane].u_write.stored[v];
      assign occupied = `ORIGINAL.g_lane[lane].u_write.g_vl[v].occupied;

      always_comb begin
        assert (`SAME(g_lane[lane].u_write.accept_index[v]));
        assert (`SAME(g_lane[lane].u_write.read_index[v]));
        assert (`SAME(g_lane[lane].u_write.fetch_index[v]));
        assert (`SAME(g_lane[lane].u_write.stored[v]));
        assert (`SAME(g_lane[lane].u_write.pending[v]));
        assert (`SAME(g_lane[lane].u_write.marker_index[v]));
        assert (!marker_differs || (!tracking && !`MUTANT.g_lane[lane].u_write.marker_pending[v]
                                    && (`ORIGINAL.u_control.state == WAIT || `ORIGINAL.u_control.state == ARM)));
        assert (!row_differs || `ORIGINAL.u_control.state == WAIT || `ORIGINAL.u_control.state == ARM);
      end

      // Ring bookkeeping of the original
      assign position = 5'((7'(`ORIGINAL.g_lane[lane].u_write.read_index[v]) + 7'(stored)) % 7'd25);
      assign distance = 6'((6'd25 + 6'(`ORIGINAL.g_lane[lane].u_write.marker_index[v])
                            - 6'(`ORIGINAL.g_lane[lane].u_write.read_index[v])) % 6'd25);
      assign sum = 7'(distance) + 7'd1 + 7'(g_monitor[lane*5 + v].u_monitor.gap);

      always_comb begin
        assert (`ORIGINAL.g_lane[lane].u_write.pending[v] <= 2'd2);
        assert (!`ORIGINAL.u_control.launch_data || `ORIGINAL.g_lane[lane].u_write.pending[v] <= 2'd1);
        assert (!`ORIGINAL.u_control.launch || !tracking || stored != 5'd0);
        assert (`ORIGINAL.g_lane[lane].u_write.read_index[v] <= 5'd24);
        assert (`ORIGINAL.g_lane[lane].u_write.accept_index[v] <= 5'd24);
        assert (`ORIGINAL.g_lane[lane].u_write.fetch_index[v] <= 5'd24);
        assert (`ORIGINAL.g_lane[lane].u_write.marker_index[v] <= 5'd24);
        assert (!`ORIGINAL.g_lane[lane].u_write.hold_capture[v] || tracking || `ORIGINAL.u_control.state == WAIT);
        assert (!`ORIGINAL.g_lane[lane].u_write.marker_written[v] || tracking);
        if (tracking && `ORIGINAL.u_control.state != WAIT) begin
          assert (position == `ORIGINAL.g_lane[lane].u_write.accept_index[v]);
          assert (occupied <= 5'd25 || (occupied == 5'd26 && `ORIGINAL.g_lane[lane].u_write.overrun));
        end
        if (tracking && `ORIGINAL.u_control.state != WAIT && `ORIGINAL.u_control.locked
            && `ORIGINAL.g_lane[lane].u_write.marker_pending[v]) begin
          assert (sum <= 7'(stored));
          assert (sum % 7'd25 == 7'(stored) % 7'd25);
        end
        if (`ORIGINAL.u_control.state == READ && `ORIGINAL.u_control.locked
            && `ORIGINAL.g_lane[lane].u_write.row_marker[v]) begin
          assert (g_monitor[lane*5 + v].u_monitor.gap <= 6'd27);
        end
        if (after1 && marker1) begin
          assert (g_monitor[lane*5 + v].u_monitor.gap <= 6'd28 || !`ORIGINAL.u_control.locked);
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_written
    always_comb begin
      if (`ORIGINAL.u_control.state == MERGE || `ORIGINAL.u_control.state == READ) begin
        assert (&`ORIGINAL.g_lane[lane].u_write.marker_written);
      end
    end
  end

  // Pair output control
  always_comb begin
    assert (`SAME(u_time.row_valid));
    assert (`SAME(u_output.pair));
    assert (`SAME(u_output.need0));
    assert (`SAME(u_output.need1));
    assert (`SAME(u_output.select0));
    assert (`SAME(u_output.select1));
    assert (`SAME(u_output.write_slot));
    assert (`SAME(u_output.issue_slot));
    assert (`SAME(u_output.rows_waiting));
    assert (`SAME(u_output.sent));
    assert (`SAME(u_output.valid1) && `SAME(u_output.valid2) && `SAME(u_output.valid3));
    assert (`SAME(u_output.reading1) && `SAME(u_output.reading2) && `SAME(u_output.reading3));
    assert (`SAME(u_output.lost1) && `SAME(u_output.lost2) && `SAME(u_output.lost3));
    assert (`SAME(u_output.error1) && `SAME(u_output.error2) && `SAME(u_output.error3));
    assert (`SAME(u_output.slot1) && `SAME(u_output.slot2) && `SAME(u_output.slot3));
    assert (`SAME(u_output.pair1) && `SAME(u_output.pair2) && `SAME(u_output.pair3));
    assert (`SAME(u_output.ds_valid) && `SAME(u_output.aligned) && `SAME(u_output.align_loss));
  end

`ifndef CONTROL_ONLY
  // Pair data path
  always_comb begin
    assert (`SAME(u_time.snapshot_time) && `SAME(u_time.snapshot_count));
    assert (`SAME(u_time.delay) && `SAME(u_time.last_time));
    assert (`SAME(u_output.queue[0]) && `SAME(u_output.queue[1]) && `SAME(u_output.queue[2]));
    assert (`SAME(u_output.block0) && `SAME(u_output.block1));
    assert (`SAME(u_output.u_descrambler.history));
    assert (`SAME(u_output.ds_block0) && `SAME(u_output.ds_block1) && `SAME(u_output.ds_time));
  end
`endif
`endif

endmodule
