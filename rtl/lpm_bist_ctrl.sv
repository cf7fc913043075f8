// BIST start, engine abort, top March C- run and status for all 34 macros.
module lpm_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,          // core reset

  input  logic        bist_enable,    // TAP level
  input  logic        test_reset,     // TAP level
  output logic        bist_active,
  output logic        engine_rst_n,

  // PIPES, THROUGH THE TAP REGISTERS
  output logic        bist_start,
  input  logic [3:0]  pipe_done,
  input  logic [31:0] pipe_fail,

  // STORE BIST PORTS
  output logic        store_bist_sel,
  output logic        store_bist_ce,
  output logic        store_bist_we,
  output logic [10:0] store_bist_addr,
  output logic        store_bist_wbit,
  input  logic [38:0] route_rdata,
  input  logic [38:0] link_rdata,

  // STATUS TO THE TAP
  output logic        status_done,
  output logic [33:0] status_fail
);

  logic       enable_sync;
  logic       test_reset_sync;
  logic       enable;
  logic       enable_last;
  logic       start;
  logic       march_done;
  logic [1:0] march_fail;
  logic [1:0] top_fail;
  logic       expect_bit;
  logic [1:0] mismatch;

  // START EDGE
  lpm_sync u_enable_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (bist_enable),
    .q     (enable_sync)
  );

  lpm_sync u_test_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (test_reset),
    .q     (test_reset_sync)
  );

  // The TAP clears its enable on the falling tck edge after test_reset rises, and test_reset
  // falls only on a later rising edge, so the two levels never combine into a start pulse.
  assign enable = enable_sync && !test_reset_sync;

  // The edge detector resets to 1, so an enable left high across a core reset starts nothing.
  always_ff @(posedge clk) begin
    if (!rst_n)
      enable_last <= 1'b1;
    else
      enable_last <= enable;
  end

  assign start = enable && !enable_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_active <= 1'b0;
    else if (start)
      bist_active <= 1'b1;
    else if (!enable)
      bist_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    engine_rst_n <= rst_n && !bist_active;
  end

  assign bist_start = bist_active;

  // TOP MARCH C-
  lpm_march #(.AW(11), .N(2)) u_march (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .busy       (),
    .done       (march_done),
    .fail       (march_fail),
    .ce         (store_bist_ce),
    .we         (store_bist_we),
    .addr       (store_bist_addr),
    .wbit       (store_bist_wbit),
    .check      (),
    .expect_bit (expect_bit),
    .mismatch   (mismatch)
  );

  assign store_bist_sel = bist_active;
  assign mismatch[0]    = route_rdata != {39{expect_bit}};
  assign mismatch[1]    = link_rdata != {39{expect_bit}};

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n)
      status_done <= 1'b0;
    else
      status_done <= bist_active && march_done && (&pipe_done);
  end

  // Kept through a core reset like the pipes' copies in the broadcast, so the fail bits hold
  // still while the TAP's synchronized done bit can still read 1.
  always_ff @(posedge clk) begin
    if (march_done)
      top_fail <= march_fail;
  end

  assign status_fail = {pipe_fail, top_fail};

endmodule
