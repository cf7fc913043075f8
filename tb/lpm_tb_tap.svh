  // TAP DRIVER
  typedef enum int {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE  = 32'h15E7_0001;

  tap_state_t tap_state = TLR;
  bit tap_watch = 1'b0;
  realtime last_update_dr = 0;
  longint last_update_edge = 0;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TLR:        return mode ? TLR : RTI;
      RTI:        return mode ? SELECT_DR : RTI;
      SELECT_DR:  return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return mode ? SELECT_DR : RTI;
      SELECT_IR:  return mode ? TLR : CAPTURE_IR;
      CAPTURE_IR: return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return mode ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  return mode ? SELECT_DR : RTI;
      default:    return TLR;
    endcase
  endfunction

  // tdo changes on the falling edge, so at a rising edge it still shows the state before it.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TLR;
    end else begin
      if (tap_watch && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // Update-DR takes effect at the falling edge of tck.
  always @(negedge tck)
    if (tap_state == UPDATE_DR) begin
      last_update_dr = $realtime;
      last_update_edge = tb::core_cycle;
    end

  // BIST ENABLE AS WRITTEN
  // The instruction and the one-bit BIST_CTRL register as IEEE 1149.1 updates them. Lookups may
  // stop from the falling edge that writes the enable from 0 to 1.
  logic [3:0] tap_ir_shifted = IR_IDCODE;
  logic [3:0] tap_ir_model = IR_IDCODE;
  logic       tap_dr_shifted = 1'b0;
  logic       tap_enable_model = 1'b0;

  always @(posedge tck) begin
    if (tap_state == SHIFT_IR)
      tap_ir_shifted <= {tdi, tap_ir_shifted[3:1]};
    if (tap_state == SHIFT_DR)
      tap_dr_shifted <= tdi;
  end

  always @(negedge tck or negedge trst_n) begin
    if (!trst_n || tap_state == TLR) begin
      tap_ir_model = IR_IDCODE;
      tap_enable_model = 1'b0;
    end else if (tap_state == UPDATE_IR) begin
      tap_ir_model = tap_ir_shifted;
    end else if (tap_state == UPDATE_DR && tap_ir_model == IR_BIST_CTRL) begin
      if (tap_dr_shifted && !tap_enable_model)
        tb::lookups_stopping();
      tap_enable_model = tap_dr_shifted;
    end
  end

  always @(negedge clk_core)
    if (tap_watch && !tck && tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
      fail($sformatf("tdo is %b with tck low in TAP state %s", tdo, tap_state.name()));

  // One tck cycle: tms and tdi set after the falling edge, tdo read at the rising edge.
  task automatic tap_step(input logic mode, input logic data_in, output logic data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_reset_by_tms();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    #1;
    if (tap_state != RTI)
      fail("TAP not in Run-Test/Idle after five TMS-high cycles and one low");
  endtask

  // From Run-Test/Idle through a shift of width bits and back to Run-Test/Idle.
  bit          tap_job_instruction;
  int          tap_job_width;
  logic [63:0] tap_job_in;
  logic [63:0] tap_job_out;
  int          tap_requested = 0;
  int          tap_served = 0;

  initial begin : tap_master
    forever begin
      wait (tap_requested != tap_served);
      tap_shift_body(tap_job_instruction, tap_job_width, tap_job_in, tap_job_out);
      tap_served = tap_requested;
    end
  end

  task automatic tap_shift(input bit instruction, input int width, input logic [63:0] data_in,
                           output logic [63:0] data_out);
    tap_job_instruction = instruction;
    tap_job_width = width;
    tap_job_in = data_in;
    tap_requested++;
    wait (tap_served == tap_requested);
    data_out = tap_job_out;
  endtask

  task automatic tap_shift_body(input bit instruction, input int width, input logic [63:0] data_in,
                                output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    if (tap_state == TLR)
      tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction)
      tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    #1;
    if (tap_state != RTI)
      fail($sformatf("TAP in %s after a shift", tap_state.name()));
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_shift(1'b1, 4, 64'(code), captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_data(input int width, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_shift(1'b0, width, data_in, data_out);
  endtask

  task automatic start_tck();
    tck_running = 1'b1;
    tap_watch = 1'b1;
  endtask

  task automatic stop_tck();
    @(negedge tck);
    tck_running = 1'b0;
    #(tck_period);
  endtask
