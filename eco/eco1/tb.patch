diff -ruN a/tb/lpm_tb_ahb.svh b/tb/lpm_tb_ahb.svh
--- a/tb/lpm_tb_ahb.svh
+++ b/tb/lpm_tb_ahb.svh
@@ -12,6 +12,8 @@
   localparam logic [11:0] REG_STORE_ROUTE_HI = 12'h028;
   localparam logic [11:0] REG_STORE_LINK     = 12'h02C;
   localparam logic [11:0] REG_STORE_LINK_HI  = 12'h030;
+  localparam logic [11:0] REG_OCCUPANCY      = 12'h034;
+  localparam logic [31:0] BLOCK_ID           = 32'h4C50_4D02;
 
   localparam int STATUS_CORE_READY  = 0;
   localparam int STATUS_QUEUE_FULL  = 1;
@@ -89,6 +91,8 @@
             fail($sformatf("htrans %b got hresp %b", ops[data_index].trans, ahb_hresp));
           ops[data_index].resp = (ahb_hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
           ops[data_index].rdata = ahb_hrdata;
+          ops[data_index].cycle = fabric_cycle;
+          ops[data_index].irq = ahb_irq;
           in_error = 1'b0;
           data_index = -1;
         end else begin
@@ -208,10 +212,41 @@
       ahb_check_resp(RESP_OKAY);
   endtask
 
+  // OCCUPANCY read between two reads of RESULT belongs to the command count that both show.
+  task automatic read_counts(output logic [31:0] result, output logic [31:0] occupancy, output bit settled);
+    ahb_jobs.delete();
+    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_RESULT));
+    ahb_jobs.push_back(tb::ahb_op(1'b0, {20'(random32()), REG_OCCUPANCY}));
+    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_RESULT));
+    ahb_start();
+    ahb_check_resp(RESP_OKAY);
+    result = ahb_jobs[2].rdata;
+    occupancy = ahb_jobs[1].rdata;
+    settled = ahb_jobs[0].rdata[31:16] == result[31:16];
+  endtask
+
   task automatic poll_result();
     logic [31:0] result;
-    ahb_read(REG_RESULT, result);
+    logic [31:0] occupancy;
+    bit settled;
+    read_counts(result, occupancy, settled);
+    tb::account_result(result);
+    if (settled)
+      tb::check_occupancy(occupancy);
+  endtask
+
+  // The three counts after the commands seen complete, where the bench knows them exactly.
+  task automatic expect_occupancy(input logic [31:0] expected, input string when);
+    logic [31:0] result;
+    logic [31:0] occupancy;
+    bit settled;
+    do
+      read_counts(result, occupancy, settled);
+    while (!settled);
     tb::account_result(result);
+    if (occupancy !== expected)
+      fail($sformatf("OCCUPANCY reads %s %s, expected %s", tb::occupancy_text(occupancy), when,
+                     tb::occupancy_text(expected)));
   endtask
 
   int command_limit_us = 2000;
diff -ruN a/tb/lpm_tb_model.svh b/tb/lpm_tb_model.svh
--- a/tb/lpm_tb_model.svh
+++ b/tb/lpm_tb_model.svh
@@ -38,6 +38,8 @@
     int          gap;      // idle cycles before the address phase
     int          resp;     // 0 OKAY, 1 ERROR
     logic [31:0] rdata;
+    longint      cycle;    // clk_fabric rising edge that began the data phase
+    logic        irq;      // ahb_irq in the data phase
   } transfer_t;
 
   static function transfer_t ahb_op(input bit write, input logic [31:0] addr, input logic [31:0] wdata = 0,
@@ -52,6 +54,8 @@
     op.gap = gap;
     op.resp = -1;
     op.rdata = '0;
+    op.cycle = -1;
+    op.irq = 1'b0;
     return op;
   endfunction
 
@@ -79,6 +83,7 @@
   } command_t;
 
   static logic [11:0] routes [logic [37:0]];
+  static int          block_routes [logic [11:0]];   // /24 and /32 routes of each block in routes
   static command_t    pending [$];
   static int          base_seq = 0;      // commands applied to routes
   static int          done_seq = 0;      // commands seen complete
@@ -90,6 +95,10 @@
     return (length <= 12) || (length == 24) || (length == 32);
   endfunction
 
+  static function bit long_length(input int length);
+    return (length == 24) || (length == 32);
+  endfunction
+
   static function logic [31:0] prefix_mask(input int length);
     return (length == 0) ? 32'h0 : ~(32'hFFFF_FFFF >> length);
   endfunction
@@ -206,6 +215,13 @@
     command_t command = pending.pop_front();
     if (effective(command)) begin
       logic [37:0] key = route_key(command.length, command.prefix);
