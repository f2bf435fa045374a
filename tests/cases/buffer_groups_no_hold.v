module lrn_top (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1;
  wire n2;
  wire n3;
  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R rebuffer2 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r_q (.CLK(clk), .D(n2), .QN(n3));
  BUFx2_ASAP7_75t_R output3 (.A(n3), .Y(y));
endmodule
