`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;

  // SHIFT CLOCK
  // One 100 MHz scan clock drives both functional clocks, aligned at the pins.
  logic scan_clock = 1'b0;
  always #5 scan_clock = ~scan_clock;

  // DESIGN PORTS
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        tdo;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [31:0] ahb_hrdata;
  logic        nh0_valid, nh1_valid, nh2_valid, nh3_valid;
  logic [11:0] nh0_index, nh1_index, nh2_index, nh3_index;
  logic [15:0] nh0_handle, nh1_handle, nh2_handle, nh3_handle;

  setebos_lpm dut (
    .clk_core     (scan_clock),
    .clk_fabric   (scan_clock),
    .tck          (1'b0),
    .rst_core_n   (1'b1),
    .rst_fabric_n (1'b1),
    .trst_n       (1'b0),
    .test_mode    (1'b1),
    .scan_enable  (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (32'h0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hburst   (3'b000),
    .ahb_hprot    (4'b0011),
    .ahb_hwdata   (32'h0),
    .ahb_hready   (1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_irq      (ahb_irq),
    .key0_valid   (1'b0), .key0_addr(32'h0), .key0_handle(16'h0),
    .key1_valid   (1'b0), .key1_addr(32'h0), .key1_handle(16'h0),
    .key2_valid   (1'b0), .key2_addr(32'h0), .key2_handle(16'h0),
    .key3_valid   (1'b0), .key3_addr(32'h0), .key3_handle(16'h0),
    .nh0_valid    (nh0_valid), .nh0_index(nh0_index), .nh0_handle(nh0_handle),
    .nh1_valid    (nh1_valid), .nh1_index(nh1_index), .nh1_handle(nh1_handle),
    .nh2_valid    (nh2_valid), .nh2_index(nh2_index), .nh2_handle(nh2_handle),
    .nh3_valid    (nh3_valid), .nh3_index(nh3_index), .nh3_handle(nh3_handle)
  );

  // CHAIN MAP
  int length [CHAINS];
  int inverted [CHAINS];
  int longest = 0;

  initial begin : read_map
    string path;
    int file;
    int chain, chain_length, chain_inverted;
    int adjust_chain;
    int adjust_length;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot read %0s", path);
    for (int line = 0; line < CHAINS; line++) begin
      if ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted) != 3)
        $fatal(1, "%0s: line %0d unreadable", path, line + 1);
      length[chain] = chain_length;
      inverted[chain] = chain_inverted;
    end
    $fclose(file);

    // Deliberately wrong expectation, for the failing case only
    adjust_length = 0;
    if ($value$plusargs("adjust_chain=%d", adjust_chain)) begin
      void'($value$plusargs("adjust_length=%d", adjust_length));
      length[adjust_chain] += adjust_length;
      $display("expecting chain %0d to be %0d long", adjust_chain, length[adjust_chain]);
    end

    foreach (length[chain]) longest = length[chain] > longest ? length[chain] : longest;
    if (4 * (longest + 64) > MAX_LENGTH) $fatal(1, "chain of %0d is too long for the bench", longest);
  end

  // STIMULUS
  // Each chain gets zeros, then ones, then a pseudo-random stream of its own, every part
  // longer than the longest chain, then zeros while the stream drains.
  logic stream [CHAINS][MAX_LENGTH];
  int part;
  int cycles;

  function automatic logic [31:0] xorshift(logic [31:0] x);
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  task automatic build_streams();
    logic [31:0] state;
    part = longest + 64;
    cycles = 4 * part;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int n = 0; n < cycles; n++) begin
        state = xorshift(state);
        if (n < part)
          stream[chain][n] = 1'b0;
        else if (n < 2 * part)
          stream[chain][n] = 1'b1;
        else if (n < 3 * part)
          stream[chain][n] = state[16];
        else
          stream[chain][n] = 1'b0;
      end
    end
  endtask

  // SHIFT AND COMPARE
  // After n rising edges, scan_out[i] shows the bit driven before edge n - length + 1.
  // The lockup latch at the end of each partition chain is open while the clock is low,
  // so scan_out is sampled late in the low phase.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int arrival [CHAINS];
  logic observed;
  logic expected;

  initial begin : shift
    int failed;
    realtime start;
    #0;
    build_streams();
    foreach (compared[chain]) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_bad[chain] = -1;
      arrival[chain] = -1;
    end
    start = $realtime;

    for (int n = 0; n < cycles; n++) begin
      if (n % 1000 == 0) $display("shift %0d of %0d", n, cycles);
      @(negedge scan_clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][n];
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed = scan_out[chain] ^ inverted[chain][0];
        if (arrival[chain] < 0 && n >= part && observed === 1'b1)
          arrival[chain] = n - part;
        if (n >= length[chain]) begin
          expected = stream[chain][n - length[chain]];
          compared[chain]++;
          if (observed !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = n;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, ones arrived after %0d, %0s, %0d bits compared, %0d mismatches%0s",
               chain, length[chain], arrival[chain], inverted[chain] ? "inverting" : "non-inverting",
               compared[chain], mismatches[chain],
               mismatches[chain] ? $sformatf(" (first at shift %0d)", first_bad[chain]) : "");
      if (mismatches[chain] || compared[chain] == 0 || arrival[chain] != length[chain]) failed++;
    end
    $display("%0d shift cycles on %0d chains in %0.1f us of simulated time",
             cycles, CHAINS, ($realtime - start) / 1000.0);
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
