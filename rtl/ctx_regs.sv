// Registers and counters

module ctx_regs
  import ctx_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                reg_req,
  input  logic                reg_we,
  input  logic [11:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic                reg_ack,
  output logic                reg_err,
  output logic [31:0]         reg_rdata,
  output logic [15:0]         am_period,
  output logic                edit_enable,
  input  logic [LANES-1:0]    lane_down,
  input  logic [LANES-1:0]    eb_error,
  input  logic [VLANES-1:0]   vl_block_lock,
  input  logic [VLANES-1:0]   vl_am_lock,
  input  logic [VLANES*5-1:0] vl_lane_id,
  input  logic [VLANES-1:0]   vl_bip_error,
  input  logic                aligned,
  input  logic                align_loss,
  input  logic                frame_done,
  input  logic                fcs_error,
  input  logic                ptp_edited,
  input  logic                overflow
);

  localparam logic [31:0] ID = 32'h4354_5801;
  localparam logic [15:0] AM_PERIOD_LEAST = 16'd64;

  // Word addresses
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_SCRATCH = 10'h001;
  localparam logic [9:0] WORD_CONTROL = 10'h002;
  localparam logic [9:0] WORD_AM_PERIOD = 10'h003;
  localparam logic [9:0] WORD_STATUS = 10'h004;
  localparam logic [9:0] WORD_BLOCK_LOCK = 10'h005;
  localparam logic [9:0] WORD_AM_LOCK = 10'h006;
  localparam logic [9:0] WORD_FIRST_COUNTER = 10'h008;
  localparam logic [9:0] WORD_FIRST_BIP = 10'h010;
  localparam logic [9:0] WORD_FIRST_VL_STATUS = 10'h028;

  // Counter numbers
  localparam int FRAMES = 0;
  localparam int FCS_ERRORS = 1;
  localparam int PTP_EDITS = 2;
  localparam int OVERFLOWS = 3;
  localparam int LANE_DOWNS = 4;
  localparam int ALIGN_LOSSES = 5;
  localparam int EB_ERRORS = 6;
  localparam int COUNTERS = 7;

  // Decode the request
  logic [9:0] word;
  logic       word_aligned;
  logic       counter_word;
  logic       bip_word;
  logic       vl_status_word;
  logic [2:0] counter_index;
  logic [4:0] bip_index;
  logic [4:0] vl_index;

  assign word = reg_addr[11:2];
  assign word_aligned = reg_addr[1:0] == 2'd0;
  assign counter_word = word >= WORD_FIRST_COUNTER && word < WORD_FIRST_COUNTER + 10'(COUNTERS);
  assign bip_word = word >= WORD_FIRST_BIP && word < WORD_FIRST_BIP + 10'(VLANES);
  assign vl_status_word = word >= WORD_FIRST_VL_STATUS && word < WORD_FIRST_VL_STATUS + 10'(VLANES);
  assign counter_index = 3'(word - WORD_FIRST_COUNTER);
  assign bip_index = 5'(word - WORD_FIRST_BIP);
  assign vl_index = 5'(word - WORD_FIRST_VL_STATUS);

  // Count lane-down edges and buffer errors per lane
  logic [LANES-1:0] lane_down_q;
  logic [2:0]       lane_down_edges;
  logic [2:0]       eb_error_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_down_q <= '1;
    end else begin
      lane_down_q <= lane_down;
    end
  end

  assign lane_down_edges = 3'($countones(lane_down & ~lane_down_q));
  assign eb_error_count = 3'($countones(eb_error));

  // Event counters
  logic [31:0] counter [COUNTERS];
  logic [2:0]  increment [COUNTERS];
  logic [15:0] bip_counter [VLANES];

  always_comb begin
    increment[FRAMES] = 3'(frame_done);
    increment[FCS_ERRORS] = 3'(fcs_error);
    increment[PTP_EDITS] = 3'(ptp_edited);
    increment[OVERFLOWS] = 3'(overflow);
    increment[LANE_DOWNS] = lane_down_edges;
    increment[ALIGN_LOSSES] = 3'(align_loss);
    increment[EB_ERRORS] = eb_error_count;
  end

  // Add the events of this cycle
  logic [32:0] sum [COUNTERS];
  logic [16:0] bip_sum [VLANES];

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      sum[index] = {1'b0, counter[index]} + 33'(increment[index]);
    end
    for (int index = 0; index < VLANES; index++) begin
      bip_sum[index] = {1'b0, bip_counter[index]} + 17'(vl_bip_error[index]);
    end
  end

  // Count into the cleared value when a read clears the counter
  logic read_request;

  assign read_request = reg_req && !reg_we && word_aligned;

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (rst) begin
        counter[index] <= '0;
      end else if (read_request && counter_word && counter_index == 3'(index)) begin
        counter[index] <= 32'(increment[index]);
      end else if (sum[index][32]) begin
        counter[index] <= '1;
      end else begin
        counter[index] <= sum[index][31:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < VLANES; index++) begin
      if (rst) begin
        bip_counter[index] <= '0;
      end else if (read_request && bip_word && bip_index == 5'(index)) begin
        bip_counter[index] <= 16'(vl_bip_error[index]);
      end else if (bip_sum[index][16]) begin
        bip_counter[index] <= '1;
      end else begin
        bip_counter[index] <= bip_sum[index][15:0];
      end
    end
  end

  // Pick the addressed counter and lane status by comparison, so that no index passes
  // the end of its array
  logic [31:0] counter_value;
  logic [15:0] bip_value;
  logic [9:0]  vl_status_value;

  always_comb begin
    counter_value = '0;
    for (int index = 0; index < COUNTERS; index++) begin
      if (counter_index == 3'(index)) begin
        counter_value = counter[index];
      end
    end
  end

  always_comb begin
    bip_value = '0;
    vl_status_value = '0;
    for (int index = 0; index < VLANES; index++) begin
      if (bip_index == 5'(index)) begin
        bip_value = bip_counter[index];
      end
      if (vl_index == 5'(index)) begin
        vl_status_value = {vl_am_lock[index], vl_block_lock[index], 3'd0, vl_lane_id[5*index +: 5]};
      end
    end
  end

  // Read value and access rights
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic        known;
  logic        writable;

  always_comb begin
    read_value = '0;
    known = word_aligned;
    writable = 1'b0;
    if (counter_word) begin
      read_value = counter_value;
    end else if (bip_word) begin
      read_value = {16'd0, bip_value};
    end else if (vl_status_word) begin
      read_value = {22'd0, vl_status_value};
    end else begin
      case (word)
        WORD_ID: begin
          read_value = ID;
        end
        WORD_SCRATCH: begin
          read_value = scratch;
          writable = 1'b1;
        end
        WORD_CONTROL: begin
          read_value = {31'd0, edit_enable};
          writable = 1'b1;
        end
        WORD_AM_PERIOD: begin
          read_value = {16'd0, am_period};
          writable = 1'b1;
        end
        WORD_STATUS: begin
          read_value = {27'd0, aligned, ~lane_down};
        end
        WORD_BLOCK_LOCK: begin
          read_value = {12'd0, vl_block_lock};
        end
        WORD_AM_LOCK: begin
          read_value = {12'd0, vl_am_lock};
        end
        default: begin
          known = 1'b0;
        end
      endcase
    end
  end

  // Writable registers
  logic write_request;

  assign write_request = reg_req && reg_we && word_aligned;

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= '0;
      edit_enable <= 1'b1;
      am_period <= AM_PERIOD_DEFAULT;
    end else if (write_request) begin
      case (word)
        WORD_SCRATCH: begin
          scratch <= reg_wdata;
        end
        WORD_CONTROL: begin
          edit_enable <= reg_wdata[0];
        end
        WORD_AM_PERIOD: begin
          am_period <= reg_wdata[15:0] < AM_PERIOD_LEAST ? AM_PERIOD_LEAST : reg_wdata[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Answer one cycle after the request
  logic allowed;

  assign allowed = known && (!reg_we || writable);

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      reg_err <= !allowed;
      reg_rdata <= allowed && !reg_we ? read_value : '0;
    end
  end

endmodule
