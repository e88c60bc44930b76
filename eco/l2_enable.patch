diff --git a/design.json b/design.json
index ea161f2..7e13d9b 100644
--- a/design.json
+++ b/design.json
@@ -1,24 +1,24 @@
 {
   "top": "kalonji_btb",
   "files": [
-    "rtl/btb_pkg.sv",
-    "rtl/btb_clock_gate.sv",
-    "rtl/btb_sram.sv",
-    "rtl/btb_l1.sv",
-    "rtl/btb_hit_queue.sv",
-    "rtl/btb_predict.sv",
-    "rtl/btb_l2_bank.sv",
-    "rtl/btb_l2_decide.sv",
-    "rtl/btb_l2_replace.sv",
-    "rtl/btb_update.sv",
-    "rtl/kalonji_btb.sv"
+    "build/eco/l2_enable/src/rtl/btb_pkg.sv",
+    "build/eco/l2_enable/src/rtl/btb_clock_gate.sv",
+    "build/eco/l2_enable/src/rtl/btb_sram.sv",
+    "build/eco/l2_enable/src/rtl/btb_l1.sv",
+    "build/eco/l2_enable/src/rtl/btb_hit_queue.sv",
+    "build/eco/l2_enable/src/rtl/btb_predict.sv",
+    "build/eco/l2_enable/src/rtl/btb_l2_bank.sv",
+    "build/eco/l2_enable/src/rtl/btb_l2_decide.sv",
+    "build/eco/l2_enable/src/rtl/btb_l2_replace.sv",
+    "build/eco/l2_enable/src/rtl/btb_update.sv",
+    "build/eco/l2_enable/src/rtl/kalonji_btb.sv"
   ],
   "inc": [],
   "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
   "reset": {"port": "rst_n", "active": "low", "sync": true},
   "bench": {
     "top": "kalonji_btb_tb",
-    "files": ["tb/btb_model.sv", "tb/kalonji_btb_tb.sv"],
+    "files": ["build/eco/l2_enable/src/tb/btb_model.sv", "build/eco/l2_enable/src/tb/kalonji_btb_tb.sv"],
     "inc": [],
     "data": [],
     "seconds": 15,
@@ -38,7 +38,7 @@
     ]
   },
   "spec": "doc/interface.rst",
