// Top level of Setebos-LPM with its four lookup pipes.
module setebos_lpm #(
  parameter int SEED_LANES = 2
) (
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        clk_fabric,
  input  logic        tck,
  input  logic        rst_core_n,
  input  logic        rst_fabric_n,
  input  logic        trst_n,

  // TAP
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // LOOKUP PIPE 0
  input  logic        key0_valid,
  input  logic [31:0] key0_addr,
  input  logic [15:0] key0_handle,
  output logic        nh0_valid,
  output logic [11:0] nh0_index,
  output logic [15:0] nh0_handle,

  // LOOKUP PIPE 1
  input  logic        key1_valid,
  input  logic [31:0] key1_addr,
  input  logic [15:0] key1_handle,
  output logic        nh1_valid,
  output logic [11:0] nh1_index,
  output logic [15:0] nh1_handle,

  // LOOKUP PIPE 2
  input  logic        key2_valid,
  input  logic [31:0] key2_addr,
  input  logic [15:0] key2_handle,
  output logic        nh2_valid,
  output logic [11:0] nh2_index,
  output logic [15:0] nh2_handle,

  // LOOKUP PIPE 3
  input  logic        key3_valid,
  input  logic [31:0] key3_addr,
  input  logic [15:0] key3_handle,
  output logic        nh3_valid,
  output logic [11:0] nh3_index,
  output logic [15:0] nh3_handle,

  // AHB-LITE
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

  // SCAN
  input  logic [7:0]  scan_in,
  input  logic        scan_enable,
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  logic         core_rst_n;
  logic         core_crossing_rst_n;
  logic         fabric_rst_n;
  logic         fabric_crossing_rst_n;
  logic [3:0]   pipe_rst_n;
  logic         engine_rst_n;

  logic         push;
  logic [51:0]  push_data;
  logic [4:0]   queue_count;
  logic         cmd_valid;
  logic [51:0]  cmd_data;
  logic         cmd_pop;

  logic         engine_ready;
  logic         result_valid;
  logic [3:0]   result_code;
  logic         result_ready;
  logic         sread_req;
  logic [10:0]  sread_index;
  logic         sread_done;
  logic [38:0]  sread_route;
  logic [38:0]  sread_link;

  logic         core_ready;
  logic         core_bist;
  logic         result_request;
  logic [3:0]   result_code_held;
  logic [30:0]  occupancy;
  logic [30:0]  occupancy_held;
  logic         result_ack;
  logic         store_request;
  logic [10:0]  store_request_index;
  logic         store_ack;
  logic [38:0]  store_route;
  logic [38:0]  store_link;

  logic         route_ce;
  logic         route_we;
  logic [10:0]  route_addr;
  logic [38:0]  route_wdata;
  logic [38:0]  route_rdata;
  logic         link_ce;
  logic         link_we;
  logic [10:0]  link_addr;
  logic [38:0]  link_wdata;
  logic [38:0]  link_rdata;

  logic         bc_valid;
  logic [1:0]   bc_table;
  logic [9:0]   bc_addr;
  logic [127:0] bc_data;
  logic         bc_ready;
  logic         bc_idle;

  logic         bist_enable;
  logic         test_reset;
  logic         bist_active;
  logic         bist_start;
  logic [3:0]   bist_done;
  logic [31:0]  bist_fail;
  logic         status_done;
  logic [33:0]  status_fail;
  logic         store_bist_sel;
  logic         store_bist_ce;
  logic         store_bist_we;
  logic [10:0]  store_bist_addr;
  logic         store_bist_wbit;

  logic [3:0]   wr_valid;
  logic [7:0]   wr_table;
  logic [39:0]  wr_addr;
  logic [511:0] wr_data;
  logic [3:0]   wr_done;
  logic [3:0]   pipe_bist_start;
  logic [3:0]   pipe_bist_done;
  logic [31:0]  pipe_bist_fail;
  logic [7:0]   pipe_scan [5];

  // RESETS
  lpm_reset_ctrl u_reset_ctrl (
    .clk_core              (clk_core),
    .clk_fabric            (clk_fabric),
    .rst_core_n            (rst_core_n),
    .rst_fabric_n          (rst_fabric_n),
    .test_mode             (test_mode),
    .core_rst_n            (core_rst_n),
    .core_crossing_rst_n   (core_crossing_rst_n),
    .fabric_rst_n          (fabric_rst_n),
    .fabric_crossing_rst_n (fabric_crossing_rst_n),
    .pipe_rst_n            (pipe_rst_n)
  );

  // AHB SLAVE
  lpm_ahb_slave u_ahb_slave (
    .clk_fabric            (clk_fabric),
    .fabric_rst_n          (fabric_rst_n),
    .rst_fabric_n          (rst_fabric_n),
    .fabric_crossing_rst_n (fabric_crossing_rst_n),
    .scan_enable           (scan_enable),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr[11:0]),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_irq               (ahb_irq),
    .push                  (push),
    .push_data             (push_data),
    .queue_count           (queue_count),
    .core_ready            (core_ready),
    .core_bist             (core_bist),
    .result_request        (result_request),
    .result_code           (result_code_held),
    .occupancy             (occupancy_held),
    .result_ack            (result_ack),
    .store_request         (store_request),
    .store_request_index   (store_request_index),
    .store_ack             (store_ack),
    .store_route           (store_route),
    .store_link            (store_link)
  );

  // UPDATE QUEUE
  lpm_cmd_fifo u_cmd_fifo (
    .clk_fabric            (clk_fabric),
    .fabric_crossing_rst_n (fabric_crossing_rst_n),
    .scan_enable           (scan_enable),
    .push                  (push),
    .push_data             (push_data),
    .count                 (queue_count),
    .clk_core              (clk_core),
    .core_crossing_rst_n   (core_crossing_rst_n),
    .discard               (bist_active),
    .cmd_valid             (cmd_valid),
    .cmd_data              (cmd_data),
    .cmd_pop               (cmd_pop)
  );

  // CORE END OF THE FABRIC CROSSINGS
  lpm_core_link u_core_link (
    .clk_core              (clk_core),
    .core_rst_n            (core_rst_n),
    .core_crossing_rst_n   (core_crossing_rst_n),
    .engine_rst_n          (engine_rst_n),
    .scan_enable           (scan_enable),
    .bist_active           (bist_active),
    .engine_ready          (engine_ready),
    .cmd_pop               (cmd_pop),
    .result_valid          (result_valid),
    .result_code           (result_code),
    .occupancy             (occupancy),
    .result_ready          (result_ready),
    .sread_req             (sread_req),
    .sread_index           (sread_index),
    .sread_done            (sread_done),
    .sread_route           (sread_route),
    .sread_link            (sread_link),
    .core_ready            (core_ready),
    .core_bist             (core_bist),
    .result_request        (result_request),
    .result_code_held      (result_code_held),
    .occupancy_held        (occupancy_held),
    .result_ack            (result_ack),
    .store_request         (store_request),
    .store_request_index   (store_request_index),
    .store_ack             (store_ack),
    .store_route           (store_route),
    .store_link            (store_link)
  );

  // REBUILD ENGINE
  lpm_engine #(.SEED_LANES(SEED_LANES)) u_engine (
    .clk          (clk_core),
    .rst_n        (engine_rst_n),
    .ready        (engine_ready),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_pop      (cmd_pop),
    .result_valid (result_valid),
    .result_code  (result_code),
    .occupancy    (occupancy),
    .result_ready (result_ready),
    .sread_req    (sread_req),
    .sread_index  (sread_index),
    .sread_done   (sread_done),
    .sread_route  (sread_route),
    .sread_link   (sread_link),
    .route_ce     (route_ce),
    .route_we     (route_we),
    .route_addr   (route_addr),
    .route_wdata  (route_wdata),
    .route_rdata  (route_rdata),
    .link_ce      (link_ce),
    .link_we      (link_we),
    .link_addr    (link_addr),
    .link_wdata   (link_wdata),
    .link_rdata   (link_rdata),
    .bc_valid     (bc_valid),
    .bc_table     (bc_table),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .bc_ready     (bc_ready),
    .bc_idle      (bc_idle)
  );

  // MASTER STORE
  lpm_store u_store (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .route_ce    (route_ce),
    .route_we    (route_we),
    .route_addr  (route_addr),
    .route_wdata (route_wdata),
    .route_rdata (route_rdata),
    .link_ce     (link_ce),
    .link_we     (link_we),
    .link_addr   (link_addr),
    .link_wdata  (link_wdata),
    .link_rdata  (link_rdata),
    .bist_sel    (store_bist_sel),
    .bist_ce     (store_bist_ce),
    .bist_we     (store_bist_we),
    .bist_addr   (store_bist_addr),
    .bist_wbit   (store_bist_wbit)
  );

  // WRITE BROADCAST AND PIPE TAPS
  lpm_broadcast u_broadcast (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .engine_rst_n    (engine_rst_n),
    .scan_enable     (scan_enable),
    .bc_valid        (bc_valid),
    .bc_table        (bc_table),
    .bc_addr         (bc_addr),
    .bc_data         (bc_data),
    .bc_ready        (bc_ready),
    .bc_idle         (bc_idle),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .wr_valid        (wr_valid),
    .wr_table        (wr_table),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_done         (wr_done),
    .pipe_bist_start (pipe_bist_start),
    .pipe_bist_done  (pipe_bist_done),
    .pipe_bist_fail  (pipe_bist_fail)
  );

  // BIST CONTROL
  lpm_bist_ctrl u_bist_ctrl (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .bist_enable     (bist_enable),
    .test_reset      (test_reset),
    .bist_active     (bist_active),
    .engine_rst_n    (engine_rst_n),
    .bist_start      (bist_start),
    .pipe_done       (bist_done),
    .pipe_fail       (bist_fail),
    .store_bist_sel  (store_bist_sel),
    .store_bist_ce   (store_bist_ce),
    .store_bist_we   (store_bist_we),
    .store_bist_addr (store_bist_addr),
    .store_bist_wbit (store_bist_wbit),
    .route_rdata     (route_rdata),
    .link_rdata      (link_rdata),
    .status_done     (status_done),
    .status_fail     (status_fail)
  );

  // TAP
  lpm_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_enable (bist_enable),
    .test_reset  (test_reset),
    .bist_done   (status_done),
    .bist_fail   (status_fail)
  );

  // LOOKUP PIPES
  // Chains run through the pipes in order. Scan insertion adds the top segments and the
  // gated return to scan_out.
  // Each chain enters the first pipe through a gate that holds the pipe's scan input low
  // outside shift, so that the top segment's last flop, which toggles with functional data,
  // does not drive the partition's scan input net in mission mode. Scan insertion moves the
  // gate's data input from the scan_in port to the end of the top segment.
  for (genvar i = 0; i < 8; i++) begin : g_scan_in_gate
    AND2x2_ASAP7_75t_R u_gate (
      .A (scan_in[i]),
      .B (scan_enable),
      .Y (pipe_scan[0][i])
    );
  end


  lpm_pipe u_pipe0 (
    .clk_core    (clk_core),
    .rst_n       (pipe_rst_n[0]),
    .key_valid   (key0_valid),
    .key_addr    (key0_addr),
    .key_handle  (key0_handle),
    .nh_valid    (nh0_valid),
    .nh_index    (nh0_index),
    .nh_handle   (nh0_handle),
    .wr_valid    (wr_valid[0]),
    .wr_table    (wr_table[1:0]),
    .wr_addr     (wr_addr[9:0]),
    .wr_data     (wr_data[127:0]),
    .wr_done     (wr_done[0]),
    .bist_start  (pipe_bist_start[0]),
    .bist_done   (pipe_bist_done[0]),
    .bist_fail   (pipe_bist_fail[7:0]),
    .scan_in     (pipe_scan[0]),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_out    (pipe_scan[1])
  );

  lpm_pipe u_pipe1 (
    .clk_core    (clk_core),
    .rst_n       (pipe_rst_n[1]),
    .key_valid   (key1_valid),
    .key_addr    (key1_addr),
    .key_handle  (key1_handle),
    .nh_valid    (nh1_valid),
    .nh_index    (nh1_index),
    .nh_handle   (nh1_handle),
    .wr_valid    (wr_valid[1]),
    .wr_table    (wr_table[3:2]),
    .wr_addr     (wr_addr[19:10]),
    .wr_data     (wr_data[255:128]),
    .wr_done     (wr_done[1]),
    .bist_start  (pipe_bist_start[1]),
    .bist_done   (pipe_bist_done[1]),
    .bist_fail   (pipe_bist_fail[15:8]),
    .scan_in     (pipe_scan[1]),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_out    (pipe_scan[2])
  );

  lpm_pipe u_pipe2 (
    .clk_core    (clk_core),
    .rst_n       (pipe_rst_n[2]),
    .key_valid   (key2_valid),
    .key_addr    (key2_addr),
    .key_handle  (key2_handle),
    .nh_valid    (nh2_valid),
    .nh_index    (nh2_index),
    .nh_handle   (nh2_handle),
    .wr_valid    (wr_valid[2]),
    .wr_table    (wr_table[5:4]),
    .wr_addr     (wr_addr[29:20]),
    .wr_data     (wr_data[383:256]),
    .wr_done     (wr_done[2]),
    .bist_start  (pipe_bist_start[2]),
    .bist_done   (pipe_bist_done[2]),
    .bist_fail   (pipe_bist_fail[23:16]),
    .scan_in     (pipe_scan[2]),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_out    (pipe_scan[3])
  );

  lpm_pipe u_pipe3 (
    .clk_core    (clk_core),
    .rst_n       (pipe_rst_n[3]),
    .key_valid   (key3_valid),
    .key_addr    (key3_addr),
    .key_handle  (key3_handle),
    .nh_valid    (nh3_valid),
    .nh_index    (nh3_index),
    .nh_handle   (nh3_handle),
    .wr_valid    (wr_valid[3]),
    .wr_table    (wr_table[7:6]),
    .wr_addr     (wr_addr[39:30]),
    .wr_data     (wr_data[511:384]),
    .wr_done     (wr_done[3]),
    .bist_start  (pipe_bist_start[3]),
    .bist_done   (pipe_bist_done[3]),
    .bist_fail   (pipe_bist_fail[31:24]),
    .scan_in     (pipe_scan[3]),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_out    (pipe_scan[4])
  );

  assign scan_out = 8'd0;

endmodule
