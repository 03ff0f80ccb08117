// Clock tree case: one small buffer drives a heavily loaded clock net.
module clock_slew (clk, d, q);
  input clk;
  input d;
  output [3:0] q;

  wire clk_tree;

  BUFx2_ASAP7_75t_R u_root (.A(clk), .Y(clk_tree));
  DFFHQNx1_ASAP7_75t_R u_flop0 (.CLK(clk_tree), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_flop1 (.CLK(clk_tree), .D(d), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_flop2 (.CLK(clk_tree), .D(d), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_flop3 (.CLK(clk_tree), .D(d), .QN(q[3]));
endmodule
