// AHB-Lite register slave on the fabric clock.
module lpm_ahb_slave (
  input  logic        clk_fabric,
  input  logic        fabric_rst_n,
  input  logic        rst_fabric_n,           // reset pin, asynchronous
  input  logic        fabric_crossing_rst_n,
  input  logic        scan_enable,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  // UPDATE QUEUE
  output logic        push,
  output logic [51:0] push_data,
  input  logic [4:0]  queue_count,

  // CORE CROSSINGS
  input  logic        core_ready,      // core level
  input  logic        core_bist,       // core level
  input  logic        result_request,  // toggle
  input  logic [3:0]  result_code,
  input  logic [30:0] occupancy,
  output logic        result_ack,      // toggle
  output logic        store_request,   // toggle
  output logic [10:0] store_request_index,
  input  logic        store_ack,       // toggle
  input  logic [38:0] store_route,
  input  logic [38:0] store_link
);

  localparam logic [31:0] BLOCK_ID = 32'h4C50_4D02;

  // REGISTER NUMBERS (OFFSET / 4)
  localparam logic [3:0] REG_ID             = 4'd0;
  localparam logic [3:0] REG_STATUS         = 4'd1;
  localparam logic [3:0] REG_CMD_PREFIX     = 4'd2;
  localparam logic [3:0] REG_CMD_NEXTHOP    = 4'd3;
  localparam logic [3:0] REG_CMD_OP         = 4'd4;
  localparam logic [3:0] REG_RESULT         = 4'd5;
  localparam logic [3:0] REG_IRQ_STATUS     = 4'd6;
  localparam logic [3:0] REG_IRQ_ENABLE     = 4'd7;
  localparam logic [3:0] REG_STORE_INDEX    = 4'd8;
  localparam logic [3:0] REG_STORE_ROUTE    = 4'd9;
  localparam logic [3:0] REG_STORE_ROUTE_HI = 4'd10;
  localparam logic [3:0] REG_STORE_LINK     = 4'd11;
  localparam logic [3:0] REG_STORE_LINK_HI  = 4'd12;
  localparam logic [3:0] REG_OCCUPANCY      = 4'd13;

  logic        core_ready_sync;
  logic        core_bist_sync;
  logic        core_ready_fabric;
  logic        core_bist_fabric;

  logic        take;
  logic [3:0]  number;
  logic        in_map;
  logic        queue_refused;
  logic        error;

  logic        data_write;
  logic        data_read;
  logic [3:0]  data_number;
  logic        error_first;
  logic        error_second;
  logic        waiting;       // data phase held until the slave leaves reset
  logic        write_enable;

  logic [31:0] cmd_prefix;
  logic [11:0] cmd_next_hop;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [10:0] store_index;

  logic        result_request_sync;
  logic        result_arrival;
  logic [3:0]  result_last;
  logic [30:0] occupancy_last;
  logic [15:0] issued;
  logic [15:0] completed;
  logic [15:0] issued_next;
  logic [15:0] completed_next;
  logic [1:0]  irq_set;
  logic [1:0]  irq_clear;

  logic        store_ack_sync;
  logic        store_ack_seen;
  logic        store_arrival;
  logic        store_write;
  logic        store_free;
  logic        store_send;
  logic        store_pending;
  logic        store_ready;
  logic        store_clk;
  logic [38:0] store_route_data;
  logic [38:0] store_link_data;

  logic [31:0] status;
  logic [31:0] read_value;

  // CORE LEVELS
  lpm_sync #(.WIDTH(2)) u_level_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     ({core_bist, core_ready}),
    .q     ({core_bist_sync, core_ready_sync})
  );

  // The crossing reset asserts with a core reset at once, so the levels drop with it instead of
  // two clk_fabric edges later through the synchronizer.
  assign core_ready_fabric = core_ready_sync && fabric_crossing_rst_n;
  assign core_bist_fabric  = core_bist_sync && fabric_crossing_rst_n;

  // ADDRESS PHASE
  assign take   = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign number = ahb_haddr[5:2];
  assign in_map = (ahb_haddr[11:6] == '0) && (number <= REG_OCCUPANCY);

  // A CMD_OP write still in its data phase will push, so it counts against the space.
  assign queue_refused = (queue_count == 5'd16) || (queue_count == 5'd15 && push) || !core_ready_fabric;

  always_comb begin
    error = (ahb_haddr[1:0] != 2'b00) || (ahb_hsize != 3'b010) || !in_map;
    if (ahb_hwrite && number == REG_CMD_OP && queue_refused)
      error = 1'b1;
    if (ahb_hwrite && number == REG_STORE_INDEX && !core_ready_fabric)
      error = 1'b1;
  end

  // DATA PHASE AND RESPONSE
  // The reset synchronizer holds the slave for two edges after rst_fabric_n rises, while a master
  // may already start a transfer. Such a transfer is taken and its data phase waits until the slave
  // is out of reset. These registers read the pin itself to tell those edges from the reset, where
  // every transfer is ignored, so only an edge at which the pin changes can go either way.
  always_ff @(posedge clk_fabric) begin
    if (!rst_fabric_n) begin
      data_write  <= 1'b0;
      data_read   <= 1'b0;
      data_number <= '0;
    end else if (!waiting) begin
      data_write  <= take && !error && ahb_hwrite;
      data_read   <= take && !error && !ahb_hwrite;
      data_number <= number;
    end
  end

  always_ff @(posedge clk_fabric) begin
    waiting      <= rst_fabric_n && !fabric_rst_n && ((take && !error) || waiting);
    error_first  <= rst_fabric_n && take && error;
    error_second <= rst_fabric_n && error_first;
  end

  assign write_enable  = data_write && !waiting;
  assign ahb_hreadyout = !error_first && !waiting;
  assign ahb_hresp     = error_first || error_second;

  // COMMAND REGISTERS
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      cmd_prefix   <= '0;
      cmd_next_hop <= '0;
      irq_enable   <= '0;
    end else if (write_enable) begin
      if (data_number == REG_CMD_PREFIX)
        cmd_prefix <= ahb_hwdata;
      if (data_number == REG_CMD_NEXTHOP)
        cmd_next_hop <= ahb_hwdata[11:0];
      if (data_number == REG_IRQ_ENABLE)
        irq_enable <= ahb_hwdata[1:0];
    end
  end

  // COMMAND PUSH
  assign push      = write_enable && data_number == REG_CMD_OP;
  assign push_data = {ahb_hwdata[1:0], ahb_hwdata[13:8], cmd_prefix, cmd_next_hop};

  // RESULTS
  lpm_sync u_result_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_crossing_rst_n),
    .d     (result_request),
    .q     (result_request_sync)
  );

  assign result_arrival = result_request_sync != result_ack;

  always_ff @(posedge clk_fabric) begin
    if (!fabric_crossing_rst_n) begin
      result_ack  <= 1'b0;
      result_last <= '0;
    end else if (result_arrival) begin
      result_ack  <= result_request_sync;
      result_last <= result_code;
    end
  end

  // Cleared with the completed count while the core is not ready, so a result that arrives
  // then is not shown.
  always_ff @(posedge clk_fabric) begin
    if (!core_ready_fabric)
      occupancy_last <= '0;
    else if (result_arrival)
      occupancy_last <= occupancy;
  end

  // COUNTS
  assign issued_next    = issued + 16'(push);
  assign completed_next = completed + 16'(result_arrival);

  always_ff @(posedge clk_fabric) begin
    if (!core_ready_fabric) begin
      issued    <= '0;
      completed <= '0;
    end else begin
      issued    <= issued_next;
      completed <= completed_next;
    end
  end

  // INTERRUPT
  // A set in the same cycle as a write of 1 wins, so no event is lost.
  assign irq_set[0] = result_arrival && result_code != 4'd0;
  assign irq_set[1] = result_arrival && completed_next == issued_next;
  assign irq_clear  = (write_enable && data_number == REG_IRQ_STATUS) ? ahb_hwdata[1:0] : 2'b00;

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n)
      irq_status <= '0;
    else
      irq_status <= (irq_status & ~irq_clear) | irq_set;
  end

  assign ahb_irq = |(irq_status & irq_enable);

  // STORE READ REQUEST
  lpm_sync u_store_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_crossing_rst_n),
    .d     (store_ack),
    .q     (store_ack_sync)
  );

  assign store_arrival = store_ack_sync != store_ack_seen;
  assign store_write   = write_enable && data_number == REG_STORE_INDEX;
  assign store_free    = (store_request == store_ack_seen) || store_arrival;
  assign store_send    = store_free && (store_write || store_pending);

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n)
      store_index <= '0;
    else if (store_write)
      store_index <= ahb_hwdata[10:0];
  end

  // A write while a read is in flight waits for its answer, because the index sent must hold still.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_crossing_rst_n) begin
      store_request       <= 1'b0;
      store_request_index <= '0;
      store_ack_seen      <= 1'b0;
      store_pending       <= 1'b0;
      store_ready         <= 1'b0;
    end else begin
      if (store_arrival)
        store_ack_seen <= store_ack_sync;
      if (store_send) begin
        store_request       <= !store_request;
        store_request_index <= store_write ? ahb_hwdata[10:0] : store_index;
        store_pending       <= 1'b0;
      end else if (store_write) begin
        store_pending <= 1'b1;
      end
      if (store_write)
        store_ready <= 1'b0;
      else if (store_arrival && !store_pending)
        store_ready <= 1'b1;
    end
  end

  // STORE DATA REGISTERS
  lpm_clock_gate u_store_gate (
    .clk         (clk_fabric),
    .enable      (store_arrival || !fabric_crossing_rst_n),
    .test_enable (scan_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (!fabric_crossing_rst_n) begin
      store_route_data <= '0;
      store_link_data  <= '0;
    end else begin
      store_route_data <= store_route;
      store_link_data  <= store_link;
    end
  end

  // READ DATA
  assign status = {27'd0, core_bist_fabric, store_ready, issued == completed, queue_count == 5'd16, core_ready_fabric};

  always_comb begin
    case (data_number)
      REG_ID:             read_value = BLOCK_ID;
      REG_STATUS:         read_value = status;
      REG_CMD_PREFIX:     read_value = cmd_prefix;
      REG_CMD_NEXTHOP:    read_value = {20'd0, cmd_next_hop};
      REG_RESULT:         read_value = {completed, 12'd0, result_last};
      REG_IRQ_STATUS:     read_value = {30'd0, irq_status};
      REG_IRQ_ENABLE:     read_value = {30'd0, irq_enable};
      REG_STORE_INDEX:    read_value = {21'd0, store_index};
      REG_STORE_ROUTE:    read_value = store_route_data[31:0];
      REG_STORE_ROUTE_HI: read_value = {25'd0, store_route_data[38:32]};
      REG_STORE_LINK:     read_value = store_link_data[31:0];
      REG_STORE_LINK_HI:  read_value = {25'd0, store_link_data[38:32]};
      REG_OCCUPANCY:      read_value = {1'b0, occupancy_last};
      default:            read_value = '0;
    endcase
  end

  assign ahb_hrdata = data_read ? read_value : '0;

endmodule
