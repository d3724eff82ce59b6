// Staging buffer

module ctx_staging
  import ctx_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         wq_valid,
  input  logic [255:0] wq_data,
  input  logic [7:0]   wq_sync,
  input  logic [6:0]   wq_tag,
  output logic         st_valid,
  input  logic         st_ready,
  output logic [255:0] st_data,
  output logic [7:0]   st_sync,
  output logic [6:0]   st_tag,
  output logic         overflow
);

  localparam int DEPTH = 256;
  localparam logic [65:0] IDLE_BLOCK = {56'd0, BT_IDLE, SYNC_CTRL};

  // Classify the arriving blocks
  logic [3:0] block_data;
  logic [3:0] block_start;
  logic [3:0] before_start;

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      block_data[block] = wq_sync[2*block +: 2] == SYNC_DATA;
      block_start[block] = wq_sync[2*block +: 2] == SYNC_CTRL && wq_data[64*block +: 8] == BT_START;
    end
  end

  // Mark blocks ahead of the first start
  assign before_start[0] = !block_start[0];
  assign before_start[1] = !(|block_start[1:0]);
  assign before_start[2] = !(|block_start[2:0]);
  assign before_start[3] = !(|block_start[3:0]);

  // Follow the frame through the entry
  logic open_q;
  logic open_after;

  always_comb begin
    open_after = open_q;
    for (int block = 0; block < 4; block++) begin
      if (!block_data[block]) begin
        open_after = block_start[block];
      end
    end
  end

  // Decide what the entry becomes
  logic [8:0] occupancy_q;
  logic       discard_q;
  logic       room;
  logic       accept;
  logic       resume;
  logic       cut;
  logic       error_entry;
  logic       load;

  assign room = occupancy_q < 9'(DEPTH - 1);
  assign accept = wq_valid && !discard_q && room;
  assign resume = wq_valid && discard_q && room && |block_start;
  assign cut = wq_valid && !discard_q && !room;
  assign error_entry = cut && open_q;
  assign load = accept || resume || error_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      discard_q <= 1'b0;
      open_q <= 1'b0;
      overflow <= 1'b0;
    end else begin
      overflow <= cut;
      if (cut) begin
        discard_q <= 1'b1;
        open_q <= 1'b0;
      end else if (accept || resume) begin
        discard_q <= 1'b0;
        open_q <= open_after;
      end
    end
  end

  // Hold the entry for its write slot
  logic         holding_valid;
  logic [255:0] holding_data;
  logic [7:0]   holding_sync;
  logic [6:0]   holding_tag;
  logic         slot_read_q;
  logic         write_now;
  logic         read_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      holding_valid <= 1'b0;
    end else if (load) begin
      holding_valid <= 1'b1;
    end else if (write_now) begin
      holding_valid <= 1'b0;
    end
  end

  // Capture every offered entry, since only the valid flag depends on its contents.
  // Entries come at most every other cycle, so the register is empty or being written by then.
  logic [3:0] idle_block;
  logic       keep_tag;

  assign idle_block = {4{discard_q}} & before_start;
  assign keep_tag = !discard_q && room;

  always_ff @(posedge clk) begin
    if (wq_valid) begin
      for (int block = 0; block < 4; block++) begin
        if (!discard_q && !room) begin
          {holding_data[64*block +: 64], holding_sync[2*block +: 2]} <= ERROR_BLOCK;
        end else if (idle_block[block]) begin
          {holding_data[64*block +: 64], holding_sync[2*block +: 2]} <= IDLE_BLOCK;
        end else begin
          holding_data[64*block +: 64] <= wq_data[64*block +: 64];
          holding_sync[2*block +: 2] <= wq_sync[2*block +: 2];
        end
      end
      holding_tag <= keep_tag ? wq_tag : 7'd0;
    end
  end

  // Alternate write and read slots
  logic [8:0] write_address;
  logic [8:0] read_address;
  logic       stored;
  logic       tail_valid;

  // Count up and down ahead of the load decision
  logic [8:0] occupancy_up;
  logic [8:0] occupancy_down;

  assign occupancy_up = occupancy_q + 9'd1;
  assign occupancy_down = occupancy_q - 9'd1;
  assign stored = write_address != read_address;
  assign write_now = !slot_read_q && holding_valid;
  assign read_now = slot_read_q && stored && !tail_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_read_q <= 1'b0;
      write_address <= 9'd0;
      read_address <= 9'd0;
      occupancy_q <= 9'd0;
    end else begin
      slot_read_q <= !slot_read_q;
      if (write_now) begin
        write_address <= write_address + 9'd1;
      end
      if (read_now) begin
        read_address <= read_address + 9'd1;
      end
      if (load && !read_now) begin
        occupancy_q <= occupancy_up;
      end else if (read_now && !load) begin
        occupancy_q <= occupancy_down;
      end
    end
  end

  // Payload and tag memories
  logic         memory_enable;
  logic [7:0]   memory_address;
  logic [255:0] read_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign memory_enable = write_now || read_now;
  assign memory_address = slot_read_q ? read_address[7:0] : write_address[7:0];

  ctx_sram_256x128 u_payload_low (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_now),
    .address    (memory_address),
    .write_data (holding_data[127:0]),
    .read_data  (read_data[127:0])
  );

  ctx_sram_256x128 u_payload_high (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_now),
    .address    (memory_address),
    .write_data (holding_data[255:128]),
    .read_data  (read_data[255:128])
  );

  ctx_sram_256x32 u_tags (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (write_now),
    .address    (memory_address),
    .write_data ({17'd0, holding_tag, holding_sync}),
    .read_data  (read_word)
  );

  // Offer each entry as it lands from the memories, and keep it in the tail register
  // until it is taken. A read waits for an empty tail, and reads are two cycles apart,
  // so a landing entry always finds the tail empty.
  logic         landing;
  logic         tail_load;
  logic [255:0] tail_data;
  logic [7:0]   tail_sync;
  logic [6:0]   tail_tag;

  assign tail_load = landing && !st_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      landing <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      landing <= read_now;
      if (tail_load) begin
        tail_valid <= 1'b1;
      end else if (st_ready) begin
        tail_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load) begin
      tail_data <= read_data;
      tail_sync <= read_word[7:0];
      tail_tag <= read_word[14:8];
    end
  end

  // Copy tail_valid as the source select, one copy for the headers, tags and block
  // types that the line output decodes, and one for the rest of each block
  logic       header_pick_q;
  logic [3:0] block_pick_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      header_pick_q <= 1'b0;
      block_pick_q <= '0;
    end else if (tail_load) begin
      header_pick_q <= 1'b1;
      block_pick_q <= '1;
    end else if (st_ready) begin
      header_pick_q <= 1'b0;
      block_pick_q <= '0;
    end
  end

  assign st_valid = tail_valid || landing;
  assign st_sync = header_pick_q ? tail_sync : read_word[7:0];
  assign st_tag = header_pick_q ? tail_tag : read_word[14:8];

  for (genvar block = 0; block < 4; block++) begin : g_offer
    assign st_data[64*block +: 8] = header_pick_q ? tail_data[64*block +: 8] : read_data[64*block +: 8];
    assign st_data[64*block + 8 +: 56] = block_pick_q[block] ? tail_data[64*block + 8 +: 56]
                                                             : read_data[64*block + 8 +: 56];
  end

endmodule
