`timescale 1ns / 1ps

module seq_cells_check_tb;

  // STIMULUS
  // Data, enables and resets change apart from clock edges, so the kit's setup and hold
  // windows never decide a sample.
  logic clk = 1'b0;
  logic d = 1'b0;
  logic se = 1'b0;
  logic si = 1'b0;
  logic ena = 1'b0;
  logic resetn = 1'b0;
  logic setn = 1'b1;

  localparam int CELLS = 33;
  string name [CELLS];
  logic [CELLS-1:0] kit;
  logic [CELLS-1:0] model;

  `define PAIR_DFF(INDEX, CELL, OUT) \
    initial name[INDEX] = `"CELL`"; \
    CELL``_ASAP7_75t_R u_kit_``CELL (.OUT(kit[INDEX]), .D(d), .CLK(clk)); \
    CELL``_ASAP7_75t_R_model u_model_``CELL (.OUT(model[INDEX]), .D(d), .CLK(clk));

  `define PAIR_SDF(INDEX, CELL) \
    initial name[INDEX] = `"CELL`"; \
    CELL``_ASAP7_75t_R u_kit_``CELL (.QN(kit[INDEX]), .D(d), .SE(se), .SI(si), .CLK(clk)); \
    CELL``_ASAP7_75t_R_model u_model_``CELL (.QN(model[INDEX]), .D(d), .SE(se), .SI(si), .CLK(clk));

  `define PAIR_ICG(INDEX, CELL) \
    initial name[INDEX] = `"CELL`"; \
    CELL``_ASAP7_75t_R u_kit_``CELL (.GCLK(kit[INDEX]), .ENA(ena), .SE(se), .CLK(clk)); \
    CELL``_ASAP7_75t_R_model u_model_``CELL (.GCLK(model[INDEX]), .ENA(ena), .SE(se), .CLK(clk));

  initial name[0] = "DFFASRHQNx1";
  DFFASRHQNx1_ASAP7_75t_R u_kit_asr (.QN(kit[0]), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_R_model u_model_asr (.QN(model[0]), .D(d), .RESETN(resetn), .SETN(setn), .CLK(clk));

  `PAIR_DFF(1, DFFHQNx1, QN)
  `PAIR_DFF(2, DFFHQNx2, QN)
  `PAIR_DFF(3, DFFHQNx3, QN)
  `PAIR_DFF(4, DFFHQx4, Q)
  `PAIR_DFF(5, DFFLQNx1, QN)
  `PAIR_DFF(6, DFFLQNx2, QN)
  `PAIR_DFF(7, DFFLQNx3, QN)
  `PAIR_DFF(8, DFFLQx4, Q)
  `PAIR_DFF(9, DHLx1, Q)
  `PAIR_DFF(10, DHLx2, Q)
  `PAIR_DFF(11, DHLx3, Q)
  `PAIR_DFF(12, DLLx1, Q)
  `PAIR_DFF(13, DLLx2, Q)
  `PAIR_DFF(14, DLLx3, Q)
  `PAIR_SDF(15, SDFHx1)
  `PAIR_SDF(16, SDFHx2)
  `PAIR_SDF(17, SDFHx3)
  `PAIR_SDF(18, SDFHx4)
  `PAIR_SDF(19, SDFLx1)
  `PAIR_SDF(20, SDFLx2)
  `PAIR_SDF(21, SDFLx3)
  `PAIR_SDF(22, SDFLx4)
  `PAIR_ICG(23, ICGx1)
  `PAIR_ICG(24, ICGx2)
  `PAIR_ICG(25, ICGx2p67DC)
  `PAIR_ICG(26, ICGx3)
  `PAIR_ICG(27, ICGx4DC)
  `PAIR_ICG(28, ICGx4)
  `PAIR_ICG(29, ICGx5)
  `PAIR_ICG(30, ICGx5p33DC)
  `PAIR_ICG(31, ICGx6p67DC)
  `PAIR_ICG(32, ICGx8DC)

  // SEQUENCE
  // The first steps put every cell in a known state. At most one of the asynchronous
  // controls is low at a time, as in the netlist, where each register ties the other high.
  initial begin : sequence_run
    int errors;
    int steps;
    int toggles [CELLS];
    logic [CELLS-1:0] last;
    errors = 0;
    steps = 20000;
    foreach (toggles[i]) toggles[i] = 0;
    for (int step = 0; step < steps; step++) begin
      #1;
      d = 1'($urandom);
      se = ($urandom % 4) == 0;
      si = 1'($urandom);
      ena = 1'($urandom);
      case ($urandom % 16)
        0: begin resetn = 1'b0; setn = 1'b1; end
        1: begin resetn = 1'b1; setn = 1'b0; end
        default: begin resetn = 1'b1; setn = 1'b1; end
      endcase
      #1;
      clk = ~clk;
      #1;
      if (step >= 8) begin
        for (int i = 0; i < CELLS; i++) begin
          if (kit[i] !== model[i]) begin
            if (errors < 10)
              $display("%s: kit %b model %b at step %0d", name[i], kit[i], model[i], step);
            errors++;
          end
          if (kit[i] !== last[i]) toggles[i]++;
        end
      end
      last = kit;
    end
    for (int i = 0; i < CELLS; i++) begin
      if (toggles[i] < 100) begin
        $display("%s: output changed only %0d times", name[i], toggles[i]);
        errors++;
      end
    end
    if (errors) begin
      $display("SEQ CELLS FAIL: %0d differences", errors);
      $fatal(1);
    end
    $display("SEQ CELLS PASS: %0d cells agree with the kit's models over %0d steps", CELLS, steps);
    $finish;
  end

endmodule