+      if (long_length(command.length) && command.op == 2'd1 && !routes.exists(key))
+        block_routes[key[31:20]] = block_routes.exists(key[31:20]) ? block_routes[key[31:20]] + 1 : 1;
+      if (long_length(command.length) && command.op == 2'd2 && routes.exists(key)) begin
+        block_routes[key[31:20]] = block_routes[key[31:20]] - 1;
+        if (block_routes[key[31:20]] == 0)
+          block_routes.delete(key[31:20]);
+      end
       if (command.op == 2'd1)
         routes[key] = command.hop;
       else
@@ -229,6 +245,7 @@
     while (base_seq < done_seq)
       apply_oldest();
     routes.delete();
+    block_routes.delete();
     route_peak = 0;
   endfunction
 
@@ -249,6 +266,64 @@
     return 12'h000;
   endfunction
 
+  // OCCUPANCY
+  // Routes and groups after the first seq commands, seq at least base_seq.
+  static function void counts_at(input int seq, output int route_total, output int group_total);
+    int delta [logic [11:0]];
+    logic [11:0] hop;
+    route_total = routes.num();
+    group_total = block_routes.num();
+    for (int i = 0; i < seq - base_seq; i++) begin
+      if (effective(pending[i])) begin
+        logic [37:0] key;
+        bit present;
+        int step;
+        key = route_key(pending[i].length, pending[i].prefix);
+        present = route_at(key, base_seq + i, hop);
+        step = 0;
+        if (pending[i].op == 2'd1 && !present)
+          step = 1;
+        if (pending[i].op == 2'd2 && present)
+          step = -1;
+        route_total += step;
+        if (long_length(pending[i].length) && step != 0)
+          delta[key[31:20]] = (delta.exists(key[31:20]) ? delta[key[31:20]] : 0) + step;
+      end
+    end
+    foreach (delta[block]) begin
+      int held;
+      held = block_routes.exists(block) ? block_routes[block] : 0;
+      group_total += int'(held + delta[block] > 0) - int'(held > 0);
+    end
+  endfunction
+
+  static function logic [31:0] occupancy_of(input int route_total, input int group_total, input int free_words);
+    return {1'b0, 9'(free_words), 10'(group_total), 12'(route_total)};
+  endfunction
+
+  static function string occupancy_text(input logic [31:0] occupancy);
+    return $sformatf("%h (%0d routes, %0d groups, %0d free words)", occupancy, occupancy[11:0], occupancy[21:12],
+                     occupancy[30:22]);
+  endfunction
+
+  // OCCUPANCY after the commands seen complete. It reads 0 until one completes after a
+  // reset or BIST, and no real state has fewer than 32 free words.
+  static function void check_occupancy(input logic [31:0] occupancy);
+    int route_total;
+    int group_total;
+    if (done_seq == count_base) begin
+      if (occupancy !== 32'h0)
+        fail($sformatf("OCCUPANCY reads %s before any command completed", occupancy_text(occupancy)));
+      return;
+    end
+    counts_at(done_seq, route_total, group_total);
+    if (occupancy[31] !== 1'b0 || occupancy[11:0] !== 12'(route_total) || occupancy[21:12] !== 10'(group_total))
+      fail($sformatf("OCCUPANCY reads %s after command %0d, the route set has %0d routes in %0d groups",
+                     occupancy_text(occupancy), done_seq - 1, route_total, group_total));
+    if (occupancy[30:22] < 9'd32 || occupancy[30:22] > 9'd256)
+      fail($sformatf("OCCUPANCY reads %s, FREE_WORDS out of 32 to 256", occupancy_text(occupancy)));
+  endfunction
+
   // COMMAND ACCOUNTING
   static bit reject_expected = 1'b0;
   static int last_code = CODE_OK;    // settled code of the last open placement
@@ -723,6 +798,15 @@
     return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
   endfunction
 
+  static function int store_free_words();
+    int count;
+    count = 0;
+    for (int word = 0; word < 256; word++)
+      if (word_free(word))
+        count++;
+    return count;
+  endfunction
+
   static function bit word_free(input int word);
     for (int bank = 0; bank < 2; bank++)
       for (int slot = 0; slot < 4; slot++)
diff -ruN a/tb/lpm_tb_occupancy.svh b/tb/lpm_tb_occupancy.svh
--- a/tb/lpm_tb_occupancy.svh
+++ b/tb/lpm_tb_occupancy.svh
@@ -0,0 +1,316 @@
+  // OCCUPANCY AGAINST BOTH CLOCKS
+  // Twelve core edges span the 10 ns over which the two clocks repeat, and each has its own
+  // offset in the fabric period. The k-th smallest offset among the next twelve edges names
+  // phase k, which holds up against the slow drift of the bench's 833 ps core period.
+  function automatic longint core_edge_at_phase(input longint earliest, input int phase_index);
+    realtime offset [12];
+    int rank;
+    for (int i = 0; i < 12; i++) begin
+      realtime t;
+      t = core_rise_time + (earliest + i - tb::core_cycle) * core_period - fabric_rise_time;
+      offset[i] = t - fabric_period * $floor(t / fabric_period);
+    end
+    for (int i = 0; i < 12; i++) begin
+      rank = 0;
+      for (int j = 0; j < 12; j++)
+        if (offset[j] < offset[i])
+          rank++;
+      if (rank == phase_index)
+        return earliest + i;
+    end
+    return earliest;
+  endfunction
+
+  function automatic realtime core_edge_time(input longint edge_number);
+    return core_rise_time + (edge_number - tb::core_cycle) * core_period;
+  endfunction
+
+  // Rising edge of clk_fabric that began a data phase, from the cycle count taken there.
+  function automatic realtime fabric_edge_time(input longint edge_number);
+    return fabric_rise_time + (edge_number - fabric_cycle) * fabric_period;
+  endfunction
+
+  task automatic wait_until(input realtime t);
+    if (t > $realtime)
+      #(t - $realtime);
+  endtask
+
+  task automatic wait_core_edge(input longint edge_number);
+    while (tb::core_cycle < edge_number)
+      @(posedge clk_core);
+  endtask
+
+  // Back-to-back reads from the next falling edge of clk_fabric, OCCUPANCY only or RESULT and
+  // OCCUPANCY in turn, ending on RESULT.
+  task automatic read_run(input int count, input bit with_result);
+    ahb_jobs.delete();
+    for (int i = 0; i < count; i++) begin
+      if (with_result)
+        ahb_jobs.push_back(tb::ahb_op(1'b0, REG_RESULT));
+      ahb_jobs.push_back(tb::ahb_op(1'b0, {20'(random32()), REG_OCCUPANCY}));
+    end
+    if (with_result)
+      ahb_jobs.push_back(tb::ahb_op(1'b0, REG_RESULT));
+    ahb_start();
+    ahb_check_resp(RESP_OKAY);
+  endtask
+
+  // A command pushed 150 cycles before the frame that edge base opens. Its table writes wait for
+  // the frames' idle slots, so it completes a fixed number of core cycles after base.
+  task automatic push_framed(input longint base, input logic [1:0] op, input int length, input logic [31:0] prefix,
+                             input logic [11:0] hop, input int code);
+    frames_from(base);
+    wait_core_edge(base - 150);
+    @(negedge clk_core);
+    push_command(op, length, prefix, hop, code);
+  endtask
+
+  // Time from the frame's base edge to the fabric edge that loads the command's counts.
+  task automatic time_completion(input longint base, input logic [31:0] old_counts, output realtime delay);
+    int found = -1;
+    delay = 0;
+    read_run(1500, 1'b0);
+    foreach (ahb_jobs[i])
+      if (found < 0 && ahb_jobs[i].rdata !== old_counts)
+        found = i;
+    if (found <= 0)
+      fail($sformatf("a framed command did not complete within the reads (%0d)", found));
+    else
+      delay = fabric_edge_time(ahb_jobs[found].cycle) - core_edge_time(base);
+    wait_commands();
+  endtask
+
+  // READS THAT MEET A COMPLETION
+  // Block 0E0 fills word 0 with four /24 and four /32 routes, so the /24 route of block 0E1
+  // takes a word of its own and its SET and DELETE change all three counts. Each command is
+  // placed in frames whose base edge has the next of the twelve phases, so that its
+  // completion moves one core edge at a time through the 10 ns pattern. A SET is read
+  // through OCCUPANCY alone in every fabric cycle, and a DELETE through RESULT and OCCUPANCY
+  // in turn. IRQ_STATUS.IDLE is set on the edge that loads RESULT, so with it enabled and
+  // cleared before the command, ahb_irq tells in every read which side of that edge it lies.
+  task automatic completion_sweep();
+    logic [31:0] empty_counts;
+    logic [31:0] full_counts;
+    realtime delay [2];
+    longint base;
+    int moved [2][$];
+    for (int i = 0; i < 4; i++) begin
+      set_route(24, {12'h0E0, 12'(3 * i + 1), 8'h00}, 12'h0E0 + 12'(i));
+      set_route(32, {12'h0E0, 20'(7 * i + 5)}, 12'h0E8 + 12'(i));
+    end
+    empty_counts = tb::occupancy_of(8, 1, 255);
+    full_counts = tb::occupancy_of(9, 2, 254);
+    expect_occupancy(empty_counts, "with block 0E0 in word 0");
+
+    for (int kind = 0; kind < 2; kind++) begin
+      base = tb::core_cycle + 400;
+      push_framed(base, kind ? 2'd2 : 2'd1, 24, 32'h0E10_0500, 12'h0E1, tb::CODE_OK);
+      time_completion(base, kind ? full_counts : empty_counts, delay[kind]);
+    end
+
+    for (int step = 0; step < 24; step++) begin
+      int kind = step % 2;
+      logic [31:0] earlier = kind ? full_counts : empty_counts;
+      logic [31:0] later = kind ? empty_counts : full_counts;
+      bit seen = 1'b0;
+      int count_before;
+      realtime expected;
+      base = core_edge_at_phase(tb::core_cycle + 400, step / 2);
+      clear_irq(2'b11);
+      push_framed(base, kind ? 2'd2 : 2'd1, 24, 32'h0E10_0500, 12'h0E1, tb::CODE_OK);
+      count_before = tb::done_seq - tb::count_base;
+      expected = core_edge_time(base) + delay[kind];
+      wait_until(expected - 40 * fabric_period);
+      read_run(80, kind == 1);
+
+      // every OCCUPANCY read whole, the change once, and each RESULT pair with one count
+      // telling which side of it the read lies
+      foreach (ahb_jobs[i]) begin
+        logic [31:0] data = ahb_jobs[i].rdata;
+        if (ahb_jobs[i].addr[11:0] != REG_OCCUPANCY)
+          continue;
+        if (data !== earlier && data !== later) begin
+          fail($sformatf("OCCUPANCY read %s across a completion, neither %s nor %s", tb::occupancy_text(data),
+                         tb::occupancy_text(earlier), tb::occupancy_text(later)));
+        end else if (data === later && !seen) begin
+          seen = 1'b1;
+          moved[kind].push_back(int'((fabric_edge_time(ahb_jobs[i].cycle) - core_edge_time(base)) / core_period));
+        end else if (data === earlier && seen) begin
+          fail("OCCUPANCY went back to its old value across a completion");
+        end
+        if (data !== (ahb_jobs[i].irq ? later : earlier))
+          fail($sformatf("OCCUPANCY reads %s with ahb_irq %b, in the cycle %s RESULT changes", tb::occupancy_text(data),
+                         ahb_jobs[i].irq, ahb_jobs[i].irq ? "after" : "before"));
+        if (kind == 1 && ahb_jobs[i - 1].rdata[31:16] == ahb_jobs[i + 1].rdata[31:16]) begin
+          logic [31:0] owned = (int'(ahb_jobs[i - 1].rdata[31:16]) == count_before) ? earlier : later;
+          if (data !== owned)
+            fail($sformatf("RESULT reads count %0d on both sides of OCCUPANCY %s, whose counts are %s",
+                           ahb_jobs[i - 1].rdata[31:16], tb::occupancy_text(data), tb::occupancy_text(owned)));
+        end
+      end
+      if (!seen)
+        fail($sformatf("no completion in the 80 reads around %0.1f ns", expected));
+      wait_commands();
+    end
+    if (moved[0].size() > 0 && moved[1].size() > 0)
+      $display("completion sweep: counts loaded %0d to %0d core cycles after the frame base for a SET, %0d to %0d for a DELETE",
+               moved[0].min()[0], moved[0].max()[0], moved[1].min()[0], moved[1].max()[0]);
+
+    traffic = TRAFFIC_HALF;
+    for (int i = 0; i < 4; i++) begin
+      delete_route(24, {12'h0E0, 12'(3 * i + 1), 8'h00});
+      delete_route(32, {12'h0E0, 20'(7 * i + 5)});
+    end
+    expect_occupancy(tb::occupancy_of(0, 0, 256), "with the table empty again");
+  endtask
+
+  // RESETS ACROSS A RESULT
+  // The core reset, the fabric reset and both together, 10 ns long, are stepped one core cycle
+  // at a time from ten cycles before the fabric takes a new group's result to six after it,
+  // which spans result_valid, the request's crossing and the acknowledge's return. The start
+  // state is random: a group of four /24 routes and up to three one-route /32 groups. The new
+  // group's /24 route then needs a word of its own, and its counts differ from the old ones in
+  // every field.
+  logic [37:0] sweep_start [$];
+
+  task automatic load_sweep_start();
+    foreach (sweep_start[i])
+      set_route(sweep_start[i][37:32], sweep_start[i][31:0], 12'h0B0 + 12'(i));
+  endtask
+
+  task automatic run_result_reset_sweep();
+    logic [31:0] old_counts;
+    logic [31:0] new_counts;
+    string modes [3] = '{"core reset", "fabric reset", "core and fabric resets"};
+    watchdog_ns = 6.0e6;
+    power_up();
+    sweep_start.delete();
+    for (int i = 0; i < 4; i++)
+      sweep_start.push_back({6'd24, 12'h0B0, 12'(below(4096)) & 12'hFF0 | 12'(i), 8'h00});
+    repeat (below(4))
+      sweep_start.push_back({6'd32, 12'h0B1 + 12'(sweep_start.size()), 20'(random32())});
+    load_sweep_start();
+    check_store();
+    old_counts = tb::occupancy_of(tb::store_valid_count(), tb::store_group_count(), tb::store_free_words());
+    new_counts = tb::occupancy_of(sweep_start.size() + 1, tb::store_group_count() + 1, tb::store_free_words() - 1);
+
+    for (int mode = 0; mode < 3; mode++) begin
+      bit core = mode != 1;
+      bit fabric = mode != 0;
+      realtime delay;
+      longint base;
+      int taken [$];
+      phase($sformatf("%s across a result", modes[mode]));
+      base = tb::core_cycle + 400;
+      push_framed(base, 2'd1, 24, 32'h0BF0_0300, 12'h0BF, tb::CODE_OK);
+      time_completion(base, old_counts, delay);
+      expect_occupancy(new_counts, "after the new group");
+      traffic = TRAFFIC_HALF;
+      delete_route(24, 32'h0BF0_0300);
+      expect_occupancy(old_counts, "after the new group left");
+
+      for (int step = -10; step <= 6; step++) begin
+        realtime reset_time;
+        longint reset_cycle = -1;
+        int state = 0;
+        base = tb::core_cycle + 400;
+        push_framed(base, 2'd1, 24, 32'h0BF0_0300, 12'h0BF, tb::CODE_OK);
+        reset_time = core_edge_time(base) + delay + step * core_period + core_period * (0.2 + below(60) / 100.0);
+        wait_until(reset_time - 24 * fabric_period);
+        fork
+          read_run(40, 1'b0);
+          begin
+            wait_until(reset_time);
+            reset_cycle = fabric_cycle;
+            if (fabric) begin
+              rst_fabric_n = 1'b0;
+              ahb_watch = 1'b0;
+              irq_enable_model = 2'b00;
+            end
+            if (core)
+              assert_core_reset();
+            traffic = TRAFFIC_HALF;
+            #10.0;
+            if (fabric)
+              rst_fabric_n = 1'b1;
+            if (core)
+              release_core_reset();
+          end
+        join
+
+        // Before the reset the old counts or the new group's, after it 0. The read in the
+        // fabric cycle in which a core reset asserts is not defined.
+        foreach (ahb_jobs[i]) begin
+          logic [31:0] data = ahb_jobs[i].rdata;
+          if (core && ahb_jobs[i].cycle == reset_cycle)
+            continue;
+          if (ahb_jobs[i].cycle > reset_cycle) begin
+            if (data !== 32'h0)
+              fail($sformatf("OCCUPANCY reads %s after the %s, %0d cycles from the result", tb::occupancy_text(data),
+                             modes[mode], step));
+          end else if (data === new_counts) begin
+            state = 1;
+          end else if (data !== old_counts || state == 1) begin
+            fail($sformatf("OCCUPANCY reads %s before the %s, %0d cycles from the result, with old value %s and new %s",
+                           tb::occupancy_text(data), modes[mode], step, tb::occupancy_text(old_counts),
+                           tb::occupancy_text(new_counts)));
+          end
+        end
+
+        if (state == 1)
+          taken.push_back(step);
+
+        // The next completion: the reloaded start set after a core reset, and the whole store,
+        // the dropped result's group included, after a fabric reset alone.
+        fabric_cycles(3);
+        ahb_watch = 1'b1;
+        if (core) begin
+          wait_core_ready_after_release();
+          wait_lookups_running();
+          load_sweep_start();
+          expect_occupancy(old_counts, $sformatf("after the start set was loaded again (%s)", modes[mode]));
+        end else begin
+          expect_reset_values(1'b1);
+          tb::fabric_reset_resolve(1'b1);
+          run_command(2'd0, 24, 32'h0BF0_0300, 12'h0BF, tb::CODE_BAD_OP);
+          expect_occupancy(new_counts, "from a command of operation 0 after the fabric reset");
+          delete_route(24, 32'h0BF0_0300);
+          expect_occupancy(old_counts, "after the new group left");
+        end
+      end
+      // The steps must straddle the fabric's load of the result.
+      $display("%s: the new counts were read before the reset at steps %p", modes[mode], taken);
+      if (taken.size() == 0 || taken.size() == 17)
+        fail($sformatf("the %s steps do not straddle the result's arrival", modes[mode]));
+      check_all_routes();
+      check_store();
+    end
+  endtask
+
+  // GENERATED CHURN
+  // The generated commands run one at a time under lookup traffic aimed at their blocks, after
+  // the seed-case routes, and each must end with the reference model's code and counts.
+  task automatic run_occupancy_churn();
+    phase("generated churn: rebuilds, shrinks, removals, shared-word releases and joins");
+    expect_occupancy(OCCUPANCY_CASE_START, "after the seed-case routes");
+    for (int i = 0; i < OCCUPANCY_CASE_COMMANDS; i++) begin
+      logic [31:0] prefix = occupancy_case[i][79:48];
+      if (occupancy_case[i][85:80] >= 12)
+        tb::add_focus(prefix, 12);
+    end
+    every_pipe_at_half();
+    for (int i = 0; i < OCCUPANCY_CASE_COMMANDS; i++) begin
+      logic [87:0] command = occupancy_case[i];
+      logic [31:0] result;
+      run_command(command[87:86], int'(command[85:80]), command[79:48], command[47:36], int'(command[35:32]));
+      expect_occupancy(command[31:0], $sformatf("after generated command %0d", i));
+      ahb_read(REG_RESULT, result);
+      if (result[3:0] !== command[35:32])
+        fail($sformatf("RESULT reads %h after generated command %0d, code %0d expected", result, i, command[35:32]));
+      if (i % 64 == 63)
+        check_all_routes();
+    end
+    tb::focus.delete();
+    check_all_routes();
+    check_store();
+  endtask
diff -ruN a/tb/lpm_tb_runs.svh b/tb/lpm_tb_runs.svh
--- a/tb/lpm_tb_runs.svh
+++ b/tb/lpm_tb_runs.svh
@@ -93,12 +93,23 @@
   endtask
 
   // CORE_READY may rise only once the store is cleared, and must follow within a few cycles.
+  // No command can complete before it, so OCCUPANCY reads 0 throughout.
   task automatic wait_core_ready_after_release();
     logic [31:0] status;
     longint ready_edge;
     int tries = 0;
     do begin
-      read_status(status);
+      ahb_jobs.delete();
+      ahb_jobs.push_back(tb::ahb_op(1'b0, REG_STATUS));
+      ahb_jobs.push_back(tb::ahb_op(1'b0, REG_OCCUPANCY));
+      ahb_start();
+      ahb_check_resp(RESP_OKAY);
+      status = ahb_jobs[0].rdata;
+      if (status[31:5] !== '0)
+        fail($sformatf("STATUS reserved bits read %h", status));
+      if (ahb_jobs[1].rdata !== 32'h0)
+        fail($sformatf("OCCUPANCY reads %s with STATUS %h, before any command after the clear",
+                       tb::occupancy_text(ahb_jobs[1].rdata), status));
       if (++tries > 30000) begin
         fail("CORE_READY never rose");
         return;
@@ -119,7 +130,7 @@
 
   task automatic expect_reset_values(input bit fabric, input bit prefix_written = 1'b0);
     logic [11:0] offsets [$] = '{REG_CMD_OP, REG_RESULT, REG_STORE_ROUTE, REG_STORE_ROUTE_HI,
-                                 REG_STORE_LINK, REG_STORE_LINK_HI};
+                                 REG_STORE_LINK, REG_STORE_LINK_HI, REG_OCCUPANCY};
     if (fabric && !prefix_written)
       offsets.push_back(REG_CMD_PREFIX);
     if (fabric) begin
@@ -128,7 +139,7 @@
       offsets.push_back(REG_IRQ_ENABLE);
       offsets.push_back(REG_STORE_INDEX);
     end
-    expect_reg(REG_ID, 32'h4C50_4D01);
+    expect_reg(REG_ID, BLOCK_ID);
     foreach (offsets[i])
       expect_reg(offsets[i], 32'h0);
   endtask
@@ -237,6 +248,19 @@
       tb::store_link.push_back(link);
     end
     tb::check_store_image();
+    expect_occupancy_of_store();
+  endtask
+
+  // The counts of the store image just read back, FREE_WORDS from the words that its records
+  // cover. It reads 0 until a command completes after a reset or BIST.
+  task automatic expect_occupancy_of_store();
+    logic [31:0] expected;
+    expected = tb::occupancy_of(tb::store_valid_count(), tb::store_group_count(), tb::store_free_words());
+    if (tb::done_seq == tb::count_base)
+      expected = 32'h0;
+    else if (tb::store_free_words() < 32)
+      fail($sformatf("the store's records leave %0d free words, fewer than 32", tb::store_free_words()));
+    expect_occupancy(expected, "after the store read-back");
   endtask
 
   // ROUTE SETS
@@ -367,6 +391,9 @@
     power_up();
     set_irq_enable(2'b11);
 
+    phase("OCCUPANCY read across completions at each of twelve phases between the clocks");
+    completion_sweep();
+
     // Table writes must flow with every pipe idle.
     phase("commands with every pipe idle");
     traffic = TRAFFIC_OFF;
@@ -735,6 +762,7 @@
     core_cycles(below(200));
     between_core_edges();
     core_reset(10.0 + below(10));
+    expect_reg(REG_OCCUPANCY, 32'h0);
     fabric_cycles(4);
     expect_reg(REG_STATUS, 32'h04, 32'h1F & ~32'h08);
     ahb_write(REG_CMD_OP, 32'h0000_1801, RESP_ERROR);
@@ -746,6 +774,7 @@
     expect_reg(REG_STORE_ROUTE_HI, 32'h0);
     wait_core_ready_after_release();
     set_route(32, 32'h0A10_0001, 12'h0F0);
+    expect_occupancy(tb::occupancy_of(1, 1, 255), "after the first route loaded after a core reset");
     wait_lookups_running();
     check_all_routes();
     check_store(16);
@@ -759,6 +788,7 @@
     core_cycles(100 + below(400));
     between_core_edges();
     core_reset(10.0);
+    expect_reg(REG_OCCUPANCY, 32'h0);
     wait_core_ready_after_release();
     expect_reg(REG_RESULT, 32'h0);
     expect_reg(REG_STATUS, 32'h05, 32'h1F & ~32'h08);
@@ -782,6 +812,9 @@
       expect_reg(REG_STATUS, 32'h05, 32'h17);
       check_all_routes();
       check_store();
+      run_command(2'd0, 24, {12'h0A1, 20'(random32())}, 12'h001, tb::CODE_BAD_OP);
+      expect_occupancy(tb::occupancy_of(tb::store_valid_count(), tb::store_group_count(), tb::store_free_words()),
+                       "from a command of operation 0 after a fabric reset in mid-rebuild");
     end
 
     phase("TAP reset alone with lookups and commands going on");
@@ -798,6 +831,13 @@
       fail($sformatf("IDCODE after trst_n reads %h", captured[31:0]));
     wait_commands();
     check_all_routes();
+    check_store();
+    ahb_read(REG_OCCUPANCY, data);
+    trst_n = 1'b0;
+    #10.0;
+    trst_n = 1'b1;
+    tap_data(32, 64'h0, captured);
+    expect_reg(REG_OCCUPANCY, data);
 
     phase("all resets together at their minimum length");
     for (int trial = 0; trial < 2; trial++) begin
@@ -908,6 +948,7 @@
     tb::count_base = tb::pushed_seq;
     tb::catch_up();
     tb::check_store_image();
+    expect_occupancy_of_store();
   endtask
 
   // AHB-LITE SLAVE
@@ -922,15 +963,15 @@
     logic [31:0] data;
     logic [11:0] mapped [$] = '{REG_ID, REG_STATUS, REG_CMD_PREFIX, REG_CMD_NEXTHOP, REG_CMD_OP, REG_RESULT,
                                 REG_IRQ_STATUS, REG_IRQ_ENABLE, REG_STORE_INDEX, REG_STORE_ROUTE,
-                                REG_STORE_ROUTE_HI, REG_STORE_LINK, REG_STORE_LINK_HI};
-    logic [11:0] unmapped [$] = '{12'h034, 12'h038, 12'h040, 12'h100, 12'h800, 12'hFFC};
+                                REG_STORE_ROUTE_HI, REG_STORE_LINK, REG_STORE_LINK_HI, REG_OCCUPANCY};
+    logic [11:0] unmapped [$] = '{12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
     logic [11:0] read_only [$] = '{REG_ID, REG_STATUS, REG_RESULT, REG_STORE_ROUTE, REG_STORE_ROUTE_HI,
-                                   REG_STORE_LINK, REG_STORE_LINK_HI};
+                                   REG_STORE_LINK, REG_STORE_LINK_HI, REG_OCCUPANCY};
     watchdog_ns = 3.0e6;
     power_up();
 
     phase("register access with the upper address bits ignored");
-    expect_reg(REG_ID, 32'h4C50_4D01);
+    expect_reg(REG_ID, BLOCK_ID);
     ahb_write(32'hFFFF_F008, 32'hDEAD_BEEF);
     expect_reg(REG_CMD_PREFIX, 32'hDEAD_BEEF);
     ahb_write(REG_CMD_PREFIX, 32'h0123_4567);
@@ -1017,7 +1058,7 @@
     expect_job(0, RESP_OKAY);
     expect_job(1, RESP_ERROR);
     expect_job(2, RESP_OKAY);
-    expect_job(3, RESP_OKAY, 32'h4C50_4D01, 1'b1);
+    expect_job(3, RESP_OKAY, BLOCK_ID, 1'b1);
     expect_job(4, RESP_ERROR);
     expect_job(5, RESP_OKAY, 32'hA5A5_0001, 1'b1);
     expect_job(6, RESP_OKAY, 32'h0000_0321, 1'b1);
@@ -1044,6 +1085,14 @@
     look_up(32'h0A10_0200);
     check_all_routes();
 
+    phase("writes to OCCUPANCY are ignored");
+    check_store();
+    ahb_read(REG_OCCUPANCY, data);
+    ahb_write({20'(random32()), REG_OCCUPANCY}, 32'hFFFF_FFFF);
+    ahb_write(REG_OCCUPANCY, ~data);
+    ahb_write(REG_OCCUPANCY, 32'h0);
+    expect_reg(REG_OCCUPANCY, data);
+
     phase("interrupt status, clear and enable");
     check_irq_status();
     run_command(2'd2, 32, 32'h0A10_0999, 12'h0, tb::CODE_NOT_FOUND);
@@ -1165,6 +1214,7 @@
     read_status(status);
     if (status[STATUS_BIST_ACTIVE] !== 1'b1 || status[STATUS_CORE_READY] !== 1'b0)
       fail($sformatf("STATUS %h during BIST", status));
+    expect_reg(REG_OCCUPANCY, 32'h0);
     ahb_write(REG_CMD_OP, 32'h0000_2001, RESP_ERROR);
     ahb_write(REG_STORE_INDEX, 32'h0000_0001, RESP_ERROR);
   endtask
@@ -1202,6 +1252,8 @@
     wait_lookups_running();
     check_all_routes();
     check_store(32);
+    set_route(24, 32'h0A30_0500, 12'h305);
+    expect_occupancy(32'h3FC0_1001, "after the first /24 route after BIST");
     load_short_routes();
     load_group(12'h0A2, 5, 12'h200);
     check_all_routes();
@@ -1251,6 +1303,7 @@
     core_cycles(200);
     expect_bist_active();
     expect_reg(REG_RESULT, 32'h0);
+    expect_reg(REG_OCCUPANCY, 32'h0);
     wait_bist_done();
     check_bist_passed();
     leave_bist();
@@ -1282,6 +1335,8 @@
     wait_lookups_running();
     check_all_routes();
     check_store(32);
+    set_route(24, 32'h0A30_0500, 12'h305);
+    expect_occupancy(32'h3FC0_1001, "after the first /24 route after a BIST that trst_n ended");
     tap_instruction(IR_BIST_CTRL);
     tap_data(1, 64'h0, captured);
     if (captured[0] !== 1'b0)
@@ -1503,6 +1558,8 @@
       else
         expect_group_seeds(group, block, seed_case_group[g][1], seed_case_group[g][2], seed_case_group[g][3]);
     end
+
+    run_occupancy_churn();
   endtask
 
   // MARCH C- ON FAULTY MACROS
diff -ruN a/tb/lpm_tb_shared.svh b/tb/lpm_tb_shared.svh
--- a/tb/lpm_tb_shared.svh
+++ b/tb/lpm_tb_shared.svh
@@ -8,6 +8,14 @@
     traffic = TRAFFIC_FRAMES;
   endtask
 
+  // Frames whose idle slot, the only one for table writes, is 127 cycles after edge base.
+  task automatic frames_from(input longint base);
+    frame_base = base;
+    for (int p = 0; p < 4; p++)
+      traffic_pipe[p] = 1'b1;
+    traffic = TRAFFIC_FRAMES;
+  endtask
+
   task automatic room_of(input logic [11:0] block, output int group, output logic [63:0] record);
     check_store();
     group = tb::group_of_block(block);
diff -ruN a/tb/setebos_lpm_tb.sv b/tb/setebos_lpm_tb.sv
--- a/tb/setebos_lpm_tb.sv
+++ b/tb/setebos_lpm_tb.sv
@@ -154,6 +154,13 @@
 
   always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;
 
+  // Times of the last rising edges, from which the bench places events against both clocks
+  realtime core_rise_time = 0;
+  realtime fabric_rise_time = 0;
+
+  always @(posedge clk_core) core_rise_time = $realtime;
+  always @(posedge clk_fabric) fabric_rise_time = $realtime;
+
   function automatic void fail(input string message);
     tb::fail(message);
   endfunction
@@ -178,8 +185,10 @@
   `include "lpm_tb_ahb.svh"
   `include "lpm_tb_tap.svh"
   `include "lpm_tb_seed_cases.svh"
+  `include "occupancy_churn.svh"
   `include "lpm_tb_runs.svh"
   `include "lpm_tb_shared.svh"
+  `include "lpm_tb_occupancy.svh"
 
   // SCAN PORTS IN FUNCTIONAL USE
   bit scan_watch = 1'b0;
@@ -227,6 +236,9 @@
         end_test();
         start_test("reset_sweep");
         run_reset_sweep();
+        end_test();
+        start_test("result_reset_sweep");
+        run_result_reset_sweep();
       end
       "tap_ahb": begin
         start_test("tap_reset");
diff -ruN a/tb/unit/lpm_engine_tb.sv b/tb/unit/lpm_engine_tb.sv
--- a/tb/unit/lpm_engine_tb.sv
+++ b/tb/unit/lpm_engine_tb.sv
@@ -15,6 +15,7 @@
   logic ready, cmd_valid, cmd_pop, result_valid, result_ready;
   logic [51:0] cmd_data;
   logic [3:0] result_code;
+  logic [30:0] occupancy;
   logic sread_req, sread_done;
   logic [10:0] sread_index;
   logic [38:0] sread_route, sread_link;
@@ -227,6 +228,44 @@
     // pipes finish their writes before lookups are compared
     while (credits != 2) @(negedge clk);
     watch_on = 0;
+    check_occupancy($sformatf("after op %0d /%0d %h (code %0d)", op, len, prefix, code));
+  endtask
+
+  // OCCUPANCY from the bench's own images: its route set, the groups that first-stage
+  // entries point to, and the words that their seed entries cover.
+  function automatic int image_groups();
+    bit live [512];
+    int count;
+    count = 0;
+    foreach (live[g]) live[g] = 0;
+    for (int b = 0; b < 4096; b++) if (first_tab[b][15]) live[first_tab[b][8:0]] = 1;
+    foreach (live[g]) if (live[g]) count++;
+    return count;
+  endfunction
+
+  function automatic int image_free_words();
+    bit live [512];
+    bit used [256];
+    int count;
+    count = 0;
+    foreach (live[g]) live[g] = 0;
+    foreach (used[w]) used[w] = 0;
+    for (int b = 0; b < 4096; b++) if (first_tab[b][15]) live[first_tab[b][8:0]] = 1;
+    for (int g = 0; g < 512; g++)
+      if (live[g]) begin
+        if (seed_tab[g][33]) used[seed_tab[g][17:10]] = 1;
+        else for (int w = 0; w < (1 << seed_tab[g][20:18]); w++) used[(int'(seed_tab[g][17:10]) + w) % 256] = 1;
+      end
+    foreach (used[w]) if (!used[w]) count++;
+    return count;
+  endfunction
+
+  task automatic check_occupancy(string when);
+    logic [30:0] expected;
+    expected = {9'(image_free_words()), 10'(image_groups()), 12'(ref_nh.num())};
+    if (occupancy !== expected)
+      fail($sformatf("occupancy %h (%0d routes, %0d groups, %0d free words) %s, images give %h", occupancy,
+                     occupancy[11:0], occupancy[21:12], occupancy[30:22], when, expected));
   endtask
 
   // CHECKS
@@ -371,6 +410,7 @@
     ref_nh.delete();
     while (!ready) @(negedge clk);
     repeat (3) @(negedge clk);
+    check_occupancy("after a reset");
   endtask
 
   task automatic fill_check_unchanged(input logic [1:0] op, input int len, input logic [31:0] p, input logic [11:0] nh, input logic [3:0] want);
