`timescale 1ns / 1ps

`include "lpm_tb_model.svh"

module setebos_lpm_tb;

  // CLOCKS AND RESETS
  // The resets start high and fall at once so that every asynchronous reset sees an edge.
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_fabric_n = 1'b1;
  logic trst_n = 1'b1;

  real core_period = 0.833;
  real fabric_period = 2.0;
  real tck_period = 40.0;
  bit tck_running = 1'b0;

  initial begin : core_clock
    realtime high;
    realtime low;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
    low = core_period - high;
    forever begin
      #(low) clk_core = 1'b1;
      #(high) clk_core = 1'b0;
    end
  end

  // The fabric clock starts off phase and drifts against the core clock.
  initial begin : fabric_clock
    #0.291;
    forever begin
      #(fabric_period / 2.0) clk_fabric = 1'b1;
      #(fabric_period / 2.0) clk_fabric = 1'b0;
    end
  end

  initial begin : tap_clock
    forever begin
      wait (tck_running);
      #(tck_period / 2.0) tck = 1'b1;
      #(tck_period / 2.0) tck = 1'b0;
    end
  end

  // DESIGN PORTS
  logic        key_valid  [4];
  logic [31:0] key_addr   [4];
  logic [15:0] key_handle [4];
  logic        nh_valid   [4];
  logic [11:0] nh_index   [4];
  logic [15:0] nh_handle  [4];

  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [2:0]  ahb_hburst = 3'b000;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        ahb_irq;
  bit          hready_hold = 1'b0;  // another slave's wait state on the bus

  assign ahb_hready = ahb_hreadyout & !hready_hold;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic       scan_enable = 1'b0;
  logic       test_mode = 1'b0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      key_valid[p] = 1'b0;
      key_addr[p] = '0;
      key_handle[p] = '0;
    end
  end

  setebos_lpm dut (
    .clk_core      (clk_core),
    .clk_fabric    (clk_fabric),
    .tck           (tck),
    .rst_core_n    (rst_core_n),
    .rst_fabric_n  (rst_fabric_n),
    .trst_n        (trst_n),
    .key0_valid    (key_valid[0]),
    .key0_addr     (key_addr[0]),
    .key0_handle   (key_handle[0]),
    .nh0_valid     (nh_valid[0]),
    .nh0_index     (nh_index[0]),
    .nh0_handle    (nh_handle[0]),
    .key1_valid    (key_valid[1]),
    .key1_addr     (key_addr[1]),
    .key1_handle   (key_handle[1]),
    .nh1_valid     (nh_valid[1]),
    .nh1_index     (nh_index[1]),
    .nh1_handle    (nh_handle[1]),
    .key2_valid    (key_valid[2]),
    .key2_addr     (key_addr[2]),
    .key2_handle   (key_handle[2]),
    .nh2_valid     (nh_valid[2]),
    .nh2_index     (nh_index[2]),
    .nh2_handle    (nh_handle[2]),
    .key3_valid    (key_valid[3]),
    .key3_addr     (key_addr[3]),
    .key3_handle   (key_handle[3]),
    .nh3_valid     (nh_valid[3]),
    .nh3_index     (nh_index[3]),
    .nh3_handle    (nh_handle[3]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .scan_in       (scan_in),
    .scan_enable   (scan_enable),
    .test_mode     (test_mode),
    .scan_out      (scan_out)
  );

  // RUN CONTROL
  longint core_cycle = 0;        // rising edges of clk_core so far
  longint fabric_cycle = 0;      // rising edges of clk_fabric so far
  int unsigned seed = 1;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    tb::core_cycle = tb::core_cycle + 1;
  end

  always @(posedge clk_fabric) fabric_cycle <= fabric_cycle + 1;

  // Times of the last rising edges, from which the bench places events against both clocks
  realtime core_rise_time = 0;
  realtime fabric_rise_time = 0;

  always @(posedge clk_core) core_rise_time = $realtime;
  always @(posedge clk_fabric) fabric_rise_time = $realtime;

  function automatic void fail(input string message);
    tb::fail(message);
  endfunction

  function automatic logic [31:0] random32();
    return tb::random32();
  endfunction

  function automatic int unsigned below(input int unsigned limit);
    return tb::below(limit);
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(negedge clk_fabric);
  endtask

  `include "lpm_tb_lookup.svh"
  `include "lpm_tb_ahb.svh"
  `include "lpm_tb_tap.svh"
  `include "lpm_tb_seed_cases.svh"
  `include "occupancy_churn.svh"
  `include "lpm_tb_runs.svh"
  `include "lpm_tb_shared.svh"
  `include "lpm_tb_occupancy.svh"
  `include "lpm_tb_reset_ports.svh"
  `include "lpm_tb_tap_edges.svh"

  // SCAN PORTS IN FUNCTIONAL USE
  bit scan_watch = 1'b0;

  always @(negedge clk_core) begin
    scan_in <= random32()[7:0];
    if (scan_watch && scan_out !== 8'h00)
      fail($sformatf("scan_out is %h with scan_enable low", scan_out));
  end

  // WATCHDOG
  realtime watchdog_ns = 2.0e6;

  initial begin
    forever begin
      #1000;
      if ($realtime - test_start > watchdog_ns) begin
        $display("BENCH FAIL watchdog expired %0.0f ns into test %s", watchdog_ns, tb::test_name);
        $finish;
      end
    end
  end

  initial begin
    string test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    tb::test_name = test_name;
    tb::rng = tb::rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(random32());
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);

    // A run of several tests puts the bench back to time zero with end_test() between them.
    case (test_name)
      "workload":     run_workload();
      "updates":      run_updates();
      "capacity":     run_capacity();
      "seed_cases":   run_seed_cases();
      "march_faults": begin
        start_test("march_faults");
        run_march_faults();
        end_test();
        start_test("tap_update_edges");
        run_tap_update_edges();
        end_test();
        start_test("bist_status_reset");
        run_bist_status_reset();
      end
      "groups":       run_groups();
      "shared":       run_shared();
      "resets": begin
        start_test("resets");
        run_resets();
        end_test();
        start_test("reset_sweep");
        run_reset_sweep();
        end_test();
        start_test("result_reset_sweep");
        run_result_reset_sweep();
        end_test();
        start_test("core_reset_reads");
        run_core_reset_reads();
        end_test();
        start_test("core_reset_writes");
        run_core_reset_writes();
        end_test();
        start_test("release_writes");
        run_release_writes();
      end
      "tap_ahb": begin
        start_test("tap_reset");
        run_tap_reset();
        end_test();
        start_test("ahb");
        run_ahb();
      end
      "bist": begin
        start_test("bist");
        run_bist();
        end_test();
        start_test("bist_midrebuild");
        run_bist_midrebuild();
      end
      "join":         run_join();
      "join_abort": begin
        start_test("join_abort reset");
        run_join_abort("reset");
        end_test();
        start_test("join_abort bist");
        run_join_abort("bist");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
