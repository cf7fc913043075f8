module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [33:0] mem [256];

  // FAULT INJECTION
  // +sram_fault=MACRO:KIND:ADDRESS:BIT[:VICTIM], items joined by '+', plants a fault in the
  // macro whose BIST_STATUS fail bit is MACRO. sa0 and sa1 hold a bit at one address when it
  // is read. cf is a coupling fault: a write that changes the bit at ADDRESS also writes the
  // new value into the same bit at VICTIM. With no plusarg the macro is fault-free.
  localparam int FAULT_NONE    = 0;
  localparam int FAULT_STUCK_0 = 1;
  localparam int FAULT_STUCK_1 = 2;
  localparam int FAULT_COUPLED = 3;

  int fault_kind = FAULT_NONE;
  int fault_address = 0;
  int fault_bit = 0;
  int fault_victim = 0;

  function automatic bit path_has(input string path, input string place);
    for (int i = 0; i + place.len() <= path.len(); i++)
      if (path.substr(i, i + place.len() - 1) == place)
        return 1'b1;
    return 1'b0;
  endfunction

  // Fail bit numbering of the interface note, found from the wrapper's place. A netlist
  // prefixes the generate scope (u_g_first[0] in place of g_first[0]), so the pipe and the
  // wrapper are matched apart.
  function automatic int own_fail_bit(input string path);
    if (path_has(path, "u_store.u_route."))
      return 1;
    if (path_has(path, "u_store.u_link."))
      return 2;
    for (int p = 0; p < 4; p++) begin
      if (!path_has(path, $sformatf("u_pipe%0d.", p)))
        continue;
      for (int m = 0; m < 4; m++)
        if (path_has(path, $sformatf("g_first[%0d].u_sram.", m)))
          return 3 + 8 * p + m;
      for (int m = 0; m < 2; m++) begin
        if (path_has(path, $sformatf("g_seed[%0d].u_sram.", m)))
          return 7 + 8 * p + m;
        if (path_has(path, $sformatf("g_bank[%0d].u_sram.", m)))
          return 9 + 8 * p + m;
      end
    end
    return -1;
  endfunction

  function automatic void plant(input string item, input int own);
    int macro;
    string kind;
    int address;
    int bit_index;
    int victim;
    int fields;
    victim = 0;
    fields = $sscanf(item, "%d %s %d %d", macro, kind, address, bit_index);
    if (fields != 4) begin
      $error("sram_fault item '%s' is not understood", item);
      return;
    end
    if (macro != own)
      return;
    if (kind == "cf")
      fields = $sscanf(item, "%d %s %d %d %d", macro, kind, address, bit_index, victim);
    if (address < 0 || address >= 256 || victim < 0 || victim >= 256 || bit_index < 0 || bit_index >= 34)
      $error("sram_fault item '%s' is out of range", item);
    fault_address = address;
    fault_bit = bit_index;
    fault_victim = victim;
    if (kind == "sa0")
      fault_kind = FAULT_STUCK_0;
    else if (kind == "sa1")
      fault_kind = FAULT_STUCK_1;
    else if (kind == "cf" && fields == 5 && victim != address)
      fault_kind = FAULT_COUPLED;
    else
      $error("sram_fault item '%s' is not understood", item);
  endfunction

  initial begin
    string spec;
    string item;
    int own;
    fault_kind = FAULT_NONE;
    if ($value$plusargs("sram_fault=%s", spec)) begin
      own = own_fail_bit($sformatf("%m."));
      item = "";
      for (int i = 0; i <= spec.len(); i++) begin
        if (i == spec.len() || spec.substr(i, i) == "+") begin
          plant(item, own);
          item = "";
        end else if (spec.substr(i, i) == ":") begin
          item = {item, " "};
        end else begin
          item = {item, spec.substr(i, i)};
        end
      end
    end
  end

  // Write replaces the word, a write still returns the old word, and the output holds
  // while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
      if (fault_kind != FAULT_NONE && int'(addr_in) == fault_address) begin
        if (fault_kind == FAULT_STUCK_0)
          rd_out[fault_bit] <= 1'b0;
        if (fault_kind == FAULT_STUCK_1)
          rd_out[fault_bit] <= 1'b1;
        if (fault_kind == FAULT_COUPLED && we_in && wd_in[fault_bit] !== mem[addr_in][fault_bit])
          mem[fault_victim][fault_bit] <= wd_in[fault_bit];
      end
    end
  end

endmodule
