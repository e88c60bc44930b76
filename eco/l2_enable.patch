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
