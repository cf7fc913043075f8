// Assembly of one bucket word in each bank from the leaves of a chain walk.
module lpm_engine_gather (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         clear,
  input  logic [4:0]   seed_24,
  input  logic [4:0]   seed_32,
  input  logic [2:0]   size_log2,
  input  logic [4:0]   target,

  input  logic         leaf_valid,
  input  logic         leaf_bank,
  input  logic [19:0]  leaf_key,
  input  logic [11:0]  leaf_next_hop,

  output logic [4:0]   offset,       // masked offset of the previous cycle's key
  output logic [127:0] word_24,
  output logic [127:0] word_32,
  output logic         over_24,
  output logic         over_32
);

  logic [4:0]  offset_24;
  logic [4:0]  offset_32;
  logic [4:0]  offset_mask;

  logic        hit_valid;
  logic        hit_bank;
  logic [31:0] hit_leaf;

  logic [2:0]  count_24;
  logic [2:0]  count_32;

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

  assign offset_mask = ~(5'h1F << size_log2);

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      hit_valid <= 1'b0;
    else
      hit_valid <= leaf_valid;
  end

  always_ff @(posedge clk) begin
    hit_bank <= leaf_bank;
    hit_leaf <= {leaf_key, leaf_next_hop};
    offset   <= (leaf_bank ? offset_32 : offset_24) & offset_mask;
  end

  // WORD ASSEMBLY
  // Leaves fill slots 0 to 3 in walk order. Unused slots stay zero, which is an empty leaf.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count_24 <= '0;
      count_32 <= '0;
      over_24  <= 1'b0;
      over_32  <= 1'b0;
    end else if (hit_valid && offset == target) begin
      if (hit_bank) begin
        if (count_32[2])
          over_32 <= 1'b1;
        else
          count_32 <= count_32 + 3'd1;
      end else begin
        if (count_24[2])
          over_24 <= 1'b1;
        else
          count_24 <= count_24 + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      word_24 <= '0;
      word_32 <= '0;
    end else if (hit_valid && offset == target) begin
      if (hit_bank && !count_32[2])
        word_32[32*count_32[1:0] +: 32] <= hit_leaf;
      if (!hit_bank && !count_24[2])
        word_24[32*count_24[1:0] +: 32] <= hit_leaf;
    end
  end

endmodule
