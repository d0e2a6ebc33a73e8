diff -ru a/rtl/odp_csr.sv b/rtl/odp_csr.sv
--- a/rtl/odp_csr.sv
+++ b/rtl/odp_csr.sv
@@ -24,6 +24,7 @@
   output logic [CSR_DATA_W-1:0]    csr_rdata,
   input  logic                     init_done,
   input  logic                     queue_full,
+  input  logic                     prefetch_none,
   input  logic [COUNTERS-1:0]      events,
   output logic                     prefetch_enable,
   output logic [THRESHOLD_W-1:0]   threshold
@@ -272,8 +273,9 @@
         setting_value[THRESHOLD_W-1:0] = threshold;
       end
       CSR_STATUS: begin
-        setting_value[STATUS_INIT_DONE]  = init_done;
-        setting_value[STATUS_QUEUE_FULL] = queue_full;
+        setting_value[STATUS_INIT_DONE]     = init_done;
+        setting_value[STATUS_QUEUE_FULL]    = queue_full;
+        setting_value[STATUS_PREFETCH_IDLE] = ~prefetch_enable & prefetch_none;
       end
       default: ;
     endcase
diff -ru a/rtl/odp_stream.sv b/rtl/odp_stream.sv
--- a/rtl/odp_stream.sv
+++ b/rtl/odp_stream.sv
@@ -328,8 +328,8 @@
       push_one <= 1'b0;
       push_two <= 1'b0;
     end else begin
-      push_one <= offer_valid & offer_from & ~outside_one;
-      push_two <= offer_valid & ~outside_two;
+      push_one <= prefetch_enable & offer_valid & offer_from & ~outside_one;
+      push_two <= prefetch_enable & offer_valid & ~outside_two;
     end
   end
 
@@ -374,7 +374,11 @@
       queue_count <= '0;
     end else begin
       queue_head  <= stay_head + drop_count;
