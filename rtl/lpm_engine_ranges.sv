// Owned-slot bitmaps of the bucket banks and the searches for free room.
module lpm_engine_ranges
  import lpm_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       search,          // one-cycle pulse
  input  logic [1:0] search_mode,
  input  logic [2:0] search_log2,
  input  logic [2:0] search_need_24,  // slots of a shared word
  input  logic [2:0] search_need_32,
  input  logic       search_old_32,   // the old room is a whole 32-word range
  input  logic       exclude_valid,
  input  logic [7:0] exclude_base,
  input  logic [2:0] exclude_log2,
  output logic       search_done,     // one-cycle pulse
  output logic       search_found,
  output logic [7:0] search_base,
  output logic [3:0] search_mask_24,
  output logic [3:0] search_mask_32,

  input  logic       mark,            // take the room at update_base
  input  logic       release_room,    // free the room at update_base
  input  logic [7:0] update_base,
  input  logic [2:0] update_log2,
  input  logic [3:0] update_mask_24,
  input  logic [3:0] update_mask_32,
  output logic       update_busy,
  output logic [8:0] free_words       // words with no owned slot in either bank
);

  logic [255:0][3:0] owned_24;
  logic [255:0][3:0] owned_32;

  // REQUEST
  logic [1:0]  mode_q;
  logic [2:0]  log2_q;
  logic [2:0]  need_24_q;
  logic [2:0]  need_32_q;
  logic        old_32_q;
  logic        exclude_valid_q;
  logic [7:0]  exclude_base_q;
  logic [2:0]  exclude_log2_q;

  // CHUNK SCAN
  logic        scanning;
  logic [2:0]  chunk;
  logic [31:0][3:0] chunk_24;
  logic [31:0][3:0] chunk_32;

  logic        a_valid;
  logic [2:0]  a_chunk;
  logic        a_last;
  logic [31:0] a_used;
  logic [31:0] a_fit;
  logic [31:0] a_excluded;

  logic [31:0] available;
  logic [31:0] partly;
  logic [31:0] aligned;
  logic        b_valid;
  logic        b_last;
  logic [2:0]  b_chunk;
  logic        b_chunk_free;
  logic        b_part_any;
  logic [4:0]  b_part_index;
  logic        b_cand_any;
  logic [4:0]  b_cand_index;

  logic        c_decide;
  logic [1:0]  free_chunks;   // saturates at 2
  logic        part_found;
  logic [7:0]  part_word;
  logic        first_found;
  logic [7:0]  first_word;
  logic        busy_found;
  logic [7:0]  busy_word;

  logic        picking;
  logic [1:0]  pick_step;
  logic [4:0]  pick_index;
  logic [3:0]  pick_24;
  logic [3:0]  pick_32;

  // WINDOW SCAN
  logic        windowing;
  logic        window_stop;
  logic [4:0]  window_index;
  logic [4:0]  window_last;
  logic [31:0] window_ones;
  logic [31:0] window_bits;
  logic        w_valid;
  logic        w_last;
  logic [7:0]  w_base;
  logic [31:0] w_bits;
  logic        w_chunk_used;
  logic        v_valid;
  logic        v_last;
  logic [7:0]  v_base;
  logic [5:0]  v_count;
  logic        v_usable;
  logic        best_found;
  logic [7:0]  best_base;
  logic [5:0]  best_count;
  logic        w_end;

  // UPDATE
  logic [1:0]  update_step;
  logic        update_mark_q;
  logic [7:0]  update_base_q;
  logic [2:0]  update_log2_q;
  logic [3:0]  update_mask_24_q;
  logic [3:0]  update_mask_32_q;
  logic [7:0]  write_chunk;   // one per chunk
  logic [4:0]  write_base;
  logic [2:0]  write_log2;
  logic [3:0]  write_24;
  logic [3:0]  write_32;
  logic [31:0] low_select;
  logic        update_write;  // the bitmaps take an update in this cycle
  logic        base_used;
  logic        write_used;
  logic [8:0]  free_step;

  function automatic logic [2:0] free_slots(input logic [3:0] owned);
    return 3'(!owned[0]) + 3'(!owned[1]) + 3'(!owned[2]) + 3'(!owned[3]);
  endfunction

  function automatic logic [3:0] take_slots(input logic [3:0] owned, input logic [2:0] need);
    logic [2:0] taken;
    taken = '0;
    take_slots = '0;
    for (int slot = 0; slot < 4; slot++)
      if (!owned[slot] && taken < need) begin
        take_slots[slot] = 1'b1;
        taken = taken + 3'd1;
      end
  endfunction

  function automatic logic [4:0] lowest(input logic [31:0] bits);
    lowest = '0;
    for (int i = 31; i >= 0; i--)
      if (bits[i])
        lowest = 5'(i);
  endfunction

  // REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q          <= ROOM_RANGE;
      log2_q          <= '0;
      need_24_q       <= '0;
      need_32_q       <= '0;
      old_32_q        <= 1'b0;
      exclude_valid_q <= 1'b0;
      exclude_base_q  <= '0;
      exclude_log2_q  <= '0;
    end else if (search) begin
      mode_q          <= search_mode;
      log2_q          <= search_log2;
      need_24_q       <= search_need_24;
      need_32_q       <= search_need_32;
      old_32_q        <= search_old_32;
      exclude_valid_q <= exclude_valid;
      exclude_base_q  <= exclude_base;
      exclude_log2_q  <= exclude_log2;
    end
  end

  // CHUNK READ
  // The chunk mux is the only wide read of the bitmaps. The range and shared searches step
  // it once a cycle, the window scan holds it for the windows of one chunk. It is written
  // as an AND-OR over decoded selects, which maps to about a third of the cells of a tree
  // of 2:1 muxes.
  always_comb begin
    chunk_24 = '0;
    chunk_32 = '0;
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 32; i++) begin
        chunk_24[i] = chunk_24[i] | (owned_24[32*k+i] & {4{chunk == 3'(k)}});
        chunk_32[i] = chunk_32[i] | (owned_32[32*k+i] & {4{chunk == 3'(k)}});
      end
  end

  always_ff @(posedge clk) begin
    logic [7:0] exclude_mask;
    exclude_mask = 8'hFF << exclude_log2_q;
    a_chunk <= chunk;
    for (int i = 0; i < 32; i++) begin
      a_used[i]     <= (|chunk_24[i]) || (|chunk_32[i]);
      a_fit[i]      <= free_slots(chunk_24[i]) >= need_24_q && free_slots(chunk_32[i]) >= need_32_q;
      a_excluded[i] <= exclude_valid_q && ((({chunk, 5'(i)} ^ exclude_base_q) & exclude_mask) == 8'd0);
    end
  end

  // CANDIDATES OF ONE CHUNK
  assign available = ~a_used & ~a_excluded;
  assign partly    = a_used & a_fit & ~a_excluded;

  always_comb begin
    logic [15:0] free_2;
    logic [7:0]  free_4;
    logic [3:0]  free_8;
    logic [1:0]  free_16;
    for (int i = 0; i < 16; i++)
      free_2[i] = available[2*i] && available[2*i+1];
    for (int i = 0; i < 8; i++)
      free_4[i] = free_2[2*i] && free_2[2*i+1];
    for (int i = 0; i < 4; i++)
      free_8[i] = free_4[2*i] && free_4[2*i+1];
    for (int i = 0; i < 2; i++)
      free_16[i] = free_8[2*i] && free_8[2*i+1];
    aligned = '0;
    for (int i = 0; i < 32; i++) begin
      if (mode_q == ROOM_SHARED)
        aligned[i] = available[i];
      else
        case (log2_q)
          3'd0:    aligned[i] = available[i];
          3'd1:    aligned[i] = (i % 2 == 0) && free_2[i/2];
          3'd2:    aligned[i] = (i % 4 == 0) && free_4[i/4];
          3'd3:    aligned[i] = (i % 8 == 0) && free_8[i/8];
          3'd4:    aligned[i] = (i % 16 == 0) && free_16[i/16];
          default: aligned[i] = (i == 0) && free_16[0] && free_16[1];
        endcase
    end
  end

  always_ff @(posedge clk) begin
    b_chunk      <= a_chunk;
    b_chunk_free <= (a_used == 32'd0);
    b_part_any   <= |partly;
    b_part_index <= lowest(partly);
    b_cand_any   <= |aligned;
    b_cand_index <= lowest(aligned);
  end

  // SCAN CONTROL
  // Chunks 0 to 7 pass through stages A and B one a cycle. Stage C keeps the lowest
  // candidate, the lowest one outside an all-free chunk, and the count of all-free chunks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      a_valid  <= 1'b0;
      a_last   <= 1'b0;
      b_valid  <= 1'b0;
      b_last   <= 1'b0;
      c_decide <= 1'b0;
    end else begin
      a_valid  <= scanning;
      a_last   <= scanning && chunk == 3'd7;
      b_valid  <= a_valid;
      b_last   <= a_last;
      c_decide <= b_valid && b_last;
      if (search && search_mode != ROOM_WINDOW)
        scanning <= 1'b1;
      else if (scanning && chunk == 3'd7)
        scanning <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || search) begin
      free_chunks <= '0;
      part_found  <= 1'b0;
      first_found <= 1'b0;
      busy_found  <= 1'b0;
      part_word   <= '0;
      first_word  <= '0;
      busy_word   <= '0;
    end else if (b_valid) begin
      if (b_chunk_free && free_chunks != 2'd2)
        free_chunks <= free_chunks + 2'd1;
      if (b_part_any && !part_found) begin
        part_found <= 1'b1;
        part_word  <= {b_chunk, b_part_index};
      end
      if (b_cand_any && !first_found) begin
        first_found <= 1'b1;
        first_word  <= {b_chunk, b_cand_index};
      end
      if (b_cand_any && !b_chunk_free && !busy_found) begin
        busy_found <= 1'b1;
        busy_word  <= {b_chunk, b_cand_index};
      end
    end
  end

  // DECISION AND SLOT PICK
  // A candidate in an all-free chunk is taken only when another chunk stays all free or the
  // old room, a whole chunk, is freed after the switch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk        <= '0;
      picking      <= 1'b0;
      pick_step    <= '0;
      search_done  <= 1'b0;
      search_found <= 1'b0;
      pick_index   <= '0;
      search_base  <= '0;
    end else begin
      search_done <= 1'b0;
      if (search) begin
        chunk <= '0;
      end else if (scanning && chunk != 3'd7) begin
        chunk <= chunk + 3'd1;
      end else if (windowing && window_index == window_last && a_chunk == chunk && !window_stop) begin
        chunk <= chunk + 3'd1;
      end

      if (c_decide) begin
        if (mode_q == ROOM_SHARED && part_found) begin
          picking      <= 1'b1;
          pick_step    <= '0;
          chunk        <= part_word[7:5];
          pick_index   <= part_word[4:0];
          search_base  <= part_word;
        end else if (first_found && (old_32_q || free_chunks == 2'd2)) begin
          picking      <= (mode_q == ROOM_SHARED);
          pick_step    <= '0;
          chunk        <= first_word[7:5];
          pick_index   <= first_word[4:0];
          search_base  <= first_word;
          search_done  <= (mode_q != ROOM_SHARED);
          search_found <= 1'b1;
        end else if (busy_found) begin
          picking      <= (mode_q == ROOM_SHARED);
          pick_step    <= '0;
          chunk        <= busy_word[7:5];
          pick_index   <= busy_word[4:0];
          search_base  <= busy_word;
          search_done  <= (mode_q != ROOM_SHARED);
          search_found <= 1'b1;
        end else begin
          search_done  <= 1'b1;
          search_found <= 1'b0;
        end
      end

      if (picking) begin
        pick_step <= pick_step + 2'd1;
        if (pick_step == 2'd2) begin
          picking      <= 1'b0;
          search_done  <= 1'b1;
          search_found <= 1'b1;
        end
      end

      if (w_end) begin
        search_done  <= 1'b1;
        search_found <= best_found;
        search_base  <= best_base;
      end

      if (update_step == 2'd1) begin
        chunk      <= update_base_q[7:5];
        pick_index <= update_base_q[4:0];
      end
    end
  end

  // The chunk mux settles on the picked chunk in step 0, the word is read in step 1. An
  // update reads its base word the same way, and never meets a search.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_24        <= '0;
      pick_32        <= '0;
      search_mask_24 <= '0;
      search_mask_32 <= '0;
    end else begin
      if ((picking && pick_step == 2'd1) || update_step == 2'd2) begin
        pick_24 <= chunk_24[pick_index];
        pick_32 <= chunk_32[pick_index];
      end
      if (picking && pick_step == 2'd2) begin
        search_mask_24 <= take_slots(pick_24, need_24_q);
        search_mask_32 <= take_slots(pick_32, need_32_q);
      end else if (c_decide && mode_q == ROOM_RANGE) begin
        search_mask_24 <= 4'hF;
        search_mask_32 <= 4'hF;
      end
    end
  end

  // WINDOW SCAN
  // Every aligned window of the size is taken, one a cycle, once the chunk read of its
  // chunk has settled, and counted in the next stage. A window qualifies when it has a
  // free word and its chunk is not all free.
  assign window_last = 5'((32 >> log2_q) - 1);
  assign window_ones = ~(32'hFFFF_FFFF << (32'd1 << log2_q));
  assign window_bits = (a_used >> (32'(window_index) << log2_q)) & window_ones;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windowing    <= 1'b0;
      window_stop  <= 1'b0;
      window_index <= '0;
      w_valid      <= 1'b0;
      w_last       <= 1'b0;
      v_valid      <= 1'b0;
      v_last       <= 1'b0;
      w_end        <= 1'b0;
    end else begin
      w_valid <= 1'b0;
      w_last  <= 1'b0;
      v_valid <= w_valid;
      v_last  <= w_valid && w_last;
      w_end   <= v_last;
      if (search && search_mode == ROOM_WINDOW) begin
        windowing    <= 1'b1;
        window_stop  <= 1'b0;
        window_index <= '0;
      end else if (windowing && a_chunk == chunk && !window_stop) begin
        w_valid <= 1'b1;
        if (window_index == window_last) begin
          window_index <= '0;
          if (chunk == 3'd7) begin
            window_stop <= 1'b1;
            w_last      <= 1'b1;
          end
        end else begin
          window_index <= window_index + 5'd1;
        end
      end else if (window_stop && w_end) begin
        windowing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    w_base       <= {chunk, 5'(32'(window_index) << log2_q)};
    w_bits       <= window_bits;
    w_chunk_used <= a_used != 32'd0;
    v_base       <= w_base;
    v_count      <= 6'($countones(w_bits));
    v_usable     <= w_bits != window_ones && w_chunk_used;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || search) begin
      best_found <= 1'b0;
      best_count <= '0;
      best_base  <= '0;
    end else if (v_valid && v_usable && (!best_found || v_count < best_count)) begin
      best_found <= 1'b1;
      best_count <= v_count;
      best_base  <= v_base;
    end
  end

  // MARK AND RELEASE
  // An update reads the base word through the chunk mux, then writes whole words: the
  // new value of the base word for a shared word, all slots for a word range. A reset
  // writes every word with zero through the same path, so no bit needs a gate of its own
  // besides the write mux. It takes effect in the second cycle of the reset.
  always_ff @(posedge clk) begin
    if (!rst_n)
      update_step <= '0;
    else if (mark || release_room)
      update_step <= 2'd1;
    else if (update_step != 2'd0)
      update_step <= update_step + 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_mark_q    <= 1'b0;
      update_base_q    <= '0;
      update_log2_q    <= '0;
      update_mask_24_q <= '0;
      update_mask_32_q <= '0;
    end else if (mark || release_room) begin
      update_mark_q    <= mark;
      update_base_q    <= update_base;
      update_log2_q    <= update_log2;
      update_mask_24_q <= update_mask_24;
      update_mask_32_q <= update_mask_32;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_chunk <= '1;
      write_base  <= '0;
      write_log2  <= 3'd5;
      write_24    <= '0;
      write_32    <= '0;
    end else if (update_step == 2'd3) begin
      for (int k = 0; k < 8; k++)
        write_chunk[k] <= update_base_q[7:5] == 3'(k);
      write_base <= update_base_q[4:0];
      write_log2 <= update_log2_q;
      write_24   <= update_mark_q ? (pick_24 | update_mask_24_q) : (pick_24 & ~update_mask_24_q);
      write_32   <= update_mark_q ? (pick_32 | update_mask_32_q) : (pick_32 & ~update_mask_32_q);
    end else begin
      write_chunk <= '0;
    end
  end

  // A word is in the room when its index matches the base above the room's size.
  always_comb begin
    logic [4:0] size_mask;
    size_mask = ~(5'h1F << write_log2);
    for (int i = 0; i < 32; i++)
      low_select[i] = ((5'(i) ^ write_base) & ~size_mask) == 5'd0;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      for (int i = 0; i < 32; i++)
        if (write_chunk[k] && low_select[i]) begin
          owned_24[32*k+i] <= write_24;
          owned_32[32*k+i] <= write_32;
        end
  end

  // FREE WORD COUNT
  // The count looks at the base word alone. A word range is taken only on free words and
  // given back whole, so every word of a room is in its base word's state. The zero write
  // of a reset is not an update and leaves the count at 256.
  always_ff @(posedge clk) begin
    if (!rst_n)
      update_write <= 1'b0;
    else
      update_write <= (update_step == 2'd3);
  end

  assign update_busy = (update_step != 2'd0) || update_write;
  assign base_used   = (pick_24 != 4'd0) || (pick_32 != 4'd0);
  assign write_used  = (write_24 != 4'd0) || (write_32 != 4'd0);

  // 9'h1FF << n is minus 2^n, so one adder counts both ways.
  assign free_step = base_used ? (9'd1 << write_log2) : (9'h1FF << write_log2);

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_words <= 9'd256;
    else if (update_write && base_used != write_used)
      free_words <= free_words + free_step;
  end

  // Room words in the base word's state
  always_ff @(posedge clk) begin
    if (rst_n && update_write)
      for (int k = 0; k < 8; k++)
        for (int i = 0; i < 32; i++)
          if (write_chunk[k] && low_select[i])
            assert ($time == 0 || (((owned_24[32*k+i] != 4'd0) || (owned_32[32*k+i] != 4'd0)) == base_used));  // none at time zero
  end

endmodule
