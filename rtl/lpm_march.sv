// March C- engine for a group of SRAM wrappers driven through their BIST ports.
module lpm_march #(
  parameter int AW = 8,
  parameter int N  = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  output logic          busy,
  output logic          done,
  output logic [N-1:0]  fail,

  output logic          ce,
  output logic          we,
  output logic [AW-1:0] addr,
  output logic          wbit,

  output logic          check,
  output logic          expect_bit,
  input  logic [N-1:0]  mismatch
);

  localparam logic [AW-1:0] LAST_ADDR = {AW{1'b1}};

  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0).
  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic          running;
  logic [2:0]    element;
  logic          second;    // second operation of a read-write element
  logic [AW-1:0] address;

  logic          pair;
  logic          down;
  logic          step_address;
  logic          element_end;
  logic          last_operation;

  logic [2:0]    read_pipe;
  logic [2:0]    expect_pipe;
  logic [2:0]    final_pipe;

  // ELEMENT DECODE
  assign pair           = (element != 3'd0) && (element != ELEMENT_LAST);
  assign down           = (element == 3'd3) || (element == 3'd4);
  assign step_address   = !pair || second;
  assign element_end    = step_address && (down ? (address == '0) : (address == LAST_ADDR));
  assign last_operation = running && element_end && (element == ELEMENT_LAST);

  // REQUEST
  assign ce   = running;
  assign we   = running && (element == 3'd0 || (pair && second));
  assign addr = address;
  assign wbit = (element == 3'd1) || (element == 3'd3);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      second  <= 1'b0;
      address <= '0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      second  <= 1'b0;
      address <= '0;
    end else if (running) begin
      second <= pair && !second;
      if (element_end) begin
        running <= element != ELEMENT_LAST;
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDR : '0;
      end else if (step_address) begin
        address <= down ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // READ ALIGNMENT
  // A read presented here shows in the wrappers' rdata three cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      read_pipe   <= '0;
      expect_pipe <= '0;
      final_pipe  <= '0;
    end else begin
      read_pipe   <= {read_pipe[1:0], ce && !we};
      expect_pipe <= {expect_pipe[1:0], element == 3'd2 || element == 3'd4};
      final_pipe  <= {final_pipe[1:0], last_operation};
    end
  end

  assign check      = read_pipe[2];
  assign expect_bit = expect_pipe[2];

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      fail <= '0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      fail <= '0;
    end else begin
      if (check)
        fail <= fail | mismatch;
      if (final_pipe[2]) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
