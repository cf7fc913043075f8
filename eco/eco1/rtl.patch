diff --git a/rtl/lpm_ahb_slave.sv b/rtl/lpm_ahb_slave.sv
--- a/rtl/lpm_ahb_slave.sv
+++ b/rtl/lpm_ahb_slave.sv
@@ -28,6 +28,7 @@
   input  logic        core_bist,       // core level
   input  logic        result_request,  // toggle
   input  logic [3:0]  result_code,
+  input  logic [30:0] occupancy,
   output logic        result_ack,      // toggle
   output logic        store_request,   // toggle
   output logic [10:0] store_request_index,
@@ -36,7 +37,7 @@
   input  logic [38:0] store_link
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4C50_4D01;
+  localparam logic [31:0] BLOCK_ID = 32'h4C50_4D02;
 
   // REGISTER NUMBERS (OFFSET / 4)
   localparam logic [3:0] REG_ID             = 4'd0;
@@ -52,6 +53,7 @@
   localparam logic [3:0] REG_STORE_ROUTE_HI = 4'd10;
   localparam logic [3:0] REG_STORE_LINK     = 4'd11;
   localparam logic [3:0] REG_STORE_LINK_HI  = 4'd12;
+  localparam logic [3:0] REG_OCCUPANCY      = 4'd13;
 
   logic        core_ready_sync;
   logic        core_bist_sync;
@@ -77,6 +79,7 @@
   logic        result_request_sync;
   logic        result_arrival;
   logic [3:0]  result_last;
+  logic [30:0] occupancy_last;
   logic [15:0] issued;
   logic [15:0] completed;
   logic [15:0] issued_next;
@@ -110,7 +113,7 @@
   // ADDRESS PHASE
   assign take   = ahb_hsel && ahb_hready && ahb_htrans[1];
   assign number = ahb_haddr[5:2];
