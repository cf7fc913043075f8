  // RESETS AND CLEARS
  localparam int STORE_CLEAR_CYCLES = 2048;
  localparam int TOP_MARCH_CYCLES   = 20480;

  longint core_release_edge = 0;
  int     window_generation = 0;
  longint first_key_after_clear = -1;

  // Keys stop at once and restart after the pipes' clear. The first key taken is found in a
  // wide window and then held to the clear length.
  int first_key_min = 258;
  int first_key_max = 264;

  task automatic lookup_window_after(input longint release_edge, input int generation);
    while (tb::core_cycle + 1 < release_edge + 240)
      @(negedge clk_core);
    if (generation != window_generation)
      return;
    tb::lookups_starting();
    while (tb::core_cycle + 1 < release_edge + 300)
      @(negedge clk_core);
    if (generation != window_generation)
      return;
    if (traffic != TRAFFIC_OFF) begin
      first_key_after_clear = tb::first_accept_edge[0] - release_edge;
      for (int p = 0; p < 4; p++) begin
        if (!tb::rise_seen[p])
          fail($sformatf("pipe %0d took no key in the 60 cycles after its clear", p));
        else if (tb::first_accept_edge[p] != tb::first_accept_edge[0])
          fail("pipes took their first keys in different cycles");
      end
      if (first_key_after_clear < first_key_min || first_key_after_clear > first_key_max)
        fail($sformatf("first key taken %0d cycles after the release, expected %0d to %0d", first_key_after_clear,
                       first_key_min, first_key_max));
    end
    tb::key_mode = tb::ACCEPT_MUST;
  endtask

  task automatic stop_lookups();
    int generation = ++window_generation;
    tb::lookups_stopping();
    fork
      begin
        core_cycles(4);
        if (generation == window_generation)
          tb::key_mode = tb::ACCEPT_NONE;
      end
    join_none
  endtask

  task automatic restart_lookups(input longint release_edge);
    int generation = ++window_generation;
    tb::key_mode = tb::ACCEPT_NONE;
    fork
      lookup_window_after(release_edge, generation);
    join_none
  endtask

  task automatic wait_lookups_running();
    while (tb::key_mode != tb::ACCEPT_MUST)
      @(negedge clk_core);
  endtask

  // A release is placed away from the clock edges, so that the cycle it falls in is certain.
  task automatic between_core_edges();
    @(posedge clk_core);
    #(core_period * (0.2 + below(60) / 100.0));
  endtask

  task automatic between_fabric_edges();
    @(posedge clk_fabric);
    #(fabric_period * (0.2 + below(60) / 100.0));
  endtask

  task automatic assert_core_reset();
    rst_core_n = 1'b0;
    stop_lookups();
    tb::clear_route_set();
  endtask

  task automatic release_core_reset();
    rst_core_n = 1'b1;
    core_release_edge = tb::core_cycle + 1;
    first_key_min = 258;
    first_key_max = 264;
    restart_lookups(core_release_edge);
  endtask

  task automatic core_reset(input realtime length_ns = 10.0);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  // CORE_READY may rise only once the store is cleared, and must follow within a few cycles.
  // No command can complete before it, so OCCUPANCY reads 0 throughout.
  task automatic wait_core_ready_after_release();
    logic [31:0] status;
    longint ready_edge;
    int tries = 0;
    do begin
      ahb_jobs.delete();
      ahb_jobs.push_back(tb::ahb_op(1'b0, REG_STATUS));
      ahb_jobs.push_back(tb::ahb_op(1'b0, REG_OCCUPANCY));
      ahb_start();
      ahb_check_resp(RESP_OKAY);
      status = ahb_jobs[0].rdata;
      if (status[31:5] !== '0)
        fail($sformatf("STATUS reserved bits read %h", status));
      if (ahb_jobs[1].rdata !== 32'h0)
        fail($sformatf("OCCUPANCY reads %s with STATUS %h, before any command after the clear",
                       tb::occupancy_text(ahb_jobs[1].rdata), status));
      if (++tries > 30000) begin
        fail("CORE_READY never rose");
        return;
      end
    end while (status[STATUS_CORE_READY] !== 1'b1);
    ready_edge = tb::core_cycle;
    if (ready_edge - core_release_edge < STORE_CLEAR_CYCLES)
      fail($sformatf("CORE_READY rose %0d core cycles after the release, before the store clear", ready_edge - core_release_edge));
    if (ready_edge - core_release_edge > STORE_CLEAR_CYCLES + 50)
      fail($sformatf("CORE_READY rose %0d core cycles after the release", ready_edge - core_release_edge));
    if (status[4:1] !== 4'b0010 && status[4:1] !== 4'b0110)
      fail($sformatf("STATUS %h after the clear", status));
  endtask

  task automatic phase(input string name);
    $display("%0.1f ns: %s", $realtime, name);
  endtask

  task automatic expect_reset_values(input bit fabric, input bit prefix_written = 1'b0);
    logic [11:0] offsets [$] = '{REG_CMD_OP, REG_RESULT, REG_STORE_ROUTE, REG_STORE_ROUTE_HI,
                                 REG_STORE_LINK, REG_STORE_LINK_HI, REG_OCCUPANCY};
    if (fabric && !prefix_written)
      offsets.push_back(REG_CMD_PREFIX);
    if (fabric) begin
      offsets.push_back(REG_CMD_NEXTHOP);
      offsets.push_back(REG_IRQ_STATUS);
      offsets.push_back(REG_IRQ_ENABLE);
      offsets.push_back(REG_STORE_INDEX);
    end
    expect_reg(REG_ID, BLOCK_ID);
    foreach (offsets[i])
      expect_reg(offsets[i], 32'h0);
  endtask

  // Power-up: every reset low with the clocks running, the fabric released, then the core.
  // trst_n stays low and tck stopped, as in mission use. Outputs are judged from the fourth
  // core cycle of the reset, once the synchronous resets have acted.
  task automatic power_up(input bit with_traffic = 1'b1);
    // At time zero the resets fall before the first clk_core edge (at 0.416 ns), so that no
    // register is clocked from a start state that no reset has cleared.
    #0.1;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    trst_n = 1'b0;
    tb::key_mode = tb::ACCEPT_NONE;
    if (with_traffic)
      traffic = TRAFFIC_HALF;
    core_cycles(4);
    lookup_watch = 1'b1;
    scan_watch = 1'b1;
    tap_watch = 1'b1;
    #(20.0 + below(20));
    between_fabric_edges();
    rst_fabric_n = 1'b1;
    fabric_cycles(3);
    ahb_watch = 1'b1;
    #(below(10));
    between_core_edges();
    release_core_reset();
    fabric_cycles(3);
    expect_reg(REG_STATUS, 32'h4, 32'h17);
    ahb_write(REG_CMD_OP, 32'h0000_1801, RESP_ERROR);
    ahb_write(REG_STORE_INDEX, 32'h5, RESP_ERROR);
    expect_reset_values(1'b1);
    wait_core_ready_after_release();
    if (with_traffic)
      wait_lookups_running();
  endtask

  // TESTS IN SEQUENCE
  realtime test_start = 0;        // watchdog_ns counts from here
  longint  test_results_base = 0;

  task automatic start_test(input string name);
    tb::test_name = name;
    test_start = $realtime;
    test_results_base = tb::results_total;
    phase($sformatf("test %s", name));
  endtask

  task automatic drain_test();
    wait_lookups_drained();
    traffic = TRAFFIC_OFF;
    core_cycles(20);
    if (lookup_watch && tb::results_total == test_results_base)
      fail("no lookup result was seen");
  endtask

  // Every test begins with power_up(), which resets the design but not the bench. The route
  // set, the lookup window and the watchers are put back as at time zero, and the outputs go
  // unwatched until power_up() has held the resets for four cycles.
  task automatic end_test();
    drain_test();
    if (tck_running)
      stop_tck();

    lookup_watch = 1'b0;
    scan_watch = 1'b0;
    tap_watch = 1'b0;
    ahb_watch = 1'b0;
    assert_core_reset();
    rst_fabric_n = 1'b0;
    trst_n = 1'b0;
    core_cycles(8);

    irq_enable_model = 2'b00;
    command_resp_free = 1'b0;
    for (int p = 0; p < 4; p++)
      traffic_pipe[p] = 1'b1;
    tb::focus.delete();
    tb::reject_expected = 1'b0;
    tb::last_code = tb::CODE_OK;
  endtask

  task automatic finish_run();
    drain_test();
    $display("results %0d, latency %0d to %0d cycles", tb::results_total, tb::latency_min, tb::latency_max);
    if (tb::errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", tb::errors);
    $finish;
  endtask

  // STORE READ-BACK
  task automatic check_store(input int entries = -1);
    int count;
    logic [38:0] route;
    logic [38:0] link;
    wait_commands();
    tb::catch_up();
    count = tb::store_entries_to_read(entries);
    tb::store_route.delete();
    tb::store_link.delete();
    for (int index = 0; index < count; index++) begin
      store_read(index, route, link);
      tb::store_route.push_back(route);
      tb::store_link.push_back(link);
    end
    tb::check_store_image();
    expect_occupancy_of_store();
  endtask

  // The counts of the store image just read back, FREE_WORDS from the words that its records
  // cover. It reads 0 until a command completes after a reset or BIST.
  task automatic expect_occupancy_of_store();
    logic [31:0] expected;
    expected = tb::occupancy_of(tb::store_valid_count(), tb::store_group_count(), tb::store_free_words());
    if (tb::done_seq == tb::count_base)
      expected = 32'h0;
    else if (tb::store_free_words() < 32)
      fail($sformatf("the store's records leave %0d free words, fewer than 32", tb::store_free_words()));
    expect_occupancy(expected, "after the store read-back");
  endtask

  // ROUTE SETS
  task automatic load_short_routes();
    set_route(8, 32'h0A00_0000, 12'h008);
    set_route(12, 32'h0A10_0000, 12'h00C);
    set_route(11, 32'hAC00_0000, 12'h00B);
    set_route(10, 32'hC0C0_0000, 12'h00A);
  endtask

  // Routes of one block, /24 and /32 mixed.
  task automatic load_group(input logic [11:0] block, input int count, input logic [11:0] hop_base);
    for (int i = 0; i < count; i++) begin
      if (random32()[0])
        set_route(24, {block, 20'(random32()) & 20'hFFF00}, hop_base + 12'(i));
      else
        set_route(32, {block, 20'(random32())}, hop_base + 12'(i));
    end
  endtask

  // A random command on the live route set, kept well inside the capacity.
  task automatic push_random_command(input logic [11:0] blocks [$]);
    int kind = below(100);
    logic [11:0] block = blocks[below(blocks.size())];
    logic [37:0] keys [$];
    foreach (tb::routes[key])
      keys.push_back(key);
    if (kind < 30 || keys.size() == 0) begin
      if (random32()[0])
        push_command(2'd1, 24, {block, 20'(random32()) & 20'hFFF00}, 12'(1 + below(4095)));
      else
        push_command(2'd1, 32, {block, 20'(random32())}, 12'(1 + below(4095)));
    end else if (kind < 55) begin
      logic [37:0] key = keys[below(keys.size())];
      push_command(2'd1, key[37:32], key[31:0], 12'(1 + below(4095)));
    end else if (kind < 80) begin
      logic [37:0] key = keys[below(keys.size())];
      if (key[37:32] == 24 || key[37:32] == 32)
        push_command(2'd2, key[37:32], key[31:0], 12'h0);
      else
        push_command(2'd1, 32, {block, 20'(random32())}, 12'(1 + below(4095)));
    end else if (kind < 90) begin
      push_command(2'd1, 32, {12'(random32()), 20'(random32())}, 12'(1 + below(4095)));
    end else begin
      int length = 9 + below(4);
      logic [31:0] prefix = {block, 20'h0};
      if (random32()[0])
        push_command(2'd1, length, prefix, 12'(1 + below(4095)));
      else
        push_command(2'd2, length, prefix, 12'h0);
    end
  endtask

  // WORKLOAD
  // All four pipes look up on 127 of every 128 cycles while commands keep the engine busy.
  task automatic run_workload();
    logic [11:0] blocks [$] = '{12'h0A1, 12'h0A2, 12'hAC0, 12'hC0C, 12'h0A5, 12'h641, 12'h0B0, 12'hC8A};
    int commands = 0;
    longint start_cycle;
    longint frames;
    realtime start_ns;
    watchdog_ns = 600000;
    power_up();
    set_irq_enable(2'b01);
    load_short_routes();
    foreach (blocks[i])
      load_group(blocks[i], 2 + below(5), 12'(16 * i + 16));
    check_all_routes();

    phase("power window, whole frames");
    while ((tb::core_cycle + 1) % 128 != 0)
      @(negedge clk_core);
    frame_base = tb::core_cycle + 1;
    traffic = TRAFFIC_FRAMES;
    core_cycles(20);
    while ((tb::core_cycle + 1 - frame_base) % 128 != 0)
      @(negedge clk_core);
    start_cycle = tb::core_cycle;
    start_ns = $realtime;
    tb::results_counted = 0;
    tb::count_results = 1'b1;

    phase("the largest group grows past its range, then the rest at random");
    for (int i = 0; i < 6; i++)
      push_command(2'd1, 32, {12'h0A2, 20'(random32())}, 12'(12'h700 + i));
    while (commands < 30 && $realtime - start_ns < 60000.0) begin
      poll_result();
      if (tb::pushed_seq - tb::done_seq < 4) begin
        push_random_command(blocks);
        commands++;
      end else begin
        fabric_cycles(16);
      end
    end
    wait_commands();
    core_cycles(256);
    while ((tb::core_cycle - start_cycle) % 128 != 0)
      @(negedge clk_core);
    tb::count_results = 1'b0;
    frames = (tb::core_cycle - start_cycle) / 128;
    $display("FIGURE lookups_per_kcycle %0.2f", tb::results_counted * 1000.0 / (frames * 128));
    $display("FIGURE latency_cycles %0d", tb::latency_max);
    $display("FIGURE workload_from_ns %0.1f", start_ns);
    $display("FIGURE workload_to_ns %0.1f", $realtime);
    $display("window %0d frames, %0d commands", frames, tb::pushed_seq);
    if (tb::results_counted != frames * 127 * 4)
      fail($sformatf("%0d results in %0d frames, expected %0d", tb::results_counted, frames, frames * 127 * 4));
    if (tb::latency_min != 12 || tb::latency_max != 12)
      fail($sformatf("latency %0d to %0d cycles", tb::latency_min, tb::latency_max));

    traffic = TRAFFIC_HALF;
    check_irq_status();
    check_all_routes();
    check_store();
  endtask

  // UPDATES
  task automatic expect_lookup(input logic [31:0] addr, input logic [11:0] hop);
    if (tb::lpm(addr) !== hop)
      fail($sformatf("bench model gives %h for %h, the case needs %h", tb::lpm(addr), addr, hop));
    look_up(addr);
  endtask

  task automatic run_updates();
    logic [63:0] record;
    logic [11:0] blocks [$] = '{12'h0A3, 12'h0A4, 12'h641, 12'hC8A, 12'h0D0, 12'h0D1};
    watchdog_ns = 3.0e6;
    power_up();
    set_irq_enable(2'b11);

    phase("OCCUPANCY read across completions at each of twelve phases between the clocks");
    completion_sweep();

    // Table writes must flow with every pipe idle.
    phase("commands with every pipe idle");
    traffic = TRAFFIC_OFF;
    command_limit_us = 100;
    set_route(32, 32'h0A30_0105, 12'h331);
    set_route(12, 32'h0A50_0000, 12'h332);
    delete_route(32, 32'h0A30_0105);
    command_limit_us = 2000;
    traffic = TRAFFIC_HALF;
    expect_lookup(32'h0A30_0105, 12'h000);
    expect_lookup(32'h0A50_0105, 12'h332);

    // The first two groups share word 0. The first one's /24 then moves it to the lowest free
    // word, since a group never takes its own word again.
    phase("first group at word 0, second group number 1 beside it, then a move");
    set_route(32, 32'h0A10_0105, 12'h321);
    set_route(32, 32'h0A20_0105, 12'h322);
    check_store(16);
    record = tb::group_record(0);
    if (record[34] !== 1'b1 || record[33] !== 1'b1 || record[17:10] !== 8'd0 || record[8:0] !== 9'b0001_0_0000 ||
        tb::store_route[record[45:35]][31:20] !== 12'h0A1)
      fail($sformatf("first group record %h, expected block 0A1 in /32 slot 0 of shared word 0", record));
    record = tb::group_record(1);
    if (record[34] !== 1'b1 || record[33] !== 1'b1 || record[17:10] !== 8'd0 || record[8:0] !== 9'b0010_0_0000 ||
        tb::store_route[record[45:35]][31:20] !== 12'h0A2)
      fail($sformatf("second group record %h, expected block 0A2 in /32 slot 1 of shared word 0", record));
    set_route(24, 32'h0A10_0100, 12'h324);
    check_store(16);
    record = tb::group_record(0);
    if (record[33] !== 1'b1 || record[17:10] !== 8'd1 || record[8:0] !== 9'b0001_0_0001)
      fail($sformatf("first group record %h, expected slot 0 of both banks in shared word 1", record));
    record = tb::group_record(1);
    if (record[17:10] !== 8'd0 || record[8:0] !== 9'b0010_0_0000)
      fail($sformatf("second group record %h changed by its neighbour's move", record));

    phase("a block without a group whose next hop aliases a seed address");
    set_route(12, 32'h0B00_0000, 12'h123);
    set_route(12, 32'h0C00_0000, 12'h001);
    set_route(12, 32'h0E00_0000, 12'h000, tb::CODE_BAD_NEXTHOP);
    expect_lookup(32'h0B00_0105, 12'h123);
    expect_lookup(32'h0B00_01FF, 12'h123);
    expect_lookup(32'h0C00_0105, 12'h001);
    expect_lookup(32'h0A10_0105, 12'h321);
    expect_lookup(32'h0A10_01FF, 12'h324);
    expect_lookup(32'h0A20_0105, 12'h322);

    phase("next-hop change, host bits, two commands on one route in queue order");
    set_route(32, 32'h0A10_0105, 12'h3A1);
    expect_lookup(32'h0A10_0105, 12'h3A1);
    set_route(24, 32'h0A10_03FF, 12'h325);
    expect_lookup(32'h0A10_0377, 12'h325);
    push_command(2'd1, 32, 32'h0A10_0777, 12'h111);
    push_command(2'd1, 32, 32'h0A10_0777, 12'h222);
    push_command(2'd2, 32, 32'h0A10_0777, 12'h000);
    push_command(2'd1, 32, 32'h0A10_0777, 12'h333);
    wait_commands();
    expect_lookup(32'h0A10_0777, 12'h333);
    delete_route(24, 32'h0A10_C800, tb::CODE_NOT_FOUND);
    delete_route(32, 32'h0A10_0100, tb::CODE_NOT_FOUND);
    delete_route(5, 32'h0A10_0000, tb::CODE_NOT_FOUND);
    clear_irq(2'b01);

    phase("a group grown past its range, word by word, then shrunk");
    for (int i = 0; i < 24; i++)
      set_route(24, 32'h0A10_0500 + (i << 9), 12'h500 + 12'(i));
    for (int i = 0; i < 10; i++)
      set_route(32, {12'h0A1, 20'(random32())}, 12'h600 + 12'(i));
    check_all_routes();
    check_store();
    for (int i = 0; i < 24; i += 2)
      delete_route(24, 32'h0A10_0500 + (i << 9));
    check_all_routes();
    check_store();

    // A /0 change scans all 1,024 first-stage words, so it is added once and left in place.
    phase("short routes over live groups");
    set_route(8, 32'h0A00_0000, 12'h008);
    expect_lookup(32'h0A10_FF01, 12'h008);
    set_route(12, 32'h0A10_0000, 12'h00C);
    expect_lookup(32'h0A10_FF01, 12'h00C);
    expect_lookup(32'h0A20_FF01, 12'h008);
    begin
      realtime start = $realtime;
      set_route(0, 32'h0000_0000, 12'h0FF);
      $display("FIGURE short_route_0_us %0.1f", ($realtime - start) / 1000.0);
      if ($realtime - start > 750000.0)
        fail($sformatf("a /0 route took %0.1f us, over the 0.75 ms stated", ($realtime - start) / 1000.0));
    end
    expect_lookup(32'h0A20_0105, 12'h322);
    expect_lookup(32'h5A5A_5A5A, 12'h0FF);
    check_store();
    delete_route(12, 32'h0A10_0000);
    expect_lookup(32'h0A10_FF01, 12'h008);
    delete_route(8, 32'h0A00_0000);
    expect_lookup(32'h0A10_FF01, 12'h0FF);
    check_store();

    phase("groups removed and numbers reused");
    foreach (blocks[i])
      load_group(blocks[i], 1 + below(6), 12'h800 + 12'(i * 16));
    check_store();
    delete_route(32, 32'h0A20_0105);
    check_store();
    set_route(32, 32'h0F00_0001, 12'h0F1);
    check_store();
    record = tb::group_record(1);
    if (record[34] !== 1'b1 || tb::store_route[record[45:35]][31:20] !== 12'h0F0)
      fail($sformatf("group 1 record %h, expected the new block 0F0 in the freed group", record));

    phase("random commands queued back to back under traffic");
    traffic = TRAFFIC_FRAMES;
    for (int i = 0; i < 40; i++) begin
      push_random_command(blocks);
      if (i % 4 == 3)
        wait_commands();
    end
    wait_commands();
    traffic = TRAFFIC_HALF;
    check_all_routes();
    check_store();
    check_irq_status();

    phase("groups that fit only from a chosen seed on");
    load_seed_groups();
  endtask

  // CAPACITY AND REJECTION
  task automatic snapshot_store(ref logic [38:0] image [$]);
    check_store();
    image.delete();
    foreach (tb::store_route[i]) begin
      image.push_back(tb::store_route[i]);
      image.push_back(tb::store_link[i]);
    end
  endtask

  task automatic expect_store_unchanged(ref logic [38:0] image [$]);
    logic [38:0] now [$];
    snapshot_store(now);
    if (now.size() != image.size())
      fail("store read-back sizes differ");
    foreach (image[i])
      if (i < now.size() && now[i] !== image[i])
        fail($sformatf("store word %0d changed from %h to %h after a rejected command", i, image[i], now[i]));
  endtask

  task automatic fill_with(input int length, input logic [31:0] first, input logic [31:0] step, input int count,
                           input logic [11:0] hop_base);
    for (int i = 0; i < count; i++) begin
      push_command(2'd1, length, first + step * i, hop_base + 12'(i));
      if (tb::pushed_seq - tb::done_seq >= 6)
        wait_commands();
    end
    wait_commands();
  endtask

  task automatic run_capacity();
    logic [38:0] image [$];
    int lengths [$] = '{13, 16, 23, 25, 31, 33, 48, 63};
    watchdog_ns = 3.0e6;
    power_up();
    set_irq_enable(2'b01);

    // Group 0 takes the block, and an aligned run of n routes needs the smallest size S
    // with 4S at least n. Each growth is emitted while one pipe returns its credits slowly.
    phase("128 /24 routes of one /16 fill one group's /24 bank at 32 words");
    slow_pipe_only(3);
    fill_with(24, 32'h0A10_0000, 32'h100, 48, 12'h400);
    slow_pipe_only(2);
    fill_with(24, 32'h0A10_3000, 32'h100, 16, 12'h430);
    expect_group_seeds(0, 12'h0A1, 0, 0, 4);
    fill_with(24, 32'h0A10_4000, 32'h100, 1, 12'h440);
    expect_group_seeds(0, 12'h0A1, 0, 0, 5);
    fill_with(24, 32'h0A10_4100, 32'h100, 63, 12'h441);
    every_pipe_at_half();
    check_all_routes();
    snapshot_store(image);
    set_route(24, 32'h0A10_8000, 12'h480, tb::CODE_NO_SEED);
    fabric_cycles(2);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low after a rejected command with REJECT enabled");
    check_irq_status();
    expect_store_unchanged(image);
    expect_lookup(32'h0A10_8001, 12'h000);
    check_all_routes();
    clear_irq(2'b01);
    fabric_cycles(2);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after REJECT was cleared");
    phase("changes in place on the full group under traffic");
    traffic = TRAFFIC_FRAMES;
    set_route(24, 32'h0A10_0500, 12'h4F5);
    delete_route(24, 32'h0A10_0600);
    expect_lookup(32'h0A10_0601, 12'h000);
    set_route(24, 32'h0A10_0600, 12'h4F6);
    traffic = TRAFFIC_HALF;
    check_all_routes();

    // Spaced 16 apart, the run puts five routes in a word under /32 seeds 0 and 1 at every
    // size, so it lands on seed 2 and uses every offset bit of that seed.
    phase("128 /32 routes spaced 16 apart fill the /32 bank of a second group");
    slow_pipe_only(1);
    fill_with(32, 32'h0A20_C000, 32'h10, 48, 12'h900);
    slow_pipe_only(0);
    fill_with(32, 32'h0A20_C300, 32'h10, 80, 12'h930);
    every_pipe_at_half();
    check_all_routes();
    snapshot_store(image);
    expect_group_seeds(1, 12'h0A2, 0, 2, 5);
    set_route(32, 32'h0A20_C008, 12'h980, tb::CODE_NO_SEED);
    expect_store_unchanged(image);
    check_all_routes();
    clear_irq(2'b01);

    phase("commands rejected for their fields");
    run_command(2'd0, 24, 32'h0A10_8000, 12'h001, tb::CODE_BAD_OP);
    run_command(2'd3, 32, 32'h0A10_8000, 12'h001, tb::CODE_BAD_OP);
    foreach (lengths[i])
      run_command(2'd1, lengths[i], 32'h0A10_8000, 12'h001, tb::CODE_BAD_LENGTH);
    run_command(2'd2, 20, 32'h0A10_0000, 12'h001, tb::CODE_BAD_LENGTH);
    run_command(2'd1, 24, 32'h0A10_8000, 12'h000, tb::CODE_BAD_NEXTHOP);
    run_command(2'd2, 24, 32'h0A10_8000, 12'h000, tb::CODE_NOT_FOUND);
    run_command(2'd2, 12, 32'h0A10_0000, 12'h000, tb::CODE_NOT_FOUND);
    check_irq_status();
    clear_irq(2'b01);

    // Four more 32-word groups and a 16-word group of aligned runs, and 128 one-route groups
    // in the last 16 words, take every range but the one kept free, so a new group finds no
    // free slot. A growing group cannot fill the last hole itself, since the only window for
    // it would hold its own room.
    phase("six 32-word groups, a 16-word group and 128 one-route groups, then one group more");
    for (int g = 0; g < 4; g++)
      fill_with(24, {12'h100 + 12'(g), 20'h0}, 32'h100, 65, 12'hA00 + 12'(80 * g));
    fill_with(24, 32'h1040_0000, 32'h100, 33, 12'hD00);
    fill_with(24, 32'h4000_0000, 32'h0020_0000, 64, 12'hE00);
    fill_with(32, 32'h4010_0001, 32'h0020_0000, 64, 12'hE40);
    snapshot_store(image);
    if (tb::free_ranges_32() != 1)
      fail($sformatf("%0d free 32-word ranges with every other range taken", tb::free_ranges_32()));
    set_route(32, 32'h2000_0000, 12'hB00, tb::CODE_NO_RANGE);
    expect_store_unchanged(image);
    expect_lookup(32'h2000_0000, 12'h000);
    check_all_routes();
    check_irq_status();
    clear_irq(2'b01);

    phase("a 32-word group rebuilt into the kept range, changes and deletes in a full table");
    rebuild_into_kept_range();
    traffic = TRAFFIC_FRAMES;
    set_route(24, 32'h1010_0500, 12'hB21);
    delete_route(24, 32'h1010_4000);
    delete_route(24, 32'h0A10_0700);
    set_route(32, 32'h0A20_C010, 12'hB22);
    set_route(24, 32'h1040_0700, 12'hB23);
    traffic = TRAFFIC_HALF;
    check_all_routes();
    check_store();
  endtask

  // Block 100 holds tags 0 to 64 at 32 words under seed 0, three of them in word 0. Tag 96
  // makes four there in place, and tag 128 a fifth, so seed 1 rebuilds all 67 at 32 words.
  // The old range is a whole 32-word range, so the copy may go to the kept one, and the old
  // range is kept free afterwards.
  task automatic rebuild_into_kept_range();
    int group;
    int kept = -1;
    int old_base;
    logic [63:0] record;
    check_store();
    for (int base = 0; base < 256 && kept < 0; base += 32) begin
      bit free = 1'b1;
      for (int word = base; word < base + 32; word++)
        free &= tb::word_free(word);
      if (free)
        kept = base;
    end
    group = tb::group_of_block(12'h100);
    if (group < 0 || kept < 0) begin
      fail("no group for block 100 or no free 32-word range");
      return;
    end
    old_base = tb::group_record(group)[17:10];
    set_route(24, 32'h1000_6000, 12'hB11);
    expect_group_record(group, 12'h100, 0, 0, 5, old_base);
    traffic = TRAFFIC_FRAMES;
    tb::add_focus(32'h1000_0000, 12);
    set_route(24, 32'h1000_8000, 12'hB12);
    tb::focus.delete();
    traffic = TRAFFIC_HALF;
    expect_group_record(group, 12'h100, 1, 0, 5, kept);
    check_store();
    for (int word = old_base; word < old_base + 32; word++)
      if (!tb::word_free(word)) begin
        fail($sformatf("word %0d of the old 32-word range still owned after the rebuild", word));
        break;
      end
  endtask

  // GROUP RECORDS
  task automatic read_group_record(input int group, output logic [63:0] record);
    logic [38:0] route;
    logic [38:0] link;
    for (int slice = 0; slice < 4; slice++) begin
      store_read(4 * group + slice, route, link);
      record[16 * slice +: 16] = link[15:0];
    end
  endtask

  task automatic expect_group_record(input int group, input logic [11:0] block, input int seed_24, input int seed_32,
                                     input int size_log2, input int base = -1);
    logic [63:0] record;
    logic [38:0] head;
    logic [38:0] link;
    read_group_record(group, record);
    store_read(record[45:35], head, link);
    if (record[34] !== 1'b1 || head[38] !== 1'b1 || head[31:20] !== block)
      fail($sformatf("group %0d record %h does not hold block %h", group, record, block));
    if (int'(record[20:18]) != size_log2)
      fail($sformatf("group %0d (block %h) has %0d words, expected %0d", group, block, 1 << record[20:18], 1 << size_log2));
    if (seed_24 >= 0 && (int'(record[4:0]) != seed_24 || int'(record[9:5]) != seed_32))
      fail($sformatf("group %0d (block %h) seeds %0d and %0d, expected %0d and %0d", group, block, record[4:0],
                     record[9:5], seed_24, seed_32));
    if (base >= 0 && int'(record[17:10]) != base)
      fail($sformatf("group %0d (block %h) range at word %0d, expected %0d", group, block, record[17:10], base));
  endtask

  task automatic expect_group_seeds(input int group, input logic [11:0] block, input int seed_24, input int seed_32,
                                    input int size_log2);
    expect_group_record(group, block, seed_24, seed_32, size_log2);
  endtask

  // RESETS
  // The first access after a fabric reset: the release is placed just after a rising edge,
  // and the write's address phase is sampled at the given edge after it.
  task automatic fabric_reset_then_write(input int edge_number, input logic [31:0] value);
    @(posedge clk_fabric);
    #(fabric_period * 0.3);
    rst_fabric_n = 1'b0;
    ahb_watch = 1'b0;
    irq_enable_model = 2'b00;
    #10.0;
    @(posedge clk_fabric);
    #(fabric_period * 0.3);
    rst_fabric_n = 1'b1;
    ahb_watch = 1'b1;
    repeat (edge_number - 1) @(posedge clk_fabric);
    ahb_write(REG_CMD_PREFIX, value);
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [63:0] captured;
    logic [11:0] blocks [$] = '{12'h0A1, 12'h0A2, 12'hC0C};
    watchdog_ns = 3.0e6;
    power_up();
    load_short_routes();
    foreach (blocks[i])
      load_group(blocks[i], 3 + below(4), 12'h100 + 12'(i * 16));
    check_all_routes();

    phase("core reset alone, in mid-traffic, fabric registers kept");
    set_irq_enable(2'b10);
    ahb_write(REG_CMD_PREFIX, 32'hC0DE_0001);
    ahb_write(REG_CMD_NEXTHOP, 32'h0000_0ABC);
    clear_irq(2'b11);
    core_cycles(below(200));
    between_core_edges();
    core_reset(10.0 + below(10));
    expect_reg(REG_OCCUPANCY, 32'h0);
    fabric_cycles(4);
    expect_reg(REG_STATUS, 32'h04, 32'h1F & ~32'h08);
    ahb_write(REG_CMD_OP, 32'h0000_1801, RESP_ERROR);
    ahb_write(REG_STORE_INDEX, 32'h1, RESP_ERROR);
    expect_reg(REG_RESULT, 32'h0);
    expect_reg(REG_CMD_PREFIX, 32'hC0DE_0001);
    expect_reg(REG_CMD_NEXTHOP, 32'h0000_0ABC);
    expect_reg(REG_IRQ_ENABLE, 32'h2);
    expect_reg(REG_STORE_ROUTE_HI, 32'h0);
    wait_core_ready_after_release();
    set_route(32, 32'h0A10_0001, 12'h0F0);
    expect_occupancy(tb::occupancy_of(1, 1, 255), "after the first route loaded after a core reset");
    wait_lookups_running();
    check_all_routes();
    check_store(16);
    check_irq_status();

    phase("core reset in mid-rebuild leaves no result and an empty store");
    foreach (blocks[i])
      load_group(blocks[i], 4, 12'h200 + 12'(i * 16));
    for (int i = 0; i < 6; i++)
      push_command(2'd1, 32, {12'h0A2, 20'(random32())}, 12'h300 + 12'(i));
    core_cycles(100 + below(400));
    between_core_edges();
    core_reset(10.0);
    expect_reg(REG_OCCUPANCY, 32'h0);
    wait_core_ready_after_release();
    expect_reg(REG_RESULT, 32'h0);
    expect_reg(REG_STATUS, 32'h05, 32'h1F & ~32'h08);
    check_store(32);
    wait_lookups_running();
    check_all_routes();

    // Writes at the first two edges after the release are judged in run_release_writes().
    phase("fabric reset alone, in mid-traffic and mid-rebuild, with a write at the third or fourth edge");
    load_group(12'h0A1, 4, 12'h400);
    for (int edge_number = 1; edge_number <= 4; edge_number++) begin
      set_irq_enable(2'b11);
      push_command(2'd1, 24, {12'h0A1, 20'(random32()) & 20'hFFF00}, 12'h410 + 12'(edge_number));
      push_command(2'd1, 32, {12'h0A1, 20'(random32())}, 12'h420 + 12'(edge_number));
      push_command(2'd1, 32, {12'hC0C, 20'(random32())}, 12'h430 + 12'(edge_number));
      core_cycles(40);
      fabric_reset_then_write(3 + edge_number % 2, 32'h1234_0000 + edge_number);
      expect_reg(REG_CMD_PREFIX, 32'h1234_0000 + edge_number);
      expect_reset_values(1'b1, 1'b1);
      store_read(0, captured[38:0], captured[38:0]);
      tb::fabric_reset_resolve(1'b1);
      expect_reg(REG_STATUS, 32'h05, 32'h17);
      check_all_routes();
      check_store();
      run_command(2'd0, 24, {12'h0A1, 20'(random32())}, 12'h001, tb::CODE_BAD_OP);
      expect_occupancy(tb::occupancy_of(tb::store_valid_count(), tb::store_group_count(), tb::store_free_words()),
                       "from a command of operation 0 after a fabric reset in mid-rebuild");
    end

    phase("TAP reset alone with lookups and commands going on");
    start_tck();
    #(tck_period);
    trst_n = 1'b1;
    tap_instruction(IR_BYPASS);
    push_command(2'd1, 32, 32'h0A10_0F0F, 12'h0F0);
    trst_n = 1'b0;
    #10.0;
    trst_n = 1'b1;
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n reads %h", captured[31:0]));
    wait_commands();
    check_all_routes();
    check_store();
    ahb_read(REG_OCCUPANCY, data);
    trst_n = 1'b0;
    #10.0;
    trst_n = 1'b1;
    tap_data(32, 64'h0, captured);
    expect_reg(REG_OCCUPANCY, data);

    phase("all resets together at their minimum length");
    for (int trial = 0; trial < 2; trial++) begin
      push_command(2'd1, 32, {12'h0A1, 20'(random32())}, 12'h4F0);
      core_cycles(below(600));
      #(below(1000) / 1000.0);
      trst_n = 1'b0;
      rst_fabric_n = 1'b0;
      ahb_watch = 1'b0;
      irq_enable_model = 2'b00;
      assert_core_reset();
      #10.0;
      trst_n = 1'b1;
      rst_fabric_n = 1'b1;
      release_core_reset();
      fabric_cycles(3);
      ahb_watch = 1'b1;
      expect_reset_values(1'b1);
      tap_data(32, 64'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE after all resets reads %h", captured[31:0]));
      wait_core_ready_after_release();
      wait_lookups_running();
      check_store(16);
      load_group(12'h0A2, 3, 12'h4A0);
      check_all_routes();
    end
    stop_tck();
  endtask

  // RESETS ACROSS A COMMAND PUSH
  // The reset edge is swept in 1.3 ns steps from the CMD_OP address phase, across the data
  // phase, the queue write, the pointer crossing and the engine's pop.
  task automatic run_reset_sweep();
    logic [38:0] route;
    logic [38:0] link;
    logic [31:0] prefix;
    watchdog_ns = 3.0e6;
    power_up();
    load_group(12'h0A1, 3, 12'h100);
    load_group(12'h0A2, 2, 12'h110);

    for (int step = 0; step < 16; step++) begin
      prefix = {12'h0A1, 20'(random32())};
      fork
        push_command(2'd1, 32, prefix, 12'h200 + 12'(step));
        begin
          @(cmd_op_presented);
          #(step * 1.3 + below(100) / 1000.0);
          rst_fabric_n = 1'b0;
          ahb_watch = 1'b0;
          irq_enable_model = 2'b00;
          #10.0;
          rst_fabric_n = 1'b1;
        end
      join
      fabric_cycles(3);
      ahb_watch = 1'b1;
      expect_reset_values(1'b1);
      store_read(0, route, link);
      check_store_lenient(32, prefix);
      expect_reg(REG_STATUS, 32'h05, 32'h17);
      run_command(2'd1, 24, {12'h0A2, 20'(random32()) & 20'hFFF00}, 12'h300 + 12'(step));
      expect_reg(REG_RESULT, 32'h0001_0000);
      check_all_routes();
    end

    for (int step = 0; step < 12; step++) begin
      prefix = {12'h0A1, 20'(random32())};
      fork
        push_command(2'd1, 32, prefix, 12'h400 + 12'(step));
        begin
          @(cmd_op_presented);
          #(step * 1.3 + below(100) / 1000.0);
          command_resp_free = 1'b1;
          assert_core_reset();
          #10.0;
          release_core_reset();
        end
      join
      command_resp_free = 1'b0;
      wait_core_ready_after_release();
      expect_reg(REG_RESULT, 32'h0);
      check_store(16);
      wait_lookups_running();
      run_command(2'd1, 32, prefix, 12'h500 + 12'(step));
      expect_reg(REG_RESULT, 32'h0001_0000);
      load_group(12'h0A2, 2, 12'h510);
      check_all_routes();
    end
  endtask

  // The pushed command may have reached the engine before a fabric reset or not. The store
  // says which, and everything else is then held exactly.
  task automatic check_store_lenient(input int length, input logic [31:0] prefix);
    logic [38:0] route;
    logic [38:0] link;
    int count = tb::store_entries_to_read(-1) + 4;
    tb::store_route.delete();
    tb::store_link.delete();
    for (int index = 0; index < count; index++) begin
      store_read(index, route, link);
      tb::store_route.push_back(route);
      tb::store_link.push_back(link);
    end
    tb::settle_last(tb::stored(length, prefix));
    tb::done_seq = tb::pushed_seq;
    tb::count_base = tb::pushed_seq;
    tb::catch_up();
    tb::check_store_image();
    expect_occupancy_of_store();
  endtask

  // AHB-LITE SLAVE
  task automatic expect_job(input int index, input int resp, input logic [31:0] rdata = 0, input bit check_data = 1'b0);
    if (ahb_jobs[index].resp != resp)
      fail($sformatf("transfer %0d to %h got %s", index, ahb_jobs[index].addr, ahb_jobs[index].resp == RESP_OKAY ? "OKAY" : "ERROR"));
    if (check_data && ahb_jobs[index].rdata !== rdata)
      fail($sformatf("transfer %0d read %h from %h, expected %h", index, ahb_jobs[index].rdata, ahb_jobs[index].addr, rdata));
  endtask

  task automatic run_ahb();
    logic [31:0] data;
    logic [11:0] mapped [$] = '{REG_ID, REG_STATUS, REG_CMD_PREFIX, REG_CMD_NEXTHOP, REG_CMD_OP, REG_RESULT,
                                REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_STORE_INDEX, REG_STORE_ROUTE,
                                REG_STORE_ROUTE_HI, REG_STORE_LINK, REG_STORE_LINK_HI, REG_OCCUPANCY};
    logic [11:0] unmapped [$] = '{12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    logic [11:0] read_only [$] = '{REG_ID, REG_STATUS, REG_RESULT, REG_STORE_ROUTE, REG_STORE_ROUTE_HI,
                                   REG_STORE_LINK, REG_STORE_LINK_HI, REG_OCCUPANCY};
    watchdog_ns = 3.0e6;
    power_up();

    phase("register access with the upper address bits ignored");
    expect_reg(REG_ID, BLOCK_ID);
    ahb_write(32'hFFFF_F008, 32'hDEAD_BEEF);
    expect_reg(REG_CMD_PREFIX, 32'hDEAD_BEEF);
    ahb_write(REG_CMD_PREFIX, 32'h0123_4567);
    expect_reg(REG_CMD_PREFIX, 32'h0123_4567);
    ahb_write(REG_CMD_NEXTHOP, 32'hFFFF_FABC);
    expect_reg(REG_CMD_NEXTHOP, 32'h0000_0ABC);
    ahb_write(REG_IRQ_ENABLE, 32'hFFFF_FFFC);
    expect_reg(REG_IRQ_ENABLE, 32'h0);
    foreach (read_only[i]) begin
      ahb_read(read_only[i], data);
      ahb_write(read_only[i], ~data);
      expect_reg(read_only[i], data, (read_only[i] == REG_STATUS) ? 32'h1B : 32'hFFFF_FFFF);
    end
    ahb_read(REG_CMD_OP, data);
    if (data !== 32'h0)
      fail($sformatf("CMD_OP reads %h", data));

    phase("unaligned, wrong-size and unmapped transfers get ERROR and change nothing");
    foreach (mapped[i]) begin
      ahb_jobs.delete();
      ahb_jobs.push_back(tb::ahb_op(1'b1, {20'h0, mapped[i]} | 32'h1, 32'hFFFF_FFFF));
      ahb_jobs.push_back(tb::ahb_op(1'b0, {20'h0, mapped[i]} | 32'h2));
      ahb_jobs.push_back(tb::ahb_op(1'b1, {20'h0, mapped[i]} | 32'h3, 32'hFFFF_FFFF));
      ahb_jobs.push_back(tb::ahb_op(1'b1, mapped[i], 32'hFFFF_FFFF, 3'b000));
      ahb_jobs.push_back(tb::ahb_op(1'b0, mapped[i], 0, 3'b001));
      ahb_jobs.push_back(tb::ahb_op(1'b1, mapped[i], 32'hFFFF_FFFF, 3'b011));
      ahb_jobs.push_back(tb::ahb_op(1'b0, mapped[i], 0, 3'(4 + below(4))));
      ahb_start();
      for (int j = 0; j < 7; j++)
        expect_job(j, RESP_ERROR);
    end
    foreach (unmapped[i]) begin
      ahb_jobs.delete();
      ahb_jobs.push_back(tb::ahb_op(1'b1, {20'(random32()), unmapped[i]}, 32'hFFFF_FFFF));
      ahb_jobs.push_back(tb::ahb_op(1'b0, {20'(random32()), unmapped[i]}));
      ahb_start();
      expect_job(0, RESP_ERROR);
      expect_job(1, RESP_ERROR);
    end
    expect_reg(REG_CMD_PREFIX, 32'h0123_4567);
    expect_reg(REG_CMD_NEXTHOP, 32'h0000_0ABC);
    expect_reg(REG_IRQ_ENABLE, 32'h0);
    expect_reg(REG_STORE_INDEX, 32'h0);
    expect_reg(REG_RESULT, 32'h0);

    phase("IDLE, BUSY, deselected and held transfers do nothing");
    ahb_jobs.delete();
    ahb_jobs.push_back(tb::ahb_op(1'b1, REG_CMD_PREFIX, 32'h5555_5555, 3'b010, HTRANS_IDLE));
    ahb_jobs.push_back(tb::ahb_op(1'b1, REG_CMD_OP, 32'h0000_1801, 3'b010, HTRANS_BUSY));
    ahb_jobs.push_back(tb::ahb_op(1'b1, REG_STORE_INDEX, 32'h0000_0007, 3'b010, HTRANS_IDLE));
    ahb_jobs.push_back(tb::ahb_op(1'b0, 32'h0000_0003, 0, 3'b000, HTRANS_BUSY));
    ahb_start();
    for (int j = 0; j < 4; j++)
      expect_job(j, RESP_OKAY);
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_haddr = REG_CMD_PREFIX;
    ahb_hsize = 3'b010;
    @(negedge clk_fabric);
    ahb_hwdata = 32'h6666_6666;
    ahb_hsel = 1'b1;
    hready_hold = 1'b1;
    @(negedge clk_fabric);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    hready_hold = 1'b0;
    @(negedge clk_fabric);
    expect_reg(REG_CMD_PREFIX, 32'h0123_4567);
    expect_reg(REG_STATUS, 32'h5, 32'h17);
    expect_reg(REG_RESULT, 32'h0);

    phase("back-to-back transfers, an error between them, a burst served as singles");
    ahb_jobs.delete();
    ahb_jobs.push_back(tb::ahb_op(1'b1, REG_CMD_PREFIX, 32'hA5A5_0001));
    ahb_jobs.push_back(tb::ahb_op(1'b1, REG_CMD_NEXTHOP | 32'h1, 32'h0000_0777));
    ahb_jobs.push_back(tb::ahb_op(1'b1, REG_CMD_NEXTHOP, 32'h0000_0321));
    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_ID));
    ahb_jobs.push_back(tb::ahb_op(1'b0, 12'h044));
    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_CMD_PREFIX));
    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_CMD_NEXTHOP, 0, 3'b010, HTRANS_SEQ));
    ahb_start();
    expect_job(0, RESP_OKAY);
    expect_job(1, RESP_ERROR);
    expect_job(2, RESP_OKAY);
    expect_job(3, RESP_OKAY, BLOCK_ID, 1'b1);
    expect_job(4, RESP_ERROR);
    expect_job(5, RESP_OKAY, 32'hA5A5_0001, 1'b1);
    expect_job(6, RESP_OKAY, 32'h0000_0321, 1'b1);

    phase("a full queue behind a long command takes 16 and refuses the 17th");
    set_irq_enable(2'b11);
    set_route(32, 32'h0A10_0001, 12'h001);
    push_command(2'd1, 4, 32'h5000_0000, 12'h0F4);
    core_cycles(100);
    clear_irq(2'b10);
    for (int i = 0; i < 16; i++)
      push_command(2'd1, 32, 32'h0A10_0100 + i, 12'h010 + 12'(i));
    ahb_read(REG_STATUS, data);
    if (data[STATUS_QUEUE_FULL] !== 1'b1 || data[STATUS_IDLE] !== 1'b0)
      fail($sformatf("STATUS %h with 16 commands queued", data));
    ahb_write(REG_CMD_PREFIX, 32'h0A10_0200);
    ahb_write(REG_CMD_OP, 32'h0000_2001, RESP_ERROR);
    ahb_read(REG_IRQ_STATUS, data);
    if (data[1] !== 1'b0)
      fail("IRQ_STATUS.IDLE set with commands queued");
    wait_commands();
    expect_reg(REG_RESULT, 32'(tb::pushed_seq - tb::count_base) << 16);
    expect_reg(REG_STATUS, 32'h5, 32'h17);
    look_up(32'h0A10_0200);
    check_all_routes();

    phase("writes to OCCUPANCY are ignored");
    check_store();
    ahb_read(REG_OCCUPANCY, data);
    ahb_write({20'(random32()), REG_OCCUPANCY}, 32'hFFFF_FFFF);
    ahb_write(REG_OCCUPANCY, ~data);
    ahb_write(REG_OCCUPANCY, 32'h0);
    expect_reg(REG_OCCUPANCY, data);

    phase("interrupt status, clear and enable");
    check_irq_status();
    run_command(2'd2, 32, 32'h0A10_0999, 12'h0, tb::CODE_NOT_FOUND);
    check_irq_status();
    set_irq_enable(2'b00);
    check_irq_status();
    set_irq_enable(2'b01);
    check_irq_status();
    clear_irq(2'b10);
    expect_reg(REG_IRQ_STATUS, 32'h1);
    ahb_write(REG_IRQ_STATUS, 32'h0);
    expect_reg(REG_IRQ_STATUS, 32'h1);
    fabric_cycles(1);
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with REJECT set and enabled");
    clear_irq(2'b01);
    expect_reg(REG_IRQ_STATUS, 32'h0);
    fabric_cycles(1);
    if (ahb_irq !== 1'b0)
      fail("ahb_irq high after the clear");
    set_irq_enable(2'b10);
    run_command(2'd1, 32, 32'h0A10_0AAA, 12'h0AA);
    check_irq_status();
    if (ahb_irq !== 1'b1)
      fail("ahb_irq low with IDLE set and enabled");
    clear_irq(2'b11);

    check_store();

    phase("commands refused while the core clears after a reset");
    set_irq_enable(2'b00);
    ahb_read(REG_STORE_INDEX, data);
    core_reset(10.0);
    fabric_cycles(4);
    for (int i = 0; i < 4; i++) begin
      ahb_write(REG_CMD_OP, 32'h0000_2001, RESP_ERROR);
      ahb_write(REG_STORE_INDEX, 32'h0000_0003, RESP_ERROR);
      expect_reg(REG_STATUS, 32'h04, 32'h17);
      core_cycles(400);
    end
    wait_core_ready_after_release();
    expect_reg(REG_STORE_INDEX, data);
    set_route(24, 32'h0A10_0100, 12'h0C1);
    wait_lookups_running();
    check_all_routes();
  endtask

  // BIST THROUGH THE TAP
  realtime bist_start_time = 0;

  task automatic bist_enable(input bit enable);
    logic [63:0] captured;
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 64'(enable), captured);
    bist_start_time = last_update_dr;
  endtask

  task automatic bist_status(output logic [34:0] status);
    logic [63:0] captured;
    tap_instruction(IR_BIST_STATUS);
    tap_data(35, 64'(random32()), captured);
    status = captured[34:0];
  endtask

  // Entering BIST stops lookups and loses queued commands, and the tables are cleared after it.
  task automatic enter_bist();
    bist_enable(1'b1);
    stop_lookups();
    tb::clear_route_set();
  endtask

  // Polls the done bit alone until it rises, which must not happen before the top's March C-
  // can end.
  task automatic wait_bist_done();
    logic [63:0] captured;
    realtime done_time;
    tap_instruction(IR_BIST_STATUS);
    forever begin
      tap_data(1, 64'h0, captured);
      if (captured[0] === 1'b1)
        break;
      if ($realtime - bist_start_time > 40000.0) begin
        fail("BIST done never rose");
        return;
      end
    end
    done_time = last_update_dr;
    if ((done_time - bist_start_time) / core_period < TOP_MARCH_CYCLES)
      fail($sformatf("BIST done after %0.0f core cycles, before the top's March C- can end", (done_time - bist_start_time) / core_period));
    if ((done_time - bist_start_time) / core_period > TOP_MARCH_CYCLES + 600)
      fail($sformatf("BIST done after %0.0f core cycles", (done_time - bist_start_time) / core_period));
  endtask

  // The enable falls in Update-DR, at the falling edge of tck or at the rising edge that
  // leaves the state, and crosses into the core.
  task automatic leave_bist();
    bist_enable(1'b0);
    leave_bist_at(last_update_edge + 1);
  endtask

  task automatic leave_bist_at(input longint release_edge);
    core_release_edge = release_edge;
    first_key_min = 258;
    first_key_max = 268 + int'(tck_period / 2.0 / core_period);
    restart_lookups(release_edge);
  endtask

  task automatic check_bist_passed();
    logic [34:0] status;
    for (int i = 0; i < 2; i++) begin
      bist_status(status);
      if (status !== 35'h1)
        fail($sformatf("BIST_STATUS %h, expected done with no fail bit", status));
    end
  endtask

  task automatic expect_bist_active();
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_BIST_ACTIVE] !== 1'b1 || status[STATUS_CORE_READY] !== 1'b0)
      fail($sformatf("STATUS %h during BIST", status));
    expect_reg(REG_OCCUPANCY, 32'h0);
    ahb_write(REG_CMD_OP, 32'h0000_2001, RESP_ERROR);
    ahb_write(REG_STORE_INDEX, 32'h0000_0001, RESP_ERROR);
  endtask

  task automatic run_bist();
    logic [34:0] status;
    logic [63:0] captured;
    watchdog_ns = 3.0e6;
    power_up();
    load_short_routes();
    load_group(12'h0A1, 5, 12'h100);
    start_tck();
    #(tck_period);
    trst_n = 1'b1;
    bist_status(status);
    if (status[0] !== 1'b0)
      fail("BIST_STATUS done before any BIST");

    phase("March C- on all 34 macros");
    enter_bist();
    core_cycles(4000);
    expect_bist_active();
    bist_status(status);
    if (status[0] !== 1'b0)
      fail("BIST done while the top's March C- still runs");
    wait_bist_done();
    check_bist_passed();
    expect_bist_active();
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 64'h1, captured);
    if (captured[0] !== 1'b1)
      fail("BIST_CTRL does not capture its 1");
    leave_bist();
    wait_core_ready_after_release();
    wait_lookups_running();
    check_all_routes();
    check_store(32);
    set_route(24, 32'h0A30_0500, 12'h305);
    expect_occupancy(32'h3FC0_1001, "after the first /24 route after BIST");
    load_short_routes();
    load_group(12'h0A2, 5, 12'h200);
    check_all_routes();

    phase("an enable left high across a core reset starts nothing");
    enter_bist();
    core_cycles(2000);
    between_core_edges();
    core_reset(10.0);
    wait_core_ready_after_release();
    wait_lookups_running();
    expect_reg(REG_STATUS, 32'h05, 32'h17);
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 64'h1, captured);
    if (captured[0] !== 1'b1)
      fail("BIST_CTRL lost its 1 in a core reset");
    core_cycles(3000);
    expect_reg(REG_STATUS, 32'h05, 32'h17);
    load_group(12'h0A1, 3, 12'h300);
    check_all_routes();
    bist_enable(1'b0);
    stop_tck();
  endtask

  // BIST entered while the engine rebuilds a group with more commands queued.
  task automatic run_bist_midrebuild();
    logic [63:0] captured;
    watchdog_ns = 3.0e6;
    power_up();
    start_tck();
    #(tck_period);
    trst_n = 1'b1;
    load_short_routes();
    load_group(12'h0A1, 4, 12'h100);
    load_group(12'h0A2, 4, 12'h110);
    tap_instruction(IR_BIST_CTRL);
    set_irq_enable(2'b11);
    clear_irq(2'b11);

    for (int i = 0; i < 8; i++)
      push_command(2'd1, 32, {12'h0A1, 20'(random32())}, 12'h120 + 12'(i));
    core_cycles(300);
    tap_data(1, 64'h1, captured);
    bist_start_time = last_update_dr;
    stop_lookups();
    tb::clear_route_set();
    core_cycles(200);
    expect_bist_active();
    expect_reg(REG_RESULT, 32'h0);
    expect_reg(REG_OCCUPANCY, 32'h0);
    wait_bist_done();
    check_bist_passed();
    leave_bist();
    wait_core_ready_after_release();
    expect_reg(REG_RESULT, 32'h0);
    expect_reg(REG_STATUS, 32'h05, 32'h17);
    wait_lookups_running();
    check_all_routes();
    check_store(40);

    phase("reload and run");
    load_short_routes();
    load_group(12'h0A1, 6, 12'h140);
    load_group(12'h0A2, 6, 12'h150);
    check_all_routes();
    check_store();

    phase("a TAP reset ends BIST and clears the tables");
    bist_enable(1'b1);
    stop_lookups();
    tb::clear_route_set();
    core_cycles(3000);
    expect_bist_active();
    trst_n = 1'b0;
    leave_bist_at(tb::core_cycle + 1);
    #10.0;
    trst_n = 1'b1;
    wait_core_ready_after_release();
    wait_lookups_running();
    check_all_routes();
    check_store(32);
    set_route(24, 32'h0A30_0500, 12'h305);
    expect_occupancy(32'h3FC0_1001, "after the first /24 route after a BIST that trst_n ended");
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 64'h0, captured);
    if (captured[0] !== 1'b0)
      fail("BIST_CTRL not cleared by trst_n");
    load_group(12'h0A1, 4, 12'h160);
    check_all_routes();
    stop_tck();
  endtask

  // TAP
  task automatic expect_bypass(input logic [3:0] code);
    logic [63:0] pattern = {random32(), random32()};
    logic [63:0] captured;
    tap_instruction(code);
    tap_data(24, pattern, captured);
    if (captured[23:0] !== {pattern[22:0], 1'b0})
      fail($sformatf("instruction %b: shifted %h out of %h, expected a one-bit bypass", code, captured[23:0], pattern[23:0]));
  endtask

  task automatic run_tap_reset();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [3:0] others [$] = '{4'b0000, 4'b0010, 4'b0011, 4'b0100, 4'b0111, 4'b1010, 4'b1100, 4'b1110, 4'b1111};
    watchdog_ns = 3.0e6;

    phase("tck stopped and trst_n low from power-up, with no BIST and normal lookups");
    power_up();
    load_short_routes();
    load_group(12'h0A1, 6, 12'h100);
    check_all_routes();
    for (int i = 0; i < 4; i++) begin
      expect_reg(REG_STATUS, 32'h05, 32'h17);
      core_cycles(3000);
    end
    trst_n = 1'b1;
    core_cycles(2000);
    expect_reg(REG_STATUS, 32'h05, 32'h17);
    check_all_routes();

    phase("IDCODE straight from Test-Logic-Reset, 32 bits long");
    start_tck();
    pattern = {random32(), random32()};
    tap_data(48, pattern, captured);
    if (captured[31:0] !== IDCODE_VALUE || captured[47:32] !== pattern[15:0])
      fail($sformatf("IDCODE scan gave %h, expected %h then %h", captured[47:0], IDCODE_VALUE, pattern[15:0]));

    phase("instruction register of 4 bits capturing 0001");
    tap_shift(1'b1, 8, 64'h1F, captured);
    if (captured[7:0] !== 8'hF1)
      fail($sformatf("8-bit instruction scan gave %h, expected F1", captured[7:0]));
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h", captured[31:0]));

    phase("BYPASS for its own code and every unused one");
    foreach (others[i])
      expect_bypass(others[i]);

    phase("BIST enable captures 0 and a written 0 starts nothing, status is 35 bits");
    tap_instruction(IR_BIST_CTRL);
    tap_data(1, 64'h0, captured);
    if (captured[0] !== 1'b0)
      fail("BIST_CTRL captures 1 after reset");
    pattern = {random32(), random32()};
    tap_instruction(IR_BIST_STATUS);
    tap_data(40, pattern, captured);
    if (captured[0] !== 1'b0 || captured[39:35] !== pattern[4:0])
      fail($sformatf("BIST_STATUS scan gave %h", captured[39:0]));
    expect_reg(REG_STATUS, 32'h05, 32'h17);

    phase("five TMS-high cycles reset the TAP, also from the middle of a shift");
    expect_bypass(4'b1111);
    tap_reset_by_tms();
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after five TMS-high cycles reads %h", captured[31:0]));
    tap_instruction(4'b1111);
    begin
      logic unused;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b1, unused);
      tap_reset_by_tms();
    end
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after a reset from Shift-DR reads %h", captured[31:0]));

    phase("trst_n in the middle of a BYPASS selection");
    tap_instruction(4'b1111);
    @(negedge tck);
    trst_n = 1'b0;
    #10.0;
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, captured[0]);
    tap_data(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after trst_n reads %h", captured[31:0]));

    phase("a shift paused half way keeps its data");
    begin
      logic unused;
      logic [31:0] shifted;
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 0; i < 16; i++)
        tap_step(i == 15, 1'b0, shifted[i]);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      for (int i = 16; i < 32; i++)
        tap_step(i == 31, 1'b0, shifted[i]);
      tap_step(1'b1, 1'b0, unused);
      tap_step(1'b0, 1'b0, unused);
      if (shifted !== IDCODE_VALUE)
        fail($sformatf("IDCODE read with a pause gives %h", shifted));
    end
    check_all_routes();
    stop_tck();
  endtask

  // HASH SEEDS
  // Each group holds a full route set that fits from a chosen seed on, in each bank, so that
  // every pipe must look up through that seed's hash.
  task automatic load_seed_group(input logic [11:0] block, input int seed_24, input int seed_32, input int size_log2);
    logic [19:0] keys [2][$];
    bit bank_of [$];
    logic [19:0] key_of [$];
    int got_24;
    int got_32;
    int got_size;
    int tries = 0;
    forever begin
      if (tries % 16 == 0) begin
        tb::keys_for_seed(0, seed_24, 1 << size_log2, keys[0]);
        tb::keys_for_seed(1, seed_32, 1 << size_log2, keys[1]);
      end
      bank_of.delete();
      key_of.delete();
      for (int bank = 0; bank < 2; bank++)
        foreach (keys[bank][k]) begin
          int place;
          place = below(bank_of.size() + 1);
          bank_of.insert(place, bank[0]);
          key_of.insert(place, keys[bank][k]);
        end
      tb::group_after_adds(bank_of, key_of, got_24, got_32, got_size);
      if (got_24 == seed_24 && got_32 == seed_32 && got_size == 1 << size_log2)
        break;
      if (++tries > 200) begin
        fail($sformatf("no order of routes gives seeds %0d and %0d at %0d words", seed_24, seed_32, 1 << size_log2));
        return;
      end
    end

    foreach (key_of[n]) begin
      if (bank_of[n] == 1'b0)
        push_command(2'd1, 24, {block, key_of[n][11:0], 8'h00}, 12'(1 + below(4095)));
      else
        push_command(2'd1, 32, {block, key_of[n]}, 12'(1 + below(4095)));
      if (tb::pushed_seq - tb::done_seq >= 6)
        wait_commands();
    end
  endtask

  // One group at eight words, then two-word groups on every odd seed of both banks. Group
  // numbers are found from the blocks, since earlier commands have used and freed some.
  task automatic load_seed_groups();
    int targets [$][3] = '{'{20, 20, 3}};
    for (int seed = 1; seed < 32; seed += 2)
      targets.push_back('{seed, seed, 1});
    foreach (targets[t])
      load_seed_group(12'h300 + 12'(t), targets[t][0], targets[t][1], targets[t][2]);
    wait_commands();
    check_all_routes();
    check_store();
    foreach (targets[t]) begin
      int group;
      group = tb::group_of_block(12'h300 + 12'(t));
      if (group < 0)
        fail($sformatf("no group record holds block %h", 12'h300 + 12'(t)));
      else
        expect_group_seeds(group, 12'h300 + 12'(t), targets[t][0], targets[t][1], targets[t][2]);
    end
  endtask

  // GENERATED SEED CASES
  // Each group's routes are added in the generated order, after which the rebuild engine
  // must hold the seeds and range size that the reference model gave, so that every
  // lookup goes through that seed's hash at that size.
  task automatic run_seed_cases();
    watchdog_ns = 3.0e6;
    power_up(1'b0);
    wait_lookups_running();

    phase("groups that land on chosen seeds at 8 to 32 words");
    for (int i = 0; i < SEED_CASE_ROUTES; i++) begin
      logic [49:0] route;
      route = seed_case_route[i];
      push_command(2'd1, int'(route[49:44]), route[43:12], route[11:0], tb::CODE_OK);
      if (tb::pushed_seq - tb::done_seq >= 6)
        wait_commands();
    end
    wait_commands();

    phase("every route, a host under it and its neighbour on all pipes");
    check_all_routes();
    check_store();
    for (int g = 0; g < SEED_CASE_GROUPS; g++) begin
      logic [11:0] block;
      int group;
      block = 12'(seed_case_group[g][0]);
      group = tb::group_of_block(block);
      if (group < 0)
        fail($sformatf("no group record holds block %h", block));
      else
        expect_group_seeds(group, block, seed_case_group[g][1], seed_case_group[g][2], seed_case_group[g][3]);
    end

    run_occupancy_churn();
  endtask

  // MARCH C- ON FAULTY MACROS
  // The macro models take their faults from +sram_fault, each item led by the fail bit of
  // its macro, and BIST_STATUS must name exactly those macros. The designs' run puts a stuck
  // bit in a macro of every pipe and of the store, at low and high addresses, and a coupling
  // fault whose aggressor lies above its victim at address 4 or 6, which only the first
  // descending element reads in time. Pipe 0 also has one with the aggressor below the
  // victim, which only the ascending elements find.
  function automatic logic [34:0] faulty_macros(input string spec);
    logic [34:0] status = 35'h1;
    string item = "";
    for (int i = 0; i <= spec.len(); i++) begin
      if (i == spec.len() || spec.substr(i, i) == "+") begin
        int macro;
        if ($sscanf(item, "%d", macro) != 1 || macro < 1 || macro > 34)
          fail($sformatf("sram_fault item '%s' names no macro", item));
        else
          status[macro] = 1'b1;
        item = "";
      end else begin
        item = {item, (spec.substr(i, i) == ":") ? " " : spec.substr(i, i)};
      end
    end
    return status;
  endfunction

  task automatic run_march_faults();
    string spec;
    logic [34:0] expected;
    logic [34:0] status;
    watchdog_ns = 3.0e6;
    if (!$value$plusargs("sram_fault=%s", spec))
      fail("no +sram_fault given");
    expected = faulty_macros(spec);

    // No routes are loaded and keys are directed only, since a planted fault can change a lookup.
    power_up(1'b0);
    start_tck();
    #(tck_period);
    trst_n = 1'b1;

    phase("March C- with faults planted");
    enter_bist();
    wait_bist_done();
    for (int i = 0; i < 2; i++) begin
      bist_status(status);
      if (status !== expected)
        fail($sformatf("BIST_STATUS %h, expected %h", status, expected));
    end
    leave_bist();
    wait_core_ready_after_release();
    wait_lookups_running();
    expect_lookup(32'h0A10_0105, 12'h000);
    expect_lookup(32'hC0C0_0001, 12'h000);
    stop_tck();
  endtask
