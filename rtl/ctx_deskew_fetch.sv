// Deskew head fetch

module ctx_deskew_fetch (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_en,

  // Control
  input  logic            idle,

  // Ring side
  input  logic [4:0]      fetch_pending,
  input  logic [5*7-1:0]  fetch_address,
  input  logic [5*2-1:0]  fetch_sync,
  output logic [4:0]      fetch_grant,

  // Register file read port
  output logic            sram_read,
  output logic [6:0]      sram_read_address,
  input  logic [63:0]     sram_read_data,

  // Heads and the first mux stage
  output logic [4:0]      head_valid,
  input  logic [4:0]      consume,
  input  logic [4:0]      select0,
  input  logic [4:0]      select1,
  output logic [65:0]     candidate0,
  output logic [65:0]     candidate1
);

  // Grant the lowest waiting virtual lane
  logic [4:0] fetching;
  logic [4:0] request;

  // A ring serves five heads of one block each, so a request waits four cycles at most
  assign request = fetch_pending & ~head_valid & ~fetching;
  assign fetch_grant = request & ~(request - 5'd1);

  logic [6:0] grant_address;
  logic [1:0] grant_sync;

  always_comb begin
    grant_address = 7'd0;
    grant_sync = 2'd0;
    for (int v = 0; v < 5; v++) begin
      if (fetch_grant[v]) begin
        grant_address |= fetch_address[v*7 +: 7];
        grant_sync |= fetch_sync[v*2 +: 2];
      end
    end
  end

  // Read pipeline tags
  logic [4:0] stage1_vl;
  logic [4:0] stage2_vl;
  logic [4:0] stage3_vl;
  logic [1:0] stage1_sync;
  logic [1:0] stage2_sync;
  logic [1:0] stage3_sync;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (rst | idle) begin
      sram_read <= 1'b0;
      stage1_vl <= 5'd0;
      stage2_vl <= 5'd0;
      stage3_vl <= 5'd0;
    end else begin
      sram_read <= fetch_grant != 5'd0;
      stage1_vl <= fetch_grant;
      stage2_vl <= stage1_vl;
      stage3_vl <= stage2_vl;
    end
  end

  always_ff @(posedge clk) begin
    sram_read_address <= grant_address;
    stage1_sync <= grant_sync;
    stage2_sync <= stage1_sync;
    stage3_sync <= stage2_sync;
  end

  // The read data arrives late in the cycle, so it is registered alone
  always_ff @(posedge clk) begin
    read_data <= sram_read_data;
  end

  // Track each head
  always_ff @(posedge clk) begin
    if (rst | idle) begin
      fetching <= 5'd0;
      head_valid <= 5'd0;
    end else begin
      fetching <= (fetching | fetch_grant) & ~stage3_vl;
      head_valid <= (head_valid & ~consume) | stage3_vl;
    end
  end

  // Load the heads
  logic [65:0] head [5];

  for (genvar v = 0; v < 5; v++) begin : g_head
    logic        head_clk;
    logic [65:0] head_block;

    ctx_clock_gate u_head_gate (
      .clk     (clk),
      .en      (stage3_vl[v]),
      .test_en (test_en),
      .gclk    (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_block <= {read_data, stage3_sync};
    end

    assign head[v] = head_block;
  end

  // Select this lane's share of the pair
  logic [65:0] share0;
  logic [65:0] share1;

  always_comb begin
    share0 = 66'd0;
    share1 = 66'd0;
    for (int v = 0; v < 5; v++) begin
      share0 |= head[v] & {66{select0[v]}};
      share1 |= head[v] & {66{select1[v]}};
    end
  end

  always_ff @(posedge clk) begin
    candidate0 <= share0;
    candidate1 <= share1;
  end

endmodule
