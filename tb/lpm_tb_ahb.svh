  // AHB-LITE MASTER
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_CMD_PREFIX     = 12'h008;
  localparam logic [11:0] REG_CMD_NEXTHOP    = 12'h00C;
  localparam logic [11:0] REG_CMD_OP         = 12'h010;
  localparam logic [11:0] REG_RESULT         = 12'h014;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h01C;
  localparam logic [11:0] REG_STORE_INDEX    = 12'h020;
  localparam logic [11:0] REG_STORE_ROUTE    = 12'h024;
  localparam logic [11:0] REG_STORE_ROUTE_HI = 12'h028;
  localparam logic [11:0] REG_STORE_LINK     = 12'h02C;
  localparam logic [11:0] REG_STORE_LINK_HI  = 12'h030;
  localparam logic [11:0] REG_OCCUPANCY      = 12'h034;
  localparam logic [31:0] BLOCK_ID           = 32'h4C50_4D02;

  localparam int STATUS_CORE_READY  = 0;
  localparam int STATUS_QUEUE_FULL  = 1;
  localparam int STATUS_IDLE        = 2;
  localparam int STATUS_STORE_READY = 3;
  localparam int STATUS_BIST_ACTIVE = 4;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;

  localparam int RESP_OKAY  = 0;
  localparam int RESP_ERROR = 1;


  bit ahb_watch = 1'b0;          // check the bus outputs between transfers
  bit ahb_wait_free = 1'b0;      // a transfer may be extended with hreadyout low and OKAY
  int ahb_wait_states = 0;       // such cycles seen while waits are allowed

  // The slave holds a transfer taken in the two edges after rst_fabric_n rises until the
  // fourth edge, and a release just before an edge can count one edge later.
  longint fabric_release_cycle = -100;
  always @(posedge rst_fabric_n)
    fabric_release_cycle = tb::fabric_cycle;

  function automatic bit ahb_wait_allowed();
    return ahb_wait_free || (tb::fabric_cycle - fabric_release_cycle <= 5);
  endfunction
  longint ahb_last_cycle = -1;   // last falling edge that ahb_run checks itself
  logic [1:0] irq_enable_model = 2'b00;

  always @(negedge clk_fabric) begin
    if (ahb_watch && fabric_cycle > ahb_last_cycle) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b outside a transfer", ahb_hreadyout, ahb_hresp));
    end
    if (ahb_watch && irq_enable_model == 2'b00 && ahb_irq !== 1'b0)
      fail($sformatf("ahb_irq is %b with IRQ_ENABLE 0", ahb_irq));
  end


  // Runs transfers back to back as AHB-Lite pipelines them. The master drives at the falling
  // edge and reads the data-phase outputs there, since they hold until the next rising edge.
  tb::transfer_t ahb_jobs [$];
  event cmd_op_presented;
  int ahb_requested = 0;
  int ahb_served = 0;

  // A single process drives the bus, so that its code is not copied into every caller.
  initial begin : ahb_master
    forever begin
      wait (ahb_requested != ahb_served);
      ahb_run_body(ahb_jobs);
      ahb_served = ahb_requested;
    end
  end

  // Transfers are put in ahb_jobs, run, and read back from there.
  task automatic ahb_start();
    ahb_requested++;
    wait (ahb_served == ahb_requested);
  endtask

  task automatic ahb_run_body(ref tb::transfer_t ops [$]);
    int address_index = 0;
    int data_index = -1;
    int gap_left = (ops.size() > 0) ? ops[0].gap : 0;
    bit in_error = 1'b0;
    int guard = 0;

    @(negedge clk_fabric);
    while (address_index < ops.size() || data_index >= 0) begin
      bit ready = ahb_hready;
      bit presenting = 1'b0;
      ahb_last_cycle = fabric_cycle + 1;

      // data phase
      if (data_index >= 0) begin
        ahb_hwdata = ops[data_index].wdata;
        if (ready) begin
          if (ahb_hresp === 1'b1 && !in_error)
            fail($sformatf("ERROR on %h without its first cycle", ops[data_index].addr));
          if (ahb_hresp !== 1'b1 && in_error)
            fail($sformatf("ERROR on %h has no second cycle", ops[data_index].addr));
          if (!ops[data_index].trans[1] && ahb_hresp !== 1'b0)
            fail($sformatf("htrans %b got hresp %b", ops[data_index].trans, ahb_hresp));
          ops[data_index].resp = (ahb_hresp === 1'b1) ? RESP_ERROR : RESP_OKAY;
          ops[data_index].rdata = ahb_hrdata;
          ops[data_index].cycle = fabric_cycle;
          ops[data_index].irq = ahb_irq;
          in_error = 1'b0;
          data_index = -1;
        end else if (ahb_wait_allowed() && ahb_hresp === 1'b0 && !in_error && ops[data_index].trans[1]) begin
          ahb_wait_states++;
        end else begin
          if (ahb_hresp !== 1'b1 || in_error || !ops[data_index].trans[1])
            fail($sformatf("hreadyout low without a two-cycle ERROR on %h", ops[data_index].addr));
          in_error = 1'b1;
        end
      end else if (ahb_wait_allowed() && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0) begin
        ahb_wait_states++;
      end else if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("hreadyout %b hresp %b outside a transfer", ahb_hreadyout, ahb_hresp));
      end

      // address phase
      if (address_index < ops.size() && gap_left == 0) begin
        ahb_hsel = 1'b1;
        ahb_haddr = ops[address_index].addr;
        ahb_hwrite = ops[address_index].write;
        ahb_hsize = ops[address_index].size;
        ahb_htrans = ops[address_index].trans;
        ahb_hburst = 3'(below(8));
        ahb_hprot = 4'(random32());
        presenting = 1'b1;
        if (ops[address_index].write && ops[address_index].addr[11:0] == REG_CMD_OP)
          ->cmd_op_presented;
      end else begin
        ahb_hsel = below(4) == 0;
        ahb_haddr = random32();
        ahb_hwrite = random32()[0];
        ahb_hsize = 3'(below(8));
        ahb_htrans = HTRANS_IDLE;
        if (gap_left > 0 && ready)
          gap_left--;
      end

      // what the coming rising edge takes
      if (ready && data_index < 0 && presenting) begin
        ops[address_index].address_cycle = fabric_cycle + 1;
        data_index = address_index;
        address_index++;
        if (address_index < ops.size())
          gap_left = ops[address_index].gap;
      end else if (ready && presenting) begin
        fail("AHB master lost track of its pipeline");
      end

      if (address_index >= ops.size() && data_index < 0) begin
        ahb_last_cycle = fabric_cycle;
        break;
      end
      @(negedge clk_fabric);
      if (++guard > 10000) begin
        fail("AHB transfers did not finish");
        break;
      end
    end
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
  endtask

  function automatic void ahb_check_resp(input int expect_resp);
    foreach (ahb_jobs[i])
      if (ahb_jobs[i].resp != expect_resp)
        fail($sformatf("%s of %h at %h got %s", ahb_jobs[i].write ? "write" : "read", ahb_jobs[i].wdata,
                       ahb_jobs[i].addr, ahb_jobs[i].resp == RESP_OKAY ? "OKAY" : "ERROR"));
  endfunction

  task automatic ahb_write(input logic [31:0] addr, input logic [31:0] data, input int expect_resp = RESP_OKAY);
    ahb_jobs.delete();
    ahb_jobs.push_back(tb::ahb_op(1'b1, addr, data));
    ahb_start();
    ahb_check_resp(expect_resp);
  endtask

  task automatic ahb_read(input logic [31:0] addr, output logic [31:0] data, input int expect_resp = RESP_OKAY);
    ahb_jobs.delete();
    ahb_jobs.push_back(tb::ahb_op(1'b0, addr));
    ahb_start();
    data = ahb_jobs[0].rdata;
    ahb_check_resp(expect_resp);
  endtask

  task automatic expect_reg(input logic [11:0] offset, input logic [31:0] expected, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    ahb_read({20'(random32()), offset}, data);
    if (((data ^ expected) & mask) !== 32'h0)
      fail($sformatf("register %h reads %h, expected %h (mask %h)", offset, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
    if (status[31:5] !== '0)
      fail($sformatf("STATUS reserved bits read %h", status));
  endtask

  task automatic wait_core_ready(input int limit_cycles = 20000);
    logic [31:0] status;
    int tries = 0;
    do begin
      read_status(status);
      if (++tries > limit_cycles) begin
        fail("CORE_READY never rose");
        return;
      end
    end while (status[STATUS_CORE_READY] !== 1'b1);
  endtask

  // COMMANDS
  bit command_resp_free = 1'b0;  // a reset may meet the push

  task automatic push_command(input logic [1:0] op, input int length, input logic [31:0] prefix,
                              input logic [11:0] hop, input int code = -1, input logic [31:0] op_extra = 0);
    ahb_jobs.delete();
    ahb_jobs.push_back(tb::ahb_op(1'b1, REG_CMD_PREFIX, prefix));
    ahb_jobs.push_back(tb::ahb_op(1'b1, REG_CMD_NEXTHOP, {20'(random32()), hop}));
    ahb_jobs.push_back(tb::ahb_op(1'b1, REG_CMD_OP, {18'(random32()), 6'(length), 6'(random32()), op} | op_extra));
    tb::record_push(op, length, prefix, hop, code);
    ahb_start();
    if (!command_resp_free)
      ahb_check_resp(RESP_OKAY);
  endtask

  // OCCUPANCY read between two reads of RESULT belongs to the command count that both show.
  task automatic read_counts(output logic [31:0] result, output logic [31:0] occupancy, output bit settled);
    ahb_jobs.delete();
    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_RESULT));
    ahb_jobs.push_back(tb::ahb_op(1'b0, {20'(random32()), REG_OCCUPANCY}));
    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_RESULT));
    ahb_start();
    ahb_check_resp(RESP_OKAY);
    result = ahb_jobs[2].rdata;
    occupancy = ahb_jobs[1].rdata;
    settled = ahb_jobs[0].rdata[31:16] == result[31:16];
  endtask

  task automatic poll_result();
    logic [31:0] result;
    logic [31:0] occupancy;
    bit settled;
    read_counts(result, occupancy, settled);
    tb::account_result(result);
    if (settled)
      tb::check_occupancy(occupancy);
  endtask

  // The three counts after the commands seen complete, where the bench knows them exactly.
  task automatic expect_occupancy(input logic [31:0] expected, input string when);
    logic [31:0] result;
    logic [31:0] occupancy;
    bit settled;
    do
      read_counts(result, occupancy, settled);
    while (!settled);
    tb::account_result(result);
    if (occupancy !== expected)
      fail($sformatf("OCCUPANCY reads %s %s, expected %s", tb::occupancy_text(occupancy), when,
                     tb::occupancy_text(expected)));
  endtask

  int command_limit_us = 2000;

  task automatic wait_commands(input int limit_us = 0);
    realtime start = $realtime;
    if (limit_us == 0)
      limit_us = command_limit_us;
    forever begin
      poll_result();
      if (tb::done_seq >= tb::pushed_seq)
        break;
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("commands not done after %0d us (%0d of %0d)", limit_us, tb::done_seq, tb::pushed_seq));
        break;
      end
      fabric_cycles(8);
    end
  endtask

  // One command, run to its end, with its exact result code.
  task automatic run_command(input logic [1:0] op, input int length, input logic [31:0] prefix,
                             input logic [11:0] hop, input int code = -1);
    push_command(op, length, prefix, hop, code);
    wait_commands();
  endtask

  task automatic set_route(input int length, input logic [31:0] prefix, input logic [11:0] hop, input int code = -1);
    run_command(2'd1, length, prefix, hop, code);
  endtask

  task automatic delete_route(input int length, input logic [31:0] prefix, input int code = -1);
    run_command(2'd2, length, prefix, 12'(random32()), code);
  endtask

  task automatic check_irq_status();
    logic [31:0] data;
    logic [31:0] status;
    ahb_read(REG_IRQ_STATUS, data);
    if (data[31:2] !== '0)
      fail($sformatf("IRQ_STATUS reserved bits read %h", data));
    if (data[0] !== tb::reject_expected)
      fail($sformatf("IRQ_STATUS.REJECT is %b, expected %b", data[0], tb::reject_expected));
    if (tb::pushed_seq > tb::count_base && tb::done_seq == tb::pushed_seq && data[1] !== 1'b1)
      fail("IRQ_STATUS.IDLE is clear with every command complete");
    fabric_cycles(1);
    if (ahb_irq !== |(data[1:0] & irq_enable_model))
      fail($sformatf("ahb_irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", ahb_irq, data[1:0], irq_enable_model));
  endtask

  task automatic set_irq_enable(input logic [1:0] enable);
    irq_enable_model = irq_enable_model | enable;
    ahb_write(REG_IRQ_ENABLE, {30'(random32()), enable});
    fabric_cycles(2);
    irq_enable_model = enable;
    expect_reg(REG_IRQ_ENABLE, {30'h0, enable});
  endtask

  task automatic clear_irq(input logic [1:0] bits);
    ahb_write(REG_IRQ_STATUS, {30'(random32()), bits});
    if (bits[0])
      tb::reject_expected = 1'b0;
  endtask

  // STORE READS
  task automatic store_read(input int index, output logic [38:0] route, output logic [38:0] link);
    logic [31:0] status;
    int tries = 0;
    ahb_jobs.delete();
    ahb_jobs.push_back(tb::ahb_op(1'b1, REG_STORE_INDEX, {21'(random32()), 11'(index)}));
    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_STATUS));
    ahb_start();
    ahb_check_resp(RESP_OKAY);
    if (ahb_jobs[1].rdata[STATUS_STORE_READY] !== 1'b0)
      fail("STORE_READY still set right after a STORE_INDEX write");
    do begin
      read_status(status);
      if (++tries > 2000) begin
        fail($sformatf("STORE_READY never rose for index %0d", index));
        break;
      end
    end while (status[STATUS_STORE_READY] !== 1'b1);
    ahb_jobs.delete();
    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_STORE_ROUTE));
    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_STORE_ROUTE_HI));
    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_STORE_LINK));
    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_STORE_LINK_HI));
    ahb_jobs.push_back(tb::ahb_op(1'b0, REG_STORE_INDEX));
    ahb_start();
    ahb_check_resp(RESP_OKAY);
    if (ahb_jobs[1].rdata[31:7] !== '0 || ahb_jobs[3].rdata[31:7] !== '0)
      fail($sformatf("store high words read %h %h", ahb_jobs[1].rdata, ahb_jobs[3].rdata));
    if (ahb_jobs[4].rdata !== 32'(index))
      fail($sformatf("STORE_INDEX reads %h, expected %h", ahb_jobs[4].rdata, index));
    route = {ahb_jobs[1].rdata[6:0], ahb_jobs[0].rdata};
    link = {ahb_jobs[3].rdata[6:0], ahb_jobs[2].rdata};
  endtask
