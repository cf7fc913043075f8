`timescale 1ns / 1ps

module setebos_lpm (
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        tck,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        key0_valid,
  input  logic [31:0] key0_addr,
  input  logic [15:0] key0_handle,
  output logic        nh0_valid,
  output logic [11:0] nh0_index,
  output logic [15:0] nh0_handle,
  input  logic        key1_valid,
  input  logic [31:0] key1_addr,
  input  logic [15:0] key1_handle,
  output logic        nh1_valid,
  output logic [11:0] nh1_index,
  output logic [15:0] nh1_handle,
  input  logic        key2_valid,
  input  logic [31:0] key2_addr,
  input  logic [15:0] key2_handle,
  output logic        nh2_valid,
  output logic [11:0] nh2_index,
  output logic [15:0] nh2_handle,
  input  logic        key3_valid,
  input  logic [31:0] key3_addr,
  input  logic [15:0] key3_handle,
  output logic        nh3_valid,
  output logic [11:0] nh3_index,
  output logic [15:0] nh3_handle,
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,
  input  logic [7:0]  scan_in,
  input  logic        scan_enable,
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  // DESIGNS
  // The RTL answers the bench. The netlist sees the same inputs with its scan pins held low.
  logic        gate_tdo;
  logic        gate_nh_valid  [4];
  logic [11:0] gate_nh_index  [4];
  logic [15:0] gate_nh_handle [4];
  logic        gate_ahb_hreadyout;
  logic        gate_ahb_hresp;
  logic [31:0] gate_ahb_hrdata;
  logic        gate_ahb_irq;
  logic [7:0]  gate_scan_out;

  setebos_lpm_rtl u_rtl (.*);

  setebos_lpm_gate u_gate (
    .*,
    .scan_in       (8'h00),
    .scan_enable   (1'b0),
    .test_mode     (1'b0),
    .tdo           (gate_tdo),
    .nh0_valid     (gate_nh_valid[0]),
    .nh0_index     (gate_nh_index[0]),
    .nh0_handle    (gate_nh_handle[0]),
    .nh1_valid     (gate_nh_valid[1]),
    .nh1_index     (gate_nh_index[1]),
    .nh1_handle    (gate_nh_handle[1]),
    .nh2_valid     (gate_nh_valid[2]),
    .nh2_index     (gate_nh_index[2]),
    .nh2_handle    (gate_nh_handle[2]),
    .nh3_valid     (gate_nh_valid[3]),
    .nh3_index     (gate_nh_index[3]),
    .nh3_handle    (gate_nh_handle[3]),
    .ahb_hreadyout (gate_ahb_hreadyout),
    .ahb_hresp     (gate_ahb_hresp),
    .ahb_hrdata    (gate_ahb_hrdata),
    .ahb_irq       (gate_ahb_irq),
    .scan_out      (gate_scan_out)
  );

  // OFFSET REGISTERS
  logic [4:0] rtl_offset  [2];
  logic [4:0] gate_offset [2];

  assign rtl_offset[0] = u_rtl.u_engine.g_lane[0].u_lane.offset;
  assign rtl_offset[1] = u_rtl.u_engine.g_lane[1].u_lane.offset;

  `include "offset_probes.svh"

  // OUTPUTS
  // ahb_hrdata is compared only while hreadyout is high, as a master reads it.
  logic [255:0] rtl_outputs;
  logic [255:0] gate_outputs;

  assign rtl_outputs = 256'({
    tdo, ahb_hreadyout, ahb_hresp, ahb_irq, ahb_hreadyout ? ahb_hrdata : 32'h0,
    nh0_valid, nh0_index, nh0_handle, nh1_valid, nh1_index, nh1_handle,
    nh2_valid, nh2_index, nh2_handle, nh3_valid, nh3_index, nh3_handle});
  assign gate_outputs = 256'({
    gate_tdo, gate_ahb_hreadyout, gate_ahb_hresp, gate_ahb_irq,
    gate_ahb_hreadyout ? gate_ahb_hrdata : 32'h0,
    gate_nh_valid[0], gate_nh_index[0], gate_nh_handle[0],
    gate_nh_valid[1], gate_nh_index[1], gate_nh_handle[1],
    gate_nh_valid[2], gate_nh_index[2], gate_nh_handle[2],
    gate_nh_valid[3], gate_nh_index[3], gate_nh_handle[3]});

  // START OF THE COMPARISON
  // The offset register has no reset. It loads every cycle, and the reset clears the size
  // that masks it, so both copies hold zero from a few cycles into the first core reset.
  localparam int RESET_CYCLES = 4;

  longint cycle = 0;
  int     reset_cycles = 0;
  bit     armed = 1'b0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (!rst_core_n)
      reset_cycles <= reset_cycles + 1;
    else
      reset_cycles <= 0;
    if (reset_cycles >= RESET_CYCLES)
      armed <= 1'b1;
  end

  // COMPARISON AND ACTIVITY
  longint compared = 0;
  longint armed_at = -1;
  longint output_differs = 0;
  longint first_output_cycle = -1;
  logic [255:0] first_output_rtl;
  logic [255:0] first_output_gate;
  longint rises   [2][5];
  longint falls   [2][5];
  longint changes [2];
  bit     seen    [2][32];
  logic [4:0] previous [2];

  always @(negedge clk_core) begin
    if (armed) begin
      if (armed_at < 0)
        armed_at = cycle;
      for (int lane = 0; lane < 2; lane++) begin
        for (int b = 0; b < 5; b++) begin
          if (gate_offset[lane][b] !== rtl_offset[lane][b]) begin
            $display("LOCKSTEP FAIL: u_engine.g_lane[%0d].u_lane.offset[%0d] is %b in the netlist and %b in the RTL at core cycle %0d (%0.3f ns), %0d cycles compared",
                     lane, b, gate_offset[lane][b], rtl_offset[lane][b], cycle, $realtime, compared);
            $display("lane %0d offset: netlist 'b%05b, RTL 'b%05b", lane, gate_offset[lane], rtl_offset[lane]);
            $fatal(1, "lockstep mismatch");
          end
        end
        if (compared > 0) begin
          for (int b = 0; b < 5; b++) begin
            if (rtl_offset[lane][b] && !previous[lane][b]) rises[lane][b]++;
            if (!rtl_offset[lane][b] && previous[lane][b]) falls[lane][b]++;
          end
          if (rtl_offset[lane] != previous[lane]) changes[lane]++;
        end
        seen[lane][rtl_offset[lane]] = 1'b1;
        previous[lane] = rtl_offset[lane];
      end
      if (gate_outputs !== rtl_outputs) begin
        if (output_differs == 0) begin
          first_output_cycle = cycle;
          first_output_rtl = rtl_outputs;
          first_output_gate = gate_outputs;
        end
        output_differs++;
      end
      compared++;
    end
  end

  // SUMMARY
  final begin
    int values;
    $display("LOCKSTEP cycles %0d compared from core cycle %0d of %0d", compared, armed_at, cycle);
    for (int lane = 0; lane < 2; lane++) begin
      values = 0;
      foreach (seen[lane][v]) values += int'(seen[lane][v]);
      $display("LOCKSTEP lane %0d offset values %0d changes %0d", lane, values, changes[lane]);
      for (int b = 0; b < 5; b++)
        $display("LOCKSTEP lane %0d offset[%0d] rises %0d falls %0d", lane, b, rises[lane][b], falls[lane][b]);
    end
    if (output_differs != 0)
      $display("LOCKSTEP outputs differ in %0d cycles, first at core cycle %0d: RTL 'h%0h netlist 'h%0h",
               output_differs, first_output_cycle, first_output_rtl, first_output_gate);
    else
      $display("LOCKSTEP outputs equal in every compared cycle");
    if (compared == 0)
      $display("LOCKSTEP FAIL: nothing compared");
    else if (output_differs != 0)
      $display("LOCKSTEP FAIL: outputs differ");
    else
      $display("LOCKSTEP PASS");
  end

endmodule
