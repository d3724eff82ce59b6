// Control outputs after reset

`timescale 1ns/1ps

module tb;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_clk0 = 1'b0;
  logic         rx_clk1 = 1'b0;
  logic         rx_clk2 = 1'b0;
  logic         rx_clk3 = 1'b0;
  logic         rx_rst_n0 = 1'b0;
  logic         rx_rst_n1 = 1'b0;
  logic         rx_rst_n2 = 1'b0;
  logic         rx_rst_n3 = 1'b0;
  logic [39:0]  rx_data0 = '0;
  logic [39:0]  rx_data1 = '0;
  logic [39:0]  rx_data2 = '0;
  logic [39:0]  rx_data3 = '0;
  logic         mgmt_clk = 1'b0;
  logic         mgmt_rst_n = 1'b0;
  logic         mgmt_req = 1'b0;
  logic         mgmt_we = 1'b0;
  logic [11:0]  mgmt_addr = '0;
  logic [31:0]  mgmt_wdata = '0;
  logic         mgmt_ack;
  logic         mgmt_err;
  logic [31:0]  mgmt_rdata;
  logic [543:0] pt_in = '0;
  logic [543:0] pt_out;
  logic [63:0]  tod_in = '0;
  logic [256:0] line_data;
  logic         line_valid;
  logic         line_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  ctx_top dut (.*);

  // Clocks at their functional periods
  always #0.5 core_clk = ~core_clk;
  always #0.77565 rx_clk0 = ~rx_clk0;
  always #0.77565 rx_clk1 = ~rx_clk1;
  always #0.77565 rx_clk2 = ~rx_clk2;
  always #0.77565 rx_clk3 = ~rx_clk3;
  always #5 mgmt_clk = ~mgmt_clk;

  // Minimum reset lengths, all asserted from the start
  localparam real RX_RESET_NS = 10.0;
  localparam real CORE_RESET_NS = 50.0;
  localparam real MGMT_RESET_NS = 80.0;

  // Each domain leaves reset by the fifth edge of its clock after its pin rises
  localparam real RELEASE_NS = MGMT_RESET_NS + 5 * 10.0;
  localparam real WINDOW_NS = 1000.0;

  initial begin
    #(RX_RESET_NS);
    {rx_rst_n3, rx_rst_n2, rx_rst_n1, rx_rst_n0} = 4'hF;
    #(CORE_RESET_NS - RX_RESET_NS);
    core_rst_n = 1'b1;
    #(MGMT_RESET_NS - CORE_RESET_NS);
    mgmt_rst_n = 1'b1;
  end

  // Check the control outputs at every core_clk and mgmt_clk edge after the sequence
  int samples = 0;
  int unknown = 0;

  task automatic check(string clock);
    samples++;
    if ($isunknown(mgmt_ack) || $isunknown(mgmt_err) || $isunknown(line_valid)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("xprop_tb: unknown at %0.3f ns on %s: mgmt_ack %b mgmt_err %b line_valid %b",
                 $realtime, clock, mgmt_ack, mgmt_err, line_valid);
      end
    end
  endtask

  initial begin
    $display("xprop_tb: resets released at %0.1f, %0.1f and %0.1f ns, checks from %0.1f ns",
             RX_RESET_NS, CORE_RESET_NS, MGMT_RESET_NS, RELEASE_NS);
    #(RELEASE_NS);
    fork
      forever @(negedge core_clk) check("core_clk");
      forever @(negedge mgmt_clk) check("mgmt_clk");
      #(WINDOW_NS);
    join_any
    disable fork;
    $display("xprop_tb: checked %0d samples, %0d with an unknown control output", samples, unknown);
    if (unknown > 0) begin
      $error("xprop_tb: a control output is unknown after reset");
    end
    $finish;
  end

endmodule
