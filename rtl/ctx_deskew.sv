// Deskew and reorder

module ctx_deskew
  import ctx_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_en,

  // Virtual lanes
  input  logic [VLANES-1:0]    vl_valid,
  input  logic [VLANES*66-1:0] vl_block,
  input  logic [VLANES-1:0]    vl_am,
  input  logic [VLANES*64-1:0] vl_time,
  input  logic [VLANES*5-1:0]  vl_lane_id,
  input  logic [VLANES-1:0]    vl_am_lock,

  // Pair stream in PCS lane order
  output logic                 ds_valid,
  output logic [65:0]          ds_block0,
  output logic [65:0]          ds_block1,
  output logic [63:0]          ds_time,
  output logic                 aligned,
  output logic                 align_loss
);

  // Control
  logic                 idle;
  logic                 arming;
  logic                 reading;
  logic                 start;
  logic                 loss;
  logic [VLANES*5-1:0]  lane_id;
  logic [VLANES-1:0]    ref_select;
  logic                 launch;
  logic                 launch_data;

  // Ring status
  logic [VLANES-1:0]    marker_written;
  logic [VLANES-1:0]    row_ready;
  logic [VLANES-1:0]    row_marker;
  logic [VLANES-1:0]    fetch_idle;
  logic [VLANES-1:0]    fetch_room;
  logic [LANES-1:0]     overrun;
  logic [LANES-1:0]     best_valid;
  logic [LANES*32-1:0]  best_time;
  logic [LANES*5-1:0]   best_id;
  logic [LANES*5-1:0]   best_vl;
  logic [LANES*64-1:0]  ref_time;
  logic [LANES*5-1:0]   ref_count;

  // Heads and pair selection
  logic [VLANES-1:0]    head_valid;
  logic [VLANES-1:0]    consume;
  logic [VLANES-1:0]    select0;
  logic [VLANES-1:0]    select1;
  logic [LANES*66-1:0]  candidate0;
  logic [LANES*66-1:0]  candidate1;

  // Row times
  logic                 row_valid;
  logic [63:0]          row_time;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0]  fetch_grant;
    logic [4:0]  fetch_pending;
    logic [34:0] fetch_address;
    logic [9:0]  fetch_sync;
    logic        sram_write;
    logic [6:0]  sram_write_address;
    logic [63:0] sram_write_data;
    logic        sram_read;
    logic [6:0]  sram_read_address;
    logic [63:0] sram_read_data;

    ctx_deskew_write u_write (
      .clk                (clk),
      .rst                (rst),
      .test_en            (test_en),
      .vl_valid           (vl_valid[lane*5 +: 5]),
      .vl_block           (vl_block[lane*5*66 +: 5*66]),
      .vl_am              (vl_am[lane*5 +: 5]),
      .vl_time            (vl_time[lane*5*64 +: 5*64]),
      .idle               (idle),
      .arming             (arming),
      .lane_id            (lane_id[lane*25 +: 25]),
      .launch             (launch),
      .launch_data        (launch_data),
      .ref_select         (ref_select[lane*5 +: 5]),
      .marker_written     (marker_written[lane*5 +: 5]),
      .row_ready          (row_ready[lane*5 +: 5]),
      .row_marker         (row_marker[lane*5 +: 5]),
      .fetch_idle         (fetch_idle[lane*5 +: 5]),
      .fetch_room         (fetch_room[lane*5 +: 5]),
      .overrun            (overrun[lane]),
      .best_valid         (best_valid[lane]),
      .best_time          (best_time[lane*32 +: 32]),
      .best_id            (best_id[lane*5 +: 5]),
      .best_vl            (best_vl[lane*5 +: 5]),
      .ref_time           (ref_time[lane*64 +: 64]),
      .ref_count          (ref_count[lane*5 +: 5]),
      .fetch_grant        (fetch_grant),
      .fetch_pending      (fetch_pending),
      .fetch_address      (fetch_address),
      .fetch_sync         (fetch_sync),
      .sram_write         (sram_write),
      .sram_write_address (sram_write_address),
      .sram_write_data    (sram_write_data)
    );

    ctx_regfile_128x64 u_ring (
      .clk           (clk),
      .write_enable  (sram_write),
      .write_address (sram_write_address),
      .write_data    (sram_write_data),
      .read_enable   (sram_read),
      .read_address  (sram_read_address),
      .read_data     (sram_read_data)
    );

    ctx_deskew_fetch u_fetch (
      .clk               (clk),
      .rst               (rst),
      .test_en           (test_en),
      .idle              (idle),
      .fetch_pending     (fetch_pending),
      .fetch_address     (fetch_address),
      .fetch_sync        (fetch_sync),
      .fetch_grant       (fetch_grant),
      .sram_read         (sram_read),
      .sram_read_address (sram_read_address),
      .sram_read_data    (sram_read_data),
      .head_valid        (head_valid[lane*5 +: 5]),
      .consume           (consume[lane*5 +: 5]),
      .select0           (select0[lane*5 +: 5]),
      .select1           (select1[lane*5 +: 5]),
      .candidate0        (candidate0[lane*66 +: 66]),
      .candidate1        (candidate1[lane*66 +: 66])
    );
  end

  ctx_deskew_control u_control (
    .clk            (clk),
    .rst            (rst),
    .vl_am_lock     (vl_am_lock),
    .vl_lane_id     (vl_lane_id),
    .marker_written (marker_written),
    .row_ready      (row_ready),
    .row_marker     (row_marker),
    .fetch_idle     (fetch_idle),
    .fetch_room     (fetch_room),
    .overrun        (overrun),
    .best_valid     (best_valid),
    .best_time      (best_time),
    .best_id        (best_id),
    .best_vl        (best_vl),
    .idle           (idle),
    .arming         (arming),
    .reading        (reading),
    .start          (start),
    .loss           (loss),
    .lane_id        (lane_id),
    .ref_select     (ref_select),
    .launch         (launch),
    .launch_data    (launch_data)
  );

  ctx_deskew_time u_time (
    .clk         (clk),
    .rst         (rst),
    .idle        (idle),
    .launch_data (launch_data),
    .ref_time    (ref_time),
    .ref_count   (ref_count),
    .row_valid   (row_valid),
    .row_time    (row_time)
  );

  ctx_deskew_output u_output (
    .clk        (clk),
    .rst        (rst),
    .reading    (reading),
    .start      (start),
    .loss       (loss),
    .lane_id    (lane_id),
    .row_valid  (row_valid),
    .row_time   (row_time),
    .head_valid (head_valid),
    .consume    (consume),
    .select0    (select0),
    .select1    (select1),
    .candidate0 (candidate0),
    .candidate1 (candidate1),
    .ds_valid   (ds_valid),
    .ds_block0  (ds_block0),
    .ds_block1  (ds_block1),
    .ds_time    (ds_time),
    .aligned    (aligned),
    .align_loss (align_loss)
  );

endmodule
