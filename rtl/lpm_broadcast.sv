// Table write broadcast to the four pipes with a credit counter for each.
module lpm_broadcast (
  input  logic         clk,
  input  logic         rst_n,         // core reset
  input  logic         engine_rst_n,  // core reset or BIST
  input  logic         scan_enable,

  // ENGINE
  input  logic         bc_valid,
  input  logic [1:0]   bc_table,
  input  logic [9:0]   bc_addr,
  input  logic [127:0] bc_data,
  output logic         bc_ready,
  output logic         bc_idle,

  // BIST CONTROL
  input  logic         bist_start,
  output logic [3:0]   bist_done,
  output logic [31:0]  bist_fail,

  // PIPES
  output logic [3:0]   wr_valid,
  output logic [7:0]   wr_table,
  output logic [39:0]  wr_addr,
  output logic [511:0] wr_data,
  input  logic [3:0]   wr_done,
  output logic [3:0]   pipe_bist_start,
  input  logic [3:0]   pipe_bist_done,
  input  logic [31:0]  pipe_bist_fail
);

  logic         take;
  logic         send_valid;
  logic         send_clk;
  logic [1:0]   send_table;
  logic [9:0]   send_addr;
  logic [127:0] send_data;
  logic [3:0]   credit_free;
  logic [3:0]   credit_full;

  // ENGINE-SIDE REGISTER
  assign take = bc_valid && bc_ready;

  always_ff @(posedge clk) begin
    if (!engine_rst_n)
      send_valid <= 1'b0;
    else
      send_valid <= take;
  end

  lpm_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_enable),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_table <= bc_table;
    send_addr  <= bc_addr;
    send_data  <= bc_data;
  end

  // PIPE TAPS
  // Each pipe has its own copy of every tap register, placed at its north edge, so the
  // registers carry keep to stop synthesis merging the copies.
  for (genvar pipe = 0; pipe < 4; pipe++) begin : g_pipe
    logic         tap_valid;
    logic         tap_bist_start;
    logic         tap_wr_done;
    logic         tap_bist_done;
    logic [7:0]   tap_bist_fail;
    logic [1:0]   tap_table;
    logic [9:0]   tap_addr;
    logic [127:0] tap_data;
    logic         tap_clk;
    logic [1:0]   credit;

    (* keep *) always_ff @(posedge clk) begin
      if (!engine_rst_n)
        tap_valid <= 1'b0;
      else
        tap_valid <= send_valid;
    end

    lpm_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (send_valid),
      .test_enable (scan_enable),
      .gated_clk   (tap_clk)
    );

    (* keep *) always_ff @(posedge tap_clk) begin
      tap_table <= send_table;
      tap_addr  <= send_addr;
      tap_data  <= send_data;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!rst_n) begin
        tap_bist_start <= 1'b0;
        tap_wr_done    <= 1'b0;
        tap_bist_done  <= 1'b0;
      end else begin
        tap_bist_start <= bist_start;
        tap_wr_done    <= wr_done[pipe];
        tap_bist_done  <= pipe_bist_done[pipe];
      end
    end

    // Loaded while the pipe reports done and kept through a core reset, which clears the pipe's
    // own fail bits, so the TAP never reads done with fail bits of no run.
    (* keep *) always_ff @(posedge clk) begin
      if (pipe_bist_done[pipe])
        tap_bist_fail <= pipe_bist_fail[8*pipe +: 8];
    end

    // CREDITS
    // Held at 2 through BIST, so a write done returned around BIST entry is ignored.
    always_ff @(posedge clk) begin
      if (!engine_rst_n)
        credit <= 2'd2;
      else
        credit <= credit - 2'(take) + 2'(tap_wr_done);
    end

    assign credit_free[pipe] = credit != 2'd0;
    assign credit_full[pipe] = credit == 2'd2;

    assign wr_valid[pipe]               = tap_valid;
    assign wr_table[2*pipe +: 2]        = tap_table;
    assign wr_addr[10*pipe +: 10]       = tap_addr;
    assign wr_data[128*pipe +: 128]     = tap_data;
    assign pipe_bist_start[pipe]        = tap_bist_start;
    assign bist_done[pipe]              = tap_bist_done;
    assign bist_fail[8*pipe +: 8]       = tap_bist_fail;
  end

  assign bc_ready = &credit_free;
  assign bc_idle  = &credit_full;

endmodule
