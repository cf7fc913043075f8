module counter (a,
    b,
    c,
    clk,
    scan_enable,
    scan_in,
    scan_out,
    y);
 input a;
 input b;
 input c;
 input clk;
 input scan_enable;
 input scan_in;
 output scan_out;
 output [1:0] y;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire clknet_0_clk;
 wire \u_core.sum[0] ;

 BUFx2_ASAP7_75t_R input1 (.A(a),
    .Y(net1));
 AND2x2_ASAP7_75t_R _10_ (.A(net1),
    .B(b),
    .Y(_00_));
 BUFx2_ASAP7_75t_R hold1 (.A(_00_),
    .Y(net2));
 BUFx2_ASAP7_75t_R hold2 (.A(net2),
    .Y(net3));
 OR2x2_ASAP7_75t_R _11_ (.A(net1),
    .B(c),
    .Y(_01_));
 NAND2x1_ASAP7_75t_R _12_ (.A(_02_),
    .B(_03_),
    .Y(\u_core.sum[0] ));
 BUFx2_ASAP7_75t_R output1 (.A(\u_core.sum[0] ),
    .Y(y[0]));
 INVx1_ASAP7_75t_R _13_ (.A(_03_),
    .Y(_04_));
 BUFx2_ASAP7_75t_R output2 (.A(_04_),
    .Y(y[1]));
 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 SDFHx1_ASAP7_75t_L \u_core.first$_DFF_P_  (.CLK(clknet_0_clk),
    .D(net3),
    .QN(_02_),
    .SE(scan_enable),
    .SI(scan_in));
 DLLx1_ASAP7_75t_L scan_lockup_0 (.CLK(clknet_0_clk),
    .D(_02_),
    .Q(net5));
 SDFHx1_ASAP7_75t_L \u_core.second$_DFF_P_  (.CLK(clknet_0_clk),
    .D(_01_),
    .QN(_03_),
    .SE(scan_enable),
    .SI(net5));
 BUFx2_ASAP7_75t_R scan_return_buffer_0_0 (.A(_03_),
    .Y(net4));
 AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(net4),
    .B(scan_enable),
    .Y(_05_));
 BUFx2_ASAP7_75t_R output3 (.A(_05_),
    .Y(scan_out));
endmodule
