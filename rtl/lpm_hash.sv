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
  logic [19:0] rows [32][5];

  for (genvar s = 0; s < 32; s++) begin : g_seed
    for (genvar i = 0; i < 5; i++) begin : g_row
      assign rows[s][i] = hash_row(BANK, s, i);
    end
  end

  // PARITY OF MASKED KEY
  always_comb begin
    for (int i = 0; i < 5; i++)
      offset[i] = ^(key & rows[seed][i]);
  end

endmodule
