// Assembly of one bucket word in each bank from the leaves of a chain walk.
module lpm_engine_gather #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         seed_load,    // takes the seeds for the walks that follow
  input  logic [4:0]   seed_24,
  input  logic [4:0]   seed_32,
  input  logic [LANES-1:0][4:0] lane_offset,  // registered offsets of the seed lanes

  input  logic         clear,
  input  logic [4:0]   target,

  input  logic         slot_mode,    // place by slot mask instead of by offset
  input  logic         slot_load,    // start of a walk in slot mode
  input  logic [3:0]   slot_mask_24,
  input  logic [3:0]   slot_mask_32,
  input  logic         word_clear,

  input  logic         prepend,      // new head route into slot 0 of its bank's word
  input  logic         prepend_bank,
  input  logic [31:0]  prepend_leaf,

  input  logic         leaf_valid,
  input  logic         leaf_bank,
  input  logic [19:0]  leaf_key,
  input  logic [11:0]  leaf_next_hop,

  output logic [4:0]   offset,       // masked offset of the previous cycle's key
  output logic [127:0] word_24,
  output logic [127:0] word_32,
  output logic         full_24,      // the word already holds four leaves
  output logic         full_32
);

  localparam int LANE_W = (LANES > 1) ? $clog2(LANES) : 1;

  logic [LANE_W-1:0] lane_24;
  logic [LANE_W-1:0] lane_32;

  logic        hit_valid;
  logic        hit_bank;
  logic [31:0] hit_leaf;

  logic        match;
  logic        match_bank;
  logic [31:0] match_leaf;

  logic [2:0]  count_24;
  logic [2:0]  count_32;

  logic [3:0]  free_24;
  logic [3:0]  free_32;
  logic [3:0]  place_24;
  logic [3:0]  place_32;

  // LANE OFFSETS
  // The seed lanes hash every key of the walk. The offset is taken from the lane that holds
  // the walk's seed of the leaf's bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_24 <= '0;
      lane_32 <= '0;
    end else if (seed_load) begin
      lane_24 <= LANE_W'(seed_24 % LANES);
      lane_32 <= LANE_W'(seed_32 % LANES);
    end
  end

  assign offset = lane_offset[hit_bank ? lane_32 : lane_24];

  always_ff @(posedge clk) begin
    if (!rst_n || clear || slot_load)
      hit_valid <= 1'b0;
    else
      hit_valid <= leaf_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_bank <= 1'b0;
      hit_leaf <= '0;
    end else begin
      hit_bank <= leaf_bank;
      hit_leaf <= {leaf_key, leaf_next_hop};
    end
  end

  // TARGET MATCH
  // The compare is registered before it enables the 256 word flops. The walk's four drain
  // cycles cover this extra stage with no cycle to spare.
  always_ff @(posedge clk) begin
    if (!rst_n || clear || slot_load)
      match <= 1'b0;
    else
      match <= hit_valid && (slot_mode || offset == target);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_bank <= 1'b0;
      match_leaf <= '0;
    end else begin
      match_bank <= hit_bank;
      match_leaf <= hit_leaf;
    end
  end

  // WORD ASSEMBLY
  // Leaves fill slots 0 to 3 in walk order. Unused slots stay zero, which is an empty leaf.
  // A count stops at 4, which is all the in-place check needs.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count_24 <= '0;
      count_32 <= '0;
    end else if (match) begin
      if (match_bank && !count_32[2])
        count_32 <= count_32 + 3'd1;
      if (!match_bank && !count_24[2])
        count_24 <= count_24 + 3'd1;
    end
  end

  // SLOT PLACEMENT
  // In a shared word each leaf takes the lowest slot of its group's mask not yet used by
  // this walk, so the k-th leaf of a bank lands in the k-th set bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_24 <= '0;
      free_32 <= '0;
    end else if (slot_load) begin
      free_24 <= slot_mask_24;
      free_32 <= slot_mask_32;
    end else if (match && slot_mode) begin
      if (match_bank)
        free_32 <= free_32 & ~place_32;
      else
        free_24 <= free_24 & ~place_24;
    end
  end

  assign place_24 = free_24 & ~(free_24 - 4'd1);
  assign place_32 = free_32 & ~(free_32 - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || word_clear || (clear && !slot_mode)) begin
      word_24 <= '0;
      word_32 <= '0;
    end else if (prepend) begin
      if (prepend_bank)
        word_32 <= {word_32[95:0], prepend_leaf};
      else
        word_24 <= {word_24[95:0], prepend_leaf};
    end else if (match && slot_mode) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (match_bank && place_32[slot])
          word_32[32*slot +: 32] <= match_leaf;
        if (!match_bank && place_24[slot])
          word_24[32*slot +: 32] <= match_leaf;
      end
    end else if (match) begin
      // The slot is decoded in a loop: Yosys sizes a variable part-select's index on the
      // left-hand side to the select's own width, so 32*count[1:0] would wrap to 0.
      for (int slot = 0; slot < 4; slot++) begin
        if (match_bank && !count_32[2] && count_32[1:0] == 2'(slot))
          word_32[32*slot +: 32] <= match_leaf;
        if (!match_bank && !count_24[2] && count_24[1:0] == 2'(slot))
          word_24[32*slot +: 32] <= match_leaf;
      end
    end
  end

  assign full_24 = count_24[2];
  assign full_32 = count_32[2];

endmodule
