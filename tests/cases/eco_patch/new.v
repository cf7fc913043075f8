(* top =  1  *)
module counter(clk, scan_enable, scan_in, scan_out, a, b, c, y);
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  (* src = "rtl/counter.sv:3.16-3.17" *)
  input a;
  wire a;
  input b;
  wire b;
  input c;
  wire c;
  input clk;
  wire clk;
  input scan_enable;
  wire scan_enable;
  input scan_in;
  wire scan_in;
  output scan_out;
  wire scan_out;
  output [1:0] y;
  wire [1:0] y;
  wire \u_core.sum[0] ;
  OR2x2_ASAP7_75t_R _10_ (
    .A(a),
    .B(b),
    .Y(_00_)
  );
  XOR2x2_ASAP7_75t_R _11_ (
    .A(_00_),
    .B(_06_),
    .Y(_01_)
  );
  NOR2x1_ASAP7_75t_R _12_ (
    .A(a),
    .B(c),
    .Y(_02_)
  );
  INVx1_ASAP7_75t_R _13_ (
    .A(_02_),
    .Y(_03_)
  );
  NOR2x1_ASAP7_75t_R _14_ (
    .A(c),
    .B(1'b0),
    .Y(_04_)
  );
  NAND2x1_ASAP7_75t_R _15_ (
    .A(_05_),
    .B(_07_),
    .Y(\u_core.sum[0] )
  );
  INVx1_ASAP7_75t_R _16_ (
    .A(_07_),
    .Y(y[1])
  );
  TIELOx1_ASAP7_75t_R _17_ (
    .L(scan_out)
  );
  (* src = "rtl/counter.sv:12.3" *)
  DFFHQNx1_ASAP7_75t_L \u_core.first$_DFF_P_  (
    .CLK(clk),
    .D(_01_),
    .QN(_05_)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.second$_DFF_P_  (
    .CLK(clk),
    .D(_03_),
    .QN(_07_)
  );
  DFFHQNx1_ASAP7_75t_L \u_core.third$_DFF_P_  (
    .CLK(clk),
    .D(_04_),
    .QN(_06_)
  );
  assign y[0] = \u_core.sum[0] ;
endmodule
