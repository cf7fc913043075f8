class tb;

  // RUN STATE
  static string  test_name = "workload";
  static int     errors = 0;
  static int     error_limit = 10;
  static longint core_cycle = 0;       // rising edges of clk_core so far
  static longint fabric_cycle = 0;     // rising edges of clk_fabric so far
  static logic [63:0] rng = 64'h2545_F491_4F6C_DD1D;

  static function void fail(input string message);
    errors++;
    $display("BENCH FAIL %s (%0t ps, core cycle %0d, test %s)", message, $time, core_cycle, test_name);
    if (errors >= error_limit) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // Own generator, so that a run repeats whatever seeds the simulator uses.
  static function logic [31:0] random32();
    rng = rng ^ (rng >> 12);
    rng = rng ^ (rng << 25);
    rng = rng ^ (rng >> 27);
    return 32'((rng * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  static function int unsigned below(input int unsigned limit);
    return (limit == 0) ? 0 : random32() % limit;
  endfunction

  // AHB TRANSFERS
  typedef struct {
    bit          write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    int          gap;      // idle cycles before the address phase
    int          resp;     // 0 OKAY, 1 ERROR
    logic [31:0] rdata;
    longint      cycle;    // clk_fabric rising edge that began the data phase
    longint      address_cycle;  // clk_fabric rising edge that took the address phase
    logic        irq;      // ahb_irq in the data phase
  } transfer_t;

  static function transfer_t ahb_op(input bit write, input logic [31:0] addr, input logic [31:0] wdata = 0,
                                    input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10,
                                    input int gap = 0);
    transfer_t op;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.size = size;
    op.trans = trans;
    op.gap = gap;
    op.resp = -1;
    op.rdata = '0;
    op.cycle = -1;
    op.address_cycle = -1;
    op.irq = 1'b0;
    return op;
  endfunction

  // REFERENCE ROUTE SET
  // Routes are keyed by {length, prefix}. Commands wait in the pending list until the bench
  // has seen them complete and no lookup in flight can still see the state before them.
  static const int CODE_OK          = 0;
  static const int CODE_BAD_OP      = 1;
  static const int CODE_BAD_LENGTH  = 2;
  static const int CODE_BAD_NEXTHOP = 3;
  static const int CODE_NOT_FOUND   = 4;
  static const int CODE_STORE_FULL  = 5;
  static const int CODE_NO_GROUP    = 6;
  static const int CODE_NO_RANGE    = 7;
  static const int CODE_NO_SEED     = 8;
  static const int CODE_OK_OR_ROOM  = 98;   // OK or NO_RANGE, settled by the result read back
  static const int CODE_DROPPED     = 99;   // lost to a reset or BIST, no effect and no result

  typedef struct {
    logic [1:0]  op;
    logic [5:0]  length;
    logic [31:0] prefix;
    logic [11:0] hop;
    int          code;
  } command_t;

  static logic [11:0] routes [logic [37:0]];
  static int          block_routes [logic [11:0]];   // /24 and /32 routes of each block in routes
  static command_t    pending [$];
  static int          base_seq = 0;      // commands applied to routes
  static int          done_seq = 0;      // commands seen complete
  static int          pushed_seq = 0;    // commands written to CMD_OP
  static int          count_base = 0;    // command number at which RESULT counts from 0
  static int          route_peak = 0;    // most routes stored at once since the store was cleared

  static function bit valid_length(input int length);
    return (length <= 12) || (length == 24) || (length == 32);
  endfunction

  static function bit long_length(input int length);
    return (length == 24) || (length == 32);
  endfunction

  static function logic [31:0] prefix_mask(input int length);
    return (length == 0) ? 32'h0 : ~(32'hFFFF_FFFF >> length);
  endfunction

  static function logic [37:0] route_key(input int length, input logic [31:0] prefix);
    return {6'(length), prefix & prefix_mask(length)};
  endfunction

  static function bit covers(input int length, input logic [31:0] prefix, input logic [31:0] addr);
    return ((prefix ^ addr) & prefix_mask(length)) == 32'h0;
  endfunction

  // A command whose placement is not known yet counts as made, so that lookups in its time
  // may see either route set.
  static function bit effective(input command_t command);
    return command.code == CODE_OK || command.code == CODE_OK_OR_ROOM;
  endfunction

  // Route state after the first seq commands, seq at least base_seq.
  static function bit route_at(input logic [37:0] key, input int seq, output logic [11:0] hop);
    for (int i = seq - base_seq - 1; i >= 0; i--) begin
      if (effective(pending[i]) && route_key(pending[i].length, pending[i].prefix) == key) begin
        hop = pending[i].hop;
        return pending[i].op == 2'd1;
      end
    end
    if (routes.exists(key)) begin
      hop = routes[key];
      return 1'b1;
    end
    hop = '0;
    return 1'b0;
  endfunction

  // Lengths ever used since the last clear, to skip the empty ones.
  static bit length_used [33] = '{default: 1'b0};

  static function logic [11:0] lpm_at(input logic [31:0] addr, input int seq);
    logic [11:0] hop;
    if (length_used[32] && route_at(route_key(32, addr), seq, hop))
      return hop;
    if (length_used[24] && route_at(route_key(24, addr), seq, hop))
      return hop;
    for (int length = 12; length >= 0; length--)
      if (length_used[length] && route_at(route_key(length, addr), seq, hop))
        return hop;
    return 12'h000;
  endfunction

  static function logic [11:0] lpm(input logic [31:0] addr);
    return lpm_at(addr, pushed_seq);
  endfunction

  // Whether a command numbered lo to hi - 1 can change the result for addr.
  static function bit touched(input logic [31:0] addr, input int lo, input int hi);
    for (int seq = (lo > base_seq ? lo : base_seq); seq < hi; seq++) begin
      if (effective(pending[seq - base_seq]) &&
          covers(pending[seq - base_seq].length, pending[seq - base_seq].prefix, addr))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  static function bit result_allowed(input logic [31:0] addr, input int lo, input int hi,
                                        input logic [11:0] index, output logic [11:0] expected);
    expected = lpm_at(addr, lo);
    if (index == expected)
      return 1'b1;
    if (!touched(addr, lo, hi))
      return 1'b0;
    for (int seq = lo + 1; seq <= hi; seq++)
      if (lpm_at(addr, seq) == index)
        return 1'b1;
    return 1'b0;
  endfunction

  static function int route_count_at(input int seq);
    int count = routes.num();
    logic [11:0] hop;
    for (int i = 0; i < seq - base_seq; i++) begin
      command_t command = pending[i];
      if (effective(command)) begin
        logic [37:0] key = route_key(command.length, command.prefix);
        bit present = route_at(key, base_seq + i, hop);
        if (command.op == 2'd1 && !present)
          count++;
        if (command.op == 2'd2 && present)
          count--;
      end
    end
    return count;
  endfunction

  // Result code that the specification makes certain. Placement codes are given by the caller.
  static function int predicted_code(input logic [1:0] op, input int length, input logic [31:0] prefix,
                                        input logic [11:0] hop);
    logic [11:0] old_hop;
    bit present;
    if (op == 2'd0 || op == 2'd3)
      return CODE_BAD_OP;
    if (!valid_length(length))
      return CODE_BAD_LENGTH;
    present = route_at(route_key(length, prefix), pushed_seq, old_hop);
    if (op == 2'd1 && hop == 12'h000)
      return CODE_BAD_NEXTHOP;
    if (op == 2'd2 && !present)
      return CODE_NOT_FOUND;
    if (op == 2'd1 && !present && route_count_at(pushed_seq) >= 2048)
      return CODE_STORE_FULL;
    return CODE_OK;
  endfunction

  static function void apply_oldest();
    command_t command = pending.pop_front();
    if (effective(command)) begin
      logic [37:0] key = route_key(command.length, command.prefix);
      if (long_length(command.length) && command.op == 2'd1 && !routes.exists(key))
        block_routes[key[31:20]] = block_routes.exists(key[31:20]) ? block_routes[key[31:20]] + 1 : 1;
      if (long_length(command.length) && command.op == 2'd2 && routes.exists(key)) begin
        block_routes[key[31:20]] = block_routes[key[31:20]] - 1;
        if (block_routes[key[31:20]] == 0)
          block_routes.delete(key[31:20]);
      end
      if (command.op == 2'd1)
        routes[key] = command.hop;
      else
        routes.delete(key);
    end
    base_seq++;
    if (routes.num() > route_peak)
      route_peak = routes.num();
  endfunction

  // Every command not seen complete is lost, as at a core reset or at BIST entry.
  static function void drop_outstanding();
    for (int i = done_seq - base_seq; i < pending.size(); i++)
      pending[i].code = CODE_DROPPED;
    done_seq = pushed_seq;
    count_base = pushed_seq;
  endfunction

  static function void clear_route_set();
    drop_outstanding();
    while (base_seq < done_seq)
      apply_oldest();
    routes.delete();
    block_routes.delete();
    route_peak = 0;
  endfunction

  // Blocks that hold a /24 or /32 route, each a group.
  static function int group_count();
    bit blocks [logic [11:0]];
    foreach (routes[key])
      if (key[37:32] == 6'd24 || key[37:32] == 6'd32)
        blocks[key[31:20]] = 1'b1;
    return blocks.num();
  endfunction

  static function logic [11:0] short_hop(input logic [11:0] block);
    logic [11:0] hop;
    for (int length = 12; length >= 0; length--)
      if (routes.exists(route_key(length, {block, 20'h0})))
        return routes[route_key(length, {block, 20'h0})];
    return 12'h000;
  endfunction

  // OCCUPANCY
  // Routes and groups after the first seq commands, seq at least base_seq.
  static function void counts_at(input int seq, output int route_total, output int group_total);
    int delta [logic [11:0]];
    logic [11:0] hop;
    route_total = routes.num();
    group_total = block_routes.num();
    for (int i = 0; i < seq - base_seq; i++) begin
      if (effective(pending[i])) begin
        logic [37:0] key;
        bit present;
        int step;
        key = route_key(pending[i].length, pending[i].prefix);
        present = route_at(key, base_seq + i, hop);
        step = 0;
        if (pending[i].op == 2'd1 && !present)
          step = 1;
        if (pending[i].op == 2'd2 && present)
          step = -1;
        route_total += step;
        if (long_length(pending[i].length) && step != 0)
          delta[key[31:20]] = (delta.exists(key[31:20]) ? delta[key[31:20]] : 0) + step;
      end
    end
    foreach (delta[block]) begin
      int held;
      held = block_routes.exists(block) ? block_routes[block] : 0;
      group_total += int'(held + delta[block] > 0) - int'(held > 0);
    end
  endfunction

  static function logic [31:0] occupancy_of(input int route_total, input int group_total, input int free_words);
    return {1'b0, 9'(free_words), 10'(group_total), 12'(route_total)};
  endfunction

  static function string occupancy_text(input logic [31:0] occupancy);
    return $sformatf("%h (%0d routes, %0d groups, %0d free words)", occupancy, occupancy[11:0], occupancy[21:12],
                     occupancy[30:22]);
  endfunction

  // OCCUPANCY after the commands seen complete. It reads 0 until one completes after a
  // reset or BIST, and no real state has fewer than 32 free words.
  static function void check_occupancy(input logic [31:0] occupancy);
    int route_total;
    int group_total;
    if (done_seq == count_base) begin
      if (occupancy !== 32'h0)
        fail($sformatf("OCCUPANCY reads %s before any command completed", occupancy_text(occupancy)));
      return;
    end
    counts_at(done_seq, route_total, group_total);
    if (occupancy[31] !== 1'b0 || occupancy[11:0] !== 12'(route_total) || occupancy[21:12] !== 10'(group_total))
      fail($sformatf("OCCUPANCY reads %s after command %0d, the route set has %0d routes in %0d groups",
                     occupancy_text(occupancy), done_seq - 1, route_total, group_total));
    if (occupancy[30:22] < 9'd32 || occupancy[30:22] > 9'd256)
      fail($sformatf("OCCUPANCY reads %s, FREE_WORDS out of 32 to 256", occupancy_text(occupancy)));
  endfunction

  // COMMAND ACCOUNTING
  static bit reject_expected = 1'b0;
  static int last_code = CODE_OK;    // settled code of the last open placement

  static function void record_push(input logic [1:0] op, input int length, input logic [31:0] prefix,
                                   input logic [11:0] hop, input int code);
    command_t command;
    command.op = op;
    command.length = 6'(length);
    command.prefix = prefix;
    command.hop = hop;
    command.code = (code >= 0) ? code : predicted_code(op, length, prefix, hop);
    if (effective(command)) begin
      add_probe(prefix, length);
      length_used[length] = 1'b1;
    end
    pending.push_back(command);
    pushed_seq++;
  endfunction

  // Accounts for the commands that a RESULT value shows complete.
  static function void account_result(input logic [31:0] result);
    int count = int'(result[31:16]);
    int newly = (count - ((done_seq - count_base) & 16'hFFFF)) & 16'hFFFF;
    if (result[15:4] !== '0)
      fail($sformatf("RESULT reserved bits read %h", result));
    if (done_seq + newly > pushed_seq) begin
      fail($sformatf("RESULT counts %0d commands, only %0d issued", count, pushed_seq - count_base));
      newly = pushed_seq - done_seq;
    end
    for (int i = 0; i < newly; i++) begin
      int code = pending[done_seq - base_seq].code;
      if (code == CODE_OK_OR_ROOM && i == newly - 1 && (int'(result[3:0]) == CODE_OK || int'(result[3:0]) == CODE_NO_RANGE)) begin
        code = int'(result[3:0]);
        pending[done_seq - base_seq].code = code;
        last_code = code;
      end else if (code == CODE_OK_OR_ROOM) begin
        fail($sformatf("command %0d ended with code %0d, expected OK or NO_RANGE", done_seq, result[3:0]));
      end
      if (code != CODE_OK)
        reject_expected = 1'b1;
      done_seq++;
      if (i == newly - 1 && int'(result[3:0]) != code && code != CODE_DROPPED)
        fail($sformatf("command %0d ended with code %0d, expected %0d", done_seq - 1, result[3:0], code));
    end
  endfunction

  // After a fabric reset the engine finishes the command it holds, the first not seen
  // complete, and the queue behind it is lost.
  static function void fabric_reset_resolve(input bit held);
    for (int i = done_seq - base_seq; i < pending.size(); i++)
      if (!(held && i == done_seq - base_seq))
        pending[i].code = CODE_DROPPED;
    done_seq = pushed_seq;
    count_base = pushed_seq;
  endfunction

  // A command whose fate is read back from the store.
  static function void settle_last(input bit took_effect);
    if (!took_effect)
      pending[pending.size() - 1].code = CODE_DROPPED;
  endfunction

  static function bit stored(input int length, input logic [31:0] prefix);
    foreach (store_route[i])
      if (store_route[i][38] && store_route[i][37:0] == route_key(length, prefix))
        return 1'b1;
    return 1'b0;
  endfunction

  static function logic [63:0] group_record(input int group);
    return {store_link[4 * group + 3][15:0], store_link[4 * group + 2][15:0],
            store_link[4 * group + 1][15:0], store_link[4 * group][15:0]};
  endfunction

  static function int group_of_block(input logic [11:0] block);
    for (int group = 0; group < store_link.size() / 4; group++) begin
      logic [63:0] record;
      record = group_record(group);
      if (record[34] && record[45:35] < store_route.size() && store_route[record[45:35]][31:20] == block)
        return group;
    end
    return -1;
  endfunction

  static function void catch_up();
    while (base_seq < done_seq)
      apply_oldest();
  endfunction

  // LOOKUP SCOREBOARD
  static const int ACCEPT_MUST = 0;    // a result must come 12 cycles later
  static const int ACCEPT_NONE = 1;    // no result may come
  static const int ACCEPT_RISE = 2;    // pipe about to accept, once one result comes all must
  static const int ACCEPT_FALL = 3;    // pipe about to stop, once one result is missing none may come

  typedef struct {
    logic [31:0] addr;
    logic [15:0] handle;
    longint      key_edge;  // rising edge of clk_core that samples the key
    int          lo;        // commands known complete when the key was sent
    int          mode;
  } flight_t;

  typedef struct {
    logic [31:0] prefix;
    int          length;
  } probe_t;

  static flight_t     flight [4][$];
  static logic [31:0] directed [4][$];
  static probe_t      probes [$];
  static int          key_mode = ACCEPT_MUST;
  static bit          index_checked = 1'b1;
  static logic [15:0] next_handle [4] = '{16'h0000, 16'h4000, 16'h8000, 16'hC000};
  static bit          rise_seen [4] = '{0, 0, 0, 0};
  static bit          fall_seen [4] = '{0, 0, 0, 0};
  static longint      first_accept_edge [4] = '{-1, -1, -1, -1};
  static longint      results_total = 0;
  static longint      results_counted = 0;
  static bit          count_results = 1'b0;
  static int          latency_min = 1000;
  static int          latency_max = 0;

  static function void add_probe(input logic [31:0] prefix, input int length);
    probe_t probe;
    probe.prefix = prefix & prefix_mask(length);
    probe.length = length;
    probes.push_back(probe);
  endfunction

  static probe_t focus [$];   // prefixes that generated keys aim at while a case runs

  static function void add_focus(input logic [31:0] prefix, input int length);
    probe_t probe;
    probe.prefix = prefix & prefix_mask(length);
    probe.length = length;
    focus.push_back(probe);
  endfunction

  static function logic [31:0] pick_addr();
    int choice = below(100);
    if (focus.size() > 0 && choice < 90) begin
      probe_t probe = focus[below(focus.size())];
      return probe.prefix | (random32() & ~prefix_mask(probe.length));
    end
    if (probes.size() > 0 && choice < 85) begin
      probe_t probe = probes[below(probes.size())];
      logic [31:0] host = random32() & ~prefix_mask(probe.length);
      if (probe.length < 24 && choice < 40)
        host = host & 32'h000F_FFFF;
      return probe.prefix | host;
    end
    return random32();
  endfunction

  // Keys in flight when the pipes stop are either completed or dropped, in key order.
  static function void lookups_stopping();
    key_mode = ACCEPT_FALL;
    for (int p = 0; p < 4; p++) begin
      fall_seen[p] = 1'b0;
      foreach (flight[p][i])
        flight[p][i].mode = ACCEPT_FALL;
    end
  endfunction

  static function void lookups_starting();
    key_mode = ACCEPT_RISE;
    for (int p = 0; p < 4; p++) begin
      rise_seen[p] = 1'b0;
      first_accept_edge[p] = -1;
    end
  endfunction

  static function int oldest_needed();
    int oldest = done_seq;
    for (int p = 0; p < 4; p++)
      if (flight[p].size() > 0 && flight[p][0].lo < oldest)
        oldest = flight[p][0].lo;
    return oldest;
  endfunction

  static function void check_index(input int p, input flight_t key, input logic [11:0] index, input logic [15:0] handle);
    logic [11:0] expected;
    int latency = int'(core_cycle + 1 - key.key_edge);
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (handle !== key.handle)
      fail($sformatf("pipe %0d result handle %h, expected %h", p, handle, key.handle));
    if (index_checked && key.mode != ACCEPT_FALL && !result_allowed(key.addr, key.lo, pushed_seq, index, expected))
      fail($sformatf("pipe %0d key %h gave next hop %h, expected %h (commands %0d to %0d)",
                     p, key.addr, index, expected, key.lo, pushed_seq));
  endfunction

  // One pipe's outputs after rising edge core_cycle, as the next edge samples them. A key
  // sampled at edge n is answered at edge n + 12, so its result is loaded at edge n + 11.
  static function void check_pipe(input int p, input logic valid, input logic [11:0] index, input logic [15:0] handle);
    bit due;
    while (flight[p].size() > 0 && flight[p][0].key_edge + 11 < core_cycle)
      void'(flight[p].pop_front());
    due = flight[p].size() > 0 && flight[p][0].key_edge + 11 == core_cycle;

    if (valid === 1'b1) begin
      results_total++;
      if (count_results)
        results_counted++;
      if (!due) begin
        string sent = "";
        foreach (flight[p][i])
          if (flight[p][i].handle == handle)
            sent = $sformatf(", sent for edge %0d", flight[p][i].key_edge);
        fail($sformatf("pipe %0d result with handle %h and no key 12 cycles before%s", p, handle, sent));
      end else begin
        flight_t key = flight[p].pop_front();
        if (key.mode == ACCEPT_NONE)
          fail($sformatf("pipe %0d gave a result for key %h sent while it could not accept", p, key.addr));
        if (key.mode == ACCEPT_FALL && fall_seen[p])
          fail($sformatf("pipe %0d gave a result after dropping an earlier key", p));
        if (key.mode == ACCEPT_RISE && !rise_seen[p]) begin
          rise_seen[p] = 1'b1;
          first_accept_edge[p] = key.key_edge;
        end
        check_index(p, key, index, handle);
      end
    end else begin
      if (valid !== 1'b0)
        fail($sformatf("pipe %0d nh_valid is %b", p, valid));
      if (index !== 12'h000 || handle !== 16'h0000)
        fail($sformatf("pipe %0d nh_index %h nh_handle %h with nh_valid low", p, index, handle));
      if (due) begin
        flight_t key = flight[p].pop_front();
        if (key.mode == ACCEPT_MUST)
          fail($sformatf("pipe %0d gave no result for key %h handle %h", p, key.addr, key.handle));
        if (key.mode == ACCEPT_RISE && rise_seen[p])
          fail($sformatf("pipe %0d dropped key %h after accepting an earlier one", p, key.addr));
        if (key.mode == ACCEPT_FALL)
          fall_seen[p] = 1'b1;
      end
    end
  endfunction

  static function void advance_base();
    int oldest = oldest_needed();
    while (base_seq < oldest)
      apply_oldest();
  endfunction

  // The key a pipe sends at the coming edge, if any.
  static function bit next_key(input int p, input bit slot, input bit directed_ok, input bit watched,
                               output logic [31:0] addr, output logic [15:0] handle);
    bit send = slot;
    addr = random32();
    handle = random32()[15:0];
    if (directed[p].size() > 0 && directed_ok) begin
      addr = directed[p].pop_front();
      send = 1'b1;
    end else if (send) begin
      addr = pick_addr();
    end
    if (send) begin
      flight_t key;
      key.addr = addr;
      key.handle = next_handle[p];
      key.key_edge = core_cycle + 1;
      key.lo = done_seq;
      key.mode = key_mode;
      handle = key.handle;
      next_handle[p] = next_handle[p] + 16'd1;
      if (watched)
        flight[p].push_back(key);
    end
    return send;
  endfunction

  static function bit directed_empty();
    return directed[0].size() == 0 && directed[1].size() == 0 && directed[2].size() == 0 && directed[3].size() == 0;
  endfunction

  static function void look_up_everywhere(input logic [31:0] addr);
    for (int p = 0; p < 4; p++)
      directed[p].push_back(addr);
  endfunction

  // Addresses at and around every route and probe.
  static function void queue_route_probes();
    foreach (routes[key]) begin
      int length = key[37:32];
      logic [31:0] prefix = key[31:0];
      look_up_everywhere(prefix);
      look_up_everywhere(prefix | (random32() & ~prefix_mask(length)));
      if (length > 0)
        look_up_everywhere(prefix ^ (32'h1 << (32 - length)));
    end
    foreach (probes[i])
      look_up_everywhere(probes[i].prefix | (random32() & ~prefix_mask(probes[i].length)));
  endfunction

  // HASH AND SEED CHOICE
  // Bank 0 is /24 (key is address bits 19:8), bank 1 is /32 (bits 19:0).
  static logic [19:0] rows [2][32][5];
  static bit          rows_made = 1'b0;

  static function logic [19:0] hash_row(input int bank, input int seed, input int i);
    logic [31:0] x = 32'h9E37_79B9 * (32'd1 + 32'((bank << 12) | (seed << 4) | i));
    logic [19:0] row;
    for (int round = 0; round < 3; round++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
    end
    row = (bank == 0) ? 20'(x[11:0]) : x[19:0];
    return (row == 20'h0) ? 20'h1 << i : row;
  endfunction

  static function int hash_offset(input int bank, input int seed, input logic [19:0] key);
    logic [4:0] offset;
    if (!rows_made) begin
      for (int b = 0; b < 2; b++)
        for (int s = 0; s < 32; s++)
          for (int i = 0; i < 5; i++)
            rows[b][s][i] = hash_row(b, s, i);
      rows_made = 1'b1;
    end
    if (seed < 8)
      return int'(5'(key >> ((bank == 0) ? seed : 2 * seed)));
    for (int i = 0; i < 5; i++)
      offset[i] = ^(key & rows[bank][seed][i]);
    return int'(offset);
  endfunction

  static function bit seed_fits(input int bank, input int seed, input int size, input logic [19:0] keys [$]);
    int count [32];
    foreach (count[w])
      count[w] = 0;
    foreach (keys[k]) begin
      int word;
      word = hash_offset(bank, seed, keys[k]) & (size - 1);
      count[word]++;
      if (count[word] > 4)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  static function int lowest_seed(input int bank, input int size, input logic [19:0] keys [$]);
    for (int seed = 0; seed < 32; seed++)
      if (seed_fits(bank, seed, size, keys))
        return seed;
    return -1;
  endfunction

  // Seeds and size of a new group after its routes are added one by one in this order. Up to
  // four leaves a bank the group sits in a shared word (size 1 here, no seeds). In a word
  // range a route fits in place when its word holds three leaves or fewer, else the group is
  // rebuilt at the smallest size of two words or more that holds the larger bank, doubled
  // until both banks have a seed.
  static function void group_after_adds(input bit bank_of [$], input logic [19:0] key_of [$],
                                        output int seed_24, output int seed_32, output int size);
    logic [19:0] keys [2][$];
    size = 0;
    seed_24 = 0;
    seed_32 = 0;
    foreach (key_of[n]) begin
      int bank;
      int used;
      bank = bank_of[n];
      used = 0;
      if (size >= 2) begin
        int seed;
        int word;
        seed = (bank == 0) ? seed_24 : seed_32;
        word = hash_offset(bank, seed, key_of[n]) & (size - 1);
        foreach (keys[bank][k])
          if ((hash_offset(bank, seed, keys[bank][k]) & (size - 1)) == word)
            used++;
      end
      keys[bank].push_back(key_of[n]);
      if (size >= 2 && used <= 3)
        continue;
      if (keys[0].size() <= 4 && keys[1].size() <= 4) begin
        size = 1;
        seed_24 = 0;
        seed_32 = 0;
        continue;
      end
      size = 2;
      while (4 * size < keys[0].size() || 4 * size < keys[1].size())
        size *= 2;
      forever begin
        seed_24 = lowest_seed(0, size, keys[0]);
        seed_32 = lowest_seed(1, size, keys[1]);
        if ((seed_24 >= 0 && seed_32 >= 0) || size >= 32)
          break;
        size *= 2;
      end
    end
  endfunction

  // Four keys in every word under the given seed, and at least five in some word under
  // every lower seed, so that a rebuild of the full set must pick this seed.
  static function void keys_for_seed(input int bank, input int seed, input int size, output logic [19:0] keys [$]);
    forever begin
      int count [32];
      bit lower_fits;
      lower_fits = 1'b0;
      foreach (count[w])
        count[w] = 0;
      keys.delete();
      while (keys.size() < 4 * size) begin
        logic [19:0] key;
        int word;
        bit seen;
        key = (bank == 0) ? 20'(random32()[11:0]) : random32()[19:0];
        word = hash_offset(bank, seed, key) & (size - 1);
        seen = 1'b0;
        foreach (keys[k])
          if (keys[k] == key)
            seen = 1'b1;
        if (!seen && count[word] < 4) begin
          count[word]++;
          keys.push_back(key);
        end
      end
      for (int lower = 0; lower < seed && !lower_fits; lower++)
        lower_fits = seed_fits(bank, lower, size, keys);
      if (!lower_fits)
        return;
    end
  endfunction

  // STORE IMAGE
  // The store read back is held to the model in its valid routes, next hops, chains and group
  // records, whatever indexes and ranges the engine chose.
  static logic [38:0] store_route [$];
  static logic [38:0] store_link [$];

  static function int store_entries_to_read(input int entries);
    int count = (entries >= 0) ? entries : route_peak + 8;
    if (count < 4 * (group_count() + 2))
      count = 4 * (group_count() + 2);
    if (count > 2048)
      count = 2048;
    return (count + 3) & ~3;
  endfunction

  // Counted apart from the checks, since Verilator 5.046 folded counters kept in the check
  // loops to their initial values.
  static function int store_valid_count();
    int count;
    count = 0;
    foreach (store_route[i])
      if (store_route[i][38])
        count++;
    return count;
  endfunction

  static function int store_group_count();
    int count;
    count = 0;
    for (int group = 0; group < store_link.size() / 4; group++)
      if (store_link[4 * group + 2][2])
        count++;
    return count;
  endfunction

  // Slots owned in each bank, counted per word: a word range owns all eight of a word.
  static bit slot_owned [2][256][4];

  static function int ones4(input logic [3:0] mask);
    return int'(mask[0]) + int'(mask[1]) + int'(mask[2]) + int'(mask[3]);
  endfunction

  static function int store_free_words();
    int count;
    count = 0;
    for (int word = 0; word < 256; word++)
      if (word_free(word))
        count++;
    return count;
  endfunction

  static function bit word_free(input int word);
    for (int bank = 0; bank < 2; bank++)
      for (int slot = 0; slot < 4; slot++)
        if (slot_owned[bank][word][slot])
          return 1'b0;
    return 1'b1;
  endfunction

  static function int free_ranges_32();
    int count = 0;
    for (int base = 0; base < 256; base += 32) begin
      bit free = 1'b1;
      for (int word = base; word < base + 32; word++)
        free &= word_free(word);
      count += free;
    end
    return count;
  endfunction

  static function void own_slot(input int group, input int bank, input int word, input int slot);
    if (slot_owned[bank][word][slot])
      fail($sformatf("group %0d takes %s slot %0d of word %0d, which another group owns", group,
                     bank == 0 ? "/24" : "/32", slot, word));
    slot_owned[bank][word][slot] = 1'b1;
  endfunction

  static function void check_store_image();
    int read_count = store_route.size();
    int route_total;
    int shared_groups = 0;
    bit seen [logic [37:0]];

    foreach (slot_owned[bank, word, slot])
      slot_owned[bank][word][slot] = 1'b0;

    // routes
    for (int index = 0; index < read_count; index++) begin
      if (store_route[index][38]) begin
        int length = store_route[index][37:32];
        logic [37:0] key = route_key(length, store_route[index][31:0]);
        int next = int'(store_link[index][26:16]);
        if (!valid_length(length) || (store_route[index][31:0] & ~prefix_mask(length)) != 0)
          fail($sformatf("store %0d holds a malformed route %h", index, store_route[index]));
        else if (!routes.exists(key))
          fail($sformatf("store %0d holds %h/%0d, which is not in the route set", index, store_route[index][31:0], length));
        else if (routes[key] !== store_link[index][38:27])
          fail($sformatf("store %0d next hop %h, expected %h", index, store_link[index][38:27], routes[key]));
        if (seen.exists(key))
          fail($sformatf("store %0d holds %h/%0d twice", index, store_route[index][31:0], length));
        seen[key] = 1'b1;
        if (next >= read_count || !store_route[next][38])
          fail($sformatf("store %0d chains to %0d, which holds no route", index, next));
      end
    end
    route_total = routes.num();
    if (store_valid_count() != route_total)
      fail($sformatf("store holds %0d routes in its first %0d entries, the route set %0d", store_valid_count(), read_count, route_total));

    // group records and their chains
    for (int group = 0; group < read_count / 4; group++) begin
      logic [63:0] record = {store_link[4 * group + 3][15:0], store_link[4 * group + 2][15:0],
                             store_link[4 * group + 1][15:0], store_link[4 * group][15:0]};
      if (record[34]) begin
        int head = record[45:35];
        int size = 1 << record[20:18];
        int base = record[17:10];
        bit shared = record[33];
        int walked = 0;
        int in_block = 0;
        int count24 = 0;
        int count32 = 0;
        int index = head;
        logic [11:0] block;
        if (record[63:57] != 0 || record[47:46] != 0 || record[55:48] !== record[17:10] || record[56] !== record[33])
          fail($sformatf("group %0d record %h: spare bits set or slice 3 copies differ from the seed entry", group, record));
        if (shared && (record[20:18] != 0 || record[4] || record[9]))
          fail($sformatf("group %0d shared-word record %h has a size or a mask bit 4 or 9", group, record));
        if (!shared && (record[20:18] == 0 || record[20:18] > 5 || (base % size) != 0))
          fail($sformatf("group %0d word range record %h is not 2 to 32 aligned words", group, record));
        if (shared) begin
          shared_groups++;
          for (int slot = 0; slot < 4; slot++) begin
            if (record[slot])
              own_slot(group, 0, base, slot);
            if (record[5 + slot])
              own_slot(group, 1, base, slot);
          end
        end else begin
          for (int word = base; word < base + size && word < 256; word++)
            for (int slot = 0; slot < 4; slot++) begin
              own_slot(group, 0, word, slot);
              own_slot(group, 1, word, slot);
            end
        end
        if (head >= read_count || !store_route[head][38] ||
            (store_route[head][37:32] != 24 && store_route[head][37:32] != 32)) begin
          fail($sformatf("group %0d chain head %0d holds no /24 or /32 route", group, head));
          continue;
        end
        block = store_route[head][31:20];
        foreach (routes[key]) begin
          if (key[37:32] == 24 && key[31:20] == block)
            count24++;
          if (key[37:32] == 32 && key[31:20] == block)
            count32++;
        end
        if (shared && (ones4(record[3:0]) != count24 || ones4(record[8:5]) != count32))
          fail($sformatf("group %0d (block %h) masks %b and %b for %0d and %0d leaves", group, block, record[3:0],
                         record[8:5], count24, count32));
        if (!shared && (count24 > 4 * size || count32 > 4 * size))
          fail($sformatf("group %0d has %0d and %0d leaves in %0d words", group, count24, count32, size));
        if (record[32:21] !== short_hop(block))
          fail($sformatf("group %0d (block %h) default next hop %h, expected %h", group, block, record[32:21], short_hop(block)));
        forever begin
          if (index >= read_count || !store_route[index][38] || store_route[index][31:20] != block ||
              (store_route[index][37:32] != 24 && store_route[index][37:32] != 32)) begin
            fail($sformatf("group %0d chain reaches entry %0d outside its block", group, index));
            break;
          end
          walked++;
          if (int'(store_link[index][26:16]) == index || walked > read_count)
            break;
          index = store_link[index][26:16];
        end
        foreach (routes[key])
          if ((key[37:32] == 24 || key[37:32] == 32) && key[31:20] == block)
            in_block++;
        if (walked != in_block)
          fail($sformatf("group %0d chain holds %0d routes, block %h has %0d", group, walked, block, in_block));
      end else if (record != 0) begin
        fail($sformatf("unused group %0d record is %h, not zero", group, record));
      end
    end
    begin
      int words = 0;
      for (int word = 0; word < 256; word++)
        words += !word_free(word);
      $display("store: %0d routes, %0d groups (%0d in shared words) on %0d bucket words, %0d free 32-word ranges",
               store_valid_count(), store_group_count(), shared_groups, words, free_ranges_32());
    end
    if (store_group_count() == group_count() && free_ranges_32() == 0)
      fail("no aligned 32-word range is left free");
    if (store_group_count() != group_count())
      fail($sformatf("store has %0d groups in use, the route set %0d", store_group_count(), group_count()));
  endfunction

endclass
