`timescale 1ns / 1ps

module cell_check_tb;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic scan_enable = 1'b0;
  logic scan_in = 1'b0;
  logic enable = 1'b0;
  logic reset_n = 1'b1;
  int errors = 0;

  // CELLS UNDER TEST
  // Every Vt of the sequential cells that the netlists use
  wire [2:0] flop_qn;
  wire [2:0] latch_q;
  wire [2:0] gated_clk;
  wire [2:0] sync_qn;

  SDFHx1_ASAP7_75t_R flop_r (.QN(flop_qn[0]), .D(d), .SE(scan_enable), .SI(scan_in), .CLK(clk));
  SDFHx1_ASAP7_75t_L flop_l (.QN(flop_qn[1]), .D(d), .SE(scan_enable), .SI(scan_in), .CLK(clk));
  SDFHx1_ASAP7_75t_SL flop_sl (.QN(flop_qn[2]), .D(d), .SE(scan_enable), .SI(scan_in), .CLK(clk));
  DLLx1_ASAP7_75t_R latch_r (.Q(latch_q[0]), .D(d), .CLK(clk));
  DLLx1_ASAP7_75t_L latch_l (.Q(latch_q[1]), .D(d), .CLK(clk));
  DLLx1_ASAP7_75t_SL latch_sl (.Q(latch_q[2]), .D(d), .CLK(clk));
  ICGx1_ASAP7_75t_R gate_r (.GCLK(gated_clk[0]), .ENA(enable), .SE(scan_enable), .CLK(clk));
  ICGx1_ASAP7_75t_L gate_l (.GCLK(gated_clk[1]), .ENA(enable), .SE(scan_enable), .CLK(clk));
  ICGx1_ASAP7_75t_SL gate_sl (.GCLK(gated_clk[2]), .ENA(enable), .SE(scan_enable), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_R sync_r (.QN(sync_qn[0]), .D(d), .RESETN(reset_n), .SETN(1'b1), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_L sync_l (.QN(sync_qn[1]), .D(d), .RESETN(reset_n), .SETN(1'b1), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_SL sync_sl (.QN(sync_qn[2]), .D(d), .RESETN(reset_n), .SETN(1'b1), .CLK(clk));

  task automatic expect_all(input string what, input logic [2:0] seen, input logic value);
    if (seen !== {3{value}}) begin
      $display("%0s: %b, expected %b on R, L and SL at %0.2f ns", what, seen, {3{value}}, $realtime);
      errors++;
    end
  endtask

  initial begin
    // SCAN FLOP
    // Functional capture, then shift capture, both through the inverting QN
    d = 1'b1;
    #1 clk = 1'b1;
    #0.005 expect_all("SDFHx1 before its clock-to-output delay", flop_qn, 1'bx);
    #0.1 expect_all("SDFHx1 D=1", flop_qn, 1'b0);
    #1 clk = 1'b0;
    scan_enable = 1'b1;
    scan_in = 1'b0;
    #1 clk = 1'b1;
    #0.1 expect_all("SDFHx1 SE=1 SI=0 D=1", flop_qn, 1'b1);
    #1 clk = 1'b0;
    scan_enable = 1'b0;

    // LOCKUP LATCH
    // Open while the clock is low, holding while it is high
    #1 d = 1'b0;
    #0.1 expect_all("DLLx1 open, D=0", latch_q, 1'b0);
    clk = 1'b1;
    #0.1 d = 1'b1;
    #0.1 expect_all("DLLx1 closed, D rose", latch_q, 1'b0);
    clk = 1'b0;
    #0.1 expect_all("DLLx1 open again", latch_q, 1'b1);

    // CLOCK GATE
    // Closed without enable, open with ENA or SE, and an enable that rises while the
    // clock is high waits for the next cycle
    enable = 1'b0;
    #1 clk = 1'b1;
    #0.1 expect_all("ICGx1 ENA=0 SE=0", gated_clk, 1'b0);
    enable = 1'b1;
    #0.1 expect_all("ICGx1 ENA rose in the high phase", gated_clk, 1'b0);
    #1 clk = 1'b0;
    #1 clk = 1'b1;
    #0.1 expect_all("ICGx1 ENA=1", gated_clk, 1'b1);
    #1 clk = 1'b0;
    enable = 1'b0;
    scan_enable = 1'b1;
    #1 clk = 1'b1;
    #0.1 expect_all("ICGx1 SE=1", gated_clk, 1'b1);
    #1 clk = 1'b0;
    scan_enable = 1'b0;
    #0.1 expect_all("ICGx1 low phase", gated_clk, 1'b0);

    // RESET SYNCHRONIZER FLOP
    // Asynchronous reset drives QN high at once, and D is taken again after release
    d = 1'b1;
    #1 reset_n = 1'b0;
    #0.1 expect_all("DFFASRHQNx1 reset", sync_qn, 1'b1);
    #1 clk = 1'b1;
    #0.1 expect_all("DFFASRHQNx1 clocked in reset", sync_qn, 1'b1);
    #1 clk = 1'b0;
    reset_n = 1'b1;
    #1 clk = 1'b1;
    #0.1 expect_all("DFFASRHQNx1 D=1 after release", sync_qn, 1'b0);

    if (errors) begin
      $display("CELL CHECK FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("CELL CHECK PASS: SDFHx1, DLLx1, ICGx1 and DFFASRHQNx1 at R, L and SL");
    $finish;
  end

endmodule
