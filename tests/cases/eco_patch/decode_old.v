module decode (clk,
    hit,
    addr);
 input clk;
 output hit;
 input [23:0] addr;

 wire _00_;
 wire _01_;
 wire _02_;
 wire _03_;
 wire _04_;
 wire _05_;
 wire _06_;
 wire _07_;
 wire _08_;
 wire _09_;

 NOR4xp25_ASAP7_75t_R _10_ (.A(addr[0]),
    .B(addr[1]),
    .C(addr[2]),
    .D(addr[3]),
    .Y(_00_));
 NOR4xp25_ASAP7_75t_R _11_ (.A(addr[4]),
    .B(addr[5]),
    .C(addr[6]),
    .D(addr[7]),
    .Y(_01_));
 NOR4xp25_ASAP7_75t_R _12_ (.A(addr[8]),
    .B(addr[9]),
    .C(addr[10]),
    .D(addr[11]),
    .Y(_02_));
 NOR4xp25_ASAP7_75t_R _13_ (.A(addr[12]),
    .B(addr[13]),
    .C(addr[14]),
    .D(addr[15]),
    .Y(_03_));
 NOR4xp25_ASAP7_75t_R _14_ (.A(addr[16]),
    .B(addr[17]),
    .C(addr[18]),
    .D(addr[19]),
    .Y(_04_));
 NOR4xp25_ASAP7_75t_R _15_ (.A(addr[20]),
    .B(addr[21]),
    .C(addr[22]),
    .D(addr[23]),
    .Y(_05_));
 AND3x1_ASAP7_75t_R _16_ (.A(_00_),
    .B(_01_),
    .C(_02_),
    .Y(_06_));
 AND3x1_ASAP7_75t_R _17_ (.A(_03_),
    .B(_04_),
    .C(_05_),
    .Y(_07_));
 AND2x2_ASAP7_75t_R _18_ (.A(_06_),
    .B(_07_),
    .Y(_08_));
 SDFHx1_ASAP7_75t_L \hit_q$_DFF_P_  (.CLK(clk),
    .D(_08_),
    .QN(_09_),
    .SE(1'b0),
    .SI(1'b0));
 INVx1_ASAP7_75t_R _19_ (.A(_09_),
    .Y(hit));
endmodule
