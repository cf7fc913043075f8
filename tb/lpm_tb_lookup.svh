  // LOOKUP TRAFFIC
  localparam int TRAFFIC_OFF    = 0;  // directed keys only
  localparam int TRAFFIC_FRAMES = 1;  // 127 of every 128 cycles
  localparam int TRAFFIC_HALF   = 2;  // about every other cycle

  int     traffic = TRAFFIC_OFF;
  bit     traffic_pipe [4] = '{1'b1, 1'b1, 1'b1, 1'b1};  // pipes that take generated traffic
  bit     lookup_watch = 1'b0;
  longint frame_base = 0;

  // Results are read after the rising edge, and the next keys are set up for the coming one.
  always @(negedge clk_core) begin
    if (lookup_watch) begin
      for (int p = 0; p < 4; p++)
        tb::check_pipe(p, nh_valid[p], nh_index[p], nh_handle[p]);
      tb::advance_base();
    end

    for (int p = 0; p < 4; p++) begin
      logic [31:0] addr;
      logic [15:0] handle;
      bit slot;
      // A declaration's initializer runs once in a static block, so slot is cleared here.
      slot = 1'b0;
      if (tb::key_mode == tb::ACCEPT_RISE && traffic != TRAFFIC_OFF)
        slot = 1'b1;
      else if (traffic == TRAFFIC_FRAMES)
        slot = traffic_pipe[p] && ((tb::core_cycle + 1 - frame_base) % 128) != 127;
      else if (traffic == TRAFFIC_HALF)
        slot = traffic_pipe[p] && random32()[0];
      key_valid[p] <= tb::next_key(p, slot, slot || traffic == TRAFFIC_OFF, lookup_watch, addr, handle);
      key_addr[p] <= addr;
      key_handle[p] <= handle;
    end
  end

  task automatic wait_lookups_drained();
    while (!tb::directed_empty())
      @(negedge clk_core);
    core_cycles(14);
  endtask

  task automatic check_all_routes();
    tb::queue_route_probes();
    wait_lookups_drained();
  endtask

  // One pipe at the full rate and the rest idle, so that only its credits run short.
  task automatic slow_pipe_only(input int slow);
    for (int p = 0; p < 4; p++)
      traffic_pipe[p] = (p == slow);
    traffic = TRAFFIC_FRAMES;
  endtask

  task automatic every_pipe_at_half();
    for (int p = 0; p < 4; p++)
      traffic_pipe[p] = 1'b1;
    traffic = TRAFFIC_HALF;
  endtask

  task automatic look_up(input logic [31:0] addr);
    tb::look_up_everywhere(addr);
    wait_lookups_drained();
  endtask