-  assign in_map = (ahb_haddr[11:6] == '0) && (number <= REG_STORE_LINK_HI);
+  assign in_map = (ahb_haddr[11:6] == '0) && (number <= REG_OCCUPANCY);
 
   // A CMD_OP write still in its data phase will push, so it counts against the space.
   assign queue_refused = (queue_count == 5'd16) || (queue_count == 5'd15 && push) || !core_ready_sync;
@@ -183,6 +186,15 @@
     end
   end
 
+  // Cleared with the completed count while the core is not ready, so a result that arrives
+  // then is not shown.
+  always_ff @(posedge clk_fabric) begin
+    if (!fabric_crossing_rst_n || !core_ready_sync)
+      occupancy_last <= '0;
+    else if (result_arrival)
+      occupancy_last <= occupancy;
+  end
+
   // COUNTS
   assign issued_next    = issued + 16'(push);
   assign completed_next = completed + 16'(result_arrival);
@@ -292,6 +304,7 @@
       REG_STORE_ROUTE_HI: read_value = {25'd0, store_route_data[38:32]};
       REG_STORE_LINK:     read_value = store_link_data[31:0];
       REG_STORE_LINK_HI:  read_value = {25'd0, store_link_data[38:32]};
+      REG_OCCUPANCY:      read_value = {1'b0, occupancy_last};
       default:            read_value = '0;
     endcase
   end
diff --git a/rtl/lpm_core_link.sv b/rtl/lpm_core_link.sv
--- a/rtl/lpm_core_link.sv
+++ b/rtl/lpm_core_link.sv
@@ -12,6 +12,7 @@
   input  logic        cmd_pop,
   input  logic        result_valid,
   input  logic [3:0]  result_code,
+  input  logic [30:0] occupancy,
   output logic        result_ready,
   output logic        sread_req,
   output logic [10:0] sread_index,
@@ -24,6 +25,7 @@
   output logic        core_bist,       // level
   output logic        result_request,  // toggle
   output logic [3:0]  result_code_held,
+  output logic [30:0] occupancy_held,
   input  logic        result_ack,      // toggle
   input  logic        store_request,   // toggle
   input  logic [10:0] store_request_index,
@@ -84,6 +86,13 @@
     end
   end
 
+  // No reset on purpose. It changes only on a send and is read only after one, whereas a
+  // core reset could change it under a fabric load that is already under way.
+  always_ff @(posedge clk_core) begin
+    if (result_send)
+      occupancy_held <= occupancy;
+  end
+
   // A command popped before a fabric reset must not report after it.
   always_ff @(posedge clk_core) begin
     if (!engine_rst_n) begin
diff --git a/rtl/lpm_engine.sv b/rtl/lpm_engine.sv
--- a/rtl/lpm_engine.sv
+++ b/rtl/lpm_engine.sv
@@ -14,6 +14,7 @@
 
   output logic         result_valid,
   output logic [3:0]   result_code,
+  output logic [30:0]  occupancy,
   input  logic         result_ready,
 
   input  logic         sread_req,
@@ -149,6 +150,8 @@
 
   // STORE STATE
   logic [11:0] route_count;
+  logic [9:0]  group_count;
+  logic [8:0]  free_words;
   logic [10:0] short_head;
   logic        short_valid;
 
@@ -379,6 +382,7 @@
   logic [2:0]  update_log2;
   logic [3:0]  update_mask_24;
   logic [3:0]  update_mask_32;
+  logic        update_busy;
 
   // BROADCAST
   logic [1:0]  bc_source;
@@ -630,9 +634,20 @@
     .update_base    (update_base),
     .update_log2    (update_log2),
     .update_mask_24 (update_mask_24),
-    .update_mask_32 (update_mask_32)
+    .update_mask_32 (update_mask_32),
+    .update_busy    (update_busy),
+    .free_words     (free_words)
   );
 
+  // OCCUPANCY
+  assign occupancy = {free_words, group_count, route_count};
+
+  // The counts must hold still while a result waits, so no bitmap update may be in flight.
+  always_ff @(posedge clk) begin
+    if (rst_n && result_valid)
+      assert (!update_busy);
+  end
+
   // CHAIN WALK
   // One route every three cycles: the next index comes straight from the link macro's
   // output register and goes back to both macros in the same cycle.
@@ -1154,6 +1169,7 @@
       result_valid <= 1'b0;
       result_code  <= '0;
       route_count  <= '0;
+      group_count  <= '0;
       short_head   <= '0;
       short_valid  <= 1'b0;
       bc_valid     <= 1'b0;
@@ -1853,6 +1869,10 @@
             route_count <= route_count + 12'd1;
           else if (!cmd_set)
             route_count <= route_count - 12'd1;
+          if (new_group)
+            group_count <= group_count + 10'd1;
+          else if (removal)
+            group_count <= group_count - 10'd1;
           if (cmd_short && route_new) begin
             short_head  <= new_index;
             short_valid <= 1'b1;
diff --git a/rtl/lpm_engine_ranges.sv b/rtl/lpm_engine_ranges.sv
--- a/rtl/lpm_engine_ranges.sv
+++ b/rtl/lpm_engine_ranges.sv
@@ -25,7 +25,9 @@
   input  logic [7:0] update_base,
   input  logic [2:0] update_log2,
   input  logic [3:0] update_mask_24,
-  input  logic [3:0] update_mask_32
+  input  logic [3:0] update_mask_32,
+  output logic       update_busy,
+  output logic [8:0] free_words       // words with no owned slot in either bank
 );
 
   logic [255:0][3:0] owned_24;
@@ -116,6 +118,10 @@
   logic [3:0]  write_24;
   logic [3:0]  write_32;
   logic [31:0] low_select;
+  logic        update_write;  // the bitmaps take an update in this cycle
+  logic        base_used;
+  logic        write_used;
+  logic [8:0]  free_step;
 
   function automatic logic [2:0] free_slots(input logic [3:0] owned);
     return 3'(!owned[0]) + 3'(!owned[1]) + 3'(!owned[2]) + 3'(!owned[3]);
@@ -482,4 +488,38 @@
         end
   end
 
+  // FREE WORD COUNT
+  // The count looks at the base word alone. A word range is taken only on free words and
+  // given back whole, so every word of a room is in its base word's state. The zero write
+  // of a reset is not an update and leaves the count at 256.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      update_write <= 1'b0;
+    else
+      update_write <= (update_step == 2'd3);
+  end
+
+  assign update_busy = (update_step != 2'd0) || update_write;
+  assign base_used   = (pick_24 != 4'd0) || (pick_32 != 4'd0);
+  assign write_used  = (write_24 != 4'd0) || (write_32 != 4'd0);
+
+  // 9'h1FF << n is minus 2^n, so one adder counts both ways.
+  assign free_step = base_used ? (9'd1 << write_log2) : (9'h1FF << write_log2);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      free_words <= 9'd256;
+    else if (update_write && base_used != write_used)
+      free_words <= free_words + free_step;
+  end
+
+  // Room words in the base word's state
+  always_ff @(posedge clk) begin
+    if (rst_n && update_write)
+      for (int k = 0; k < 8; k++)
+        for (int i = 0; i < 32; i++)
+          if (write_chunk[k] && low_select[i])
+            assert (((owned_24[32*k+i] != 4'd0) || (owned_32[32*k+i] != 4'd0)) == base_used);
+  end
+
 endmodule
diff --git a/rtl/setebos_lpm.sv b/rtl/setebos_lpm.sv
--- a/rtl/setebos_lpm.sv
+++ b/rtl/setebos_lpm.sv
@@ -97,6 +97,8 @@
   logic         core_bist;
   logic         result_request;
   logic [3:0]   result_code_held;
+  logic [30:0]  occupancy;
+  logic [30:0]  occupancy_held;
   logic         result_ack;
   logic         store_request;
   logic [10:0]  store_request_index;
@@ -183,6 +185,7 @@
     .core_bist             (core_bist),
     .result_request        (result_request),
     .result_code           (result_code_held),
+    .occupancy             (occupancy_held),
     .result_ack            (result_ack),
     .store_request         (store_request),
     .store_request_index   (store_request_index),
@@ -219,6 +222,7 @@
     .cmd_pop               (cmd_pop),
     .result_valid          (result_valid),
     .result_code           (result_code),
+    .occupancy             (occupancy),
     .result_ready          (result_ready),
     .sread_req             (sread_req),
     .sread_index           (sread_index),
@@ -229,6 +233,7 @@
     .core_bist             (core_bist),
     .result_request        (result_request),
     .result_code_held      (result_code_held),
+    .occupancy_held        (occupancy_held),
     .result_ack            (result_ack),
     .store_request         (store_request),
     .store_request_index   (store_request_index),
@@ -247,6 +252,7 @@
     .cmd_pop      (cmd_pop),
     .result_valid (result_valid),
     .result_code  (result_code),
+    .occupancy    (occupancy),
     .result_ready (result_ready),
     .sread_req    (sread_req),
     .sread_index  (sread_index),