-  "model": "tb/btb_model.sv",
+  "model": "build/eco/l2_enable/src/tb/btb_model.sv",
   "macros": ["fakeram_256x64"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
diff --git a/rtl/btb_pkg.sv b/rtl/btb_pkg.sv
index 9013e58..54e777b 100644
--- a/rtl/btb_pkg.sv
+++ b/rtl/btb_pkg.sv
@@ -28,6 +28,10 @@ package btb_pkg;
   localparam logic [1:0] OP_INVALIDATE = 2'd2;
   localparam logic [1:0] OP_PRELOAD = 2'd3;
 
+  // setting selected by the branch type field of an enable packet
+  localparam logic [1:0] SETTING_BTB = 2'd0;
+  localparam logic [1:0] SETTING_L2_LOOKUP = 2'd1;
+
   localparam logic [1:0] TYPE_CONDITIONAL = 2'd0;
 
   // branch held by an L1 entry, a queue entry or an L2 word
diff --git a/rtl/btb_predict.sv b/rtl/btb_predict.sv
index 11ba880..5fba121 100644
--- a/rtl/btb_predict.sv
+++ b/rtl/btb_predict.sv
@@ -16,6 +16,7 @@ module btb_predict
 
   // configuration
   input  logic                            enable,
+  input  logic                            l2_enable,
   input  logic                            sweep_active,
   input  logic                            clear,
   input  logic                            forget_pair,
@@ -328,7 +329,7 @@ module btb_predict
   assign lookup_even = ~fetch_addr_q[OFFSET_WIDTH];
   assign lookup_seq = next_seq_q;
   assign lookup_address = lookup_address_q;
-  assign lookup_allowed = enable & ~sweep_active & running_q & ~redirect_valid & ~buffer_valid_q[1];
+  assign lookup_allowed = enable & l2_enable & ~sweep_active & running_q & ~redirect_valid & ~buffer_valid_q[1];
   assign new_pair = ~kept_valid_q | (kept_pair_q != lookup_pair);
 
   assign serves[0] = lookup_even;
diff --git a/rtl/btb_update.sv b/rtl/btb_update.sv
index bcf1fe7..71dc050 100644
--- a/rtl/btb_update.sv
+++ b/rtl/btb_update.sv
@@ -3,8 +3,8 @@
 // Packets from completion enter a two-entry input buffer and are processed in order, one per cycle,
 // from the cycle after their acceptance. A branch packet writes the L1 through the write port and the
 // L2 at the way named by its meta, its allocation or the pseudo-LRU victim, and waits while the lookup
-// reads its bank, for eight cycles at most. The unit also keeps the enable, runs the invalidate sweep,
-// and writes a noted invalidation when it holds no packet.
+// reads its bank, for eight cycles at most. The unit also keeps the BTB and L2 lookup enables, runs the
+// invalidate sweep, and writes a noted invalidation when it holds no packet.
 module btb_update
   import btb_pkg::*;
 (
@@ -24,6 +24,7 @@ module btb_update
 
   // configuration
   output logic                        enable,
+  output logic                        l2_enable,
   output logic                        clear,
   output logic                        drop_all,
   output logic                        sweep_active,
@@ -102,7 +103,11 @@ module btb_update
   logic holds;
   logic [1:0] l1_counter;
 
+  logic sets_enable;
+  logic sets_l2_enable;
+  logic l2_resume;
   logic enable_q;
+  logic l2_enable_q;
   logic sweep_active_q;
   logic [L2_ADDRESS_WIDTH-1:0] sweep_address_q;
   logic sweep_next;
@@ -262,18 +267,33 @@ module btb_update
   end
 
   // configuration
-  assign clear = process_head & is_invalidate;
+  // The branch type field selects the setting of an enable packet; selectors 2 and 3 change nothing.
+  // Turning L2 lookups back on also invalidates everything, since updates made while they were off
+  // can leave copies of one branch in several ways of a set.
+  assign sets_enable = is_enable & (head.branch_type == SETTING_BTB);
+  assign sets_l2_enable = is_enable & (head.branch_type == SETTING_L2_LOOKUP);
+  assign l2_resume = sets_l2_enable & head.taken;
+  assign clear = process_head & (is_invalidate | l2_resume);
   assign drop_all = process_head & (is_enable | is_invalidate);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable_q <= 1'b1;
-    end else if (process_head & is_enable) begin
+    end else if (process_head & sets_enable) begin
       enable_q <= head.taken;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      l2_enable_q <= 1'b1;
+    end else if (process_head & sets_l2_enable) begin
+      l2_enable_q <= head.taken;
+    end
+  end
+
   assign enable = enable_q;
+  assign l2_enable = l2_enable_q;
 
   // invalidate sweep, also after reset
   always_ff @(posedge clk) begin
diff --git a/rtl/kalonji_btb.sv b/rtl/kalonji_btb.sv
index a3eaf0e..febb5a4 100644
--- a/rtl/kalonji_btb.sv
+++ b/rtl/kalonji_btb.sv
@@ -71,6 +71,8 @@ module kalonji_btb
 
   // configuration and update
   logic enable;
+  logic l2_enable;
+  logic queue_enable;
   logic clear;
   logic drop_all;
   logic sweep_active;
@@ -146,6 +148,7 @@ module kalonji_btb
     .rst_n           (rst_n),
     .scan_en         (scan_en),
     .enable          (enable),
+    .l2_enable       (l2_enable),
     .sweep_active    (sweep_active),
     .clear           (clear),
     .forget_pair     (drop_all),
@@ -213,12 +216,15 @@ module kalonji_btb
     .refill_body       (refill_body)
   );
 
+  // The queue matches only while L2 lookups are on.
+  assign queue_enable = enable & l2_enable;
+
   btb_hit_queue u_queue (
     .clk               (clk),
     .rst_n             (rst_n),
     .scan_en           (scan_en),
     .clear             (clear),
-    .enable            (enable),
+    .enable            (queue_enable),
     .fetch_block       (fetch_block),
     .fetch_offset      (fetch_offset),
     .hit               (queue_hit),
@@ -246,6 +252,7 @@ module kalonji_btb
     .upd_target         (upd_target),
     .upd_meta           (upd_meta),
     .enable             (enable),
+    .l2_enable          (l2_enable),
     .clear              (clear),
     .drop_all           (drop_all),
     .sweep_active       (sweep_active),
diff --git a/tb/btb_model.sv b/tb/btb_model.sv
index 793fc83..30d0573 100644
--- a/tb/btb_model.sv
+++ b/tb/btb_model.sv
@@ -87,6 +87,7 @@ module btb_model #(
 
   // State
   logic        enable;
+  logic        l2_enable;
   logic        running;
   logic [47:1] fetch_addr_q;
   logic [3:0]  next_seq;
@@ -165,6 +166,18 @@ module btb_model #(
   int count_oldest_pair = 0;
   int count_refill_held = 0;
 
+  // Enable packets by selector and value: processed, with a taken L2 hit in flight that they
+  // dropped, in the cycle of a registered redirect, in the cycle of an override, and in the cycle
+  // right after a packet that waited on a bank conflict
+  int count_enable [4][2] = '{default: '{default: 0}};
+  int count_enable_drop_hit [4][2] = '{default: '{default: 0}};
+  int count_enable_redirect [4][2] = '{default: '{default: 0}};
+  int count_enable_override [4][2] = '{default: '{default: 0}};
+  int count_enable_after_wait [4][2] = '{default: '{default: 0}};
+  int count_l2_resume = 0;
+  int count_queue_held = 0;
+  logic last_processed_waited = 1'b0;
+
   // Pairs of queue slots seen as oldest and next oldest when an insert takes the oldest
   bit          oldest_pair_seen [QUEUE_ENTRIES][QUEUE_ENTRIES] = '{default: '{default: 1'b0}};
 
@@ -233,6 +246,7 @@ module btb_model #(
   // Reset
   task automatic reset_state();
     enable = 1'b1;
+    l2_enable = 1'b1;
     running = 1'b0;
     fetch_addr_q = '0;
     next_seq = '0;
@@ -268,6 +282,7 @@ module btb_model #(
       pipe_stale[k] = 1'b0;
     end
     refilled_valid = 1'b0;
+    last_processed_waited = 1'b0;
   endtask
 
   task automatic clear_l2();
@@ -319,6 +334,42 @@ module btb_model #(
     end
   endtask
 
+  // Words of the L2 set of a block that hold its tag, for the bench
+  function automatic int l2_copies(input logic [42:0] block);
+    int copies;
+    copies = 0;
+    for (int w = 0; w < 4; w++)
+      if (l2[block[0]][w][block[8:1]][63] && l2[block[0]][w][block[8:1]][62:47] == l2_tag(block))
+        copies++;
+    return copies;
+  endfunction
+
+  // A read in the given pipeline step whose word hit with a branch predicted taken, for the bench
+  function automatic bit taken_hit_in_step(input int k);
+    for (int b = 0; b < 2; b++)
+      if (pipe[k][b].valid && pipe[k][b].hit && predicted_taken(pipe[k][b].word[42:41], pipe[k][b].word[40:39]))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // The decision of the next cycle overrides, as far as the state at the start of this cycle tells:
+  // a taken hit in pipeline step 1 on the path, no taken hit in step 2 before it, for the bench
+  function automatic bit override_due();
+    if (taken_hit_in_step(2) || pipe_stale[1])
+      return 1'b0;
+    for (int b = 0; b < 2; b++) begin
+      bank_read_t read;
+      read = pipe[1][b];
+      if (!(read.valid && read.hit && predicted_taken(read.word[42:41], read.word[40:39])))
+        continue;
+      for (int i = 0; i < record_count; i++)
+        if (record[i].seq == read.seq && record[i].block == read.block && !record[i].l1_only
+            && read.word[46:43] >= record[i].offset && {read.block[42:35], read.word[38:0]} != record[i].next)
+          return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   // One clock
   task automatic step();
     logic        sweeping;
@@ -342,6 +393,9 @@ module btb_model #(
     logic        process;
     logic        do_branch;
     logic        do_enable;
+    logic        selects_btb_enable;
+    logic        selects_l2_enable;
+    logic        do_clear;
     logic        do_invalidate;
     logic        do_preload;
     logic        holds_port;
@@ -390,7 +444,7 @@ module btb_model #(
     loop_open = running && out_count <= 1;
 
     // Lookup issue
-    issue = enable && !sweeping && loop_open && !redirect_q;
+    issue = enable && l2_enable && !sweeping && loop_open && !redirect_q;
     new_pair = !kept_pair_valid || kept_pair != fetch_pair;
     serves[0] = !fetch_block[0];
     serves[1] = 1'b1;
@@ -430,6 +484,21 @@ module btb_model #(
     do_preload = process && head.op == 2'd3;
     holds_port = do_branch || do_preload;
 
+    // The branch type field of an enable packet selects the setting; selectors 2 and 3 select none.
+    // Turning L2 lookups on also does everything that invalidate-all does.
+    selects_btb_enable = do_enable && head.btype == 2'd0;
+    selects_l2_enable = do_enable && head.btype == 2'd1;
+    do_clear = do_invalidate || (selects_l2_enable && head.taken);
+    if (do_enable) begin
+      count_enable[head.btype][head.taken]++;
+      if (redirect_q)
+        count_enable_redirect[head.btype][head.taken]++;
+      if (last_processed_waited)
+        count_enable_after_wait[head.btype][head.taken]++;
+      if (taken_hit_in_step(0) || taken_hit_in_step(1))
+        count_enable_drop_hit[head.btype][head.taken]++;
+    end
+
     // Noted invalidation
     note_write = noted_valid && upd_count == 0 && !sweeping && !read_bank[noted_bank];
 
@@ -536,7 +605,7 @@ module btb_model #(
           count_l1_hit++;
           if (refilled_valid && refilled_block == fetch_block)
             count_self_hit++;
-        end else begin
+        end else if (l2_enable) begin
           for (int q = 0; q < QUEUE_ENTRIES; q++) begin
             if (queue[q].valid && queue[q].block == fetch_block && queue[q].offset >= entry_offset) begin
               found = queue[q];
@@ -549,6 +618,11 @@ module btb_model #(
             move_entry = found;
             count_queue_hit++;
           end
+        end else begin
+          // Queue matches stop while L2 lookups are off; the entry stays
+          for (int q = 0; q < QUEUE_ENTRIES; q++)
+            if (queue[q].valid && queue[q].block == fetch_block && queue[q].offset >= entry_offset)
+              count_queue_held++;
         end
       end
       predict_packet.seq = next_seq;
@@ -831,6 +905,8 @@ module btb_model #(
     end
     if (override && out_count == 2)
       count_override_full++;
+    if (override && do_enable)
+      count_enable_override[head.btype][head.taken]++;
     if (redirect_q) begin
       out_count = 0;
     end else if (override || predict) begin
@@ -868,11 +944,15 @@ module btb_model #(
 
     // Configuration
     // The sweep is applied in one step, since no lookup, update or noted write reaches the L2 while it runs.
-    if (do_enable) begin
+    if (selects_btb_enable)
       enable = head.taken;
+    if (selects_l2_enable)
+      l2_enable = head.taken;
+    if (do_enable)
       kept_pair_valid = 1'b0;
-    end
-    if (do_invalidate) begin
+    if (do_clear && !do_invalidate)
+      count_l2_resume++;
+    if (do_clear) begin
       for (int s = 0; s < SETS; s++) begin
         l1[s][0].valid = 1'b0;
         l1[s][1].valid = 1'b0;
@@ -895,18 +975,21 @@ module btb_model #(
 
     // Update input buffer and sweep
     if (process) begin
+      last_processed_waited = wait_count != 0;
       upd_buffer[0] = upd_buffer[1];
       upd_count--;
       wait_count = 0;
-    end else if (head_present) begin
-      wait_count++;
+    end else begin
+      last_processed_waited = 1'b0;
+      if (head_present)
+        wait_count++;
     end
     if (accept) begin
       upd_buffer[upd_count] = '{op: upd_op, addr: upd_addr, taken: upd_taken, btype: upd_type,
                                 target: upd_target, meta: upd_meta};
       upd_count++;
     end
