// Leaf counters of one candidate seed on both bucket banks.
module lpm_seed_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,        // start of a chain walk, loads batch and size
  input  logic [4:0]  batch,        // the seed is batch * LANES + LANE
  input  logic [2:0]  size_log2,

  input  logic        leaf_valid,
  input  logic        leaf_bank,    // 0 for /24, 1 for /32
  input  logic [19:0] leaf_key,

  output logic        fit_24,
  output logic        fit_32
);

  localparam int BATCH_W = $clog2((32 + LANES - 1) / LANES);

  logic [BATCH_W-1:0] batch_q;
  logic [4:0]         seed;
  logic [2:0]         size_log2_q;
  logic [4:0] offset_24;
  logic [4:0] offset_32;
  logic [4:0] offset_mask;

  logic       hit_valid;
  logic       hit_bank;
  logic [4:0] hit_offset;

  logic [31:0][2:0] count_24;
  logic [31:0][2:0] count_32;
  logic             over_24;
  logic             over_32;

  // SEED AND SIZE OF THIS WALK
  // Only the batch is a register, so that the lane's fixed part of the seed folds into
  // the hash rows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_q     <= '0;
      size_log2_q <= '0;
    end else if (clear) begin
      batch_q     <= batch[BATCH_W-1:0];
      size_log2_q <= size_log2;
    end
  end

  assign seed = 5'(batch_q * LANES + LANE);

  // HASH
  lpm_hash #(.BANK(0)) u_hash_24 (
    .key    (leaf_key),
    .seed   (seed),
    .offset (offset_24)
  );

  lpm_hash #(.BANK(1)) u_hash_32 (
    .key    (leaf_key),
    .seed   (seed),
    .offset (offset_32)
  );

  assign offset_mask = ~(5'h1F << size_log2_q);

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      hit_valid <= 1'b0;
    else
      hit_valid <= leaf_valid;
  end

  always_ff @(posedge clk) begin
    hit_bank   <= leaf_bank;
    hit_offset <= (leaf_bank ? offset_32 : offset_24) & offset_mask;
  end

  // WORD COUNTERS
  // A counter stops at 4, and the bank's over flag records the fifth leaf, since a word
  // only needs to know whether it exceeds four leaves.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count_24 <= '0;
      count_32 <= '0;
      over_24  <= 1'b0;
      over_32  <= 1'b0;
    end else if (hit_valid) begin
      if (hit_bank) begin
        if (count_32[hit_offset][2])
          over_32 <= 1'b1;
        else
          count_32[hit_offset] <= count_32[hit_offset] + 3'd1;
      end else begin
        if (count_24[hit_offset][2])
          over_24 <= 1'b1;
        else
          count_24[hit_offset] <= count_24[hit_offset] + 3'd1;
      end
    end
  end

  assign fit_24 = !over_24;
  assign fit_32 = !over_32;

endmodule
