// The kit's sequential cells as clocked processes for Verilator.

// FLIP-FLOPS
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule

`define LOCKSTEP_DFF(NAME, EDGE, OUT, VALUE) \
module NAME (output reg OUT, input D, input CLK); \
  always @(EDGE CLK) OUT <= VALUE; \
endmodule

`LOCKSTEP_DFF(DFFHQNx1_ASAP7_75t_R, posedge, QN, ~D)
`LOCKSTEP_DFF(DFFHQNx2_ASAP7_75t_R, posedge, QN, ~D)
`LOCKSTEP_DFF(DFFHQNx3_ASAP7_75t_R, posedge, QN, ~D)
`LOCKSTEP_DFF(DFFHQx4_ASAP7_75t_R, posedge, Q, D)
`LOCKSTEP_DFF(DFFLQNx1_ASAP7_75t_R, negedge, QN, ~D)
`LOCKSTEP_DFF(DFFLQNx2_ASAP7_75t_R, negedge, QN, ~D)
`LOCKSTEP_DFF(DFFLQNx3_ASAP7_75t_R, negedge, QN, ~D)
`LOCKSTEP_DFF(DFFLQx4_ASAP7_75t_R, negedge, Q, D)

// SCAN FLIP-FLOPS
`define LOCKSTEP_SDF(NAME, EDGE) \
module NAME (output reg QN, input D, input SE, input SI, input CLK); \
  always @(EDGE CLK) QN <= SE ? ~SI : ~D; \
endmodule

`LOCKSTEP_SDF(SDFHx1_ASAP7_75t_R, posedge)
`LOCKSTEP_SDF(SDFHx2_ASAP7_75t_R, posedge)
`LOCKSTEP_SDF(SDFHx3_ASAP7_75t_R, posedge)
`LOCKSTEP_SDF(SDFHx4_ASAP7_75t_R, posedge)
`LOCKSTEP_SDF(SDFLx1_ASAP7_75t_R, negedge)
`LOCKSTEP_SDF(SDFLx2_ASAP7_75t_R, negedge)
`LOCKSTEP_SDF(SDFLx3_ASAP7_75t_R, negedge)
`LOCKSTEP_SDF(SDFLx4_ASAP7_75t_R, negedge)

// LATCHES
`define LOCKSTEP_LATCH(NAME, OPEN) \
module NAME (output reg Q, input D, input CLK); \
  always @(*) if (OPEN) Q = D; \
endmodule

`LOCKSTEP_LATCH(DHLx1_ASAP7_75t_R, CLK)
`LOCKSTEP_LATCH(DHLx2_ASAP7_75t_R, CLK)
`LOCKSTEP_LATCH(DHLx3_ASAP7_75t_R, CLK)
`LOCKSTEP_LATCH(DLLx1_ASAP7_75t_R, !CLK)
`LOCKSTEP_LATCH(DLLx2_ASAP7_75t_R, !CLK)
`LOCKSTEP_LATCH(DLLx3_ASAP7_75t_R, !CLK)

// CLOCK GATES
`define LOCKSTEP_ICG(NAME) \
module NAME (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(*) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`LOCKSTEP_ICG(ICGx1_ASAP7_75t_R)
`LOCKSTEP_ICG(ICGx2_ASAP7_75t_R)
`LOCKSTEP_ICG(ICGx2p67DC_ASAP7_75t_R)
`LOCKSTEP_ICG(ICGx3_ASAP7_75t_R)
`LOCKSTEP_ICG(ICGx4DC_ASAP7_75t_R)
`LOCKSTEP_ICG(ICGx4_ASAP7_75t_R)
`LOCKSTEP_ICG(ICGx5_ASAP7_75t_R)
`LOCKSTEP_ICG(ICGx5p33DC_ASAP7_75t_R)
`LOCKSTEP_ICG(ICGx6p67DC_ASAP7_75t_R)
`LOCKSTEP_ICG(ICGx8DC_ASAP7_75t_R)
