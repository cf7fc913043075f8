`timescale 1ns/1ps
module lpm_engine_tb;
  import lpm_pkg::*;

  parameter int LANES = 4;

  logic clk = 0;
  logic rst_n = 0;
  always #1 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  logic ready, cmd_valid, cmd_pop, result_valid, result_ready;
  logic [51:0] cmd_data;
  logic [3:0] result_code;
  logic [30:0] occupancy;
  logic sread_req, sread_done;
  logic [10:0] sread_index;
  logic [38:0] sread_route, sread_link;
  logic route_ce, route_we, link_ce, link_we;
  logic [10:0] route_addr, link_addr;
  logic [38:0] route_wdata, route_rdata, link_wdata, link_rdata;
  logic bc_valid, bc_ready, bc_idle;
  logic [1:0] bc_table;
  logic [9:0] bc_addr;
  logic [127:0] bc_data;

  lpm_engine #(.SEED_LANES(LANES)) dut (.*, .clk(clk), .rst_n(rst_n));

  lpm_sram #(.DEPTH(2048), .WIDTH(39)) u_route (
    .clk(clk), .rst_n(rst_n), .ce(route_ce), .we(route_we), .addr(route_addr), .wdata(route_wdata),
    .bist_sel(1'b0), .bist_ce(1'b0), .bist_we(1'b0), .bist_addr('0), .bist_wdata('0), .rdata(route_rdata));
  lpm_sram #(.DEPTH(2048), .WIDTH(39)) u_link (
    .clk(clk), .rst_n(rst_n), .ce(link_ce), .we(link_we), .addr(link_addr), .wdata(link_wdata),
    .bist_sel(1'b0), .bist_ce(1'b0), .bist_we(1'b0), .bist_addr('0), .bist_wdata('0), .rdata(link_rdata));

  // BROADCAST STUB
  logic [15:0]  first_tab [4096];
  logic [33:0]  seed_tab  [512];
  logic [127:0] b24 [256];
  logic [127:0] b32 [256];
  typedef struct { logic [1:0] t; logic [9:0] a; logic [127:0] d; longint due; } wr_t;
  wr_t pend[$];
  int credits = 2;
  int slow_mode = 0;
  int writes_total = 0;
  assign bc_ready = credits > 0;
  assign bc_idle  = credits == 2;

  task automatic apply_write(wr_t w);
    case (w.t)
      TABLE_FIRST: for (int j = 0; j < 4; j++) first_tab[{w.a, 2'(j)}] = w.d[16*j +: 16];
      TABLE_SEED:  seed_tab[w.a[8:0]] = w.d[33:0];
      TABLE_B24:   b24[w.a[7:0]] = w.d;
      default:     b32[w.a[7:0]] = w.d;
    endcase
    if (w.t == TABLE_FIRST && w.d[127:64] != 0) $error("first-stage write with high bits");
    if (w.t == TABLE_SEED && (w.d[127:34] != 0 || w.a[9])) $error("seed write with high bits");
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      pend.delete();
      credits <= 2;
      for (int i = 0; i < 4096; i++) first_tab[i] = '0;
      for (int i = 0; i < 512; i++) seed_tab[i] = '0;
      for (int i = 0; i < 256; i++) begin b24[i] = '0; b32[i] = '0; end
    end else begin
      int c;
      c = credits;
      if (bc_valid && bc_ready) begin
        wr_t w;
        w.t = bc_table; w.a = bc_addr; w.d = bc_data;
        w.due = cycle + (slow_mode ? 100 + $urandom_range(0, 60) : $urandom_range(2, 12));
        pend.push_back(w);
        c--;
        writes_total++;
      end
      if (pend.size() > 0 && pend[0].due <= cycle) begin
        apply_write(pend[0]);
        void'(pend.pop_front());
        c++;
        check_watch();
      end
      credits <= c;
    end
  end

  // HASH
  logic [19:0] rows [2][32][5];
  initial for (int b = 0; b < 2; b++) for (int s = 0; s < 32; s++) for (int i = 0; i < 5; i++) rows[b][s][i] = hash_row(b, s, i);
  function automatic logic [4:0] hsh(int b, int s, logic [19:0] key);
    for (int i = 0; i < 5; i++) hsh[i] = ^(key & rows[b][s][i]);
  endfunction

  // TABLE LOOKUP
  function automatic logic [11:0] table_lookup(logic [31:0] a);
    logic [15:0] e; logic [33:0] se; logic [8:0] g; logic [4:0] m; logic [7:0] w24, w32; logic [3:0] en24, en32;
    e = first_tab[a[31:20]];
    if (!e[15]) return e[11:0];
    g = e[8:0];
    se = seed_tab[g];
    m = se[33] ? 5'd0 : 5'((1 << se[20:18]) - 1);
    en24 = se[33] ? se[3:0] : 4'hF;
    en32 = se[33] ? se[8:5] : 4'hF;
    w24 = se[17:10] + 8'(hsh(0, se[4:0], {8'd0, a[19:8]}) & m);
    w32 = se[17:10] + 8'(hsh(1, se[9:5], a[19:0]) & m);
    for (int j = 0; j < 4; j++) if (en32[j] && b32[w32][32*j +: 12] != 0 && b32[w32][32*j+12 +: 20] == a[19:0]) return b32[w32][32*j +: 12];
    for (int j = 0; j < 4; j++) if (en24[j] && b24[w24][32*j +: 12] != 0 && b24[w24][32*j+12 +: 20] == {8'd0, a[19:8]}) return b24[w24][32*j +: 12];
    return se[32:21];
  endfunction

  // REFERENCE
  logic [11:0] ref_nh [longint];
  function automatic longint rkey(int len, logic [31:0] p);
    return (longint'(len) << 32) | longint'(p);
  endfunction
  function automatic logic [31:0] pmask(int len);
    return (len == 0) ? 32'd0 : ~(32'hFFFF_FFFF >> len);
  endfunction
  function automatic logic [11:0] ref_lookup(logic [31:0] a);
    if (ref_nh.exists(rkey(32, a))) return ref_nh[rkey(32, a)];
    if (ref_nh.exists(rkey(24, a & pmask(24)))) return ref_nh[rkey(24, a & pmask(24))];
    for (int l = 12; l >= 0; l--) if (ref_nh.exists(rkey(l, a & pmask(l)))) return ref_nh[rkey(l, a & pmask(l))];
    return 0;
  endfunction
  function automatic logic [11:0] ref_short(logic [11:0] blk);
    for (int l = 12; l >= 0; l--) if (ref_nh.exists(rkey(l, {blk, 20'd0} & pmask(l)))) return ref_nh[rkey(l, {blk, 20'd0} & pmask(l))];
    return 0;
  endfunction
  function automatic int ref_groups();
    bit seen [int];
    foreach (ref_nh[k]) if ((k >> 32) >= 24) seen[int'((k >> 20) & 12'hFFF)] = 1;
    return seen.num();
  endfunction
  function automatic bit ref_has_block(logic [11:0] b);
    foreach (ref_nh[k]) if ((k >> 32) >= 24 && ((k >> 20) & 12'hFFF) == b) return 1;
    return 0;
  endfunction

  int errors = 0;
  task automatic fail(string s);
    errors++;
    $display("ERROR @%0d: %s", cycle, s);
    if (errors > 20) begin $display("BENCH FAIL"); $finish; end
  endtask

  // Addresses held to the old or new route set after every table write of a command.
  logic [31:0] watch_addr [$];
  logic [11:0] watch_old [$];
  logic [11:0] watch_new [$];
  bit watch_on = 0;

  task automatic check_watch();
    if (!watch_on) return;
    foreach (watch_addr[i]) begin
      logic [11:0] t;
      t = table_lookup(watch_addr[i]);
      if (t != watch_old[i] && t != watch_new[i])
        fail($sformatf("after a table write, lookup %h gave %h, old %h new %h", watch_addr[i], t, watch_old[i], watch_new[i]));
    end
  endtask

  // COMMAND DRIVER
  logic [31:0] probe [6];
  logic [11:0] probe_old [6];
  logic [11:0] probe_new [6];
  int busy_check = 1;

  initial begin
    cmd_valid = 0; cmd_data = '0; result_ready = 1; sread_req = 0; sread_index = '0;
  end

  always @(posedge clk) if (cmd_pop) cmd_valid <= 0;

  task automatic run_cmd(input logic [1:0] op, input int len, input logic [31:0] prefix, input logic [11:0] nh,
                         output logic [3:0] code, output longint cycles);
    longint start;
    logic [31:0] pm;
    bit had;
    logic [11:0] old_nh;
    pm = (len <= 32) ? (prefix & pmask(len)) : prefix;
    for (int i = 0; i < 6; i++) begin
      if (i < 2 && len <= 32) probe[i] = pm | ($urandom & ~pmask(len));
      else if (i < 4) probe[i] = {prefix[31:20], 20'($urandom)};
      else probe[i] = $urandom;
      probe_old[i] = ref_lookup(probe[i]);
    end
    watch_addr.delete();
    watch_old.delete();
    watch_new.delete();
    foreach (ref_nh[k])
      if (ref_nh.num() <= 160 || $urandom_range(0, ref_nh.num() - 1) < 64 || ((k >> 20) & 12'hFFF) == prefix[31:20])
        watch_addr.push_back(k[31:0] | ($urandom & ~pmask(int'(k >> 32))));
    for (int i = 0; i < 6; i++) watch_addr.push_back(probe[i]);
    foreach (watch_addr[i]) watch_old.push_back(ref_lookup(watch_addr[i]));
    had = ref_nh.exists(rkey(len, pm));
    if (had) old_nh = ref_nh[rkey(len, pm)];
    if (op == OP_SET && nh != 0 && (len <= 12 || len == 24 || len == 32)) ref_nh[rkey(len, pm)] = nh;
    else if (op == OP_DELETE && had) ref_nh.delete(rkey(len, pm));
    for (int i = 0; i < 6; i++) probe_new[i] = ref_lookup(probe[i]);
    foreach (watch_addr[i]) watch_new.push_back(ref_lookup(watch_addr[i]));
    if (had) ref_nh[rkey(len, pm)] = old_nh; else if (ref_nh.exists(rkey(len, pm))) ref_nh.delete(rkey(len, pm));

    @(negedge clk);
    cmd_valid = 1;
    cmd_data = {op, 6'(len), prefix, nh};
    start = cycle;
    watch_on = busy_check;
    do begin
      @(negedge clk);
      if (busy_check) for (int i = 0; i < 6; i++) begin
        logic [11:0] t;
        t = table_lookup(probe[i]);
        if (t != probe_old[i] && t != probe_new[i])
          fail($sformatf("mid-command lookup %h gave %h, old %h new %h", probe[i], t, probe_old[i], probe_new[i]));
      end
      if (cycle - start > 3_000_000) begin fail("command timeout"); $display("BENCH FAIL"); $finish; end
    end while (!result_valid);
    code = result_code;
    cycles = cycle - start;
    if (code == RES_OK) begin
      if (op == OP_SET) ref_nh[rkey(len, pm)] = nh;
      else ref_nh.delete(rkey(len, pm));
    end
    // pipes finish their writes before lookups are compared
    while (credits != 2) @(negedge clk);
    watch_on = 0;
    check_occupancy($sformatf("after op %0d /%0d %h (code %0d)", op, len, prefix, code));
  endtask

  // OCCUPANCY from the bench's own images: its route set, the groups that first-stage
  // entries point to, and the words that their seed entries cover.
  function automatic int image_groups();
    bit live [512];
    int count;
    count = 0;
    foreach (live[g]) live[g] = 0;
    for (int b = 0; b < 4096; b++) if (first_tab[b][15]) live[first_tab[b][8:0]] = 1;
    foreach (live[g]) if (live[g]) count++;
    return count;
  endfunction

  function automatic int image_free_words();
    bit live [512];
    bit used [256];
    int count;
    count = 0;
    foreach (live[g]) live[g] = 0;
    foreach (used[w]) used[w] = 0;
    for (int b = 0; b < 4096; b++) if (first_tab[b][15]) live[first_tab[b][8:0]] = 1;
    for (int g = 0; g < 512; g++)
      if (live[g]) begin
        if (seed_tab[g][33]) used[seed_tab[g][17:10]] = 1;
        else for (int w = 0; w < (1 << seed_tab[g][20:18]); w++) used[(int'(seed_tab[g][17:10]) + w) % 256] = 1;
      end
    foreach (used[w]) if (!used[w]) count++;
    return count;
  endfunction

  task automatic check_occupancy(string when);
    logic [30:0] expected;
    expected = {9'(image_free_words()), 10'(image_groups()), 12'(ref_nh.num())};
    if (occupancy !== expected)
      fail($sformatf("occupancy %h (%0d routes, %0d groups, %0d free words) %s, images give %h", occupancy,
                     occupancy[11:0], occupancy[21:12], occupancy[30:22], when, expected));
  endtask

  // CHECKS
  task automatic check_tables(int randoms);
    foreach (ref_nh[k]) begin
      logic [31:0] a;
      int l;
      l = int'(k >> 32);
      a = k[31:0] | ($urandom & ~pmask(l));
      if (table_lookup(a) != ref_lookup(a)) fail($sformatf("lookup %h table %h ref %h (route /%0d)", a, table_lookup(a), ref_lookup(a), l));
    end
    for (int i = 0; i < randoms; i++) begin
      logic [31:0] a;
      a = $urandom;
      if (table_lookup(a) != ref_lookup(a)) fail($sformatf("lookup %h table %h ref %h", a, table_lookup(a), ref_lookup(a)));
    end
  endtask

  task automatic check_store();
    int n;
    int chained;
    n = 0;
    foreach (owned[b, w, j]) owned[b][w][j] = 0;
    for (int i = 0; i < 2048; i++) begin
      logic [38:0] r, k;
      r = u_route.g_2048x39.u_macro.mem[i];
      k = u_link.g_2048x39.u_macro.mem[i];
      if (r[38]) begin
        n++;
        if (!ref_nh.exists(rkey(r[37:32], r[31:0]))) fail($sformatf("store route %0d /%0d %h not in reference", i, r[37:32], r[31:0]));
        else if (ref_nh[rkey(r[37:32], r[31:0])] != k[38:27]) fail($sformatf("store route %0d next hop %h", i, k[38:27]));
      end else if (r != 0 || k[38:16] != 0) fail($sformatf("free store entry %0d not zero", i));
    end
    if (n != ref_nh.num()) fail($sformatf("store holds %0d routes, reference %0d", n, ref_nh.num()));
    if (dut.route_count != 12'(n)) fail("route count");
    chained = 0;
    for (int g = 0; g < 512; g++) begin
      logic [63:0] rec;
      for (int s = 0; s < 4; s++) rec[16*s +: 16] = u_link.g_2048x39.u_macro.mem[4*g+s][15:0];
      if (rec[34]) begin
        logic [10:0] idx;
        logic [11:0] blk;
        int len;
        if (rec[63:57] != 0 || rec[47:46] != 0 || rec[55:48] != rec[17:10] || rec[56] != rec[33])
          fail($sformatf("group %0d record %h: spare bits or slice 3 copies wrong", g, rec));
        if (rec[33] && (rec[20:18] != 0 || rec[4] || rec[9])) fail($sformatf("shared record %0d has a size or mask bit 4 or 9", g));
        if (!rec[33] && rec[20:18] == 0) fail($sformatf("group %0d has a one-word range", g));
        idx = rec[45:35];
        blk = u_route.g_2048x39.u_macro.mem[idx][31:20];
        if (first_tab[blk] != {1'b1, 6'd0, 9'(g)}) fail($sformatf("first stage of block %h is %h, group %0d", blk, first_tab[blk], g));
        if (seed_tab[g] != rec[33:0]) fail($sformatf("seed entry of group %0d differs from its record", g));
        if (seed_tab[g][32:21] != ref_short(blk)) fail($sformatf("default of group %0d is %h, expected %h", g, seed_tab[g][32:21], ref_short(blk)));
        if (rec[33]) begin
          int n24, n32;
          n24 = 0; n32 = 0;
          foreach (ref_nh[k]) if (((k >> 20) & 12'hFFF) == blk) begin if ((k >> 32) == 24) n24++; if ((k >> 32) == 32) n32++; end
          if ($countones(rec[3:0]) != n24 || $countones(rec[8:5]) != n32)
            fail($sformatf("group %0d masks %b %b for %0d and %0d leaves", g, rec[3:0], rec[8:5], n24, n32));
        end
        for (int w = 0; w < (1 << rec[20:18]); w++)
          for (int j = 0; j < 4; j++)
            for (int b = 0; b < 2; b++)
              if (!rec[33] || rec[5 * b + j]) begin
                if (owned[b][rec[17:10] + w][j]) fail($sformatf("slot %0d of bank %0d word %0d owned twice", j, b, rec[17:10] + w));
                owned[b][rec[17:10] + w][j] = 1;
              end
        len = 0;
        forever begin
          logic [38:0] r;
          r = u_route.g_2048x39.u_macro.mem[idx];
          if (!r[38] || r[31:20] != blk || r[37:32] < 24) begin fail($sformatf("chain of group %0d broken at %0d", g, idx)); break; end
          len++;
          if (len > 2048) begin fail("chain loop"); break; end
          if (u_link.g_2048x39.u_macro.mem[idx][26:16] == idx) break;
          idx = u_link.g_2048x39.u_macro.mem[idx][26:16];
        end
        chained += len;
      end else if (rec != 0) fail($sformatf("unused record %0d not zero", g));
    end
    if (dut.short_valid) begin
      logic [10:0] idx;
      idx = dut.short_head;
      forever begin
        logic [38:0] r;
        r = u_route.g_2048x39.u_macro.mem[idx];
        if (!r[38] || r[37:32] > 12) begin fail($sformatf("short chain broken at %0d", idx)); break; end
        chained++;
        if (chained > 2048) begin fail("short chain loop"); break; end
        if (u_link.g_2048x39.u_macro.mem[idx][26:16] == idx) break;
        idx = u_link.g_2048x39.u_macro.mem[idx][26:16];
      end
    end
    for (int b = 0; b < 4096; b++)
      if (!first_tab[b][15] && first_tab[b] != {4'd0, ref_short(12'(b))}) begin
        fail($sformatf("first-stage entry %h is %h, expected %h", b, first_tab[b], ref_short(12'(b))));
        break;
      end
    if (chained != n) fail($sformatf("chains hold %0d routes of %0d", chained, n));
    if (free_ranges() == 0) fail("no aligned 32-word range left free");
  endtask

  bit owned [2][256][4];

  function automatic bit word_free(int w);
    for (int b = 0; b < 2; b++) for (int j = 0; j < 4; j++) if (owned[b][w][j]) return 0;
    return 1;
  endfunction

  function automatic int free_ranges();
    int count;
    count = 0;
    for (int base = 0; base < 256; base += 32) begin
      bit free;
      free = 1;
      for (int w = base; w < base + 32; w++) free &= word_free(w);
      count += free;
    end
    return count;
  endfunction

  function automatic logic [63:0] record_of(logic [11:0] blk);
    logic [63:0] rec;
    for (int s = 0; s < 4; s++) rec[16*s +: 16] = u_link.g_2048x39.u_macro.mem[4*first_tab[blk][8:0]+s][15:0];
    return first_tab[blk][15] ? rec : 64'h0;
  endfunction

  // CHECK ROUTINES
  logic [3:0] code;
  longint cyc;
  int cnt_ok, cnt_rej;

  task automatic expect_code(input logic [1:0] op, input int len, input logic [31:0] p, input logic [11:0] nh, input logic [3:0] want);
    run_cmd(op, len, p, nh, code, cyc);
    if (code != want) fail($sformatf("op %0d /%0d %h nh %h: code %0d, expected %0d", op, len, p, nh, code, want));
  endtask

  task automatic do_reset();
    @(negedge clk);
    rst_n = 0;
    repeat (5) @(negedge clk);
    rst_n = 1;
    ref_nh.delete();
    while (!ready) @(negedge clk);
    repeat (3) @(negedge clk);
    check_occupancy("after a reset");
  endtask

  task automatic fill_check_unchanged(input logic [1:0] op, input int len, input logic [31:0] p, input logic [11:0] nh, input logic [3:0] want);
    logic [38:0] snap_r [2048];
    logic [38:0] snap_l [2048];
    for (int i = 0; i < 2048; i++) begin snap_r[i] = u_route.g_2048x39.u_macro.mem[i]; snap_l[i] = u_link.g_2048x39.u_macro.mem[i]; end
    expect_code(op, len, p, nh, want);
    for (int i = 0; i < 2048; i++)
      if (snap_r[i] != u_route.g_2048x39.u_macro.mem[i] || snap_l[i] != u_link.g_2048x39.u_macro.mem[i]) begin
        fail($sformatf("rejected command changed store index %0d", i));
        break;
      end
    check_tables(200);
  endtask

  task automatic expect_shared(input logic [11:0] blk, input int base, input logic [3:0] m24, input logic [3:0] m32);
    logic [63:0] rec;
    rec = record_of(blk);
    if (!rec[34] || !rec[33] || rec[17:10] != 8'(base) || rec[3:0] != m24 || rec[8:5] != m32)
      fail($sformatf("block %h record %h, expected shared word %0d with masks %b %b", blk, rec, base, m24, m32));
  endtask

  // STORE READ
  task automatic store_read(input logic [10:0] idx);
    @(negedge clk);
    sread_req = 1; sread_index = idx;
    do @(negedge clk); while (!sread_done);
    if (sread_route != u_route.g_2048x39.u_macro.mem[idx] || sread_link != u_link.g_2048x39.u_macro.mem[idx]) fail("store read data");
    sread_req = 0;
  endtask

  // TEST SEQUENCE
  logic [11:0] blocks [6] = '{12'h0A0, 12'h0A1, 12'h0A3, 12'h0A5, 12'hC03, 12'h7FF};
  longint inplace_cycles [$];
  longint rebuild32_cycles [$];
  longint rebuild_cycles [$];

  initial begin
    int seed;
    int n_random;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("n=%d", n_random)) n_random = 3000;
    if ($test$plusargs("slow")) slow_mode = 1;
    void'($urandom(seed));
    do_reset();
    // the clear wrote every store word
    for (int i = 0; i < 2048; i++) if (u_route.g_2048x39.u_macro.mem[i] != 0 || u_link.g_2048x39.u_macro.mem[i] != 0) begin fail("store not cleared"); break; end
    $display("clear done at cycle %0d", cycle);

    // BASIC
    expect_code(2'd0, 24, 32'h0A000100, 12'h5, RES_BAD_OP);
    expect_code(2'd3, 24, 32'h0A000100, 12'h5, RES_BAD_OP);
    expect_code(OP_SET, 16, 32'h0A000100, 12'h5, RES_BAD_LENGTH);
    expect_code(OP_SET, 33, 32'h0A000100, 12'h5, RES_BAD_LENGTH);
    expect_code(OP_SET, 24, 32'h0A000100, 12'h0, RES_BAD_NEXTHOP);
    expect_code(OP_DELETE, 24, 32'h0A000100, 12'h0, RES_NOT_FOUND);
    expect_code(OP_DELETE, 8, 32'h0A000000, 12'h0, RES_NOT_FOUND);
    expect_code(OP_SET, 24, 32'h0A000100, 12'h5, RES_OK);
    $display("new group: %0d cycles", cyc);
    expect_code(OP_SET, 32, 32'h0A000105, 12'h6, RES_OK);
    $display("in-place add: %0d cycles", cyc);
    expect_code(OP_SET, 24, 32'h0A000100, 12'h7, RES_OK);
    $display("next-hop change: %0d cycles", cyc);
    expect_code(OP_SET, 8, 32'h0A123456, 12'h8, RES_OK);
    $display("/8 add: %0d cycles", cyc);
    expect_code(OP_DELETE, 32, 32'h0A000105, 12'h0, RES_OK);
    expect_code(OP_DELETE, 32, 32'h0A000105, 12'h0, RES_NOT_FOUND);
    check_tables(500); check_store();
    expect_code(OP_DELETE, 24, 32'h0A000100, 12'h0, RES_OK);
    $display("group removal: %0d cycles", cyc);
    check_tables(500); check_store();
    expect_code(OP_DELETE, 8, 32'h0A000000, 12'h0, RES_OK);
    check_tables(500); check_store();
    store_read(11'd0);
    store_read(11'd2);

    // OVERFILL ONE GROUP
    begin
      int placed, i;
      logic [3:0] c;
      logic [31:0] rejected;
      placed = 0;
      i = 0;
      for (i = 0; i < 400; i++) begin
        logic [31:0] p;
        p = {12'h333, 20'($urandom)};
        if (ref_nh.exists(rkey(32, p))) continue;
        run_cmd(OP_SET, 32, p, 12'h10 + 12'(i), c, cyc);
        rejected = p;
        if (c == RES_OK) placed++;
        else if (c == RES_NO_SEED) begin
          $display("overfill: NO_SEED after %0d /32 leaves in one group (%0d cycles)", placed, cyc);
          break;
        end else fail($sformatf("overfill code %0d", c));
        if (dut.rebuilt && dut.new_log2 == 3'd5) rebuild32_cycles.push_back(cyc);
      end
      check_store();
      fill_check_unchanged(OP_SET, 32, rejected, 12'h77, RES_NO_SEED);
      check_store();
    end

    // RANDOM
    cnt_ok = 0; cnt_rej = 0;
    for (int n = 0; n < n_random; n++) begin
      int r, len;
      logic [1:0] op;
      logic [31:0] p;
      logic [11:0] nh;
      logic [11:0] blk;
      blk = blocks[$urandom_range(0, 5)];
      nh = 12'($urandom_range(1, 4095));
      r = $urandom_range(0, 99);
      op = OP_SET;
      if (r < 45) begin len = 32; p = {blk, 12'($urandom_range(0, 15)), 8'($urandom)}; if (blk == 12'h0A1) p[19:8] = 12'($urandom_range(0, 1)); end
      else if (r < 65) begin len = 24; p = {blk, 12'($urandom_range(0, 255)), 8'($urandom)}; end
      else if (r < 90) begin
        // delete an existing route, or a random /32 once in a while
        longint keys [$];
        foreach (ref_nh[k]) keys.push_back(k);
        op = OP_DELETE;
        if (keys.size() > 0 && $urandom_range(0, 9) != 0) begin
          longint k; k = keys[$urandom_range(0, keys.size() - 1)];
          len = int'(k >> 32); p = k[31:0] | ($urandom & ~pmask(len));
        end else begin len = 32; p = {blk, 20'($urandom)}; end
      end else if (r < 96) begin
        len = $urandom_range(0, 12);
        if ($urandom_range(0, 3) == 0) len = $urandom_range(0, 4) + 8;
        p = {blk, 20'($urandom)};
        if (len < 10 && $urandom_range(0, 2) != 0) len = 10 + $urandom_range(0, 2);
        if ($urandom_range(0, 1) == 0) op = OP_DELETE;
      end else begin
        op = 2'($urandom_range(0, 3)); len = $urandom_range(0, 40); p = $urandom;
      end
      run_cmd(op, len, p, nh, code, cyc);
      if (code == RES_OK) cnt_ok++; else cnt_rej++;
      if (code == RES_OK && op == OP_SET && len >= 24) begin
        if (dut.rebuilt && !dut.new_group) begin
          rebuild_cycles.push_back(cyc);
          if (dut.new_log2 == 3'd5) rebuild32_cycles.push_back(cyc);
        end else if (!dut.rebuilt) inplace_cycles.push_back(cyc);
      end
      if (!(code inside {RES_OK, RES_NO_SEED, RES_NO_RANGE, RES_BAD_OP, RES_BAD_LENGTH, RES_BAD_NEXTHOP, RES_NOT_FOUND}))
        fail($sformatf("unexpected code %0d", code));
      if (code == RES_NOT_FOUND && op == OP_DELETE && ref_nh.exists(rkey(len, p & pmask(len)))) fail("NOT_FOUND for a stored route");
      if (code inside {RES_NO_SEED, RES_NO_RANGE} && !(op == OP_SET && len >= 24)) fail("placement rejection of a non-placing command");
      check_tables(20);
      if (n % 50 == 0) check_store();
    end
    check_store();
    $display("random: %0d ok, %0d rejected, %0d routes, %0d groups", cnt_ok, cnt_rej, ref_nh.num(), ref_groups());
    begin
      int m;
      m = 0;
      for (int g = 0; g < 512; g++) if (seed_tab[g][20:18] > m && u_link.g_2048x39.u_macro.mem[4*g+2][2]) m = seed_tab[g][20:18];
      $display("largest live range: %0d words", 1 << m);
    end

    // SHORT ROUTES OVER LIVE GROUPS
    expect_code(OP_SET, 0, 32'h0, 12'hF00, RES_OK);
    $display("/0 add: %0d cycles (%0d short routes)", cyc, 0);
    check_tables(1000); check_store();
    expect_code(OP_SET, 8, 32'h0A000000, 12'hF08, RES_OK);
    check_tables(1000); check_store();
    expect_code(OP_SET, 12, 32'h0A000000, 12'hF0C, RES_OK);
    check_tables(1000); check_store();
    expect_code(OP_SET, 0, 32'h0, 12'hF01, RES_OK);
    $display("/0 change: %0d cycles", cyc);
    check_tables(1000); check_store();
    expect_code(OP_DELETE, 8, 32'h0A000000, 12'h0, RES_OK);
    check_tables(1000); check_store();
    expect_code(OP_DELETE, 0, 32'h0, 12'h0, RES_OK);
    check_tables(1000); check_store();

    // RESET IN MID-COMMAND
    @(negedge clk);
    cmd_valid = 1;
    cmd_data = {OP_SET, 6'd32, 32'h33300001, 12'h1};
    repeat (300) @(negedge clk);
    if (result_valid) fail("mid-command reset test: command ended too early");
    cmd_valid = 0;
    do_reset();
    for (int i = 0; i < 2048; i++) if (u_route.g_2048x39.u_macro.mem[i] != 0 || u_link.g_2048x39.u_macro.mem[i] != 0) begin fail("store not cleared after reset"); break; end
    check_store();

    // GROUP LIMIT
    // One-route groups share words, so all 512 groups fit and the 513th block is refused.
    busy_check = 0;
    for (int b = 0; b < 512; b++) begin
      run_cmd(OP_SET, (b % 2) ? 32 : 24, {12'(b * 7 + 1), 12'(b % 3), 8'(b % 5)}, 12'(b + 1), code, cyc);
      if (code != RES_OK) fail($sformatf("group %0d code %0d", b, code));
    end
    check_store();
    check_tables(200);
    fill_check_unchanged(OP_SET, 32, 32'hFFF00001, 12'h9, RES_NO_GROUP);
    expect_code(OP_SET, 24, {12'(511 * 7 + 1), 12'd9, 8'd0}, 12'h99, RES_OK);
    expect_code(OP_DELETE, 24, {12'(300 * 7 + 1), 12'(300 % 3), 8'd0}, 12'h0, RES_OK);
    expect_code(OP_SET, 32, 32'hFFF00001, 12'h9, RES_OK);
    if (first_tab[12'hFFF] != {1'b1, 6'd0, 9'd300}) fail($sformatf("block FFF took %h, expected the freed group 300", first_tab[12'hFFF]));
    busy_check = 1;
    check_store();
    check_tables(200);

    // SHARED WORDS
    // B's second route moves it to word 1, where A's first route takes /24 slot 2 beside B's
    // equal tag 7. A's SET, SET, DELETE then leaves a stale tag-7 leaf outside every mask.
    do_reset();
    expect_code(OP_SET, 24, 32'h0A200200, 12'h202, RES_OK);
    expect_code(OP_SET, 24, 32'h0A200700, 12'h207, RES_OK);
    expect_code(OP_SET, 24, 32'h0A100700, 12'h107, RES_OK);
    expect_shared(12'h0A2, 1, 4'b0011, 4'b0000);
    expect_shared(12'h0A1, 1, 4'b0100, 4'b0000);
    expect_code(OP_SET, 32, 32'h0A300005, 12'h305, RES_OK);
    expect_code(OP_SET, 32, 32'h0A400005, 12'h405, RES_OK);
    expect_shared(12'h0A3, 1, 4'b0000, 4'b0001);
    expect_shared(12'h0A4, 1, 4'b0000, 4'b0010);
    expect_code(OP_SET, 24, 32'h0A100100, 12'h101, RES_OK);
    expect_shared(12'h0A1, 0, 4'b0011, 4'b0000);
    expect_code(OP_SET, 32, 32'h0A100009, 12'h109, RES_OK);
    expect_shared(12'h0A1, 1, 4'b1100, 4'b0100);
    expect_code(OP_DELETE, 24, 32'h0A100700, 12'h0, RES_OK);
    expect_shared(12'h0A1, 1, 4'b0100, 4'b0100);
    if (b24[1][32*3 +: 32] != {20'h00007, 12'h107}) fail($sformatf("word 1 slot 3 holds %h, expected the stale tag-7 leaf", b24[1][32*3 +: 32]));
    expect_code(OP_SET, 24, 32'h0A100100, 12'h1A1, RES_OK);
    expect_shared(12'h0A1, 1, 4'b0100, 4'b0100);
    expect_code(OP_DELETE, 24, 32'h0A100100, 12'h0, RES_OK);
    expect_shared(12'h0A1, 1, 4'b0000, 4'b0100);
    for (int i = 1; i <= 5; i++) expect_code(OP_SET, 24, 32'h0A100000 | (i << 12), 12'h110 + 12'(i), RES_OK);
    if (record_of(12'h0A1)[33] || record_of(12'h0A1)[20:18] != 3'd1) fail($sformatf("five /24 leaves give record %h, not two words", record_of(12'h0A1)));
    if (table_lookup(32'h0A100000) != 0 || table_lookup(32'h0A100077) != 0) fail("a key on the zero tag hit an empty leaf");
    expect_code(OP_DELETE, 24, 32'h0A105000, 12'h0, RES_OK);
    if (!record_of(12'h0A1)[33]) fail("a DELETE to four leaves did not return the group to a shared word");
    for (int i = 1; i <= 4; i++) expect_code(OP_DELETE, 24, 32'h0A100000 | (i << 12), 12'h0, RES_OK);
    expect_code(OP_DELETE, 32, 32'h0A100009, 12'h0, RES_OK);
    if (first_tab[12'h0A1] != 0) fail("a removed group still has its first-stage entry");
    check_store();
    check_tables(500);

    // RESERVE AND NO_RANGE
    // Six 32-word groups and a 16-word group of aligned /24 runs, and 128 one-route groups in
    // the last 16 words, take seven ranges, so a new group finds no slot. A growing group cannot
    // fill the last hole itself, since the only window for it would hold its own room. Tag 96 fits block 300 in place and tag 128 needs seed 1, so the 32-word
    // group is rebuilt into the kept range and its old range is kept instead.
    do_reset();
    busy_check = 0;
    for (int g = 0; g < 7; g++)
      for (int k = 0; k < ((g < 6) ? 65 : 33); k++) begin
        run_cmd(OP_SET, 24, {12'(g + 'h300), 12'(k), 8'd0}, 12'(k + 1), code, cyc);
        if (code != RES_OK) fail($sformatf("range fill group %0d route %0d code %0d", g, k, code));
      end
    for (int g = 0; g < 128; g++) begin
      run_cmd(OP_SET, (g % 2) ? 32 : 24, {12'(g + 'h400), 20'(g * 256)}, 12'(g + 1), code, cyc);
      if (code != RES_OK) fail($sformatf("one-route group %0d code %0d", g, code));
    end
    busy_check = 1;
    check_store();
    check_tables(100);
    if (free_ranges() != 1) fail($sformatf("%0d free 32-word ranges after the fill", free_ranges()));
    fill_check_unchanged(OP_SET, 24, 32'h55500000, 12'h9, RES_NO_RANGE);
    fill_check_unchanged(OP_SET, 32, 32'h66600001, 12'h9, RES_NO_RANGE);
    begin
      int kept, old_base;
      kept = -1;
      for (int base = 0; base < 256; base += 32) if (kept < 0) begin
        bit free;
        free = 1;
        for (int w = base; w < base + 32; w++) free &= word_free(w);
        if (free) kept = base;
      end
      old_base = record_of(12'h300)[17:10];
      expect_code(OP_SET, 24, {12'h300, 12'd96, 8'd0}, 12'h61, RES_OK);
      if (record_of(12'h300)[17:10] != old_base) fail("tag 96 moved block 300");
      expect_code(OP_SET, 24, {12'h300, 12'd128, 8'd0}, 12'h81, RES_OK);
      if (record_of(12'h300)[17:10] != kept || record_of(12'h300)[4:0] != 5'd1 || record_of(12'h300)[20:18] != 3'd5)
        fail($sformatf("block 300 rebuilt to %h, expected seed 1 at 32 words at word %0d", record_of(12'h300), kept));
      check_store();
      for (int w = old_base; w < old_base + 32; w++) if (!word_free(w)) begin fail("old 32-word range not freed"); break; end
    end
    expect_code(OP_DELETE, 24, {12'h301, 12'd64, 8'd0}, 12'h0, RES_OK);
    expect_code(OP_SET, 24, {12'h306, 12'd5, 8'd0}, 12'h77, RES_OK);
    for (int k = 63; k >= 32; k--) expect_code(OP_DELETE, 24, {12'h301, 12'(k), 8'd0}, 12'h0, RES_OK);
    if (record_of(12'h301)[20:18] != 3'd4) fail($sformatf("block 301 with 32 leaves did not shrink to 16 words: %h", record_of(12'h301)));
    check_store();
    check_tables(100);

    // STORE FULL
    do_reset();
    for (int b = 0; b < 64; b++)
      for (int k = 0; k < 4; k++) begin
        run_cmd(OP_SET, 24, {12'(b * 5 + 2), 12'(k), 8'd0}, 12'(b + 1), code, cyc);
        if (code != RES_OK) fail($sformatf("store fill group %0d code %0d", b, code));
      end
    for (int b = 0; b < 1792; b++) begin
      run_cmd(OP_SET, 12, {12'(b * 2 + 1), 20'd0}, 12'(b + 1), code, cyc);
      if (code != RES_OK) fail($sformatf("store fill /12 %0d code %0d", b, code));
      if (b % 256 == 0) $display("store fill %0d, last /12 add %0d cycles", ref_nh.num(), cyc);
    end
    check_store();
    check_tables(100);
    fill_check_unchanged(OP_SET, 24, {12'd2, 12'd7, 8'd0}, 12'h9, RES_STORE_FULL);
    fill_check_unchanged(OP_SET, 32, 32'hFFF00001, 12'h9, RES_STORE_FULL);
    fill_check_unchanged(OP_SET, 3, 32'h20000000, 12'h9, RES_STORE_FULL);
    expect_code(OP_SET, 24, {12'd2, 12'd1, 8'd0}, 12'h99, RES_OK);
    expect_code(OP_DELETE, 12, {12'd3, 20'd0}, 12'h0, RES_OK);
    expect_code(OP_SET, 32, 32'hFFF00001, 12'h9, RES_OK);
    check_store();
    check_tables(100);

    // CYCLE FIGURES
    begin
      longint s; s = 0;
      foreach (inplace_cycles[i]) s += inplace_cycles[i];
      if (inplace_cycles.size() > 0) $display("in-place add: %0d commands, mean %0d cycles", inplace_cycles.size(), s / inplace_cycles.size());
      s = 0;
      foreach (rebuild_cycles[i]) s += rebuild_cycles[i];
      if (rebuild_cycles.size() > 0) $display("rebuild add: %0d commands, mean %0d cycles", rebuild_cycles.size(), s / rebuild_cycles.size());
      s = 0;
      foreach (rebuild32_cycles[i]) s += rebuild32_cycles[i];
      if (rebuild32_cycles.size() > 0) begin
        rebuild32_cycles.sort();
        $display("rebuild at 32 words: %0d commands, mean %0d, min %0d, max %0d cycles", rebuild32_cycles.size(),
                 s / rebuild32_cycles.size(), rebuild32_cycles[0], rebuild32_cycles[$]);
      end
    end

    if (errors == 0) $display("BENCH PASS"); else $display("BENCH FAIL");
    $finish;
  end

endmodule
