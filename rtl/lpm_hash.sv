// Seeded linear hash of a group-local address into a 5-bit word offset.
module lpm_hash #(
  parameter int BANK = 0  // 0 for the /24 bank, 1 for the /32 bank
) (
  input  logic [19:0] key,
  input  logic [4:0]  seed,
  output logic [4:0]  offset
);

  import lpm_pkg::*;

  // ROW TABLE
  function automatic logic [31:0][4:0][19:0] make_rows();
    for (int s = 0; s < 32; s++)
      for (int i = 0; i < 5; i++)
        make_rows[s][i] = hash_row(BANK, s, i);
  endfunction

  localparam logic [31:0][4:0][19:0] ROWS = make_rows();

  // PARITY OF MASKED KEY
  always_comb begin
    for (int i = 0; i < 5; i++)
      offset[i] = ^(key & ROWS[seed][i]);
  end

endmodule
