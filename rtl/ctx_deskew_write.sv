// Deskew ring writer

module ctx_deskew_write
  import ctx_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,

  // Virtual lanes of this lane
  input  logic [4:0]      vl_valid,
  input  logic [5*66-1:0] vl_block,
  input  logic [4:0]      vl_am,
  input  logic [5*64-1:0] vl_time,

  // Alignment control
  input  logic            idle,
  input  logic            arming,
  input  logic [5*5-1:0]  lane_id,
  input  logic            launch,
  input  logic            launch_data,
  input  logic [4:0]      ref_select,

  // Ring status
  output logic [4:0]      marker_written,
  output logic [4:0]      row_ready,
  output logic [4:0]      row_marker,
  output logic [4:0]      fetch_idle,
  output logic [4:0]      fetch_room,
  output logic            overrun,

  // Latest marker of this lane
  output logic            best_valid,
  output logic [31:0]     best_time,
  output logic [4:0]      best_id,
  output logic [4:0]      best_vl,

  // Reference lane
  output logic [63:0]     ref_time,
  output logic [4:0]      ref_count,

  // Fetch side
  input  logic [4:0]      fetch_grant,
  output logic [4:0]      fetch_pending,
  output logic [5*7-1:0]  fetch_address,
  output logic [5*2-1:0]  fetch_sync,

  // Register file write port
  output logic            sram_write,
  output logic [6:0]      sram_write_address,
  output logic [63:0]     sram_write_data
);

  localparam int RING = 25;
  localparam logic [4:0] RING_LAST = 5'(RING - 1);

  // Ring state of each virtual lane
  logic [4:0]  accept_index [5];
  logic [4:0]  read_index [5];
  logic [4:0]  fetch_index [5];
  logic [4:0]  stored [5];
  logic [1:0]  pending [5];
  logic [4:0]  marker_index [5];
  logic [4:0]  marker_pending;
  logic [4:0]  tracking;
  logic [4:0]  capture;
  logic [4:0]  is_marker;
  logic [4:0]  inflight;
  logic [4:0]  ring_full;

  // Holding registers
  logic [4:0]  hold_valid;
  logic [4:0]  hold_capture;
  logic [63:0] hold_payload [5];
  logic [4:0]  hold_index [5];
  logic [63:0] last_time [5];

  // Writer
  logic [4:0]  write_grant;
  logic [4:0]  write_vl;
  logic [4:0]  write_last;

  for (genvar v = 0; v < 5; v++) begin : g_vl
    logic        hold_clk;
    logic [63:0] held_payload;
    logic [63:0] held_time;
    logic [1:0]  sync_ring [RING];
    logic [4:0]  accept_next;
    logic [4:0]  read_next;
    logic [4:0]  fetch_next;
    logic [4:0]  occupied;
    logic        freed;

    assign capture[v] = arming & ~tracking[v] & vl_valid[v] & vl_am[v];
    assign is_marker[v] = marker_pending[v] & (marker_index[v] == read_index[v]);
    assign inflight[v] = hold_valid[v] | (sram_write & write_vl[v]);

    // Launched rows keep their entries until fetched
    assign occupied = stored[v] + 5'(pending[v]);
    assign freed = (launch & ~launch_data) | fetch_grant[v];
    assign ring_full[v] = tracking[v] & vl_valid[v] & (occupied == 5'(RING)) & ~freed;

    assign accept_next = (accept_index[v] == RING_LAST) ? 5'd0 : accept_index[v] + 5'd1;
    assign read_next = (read_index[v] == RING_LAST) ? 5'd0 : read_index[v] + 5'd1;
    assign fetch_next = (fetch_index[v] == RING_LAST) ? 5'd0 : fetch_index[v] + 5'd1;

    // Gate the holding bank on arrival
    ctx_clock_gate u_hold_gate (
      .clk     (clk),
      .en      (vl_valid[v]),
      .test_en (test_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_payload <= vl_block[v*66+2 +: 64];
      held_time <= vl_time[v*64 +: 64];
    end

    assign hold_payload[v] = held_payload;
    assign last_time[v] = held_time;

    // The held block went to the entry before the accept pointer
    assign hold_index[v] = (accept_index[v] == 5'd0) ? RING_LAST : accept_index[v] - 5'd1;

    // Store sync headers beside the ring
    always_ff @(posedge clk) begin
      if (vl_valid[v]) begin
        sync_ring[accept_index[v]] <= vl_block[v*66 +: 2];
      end
    end

    always_comb begin
      fetch_sync[v*2 +: 2] = 2'd0;
      for (int entry = 0; entry < RING; entry++) begin
        if (fetch_index[v] == 5'(entry)) begin
          fetch_sync[v*2 +: 2] = sync_ring[entry];
        end
      end
    end

    assign fetch_address[v*7 +: 7] = 7'(v * RING) + 7'(fetch_index[v]);
    assign fetch_pending[v] = pending[v] != 2'd0;

    // Hold one block until the writer takes it
    always_ff @(posedge clk) begin
      if (rst) begin
        hold_valid[v] <= 1'b0;
      end else if (vl_valid[v]) begin
        hold_valid[v] <= 1'b1;
      end else if (write_grant[v]) begin
        hold_valid[v] <= 1'b0;
      end
    end

    // Forget a captured marker when arming starts over
    always_ff @(posedge clk) begin
      if (rst | idle) begin
        hold_capture[v] <= 1'b0;
      end else if (vl_valid[v]) begin
        hold_capture[v] <= capture[v];
      end else if (write_grant[v]) begin
        hold_capture[v] <= 1'b0;
      end
    end

    // Track the last marker position
    always_ff @(posedge clk) begin
      if (rst) begin
        marker_pending[v] <= 1'b0;
        marker_index[v] <= 5'd0;
      end else if (vl_valid[v] & vl_am[v]) begin
        marker_pending[v] <= 1'b1;
        marker_index[v] <= accept_index[v];
      end else if (launch & is_marker[v]) begin
        marker_pending[v] <= 1'b0;
      end
    end

    // Advance the ring pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        accept_index[v] <= 5'd0;
        tracking[v] <= 1'b0;
        stored[v] <= 5'd0;
        read_index[v] <= 5'd0;
        fetch_index[v] <= 5'd0;
        pending[v] <= 2'd0;
      end else begin
        if (vl_valid[v]) begin
          accept_index[v] <= accept_next;
        end

        if (idle) begin
          tracking[v] <= 1'b0;
          stored[v] <= 5'd0;
          pending[v] <= 2'd0;
        end else if (capture[v]) begin
          tracking[v] <= 1'b1;
          stored[v] <= 5'd1;
          read_index[v] <= accept_index[v];
          fetch_index[v] <= accept_index[v];
          pending[v] <= 2'd0;
        end else if (tracking[v]) begin
          stored[v] <= stored[v] + 5'(vl_valid[v]) - 5'(launch);

          if (launch) begin
            read_index[v] <= read_next;
          end

          // Marker rows are never fetched
          if ((launch & ~launch_data) | fetch_grant[v]) begin
            fetch_index[v] <= fetch_next;
          end

          pending[v] <= pending[v] + 2'(launch & launch_data) - 2'(fetch_grant[v]);
        end
      end
    end

    // Report the marker once it is in the ring
    always_ff @(posedge clk) begin
      if (rst | idle) begin
        marker_written[v] <= 1'b0;
      end else if (write_grant[v] & hold_capture[v]) begin
        marker_written[v] <= 1'b1;
      end
    end

    // Register the ring status
    always_ff @(posedge clk) begin
      if (rst) begin
        row_ready[v] <= 1'b0;
        row_marker[v] <= 1'b0;
        fetch_idle[v] <= 1'b1;
        fetch_room[v] <= 1'b1;
      end else begin
        row_ready[v] <= tracking[v] & ((stored[v] > 5'd1) | ((stored[v] == 5'd1) & ~inflight[v]));
        row_marker[v] <= is_marker[v];
        fetch_idle[v] <= pending[v] == 2'd0;
        fetch_room[v] <= pending[v] != 2'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      overrun <= 1'b0;
    end else begin
      overrun <= |ring_full;
    end
  end

  // Pick the next holding register round robin
  logic [4:0] after_last;
  logic [4:0] request_high;
  logic [4:0] grant_high;
  logic [4:0] grant_low;

  assign after_last = ~((write_last << 1) - 5'd1) & ~write_last;
  assign request_high = hold_valid & after_last;
  assign grant_high = request_high & ~(request_high - 5'd1);
  assign grant_low = hold_valid & ~(hold_valid - 5'd1);
  assign write_grant = (request_high != 5'd0) ? grant_high : grant_low;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_last <= 5'b10000;
    end else if (write_grant != 5'd0) begin
      write_last <= write_grant;
    end
  end

  // Register the write port
  logic [6:0] grant_address;
  logic       write_capture;

  always_comb begin
    grant_address = 7'd0;
    for (int v = 0; v < 5; v++) begin
      if (write_grant[v]) begin
        grant_address |= 7'(v * RING) + 7'(hold_index[v]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_write <= 1'b0;
      write_vl <= 5'd0;
      write_capture <= 1'b0;
    end else begin
      sram_write <= write_grant != 5'd0;
      write_vl <= write_grant;
      write_capture <= |(write_grant & hold_capture) & ~idle;
    end
  end

  always_ff @(posedge clk) begin
    sram_write_address <= grant_address;
  end

  // The lane's next block arrives eight or more cycles later, so the held data is still there
  logic [31:0] marker_time;
  logic [4:0]  marker_id;

  always_comb begin
    sram_write_data = 64'd0;
    marker_time = 32'd0;
    marker_id = 5'd0;
    for (int v = 0; v < 5; v++) begin
      if (write_vl[v]) begin
        sram_write_data |= hold_payload[v];
        marker_time |= last_time[v][31:0];
        marker_id |= lane_id[v*5 +: 5];
      end
    end
  end

  // Keep the latest marker of the lane
  logic        marker_valid;
  logic [31:0] time_difference;
  logic        marker_later;

  assign marker_valid = sram_write & write_capture;

  // Marker times lie within one ring of each other, so 32 bits compare them
  assign time_difference = marker_time - best_time;
  assign marker_later = ~best_valid
                      | (~time_difference[31] & (time_difference != 32'd0))
                      | ((time_difference == 32'd0) & (marker_id < best_id));

  always_ff @(posedge clk) begin
    if (rst | idle) begin
      best_valid <= 1'b0;
    end else if (marker_valid) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_valid & marker_later) begin
      best_time <= marker_time;
      best_id <= marker_id;
      best_vl <= write_vl;
    end
  end

  // Select the reference lane
  always_comb begin
    ref_time = 64'd0;
    ref_count = 5'd0;
    for (int v = 0; v < 5; v++) begin
      if (ref_select[v]) begin
        ref_time |= last_time[v];
        ref_count |= stored[v];
      end
    end
  end

endmodule
