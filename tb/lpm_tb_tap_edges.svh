  // TAP ACTIONS WITH TCK STOPPED
  // tck is stopped low after the falling edge that ends a state, so no later rising edge can
  // make up for an action that belongs to that state. Called just after a rising edge.
  task automatic stop_tck_after_falling_edge();
    tck_running = 1'b0;
    @(negedge tck);
  endtask

  task automatic restart_tck(input logic mode, input logic data_in);
    tms = mode;
    tdi = data_in;
    tck_running = 1'b1;
    @(posedge tck);
  endtask

  // BIST_CTRL written 1 through Update-DR, with tck stopped after the falling edge there.
  task automatic bist_enable_then_stop_tck();
    logic unused;
    tap_instruction(IR_BIST_CTRL);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b1, 1'b1, unused);
    tap_step(1'b1, 1'b0, unused);
    #1;
    if (tap_state != UPDATE_DR)
      fail($sformatf("TAP in %s, expected Update-DR", tap_state.name()));
    stop_tck_after_falling_edge();
    stop_lookups();
    tb::clear_route_set();
  endtask

  // tms from Update-DR to the state, then a few cycles in it where it can hold.
  function automatic void tms_path(input tap_state_t target, ref logic path [$]);
    case (target)
      CAPTURE_DR: path = '{1'b1, 1'b0};
      SHIFT_DR:   path = '{1'b1, 1'b0, 1'b0};
      PAUSE_DR:   path = '{1'b1, 1'b0, 1'b1, 1'b0};
      CAPTURE_IR: path = '{1'b1, 1'b1, 1'b0};
      SHIFT_IR:   path = '{1'b1, 1'b1, 1'b0, 1'b0};
      PAUSE_IR:   path = '{1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
      default:    path = '{1'b1};
    endcase
    if (target == SHIFT_DR || target == PAUSE_DR || target == SHIFT_IR || target == PAUSE_IR)
      repeat (below(3))
        path.push_back(1'b0);
  endfunction

  // Input A: BIST must start from the falling edge in Update-DR alone. Input B: five tms-high
  // cycles from a state where Test-Logic-Reset comes only at the fifth rising edge must end
  // BIST without a sixth. A DR path shifts in ones, so that the Update-DR it passes on the
  // way keeps the enable at 1.
  task automatic run_tap_update_edges();
    tap_state_t starts [6] = '{CAPTURE_DR, SHIFT_DR, PAUSE_DR, CAPTURE_IR, SHIFT_IR, PAUSE_IR};
    logic [31:0] status;
    logic [63:0] captured;
    watchdog_ns = 3.0e6;
    tb::error_limit = 40;
    power_up(1'b0);
    start_tck();
    #(tck_period);
    trst_n = 1'b1;

    foreach (starts[s]) begin
      logic path [$];
      logic unused;
      bit dr_path;
      longint reset_edge;
      dr_path = starts[s] inside {CAPTURE_DR, SHIFT_DR, PAUSE_DR};
      phase($sformatf("BIST enable with tck stopped in Update-DR, then Test-Logic-Reset from %s", starts[s].name()));
      expect_reg(REG_STATUS, 32'h05, 32'h17);
      core_cycles(below(500));

      bist_enable_then_stop_tck();
      core_cycles(400);
      read_status(status);
      if (status[STATUS_BIST_ACTIVE] !== 1'b1)
        fail($sformatf("Update-DR with tck stopped: STATUS %h 400 core cycles after the falling edge in Update-DR, BIST_ACTIVE is 0",
                       status));

      tms_path(starts[s], path);
      restart_tck(path[0], dr_path | random32()[0]);
      for (int i = 1; i < path.size(); i++)
        tap_step(path[i], dr_path | random32()[0], unused);
      #1;
      if (tap_state != starts[s])
        fail($sformatf("TAP in %s, expected %s", tap_state.name(), starts[s].name()));

      repeat (5)
        tap_step(1'b1, dr_path | random32()[0], unused);
      reset_edge = tb::core_cycle;
      #1;
      if (tap_state != TLR)
        fail($sformatf("TAP in %s after five tms-high cycles from %s", tap_state.name(), starts[s].name()));
      stop_tck_after_falling_edge();
      leave_bist_at(reset_edge + 1);
      core_cycles(2648);
      read_status(status);
      if (status[STATUS_BIST_ACTIVE] !== 1'b0 || status[STATUS_CORE_READY] !== 1'b1)
        fail($sformatf("Test-Logic-Reset from %s with tck stopped: STATUS %h 2648 core cycles after the fifth falling edge, expected BIST ended and its clear done",
                       starts[s].name(), status));

      restart_tck(1'b1, 1'b0);
      tap_data(32, 64'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE)
        fail($sformatf("IDCODE after Test-Logic-Reset from %s reads %h", starts[s].name(), captured[31:0]));
      wait_core_ready();
    end

    wait_lookups_running();
    expect_lookup(32'h0A10_0105, 12'h000);
    stop_tck();
  endtask

  // BIST_STATUS ACROSS A CORE RESET
  // BIST ends with faults planted in the store macros, and rst_core_n then falls a few to 75 ns
  // before the rising edge in Capture-DR of a BIST_STATUS read. A read may give done 0 or the
  // finished run's fail bits, but never done with other fail bits.
  function automatic void judge_bist_status(input logic [34:0] status, input logic [34:0] expected, input string which);
    if ($isunknown(status))
      fail($sformatf("BIST_STATUS across a core reset: %s gives %h", which, status));
    else if (status[0] && status !== expected)
      fail($sformatf("BIST_STATUS across a core reset: %s gives done with fail bits %h, the finished run's are %h",
                     which, status[34:1], expected[34:1]));
  endfunction

  task automatic run_bist_status_reset();
    string spec;
    logic [34:0] expected;
    logic [34:0] status;
    logic [63:0] captured;
    watchdog_ns = 3.0e6;
    tb::error_limit = 40;
    if (!$value$plusargs("sram_fault=%s", spec))
      fail("no +sram_fault given");
    expected = faulty_macros(spec);
    power_up(1'b0);
    start_tck();
    #(tck_period);
    trst_n = 1'b1;

    for (int trial = 0; trial < 4; trial++) begin
      real lead;
      lead = (trial == 0) ? 30.0 : 4.0 + below(72);
      phase($sformatf("core reset %0.0f ns before Capture-DR of a BIST_STATUS read", lead));
      if (trial > 0) begin
        bist_enable(1'b0);
        core_cycles(20);
        wait_core_ready();
      end
      enter_bist();
      wait_bist_done();
      bist_status(status);
      if (status !== expected)
        fail($sformatf("BIST_STATUS %h after March C-, expected %h", status, expected));

      // The read starts in Run-Test/Idle, so Capture-DR's rising edge is the second after Select-DR-Scan.
      fork
        begin
          tap_data(35, 64'(random32()), captured);
          judge_bist_status(captured[34:0], expected, $sformatf("the read whose capture came %0.0f ns after the fall", lead));
          tap_data(35, 64'(random32()), captured);
          judge_bist_status(captured[34:0], expected, "the next read");
        end
        begin
          wait (tap_state == SELECT_DR);
          #(2.0 * tck_period - lead);
          assert_core_reset();
          #(10.0 + below(5));
          release_core_reset();
          wait_core_ready_after_release();
        end
      join
      tap_data(35, 64'(random32()), captured);
      judge_bist_status(captured[34:0], expected, "a read after the clear");
    end

    wait_lookups_running();
    expect_lookup(32'h0A10_0105, 12'h000);
    stop_tck();
  endtask
