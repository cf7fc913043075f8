module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0]  addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] mem [2048];

  // Write replaces the word, a write still returns the old word, and the output holds
  // while ce_in is low.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
