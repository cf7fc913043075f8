// IEEE 1149.1 test access port with the BIST control and status registers.
module lpm_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        bist_enable,
  output logic        test_reset,    // controller in Test-Logic-Reset
  input  logic        bist_done,     // core level
  input  logic [33:0] bist_fail      // core levels, stable while bist_done is high
);

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE         = 32'h15E7_0001;

  // CONTROLLER STATES
  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic [34:0] dr_shift;
  logic [34:0] dr_capture;
  logic [5:0]  dr_last;
  logic        done_sync;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state      <= TEST_LOGIC_RESET;
      test_reset <= 1'b1;
    end else begin
      state      <= state_next;
      test_reset <= state_next == TEST_LOGIC_RESET;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      ir_shift <= IR_IDCODE;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // The instruction is read only on later tck edges, all after the falling edge in
  // Test-Logic-Reset, so IDCODE is loaded on that edge.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // BIST STATUS FROM THE CORE
  // The fail bits are read only once the synchronized done is seen. They hold from done until
  // the next run is done, also across a core reset, while the synchronized done falls late.
  lpm_sync u_done_sync (
    .clk   (tck),
    .rst_n (1'b1),
    .d     (bist_done),
    .q     (done_sync)
  );

  // DATA REGISTERS
  // One shift register serves every data register, with tdi entering at the selected length.
  always_comb begin
    case (instruction)
      IR_IDCODE: begin
        dr_capture = {3'd0, IDCODE};
        dr_last    = 6'd31;
      end
      IR_BIST_CTRL: begin
        dr_capture = {34'd0, bist_enable};
        dr_last    = 6'd0;
      end
      IR_BIST_STATUS: begin
        dr_capture = done_sync ? {bist_fail, 1'b1} : 35'd0;
        dr_last    = 6'd34;
      end
      default: begin
        dr_capture = '0;
        dr_last    = 6'd0;
      end
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      dr_shift <= dr_capture;
    end else if (state == SHIFT_DR) begin
      for (int i = 0; i < 35; i++)
        dr_shift[i] <= (6'(i) == dr_last) ? tdi : ((i < 34) ? dr_shift[(i + 1) % 35] : 1'b0);
    end
  end

  // BIST ENABLE
  // Cleared on the falling edge in Test-Logic-Reset. The core ends BIST already on test_reset,
  // set on the rising edge that enters that state, because tck may stop right after it.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      bist_enable <= 1'b0;
    else if (state == TEST_LOGIC_RESET)
      bist_enable <= 1'b0;
    else if (state == UPDATE_DR && instruction == IR_BIST_CTRL)
      bist_enable <= dr_shift[0];
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
