  // SHARED WORDS AND GROUP ROOM
  task automatic frames_on();
    while ((tb::core_cycle + 1) % 128 != 0)
      @(negedge clk_core);
    frame_base = tb::core_cycle + 1;
    for (int p = 0; p < 4; p++)
      traffic_pipe[p] = 1'b1;
    traffic = TRAFFIC_FRAMES;
  endtask

  // Frames whose idle slot, the only one for table writes, is 127 cycles after edge base.
  task automatic frames_from(input longint base);
    frame_base = base;
    for (int p = 0; p < 4; p++)
      traffic_pipe[p] = 1'b1;
    traffic = TRAFFIC_FRAMES;
  endtask

  task automatic room_of(input logic [11:0] block, output int group, output logic [63:0] record);
    check_store();
    group = tb::group_of_block(block);
    record = (group >= 0) ? tb::group_record(group) : 64'h0;
  endtask

  task automatic expect_shared(input logic [11:0] block, input int base, input logic [3:0] mask24, input logic [3:0] mask32);
    int group;
    logic [63:0] record;
    room_of(block, group, record);
    if (group < 0)
      fail($sformatf("no group holds block %h", block));
    else if (record[33] !== 1'b1 || (base >= 0 && int'(record[17:10]) != base) || record[3:0] !== mask24 || record[8:5] !== mask32)
      fail($sformatf("block %h record %h, expected shared word %0d with masks %b and %b", block, record, base, mask24, mask32));
  endtask

  // GROUP LIMIT
  // Blocks 8i + 3 lie in different first-stage words. Tags repeat every three groups, so the
  // groups in one shared word hold equal tags.
  function automatic logic [31:0] limit_prefix(input int index, input int length);
    logic [11:0] block = 12'(8 * index + 3);
    return (length == 24) ? {block, 12'(index % 3), 8'h00} : {block, 20'(index % 3)};
  endfunction

  task automatic run_groups();
    logic [38:0] image [$];
    int group;
    watchdog_ns = 3.0e6;
    power_up();
    set_irq_enable(2'b01);

    for (int pass = 0; pass < 2; pass++) begin
      int length = (pass == 0) ? 24 : 32;
      int numbers [4] = '{0, 255, 256, 511};
      phase($sformatf("512 groups of one /%0d route", length));
      for (int i = 0; i < 512; i++) begin
        push_command(2'd1, length, limit_prefix(i, length), 12'(i + 1), tb::CODE_OK);
        if (tb::pushed_seq - tb::done_seq >= 6)
          wait_commands();
      end
      wait_commands();
      check_all_routes();
      snapshot_store(image);
      foreach (numbers[n]) begin
        int number = numbers[n];
        if (tb::group_record(number)[34] !== 1'b1 || tb::group_record(number)[33] !== 1'b1)
          fail($sformatf("group %0d record %h, expected a shared word in use", number, tb::group_record(number)));
      end

      phase("group 513 is refused and changes nothing");
      set_route(length, {12'hFFE, 20'h0_0100}, 12'h7FF, tb::CODE_NO_GROUP);
      expect_store_unchanged(image);
      expect_lookup(32'hFFE0_0100, 12'h000);
      check_irq_status();
      clear_irq(2'b01);

      phase("a route more in group 511, and a freed group number taken by a new block");
      set_route(length, limit_prefix(511, length) ^ ((length == 24) ? 32'h0000_0400 : 32'h0000_0004), 12'h7FD);
      delete_route(length, limit_prefix(300, length));
      set_route(length, {12'hFFE, 20'h0_0100}, 12'h7FE);
      check_store();
      group = tb::group_of_block(12'hFFE);
      if (group != 300)
        fail($sformatf("block FFE took group %0d, expected the freed group 300", group));
      check_all_routes();

      if (length == 24) begin
        phase("core reset for a fresh table");
        between_core_edges();
        core_reset(10.0);
        wait_core_ready_after_release();
        wait_lookups_running();
      end
    end
  endtask

  // SHARED WORDS UNDER TRAFFIC
  // The /8 gives every block a default, so that a leaf hit where none is due, or a missed
  // one, shows as a wrong next hop. Keys go on 127 of every 128 cycles, nine in ten of them to
  // the blocks of the case, so that every switch is passed by keys of the groups it moves.
  task automatic run_shared();
    int group;
    logic [63:0] record;
    logic [63:0] earlier;
    watchdog_ns = 3.0e6;
    power_up();
    set_irq_enable(2'b01);
    set_route(8, 32'h0A00_0000, 12'h008);
    for (int b = 1; b <= 5; b++)
      tb::add_focus({8'h0A, 4'(b), 20'h0}, 12);
    frames_on();

    // Word 0 is left at B's second route, and A's first route takes the next /24 slot of
    // word 1 beside B's two leaves.
    phase("equal tags of two groups in one shared word");
    set_route(24, 32'h0A20_0200, 12'h202);
    expect_shared(12'h0A2, 0, 4'b0001, 4'b0000);
    set_route(24, 32'h0A20_0700, 12'h207);
    set_route(24, 32'h0A10_0700, 12'h107);
    expect_shared(12'h0A2, 1, 4'b0011, 4'b0000);
    expect_shared(12'h0A1, 1, 4'b0100, 4'b0000);
    set_route(32, 32'h0A30_0005, 12'h305);
    set_route(32, 32'h0A40_0005, 12'h405);
    expect_shared(12'h0A3, 1, 4'b0000, 4'b0001);
    expect_shared(12'h0A4, 1, 4'b0000, 4'b0010);
    expect_lookup(32'h0A10_0742, 12'h107);
    expect_lookup(32'h0A20_0742, 12'h207);
    expect_lookup(32'h0A10_0242, 12'h008);
    expect_lookup(32'h0A20_0242, 12'h202);
    expect_lookup(32'h0A30_0005, 12'h305);
    expect_lookup(32'h0A40_0005, 12'h405);
    expect_lookup(32'h0A10_0005, 12'h008);
    expect_lookup(32'h0A30_0006, 12'h008);

    // Empty slots hold tag 0 and next hop 0.
    phase("keys on the zero tag of empty slots");
    expect_lookup(32'h0A10_0000, 12'h008);
    expect_lookup(32'h0A30_0000, 12'h008);
    expect_lookup(32'h0A30_00FF, 12'h008);
    expect_lookup(32'h0A50_0000, 12'h008);

    // A's first /24 is a move to free word 0, its /32 a move back to word 1 (slots 2 and 3,
    // /32 slot 2). The DELETE then clears only the mask bit of the chain's last /24, and the
    // stale tag-7 leaf must never answer A's keys or add to B's tag-7 hit.
    phase("SET, SET, DELETE in one group");
    set_route(24, 32'h0A10_0100, 12'h101);
    expect_shared(12'h0A1, 0, 4'b0011, 4'b0000);
    set_route(32, 32'h0A10_0009, 12'h109);
    expect_shared(12'h0A1, 1, 4'b1100, 4'b0100);
    delete_route(24, 32'h0A10_0700);
    expect_shared(12'h0A1, 1, 4'b0100, 4'b0100);
    expect_lookup(32'h0A10_0788, 12'h008);
    expect_lookup(32'h0A20_0788, 12'h207);
    expect_lookup(32'h0A10_0155, 12'h101);
    expect_lookup(32'h0A10_0009, 12'h109);

    phase("a next-hop change in place, then a DELETE");
    room_of(12'h0A1, group, earlier);
    set_route(24, 32'h0A10_0100, 12'h1A1);
    room_of(12'h0A1, group, record);
    if (record[33:0] !== earlier[33:0])
      fail($sformatf("next-hop change moved block 0A1 from %h to %h", earlier[33:0], record[33:0]));
    expect_lookup(32'h0A10_0155, 12'h1A1);
    delete_route(24, 32'h0A10_0100);
    expect_shared(12'h0A1, 1, 4'b0000, 4'b0100);
    expect_lookup(32'h0A10_0155, 12'h008);

    phase("a stale slot taken by a new group");
    set_route(24, 32'h0A50_0300, 12'h503);
    expect_shared(12'h0A5, 1, 4'b0100, 4'b0000);
    expect_lookup(32'h0A50_0301, 12'h503);
    expect_lookup(32'h0A10_0301, 12'h008);

    // Tags 10 to 50 hex: seed 0 at two words puts all five in word 0, so the range needs
    // another seed. A word range owns all its slots, empty ones included.
    phase("a group grows past four leaves a bank into a word range");
    for (int i = 1; i <= 5; i++)
      set_route(24, 32'h0A10_0000 | (i << 12), 12'h110 + 12'(i));
    room_of(12'h0A1, group, record);
    if (record[33] !== 1'b0 || record[20:18] !== 3'd1)
      fail($sformatf("block 0A1 record %h with five /24 leaves, expected a two-word range", record));
    expect_lookup(32'h0A10_0000, 12'h008);
    expect_lookup(32'h0A10_0077, 12'h008);
    expect_lookup(32'h0A10_3077, 12'h113);
    expect_lookup(32'h0A10_0009, 12'h109);

    phase("a DELETE takes the word range back to a shared word");
    delete_route(24, 32'h0A10_5000);
    room_of(12'h0A1, group, record);
    if (record[33] !== 1'b1 || tb::ones4(record[3:0]) != 4 || tb::ones4(record[8:5]) != 1)
      fail($sformatf("block 0A1 record %h after the shrink, expected a shared word with four and one slots", record));
    expect_lookup(32'h0A10_5077, 12'h008);
    expect_lookup(32'h0A10_1077, 12'h111);

    phase("the last route of a group removes it");
    for (int i = 1; i <= 4; i++)
      delete_route(24, 32'h0A10_0000 | (i << 12));
    delete_route(32, 32'h0A10_0009);
    room_of(12'h0A1, group, record);
    if (group >= 0)
      fail($sformatf("block 0A1 still has group %0d after its last route", group));
    expect_lookup(32'h0A10_0009, 12'h008);
    expect_lookup(32'h0A10_3077, 12'h008);
    expect_lookup(32'h0A20_0788, 12'h207);

    phase("random commands on the shared blocks");
    for (int i = 0; i < 40; i++) begin
      logic [11:0] blocks [$] = '{12'h0A1, 12'h0A2, 12'h0A3, 12'h0A4, 12'h0A5};
      push_random_command(blocks);
      if (i % 4 == 3)
        wait_commands();
    end
    wait_commands();
    tb::focus.delete();
    traffic = TRAFFIC_HALF;
    check_all_routes();
    check_store();
  endtask

  // SCATTERED FREE WORDS
  // Groups of four /24 routes end one to a word, since each step of their growth needs a free
  // word, until the last group finds no second free word. The groups at odd words are then
  // removed, so every aligned pair outside the kept range holds one used word.
  int scatter_groups = 0;

  task automatic scatter_words();
    logic [11:0] partial = 12'h000;
    traffic = TRAFFIC_HALF;
    phase("groups of four /24 routes until one finds no room");
    for (int g = 0; g < 240 && partial == 12'h000; g++) begin
      logic [11:0] block = 12'h100 + 12'(g);
      for (int i = 0; i < 4; i++) begin
        if (g < 200) begin
          push_command(2'd1, 24, {block, 12'(i), 8'h00}, 12'(1 + 4 * g + i), tb::CODE_OK);
          if (tb::pushed_seq - tb::done_seq >= 6)
            wait_commands();
        end else begin
          run_command(2'd1, 24, {block, 12'(i), 8'h00}, 12'(1 + 4 * g + i), tb::CODE_OK_OR_ROOM);
          if (tb::last_code != tb::CODE_OK) begin
            partial = block;
            break;
          end
        end
      end
      scatter_groups = g;
    end
    wait_commands();
    if (partial == 12'h000)
      fail("four-route groups never ran out of room");
    check_store();
    $display("%0d groups of four, block %h refused at its second route", scatter_groups, partial);

    phase("groups at odd words removed");
    for (int group = 0; group < tb::store_link.size() / 4; group++) begin
      logic [63:0] record = tb::group_record(group);
      if (record[34] && record[17:10] % 2 == 1) begin
        logic [11:0] block = tb::store_route[record[45:35]][31:20];
        for (int i = 0; i < 4; i++)
          push_command(2'd2, 24, {block, 12'(i), 8'h00}, 12'h000);
        if (tb::pushed_seq - tb::done_seq >= 8)
          wait_commands();
      end
    end
    wait_commands();
    check_store();
    for (int base = 0; base < 224; base += 2)
      if (tb::word_free(base) && tb::word_free(base + 1))
        fail($sformatf("words %0d and %0d both free after the odd groups left", base, base + 1));
  endtask

  // Five /32 hosts: four fit /32 slots beside the four-route groups, the fifth needs two
  // words. The window is the lowest pair with one word in use.
  task automatic add_joiner(input logic [11:0] block, input int code);
    for (int i = 1; i <= 4; i++)
      set_route(32, {block, 20'(i)}, 12'hE00 + 12'(i), tb::CODE_OK);
    set_route(32, {block, 20'h5}, 12'hE05, code);
  endtask

  task automatic run_join();
    int group;
    int moved_group;
    logic [63:0] record;
    logic [11:0] moved_block;
    watchdog_ns = 4.0e6;
    power_up();
    set_irq_enable(2'b01);
    scatter_words();

    // Word 0 holds the block that ran out of room, with one /24 in slot 0, so it is the
    // window's only group and moves to word 3, the lowest free word outside the window.
    phase("a two-word group joins free words 0 and 1 under traffic");
    moved_block = 12'h100 + 12'(scatter_groups);
    moved_group = tb::group_of_block(moved_block);
    if (moved_group < 0)
      fail($sformatf("block %h, refused at its second route, has no group", moved_block));
    tb::add_focus({moved_block, 20'h0}, 12);
    tb::add_focus(32'h3000_0000, 12);
    frames_on();
    add_joiner(12'h300, tb::CODE_OK);
    tb::focus.delete();
    traffic = TRAFFIC_HALF;
    room_of(12'h300, group, record);
    if (record[33] !== 1'b0 || record[20:18] !== 3'd1 || record[17:10] !== 8'd0)
      fail($sformatf("joined group record %h, expected two words at word 0", record));
    expect_shared(moved_block, 3, 4'b0001, 4'b0000);
    if (tb::group_of_block(moved_block) != moved_group)
      fail("the moved block changed its group number");
    check_all_routes();

    // The next free word goes to a group of four /24 routes, which leaves an odd number free.
    // Each join then takes two free words, so the 55th finds its window's group no room.
    phase("a group of four /24 routes in free word 5");
    for (int i = 0; i < 4; i++)
      set_route(24, {12'h2FF, 12'(i), 8'h00}, 12'hD00 + 12'(i));
    expect_shared(12'h2FF, 5, 4'b1111, 4'b0000);

    phase("two-word groups, each joining a pair, until a join finds no room");
    for (int b = 1; b < 80; b++) begin
      for (int i = 1; i <= 4; i++)
        push_command(2'd1, 32, {12'h300 + 12'(b), 20'(i)}, 12'hE00 + 12'(i), tb::CODE_OK);
      wait_commands();
      traffic = TRAFFIC_FRAMES;
      set_route(32, {12'h300 + 12'(b), 20'h5}, 12'hE05, tb::CODE_OK_OR_ROOM);
      traffic = TRAFFIC_HALF;
      if (b % 16 == 0)
        check_all_routes();
      if (tb::last_code == tb::CODE_NO_RANGE) begin
        $display("join %0d refused with NO_RANGE", b + 1);
        if (b != 55)
          fail($sformatf("join %0d refused, expected the 56th", b + 1));
        break;
      end
    end
    if (tb::last_code != tb::CODE_NO_RANGE)
      fail("every join found room");
    check_all_routes();
    check_store();
    check_irq_status();
  endtask

  // A core reset or BIST entry while a join moves groups. The join has to be running when it
  // is cut, which the result count shows just before.
  task automatic run_join_abort(input string abort);
    logic [31:0] result;
    logic [63:0] captured;
    int delay;
    watchdog_ns = 4.0e6;
    power_up();
    if (abort == "bist") begin
      start_tck();
      #(tck_period);
      trst_n = 1'b1;
    end
    scatter_words();

    phase($sformatf("a %s during a join", abort));
    for (int i = 1; i <= 4; i++)
      set_route(32, {12'h300, 20'(i)}, 12'hE00 + 12'(i), tb::CODE_OK);
    if (abort == "bist")
      tap_instruction(IR_BIST_CTRL);
    tb::add_focus(32'h3000_0000, 12);
    tb::add_focus({12'h100 + 12'(scatter_groups), 20'h0}, 12);
    frames_on();
    delay = 700 + below(1200);
    push_command(2'd1, 32, 32'h3000_0005, 12'hE05, tb::CODE_OK_OR_ROOM);
    core_cycles(delay);
    ahb_read(REG_RESULT, result);
    if (int'(result[31:16]) != tb::pushed_seq - tb::count_base - 1)
      fail($sformatf("the join ended within %0d cycles, before the %s", delay, abort));
    if (abort == "bist") begin
      tap_data(1, 64'h1, captured);
      bist_start_time = last_update_dr;
      stop_lookups();
      tb::clear_route_set();
      wait_bist_done();
      check_bist_passed();
      leave_bist();
    end else begin
      between_core_edges();
      core_reset(10.0);
    end
    tb::focus.delete();
    wait_core_ready_after_release();
    expect_reg(REG_RESULT, 32'h0);
    wait_lookups_running();
    traffic = TRAFFIC_HALF;
    check_all_routes();
    check_store(64);

    phase("reload and look up");
    load_short_routes();
    for (int b = 0; b < 12; b++)
      load_group(12'h0A0 + 12'(b), 1 + below(7), 12'h100 + 12'(16 * b));
    add_joiner(12'h300, tb::CODE_OK);
    check_all_routes();
    check_store();
    if (abort == "bist")
      stop_tck();
  endtask
