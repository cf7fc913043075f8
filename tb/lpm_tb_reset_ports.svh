  // AHB PORT ACROSS A CORE RESET
  // rst_core_n falls inside clk_fabric cycle k, after edge k. A transfer taken at edge k or
  // k + 1 meets the fall in its own cycle and may see either state. From edge k + 2 on the
  // fabric side must show the core in reset at every port.
  longint core_fall_edge = 0;   // last clk_fabric edge before the fall
  real    core_fall_phase = 0;  // place of the fall in its cycle, 0 to 1

  task automatic core_reset_in_fabric_cycle();
    core_fall_phase = 0.05 + below(91) / 100.0;
    #(fabric_period * core_fall_phase);
    core_fall_edge = fabric_cycle;
    assert_core_reset();
    #(10.0 + below(5));
    release_core_reset();
  endtask

  function automatic real cycles_after_fall(input longint address_cycle);
    return real'(address_cycle - core_fall_edge) - core_fall_phase;
  endfunction

  // Five commands complete and three more wait behind a /4, whose group scans take tens of
  // microseconds, so the reset meets a busy engine with RESULT at 0x0005_0000.
  task automatic load_busy_engine();
    logic [31:0] status;
    for (int i = 0; i < 5; i++)
      set_route(32, {12'h0A1 + 12'(i % 2), 20'(random32())}, 12'h100 + 12'(i));
    push_command(2'd1, 4, 32'h5000_0000, 12'h0F4);
    for (int i = 0; i < 3; i++)
      push_command(2'd1, 32, {12'h0A2, 20'(random32())}, 12'h110 + 12'(i));
    core_cycles(50 + below(200));
    expect_reg(REG_RESULT, 32'h0005_0000);
    read_status(status);
    if ((status & 32'h15) !== 32'h01)
      fail($sformatf("STATUS %h with three commands queued behind a /4", status));
  endtask

  function automatic string core_reset_read_fault(input logic [11:0] offset, input logic [31:0] data);
    if (offset == REG_RESULT && data !== 32'h0)
      return "RESULT is not 0";
    if (offset == REG_OCCUPANCY && data !== 32'h0)
      return "OCCUPANCY is not 0";
    if (offset == REG_STATUS && (data[31:5] !== '0 || data[STATUS_CORE_READY] !== 1'b0 || data[STATUS_IDLE] !== 1'b1
                                 || data[STATUS_BIST_ACTIVE] !== 1'b0))
      return "STATUS does not read CORE_READY 0, IDLE 1 and BIST_ACTIVE 0";
    return "";
  endfunction

  // Reads of RESULT, STATUS and OCCUPANCY run back to back across the fall. The order is
  // turned from trial to trial so that each register is read at edge k + 2 in some trial.
  task automatic run_core_reset_reads();
    logic [11:0] offsets [3] = '{REG_RESULT, REG_STATUS, REG_OCCUPANCY};
    watchdog_ns = 3.0e6;
    tb::error_limit = 40;
    power_up();

    for (int trial = 0; trial < 6; trial++) begin
      int early;
      int first;
      int judged;
      string seen [logic [11:0]];
      early = 2 + below(3);
      first = ((trial - early - 2) % 3 + 3) % 3;
      judged = 0;
      seen.delete();
      phase($sformatf("core reset across back-to-back reads, trial %0d", trial));
      load_busy_engine();

      @(posedge clk_fabric);
      ahb_jobs.delete();
      for (int i = 0; i < early + 26; i++)
        ahb_jobs.push_back(tb::ahb_op(1'b0, {20'(random32()), offsets[(first + i) % 3]}));
      fork
        ahb_start();
        begin
          repeat (early + 1) @(posedge clk_fabric);
          core_reset_in_fabric_cycle();
        end
      join
      ahb_check_resp(RESP_OKAY);

      foreach (ahb_jobs[i]) begin
        longint after;
        logic [11:0] offset;
        logic [31:0] data;
        string fault;
        after = ahb_jobs[i].address_cycle - core_fall_edge;
        offset = ahb_jobs[i].addr[11:0];
        data = ahb_jobs[i].rdata;
        fault = "";
        if (after < 0) begin
          if (offset == REG_RESULT && data !== 32'h0005_0000)
            fault = "RESULT is not 0x0005_0000 before the fall";
          if (offset == REG_STATUS && (data & 32'h15) !== 32'h01)
            fault = "STATUS does not read CORE_READY 1 and IDLE 0 before the fall";
        end else if (after >= 2) begin
          fault = core_reset_read_fault(offset, data);
          judged++;
        end
        if (fault != "" && !seen.exists(offset)) begin
          seen[offset] = fault;
          fail($sformatf("core reset, reads: %s, read %h with the address phase %0.2f clk_fabric cycles after the fall",
                         fault, data, cycles_after_fall(ahb_jobs[i].address_cycle)));
        end
      end
      if (judged < 20)
        fail($sformatf("core reset, reads: only %0d reads taken from edge k + 2 on", judged));

      wait_core_ready_after_release();
      wait_lookups_running();
    end
  endtask

  // One CMD_OP or STORE_INDEX write, its address phase taken at edge k + 2 or k + 3.
  task automatic run_core_reset_writes();
    watchdog_ns = 3.0e6;
    tb::error_limit = 40;
    power_up();

    for (int trial = 0; trial < 6; trial++) begin
      bit store;
      int edge_after;
      string name;
      logic [31:0] index_before;
      logic [10:0] index_written;
      longint after;
      store = trial[0];
      edge_after = (trial < 2) ? 2 : 2 + below(2);
      name = store ? "STORE_INDEX" : "CMD_OP";
      phase($sformatf("core reset with a %s write at edge k + %0d", name, edge_after));
      load_busy_engine();
      ahb_read(REG_STORE_INDEX, index_before);
      index_written = index_before[10:0] ^ 11'(1 + below(2047));

      ahb_jobs.delete();
      if (store)
        ahb_jobs.push_back(tb::ahb_op(1'b1, {20'(random32()), REG_STORE_INDEX}, {21'(random32()), index_written}));
      else
        ahb_jobs.push_back(tb::ahb_op(1'b1, {20'(random32()), REG_CMD_OP}, 32'h0000_1801));
      @(posedge clk_fabric);
      fork
        core_reset_in_fabric_cycle();
        begin
          repeat (edge_after - 1) @(posedge clk_fabric);
          ahb_start();
        end
      join

      after = ahb_jobs[0].address_cycle - core_fall_edge;
      if (after != edge_after)
        fail($sformatf("core reset, writes: the %s write was taken at edge k + %0d, not k + %0d", name, after, edge_after));
      if (ahb_jobs[0].resp != RESP_ERROR)
        fail($sformatf("core reset, writes: %s write answered OKAY with the address phase %0.2f clk_fabric cycles after the fall",
                       name, cycles_after_fall(ahb_jobs[0].address_cycle)));

      wait_core_ready_after_release();
      core_cycles(300);
      if (ahb_jobs[0].resp == RESP_ERROR) begin
        expect_reg(REG_RESULT, 32'h0);
        expect_reg(REG_STATUS, 32'h05, 32'h17);
        expect_reg(REG_STORE_INDEX, index_before);
      end
      wait_lookups_running();
    end
  endtask

  // AHB PORT AFTER A FABRIC RESET
  // rst_fabric_n rises between edges r and r + 1, and one CMD_PREFIX write is taken at edge
  // r + 1, r + 2 or r + 3. The slave may serve it, extend it with hreadyout low until it
  // can, or answer ERROR, but an OKAY must leave the value in the register.
  task automatic run_release_writes();
    logic [31:0] data;
    logic [31:0] value;
    watchdog_ns = 3.0e6;
    tb::error_limit = 40;
    power_up();

    for (int trial = 0; trial < 8; trial++) begin
      int edge_number;
      real release_phase;
      longint release_edge;
      longint taken;
      string answer;
      string outcome;
      bit write_okay;
      edge_number = (trial % 4 == 1) ? 1 : (trial % 4 == 3) ? 3 : 2;
      release_phase = 0.05 + below(edge_number == 1 ? 41 : 91) / 100.0;
      phase($sformatf("fabric reset with a write at edge %0d after the release", edge_number));
      ahb_write(REG_CMD_PREFIX, random32() | 32'h8000_0000);
      value = random32() | 32'h0000_0100;

      @(posedge clk_fabric);
      #(fabric_period * (0.2 + below(60) / 100.0));
      rst_fabric_n = 1'b0;
      ahb_watch = 1'b0;
      irq_enable_model = 2'b00;
      #(10.0 + below(5));
      @(posedge clk_fabric);
      #(fabric_period * release_phase);
      rst_fabric_n = 1'b1;
      release_edge = fabric_cycle;

      // The master drives at the falling edge, so it waits here for edge r + edge_number - 1.
      repeat (edge_number - 1) @(posedge clk_fabric);
      ahb_jobs.delete();
      ahb_jobs.push_back(tb::ahb_op(1'b1, {20'(random32()), REG_CMD_PREFIX}, value));
      ahb_wait_free = 1'b1;
      ahb_wait_states = 0;
      ahb_start();
      ahb_wait_free = 1'b0;
      taken = ahb_jobs[0].address_cycle - release_edge;
      write_okay = ahb_jobs[0].resp == RESP_OKAY;
      answer = write_okay ? "OKAY" : "ERROR";
      outcome = $sformatf("write at edge %0d after the release (%0.2f clk_fabric cycles) answered %s after %0d wait states",
                          taken, real'(taken) - release_phase, answer, ahb_wait_states);
      if (taken < edge_number)
        fail($sformatf("fabric reset, release: the write was taken at edge %0d, before edge %0d", taken, edge_number));

      fabric_cycles(6);
      ahb_read(REG_CMD_PREFIX, data);
      if (write_okay && data !== value)
        fail($sformatf("fabric reset, release: %s, CMD_PREFIX reads %h, expected %h", outcome, data, value));
      if (!write_okay && data !== 32'h0)
        fail($sformatf("fabric reset, release: %s, CMD_PREFIX reads %h, expected its reset value 0", outcome, data));
      phase(outcome);

      ahb_watch = 1'b1;
      tb::fabric_reset_resolve(1'b0);
      expect_reg(REG_IRQ_ENABLE, 32'h0);
      expect_reg(REG_STATUS, 32'h05, 32'h17);
    end
    check_all_routes();
  endtask
