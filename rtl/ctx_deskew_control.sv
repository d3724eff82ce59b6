// Deskew alignment control

module ctx_deskew_control
  import ctx_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // Virtual lane status
  input  logic [VLANES-1:0]     vl_am_lock,
  input  logic [VLANES*5-1:0]   vl_lane_id,

  // Ring status from the four lanes
  input  logic [VLANES-1:0]     marker_written,
  input  logic [VLANES-1:0]     row_ready,
  input  logic [VLANES-1:0]     row_marker,
  input  logic [VLANES-1:0]     fetch_idle,
  input  logic [VLANES-1:0]     fetch_room,
  input  logic [LANES-1:0]      overrun,

  // Latest marker of each lane
  input  logic [LANES-1:0]      best_valid,
  input  logic [LANES*32-1:0]   best_time,
  input  logic [LANES*5-1:0]    best_id,
  input  logic [LANES*5-1:0]    best_vl,

  // Alignment
  output logic                  idle,
  output logic                  arming,
  output logic                  reading,
  output logic                  start,
  output logic                  loss,
  output logic [VLANES*5-1:0]   lane_id,
  output logic [VLANES-1:0]     ref_select,

  // Row launch
  output logic                  launch,
  output logic                  launch_data
);

  typedef enum logic [1:0] {
    WAIT,
    ARM,
    MERGE,
    READ
  } state_t;

  state_t state;

  // Register the locks
  logic locked;

  always_ff @(posedge clk) begin
    if (rst) begin
      locked <= 1'b0;
    end else begin
      locked <= &vl_am_lock;
    end
  end

  // Check that the ids cover every PCS lane
  logic [VLANES-1:0] covered;
  logic              lanes_ready;

  always_comb begin
    covered = '0;
    for (int v = 0; v < VLANES; v++) begin
      for (int p = 0; p < VLANES; p++) begin
        covered[p] = covered[p] | (lane_id[v*5 +: 5] == 5'(p));
      end
    end
  end

  assign lanes_ready = locked & (&covered);

  // Follow the lane ids until arming freezes them
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_id <= '0;
    end else if ((state == WAIT) & ~lanes_ready) begin
      lane_id <= vl_lane_id;
    end
  end

  // Pick the later of two markers
  function automatic logic later(input logic [31:0] time_a, input logic [4:0] id_a,
                                 input logic [31:0] time_b, input logic [4:0] id_b);
    logic [31:0] difference;
    difference = time_a - time_b;
    return (~difference[31] & (difference != 32'd0)) | ((difference == 32'd0) & (id_a < id_b));
  endfunction

  // Merge the four lanes in two steps
  logic [31:0] group_time [2];
  logic [4:0]  group_id [2];
  logic [LANES*5-1:0] group_select;
  logic [VLANES-1:0]  merged_select;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (later(best_time[(2*k+1)*32 +: 32], best_id[(2*k+1)*5 +: 5],
                best_time[(2*k)*32 +: 32], best_id[(2*k)*5 +: 5])) begin
        group_time[k] <= best_time[(2*k+1)*32 +: 32];
        group_id[k] <= best_id[(2*k+1)*5 +: 5];
        group_select[(2*k)*5 +: 10] <= {best_vl[(2*k+1)*5 +: 5], 5'd0};
      end else begin
        group_time[k] <= best_time[(2*k)*32 +: 32];
        group_id[k] <= best_id[(2*k)*5 +: 5];
        group_select[(2*k)*5 +: 10] <= {5'd0, best_vl[(2*k)*5 +: 5]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (later(group_time[1], group_id[1], group_time[0], group_id[0])) begin
      merged_select <= {group_select[19:10], 10'd0};
    end else begin
      merged_select <= {10'd0, group_select[9:0]};
    end
  end

  // Space the launches so that the ring status has caught up
  logic       broken;
  logic [1:0] hold_off;
  logic       row_present;
  logic       all_marker;
  logic       any_marker;
  logic       decide;
  logic       mixed;
  logic       take_marker;
  logic       take_data;

  assign broken = ~locked | (|overrun);
  assign row_present = &row_ready;
  assign all_marker = &row_marker;
  assign any_marker = |row_marker;
  assign decide = (state == READ) & ~broken & row_present & (hold_off == 2'd0);
  assign mixed = decide & any_marker & ~all_marker;
  assign take_marker = decide & all_marker & (&fetch_idle);
  assign take_data = decide & ~any_marker & (&fetch_room);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_off <= 2'd0;
      launch <= 1'b0;
      launch_data <= 1'b0;
    end else begin
      if (take_marker | take_data) begin
        hold_off <= 2'd2;
      end else if (hold_off != 2'd0) begin
        hold_off <= hold_off - 2'd1;
      end
      launch <= take_marker | take_data;
      launch_data <= take_data;
    end
  end

  // Alignment state
  logic [1:0] merge_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT;
      merge_count <= 2'd0;
      ref_select <= '0;
      loss <= 1'b0;
      start <= 1'b0;
    end else begin
      loss <= 1'b0;
      start <= 1'b0;
      case (state)
        WAIT: begin
          ref_select <= '0;
          if (lanes_ready) begin
            state <= ARM;
          end
        end
        ARM: begin
          merge_count <= 2'd0;
          if (broken) begin
            state <= WAIT;
          end else if ((&marker_written) & (&best_valid)) begin
            state <= MERGE;
          end
        end
        MERGE: begin
          merge_count <= merge_count + 2'd1;
          if (broken) begin
            state <= WAIT;
          end else if (merge_count == 2'd3) begin
            state <= READ;
            ref_select <= merged_select;
            start <= 1'b1;
          end
        end
        READ: begin
          if (broken | mixed) begin
            state <= WAIT;
            loss <= 1'b1;
          end
        end
        default: begin
          state <= WAIT;
        end
      endcase
    end
  end

  assign idle = state == WAIT;
  assign arming = state == ARM;
  assign reading = state == READ;

endmodule
