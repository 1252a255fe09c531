// Two flops, one of which drives nothing
module dead_flop_case (clk, d, q);
  input clk;
  input d;
  output q;
  wire unused;
  DFFHQNx1_ASAP7_75t_R kept (.CLK(clk), .D(d), .QN(q));
  DFFHQNx1_ASAP7_75t_R dead (.CLK(clk), .D(d), .QN(unused));
endmodule
