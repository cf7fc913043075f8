// Core end of the result, store read and status crossings to the fabric domain.
module lpm_core_link (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_crossing_rst_n,
  input  logic        engine_rst_n,
  input  logic        scan_enable,
  input  logic        bist_active,

  // ENGINE
  input  logic        engine_ready,
  input  logic        cmd_pop,
  input  logic        result_valid,
  input  logic [3:0]  result_code,
  input  logic [30:0] occupancy,
  output logic        result_ready,
  output logic        sread_req,
  output logic [10:0] sread_index,
  input  logic        sread_done,
  input  logic [38:0] sread_route,
  input  logic [38:0] sread_link,

  // FABRIC CROSSINGS
  output logic        core_ready,      // level
  output logic        core_bist,       // level
  output logic        result_request,  // toggle
  output logic [3:0]  result_code_held,
  output logic [30:0] occupancy_held,
  input  logic        result_ack,      // toggle
  input  logic        store_request,   // toggle
  input  logic [10:0] store_request_index,
  output logic        store_ack,       // toggle
  output logic [38:0] store_route,
  output logic [38:0] store_link
);

  logic bist_clear;
  logic holds_command;
  logic drop_result;
  logic result_ack_sync;
  logic result_accept;
  logic result_send;
  logic store_request_sync;
  logic store_request_seen;
  logic drop_read;
  logic read_send;
  logic read_clk;

  // STATUS LEVELS
  // BIST_ACTIVE stays high through the clear that follows BIST, until the engine is ready again.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bist_clear <= 1'b0;
      core_ready <= 1'b0;
      core_bist  <= 1'b0;
    end else begin
      if (bist_active)
        bist_clear <= 1'b1;
      else if (engine_ready)
        bist_clear <= 1'b0;
      core_ready <= engine_ready && !bist_active;
      core_bist  <= bist_active || bist_clear;
    end
  end

  // RESULT HANDSHAKE
  lpm_sync u_result_sync (
    .clk   (clk_core),
    .rst_n (core_crossing_rst_n),
    .d     (result_ack),
    .q     (result_ack_sync)
  );

  // While the fabric end is in reset every result is taken and dropped.
  assign result_ready  = !core_crossing_rst_n || drop_result || (result_request == result_ack_sync);
  assign result_accept = result_valid && result_ready;
  assign result_send   = result_accept && core_crossing_rst_n && !drop_result;

  always_ff @(posedge clk_core) begin
    if (!core_crossing_rst_n) begin
      result_request   <= 1'b0;
      result_code_held <= '0;
    end else if (result_send) begin
      result_request   <= !result_request;
      result_code_held <= result_code;
    end
  end

  // No reset on purpose. It changes only on a send and is read only after one, whereas a
  // core reset could change it under a fabric load that is already under way.
  always_ff @(posedge clk_core) begin
    if (result_send)
      occupancy_held <= occupancy;
  end

  // A command popped before a fabric reset must not report after it.
  always_ff @(posedge clk_core) begin
    if (!engine_rst_n) begin
      holds_command <= 1'b0;
      drop_result   <= 1'b0;
    end else if (result_accept) begin
      holds_command <= 1'b0;
      drop_result   <= 1'b0;
    end else begin
      if (cmd_pop)
        holds_command <= 1'b1;
      if (!core_crossing_rst_n && holds_command)
        drop_result <= 1'b1;
    end
  end

  // STORE READ HANDSHAKE
  lpm_sync u_store_sync (
    .clk   (clk_core),
    .rst_n (core_crossing_rst_n),
    .d     (store_request),
    .q     (store_request_sync)
  );

  // The request survives BIST and is served once the engine is back, so the fabric never waits forever.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sread_req <= 1'b0;
      drop_read <= 1'b0;
    end else if (sread_req) begin
      if (sread_done) begin
        sread_req <= 1'b0;
        drop_read <= 1'b0;
      end else if (!core_crossing_rst_n) begin
        drop_read <= 1'b1;
      end
    end else if (store_request_sync != store_request_seen) begin
      sread_req <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!sread_req && store_request_sync != store_request_seen)
      sread_index <= store_request_index;
  end

  assign read_send = sread_req && sread_done && !drop_read && core_crossing_rst_n;

  always_ff @(posedge clk_core) begin
    if (!core_crossing_rst_n) begin
      store_request_seen <= 1'b0;
      store_ack          <= 1'b0;
    end else begin
      if (!sread_req && store_request_sync != store_request_seen)
        store_request_seen <= store_request_sync;
      if (read_send)
        store_ack <= !store_ack;
    end
  end

  // Held until the next read, so the fabric samples them after the acknowledge crosses.
  lpm_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_send),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    store_route <= sread_route;
    store_link  <= sread_link;
  end

endmodule