-    if (do_invalidate)
+    if (do_clear)
       sweep_left = SWEEP_CYCLES;
     else if (sweeping)
       sweep_left--;
diff --git a/tb/kalonji_btb_tb.sv b/tb/kalonji_btb_tb.sv
index d0d8975..a69f3fe 100644
--- a/tb/kalonji_btb_tb.sv
+++ b/tb/kalonji_btb_tb.sv
@@ -113,6 +113,10 @@ module kalonji_btb_tb;
   localparam int OP_INVALIDATE = 2;
   localparam int OP_PRELOAD = 3;
 
+  // Settings that the branch type field of an enable packet selects
+  localparam int SETTING_BTB = 0;
+  localparam int SETTING_L2_LOOKUP = 1;
+
   localparam int MAX_BRANCHES = 128;
   localparam int MAX_ENTRIES = 96;
   localparam int MAX_FETCHED = 32;
@@ -238,6 +242,10 @@ module kalonji_btb_tb;
   int       guarded_to = -1;
   int       last_accept_op = -1;
   int       last_accept_cycle = -1;
+  int       l2_off_from = -1;
+  int       l2_off_to = -1;
+  int       resume_guard_from = -1;
+  bit       trained_blocks [logic [42:0]];
 
   // Results
   int transfers = 0;
