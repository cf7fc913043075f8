// Free-word bitmap of the bucket banks with aligned range search.
module lpm_engine_ranges (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       search,        // one-cycle pulse
  input  logic [2:0] search_log2,
  input  logic       search_reserve, // leave one whole 32-word chunk free
  output logic       search_done,   // one-cycle pulse
  output logic       search_found,
  output logic [7:0] search_base,

  input  logic       mark,          // take the range at update_base
  input  logic       release_range, // free the range at update_base
  input  logic [7:0] update_base,
  input  logic [2:0] update_log2
);

  logic [255:0] used;

  logic         running;
  logic [1:0]   phase;
  logic [2:0]   chunk;
  logic [2:0]   log2_q;
  logic         reserve_q;
  logic [7:0]   chunk_free;
  logic         spare;
  logic [31:0]  chunk_used;
  logic [31:0]  candidate;
  logic [31:0]  free_aligned;
  logic [4:0]   lowest;

  logic [7:0]   mark_q;        // one per chunk
  logic [7:0]   release_q;
  logic [4:0]   update_base_q;
  logic [2:0]   update_log2_q;
  logic [31:0]  low_select;

  // SEARCH
  // One 32-word chunk at a time, in three steps: select the chunk, mark the aligned free
  // ranges of the size, pick the lowest. A range never crosses a chunk.
  always_comb begin
    logic [15:0] free_2;
    logic [7:0]  free_4;
    logic [3:0]  free_8;
    logic [1:0]  free_16;
    for (int i = 0; i < 16; i++)
      free_2[i] = !chunk_used[2*i] && !chunk_used[2*i+1];
    for (int i = 0; i < 8; i++)
      free_4[i] = free_2[2*i] && free_2[2*i+1];
    for (int i = 0; i < 4; i++)
      free_8[i] = free_4[2*i] && free_4[2*i+1];
    for (int i = 0; i < 2; i++)
      free_16[i] = free_8[2*i] && free_8[2*i+1];
    free_aligned = '0;
    for (int i = 0; i < 32; i++) begin
      case (log2_q)
        3'd0:    free_aligned[i] = !chunk_used[i];
        3'd1:    free_aligned[i] = (i % 2 == 0) && free_2[i/2];
        3'd2:    free_aligned[i] = (i % 4 == 0) && free_4[i/4];
        3'd3:    free_aligned[i] = (i % 8 == 0) && free_8[i/8];
        3'd4:    free_aligned[i] = (i % 16 == 0) && free_16[i/16];
        default: free_aligned[i] = (i == 0) && free_16[0] && free_16[1];
      endcase
    end
  end

  always_comb begin
    lowest = '0;
    for (int i = 31; i >= 0; i--)
      if (candidate[i])
        lowest = 5'(i);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      phase        <= '0;
      chunk        <= '0;
      log2_q       <= '0;
      reserve_q    <= 1'b0;
      search_done  <= 1'b0;
      search_found <= 1'b0;
      search_base  <= '0;
    end else begin
      search_done <= 1'b0;
      if (search) begin
        running   <= 1'b1;
        phase     <= '0;
        chunk     <= '0;
        log2_q    <= search_log2;
        reserve_q <= search_reserve;
      end else if (running) begin
        case (phase)
          2'd0: phase <= 2'd1;
          2'd1: phase <= 2'd2;
          default: begin
            phase <= '0;
            if (|candidate && (!reserve_q || spare)) begin
              running      <= 1'b0;
              search_done  <= 1'b1;
              search_found <= 1'b1;
              search_base  <= {chunk, lowest};
            end else if (chunk == 3'd7) begin
              running      <= 1'b0;
              search_done  <= 1'b1;
              search_found <= 1'b0;
            end else begin
              chunk <= chunk + 3'd1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    chunk_used <= used[32*chunk +: 32];
    candidate  <= free_aligned;
  end

  // COPY RESERVE
  // With the reserve asked for, a chunk is passed over unless another chunk is all free.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      chunk_free[k] <= !(|used[32*k +: 32]);
  end

  always_comb begin
    spare = 1'b0;
    for (int k = 0; k < 8; k++)
      if (chunk_free[k] && chunk != 3'(k))
        spare = 1'b1;
  end

  // MARK AND RELEASE
  // The request is registered first, decoded to its chunk, so that neither the engine's
  // state decode nor a 256-way fanout sits in front of the bitmap. The bitmap changes one
  // cycle after the request, long before the next search.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_q    <= '0;
      release_q <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        mark_q[k]    <= mark && update_base[7:5] == 3'(k);
        release_q[k] <= release_range && update_base[7:5] == 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    update_base_q <= update_base[4:0];
    update_log2_q <= update_log2;
  end

  // A word is in the range when its index matches the base above the range's size.
  always_comb begin
    logic [4:0] size_mask;
    size_mask = ~(5'h1F << update_log2_q);
    for (int i = 0; i < 32; i++)
      low_select[i] = ((5'(i) ^ update_base_q) & ~size_mask) == 5'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      used <= '0;
    else
      for (int k = 0; k < 8; k++) begin
        if (mark_q[k])
          used[32*k +: 32] <= used[32*k +: 32] | low_select;
        else if (release_q[k])
          used[32*k +: 32] <= used[32*k +: 32] & ~low_select;
      end
  end

endmodule
