// Leaf counters of one candidate seed on both bucket banks.
module lpm_seed_lane #(
  parameter int LANE  = 0,
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,        // start of a chain walk, loads batches and size
  input  logic [4:0]  batch_24,     // the /24 seed is batch_24 * LANES + LANE
  input  logic [4:0]  batch_32,
  input  logic [2:0]  size_log2,

  input  logic        leaf_valid,   // count this leaf
  input  logic        leaf_bank,    // 0 for /24, 1 for /32
  input  logic [19:0] leaf_key,

  output logic [4:0]  offset,       // masked offset of the previous cycle's key
  output logic        fit_24,
  output logic        fit_32
);

  localparam int BATCH_W = $clog2((32 + LANES - 1) / LANES);

  logic [BATCH_W-1:0] batch_24_q;
  logic [BATCH_W-1:0] batch_32_q;
  logic [4:0]         seed_24;
  logic [4:0]         seed_32;
  logic [2:0]         size_log2_q;
  logic [4:0] offset_24;
  logic [4:0] offset_32;
  logic [4:0] offset_mask;

  logic       hit_valid;
  logic       hit_bank;

  logic [31:0][2:0] count_24;
  logic [31:0][2:0] count_32;
  logic             over_24;
  logic             over_32;

  // SEEDS AND SIZE OF THIS WALK
  // Only the batches are registers, so that the lane's fixed part of the seed folds into
  // the hash rows. The two batches differ only outside a seed search, when the gather
  // takes its offsets from the lanes that hold the chosen /24 and /32 seeds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_24_q  <= '0;
      batch_32_q  <= '0;
      size_log2_q <= '0;
    end else if (clear) begin
      batch_24_q  <= batch_24[BATCH_W-1:0];
      batch_32_q  <= batch_32[BATCH_W-1:0];
      size_log2_q <= size_log2;
    end
  end

  assign seed_24 = 5'(batch_24_q * LANES + LANE);
  assign seed_32 = 5'(batch_32_q * LANES + LANE);

  // HASH
  lpm_hash #(.BANK(0)) u_hash_24 (
    .key    (leaf_key),
    .seed   (seed_24),
    .offset (offset_24)
  );

  lpm_hash #(.BANK(1)) u_hash_32 (
    .key    (leaf_key),
    .seed   (seed_32),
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
    if (!rst_n) begin
      hit_bank <= 1'b0;
      offset   <= '0;
    end else begin
      hit_bank <= leaf_bank;
      offset   <= (leaf_bank ? offset_32 : offset_24) & offset_mask;
    end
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
        if (count_32[offset][2])
          over_32 <= 1'b1;
        else
          count_32[offset] <= count_32[offset] + 3'd1;
      end else begin
        if (count_24[offset][2])
          over_24 <= 1'b1;
        else
          count_24[offset] <= count_24[offset] + 3'd1;
      end
    end
  end

  assign fit_24 = !over_24;
  assign fit_32 = !over_32;

endmodule
