module slvt_lane (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_invert (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buffer (.A(n2), .Y(y));
endmodule

module slvt_heavy (clk, a, b, y);
  input clk;
  input [1:0] a;
  input [1:0] b;
  output [1:0] y;
  wire [1:0] lane;
  slvt_lane u_lane0 (.a(a[0]), .b(b[0]), .y(lane[0]));
  slvt_lane u_lane1 (.a(a[1]), .b(b[1]), .y(lane[1]));
  DFFHQNx1_ASAP7_75t_L u_flop0 (.CLK(clk), .D(lane[0]), .QN(y[0]));
  DFFHQNx1_ASAP7_75t_L u_flop1 (.CLK(clk), .D(lane[1]), .QN(y[1]));
  TAPCELL_ASAP7_75t_R u_tap0 ();
  TAPCELL_ASAP7_75t_R u_tap1 ();
  FILLER_ASAP7_75t_R u_fill ();
endmodule
