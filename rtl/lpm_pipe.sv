// Lookup partition: one pipe's 12-stage route lookup with its tables.
module lpm_pipe (
  input  logic         clk_core,
  input  logic         rst_n,

  input  logic         key_valid,
  input  logic [31:0]  key_addr,
  input  logic [15:0]  key_handle,
  output logic         nh_valid,
  output logic [11:0]  nh_index,
  output logic [15:0]  nh_handle,

  input  logic         wr_valid,
  input  logic [1:0]   wr_table,
  input  logic [9:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_done,

  input  logic         bist_start,
  output logic         bist_done,
  output logic [7:0]   bist_fail,

  input  logic [7:0]   scan_in,
  input  logic         scan_enable,
  input  logic         test_mode,
  output logic [7:0]   scan_out
);

  import lpm_pkg::*;

  // Scan is stitched by the flow.
  assign scan_out = 8'd0;

  // CLEAR AND BIST CONTROL
  logic       bist_level;
  logic       clearing;
  logic [7:0] clear_address;
  logic       open;             // keys and writes accepted
  logic       open_next;

  assign open_next = !bist_start && !bist_level && !clearing;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bist_level    <= 1'b0;
      clearing      <= 1'b1;
      clear_address <= 8'd0;
      open          <= 1'b0;
    end else begin
      bist_level <= bist_start;
      if (bist_start) begin
        clearing <= 1'b0;
      end else if (bist_level) begin
        clearing      <= 1'b1;
        clear_address <= 8'd0;
      end else if (clearing) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == 8'd255)
          clearing <= 1'b0;
      end
      open <= open_next;
    end
  end

  logic       march_busy;
  logic       march_done;
  logic       march_ce;
  logic       march_we;
  logic [7:0] march_addr;
  logic       march_wbit;
  logic       march_check;
  logic       march_expect;
  logic [7:0] mismatch;

  lpm_march #(.AW(8), .N(8)) u_march (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .start      (bist_start && !bist_level),
    .busy       (march_busy),
    .done       (march_done),
    .fail       (bist_fail),
    .ce         (march_ce),
    .we         (march_we),
    .addr       (march_addr),
    .wbit       (march_wbit),
    .check      (march_check),
    .expect_bit (march_expect),
    .mismatch   (mismatch)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      bist_done <= 1'b0;
    else
      bist_done <= march_done && bist_start;
  end

  // The clear uses the wrappers' BIST ports, which already carry an all-zero write.
  logic       bist_select;
  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wbit;

  assign bist_select = bist_level || clearing;
  assign bist_ce     = clearing || march_ce;
  assign bist_we     = clearing || march_we;
  assign bist_addr   = clearing ? clear_address : march_addr;
  assign bist_wbit   = !clearing && march_wbit;

  // WRITE BUFFER
  logic         write_pending;
  logic         write_pop;
  logic [1:0]   head_table;
  logic [9:0]   head_addr;
  logic [127:0] head_data;

  lpm_pipe_write_buffer u_write_buffer (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .accept      (open_next),
    .wr_valid    (wr_valid),
    .wr_table    (wr_table),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .pop         (write_pop),
    .pending     (write_pending),
    .head_table  (head_table),
    .head_addr   (head_addr),
    .head_data   (head_data)
  );

  // STAGE 0
  logic        valid_0;
  logic [31:0] address_0;
  logic [15:0] handle_0;
  logic        token_0;
  logic        in_flight;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      valid_0 <= 1'b0;
    else
      valid_0 <= key_valid;
  end

  always_ff @(posedge clk_core) begin
    address_0 <= key_addr;
    handle_0  <= key_handle;
  end

  // Only one write token is in flight, so writes reach the tables in arrival order.
  assign token_0 = !valid_0 && open && write_pending && !in_flight;

  // A token stops at the stage that writes its table.
  logic        write_written;
  logic [1:0]  token_table;        // table of the token in flight, off the head mux

  // PIPELINE REGISTERS
  logic [11:1] valid;
  logic [7:1]  token;
  logic [15:0] handle [1:10];
  logic [3:0]  upper_bits [1:3];     // address bits 31:30 and 21:20
  logic [19:0] local_address [1:9];  // address bits 19:0
  logic [9:4]  group;
  logic [6:4]  seed_macro;
  logic [11:0] fallback [4:10];      // first-stage next hop, then the group default
  logic [3:0]  slot_enable [2][7:9]; // [bank], leaf slots that the group owns

  // STAGE 1: FIRST-STAGE REQUEST
  logic [63:0] first_rdata [4];
  logic [3:0]  first_mismatch;

  for (genvar m = 0; m < 4; m++) begin : g_first
    logic read;
    logic write;

    assign read  = valid_0 && open && (address_0[31:30] == 2'(m));
    assign write = token_0 && (head_table == TABLE_FIRST) && (head_addr[9:8] == 2'(m));

    lpm_sram #(.DEPTH(256), .WIDTH(64)) u_sram (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .ce         (read || write),
      .we         (token_0),
      .addr       (token_0 ? head_addr[7:0] : address_0[29:22]),
      .wdata      (head_data[63:0]),
      .bist_sel   (bist_select),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata ({64{bist_wbit}}),
      .rdata      (first_rdata[m])
    );

    assign first_mismatch[m] = |(first_rdata[m] ^ {64{march_expect}});
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid[1] <= 1'b0;
      token[1] <= 1'b0;
    end else begin
      valid[1] <= valid_0 && open;
      token[1] <= token_0;
    end
  end

  always_ff @(posedge clk_core) begin
    handle[1]        <= handle_0;
    upper_bits[1]    <= {address_0[31:30], address_0[21:20]};
    local_address[1] <= address_0[19:0];
  end

  // STAGES 2 AND 3: FIRST-STAGE READ
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid[3:2] <= 2'b00;
      token[3:2] <= 2'b00;
    end else begin
      valid[3:2] <= valid[2:1] & {2{open}};
      token[3:2] <= token[2:1] & {2{open && !write_written}};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 2; k <= 3; k++) begin
      handle[k]        <= handle[k-1];
      upper_bits[k]    <= upper_bits[k-1];
      local_address[k] <= local_address[k-1];
    end
  end

  // STAGE 4: ENTRY DECODE AND SEED REQUEST
  logic [63:0] first_word;
  logic [15:0] entry;
  logic        entry_group;

  assign first_word  = first_rdata[upper_bits[3][3:2]];
  assign entry       = first_word[16*upper_bits[3][1:0] +: 16];
  assign entry_group = entry[15];

  logic [33:0] seed_rdata [2];
  logic [1:0]  seed_mismatch;

  for (genvar m = 0; m < 2; m++) begin : g_seed
    logic read;
    logic write;

    assign read  = valid[3] && entry_group && (entry[8] == 1'(m));
    assign write = token[3] && (token_table == TABLE_SEED) && (head_addr[8] == 1'(m));

    lpm_sram #(.DEPTH(256), .WIDTH(34)) u_sram (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .ce         (read || write),
      .we         (token[3]),
      .addr       (token[3] ? head_addr[7:0] : entry[7:0]),
      .wdata      (head_data[33:0]),
      .bist_sel   (bist_select),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata ({34{bist_wbit}}),
      .rdata      (seed_rdata[m])
    );

    assign seed_mismatch[m] = |(seed_rdata[m] ^ {34{march_expect}});
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid[4] <= 1'b0;
      token[4] <= 1'b0;
    end else begin
      valid[4] <= valid[3] && open;
      token[4] <= token[3] && open && !write_written;
    end
  end

  always_ff @(posedge clk_core) begin
    handle[4]        <= handle[3];
    local_address[4] <= local_address[3];
    group[4]         <= entry_group;
    seed_macro[4]    <= entry[8];
    fallback[4]      <= entry[11:0];
  end

  // STAGES 5 AND 6: SEED READ
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid[6:5] <= 2'b00;
      token[6:5] <= 2'b00;
    end else begin
      valid[6:5] <= valid[5:4] & {2{open}};
      token[6:5] <= token[5:4] & {2{open && !write_written}};
    end
  end

  always_ff @(posedge clk_core) begin
    for (int k = 5; k <= 6; k++) begin
      handle[k]        <= handle[k-1];
      local_address[k] <= local_address[k-1];
      group[k]         <= group[k-1];
      seed_macro[k]    <= seed_macro[k-1];
      fallback[k]      <= fallback[k-1];
    end
  end

  // Every seed's offset is computed here, so stage 7 only selects one.
  logic [4:0] candidate_24 [32];
  logic [4:0] candidate_32 [32];

  for (genvar s = 0; s < 32; s++) begin : g_candidate
    logic [4:0] offset_24;
    logic [4:0] offset_32;

    lpm_hash #(.BANK(0)) u_hash_24 (
      .key    ({8'd0, local_address[5][19:8]}),
      .seed   (5'(s)),
      .offset (offset_24)
    );

    lpm_hash #(.BANK(1)) u_hash_32 (
      .key    (local_address[5]),
      .seed   (5'(s)),
      .offset (offset_32)
    );

    always_ff @(posedge clk_core) begin
      candidate_24[s] <= offset_24;
      candidate_32[s] <= offset_32;
    end
  end

  // STAGE 7: BANK REQUEST
  // The word is formed from both seed macros' outputs and the addressed one is taken last,
  // which keeps the macro select off the candidate muxes' select lines.
  logic [33:0] seed_entry;
  logic [7:0]  word_by_macro [2][2];  // [seed macro][bank]
  logic [7:0]  word [2];              // /24 and /32 bank addresses
  logic        bank_read;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [4:0] size_mask;
      for (int i = 0; i < 5; i++)
        size_mask[i] = seed_rdata[m][20:18] > 3'(i);

      // The base is a multiple of the range size, so OR gives the sum without a carry chain.
      word_by_macro[m][0] = seed_rdata[m][17:10] | {3'd0, candidate_24[seed_rdata[m][4:0]] & size_mask};
      word_by_macro[m][1] = seed_rdata[m][17:10] | {3'd0, candidate_32[seed_rdata[m][9:5]] & size_mask};
    end
  end

  // Written as AND-OR because synthesis folds a plain mux of two candidate muxes back into one.
  assign seed_entry = seed_rdata[seed_macro[6]];
  assign word[0]    = (word_by_macro[0][0] & {8{!seed_macro[6]}}) | (word_by_macro[1][0] & {8{seed_macro[6]}});
  assign word[1]    = (word_by_macro[0][1] & {8{!seed_macro[6]}}) | (word_by_macro[1][1] & {8{seed_macro[6]}});
  assign bank_read  = valid[6] && group[6];

  logic [127:0] bank_rdata [2];
  logic [1:0]   bank_mismatch;

  for (genvar k = 0; k < 2; k++) begin : g_bank
    logic write;

    assign write = token[6] && (token_table == (k == 0 ? TABLE_B24 : TABLE_B32));

    lpm_sram #(.DEPTH(256), .WIDTH(128)) u_sram (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .ce         (bank_read || write),
      .we         (token[6]),
      .addr       (token[6] ? head_addr[7:0] : word[k]),
      .wdata      (head_data),
      .bist_sel   (bist_select),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata ({128{bist_wbit}}),
      .rdata      (bank_rdata[k])
    );

    assign bank_mismatch[k] = |(bank_rdata[k] ^ {128{march_expect}});
  end

  assign mismatch = {bank_mismatch, seed_mismatch, first_mismatch};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid[7] <= 1'b0;
      token[7] <= 1'b0;
    end else begin
      valid[7] <= valid[6] && open;
      token[7] <= token[6] && open && !write_written;
    end
  end

  always_ff @(posedge clk_core) begin
    handle[7]        <= handle[6];
    local_address[7] <= local_address[6];
    group[7]         <= group[6];
    fallback[7]      <= group[6] ? seed_entry[32:21] : fallback[6];
  end

  // A shared word gives each bank's slots in the seed fields; a word range owns every slot.
  always_ff @(posedge clk_core) begin
    slot_enable[0][7] <= seed_entry[33] ? seed_entry[3:0] : 4'hF;
    slot_enable[1][7] <= seed_entry[33] ? seed_entry[8:5] : 4'hF;
  end

  // STAGES 8 AND 9: BANK READ
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      valid[9:8] <= 2'b00;
    else
      valid[9:8] <= valid[8:7] & {2{open}};
  end

  always_ff @(posedge clk_core) begin
    for (int k = 8; k <= 9; k++) begin
      handle[k]        <= handle[k-1];
      local_address[k] <= local_address[k-1];
      group[k]         <= group[k-1];
      fallback[k]      <= fallback[k-1];
      slot_enable[0][k] <= slot_enable[0][k-1];
      slot_enable[1][k] <= slot_enable[1][k-1];
    end
  end

  // STAGE 10: TAG COMPARE
  logic [19:0] tag [2];
  logic [1:0]  bank_hit;
  logic [11:0] bank_next_hop [2];

  assign tag[0] = {8'd0, local_address[9][19:8]};
  assign tag[1] = local_address[9];

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      bank_hit[side]      = 1'b0;
      bank_next_hop[side] = 12'd0;
      for (int leaf = 0; leaf < 4; leaf++) begin
        if (slot_enable[side][9][leaf] && bank_rdata[side][32*leaf+12 +: 20] == tag[side] && bank_rdata[side][32*leaf +: 12] != 12'd0) begin
          bank_hit[side]      = group[9];
          bank_next_hop[side] = bank_next_hop[side] | bank_rdata[side][32*leaf +: 12];
        end
      end
    end
  end

  logic [1:0]  hit_10;
  logic [11:0] next_hop_24;
  logic [11:0] next_hop_32;

  always_ff @(posedge clk_core) begin
    if (!rst_n)
      valid[10] <= 1'b0;
    else
      valid[10] <= valid[9] && open;
  end

  always_ff @(posedge clk_core) begin
    handle[10]   <= handle[9];
    fallback[10] <= fallback[9];
    hit_10       <= bank_hit;
    next_hop_24  <= bank_next_hop[0];
    next_hop_32  <= bank_next_hop[1];
  end

  // STAGE 11: RESULT
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      valid[11] <= 1'b0;
      nh_index  <= 12'd0;
      nh_handle <= 16'd0;
    end else begin
      valid[11] <= valid[10] && open;
      if (!valid[10] || !open) begin
        nh_index  <= 12'd0;
        nh_handle <= 16'd0;
      end else begin
        nh_handle <= handle[10];
        if (hit_10[1])
          nh_index <= next_hop_32;
        else if (hit_10[0])
          nh_index <= next_hop_24;
        else
          nh_index <= fallback[10];
      end
    end
  end

  assign nh_valid = valid[11];

  // WRITE COMPLETION
  assign write_written = open && ((token[1] && token_table == TABLE_FIRST)
                               || (token[4] && token_table == TABLE_SEED)
                               || (token[7] && token_table[1]));
  assign write_pop     = write_written;

  always_ff @(posedge clk_core) begin
    if (!rst_n || !open) begin
      in_flight <= 1'b0;
      wr_done   <= 1'b0;
    end else begin
      wr_done <= write_written;
      if (token_0)
        in_flight <= 1'b1;
      else if (write_written)
        in_flight <= 1'b0;
    end
  end

  // Reset, so that the gate netlist does not carry an unknown table into
  // write_written before the first write token.
  always_ff @(posedge clk_core) begin
    if (!rst_n)
      token_table <= TABLE_FIRST;
    else if (token_0)
      token_table <= head_table;
  end

endmodule
