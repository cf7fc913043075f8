`timescale 1ns / 1ps

module reset_x_tb;

  // CLOCKS
  // Functional periods, with the fabric clock and tck off phase from the core clock.
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic tck = 1'b0;
  always #0.4165 clk_core = ~clk_core;
  initial begin
    #0.291;
    forever #1.0 clk_fabric = ~clk_fabric;
  end
  initial begin
    #3.7;
    forever #20.0 tck = ~tck;
  end

  // RESETS
  logic rst_core_n;
  logic rst_fabric_n;
  logic trst_n;
  real reset_ns = 10.0;     // the specification's minimum low time
  realtime released;

  // DESIGN PORTS
  logic [7:0]  scan_out;
  logic        tdo;
  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        ahb_irq;
  logic [31:0] ahb_hrdata;
  logic        nh0_valid, nh1_valid, nh2_valid, nh3_valid;
  logic [11:0] nh0_index, nh1_index, nh2_index, nh3_index;
  logic [15:0] nh0_handle, nh1_handle, nh2_handle, nh3_handle;

  setebos_lpm dut (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .tck          (tck),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .trst_n       (trst_n),
    .test_mode    (1'b0),
    .scan_enable  (1'b0),
    .scan_in      (8'h00),
    .scan_out     (scan_out),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (tdo),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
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

  // CHECKED OUTPUTS
  // Every top output except ahb_hrdata has a defined value at all times. ahb_hrdata is
  // checked only in the data phase of a read, at the end.
  localparam int CHECKED = 19;
  string name [CHECKED] = '{
    "ahb_hreadyout", "ahb_hresp", "ahb_irq", "tdo", "scan_out",
    "nh0_valid", "nh1_valid", "nh2_valid", "nh3_valid",
    "nh0_index", "nh1_index", "nh2_index", "nh3_index",
    "nh0_handle", "nh1_handle", "nh2_handle", "nh3_handle",
    "u_pipe3..0 wr_done", "u_pipe3..0 bist_done"
  };

  function automatic logic [31:0] value(int index);
    case (index)
      0: return 32'(ahb_hreadyout);
      1: return 32'(ahb_hresp);
      2: return 32'(ahb_irq);
      3: return 32'(tdo);
      4: return 32'(scan_out);
      5: return 32'(nh0_valid);
      6: return 32'(nh1_valid);
      7: return 32'(nh2_valid);
      8: return 32'(nh3_valid);
      9: return 32'(nh0_index);
      10: return 32'(nh1_index);
      11: return 32'(nh2_index);
      12: return 32'(nh3_index);
      13: return 32'(nh0_handle);
      14: return 32'(nh1_handle);
      15: return 32'(nh2_handle);
      16: return 32'(nh3_handle);
      17: return 32'({dut.u_pipe3.wr_done, dut.u_pipe2.wr_done, dut.u_pipe1.wr_done, dut.u_pipe0.wr_done});
      default: return 32'({dut.u_pipe3.bist_done, dut.u_pipe2.bist_done, dut.u_pipe1.bist_done,
                           dut.u_pipe0.bist_done});
    endcase
  endfunction

  int unknown [CHECKED];
  realtime first_unknown [CHECKED];
  logic [31:0] first_value [CHECKED];
  logic [31:0] last [CHECKED];
  bit checking = 1'b0;

  always @(negedge clk_core) begin
    if (checking) begin
      for (int index = 0; index < CHECKED; index++) begin
        last[index] = value(index);
        if ($isunknown(last[index])) begin
          if (unknown[index] == 0) begin
            first_unknown[index] = $realtime;
            first_value[index] = last[index];
          end
          unknown[index]++;
        end
      end
    end
  end

  // AHB READ
  task automatic ahb_read(input logic [31:0] address, output logic [31:0] data, output logic error);
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    @(posedge clk_fabric);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge clk_fabric);
    data = ahb_hrdata;
    error = ahb_hresp;
  endtask

  // SEQUENCE
  initial begin : sequence_run
    int cycles;
    int failed;
    logic [31:0] id, status;
    logic id_error, status_error;
    cycles = 3000;
    failed = 0;
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("cycles=%d", cycles));
    foreach (unknown[index]) unknown[index] = 0;

    // All resets low from the start with the clocks running, then released together.
    if ($test$plusargs("no_reset")) begin
      rst_core_n = 1'b1;
      rst_fabric_n = 1'b1;
      trst_n = 1'b1;
      $display("resets never asserted");
      #(reset_ns);
    end else begin
      rst_core_n = 1'b0;
      rst_fabric_n = 1'b0;
      trst_n = 1'b0;
      #(reset_ns);
      rst_core_n = 1'b1;
      rst_fabric_n = 1'b1;
      trst_n = 1'b1;
    end
    released = $realtime;
    checking = 1'b1;

    // Idle through the hardware clear (2,048 core cycles) and beyond
    repeat (cycles) @(posedge clk_core);
    checking = 1'b0;

    ahb_read(32'h000, id, id_error);
    ahb_read(32'h004, status, status_error);

    $display("resets released at %0.3f ns after %0.1f ns low; %0d core cycles checked",
             released, reset_ns, cycles);
    for (int index = 0; index < CHECKED; index++) begin
      if (unknown[index])
        $display("%-28s unknown in %0d samples, first 'b%0b at %0.3f ns", name[index],
                 unknown[index], first_value[index], first_unknown[index]);
      else
        $display("%-28s known, last value 'h%0h", name[index], last[index]);
      if (unknown[index]) failed++;
    end
    $display("%-28s 'h%h (ID), 'h%h (STATUS), hresp %b %b", "ahb_hrdata", id, status, id_error,
             status_error);
    // Icarus 13 gives $isunknown of a concatenation as 1, so each is tested alone.
    if ($isunknown(id) || $isunknown(status) || $isunknown(id_error) || $isunknown(status_error)) begin
      $display("ahb_hrdata or ahb_hresp unknown in a read");
      failed++;
    end

    if (failed) begin
      $display("RESET X FAIL: %0d outputs unknown", failed);
      $fatal(1);
    end
    $display("RESET X PASS");
    $finish;
  end

endmodule