@@ -251,10 +259,15 @@ module kalonji_btb_tb;
   int redirects_sent = 0;
   int resets_applied = 0;
   int disabled_predictions = 0;
+  int l2_off_predictions = 0;
+  int override_transfers = 0;
   bit watch_mispredicts = 1'b0;
   logic [42:0] watched_blocks [8];
   int watched_count = 0;
   logic [42:0] override_ones [2] = '{default: '0};
+  logic [42:0] override_watch_block;
+  int          override_watch_count = 0;
+  logic [47:1] override_watch_target;
   logic [42:0] override_zeros [2] = '{default: '0};
 
   // Port samples of one directed window
@@ -320,6 +333,15 @@ module kalonji_btb_tb;
     if (guarded_from >= 0 && cycle >= guarded_from && (guarded_to < 0 || cycle <= guarded_to)
         && dut_pred_valid && dut_pred_override && dut_pred_addr[47:5] == guarded_block)
       fail("L2 override of an L1-only entry");
+    if (l2_off_from >= 0 && cycle >= l2_off_from && (l2_off_to < 0 || cycle <= l2_off_to) && dut_pred_valid) begin
+      l2_off_predictions++;
+      if (dut_pred_override)
+        fail("L2 override while L2 lookups are off");
+    end
+    if (resume_guard_from >= 0 && cycle >= resume_guard_from && dut_pred_valid && dut_pred_override
+        && !trained_blocks.exists(dut_pred_addr[47:5]))
+      fail($sformatf("override of block 0x%0h from an L2 word older than the last L2 lookup enable",
+                     {dut_pred_addr[47:5], 5'b0}));
   endtask
 
   // Program construction
@@ -478,6 +500,10 @@ module kalonji_btb_tb;
       if (check_override_delay && delay > 5)
         fail($sformatf("override %0d cycles after the prediction it replaces", delay));
       overrides_seen++;
+      if (packet.addr[47:5] == override_watch_block) begin
+        override_watch_count++;
+        override_watch_target = packet.target;
+      end
       for (int i = 0; i < index; i++)
         fetched[i].after++;
       fetched[index] = packet;
@@ -596,6 +622,7 @@ module kalonji_btb_tb;
                dut_pred_seq, {dut_pred_addr, 1'b0}, dut_pred_taken, dut_pred_offset, {dut_pred_target, 1'b0},
                dut_pred_override, dut_pred_meta);
     if (transfer && dut_pred_override) begin
+      override_transfers++;
       override_ones[dut_pred_addr[5]] |= dut_pred_addr[47:5];
       override_zeros[dut_pred_addr[5]] |= ~dut_pred_addr[47:5];
     end
@@ -650,6 +677,11 @@ module kalonji_btb_tb;
       if (dut_upd_ready) begin
         last_accept_op = int'(fifo[0].op);
         last_accept_cycle = cycle;
+        // Blocks written since the last packet that turned L2 lookups on
+        if (fifo[0].op == 2'(OP_ENABLE) && fifo[0].btype == 2'(SETTING_L2_LOOKUP) && fifo[0].taken)
+          trained_blocks.delete();
+        if (fifo[0].op == 2'(OP_BRANCH))
+          trained_blocks[fifo[0].addr[47:5]] = 1'b1;
         updates_sent++;
         for (int i = 0; i + 1 < fifo_count; i++)
           fifo[i] = fifo[i + 1];
@@ -1425,6 +1457,398 @@ module kalonji_btb_tb;
     scenario = "";
   endtask
 
+  // L2 lookup enable (release 1.2)
+
+  localparam int BESIDE_IN_FLIGHT = 0;
+  localparam int BESIDE_REDIRECT = 1;
+  localparam int BESIDE_OVERRIDE = 2;
+  localparam int BESIDE_WAIT = 3;
+
+  // Loop bounds held in variables, so that the loops stay loops when the bench is compiled
+  int enable_kinds = 8;
+  int beside_kinds = 4;
+  int ring_length = 12;
+  int hot_length = 8;
+
+  task automatic push_enable(input int selector, input logic value);
+    push_config(OP_ENABLE, 0, value, selector, 0);
+  endtask
+
+  // Until the model has processed another enable packet of this selector and value
+  task automatic wait_enable(input int selector, input logic value, input int prior);
+    while (model.count_enable[selector][value] == prior)
+      @(posedge clk);
+  endtask
+
+  task automatic set_setting(input int selector, input logic value);
+    int prior;
+    prior = model.count_enable[selector][value];
+    push_enable(selector, value);
+    wait_enable(selector, value, prior);
+  endtask
+
+  task automatic wait_sweep_end();
+    wait_cycles(2);
+    while (!dut_upd_ready)
+      @(posedge clk);
+  endtask
+
+  // Windows of the check that no override reaches fetch while L2 lookups are off. They open once the
+  // output buffer has drained after the packet and close when lookups are turned on.
+  task automatic lookups_off_from_now();
+    l2_off_from = cycle + 6;
+    l2_off_to = -1;
+  endtask
+
+  task automatic lookups_on_from_now();
+    l2_off_to = cycle;
+  endtask
+
+  // A ring of blocks in two L1 sets, written into the L2 by taken updates. Each misses in the L1, and
+  // its L2 hit overrides four cycles later, so fetch follows the overrides around the ring with a
+  // taken L2 hit in flight in most cycles.
+  function automatic logic [42:0] ring_block(input logic [42:0] first, input int i);
+    return first + 43'((i % ring_length) * 16 + (i % ring_length) % 2);
+  endfunction
+
+  task automatic write_ring(input logic [42:0] first, input int count);
+    for (int i = 0; i < count; i++)
+      push_branch(block_address(ring_block(first, i), 8), block_address(ring_block(first, i + 1), (i + 1) % 2), 9'd0);
+  endtask
+
+  // Eight L1-only blocks in eight pairs, each a jump to the next: one prediction per cycle from the
+  // L1, and a lookup that reads both banks in every cycle while L2 lookups are on
+  function automatic logic [42:0] hot_block(input logic [42:0] first, input int i);
+    return first + 43'((i % hot_length) * 34);
+  endfunction
+
+  // Writes the ring or the hot ring and runs fetch on it; on the ring, L2 lookups must override
+  task automatic start_loop(input logic [42:0] first, input bit hot);
+    int prior;
+    if (hot) begin
+      for (int i = 0; i < hot_length; i++)
+        push_config(OP_PRELOAD, block_address(hot_block(first, i), 4), 1'b1, 1, block_address(hot_block(first, i + 1), 0));
+    end else begin
+      write_ring(first, ring_length);
+    end
+    settle();
+    ready_percent = 100;
+    prior = override_transfers;
+    redirect_to(block_address(first, 0));
+    wait_cycles(40);
+    if (!hot && override_transfers - prior < 4)
+      fail($sformatf("%0d overrides in 40 cycles of the L2 ring, where L2 lookups are on", override_transfers - prior));
+  endtask
+
+  // Fetch takes a prediction in each cycle of the window while the L1 hits
+  task automatic one_per_cycle(input string name, input int length, output int count);
+    int prior;
+    prior = transfers;
+    wait_cycles(length);
+    count = transfers - prior;
+    $display("%s: %0d predictions in %0d cycles", name, count, length);
+    if (count != length)
+      fail($sformatf("%s: %0d predictions in %0d cycles", name, count, length));
+  endtask
+
+  // The start of a cycle in which the update channel is free and the model holds a taken L2 hit in
+  // pipeline step 0, or one whose decision overrides in the next cycle. An enable packet offered
+  // then is processed in the next cycle, where the first hit is still in flight and is dropped, and
+  // the other makes its decision.
+  task automatic wait_lookup_state(input bit decision);
+    do begin
+      @(posedge clk);
+      #(period_ns / 4.0);
+    end while (!((decision ? model.override_due() : model.taken_hit_in_step(0)) && dut_upd_ready && fifo_count == 0));
+  endtask
+
+  // One enable packet beside an event. A packet offered together with a redirect is processed in
+  // the cycle in which the redirect acts; behind a taken update, it waits while the update waits
+  // for its bank. Fetch then restarts at the loop, which a dropped hit leaves.
+  int conflict_count = 0;
+
+  task automatic enable_beside(input int beside, input int selector, input logic value, input logic [42:0] first);
+    int prior;
+    prior = model.count_enable[selector][value];
+    if (beside == BESIDE_IN_FLIGHT || beside == BESIDE_OVERRIDE)
+      wait_lookup_state(beside == BESIDE_OVERRIDE);
+    if (beside == BESIDE_WAIT) begin
+      push_branch(block_address(first + 43'h411 + 43'(64 * conflict_count), 3), block_address(first + 43'h600, 0), 9'd0);
+      conflict_count++;
+    end
+    push_enable(selector, value);
+    if (beside == BESIDE_REDIRECT)
+      redirect_to(block_address(first, 0));
+    wait_enable(selector, value, prior);
+    // The BTB disabled for a while, then enabled again; no prediction between comes from a table
+    if (selector == SETTING_BTB && !value) begin
+      disabled_from = cycle - 10;
+      disabled_to = -1;
+      wait_cycles(8);
+      set_setting(SETTING_BTB, 1'b1);
+      disabled_to = cycle;
+    end
+    wait_cycles(4);
+    redirect_to(block_address(first, 0));
+    wait_cycles(12);
+  endtask
+
+  task automatic expect_kinds(input string name, input int counts [4][2]);
+    for (int kind = 0; kind < enable_kinds; kind++)
+      expect_at_least($sformatf("enable packets of selector %0d, value %0d, %s", kind / 2, kind % 2, name),
+                      counts[kind / 2][kind % 2], 1);
+  endtask
+
+  // The block's prediction in the last window came from no table, and no override replaced it
+  task automatic check_no_table(input logic [42:0] block, input string when);
+    int prediction;
+    prediction = find_transfer(va(block_address(block, 0)), 1'b0, redirect_cycle + 1);
+    if (prediction < 0 || samples[prediction].taken || samples[prediction].meta != 9'd0
+        || find_transfer(va(block_address(block, 0)), 1'b1, redirect_cycle + 1) >= 0)
+      fail($sformatf("block 0x%0h predicted from a table or overridden %s", {block, 5'b0}, when));
+  endtask
+
+  // The program's L2 ring with L2 lookups off: its blocks miss in the L1 by capacity, so each update
+  // carries no L2 way and allocates another copy of its branch. Lookups on again must remove every
+  // copy before a lookup reads one; the ring is then learned again, overrides within five cycles of
+  // each L1 miss and keeps one copy of each branch, and the trained L1 ring gives one prediction per
+  // cycle, with lookups off and on.
+  task automatic l2_lookup_enable_program(input logic [42:0] l2_ring, input logic [42:0] l1_ring);
+    int start;
+    int prior;
+    int count;
+    int duplicates;
+    logic [42:0] watched;
+    logic [47:1] watched_target;
+    // The first block of the ring, as add_l2_ring builds it, and its branch's target
+    watched = l2_ring;
+    watched_target = va(block_address(l2_ring + 43'd17, 1));
+    redirect_to(block_address(l2_ring, 0));
+    wait_cycles(100);
+    set_setting(SETTING_L2_LOOKUP, 1'b0);
+    lookups_off_from_now();
+    start = cycle;
+    while (model.l2_copies(watched) < 3 && cycle < start + 1500)
+      @(posedge clk);
+    expect_at_least("copies of one branch in its L2 set after L1 misses with L2 lookups off",
+                    model.l2_copies(watched), 3);
+    redirect_to(block_address(l1_ring, 0));
+    wait_cycles(150);
+    one_per_cycle("trained L1 ring with L2 lookups off", 250, count);
+
+    // On again. Fetch holds back through the sweep, since updates of blocks fetched then would reach
+    // the L2 after it with no L2 way, and make copies of their own.
+    redirect_to(block_address(l2_ring, 0));
+    wait_cycles(20);
+    prior = model.count_enable[SETTING_L2_LOOKUP][1];
+    push_enable(SETTING_L2_LOOKUP, 1'b1);
+    wait_accept(OP_ENABLE);
+    ready_percent = 0;
+    resume_guard_from = cycle + 40;
+    wait_enable(SETTING_L2_LOOKUP, 1'b1, prior);
+    lookups_on_from_now();
+    wait_sweep_end();
+    ready_percent = 100;
+    redirect_to(block_address(l2_ring, 0));
+    override_delay_worst = 0;
+    check_override_delay = 1'b1;
+    override_watch_block = watched;
+    override_watch_count = 0;
+    overrides_before = overrides_seen;
+    notes_before = model.count_note;
+    start = cycle;
+    while ((overrides_seen - overrides_before < 40 || override_watch_count < 2) && cycle < start + 1500)
+      @(posedge clk);
+    expect_at_least("overrides after L2 lookups were turned on again", overrides_seen - overrides_before, 40);
+    expect_at_least("overrides of the branch that had copies", override_watch_count, 2);
+    duplicates = 0;
+    for (int i = 0; i < 20; i++)
+      if (model.l2_copies(l2_ring + 43'(i * 16 + i % 2)) > 1)
+        duplicates++;
+    $display("L2 ring blocks with more than one copy after L2 lookups were turned on again %0d", duplicates);
+    if (override_watch_target != watched_target || duplicates != 0 || model.count_note != notes_before)
+      fail($sformatf("after L2 lookups were turned on again: override of block 0x%0h to 0x%0h, where its branch goes to 0x%0h; %0d blocks with copies, %0d multiple hits noted",
+                     {watched, 5'b0}, {override_watch_target, 1'b0}, {watched_target, 1'b0}, duplicates,
+                     model.count_note - notes_before));
+    $display("worst override delay after L2 lookups were turned on again %0d cycles", override_delay_worst);
+    $display("FIGURE l2_redirect_cycles %0d", override_delay_worst);
+    check_override_delay = 1'b0;
+
+    redirect_to(block_address(l1_ring, 0));
+    wait_cycles(200);
+    one_per_cycle("trained L1 ring after L2 lookups were turned on again", 250, count);
+    resume_guard_from = -1;
+  endtask
+
+  // Directed windows of the L2 lookup enable, free-running. Every selector and value is sent with a
+  // taken L2 hit in flight, beside a redirect, beside an override (on the ring), and behind an update
+  // that waits for its bank (on the hot ring); lookups are turned off and on again beside each event.
+  // Then queue entries while lookups are off, settings changed at the ends of invalidate sweeps and
+  // while the BTB is disabled, and a reset with lookups off.
+  task automatic l2_lookup_enable_windows(input logic [42:0] base);
+    logic [42:0] ring;
+    logic [42:0] queued [2];
+    int          prior [4];
+    int          count;
+    ring = base + 43'h105;
+    queued[0] = base + 43'h403;
+    queued[1] = base + 43'h413;
+    auto_start = 1'b0;
+    free_run = 1'b1;
+    storm_percent = 0;
+    start_loop(ring, 1'b0);
+
+    for (int beside = 0; beside < beside_kinds; beside++) begin
+      logic [42:0] first;
+      bit          hot;
+      int          order [10];
+      int          steps;
+      hot = beside == BESIDE_WAIT;
+      first = hot ? base + 43'h800 : ring;
+      case (beside)
+        BESIDE_IN_FLIGHT: scenario = "enable packets with a taken L2 hit in flight";
+        BESIDE_REDIRECT:  scenario = "enable packets beside a redirect";
+        BESIDE_OVERRIDE:  scenario = "enable packets beside an override";
+        default:          scenario = "enable packets behind an update that waits for its bank";
+      endcase
+      if (hot) begin
+        start_loop(first, 1'b1);
+        one_per_cycle("L1 hits with L2 lookups on", 100, count);
+      end
+
+      // Selector and value of each packet, as 2 * selector + value: lookups are off when the
+      // redirect cases start, and on for the others, and each turns them on and, but for the
+      // redirect cases, off again
+      steps = 0;
+      if (beside == BESIDE_REDIRECT)
+        order[steps++] = 2 * SETTING_L2_LOOKUP;
+      for (int kind = 0; kind < enable_kinds; kind++)
+        if (kind / 2 != SETTING_L2_LOOKUP)
+          order[steps++] = kind;
+      order[steps++] = 2 * SETTING_L2_LOOKUP + 1;
+      if (beside != BESIDE_REDIRECT)
+        order[steps++] = 2 * SETTING_L2_LOOKUP;
+
+      for (int step = 0; step < steps; step++) begin
+        int kind;
+        kind = order[step];
+        // Hits inserted into the queue by stale lookups, before lookups are turned off
+        if (beside == BESIDE_OVERRIDE && kind == 2 * SETTING_L2_LOOKUP) begin
+          for (int q = 0; q < 2; q++) begin
+            push_branch(block_address(queued[q], 6), block_address(base + 43'h1000 + 43'(64 * q), 0), 9'd0);
+            evict_block(queued[q], 0);
+          end
+          settle();
+          prior[0] = model.count_insert;
+          for (int q = 0; q < 3; q++)
+            stale_lookup(q < 2 ? queued[q] : base + 43'h600);
+          wait_cycles(8);
+          expect_at_least("queue inserts of two blocks", model.count_insert - prior[0], 2);
+          redirect_to(block_address(first, 0));
+          wait_cycles(12);
+        end
+        enable_beside(beside, kind / 2, kind[0], first);
+        if (kind == 2 * SETTING_L2_LOOKUP + 1) begin
+          lookups_on_from_now();
+          wait_sweep_end();
+          start_loop(first, hot);
+        end else if (kind == 2 * SETTING_L2_LOOKUP) begin
+          lookups_off_from_now();
+        end
+        if (hot && kind / 2 == SETTING_L2_LOOKUP)
+          one_per_cycle(kind[0] ? "L1 hits after L2 lookups were turned on again" : "L1 hits with L2 lookups off", 100, count);
+      end
+
+      // The queued hits must not match while lookups are off, also after the BTB is disabled and
+      // enabled again; turning lookups on removes them
+      if (beside == BESIDE_OVERRIDE) begin
+        scenario = "queue entries while L2 lookups are off";
+        prior[1] = model.count_queue_held;
+        for (int q = 0; q < 3; q++) begin
+          if (q == 1) begin
+            set_setting(SETTING_BTB, 1'b0);
+            set_setting(SETTING_BTB, 1'b1);
+          end
+          if (q == 2) begin
+            set_setting(SETTING_L2_LOOKUP, 1'b1);
+            lookups_on_from_now();
+            wait_sweep_end();
+          end
+          fetch_window(block_address(queued[q % 2], 0), 10);
+          check_no_table(queued[q % 2], q < 2 ? "from the queue while L2 lookups are off" : "after L2 lookups were turned on again");
+        end
+        expect_at_least("fetches of a queued block while L2 lookups are off", model.count_queue_held - prior[1], 2);
+      end
+    end
+    expect_kinds("with a taken L2 hit in flight", model.count_enable_drop_hit);
+    expect_kinds("beside a redirect", model.count_enable_redirect);
+    expect_kinds("beside an override", model.count_enable_override);
+    expect_kinds("behind an update that waited for its bank", model.count_enable_after_wait);
+
+    // Packets queued behind an invalidate-all, each processed in the first cycle after the sweep
+    // before it: lookups on, which starts another sweep, then off, the BTB disabled, lookups on
+    // while it is disabled, and the BTB enabled again
+    scenario = "settings changed at the ends of invalidate sweeps";
+    redirect_to(block_address(ring, 0));
+    prior[0] = model.count_enable[SETTING_L2_LOOKUP][0];
+    prior[1] = model.count_enable[SETTING_L2_LOOKUP][1];
+    prior[2] = model.count_enable[SETTING_BTB][0];
+    prior[3] = model.count_enable[SETTING_BTB][1];
+    push_config(OP_INVALIDATE, 0, 1'b0, 0, 0);
+    for (int k = 0; k < 5; k++)
+      push_enable(k == 2 || k == 4 ? SETTING_BTB : SETTING_L2_LOOKUP, k != 1 && k != 2);
+    wait_enable(SETTING_L2_LOOKUP, 1'b1, prior[1]);
+    lookups_on_from_now();
+    wait_enable(SETTING_L2_LOOKUP, 1'b0, prior[0]);
+    lookups_off_from_now();
+    wait_enable(SETTING_BTB, 1'b0, prior[2]);
+    disabled_from = cycle + 6;
+    disabled_to = -1;
+    wait_enable(SETTING_L2_LOOKUP, 1'b1, prior[1] + 1);
+    lookups_on_from_now();
+    wait_enable(SETTING_BTB, 1'b1, prior[3]);
+    disabled_to = cycle;
+    start_loop(ring, 1'b0);
+
+    // Reset while L2 lookups are off, with updates in flight; the redirect of the first cycle after
+    // reset and the first word of the ring, offered in that cycle, are taken, and the ring overrides
+    // again after the sweep
+    scenario = "reset with L2 lookups off";
+    set_setting(SETTING_L2_LOOKUP, 1'b0);
+    lookups_off_from_now();
+    write_ring(ring, 4);
+    wait_cycles(3);
+    l2_off_to = cycle;
+    program_start = va(block_address(ring, 0));
+    auto_start = 1'b1;
+    apply_reset(2);
+    push_branch(block_address(ring, 8), block_address(ring_block(ring, 1), 1), 9'd0);
+    wait_cycles(2);
+    auto_start = 1'b0;
+    if (!started || redirect_cycle != cycle - 1)
+      fail("no redirect in the first cycle after reset");
+    wait_sweep_end();
+    start_loop(ring, 1'b0);
+    scenario = "";
+  endtask
+
+  // The cases of the L2 lookup enable run in processes of their own, which +test=config starts and
+  // waits for; this keeps each compiled process of the bench small
+  bit l2_program_run = 1'b0;
+  bit l2_windows_run = 1'b0;
+
+  initial begin
+    wait (l2_program_run);
+    l2_lookup_enable_program(region + 43'h105, region + 43'h300);
+    l2_program_run = 1'b0;
+  end
+
+  initial begin
+    wait (l2_windows_run);
+    l2_lookup_enable_windows(region + 43'hA000);
+    l2_windows_run = 1'b0;
+  end
+
   // Tests
 
   task automatic test_workload();
@@ -1549,11 +1973,20 @@ module kalonji_btb_tb;
     expect_at_least("invalidate-all sweeps", model.count_sweep_start, 2);
     expect_at_least("overrides after the last sweep", model.count_override, 40);
 
+    l2_program_run = 1'b1;
+    wait (!l2_program_run);
+
     invalidate_each_set(region + 43'h6000);
 
     overrides_before = model.count_override;
     sweep_with_waiting_packet(region + 43'h8000);
     expect_at_least("overrides after sweeps with a waiting packet", model.count_override - overrides_before, 480);
+
+    l2_windows_run = 1'b1;
+    wait (!l2_windows_run);
+    report_model();
+    expect_at_least("predictions checked while L2 lookups were off", l2_off_predictions, 500);
+    expect_at_least("L2 lookup enables, each with an invalidate sweep", model.count_l2_resume, 8);
   endtask
 
   task automatic test_redirect();
@@ -1598,13 +2031,24 @@ module kalonji_btb_tb;
     program_start = entries[0];
     ready_percent = 80;
     for (int i = 0; i < 5; i++) begin
-      wait_cycles(300 + 50 * i);
+      // L2 lookups off in mid-traffic before every other reset, which must turn them on again
+      if (i % 2 == 0) begin
+        int prior;
+        wait_cycles(100);
+        prior = model.count_enable[SETTING_L2_LOOKUP][0];
+        push_enable(SETTING_L2_LOOKUP, 1'b0);
+        while (model.count_enable[SETTING_L2_LOOKUP][0] == prior && high_cycles < 290 + 50 * i)
+          @(posedge clk);
+      end
+      while (high_cycles < 300 + 50 * i)
+        @(posedge clk);
       apply_reset(1 + i % 3);
       push_update($urandom_range(branch_count - 1, 0), 1'b1, 9'd0);
     end
     wait_cycles(500);
     report_model();
     expect_at_least("resets", resets_applied, 9);
+    expect_at_least("resets with L2 lookups off", model.count_enable[SETTING_L2_LOOKUP][0], 3);
 
     reset_full_l1(region + 43'h1000);
     reset_each_set(region + 43'h1100);
@@ -1856,8 +2300,8 @@ module kalonji_btb_tb;
       wait_cycles($urandom_range(500, 200));
       choice = $urandom_range(10, 0);
       case (choice)
-        0: push_config(OP_ENABLE, 0, 1'($urandom), 0, 0);
-        1: push_config(OP_ENABLE, 0, 1'b1, 0, 0);
+        0: push_config(OP_ENABLE, 0, 1'($urandom), $urandom_range(3, 0), 0);
+        1: push_config(OP_ENABLE, 0, 1'b1, $urandom_range(1, 0), 0);
         2: push_config(OP_INVALIDATE, 0, 1'b0, 0, 0);
         3: apply_reset($urandom_range(3, 1));
         4: begin
@@ -1877,6 +2321,7 @@ module kalonji_btb_tb;
         end
         6: storm_percent = $urandom_range(40, 0);
         7: duplicate_updates = !duplicate_updates;
+        8: push_config(OP_ENABLE, 0, 1'($urandom), $urandom_range(3, 0), 0);
         default: begin
           int index;
           index = $urandom_range(branch_count - 1, 0);
@@ -1884,10 +2329,27 @@ module kalonji_btb_tb;
         end
       endcase
     end
-    push_config(OP_ENABLE, 0, 1'b1, 0, 0);
-    wait_cycles(400);
+
+    // Every selector and value that the mix has not yet had processed, from a random start
+    begin
+      int first;
+      first = $urandom_range(7, 0);
+      for (int k = 0; k < enable_kinds; k++) begin
+        int kind;
+        kind = (first + k) % enable_kinds;
+        if (model.count_enable[kind / 2][kind % 2] == 0) begin
+          push_config(OP_ENABLE, 0, kind[0], kind / 2, 0);
+          wait_fifo_empty();
+          wait_cycles($urandom_range(150, 50));
+        end
+      end
+    end
+    push_config(OP_ENABLE, 0, 1'b1, SETTING_BTB, 0);
+    push_config(OP_ENABLE, 0, 1'b1, SETTING_L2_LOOKUP, 0);
+    wait_cycles(500);
     report_model();
     expect_at_least("transfers", transfers, 2500);
+    expect_kinds("processed", model.count_enable);
   endtask
 
   // Run
@@ -1922,7 +2384,7 @@ module kalonji_btb_tb;
       "workload":      max_cycles = 4000;
       "l2_override":   max_cycles = 6500;
       "bank_conflict": max_cycles = 6000;
-      "config":        max_cycles = 20000;
+      "config":        max_cycles = 32000;
       "redirect":      max_cycles = 4000;
       "backpressure":  max_cycles = 4000;
       "reset":         max_cycles = 6500;
