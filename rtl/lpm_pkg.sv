// Shared widths, codes and the hash rows of Setebos-LPM.
package lpm_pkg;

  // TABLE SELECT ON THE WRITE PORT
  localparam logic [1:0] TABLE_FIRST = 2'd0;
  localparam logic [1:0] TABLE_SEED  = 2'd1;
  localparam logic [1:0] TABLE_B24   = 2'd2;
  localparam logic [1:0] TABLE_B32   = 2'd3;

  // COMMANDS
  localparam logic [1:0] OP_SET    = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;

  localparam int CMD_W = 52;  // {op[1:0], length[5:0], prefix[31:0], next_hop[11:0]}

  // RESULT CODES
  localparam logic [3:0] RES_OK          = 4'd0;
  localparam logic [3:0] RES_BAD_OP      = 4'd1;
  localparam logic [3:0] RES_BAD_LENGTH  = 4'd2;
  localparam logic [3:0] RES_BAD_NEXTHOP = 4'd3;
  localparam logic [3:0] RES_NOT_FOUND   = 4'd4;
  localparam logic [3:0] RES_STORE_FULL  = 4'd5;
  localparam logic [3:0] RES_NO_GROUP    = 4'd6;
  localparam logic [3:0] RES_NO_RANGE    = 4'd7;
  localparam logic [3:0] RES_NO_SEED     = 4'd8;

  // SEED ENTRY FIELDS
  localparam int SEED_W = 34;

  // ROOM SEARCHES
  localparam logic [1:0] ROOM_RANGE  = 2'd0;  // aligned word range
  localparam logic [1:0] ROOM_SHARED = 2'd1;  // slots of one shared word
  localparam logic [1:0] ROOM_WINDOW = 2'd2;  // join window

  // HASH ROWS
  // Offset bit i is the parity of the key masked by row i of the seed. Bank 0 is /24
  // (12-bit key), bank 1 is /32 (20-bit key). Seeds 0 to 7 select key bits.
  function automatic logic [19:0] hash_row(input int bank, input int seed, input int row);
    logic [31:0] x;
    logic [19:0] mask;
    if (seed < 8)
      return 20'd1 << (row + ((bank == 0) ? seed : 2 * seed));
    // The multiply makes the start value non-linear in the seed. XORing the seed in
    // instead leaves every row of one seed offset by the same mask, so colliding keys stay
    // colliding under all pseudo-random seeds.
    x = 32'h9E3779B9 * (32'd1 + ((32'(bank) << 12) | (32'(seed) << 4) | 32'(row)));
    for (int round = 0; round < 3; round++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
    end
    mask = (bank == 0) ? 20'h00FFF : 20'hFFFFF;
    hash_row = x[19:0] & mask;
    if (hash_row == 20'd0)
      hash_row = 20'd1 << row;
  endfunction

endpackage
