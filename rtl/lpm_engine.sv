// Rebuild engine that runs update commands against the master store and the pipe tables.
module lpm_engine
  import lpm_pkg::*;
#(
  parameter int SEED_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic         ready,

  input  logic         cmd_valid,
  input  logic [51:0]  cmd_data,
  output logic         cmd_pop,

  output logic         result_valid,
  output logic [3:0]   result_code,
  output logic [30:0]  occupancy,
  input  logic         result_ready,

  input  logic         sread_req,
  input  logic [10:0]  sread_index,
  output logic         sread_done,
  output logic [38:0]  sread_route,
  output logic [38:0]  sread_link,

  output logic         route_ce,
  output logic         route_we,
  output logic [10:0]  route_addr,
  output logic [38:0]  route_wdata,
  input  logic [38:0]  route_rdata,
  output logic         link_ce,
  output logic         link_we,
  output logic [10:0]  link_addr,
  output logic [38:0]  link_wdata,
  input  logic [38:0]  link_rdata,

  output logic         bc_valid,
  output logic [1:0]   bc_table,
  output logic [9:0]   bc_addr,
  output logic [127:0] bc_data,
  input  logic         bc_ready,
  input  logic         bc_idle
);

  typedef enum logic [5:0] {
    ST_CLEAR,
    ST_IDLE,
    ST_SREAD,
    ST_SREAD_WAIT,
    ST_SREAD_DONE,
    ST_DECODE,
    ST_RESULT,
    ST_SCAN,
    ST_GROUP_CHECK,
    ST_RECORD,
    ST_TARGET,
    ST_TARGET_LATCH,
    ST_FIND_WALK,
    ST_ADJUST,
    ST_DECIDE,
    ST_DEFAULT_WALK,
    ST_SEARCH_WALK,
    ST_SEARCH_EVAL,
    ST_ALLOC,
    ST_SHARED_ALLOC,
    ST_JOIN_WINDOW,
    ST_JOIN_SCAN,
    ST_JOIN_RECORD,
    ST_JOIN_MOVE,
    ST_JOIN_TAKE,
    ST_EMIT_WALK,
    ST_EMIT_SEND_24,
    ST_EMIT_SEND_32,
    ST_SHARED_EMIT,
    ST_SHARED_SCAN,
    ST_SHARED_RECORD,
    ST_SHARED_RESIDENT,
    ST_SHARED_SELF,
    ST_SHARED_SEND_24,
    ST_SHARED_SEND_32,
    ST_SEED_SEND,
    ST_FIRST_SEND,
    ST_HOLD,
    ST_PLACE_WALK,
    ST_PLACE_SEND,
    ST_WAIT_IDLE,
    ST_SHORT_FIND,
    ST_SHORT_CHECK,
    ST_COVER_WALK,
    ST_SHORT_GROUP,
    ST_SHORT_COMPARE,
    ST_SHORT_SEED_SEND,
    ST_SHORT_REC_1,
    ST_SHORT_REC_2,
    ST_SHORT_NEXT,
    ST_FREE_SCAN,
    ST_COMMIT_ROUTE,
    ST_COMMIT_LINK,
    ST_COMMIT_PRED,
    ST_COMMIT_REC_0,
    ST_COMMIT_REC_1,
    ST_COMMIT_REC_2,
    ST_COMMIT_REC_3,
    ST_COMMIT_END
  } state_t;

  typedef enum logic [2:0] {
    KIND_FIND,        // group chain: route search, leaf counts, target word
    KIND_SEARCH,      // group chain: seed lanes
    KIND_GATHER,      // group chain: one word of each bank
    KIND_SLOT,        // group chain: leaves into the slots of a shared word
    KIND_COVER,       // short chain: defaults of the four blocks of a first-stage word
    KIND_SHORT_FIND   // short chain: route search
  } walk_kind_t;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_ISSUE,
    WALK_WAIT_1,
    WALK_WAIT_2,
    WALK_DATA,
    WALK_INJECT,
    WALK_DRAIN
  } walk_state_t;

  state_t      state;
  state_t      wait_return;
  logic        launched;     // the current state has started its operation
  logic [2:0]  wait_count;
  logic [4:0]  hold_count;
  logic [11:0] clear_index;

  // COMMAND
  logic [1:0]  cmd_op;
  logic [5:0]  cmd_len;
  logic [31:0] cmd_prefix;
  logic [11:0] cmd_next_hop;
  logic        cmd_set;
  logic        cmd_short;
  logic        cmd_bank;
  logic [19:0] cmd_key;
  logic [11:0] cmd_block;
  logic [9:0]  short_last_word;

  logic [5:0]  in_len;
  logic [31:0] in_prefix;
  logic [11:0] in_mask_12;
  logic [31:0] in_prefix_masked;
  logic [11:0] in_last_block;

  // STORE STATE
  logic [11:0] route_count;
  logic [9:0]  group_count;
  logic [8:0]  free_words;
  logic [10:0] short_head;
  logic        short_valid;

  // GROUP AND RECORD
  logic [8:0]  group;
  logic        new_group;
  logic        removal;
  logic        rebuilt;      // the record takes the new seed entry
  logic        shrink;
  logic        moving;       // a join moves another group out of its window
  logic        joined;
  logic        shared_in_place;
  logic        slot_release; // a shared DELETE frees one slot
  logic [15:0] slice_0;
  logic [15:0] slice_1;
  logic [15:0] slice_2;
  logic [4:0]  cur_seed_24;
  logic [4:0]  cur_seed_32;
  logic [7:0]  cur_base;
  logic [2:0]  cur_log2;
  logic [11:0] cur_default;
  logic [10:0] cur_head;
  logic        cur_shared;
  logic [3:0]  cur_mask_24;
  logic [3:0]  cur_mask_32;
  logic [33:0] cur_entry;

  // SEARCH AND PLACEMENT
  logic [7:0]  count_24;
  logic [7:0]  count_32;
  logic [7:0]  count_max;
  logic [4:0]  target_offset;
  logic [2:0]  search_log2;
  logic [5:0]  search_base;
  logic [4:0]  search_batch;
  logic        found_24;
  logic        found_32;
  logic [4:0]  new_seed_24;
  logic [4:0]  new_seed_32;
  logic [7:0]  new_base;
  logic [2:0]  new_log2;
  logic        new_shared;
  logic [2:0]  need_24;
  logic [2:0]  need_32;
  logic [2:0]  delete_position;
  logic [3:0]  delete_slot;
  logic [4:0]  emit_word;
  logic [4:0]  size_last;
  logic [10:0] new_index;

  // JOIN
  logic [7:0]  window_base;
  logic [2:0]  window_log2;
  logic [9:0]  join_from;
  logic [8:0]  saved_group;
  logic [4:0]  saved_seed_24;
  logic [4:0]  saved_seed_32;

  // SHARED EMISSION
  logic [9:0]  resident_from;
  logic [8:0]  resident_group;
  logic [3:0]  resident_mask_24;
  logic [3:0]  resident_mask_32;
  logic [10:0] resident_head;

  // SHORT COMMAND LOOP
  logic [9:0]  word_index;
  logic [2:0]  slot;

  // CHAIN WALK
  walk_state_t walk_state;
  walk_kind_t  walk_kind;
  logic        walk_start;
  logic [10:0] walk_head;
  logic        walk_nonempty;
  logic [10:0] walk_index;
  logic [10:0] walk_prev;
  logic        walk_first;
  logic        walk_inject;
  logic        walk_edit;
  logic        walk_self;
  logic [1:0]  walk_drain;
  logic        walk_end;
  logic        walk_ce;
  logic [10:0] walk_addr;
  logic [10:0] link_next;

  logic        e1_valid;
  logic        e1_virtual;
  logic [5:0]  e1_len;
  logic [31:0] e1_prefix;
  logic [11:0] e1_next_hop;
  logic [10:0] e1_index;
  logic [10:0] e1_pred;
  logic [10:0] e1_next;
  logic        e1_first;
  logic        e1_match;

  logic        e2_valid;
  logic        e2_bank;
  logic [19:0] e2_key;
  logic [3:0]  e2_len;
  logic [11:0] e2_block;
  logic [11:0] e2_mask_12;
  logic [11:0] e2_next_hop;

  // ROUTE SEARCH RESULT
  logic        found;
  logic [10:0] found_index;
  logic [10:0] found_pred;
  logic [10:0] found_next;
  logic        found_first;

  // BLOCK DEFAULTS
  logic [3:0]       best_valid;
  logic [3:0][3:0]  best_len;
  logic [3:0][11:0] best_next_hop;

  // GROUP SCAN
  logic        scan_start;
  logic        scan_running;
  logic [9:0]  scan_issue;
  logic [2:0]  scan_link_valid;
  logic [2:0][8:0] scan_link_group;
  logic [2:0]  scan_route_valid;
  logic [2:0][8:0] scan_route_group;
  logic        scan_done;
  logic        scan_found;
  logic [8:0]  scan_group;
  logic        scan_free_found;
  logic [8:0]  scan_free_group;
  logic [3:0]  word_valid;
  logic [3:0][8:0] word_group;
  logic        scan_link_ce;
  logic        scan_route_ce;
  logic        scan_in_use;
  logic [11:0] scan_block;

  // RECORD SCAN
  logic        rscan_start;
  logic        rscan_window;
  logic [9:0]  rscan_from;
  logic        rscan_running;
  logic [9:0]  rscan_issue;
  logic [2:0]  rscan_valid;
  logic [2:0][8:0] rscan_group;
  logic        rscan_ce;
  logic        rscan_match;
  logic        rscan_done;
  logic        rscan_hit;
  logic [8:0]  rscan_hit_group;

  // RECORD READ
  logic        record_start;
  logic        record_resident;
  logic [8:0]  record_group;
  logic        record_running;
  logic [2:0]  record_step;
  logic        record_done;
  logic        record_ce;

  // LINK READ-MODIFY-WRITE
  logic        rmw_start;
  logic [2:0]  rmw_phase;
  logic        rmw_read;
  logic        rmw_write;
  logic        rmw_done;
  logic [10:0] rmw_addr;
  logic [38:0] rmw_mask;
  logic [38:0] rmw_value;

  // FREE INDEX SCAN
  logic        free_start;
  logic        free_running;
  logic [11:0] free_issue;
  logic [2:0]  free_pipe;
  logic [10:0] free_check;
  logic        free_done;
  logic        free_ce;

  // SEED LANES AND GATHER
  logic [SEED_LANES-1:0] lane_fit_24;
  logic [SEED_LANES-1:0] lane_fit_32;
  logic [SEED_LANES-1:0] lane_usable;
  logic [SEED_LANES-1:0][4:0] lane_offset;
  logic                  lane_clear;
  logic [4:0]            lane_batch_24;
  logic [4:0]            lane_batch_32;
  logic [2:0]            lane_log2;
  logic                  any_24;
  logic                  any_32;
  logic [4:0]            pick_24;
  logic [4:0]            pick_32;

  logic        gather_clear;
  logic        gather_load;
  logic        gather_emit;
  logic [4:0]  gather_seed_24;
  logic [4:0]  gather_seed_32;
  logic [2:0]  gather_log2;
  logic [4:0]  gather_target;
  logic [4:0]  gather_offset;
  logic [127:0] word_24;
  logic [127:0] word_32;
  logic        gather_full_24;
  logic        gather_full_32;
  logic        gather_word_clear;
  logic        gather_slot_load;
  logic [3:0]  gather_mask_24;
  logic [3:0]  gather_mask_32;
  logic        gather_prepend;

  // ROOM
  logic        room_search;
  logic [1:0]  room_mode;
  logic        room_old_32;
  logic        room_exclude;
  logic [7:0]  room_exclude_base;
  logic [2:0]  room_exclude_log2;
  logic        range_done;
  logic        range_found;
  logic [7:0]  range_base;
  logic [3:0]  range_mask_24;
  logic [3:0]  range_mask_32;
  logic        update_mark;
  logic        update_release;
  logic [7:0]  update_base;
  logic [2:0]  update_log2;
  logic [3:0]  update_mask_24;
  logic [3:0]  update_mask_32;
  logic        update_busy;

  // BROADCAST
  logic [1:0]  bc_source;
  logic [63:0] misc_word;

  // DERIVED VALUES
  logic [33:0] new_seed_entry;
  logic [11:0] entry_default;
  logic [63:0] new_record;
  logic [33:0] record_entry;
  logic [10:0] new_head;
  logic [10:0] pred_next;
  logic [10:0] link_next_new;
  logic [10:0] entry_index;
  logic [63:0] first_word;
  logic [33:0] short_seed_entry;
  logic        route_new;

  function automatic logic [11:0] mask_12(input logic [5:0] len);
    return ~(12'hFFF >> len);
  endfunction

  // A word range has at least two words.
  function automatic logic [2:0] start_log2(input logic [7:0] leaves);
    if (leaves <= 8'd8)
      return 3'd1;
    else if (leaves <= 8'd16)
      return 3'd2;
    else if (leaves <= 8'd32)
      return 3'd3;
    else if (leaves <= 8'd64)
      return 3'd4;
    else if (leaves <= 8'd128)
      return 3'd5;
    else
      return 3'd7;
  endfunction

  function automatic logic [2:0] slot_count(input logic [3:0] mask);
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  function automatic logic [3:0] nth_slot(input logic [3:0] mask, input logic [2:0] position);
    logic [2:0] seen;
    seen = '0;
    nth_slot = '0;
    for (int index = 0; index < 4; index++)
      if (mask[index]) begin
        if (seen == position)
          nth_slot[index] = 1'b1;
        seen = seen + 3'd1;
      end
  endfunction

  // COMMAND DECODE
  assign in_len           = cmd_data[49:44];
  assign in_prefix        = cmd_data[43:12];
  assign in_mask_12       = mask_12(in_len);
  assign in_prefix_masked = (in_len == 6'd32) ? in_prefix :
                            (in_len == 6'd24) ? {in_prefix[31:8], 8'd0} :
                                                {in_prefix[31:20] & in_mask_12, 20'd0};
  assign in_last_block    = in_prefix_masked[31:20] | ~in_mask_12;

  assign cmd_set   = (cmd_op == OP_SET);
  assign cmd_bank  = cmd_len[5];
  assign cmd_key   = cmd_bank ? cmd_prefix[19:0] : {8'd0, cmd_prefix[19:8]};
  assign cmd_block = cmd_prefix[31:20];

  // RECORD FIELDS
  assign cur_seed_24 = slice_0[4:0];
  assign cur_seed_32 = slice_0[9:5];
  assign cur_base    = {slice_1[1:0], slice_0[15:10]};
  assign cur_log2    = slice_1[4:2];
  assign cur_default = {slice_2[0], slice_1[15:5]};
  assign cur_head    = slice_2[13:3];
  assign cur_shared  = slice_2[1];
  assign cur_mask_24 = slice_0[3:0];
  assign cur_mask_32 = slice_0[8:5];
  assign cur_entry   = {slice_2[1:0], slice_1, slice_0};

  assign route_new     = cmd_set && !found;
  assign count_max     = (count_24 > count_32) ? count_24 : count_32;
  assign size_last     = ~(5'h1F << new_log2);
  assign entry_default = new_group ? best_next_hop[cmd_block[1:0]] : cur_default;
  assign new_seed_entry   = {new_shared, entry_default, new_log2, new_base, new_seed_32, new_seed_24};
  assign short_seed_entry = {cur_shared, best_next_hop[slot[1:0]], cur_log2, cur_base, cur_seed_32, cur_seed_24};
  assign delete_slot      = nth_slot(cmd_bank ? cur_mask_32 : cur_mask_24, delete_position);

  assign link_next_new = cmd_short ? (short_valid ? short_head : new_index) :
                                     (new_group ? new_index : cur_head);
  assign entry_index   = route_new ? new_index : found_index;
  assign pred_next     = (found_next == found_index) ? found_pred : found_next;

  // GROUP RECORD
  // Slice 3 repeats the shared bit and the base, for the resident and join scans.
  always_comb begin
    if (moving)
      new_head = cur_head;
    else if (route_new)
      new_head = new_index;
    else if (!cmd_set && found_first)
      new_head = found_next;
    else
      new_head = cur_head;
    record_entry = rebuilt ? new_seed_entry : cur_entry;
    if (removal)
      new_record = '0;
    else
      new_record = {7'd0, record_entry[33], record_entry[17:10], 2'd0, new_head, 1'b1, record_entry};
  end

  // FIRST-STAGE WORD
  // The command's own block is forced for a new or a removed group, because the scan ran
  // before the change.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (!cmd_short && cmd_block[1:0] == 2'(j) && new_group)
        first_word[16*j +: 16] = {1'b1, 6'd0, group};
      else if (!cmd_short && cmd_block[1:0] == 2'(j) && removal)
        first_word[16*j +: 16] = {4'd0, best_next_hop[j]};
      else if (word_valid[j])
        first_word[16*j +: 16] = {1'b1, 6'd0, word_group[j]};
      else
        first_word[16*j +: 16] = {4'd0, best_next_hop[j]};
    end
  end

  // LANE CHOICE
  always_comb begin
    any_24  = 1'b0;
    any_32  = 1'b0;
    pick_24 = '0;
    pick_32 = '0;
    for (int i = SEED_LANES - 1; i >= 0; i--) begin
      if (lane_usable[i] && lane_fit_24[i]) begin
        any_24  = 1'b1;
        pick_24 = search_base[4:0] + 5'(i);
      end
      if (lane_usable[i] && lane_fit_32[i]) begin
        any_32  = 1'b1;
        pick_32 = search_base[4:0] + 5'(i);
      end
    end
  end

  for (genvar i = 0; i < SEED_LANES; i++) begin : g_lane
    assign lane_usable[i] = (search_base + 6'(i)) < 6'd32;

    lpm_seed_lane #(
      .LANE  (i),
      .LANES (SEED_LANES)
    ) u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (lane_clear),
      .batch_24   (lane_batch_24),
      .batch_32   (lane_batch_32),
      .size_log2  (lane_log2),
      .leaf_valid (e2_valid && walk_kind == KIND_SEARCH),
      .leaf_bank  (e2_bank),
      .leaf_key   (e2_key),
      .offset     (lane_offset[i]),
      .fit_24     (lane_fit_24[i]),
      .fit_32     (lane_fit_32[i])
    );
  end

  // Outside a seed search the lanes hash for the gather, loaded with the gather's seeds.
  assign lane_clear    = (walk_start && walk_kind == KIND_SEARCH) || gather_load;
  assign lane_batch_24 = gather_load ? 5'(gather_seed_24 / SEED_LANES) : search_batch;
  assign lane_batch_32 = gather_load ? 5'(gather_seed_32 / SEED_LANES) : search_batch;
  assign lane_log2     = gather_load ? gather_log2 : search_log2;

  // GATHER
  assign gather_clear = walk_start && (walk_kind == KIND_FIND || walk_kind == KIND_GATHER);

  // The current seeds are loaded for the command's own word and for an in-place rewrite,
  // the new ones for emission.
  assign gather_emit    = (state == ST_EMIT_WALK);
  assign gather_load    = (state == ST_TARGET) ||
                          ((state == ST_EMIT_WALK || state == ST_PLACE_WALK) && !launched);
  assign gather_seed_24 = gather_emit ? new_seed_24 : cur_seed_24;
  assign gather_seed_32 = gather_emit ? new_seed_32 : cur_seed_32;
  assign gather_log2    = gather_emit ? new_log2 : cur_log2;

  lpm_engine_gather #(
    .LANES (SEED_LANES)
  ) u_gather (
    .clk           (clk),
    .rst_n         (rst_n),
    .seed_load     (gather_load),
    .seed_24       (gather_seed_24),
    .seed_32       (gather_seed_32),
    .lane_offset   (lane_offset),
    .clear         (gather_clear),
    .target        (gather_target),
    .slot_mode     (walk_kind == KIND_SLOT),
    .slot_load     (gather_slot_load),
    .slot_mask_24  (gather_mask_24),
    .slot_mask_32  (gather_mask_32),
    .word_clear    (gather_word_clear),
    .prepend       (gather_prepend),
    .prepend_bank  (cmd_bank),
    .prepend_leaf  ({cmd_key, cmd_next_hop}),
    .leaf_valid    (e2_valid && (walk_kind == KIND_FIND || walk_kind == KIND_GATHER || walk_kind == KIND_SLOT)),
    .leaf_bank     (e2_bank),
    .leaf_key      (e2_key),
    .leaf_next_hop (e2_next_hop),
    .offset        (gather_offset),
    .word_24       (word_24),
    .word_32       (word_32),
    .full_24       (gather_full_24),
    .full_32       (gather_full_32)
  );

  assign gather_slot_load  = walk_start && walk_kind == KIND_SLOT;
  assign gather_mask_24    = walk_self ? new_seed_24[3:0] : resident_mask_24;
  assign gather_mask_32    = walk_self ? new_seed_32[3:0] : resident_mask_32;
  assign gather_word_clear = (state == ST_SHARED_EMIT);
  assign gather_prepend    = (state == ST_ADJUST) && route_new;

  // ROOM
  // Only a group whose old room is a whole 32-word range may take room in the last free
  // chunk. A move keeps out of its window, and a shared word never takes the group's own.
  assign room_old_32       = !new_group && !moving && !cur_shared && cur_log2 == 3'd5;
  assign room_exclude      = moving || (!new_group && cur_shared);
  assign room_exclude_base = moving ? window_base : cur_base;
  assign room_exclude_log2 = moving ? window_log2 : 3'd0;

  lpm_engine_ranges u_ranges (
    .clk            (clk),
    .rst_n          (rst_n),
    .search         (room_search),
    .search_mode    (room_mode),
    .search_log2    (search_log2),
    .search_need_24 (need_24),
    .search_need_32 (need_32),
    .search_old_32  (room_old_32),
    .exclude_valid  (room_exclude),
    .exclude_base   (room_exclude_base),
    .exclude_log2   (room_exclude_log2),
    .search_done    (range_done),
    .search_found   (range_found),
    .search_base    (range_base),
    .search_mask_24 (range_mask_24),
    .search_mask_32 (range_mask_32),
    .mark           (update_mark),
    .release_room   (update_release),
    .update_base    (update_base),
    .update_log2    (update_log2),
    .update_mask_24 (update_mask_24),
    .update_mask_32 (update_mask_32),
    .update_busy    (update_busy),
    .free_words     (free_words)
  );

  // OCCUPANCY
  assign occupancy = {free_words, group_count, route_count};

  // The counts must hold still while a result waits, so no bitmap update may be in flight.
  always_ff @(posedge clk) begin
    if (rst_n && result_valid)
      assert ($time == 0 || !update_busy);  // none at time zero, where start-up values can make a clock edge
  end

  // CHAIN WALK
  // One route every three cycles: the next index comes straight from the link macro's
  // output register and goes back to both macros in the same cycle.
  assign link_next = link_rdata[26:16];
  assign walk_ce   = (walk_state == WALK_ISSUE) ||
                     (walk_state == WALK_DATA && link_next != walk_index);
  assign walk_addr = (walk_state == WALK_ISSUE) ? walk_index : link_next;
  assign walk_end  = (walk_state == WALK_DRAIN) && (walk_drain == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_drain <= '0;
      walk_first <= 1'b0;
    end else begin
      case (walk_state)
        WALK_IDLE: begin
          walk_drain <= '0;
          if (walk_start) begin
            walk_first <= 1'b1;
            if (walk_inject)
              walk_state <= WALK_INJECT;
            else if (walk_nonempty)
              walk_state <= WALK_ISSUE;
            else
              walk_state <= WALK_DRAIN;
          end
        end
        WALK_ISSUE:  walk_state <= WALK_WAIT_1;
        WALK_WAIT_1: walk_state <= WALK_WAIT_2;
        WALK_WAIT_2: walk_state <= WALK_DATA;
        WALK_DATA: begin
          walk_first <= 1'b0;
          if (link_next != walk_index)
            walk_state <= WALK_WAIT_1;
          else
            walk_state <= WALK_DRAIN;
        end
        WALK_INJECT: walk_state <= walk_nonempty ? WALK_ISSUE : WALK_DRAIN;
        WALK_DRAIN: begin
          walk_drain <= walk_drain + 2'd1;
          if (walk_drain == 2'd3)
            walk_state <= WALK_IDLE;
        end
        default: walk_state <= WALK_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_index <= '0;
      walk_prev  <= '0;
    end else if (walk_state == WALK_IDLE && walk_start) begin
      walk_index <= walk_head;
      walk_prev  <= walk_head;
    end else if (walk_state == WALK_DATA) begin
      walk_index <= link_next;
      walk_prev  <= walk_index;
    end
  end

  // WALK ELEMENTS
  always_ff @(posedge clk) begin
    if (!rst_n)
      e1_valid <= 1'b0;
    else
      e1_valid <= (walk_state == WALK_DATA) || (walk_state == WALK_INJECT);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_virtual  <= 1'b0;
      e1_index    <= '0;
      e1_pred     <= '0;
      e1_next     <= '0;
      e1_first    <= 1'b0;
      e1_len      <= '0;
      e1_prefix   <= '0;
      e1_next_hop <= '0;
    end else begin
      e1_virtual <= (walk_state == WALK_INJECT);
      e1_index   <= walk_index;
      e1_pred    <= walk_prev;
      e1_next    <= link_next;
      e1_first   <= walk_first;
      if (walk_state == WALK_INJECT) begin
        e1_len      <= cmd_len;
        e1_prefix   <= cmd_prefix;
        e1_next_hop <= cmd_next_hop;
      end else begin
        e1_len      <= route_rdata[37:32];
        e1_prefix   <= route_rdata[31:0];
        e1_next_hop <= link_rdata[38:27];
      end
    end
  end

  // Walks of the command's chain see it as it will be after the commit: a new route is
  // injected ahead of the head, a changed route keeps its place with the new next hop, and
  // a deleted route is dropped.
  assign e1_match = walk_edit && e1_valid && !e1_virtual && e1_len == cmd_len && e1_prefix == cmd_prefix;

  always_ff @(posedge clk) begin
    if (!rst_n)
      e2_valid <= 1'b0;
    else
      e2_valid <= e1_valid && !(e1_match && !cmd_set);
  end

  // The command's own key is put through the hash once, before the find walk, to give its
  // word. It enters here rather than at the hash inputs, to keep a select off the hash path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_bank     <= 1'b0;
      e2_key      <= '0;
      e2_len      <= '0;
      e2_block    <= '0;
      e2_mask_12  <= '0;
      e2_next_hop <= '0;
    end else begin
      if (state == ST_TARGET) begin
        e2_bank <= cmd_bank;
        e2_key  <= cmd_key;
      end else begin
        e2_bank <= e1_len[5];
        e2_key  <= e1_len[5] ? e1_prefix[19:0] : {8'd0, e1_prefix[19:8]};
      end
      e2_len      <= e1_len[3:0];
      e2_block    <= e1_prefix[31:20];
      e2_mask_12  <= mask_12(e1_len);
      e2_next_hop <= e1_match ? cmd_next_hop : e1_next_hop;
    end
  end

  // ROUTE SEARCH AND LEAF COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n || state == ST_DECODE) begin
      found       <= 1'b0;
      found_index <= '0;
      found_pred  <= '0;
      found_next  <= '0;
      found_first <= 1'b0;
    end else if (e1_match && (walk_kind == KIND_FIND || walk_kind == KIND_SHORT_FIND)) begin
      found       <= 1'b1;
      found_index <= e1_index;
      found_pred  <= e1_pred;
      found_next  <= e1_next;
      found_first <= e1_first;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (walk_start && walk_kind == KIND_FIND)) begin
      count_24 <= '0;
      count_32 <= '0;
    end else if (state == ST_GROUP_CHECK) begin
      count_24 <= cmd_bank ? 8'd0 : 8'd1;
      count_32 <= cmd_bank ? 8'd1 : 8'd0;
    end else if (e2_valid && walk_kind == KIND_FIND) begin
      if (e2_bank)
        count_32 <= count_32 + 8'd1;
      else
        count_24 <= count_24 + 8'd1;
    end else if (state == ST_ADJUST && route_new) begin
      if (cmd_bank)
        count_32 <= count_32 + 8'd1;
      else
        count_24 <= count_24 + 8'd1;
    end
  end

  // A leaf's slot in a shared word is its place among the bank's leaves of the stored
  // chain, so the find walk counts the command's bank up to the matching route.
  always_ff @(posedge clk) begin
    if (!rst_n || (walk_start && walk_kind == KIND_FIND))
      delete_position <= '0;
    else if (walk_kind == KIND_FIND && e1_valid && !e1_virtual && !e1_match && !found &&
             e1_len[5] == cmd_bank && delete_position != 3'd7)
      delete_position <= delete_position + 3'd1;
  end

  // BLOCK DEFAULTS
  always_ff @(posedge clk) begin
    if (!rst_n || (walk_start && walk_kind == KIND_COVER)) begin
      best_valid    <= '0;
      best_len      <= '0;
      best_next_hop <= '0;
    end else if (e2_valid && walk_kind == KIND_COVER) begin
      for (int j = 0; j < 4; j++) begin
        if ((({word_index, 2'(j)} ^ e2_block) & e2_mask_12) == 12'd0 &&
            (!best_valid[j] || e2_len > best_len[j])) begin
          best_valid[j]    <= 1'b1;
          best_len[j]      <= e2_len;
          best_next_hop[j] <= e2_next_hop;
        end
      end
    end
  end

  // GROUP SCAN
  // Slice 2 of every record gives the in-use bit and the head, and the head's prefix gives
  // the block, so the route read follows the link read by three cycles.
  assign scan_link_ce  = scan_running && !scan_issue[9];
  assign scan_in_use   = link_rdata[2];
  assign scan_route_ce = scan_link_valid[2] && scan_in_use;
  assign scan_block    = route_rdata[31:20];
  assign scan_done     = scan_running && scan_issue[9] && scan_link_valid == '0 && scan_route_valid == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_running     <= 1'b0;
      scan_issue       <= '0;
      scan_link_valid  <= '0;
      scan_route_valid <= '0;
    end else begin
      scan_link_valid  <= {scan_link_valid[1:0], scan_link_ce};
      scan_route_valid <= {scan_route_valid[1:0], scan_route_ce};
      if (scan_start) begin
        scan_running <= 1'b1;
        scan_issue   <= '0;
      end else if (scan_done) begin
        scan_running <= 1'b0;
      end else if (scan_link_ce) begin
        scan_issue <= scan_issue + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_link_group  <= '0;
      scan_route_group <= '0;
    end else begin
      scan_link_group  <= {scan_link_group[1:0], scan_issue[8:0]};
      scan_route_group <= {scan_route_group[1:0], scan_link_group[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || scan_start) begin
      scan_found      <= 1'b0;
      scan_group      <= '0;
      scan_free_found <= 1'b0;
      scan_free_group <= '0;
      word_valid      <= '0;
      word_group      <= '0;
    end else begin
      if (scan_link_valid[2] && !scan_in_use && !scan_free_found) begin
        scan_free_found <= 1'b1;
        scan_free_group <= scan_link_group[2];
      end
      if (scan_route_valid[2]) begin
        if (scan_block == cmd_block) begin
          scan_found <= 1'b1;
          scan_group <= scan_route_group[2];
        end
        if (scan_block[11:2] == word_index) begin
          word_valid[scan_block[1:0]] <= 1'b1;
          word_group[scan_block[1:0]] <= scan_route_group[2];
        end
      end
    end
  end

  // RECORD SCAN
  // Slice 3 of every record from rscan_from on, one a cycle. The scan stops at the first
  // group that shares the emitted word, or whose room lies in the join window.
  assign rscan_ce = rscan_running && !rscan_issue[9];

  always_comb begin
    if (rscan_window)
      rscan_match = ((link_rdata[7:0] ^ window_base) & (8'hFF << window_log2)) == 8'd0;
    else
      rscan_match = link_rdata[8] && link_rdata[7:0] == new_base && rscan_group[2] != group;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rscan_running <= 1'b0;
      rscan_issue   <= '0;
      rscan_valid   <= '0;
      rscan_done    <= 1'b0;
      rscan_hit     <= 1'b0;
    end else begin
      rscan_done  <= 1'b0;
      rscan_valid <= rscan_start ? 3'd0 : {rscan_valid[1:0], rscan_ce};
      if (rscan_start) begin
        rscan_running <= 1'b1;
        rscan_issue   <= rscan_from;
        rscan_hit     <= 1'b0;
      end else if (rscan_running) begin
        if (rscan_valid[2] && rscan_match) begin
          rscan_running <= 1'b0;
          rscan_done    <= 1'b1;
          rscan_hit     <= 1'b1;
        end else if (rscan_issue[9] && rscan_valid == 3'd0) begin
          rscan_running <= 1'b0;
          rscan_done    <= 1'b1;
        end else if (rscan_ce) begin
          rscan_issue <= rscan_issue + 10'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rscan_group     <= '0;
      rscan_hit_group <= '0;
    end else begin
      rscan_group <= {rscan_group[1:0], rscan_issue[8:0]};
      if (rscan_running && rscan_valid[2] && rscan_match)
        rscan_hit_group <= rscan_group[2];
    end
  end

  // RECORD READ
  assign record_group = record_resident ? resident_group : group;
  assign record_ce    = record_running && record_step < 3'd3;
  assign record_done = record_running && record_step == 3'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_running <= 1'b0;
      record_step    <= '0;
    end else if (record_start) begin
      record_running <= 1'b1;
      record_step    <= '0;
    end else if (record_running) begin
      record_step <= record_step + 3'd1;
      if (record_done)
        record_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_GROUP_CHECK) begin
      slice_0 <= '0;
      slice_1 <= '0;
      slice_2 <= '0;
    end else if (!record_resident) begin
      if (record_running && record_step == 3'd3)
        slice_0 <= link_rdata[15:0];
      if (record_running && record_step == 3'd4)
        slice_1 <= link_rdata[15:0];
      if (record_running && record_step == 3'd5)
        slice_2 <= link_rdata[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resident_mask_24 <= '0;
      resident_mask_32 <= '0;
      resident_head    <= '0;
    end else begin
      if (record_resident && record_running && record_step == 3'd3) begin
        resident_mask_24 <= link_rdata[3:0];
        resident_mask_32 <= link_rdata[8:5];
      end
      if (record_resident && record_running && record_step == 3'd5)
        resident_head <= link_rdata[13:3];
    end
  end

  // LINK READ-MODIFY-WRITE
  // The low 16 bits of every link word belong to a group record, so route fields and
  // record slices are both written by reading the word first.
  assign rmw_read  = (rmw_phase == 3'd1);
  assign rmw_write = (rmw_phase == 3'd4);
  assign rmw_done  = rmw_write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rmw_phase <= '0;
    else if (rmw_start)
      rmw_phase <= 3'd1;
    else if (rmw_phase == 3'd4)
      rmw_phase <= '0;
    else if (rmw_phase != 3'd0)
      rmw_phase <= rmw_phase + 3'd1;
  end

  always_comb begin
    rmw_addr  = found_pred;
    rmw_mask  = '0;
    rmw_value = '0;
    case (state)
      ST_COMMIT_LINK: begin
        rmw_addr = entry_index;
        if (route_new) begin
          rmw_mask  = {23'h7FFFFF, 16'd0};
          rmw_value = {cmd_next_hop, link_next_new, 16'd0};
        end else if (cmd_set) begin
          rmw_mask  = {12'hFFF, 27'd0};
          rmw_value = {cmd_next_hop, 27'd0};
        end else begin
          rmw_mask  = {23'h7FFFFF, 16'd0};
          rmw_value = '0;
        end
      end
      ST_COMMIT_PRED: begin
        rmw_addr  = found_pred;
        rmw_mask  = {12'd0, 11'h7FF, 16'd0};
        rmw_value = {12'd0, pred_next, 16'd0};
      end
      ST_COMMIT_REC_0: begin
        rmw_addr  = {group, 2'd0};
        rmw_mask  = {23'd0, 16'hFFFF};
        rmw_value = {23'd0, new_record[15:0]};
      end
      ST_COMMIT_REC_1: begin
        rmw_addr  = {group, 2'd1};
        rmw_mask  = {23'd0, 16'hFFFF};
        rmw_value = {23'd0, new_record[31:16]};
      end
      ST_COMMIT_REC_2: begin
        rmw_addr  = {group, 2'd2};
        rmw_mask  = {23'd0, 16'hFFFF};
        rmw_value = {23'd0, new_record[47:32]};
      end
      ST_COMMIT_REC_3: begin
        rmw_addr  = {group, 2'd3};
        rmw_mask  = {23'd0, 16'hFFFF};
        rmw_value = {23'd0, new_record[63:48]};
      end
      ST_SHORT_REC_1: begin
        rmw_addr  = {group, 2'd1};
        rmw_mask  = {23'd0, 16'hFFE0};
        rmw_value = {23'd0, best_next_hop[slot[1:0]][10:0], 5'd0};
      end
      ST_SHORT_REC_2: begin
        rmw_addr  = {group, 2'd2};
        rmw_mask  = {23'd0, 16'h0001};
        rmw_value = {23'd0, 15'd0, best_next_hop[slot[1:0]][11]};
      end
      default: ;
    endcase
  end

  // FREE INDEX SCAN
  assign free_ce   = free_running && !free_issue[11];
  assign free_done = free_running && free_pipe[2] && !route_rdata[38];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_running <= 1'b0;
      free_issue   <= '0;
      free_pipe    <= '0;
      free_check   <= '0;
    end else begin
      free_pipe <= {free_pipe[1:0], free_ce};
      if (free_start) begin
        free_running <= 1'b1;
        free_issue   <= '0;
        free_check   <= '0;
      end else if (free_done) begin
        free_running <= 1'b0;
      end else begin
        if (free_ce)
          free_issue <= free_issue + 12'd1;
        if (free_pipe[2])
          free_check <= free_check + 11'd1;
      end
    end
  end

  // STORE PORTS
  always_comb begin
    route_ce    = 1'b0;
    route_we    = 1'b0;
    route_addr  = '0;
    route_wdata = '0;
    link_ce     = 1'b0;
    link_we     = 1'b0;
    link_addr   = '0;
    link_wdata  = '0;
    if (state == ST_CLEAR) begin
      route_ce   = 1'b1;
      route_we   = 1'b1;
      route_addr = clear_index[10:0];
      link_ce    = 1'b1;
      link_we    = 1'b1;
      link_addr  = clear_index[10:0];
    end else if (state == ST_SREAD) begin
      route_ce   = 1'b1;
      route_addr = sread_index;
      link_ce    = 1'b1;
      link_addr  = sread_index;
    end else if (state == ST_COMMIT_ROUTE) begin
      route_ce    = route_new || !cmd_set;
      route_we    = 1'b1;
      route_addr  = entry_index;
      route_wdata = route_new ? {1'b1, cmd_len, cmd_prefix} : '0;
    end else begin
      if (scan_link_ce) begin
        link_ce   = 1'b1;
        link_addr = {scan_issue[8:0], 2'd2};
      end
      if (scan_route_ce) begin
        route_ce   = 1'b1;
        route_addr = link_rdata[13:3];
      end
      if (rscan_ce) begin
        link_ce   = 1'b1;
        link_addr = {rscan_issue[8:0], 2'd3};
      end
      if (record_ce) begin
        link_ce   = 1'b1;
        link_addr = {record_group, record_step[1:0]};
      end
      if (rmw_read || rmw_write) begin
        link_ce    = 1'b1;
        link_we    = rmw_write;
        link_addr  = rmw_addr;
        link_wdata = (link_rdata & ~rmw_mask) | (rmw_value & rmw_mask);
      end
      if (free_ce) begin
        route_ce   = 1'b1;
        route_addr = free_issue[10:0];
      end
      // The walk never overlaps the other readers. It is selected last, by its state
      // alone, so that the next pointer from the link macro passes one mux to the ports.
      if (walk_state == WALK_ISSUE || walk_state == WALK_DATA) begin
        route_ce   = walk_ce;
        route_addr = walk_addr;
        link_ce    = walk_ce;
        link_addr  = walk_addr;
      end
    end
  end

  assign sread_done  = (state == ST_SREAD_DONE);
  assign sread_route = route_rdata;
  assign sread_link  = link_rdata;

  // BROADCAST DATA
  always_comb begin
    case (bc_source)
      2'd0:    bc_data = word_24;
      2'd1:    bc_data = word_32;
      default: bc_data = {64'd0, misc_word};
    endcase
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= ST_CLEAR;
      wait_return  <= ST_IDLE;
      launched     <= 1'b0;
      wait_count   <= '0;
      hold_count   <= '0;
      clear_index  <= '0;
      ready        <= 1'b0;
      cmd_pop      <= 1'b0;
      result_valid <= 1'b0;
      result_code  <= '0;
      route_count  <= '0;
      group_count  <= '0;
      short_head   <= '0;
      short_valid  <= 1'b0;
      bc_valid     <= 1'b0;
      bc_table     <= '0;
      bc_addr      <= '0;
      bc_source    <= '0;
      walk_start   <= 1'b0;
      walk_kind    <= KIND_FIND;
      scan_start   <= 1'b0;
      record_start <= 1'b0;
      record_resident <= 1'b0;
      rscan_start  <= 1'b0;
      rscan_window <= 1'b0;
      rmw_start    <= 1'b0;
      free_start   <= 1'b0;
      room_search  <= 1'b0;
      room_mode    <= ROOM_RANGE;
      update_mark  <= 1'b0;
      update_release <= 1'b0;
      new_group    <= 1'b0;
      removal      <= 1'b0;
      rebuilt      <= 1'b0;
      shrink       <= 1'b0;
      moving       <= 1'b0;
      joined       <= 1'b0;
      shared_in_place <= 1'b0;
      slot_release <= 1'b0;
      found_24     <= 1'b0;
      found_32     <= 1'b0;
      search_base  <= '0;
      search_batch <= '0;
      search_log2  <= '0;
      slot         <= '0;
      group        <= '0;
      need_24      <= '0;
      need_32      <= '0;
      word_index   <= '0;
      new_index    <= '0;
      new_base     <= '0;
      new_log2     <= '0;
      new_seed_24  <= '0;
      new_seed_32  <= '0;
      new_shared   <= 1'b0;
      saved_group  <= '0;
      saved_seed_24 <= '0;
      saved_seed_32 <= '0;
      window_base  <= '0;
      window_log2  <= '0;
      join_from    <= '0;
      rscan_from   <= '0;
      resident_from  <= '0;
      resident_group <= '0;
      emit_word    <= '0;
      gather_target <= '0;
      target_offset <= '0;
      misc_word    <= '0;
      update_base  <= '0;
      update_log2  <= '0;
      update_mask_24 <= '0;
      update_mask_32 <= '0;
      walk_head    <= '0;
      walk_nonempty <= 1'b0;
      walk_inject  <= 1'b0;
      walk_edit    <= 1'b0;
      walk_self    <= 1'b0;
    end else begin
      cmd_pop      <= 1'b0;
      walk_start   <= 1'b0;
      scan_start   <= 1'b0;
      record_start <= 1'b0;
      rscan_start  <= 1'b0;
      rmw_start    <= 1'b0;
      free_start   <= 1'b0;
      room_search  <= 1'b0;
      update_mark  <= 1'b0;
      update_release <= 1'b0;

      case (state)
        // STORE CLEAR
        ST_CLEAR: begin
          clear_index <= clear_index + 12'd1;
          if (clear_index == 12'd2047) begin
            ready <= 1'b1;
            state <= ST_IDLE;
          end
        end

        ST_IDLE: begin
          if (sread_req) begin
            state <= ST_SREAD;
          end else if (cmd_valid) begin
            cmd_pop <= 1'b1;
            state   <= ST_DECODE;
          end
        end

        // STORE READ
        ST_SREAD: begin
          wait_count <= '0;
          state      <= ST_SREAD_WAIT;
        end

        ST_SREAD_WAIT: begin
          wait_count <= wait_count + 3'd1;
          if (wait_count == 3'd1)
            state <= ST_SREAD_DONE;
        end

        ST_SREAD_DONE: state <= ST_IDLE;

        // COMMAND CHECKS
        ST_DECODE: begin
          new_group  <= 1'b0;
          removal    <= 1'b0;
          rebuilt    <= 1'b0;
          shrink     <= 1'b0;
          moving     <= 1'b0;
          joined     <= 1'b0;
          shared_in_place <= 1'b0;
          slot_release <= 1'b0;
          launched   <= 1'b0;
          word_index <= cmd_block[11:2];
          if (cmd_op != OP_SET && cmd_op != OP_DELETE) begin
            finish(RES_BAD_OP);
          end else if (!(cmd_len <= 6'd12 || cmd_len == 6'd24 || cmd_len == 6'd32)) begin
            finish(RES_BAD_LENGTH);
          end else if (cmd_set && cmd_next_hop == 12'd0) begin
            finish(RES_BAD_NEXTHOP);
          end else if (cmd_short) begin
            state <= ST_SHORT_FIND;
          end else begin
            state <= ST_SCAN;
          end
        end

        ST_RESULT: begin
          if (result_ready) begin
            result_valid <= 1'b0;
            state        <= ST_IDLE;
          end
        end

        // GROUP LOOKUP
        ST_SCAN: begin
          if (!launched) begin
            scan_start <= 1'b1;
            launched   <= 1'b1;
          end else if (scan_done) begin
            launched <= 1'b0;
            state    <= cmd_short ? ST_COVER_WALK : ST_GROUP_CHECK;
          end
        end

        ST_GROUP_CHECK: begin
          if (scan_found) begin
            group <= scan_group;
            state <= ST_RECORD;
          end else if (!cmd_set) begin
            finish(RES_NOT_FOUND);
          end else if (route_count[11]) begin
            finish(RES_STORE_FULL);
          end else if (!scan_free_found) begin
            finish(RES_NO_GROUP);
          end else begin
            group     <= scan_free_group;
            new_group <= 1'b1;
            rebuilt   <= 1'b1;
            need_24   <= cmd_bank ? 3'd0 : 3'd1;
            need_32   <= cmd_bank ? 3'd1 : 3'd0;
            state     <= ST_DEFAULT_WALK;
          end
        end

        ST_RECORD: begin
          if (!launched) begin
            read_record(1'b0);
          end else if (record_done) begin
            launched <= 1'b0;
            if (joined)
              state <= ST_EMIT_WALK;
            else if (cmd_short)
              state <= ST_SHORT_COMPARE;
            else
              state <= ST_TARGET;
          end
        end

        // IN-PLACE WORD OF THE COMMAND
        ST_TARGET: state <= ST_TARGET_LATCH;

        ST_TARGET_LATCH: begin
          if (!launched) begin
            launched <= 1'b1;
          end else begin
            target_offset <= gather_offset;
            gather_target <= gather_offset;
            launched      <= 1'b0;
            state         <= ST_FIND_WALK;
          end
        end

        ST_FIND_WALK: begin
          if (!launched) begin
            start_group_walk(KIND_FIND);
          end else if (walk_end) begin
            launched <= 1'b0;
            state    <= ST_ADJUST;
          end
        end

        // A new route goes ahead of the others in its word, as at the head of the chain.
        ST_ADJUST: state <= ST_DECIDE;

        ST_DECIDE: begin
          search_base  <= '0;
          search_batch <= '0;
          found_24     <= 1'b0;
          found_32     <= 1'b0;
          need_24      <= count_24[2:0];
          need_32      <= count_32[2:0];
          if (!cmd_set && !found) begin
            finish(RES_NOT_FOUND);
          end else if (route_new && route_count[11]) begin
            finish(RES_STORE_FULL);
          end else if (!cmd_set && count_24 == 8'd0 && count_32 == 8'd0) begin
            removal <= 1'b1;
            state   <= ST_DEFAULT_WALK;
          end else if (cur_shared) begin
            new_shared  <= 1'b1;
            new_base    <= cur_base;
            new_log2    <= '0;
            new_seed_24 <= cur_seed_24;
            new_seed_32 <= cur_seed_32;
            if (cmd_set && found) begin
              shared_in_place <= 1'b1;
              state           <= ST_SHARED_EMIT;
            end else if (!cmd_set) begin
              if (!cmd_bank)
                new_seed_24 <= cur_seed_24 & ~{1'b0, delete_slot};
              else
                new_seed_32 <= cur_seed_32 & ~{1'b0, delete_slot};
              rebuilt      <= 1'b1;
              slot_release <= 1'b1;
              state        <= ST_SEED_SEND;
            end else if (count_max <= 8'd4) begin
              state <= ST_SHARED_ALLOC;
            end else begin
              search_log2 <= start_log2(count_max);
              state       <= ST_SEARCH_WALK;
            end
          end else if (!cmd_set) begin
            if (count_max <= 8'd4) begin
              shrink <= 1'b1;
              state  <= ST_SHARED_ALLOC;
            end else if (cur_log2 >= 3'd2 && count_max <= (8'd1 << cur_log2)) begin
              shrink      <= 1'b1;
              search_log2 <= cur_log2 - 3'd1;
              state       <= ST_SEARCH_WALK;
            end else begin
              state <= ST_PLACE_SEND;
            end
          end else if (route_new && (cmd_bank ? gather_full_32 : gather_full_24)) begin
            if (start_log2(count_max) == 3'd7) begin
              finish(RES_NO_SEED);
            end else begin
              search_log2 <= start_log2(count_max);
              state       <= ST_SEARCH_WALK;
            end
          end else begin
            state <= ST_PLACE_SEND;
          end
        end

        ST_DEFAULT_WALK: begin
          if (!launched) begin
            start_short_walk(KIND_COVER, 1'b0);
          end else if (walk_end) begin
            launched <= 1'b0;
            state    <= removal ? ST_FIRST_SEND : ST_SHARED_ALLOC;
          end
        end

        // SEED SEARCH
        ST_SEARCH_WALK: begin
          if (!launched) begin
            start_group_walk(KIND_SEARCH);
          end else if (walk_end) begin
            launched <= 1'b0;
            state    <= ST_SEARCH_EVAL;
          end
        end

        ST_SEARCH_EVAL: begin
          if (!found_24 && any_24) begin
            found_24    <= 1'b1;
            new_seed_24 <= pick_24;
          end
          if (!found_32 && any_32) begin
            found_32    <= 1'b1;
            new_seed_32 <= pick_32;
          end
          if ((found_24 || any_24) && (found_32 || any_32)) begin
            state <= ST_ALLOC;
          end else if (search_base + 6'(SEED_LANES) < 6'd32) begin
            search_base  <= search_base + 6'(SEED_LANES);
            search_batch <= search_batch + 5'd1;
            state       <= ST_SEARCH_WALK;
          end else if (shrink) begin
            state <= ST_PLACE_WALK;
          end else if (search_log2 != 3'd5) begin
            search_log2  <= search_log2 + 3'd1;
            search_base  <= '0;
            search_batch <= '0;
            found_24     <= 1'b0;
            found_32     <= 1'b0;
            state        <= ST_SEARCH_WALK;
          end else begin
            finish(RES_NO_SEED);
          end
        end

        // WORD RANGE
        ST_ALLOC: begin
          if (!launched) begin
            find_room(ROOM_RANGE);
          end else if (range_done) begin
            launched <= 1'b0;
            if (range_found) begin
              rebuilt    <= 1'b1;
              new_shared <= 1'b0;
              new_base   <= range_base;
              new_log2   <= search_log2;
              emit_word  <= '0;
              take_room(range_base, search_log2, 4'hF, 4'hF);
              state      <= ST_EMIT_WALK;
            end else if (shrink) begin
              state <= ST_PLACE_WALK;
            end else if (moving) begin
              finish(RES_NO_RANGE);
            end else begin
              state <= ST_JOIN_WINDOW;
            end
          end
        end

        // SHARED WORD
        ST_SHARED_ALLOC: begin
          if (!launched) begin
            find_room(ROOM_SHARED);
          end else if (range_done) begin
            launched <= 1'b0;
            if (range_found) begin
              rebuilt     <= 1'b1;
              new_shared  <= 1'b1;
              new_base    <= range_base;
              new_log2    <= '0;
              new_seed_24 <= {1'b0, range_mask_24};
              new_seed_32 <= {1'b0, range_mask_32};
              take_room(range_base, 3'd0, range_mask_24, range_mask_32);
              state       <= ST_SHARED_EMIT;
            end else if (shrink) begin
              state <= ST_PLACE_SEND;
            end else begin
              finish(RES_NO_RANGE);
            end
          end
        end

        // JOIN
        // The window's groups are moved out one by one, each committing its record before
        // the next scan, and the command then takes the window.
        ST_JOIN_WINDOW: begin
          if (!launched) begin
            find_room(ROOM_WINDOW);
          end else if (range_done) begin
            launched <= 1'b0;
            if (range_found) begin
              window_base   <= range_base;
              window_log2   <= search_log2;
              saved_group   <= group;
              saved_seed_24 <= new_seed_24;
              saved_seed_32 <= new_seed_32;
              moving        <= 1'b1;
              join_from     <= '0;
              state         <= ST_JOIN_SCAN;
            end else begin
              finish(RES_NO_RANGE);
            end
          end
        end

        ST_JOIN_SCAN: begin
          if (!launched) begin
            rscan_start  <= 1'b1;
            rscan_window <= 1'b1;
            rscan_from   <= join_from;
            launched     <= 1'b1;
          end else if (rscan_done) begin
            launched <= 1'b0;
            if (rscan_hit) begin
              group     <= rscan_hit_group;
              join_from <= {1'b0, rscan_hit_group} + 10'd1;
              state     <= ST_JOIN_RECORD;
            end else begin
              state <= ST_JOIN_TAKE;
            end
          end
        end

        ST_JOIN_RECORD: begin
          if (!launched) begin
            read_record(1'b0);
          end else if (record_done) begin
            launched <= 1'b0;
            state    <= ST_JOIN_MOVE;
          end
        end

        // A record of a free group reads as a word range at base 0, so the in-use bit
        // decides.
        ST_JOIN_MOVE: begin
          if (!slice_2[2]) begin
            state <= ST_JOIN_SCAN;
          end else if (cur_shared) begin
            need_24 <= slot_count(cur_mask_24);
            need_32 <= slot_count(cur_mask_32);
            state   <= ST_SHARED_ALLOC;
          end else begin
            new_seed_24 <= cur_seed_24;
            new_seed_32 <= cur_seed_32;
            search_log2 <= cur_log2;
            state       <= ST_ALLOC;
          end
        end

        ST_JOIN_TAKE: begin
          group       <= saved_group;
          new_seed_24 <= saved_seed_24;
          new_seed_32 <= saved_seed_32;
          search_log2 <= window_log2;
          new_log2    <= window_log2;
          new_base    <= window_base;
          new_shared  <= 1'b0;
          rebuilt     <= 1'b1;
          moving      <= 1'b0;
          joined      <= 1'b1;
          emit_word   <= '0;
          take_room(window_base, window_log2, 4'hF, 4'hF);
          state       <= ST_RECORD;
        end

        // EMISSION
        ST_EMIT_WALK: begin
          if (!launched) begin
            gather_target <= emit_word;
            start_group_walk(KIND_GATHER);
          end else if (walk_end) begin
            launched <= 1'b0;
            state    <= ST_EMIT_SEND_24;
          end
        end

        ST_EMIT_SEND_24: begin
          send(TABLE_B24, {2'd0, new_base | {3'd0, emit_word}}, 2'd0, ST_EMIT_SEND_32);
        end

        ST_EMIT_SEND_32: begin
          if (emit_word == size_last)
            send(TABLE_B32, {2'd0, new_base | {3'd0, emit_word}}, 2'd1, ST_WAIT_IDLE);
          else
            send(TABLE_B32, {2'd0, new_base | {3'd0, emit_word}}, 2'd1, ST_EMIT_WALK);
          if (launched && bc_ready) begin
            emit_word   <= emit_word + 5'd1;
            wait_return <= ST_SEED_SEND;
            wait_count  <= '0;
          end
        end

        // SHARED EMISSION
        // Every other group of the word is found by the resident scan and walked into its
        // own slots, then the placed group itself. Slots that no group owns stay empty.
        ST_SHARED_EMIT: begin
          resident_from <= '0;
          state         <= ST_SHARED_SCAN;
        end

        ST_SHARED_SCAN: begin
          if (!launched) begin
            rscan_start  <= 1'b1;
            rscan_window <= 1'b0;
            rscan_from   <= resident_from;
            launched     <= 1'b1;
          end else if (rscan_done) begin
            launched <= 1'b0;
            if (rscan_hit) begin
              resident_group <= rscan_hit_group;
              resident_from  <= {1'b0, rscan_hit_group} + 10'd1;
              state          <= ST_SHARED_RECORD;
            end else begin
              state <= ST_SHARED_SELF;
            end
          end
        end

        ST_SHARED_RECORD: begin
          if (!launched) begin
            read_record(1'b1);
          end else if (record_done) begin
            launched <= 1'b0;
            state    <= ST_SHARED_RESIDENT;
          end
        end

        ST_SHARED_RESIDENT: begin
          if (!launched) begin
            start_walk(KIND_SLOT, resident_head, 1'b1, 1'b0, 1'b0, 1'b0);
          end else if (walk_end) begin
            launched <= 1'b0;
            state    <= ST_SHARED_SCAN;
          end
        end

        ST_SHARED_SELF: begin
          if (!launched) begin
            start_walk(KIND_SLOT, cur_head, !new_group, route_new && !moving, !moving, 1'b1);
          end else if (walk_end) begin
            launched <= 1'b0;
            state    <= ST_SHARED_SEND_24;
          end
        end

        ST_SHARED_SEND_24: begin
          send(TABLE_B24, {2'd0, new_base}, 2'd0, ST_SHARED_SEND_32);
        end

        ST_SHARED_SEND_32: begin
          send(TABLE_B32, {2'd0, new_base}, 2'd1, ST_WAIT_IDLE);
          if (launched && bc_ready) begin
            wait_return <= shared_in_place ? ST_FREE_SCAN : ST_SEED_SEND;
            wait_count  <= '0;
          end
        end

        ST_SEED_SEND: begin
          if (!launched)
            misc_word <= {30'd0, new_seed_entry};
          send(TABLE_SEED, {1'b0, group}, 2'd2, ST_WAIT_IDLE);
          if (launched && bc_ready) begin
            wait_return <= new_group ? ST_FIRST_SEND : ST_HOLD;
            wait_count  <= '0;
          end
        end

        ST_FIRST_SEND: begin
          if (!launched)
            misc_word <= first_word;
          send(TABLE_FIRST, word_index, 2'd2, cmd_short ? ST_SHORT_NEXT : ST_WAIT_IDLE);
          if (launched && bc_ready) begin
            wait_return <= removal ? ST_HOLD : ST_FREE_SCAN;
            wait_count  <= '0;
          end
        end

        // The old room stays taken for 16 cycles after the pipes acknowledged the switch,
        // so that a lookup already past its seed entry still reads the old words.
        ST_HOLD: begin
          hold_count <= hold_count + 5'd1;
          if (hold_count == 5'd16) begin
            hold_count     <= '0;
            update_release <= 1'b1;
            update_base    <= cur_base;
            update_log2    <= cur_log2;
            if (slot_release) begin
              update_mask_24 <= cmd_bank ? 4'd0 : delete_slot;
              update_mask_32 <= cmd_bank ? delete_slot : 4'd0;
            end else if (cur_shared) begin
              update_mask_24 <= cur_mask_24;
              update_mask_32 <= cur_mask_32;
            end else begin
              update_mask_24 <= 4'hF;
              update_mask_32 <= 4'hF;
            end
            state <= moving ? ST_COMMIT_REC_0 : ST_FREE_SCAN;
          end
        end

        // IN-PLACE UPDATE
        ST_PLACE_WALK: begin
          if (!launched) begin
            rebuilt       <= 1'b0;
            gather_target <= target_offset;
            start_group_walk(KIND_GATHER);
          end else if (walk_end) begin
            launched <= 1'b0;
            state    <= ST_PLACE_SEND;
          end
        end

        ST_PLACE_SEND: begin
          send(cmd_bank ? TABLE_B32 : TABLE_B24, {2'd0, cur_base | {3'd0, target_offset}},
               {1'b0, cmd_bank}, ST_WAIT_IDLE);
          if (launched && bc_ready) begin
            wait_return <= ST_FREE_SCAN;
            wait_count  <= '0;
          end
        end

        // CREDIT WAIT
        // Two cycles pass before bc_idle is looked at, so that the last write has reached
        // the credit counters.
        ST_WAIT_IDLE: begin
          if (wait_count != 3'd2)
            wait_count <= wait_count + 3'd1;
          else if (bc_idle)
            state <= wait_return;
        end

        // SHORT ROUTE
        ST_SHORT_FIND: begin
          if (!launched) begin
            start_short_walk(KIND_SHORT_FIND, 1'b0);
          end else if (walk_end) begin
            launched <= 1'b0;
            state    <= ST_SHORT_CHECK;
          end
        end

        ST_SHORT_CHECK: begin
          if (!cmd_set && !found)
            finish(RES_NOT_FOUND);
          else if (route_new && route_count[11])
            finish(RES_STORE_FULL);
          else
            state <= ST_SCAN;
        end

        ST_COVER_WALK: begin
          if (!launched) begin
            start_short_walk(KIND_COVER, route_new);
          end else if (walk_end) begin
            launched <= 1'b0;
            slot     <= '0;
            state    <= ST_SHORT_GROUP;
          end
        end

        ST_SHORT_GROUP: begin
          if (slot[2]) begin
            wait_return <= ST_FIRST_SEND;
            wait_count  <= '0;
            state       <= ST_WAIT_IDLE;
          end else if (word_valid[slot[1:0]]) begin
            group <= word_group[slot[1:0]];
            state <= ST_RECORD;
          end else begin
            slot <= slot + 3'd1;
          end
        end

        ST_SHORT_COMPARE: begin
          if (cur_default != best_next_hop[slot[1:0]]) begin
            state <= ST_SHORT_SEED_SEND;
          end else begin
            slot  <= slot + 3'd1;
            state <= ST_SHORT_GROUP;
          end
        end

        ST_SHORT_SEED_SEND: begin
          if (!launched)
            misc_word <= {30'd0, short_seed_entry};
          send(TABLE_SEED, {1'b0, group}, 2'd2, ST_SHORT_REC_1);
        end

        ST_SHORT_REC_1: modify(ST_SHORT_REC_2);

        ST_SHORT_REC_2: begin
          modify(ST_SHORT_GROUP);
          if (rmw_done)
            slot <= slot + 3'd1;
        end

        ST_SHORT_NEXT: begin
          if (word_index == short_last_word) begin
            wait_return <= ST_FREE_SCAN;
            wait_count  <= '0;
            state       <= ST_WAIT_IDLE;
          end else begin
            word_index <= word_index + 10'd1;
            state      <= ST_SCAN;
          end
        end

        // STORE COMMIT
        ST_FREE_SCAN: begin
          if (!route_new) begin
            state <= ST_COMMIT_ROUTE;
          end else if (!launched) begin
            free_start <= 1'b1;
            launched   <= 1'b1;
          end else if (free_done) begin
            new_index <= free_check;
            launched  <= 1'b0;
            state     <= ST_COMMIT_ROUTE;
          end
        end

        ST_COMMIT_ROUTE: state <= ST_COMMIT_LINK;

        ST_COMMIT_LINK: modify(ST_COMMIT_PRED);

        ST_COMMIT_PRED: begin
          if (cmd_set || found_first)
            state <= cmd_short ? ST_COMMIT_END : ST_COMMIT_REC_0;
          else
            modify(cmd_short ? ST_COMMIT_END : ST_COMMIT_REC_0);
        end

        ST_COMMIT_REC_0: modify(ST_COMMIT_REC_1);

        ST_COMMIT_REC_1: modify(ST_COMMIT_REC_2);

        ST_COMMIT_REC_2: modify(ST_COMMIT_REC_3);

        ST_COMMIT_REC_3: modify(moving ? ST_JOIN_SCAN : ST_COMMIT_END);

        ST_COMMIT_END: begin
          if (route_new)
            route_count <= route_count + 12'd1;
          else if (!cmd_set)
            route_count <= route_count - 12'd1;
          if (new_group)
            group_count <= group_count + 10'd1;
          else if (removal)
            group_count <= group_count - 10'd1;
          if (cmd_short && route_new) begin
            short_head  <= new_index;
            short_valid <= 1'b1;
          end else if (cmd_short && !cmd_set && found_first) begin
            short_head <= found_next;
            if (found_next == found_index)
              short_valid <= 1'b0;
          end
          finish(RES_OK);
        end

        default: state <= ST_IDLE;
      endcase
    end
  end

  // COMMAND REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_op          <= '0;
      cmd_len         <= '0;
      cmd_prefix      <= '0;
      cmd_next_hop    <= '0;
      cmd_short       <= 1'b0;
      short_last_word <= '0;
    end else if (state == ST_IDLE && !sread_req && cmd_valid) begin
      cmd_op          <= cmd_data[51:50];
      cmd_len         <= in_len;
      cmd_prefix      <= in_prefix_masked;
      cmd_next_hop    <= cmd_data[11:0];
      cmd_short       <= (in_len <= 6'd12);
      short_last_word <= in_last_block[11:2];
    end
  end

  // SEQUENCER STEPS
  task automatic finish(input logic [3:0] code);
    result_valid <= 1'b1;
    result_code  <= code;
    launched     <= 1'b0;
    state        <= ST_RESULT;
  endtask

  task automatic start_walk(input walk_kind_t kind, input logic [10:0] head, input logic nonempty,
                            input logic inject, input logic edit, input logic self);
    walk_start    <= 1'b1;
    walk_kind     <= kind;
    walk_head     <= head;
    walk_nonempty <= nonempty;
    walk_inject   <= inject;
    walk_edit     <= edit;
    walk_self     <= self;
    launched      <= 1'b1;
  endtask

  // The find walk reads the stored chain, since whether the route is new is only known
  // after it. A move walks the moved group's chain unedited.
  task automatic start_group_walk(input walk_kind_t kind);
    start_walk(kind, cur_head, !new_group, kind != KIND_FIND && route_new && !moving, !moving, 1'b1);
  endtask

  task automatic start_short_walk(input walk_kind_t kind, input logic inject);
    start_walk(kind, short_head, short_valid, inject, 1'b1, 1'b1);
  endtask

  task automatic read_record(input logic resident);
    record_start    <= 1'b1;
    record_resident <= resident;
    launched        <= 1'b1;
  endtask

  task automatic find_room(input logic [1:0] mode);
    room_search <= 1'b1;
    room_mode   <= mode;
    launched    <= 1'b1;
  endtask

  task automatic take_room(input logic [7:0] base, input logic [2:0] log2, input logic [3:0] mask_24,
                           input logic [3:0] mask_32);
    update_mark    <= 1'b1;
    update_base    <= base;
    update_log2    <= log2;
    update_mask_24 <= mask_24;
    update_mask_32 <= mask_32;
  endtask

  task automatic send(input logic [1:0] table_select, input logic [9:0] address,
                      input logic [1:0] source, input state_t next);
    if (!launched) begin
      bc_valid  <= 1'b1;
      bc_table  <= table_select;
      bc_addr   <= address;
      bc_source <= source;
      launched  <= 1'b1;
    end else if (bc_ready) begin
      bc_valid <= 1'b0;
      launched <= 1'b0;
      state    <= next;
    end
  endtask

  task automatic modify(input state_t next);
    if (!launched) begin
      rmw_start <= 1'b1;
      launched  <= 1'b1;
    end else if (rmw_done) begin
      launched <= 1'b0;
      state    <= next;
    end
  endtask

endmodule
