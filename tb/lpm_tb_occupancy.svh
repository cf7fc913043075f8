  // OCCUPANCY AGAINST BOTH CLOCKS
  // Twelve core edges span the 10 ns over which the two clocks repeat, and each has its own
  // offset in the fabric period. The k-th smallest offset among the next twelve edges names
  // phase k, which holds up against the slow drift of the bench's 833 ps core period.
  function automatic longint core_edge_at_phase(input longint earliest, input int phase_index);
    realtime offset [12];
    int rank;
    for (int i = 0; i < 12; i++) begin
      realtime t;
      t = core_rise_time + (earliest + i - tb::core_cycle) * core_period - fabric_rise_time;
      offset[i] = t - fabric_period * $floor(t / fabric_period);
    end
    for (int i = 0; i < 12; i++) begin
      rank = 0;
      for (int j = 0; j < 12; j++)
        if (offset[j] < offset[i])
          rank++;
      if (rank == phase_index)
        return earliest + i;
    end
    return earliest;
  endfunction

  function automatic realtime core_edge_time(input longint edge_number);
    return core_rise_time + (edge_number - tb::core_cycle) * core_period;
  endfunction

  // Rising edge of clk_fabric that began a data phase, from the cycle count taken there.
  function automatic realtime fabric_edge_time(input longint edge_number);
    return fabric_rise_time + (edge_number - fabric_cycle) * fabric_period;
  endfunction

  task automatic wait_until(input realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic wait_core_edge(input longint edge_number);
    while (tb::core_cycle < edge_number)
      @(posedge clk_core);
  endtask

  // Back-to-back reads from the next falling edge of clk_fabric, OCCUPANCY only or RESULT and
  // OCCUPANCY in turn, ending on RESULT.
  task automatic read_run(input int count, input bit with_result);
    ahb_jobs.delete();
    for (int i = 0; i < count; i++) begin
      if (with_result)
        ahb_jobs.push_back(tb::ahb_op(1'b0, REG_RESULT));
      ahb_jobs.push_back(tb::ahb_op(1'b0, {20'(random32()), REG_OCCUPANCY}));
    end
    if (with_result)
      ahb_jobs.push_back(tb::ahb_op(1'b0, REG_RESULT));
    ahb_start();
    ahb_check_resp(RESP_OKAY);
  endtask

  // A command pushed 150 cycles before the frame that edge base opens. Its table writes wait for
  // the frames' idle slots, so it completes a fixed number of core cycles after base.
  task automatic push_framed(input longint base, input logic [1:0] op, input int length, input logic [31:0] prefix,
                             input logic [11:0] hop, input int code);
    frames_from(base);
    wait_core_edge(base - 150);
    @(negedge clk_core);
    push_command(op, length, prefix, hop, code);
  endtask

  // Time from the frame's base edge to the fabric edge that loads the command's counts.
  task automatic time_completion(input longint base, input logic [31:0] old_counts, output realtime delay);
    int found = -1;
    delay = 0;
    read_run(1500, 1'b0);
    foreach (ahb_jobs[i])
      if (found < 0 && ahb_jobs[i].rdata !== old_counts)
        found = i;
    if (found <= 0)
      fail($sformatf("a framed command did not complete within the reads (%0d)", found));
    else
      delay = fabric_edge_time(ahb_jobs[found].cycle) - core_edge_time(base);
    wait_commands();
  endtask

  // READS THAT MEET A COMPLETION
  // Block 0E0 fills word 0 with four /24 and four /32 routes, so the /24 route of block 0E1
  // takes a word of its own and its SET and DELETE change all three counts. Each command is
  // placed in frames whose base edge has the next of the twelve phases, so that its
  // completion moves one core edge at a time through the 10 ns pattern. A SET is read
  // through OCCUPANCY alone in every fabric cycle, and a DELETE through RESULT and OCCUPANCY
  // in turn. IRQ_STATUS.IDLE is set on the edge that loads RESULT, so with it enabled and
  // cleared before the command, ahb_irq tells in every read which side of that edge it lies.
  task automatic completion_sweep();
    logic [31:0] empty_counts;
    logic [31:0] full_counts;
    realtime delay [2];
    longint base;
    int moved [2][$];
    for (int i = 0; i < 4; i++) begin
      set_route(24, {12'h0E0, 12'(3 * i + 1), 8'h00}, 12'h0E0 + 12'(i));
      set_route(32, {12'h0E0, 20'(7 * i + 5)}, 12'h0E8 + 12'(i));
    end
    empty_counts = tb::occupancy_of(8, 1, 255);
    full_counts = tb::occupancy_of(9, 2, 254);
    expect_occupancy(empty_counts, "with block 0E0 in word 0");

    for (int kind = 0; kind < 2; kind++) begin
      base = tb::core_cycle + 400;
      push_framed(base, kind ? 2'd2 : 2'd1, 24, 32'h0E10_0500, 12'h0E1, tb::CODE_OK);
      time_completion(base, kind ? full_counts : empty_counts, delay[kind]);
    end

    for (int step = 0; step < 24; step++) begin
      int kind = step % 2;
      logic [31:0] earlier = kind ? full_counts : empty_counts;
      logic [31:0] later = kind ? empty_counts : full_counts;
      bit seen = 1'b0;
      int count_before;
      realtime expected;
      base = core_edge_at_phase(tb::core_cycle + 400, step / 2);
      clear_irq(2'b11);
      push_framed(base, kind ? 2'd2 : 2'd1, 24, 32'h0E10_0500, 12'h0E1, tb::CODE_OK);
      count_before = tb::done_seq - tb::count_base;
      expected = core_edge_time(base) + delay[kind];
      wait_until(expected - 40 * fabric_period);
      read_run(80, kind == 1);

      // every OCCUPANCY read whole, the change once, and each RESULT pair with one count
      // telling which side of it the read lies
      foreach (ahb_jobs[i]) begin
        logic [31:0] data = ahb_jobs[i].rdata;
        if (ahb_jobs[i].addr[11:0] != REG_OCCUPANCY)
          continue;
        if (data !== earlier && data !== later) begin
          fail($sformatf("OCCUPANCY read %s across a completion, neither %s nor %s", tb::occupancy_text(data),
                         tb::occupancy_text(earlier), tb::occupancy_text(later)));
        end else if (data === later && !seen) begin
          seen = 1'b1;
          moved[kind].push_back(int'((fabric_edge_time(ahb_jobs[i].cycle) - core_edge_time(base)) / core_period));
        end else if (data === earlier && seen) begin
          fail("OCCUPANCY went back to its old value across a completion");
        end
        if (data !== (ahb_jobs[i].irq ? later : earlier))
          fail($sformatf("OCCUPANCY reads %s with ahb_irq %b, in the cycle %s RESULT changes", tb::occupancy_text(data),
                         ahb_jobs[i].irq, ahb_jobs[i].irq ? "after" : "before"));
        if (kind == 1 && ahb_jobs[i - 1].rdata[31:16] == ahb_jobs[i + 1].rdata[31:16]) begin
          logic [31:0] owned = (int'(ahb_jobs[i - 1].rdata[31:16]) == count_before) ? earlier : later;
          if (data !== owned)
            fail($sformatf("RESULT reads count %0d on both sides of OCCUPANCY %s, whose counts are %s",
                           ahb_jobs[i - 1].rdata[31:16], tb::occupancy_text(data), tb::occupancy_text(owned)));
        end
      end
      if (!seen)
        fail($sformatf("no completion in the 80 reads around %0.1f ns", expected));
      wait_commands();
    end
    if (moved[0].size() > 0 && moved[1].size() > 0)
      $display("completion sweep: counts loaded %0d to %0d core cycles after the frame base for a SET, %0d to %0d for a DELETE",
               moved[0].min()[0], moved[0].max()[0], moved[1].min()[0], moved[1].max()[0]);

    traffic = TRAFFIC_HALF;
    for (int i = 0; i < 4; i++) begin
      delete_route(24, {12'h0E0, 12'(3 * i + 1), 8'h00});
      delete_route(32, {12'h0E0, 20'(7 * i + 5)});
    end
    expect_occupancy(tb::occupancy_of(0, 0, 256), "with the table empty again");
  endtask

  // RESETS ACROSS A RESULT
  // The core reset, the fabric reset and both together, 10 ns long, are stepped one core cycle
  // at a time from ten cycles before the fabric takes a new group's result to six after it,
  // which spans result_valid, the request's crossing and the acknowledge's return. The start
  // state is random: a group of four /24 routes and up to three one-route /32 groups. The new
  // group's /24 route then needs a word of its own, and its counts differ from the old ones in
  // every field.
  logic [37:0] sweep_start [$];

  task automatic load_sweep_start();
    foreach (sweep_start[i])
      set_route(sweep_start[i][37:32], sweep_start[i][31:0], 12'h0B0 + 12'(i));
  endtask

  task automatic run_result_reset_sweep();
    logic [31:0] old_counts;
    logic [31:0] new_counts;
    string modes [3] = '{"core reset", "fabric reset", "core and fabric resets"};
    watchdog_ns = 6.0e6;
    power_up();
    sweep_start.delete();
    for (int i = 0; i < 4; i++)
      sweep_start.push_back({6'd24, 12'h0B0, 12'(below(4096)) & 12'hFF0 | 12'(i), 8'h00});
    repeat (below(4))
      sweep_start.push_back({6'd32, 12'h0B1 + 12'(sweep_start.size()), 20'(random32())});
    load_sweep_start();
    check_store();
    old_counts = tb::occupancy_of(tb::store_valid_count(), tb::store_group_count(), tb::store_free_words());
    new_counts = tb::occupancy_of(sweep_start.size() + 1, tb::store_group_count() + 1, tb::store_free_words() - 1);

    for (int mode = 0; mode < 3; mode++) begin
      bit core = mode != 1;
      bit fabric = mode != 0;
      realtime delay;
      longint base;
      int taken [$];
      phase($sformatf("%s across a result", modes[mode]));
      base = tb::core_cycle + 400;
      push_framed(base, 2'd1, 24, 32'h0BF0_0300, 12'h0BF, tb::CODE_OK);
      time_completion(base, old_counts, delay);
      expect_occupancy(new_counts, "after the new group");
      traffic = TRAFFIC_HALF;
      delete_route(24, 32'h0BF0_0300);
      expect_occupancy(old_counts, "after the new group left");

      for (int step = -10; step <= 6; step++) begin
        realtime reset_time;
        longint reset_cycle = -1;
        int state = 0;
        base = tb::core_cycle + 400;
        push_framed(base, 2'd1, 24, 32'h0BF0_0300, 12'h0BF, tb::CODE_OK);
        reset_time = core_edge_time(base) + delay + step * core_period + core_period * (0.2 + below(60) / 100.0);
        wait_until(reset_time - 24 * fabric_period);
        fork
          read_run(40, 1'b0);
          begin
            wait_until(reset_time);
            reset_cycle = fabric_cycle;
            if (fabric) begin
              rst_fabric_n = 1'b0;
              ahb_watch = 1'b0;
              irq_enable_model = 2'b00;
            end
            if (core)
              assert_core_reset();
            traffic = TRAFFIC_HALF;
            #10.0;
            if (fabric)
              rst_fabric_n = 1'b1;
            if (core)
              release_core_reset();
          end
        join

        // Before the reset the old counts or the new group's, after it 0. The read in the
        // fabric cycle in which a core reset asserts is not defined.
        foreach (ahb_jobs[i]) begin
          logic [31:0] data = ahb_jobs[i].rdata;
          if (core && ahb_jobs[i].cycle == reset_cycle)
            continue;
          if (ahb_jobs[i].cycle > reset_cycle) begin
            if (data !== 32'h0)
              fail($sformatf("OCCUPANCY reads %s after the %s, %0d cycles from the result", tb::occupancy_text(data),
                             modes[mode], step));
          end else if (data === new_counts) begin
            state = 1;
          end else if (data !== old_counts || state == 1) begin
            fail($sformatf("OCCUPANCY reads %s before the %s, %0d cycles from the result, with old value %s and new %s",
                           tb::occupancy_text(data), modes[mode], step, tb::occupancy_text(old_counts),
                           tb::occupancy_text(new_counts)));
          end
        end

        if (state == 1)
          taken.push_back(step);

        // The next completion: the reloaded start set after a core reset, and the whole store,
        // the dropped result's group included, after a fabric reset alone.
        fabric_cycles(3);
        ahb_watch = 1'b1;
        if (core) begin
          wait_core_ready_after_release();
          wait_lookups_running();
          load_sweep_start();
          expect_occupancy(old_counts, $sformatf("after the start set was loaded again (%s)", modes[mode]));
        end else begin
          expect_reset_values(1'b1);
          tb::fabric_reset_resolve(1'b1);
          run_command(2'd0, 24, 32'h0BF0_0300, 12'h0BF, tb::CODE_BAD_OP);
          expect_occupancy(new_counts, "from a command of operation 0 after the fabric reset");
          delete_route(24, 32'h0BF0_0300);
          expect_occupancy(old_counts, "after the new group left");
        end
      end
      // The steps must straddle the fabric's load of the result.
      $display("%s: the new counts were read before the reset at steps %p", modes[mode], taken);
      if (taken.size() == 0 || taken.size() == 17)
        fail($sformatf("the %s steps do not straddle the result's arrival", modes[mode]));
      check_all_routes();
      check_store();
    end
  endtask

  // GENERATED CHURN
  // The generated commands run one at a time under lookup traffic aimed at their blocks, after
  // the seed-case routes, and each must end with the reference model's code and counts.
  task automatic run_occupancy_churn();
    phase("generated churn: rebuilds, shrinks, removals, shared-word releases and joins");
    expect_occupancy(OCCUPANCY_CASE_START, "after the seed-case routes");
    for (int i = 0; i < OCCUPANCY_CASE_COMMANDS; i++) begin
      logic [31:0] prefix = occupancy_case[i][79:48];
      if (occupancy_case[i][85:80] >= 12)
        tb::add_focus(prefix, 12);
    end
    every_pipe_at_half();
    for (int i = 0; i < OCCUPANCY_CASE_COMMANDS; i++) begin
      logic [87:0] command = occupancy_case[i];
      logic [31:0] result;
      run_command(command[87:86], int'(command[85:80]), command[79:48], command[47:36], int'(command[35:32]));
      expect_occupancy(command[31:0], $sformatf("after generated command %0d", i));
      ahb_read(REG_RESULT, result);
      if (result[3:0] !== command[35:32])
        fail($sformatf("RESULT reads %h after generated command %0d, code %0d expected", result, i, command[35:32]));
      if (i % 64 == 63)
        check_all_routes();
    end
    tb::focus.delete();
    check_all_routes();
    check_store();
  endtask
