// Line valid from a register that no reset reaches

module ctx_top (core_clk, core_rst_n, mgmt_clk, mgmt_rst_n, mgmt_ack, mgmt_err, line_valid);
  input core_clk;
  input core_rst_n;
  input mgmt_clk;
  input mgmt_rst_n;
  output mgmt_ack;
  output mgmt_err;
  output line_valid;
  wire ack_d;
  wire ack_qn;
  wire valid_qn;
  wire valid_d;

  AND2x2_ASAP7_75t_R ack_clear (.A(mgmt_rst_n), .B(1'b0), .Y(ack_d));
  DFFHQNx1_ASAP7_75t_R ack_reg (.CLK(mgmt_clk), .D(ack_d), .QN(ack_qn));
  INVx1_ASAP7_75t_R ack_out (.A(ack_qn), .Y(mgmt_ack));
  TIELOx1_ASAP7_75t_R err_tie (.L(mgmt_err));
  INVx1_ASAP7_75t_R valid_toggle (.A(line_valid), .Y(valid_d));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(core_clk), .D(valid_d), .QN(valid_qn));
  INVx1_ASAP7_75t_R valid_out (.A(valid_qn), .Y(line_valid));

endmodule
