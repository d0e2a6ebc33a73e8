--- a/rtl/odp_csr.sv
+++ b/rtl/odp_csr.sv
@@ -27,6 +27,7 @@
   input  logic                     prefetch_none,
   input  logic [COUNTERS-1:0]      events,
   output logic                     prefetch_enable,
+  output logic                     replay_hold,
   output logic [THRESHOLD_W-1:0]   threshold
 );
 
@@ -183,11 +184,13 @@
     if (!core_reset_n) begin
       prefetch_enable <= 1'b1;
       count_enable    <= 1'b1;
+      replay_hold     <= 1'b0;
       threshold       <= THRESHOLD_W'(THRESHOLD_DEFAULT);
     end else begin
       if (control_write) begin
         prefetch_enable <= access_wdata[CONTROL_PREFETCH_ENABLE];
         count_enable    <= access_wdata[CONTROL_COUNT_ENABLE];
+        replay_hold     <= access_wdata[CONTROL_REPLAY_HOLD];
       end
       if (threshold_write) begin
         threshold <= access_wdata[THRESHOLD_W-1:0];
@@ -268,6 +271,7 @@
       CSR_CONTROL: begin
         setting_value[CONTROL_PREFETCH_ENABLE] = prefetch_enable;
         setting_value[CONTROL_COUNT_ENABLE]    = count_enable;
+        setting_value[CONTROL_REPLAY_HOLD]     = replay_hold;
       end
       CSR_THRESHOLD: begin
         setting_value[THRESHOLD_W-1:0] = threshold;
--- a/rtl/odp_replay.sv
+++ b/rtl/odp_replay.sv
@@ -9,6 +9,8 @@
   input  logic                     gated_clk,
   input  logic                     reset_n,
   input  logic                     ports_open,
+  // CONTROL.replay_hold, from the register unit
+  input  logic                     replay_hold,
 
   // PRI page request port
   output logic                     pri_req_valid,
@@ -458,8 +460,19 @@
     end
   end
 
+  // CONTROL.replay_hold is carried here by one register on the ungated
+  // clock, which runs whether or not this unit's clock does, and stops every
+  // read from the cycle after it is loaded. It has no reset of its own: the
+  // core reset clears the CONTROL register, and this register follows at the
+  // next edge. The hold enters beside the FIFO room term, off the pick.
+  logic hold_issue;
+
+  always_ff @(posedge clk) begin
+    hold_issue <= replay_hold;
+  end
+
   logic start_read;
-  assign start_read = pick_valid & fifo_room;
+  assign start_read = pick_valid & fifo_room & ~hold_issue;
 
   always_comb begin
     pair_read = '0;
--- a/rtl/sneffels_odp.sv
+++ b/rtl/sneffels_odp.sv
@@ -323,6 +323,7 @@
 
   // Settings and events
   logic                     prefetch_enable;
+  logic                     replay_hold;
   logic                     prefetch_none;
   logic [THRESHOLD_W-1:0]   threshold;
   logic                     event_hit;
@@ -696,6 +697,7 @@
     .gated_clk            (replay_clk),
     .reset_n              (core_reset_n),
     .ports_open           (ports_open),
+    .replay_hold          (replay_hold),
     .pri_req_valid        (page_request_valid),
     .pri_req_ready        (pri_req_ready),
     .pri_req_index        (pri_req_index),
@@ -793,6 +795,7 @@
     .prefetch_none   (prefetch_none),
     .events          (events),
     .prefetch_enable (prefetch_enable),
+    .replay_hold     (replay_hold),
     .threshold       (threshold)
   );
 
--- a/rtl/sneffels_odp_pkg.sv
+++ b/rtl/sneffels_odp_pkg.sv
@@ -197,6 +197,7 @@
   // CONTROL fields
   localparam int CONTROL_PREFETCH_ENABLE = 0;   // reset 1
   localparam int CONTROL_COUNT_ENABLE    = 1;   // reset 1
+  localparam int CONTROL_REPLAY_HOLD     = 2;   // reset 0, E1
 
   // THRESHOLD: bits [2:0], reset 2; 0 disables prefetch
   localparam int THRESHOLD_W       = 3;