-      queue_count <= (total_count > 4'(CANDIDATES)) ? 3'(CANDIDATES) : total_count[2:0];
+      if (!prefetch_enable) begin
+        queue_count <= '0;
+      end else begin
+        queue_count <= (total_count > 4'(CANDIDATES)) ? 3'(CANDIDATES) : total_count[2:0];
+      end
     end
   end
 
diff -ru a/rtl/odp_tracker.sv b/rtl/odp_tracker.sv
--- a/rtl/odp_tracker.sv
+++ b/rtl/odp_tracker.sv
@@ -98,6 +98,8 @@
   input  logic [PAGE_W-1:0]        candidate_page,
   output logic                     candidate_taken,
   input  logic                     prefetch_room,
+  input  logic                     prefetch_enable,
+  output logic                     prefetch_none,
   input  logic                     walk_hold,
 
   // Admission
@@ -237,11 +239,16 @@
   logic             cmp_compare;
 
   logic             prefetch_stage_valid;
+  logic             prefetch_stage_live;
   logic [PASID_W-1:0] prefetch_stage_pasid;
   logic [PAGE_W-1:0]  prefetch_stage_page;
 
   assign cmp_compare = cmp_lookup | cmp_kind[KIND_INV];
 
+  // While prefetching is off, a candidate at stage C is not seen by any of
+  // its readers but the clock enable, which must still let the register clear.
+  assign prefetch_stage_live = prefetch_stage_valid & prefetch_enable;
+
   logic [DEPTH-1:0] sel_match_raw;
 
   always_ff @(posedge gated_clk) begin
@@ -249,7 +256,7 @@
       sel_match_raw[e] <= matchable[e] & (entry_pasid[e] == cmp_pasid) & (entry_page[e] == cmp_page);
     end
     cmp_same_as_sel      <= (sel_pasid == cmp_pasid) & (sel_page == cmp_page);
-    cmp_same_as_prefetch <= prefetch_stage_valid & (prefetch_stage_pasid == cmp_pasid) &
+    cmp_same_as_prefetch <= prefetch_stage_live & (prefetch_stage_pasid == cmp_pasid) &
                             (prefetch_stage_page == cmp_page);
   end
 
@@ -825,7 +832,8 @@
       event_protocol_error <= 1'b0;
     end else begin
       stage_valid          <= completion_ok;
-      prefetch_stage_valid <= search & ~(|(broadcast_match & ~entry_free)) & ~prefetch_ahead &
+      prefetch_stage_valid <= prefetch_enable & search & ~(|(broadcast_match & ~entry_free)) &
+                              ~prefetch_ahead &
                               ~(sel_lookup && (sel_pasid == candidate_pasid) && (sel_page == candidate_page));
       event_protocol_error <= completion & ~completion_ok;
     end
@@ -845,7 +853,7 @@
 
   // Prefetch allocation at stage C, only from the surplus above the demand
   // reservation and within half the tracker.
-  assign prefetch_allocate = prefetch_stage_valid & prefetch_room &
+  assign prefetch_allocate = prefetch_stage_live & prefetch_room &
                              (prefetch_used < 7'(DEPTH / 2)) & low_free_any &
                              (low_free != high_free) &
                              ~(sel_lookup && (sel_pasid == prefetch_stage_pasid) &&
@@ -866,6 +874,8 @@
   assign probe_free     = probe_at_sel & (probe_stale ? ~probe_keeps : ~probe_listed);
   assign prefetch_clear = (attach | wake_attach) & (|(entry_prefetch & match_vector));
 
+  assign prefetch_none = (prefetch_used == '0);
+
   always_ff @(posedge gated_clk) begin
     if (!reset_n) begin
       free_total    <= 7'(DEPTH);
@@ -998,7 +1008,7 @@
   always_ff @(posedge gated_clk) begin
     last_sel_entry      <= low_free;
     last_prefetch_entry <= high_free;
-    if (prefetch_stage_valid && low_free_any) begin
+    if (prefetch_stage_live && low_free_any) begin
       entry_pasid[high_free] <= prefetch_stage_pasid;
       entry_page[high_free]  <= prefetch_stage_page;
       entry_write[high_free] <= 1'b0;
diff -ru a/rtl/sneffels_odp.sv b/rtl/sneffels_odp.sv
--- a/rtl/sneffels_odp.sv
+++ b/rtl/sneffels_odp.sv
@@ -323,6 +323,7 @@
 
   // Settings and events
   logic                     prefetch_enable;
+  logic                     prefetch_none;
   logic [THRESHOLD_W-1:0]   threshold;
   logic                     event_hit;
   logic                     event_error;
@@ -617,6 +618,8 @@
     .candidate_page       (candidate_page),
     .candidate_taken      (candidate_taken),
     .prefetch_room        (prefetch_room),
+    .prefetch_enable      (prefetch_enable),
+    .prefetch_none        (prefetch_none),
     .walk_hold            (walk_hold),
     .tracker_free         (tracker_free),
     .waiter_free          (waiter_free),
@@ -787,6 +790,7 @@
     .csr_rdata       (csr_rdata),
     .init_done       (init_done),
     .queue_full      (queue_full),
+    .prefetch_none   (prefetch_none),
     .events          (events),
     .prefetch_enable (prefetch_enable),
     .threshold       (threshold)
diff -ru a/rtl/sneffels_odp_pkg.sv b/rtl/sneffels_odp_pkg.sv
--- a/rtl/sneffels_odp_pkg.sv
+++ b/rtl/sneffels_odp_pkg.sv
@@ -203,8 +203,9 @@
   localparam int THRESHOLD_DEFAULT = 2;
 
   // STATUS fields
-  localparam int STATUS_INIT_DONE  = 0;
-  localparam int STATUS_QUEUE_FULL = 1;   // some queue has under two free credits
+  localparam int STATUS_INIT_DONE     = 0;
+  localparam int STATUS_QUEUE_FULL    = 1;   // some queue has under two free credits
+  localparam int STATUS_PREFETCH_IDLE = 2;   // enable 0 and no prefetch entry open
 
   // ID reads {ID_CODE, TRACKER_DEPTH[7:0], 8'h00}
   localparam logic [15:0] ID_CODE = 16'h0D9A;
