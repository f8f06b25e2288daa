diff --git a/rtl/rfc_bist_sequencer.sv b/rtl/rfc_bist_sequencer.sv
index ad4a9fe..de4c042 100644
--- a/rtl/rfc_bist_sequencer.sv
+++ b/rtl/rfc_bist_sequencer.sv
@@ -43,6 +43,14 @@ module rfc_bist_sequencer
   localparam logic [3:0] SETUP_TIME   = 4'd7;
   localparam logic [3:0] DRAIN_TIME   = 4'd15;
 
+  // The idle check sees the pixel port two registers late: a first beat
+  // taken in the request's first cycle, before the registered ready falls
+  // at the block boundary, reaches the capture register and then the idle
+  // flag. A start therefore waits until the request has been seen in each of
+  // CLOSE_CYCLES cycles in a row, the input closed and the idle flag two
+  // cycles behind it with two cycles spare.
+  localparam int         CLOSE_CYCLES = 4;
+
   bist_state_t                state_q;
   logic [3:0]                 wait_q;
   logic [2:0]                 element_q;
@@ -52,6 +60,7 @@ module rfc_bist_sequencer
   logic                       busy_q;
   logic                       done_q;
   logic [2*NUM_SLICES-1:0]    fail_q;
+  logic [CLOSE_CYCLES-1:0]    closed_q;
 
   logic                       request_seen;
   logic                       start;
@@ -85,7 +94,10 @@ module rfc_bist_sequencer
   // Control
   // ==========================================================================
 
-  assign start  = rst_n & (state_q == IDLE) & request_seen & ~done_q & datapath_idle;
+  // closed_q[k] is 1 when the request was seen in each of the k + 1 cycles
+  // before this one
+  assign start  = rst_n & (state_q == IDLE) & request_seen & ~done_q & datapath_idle &
+                  closed_q[CLOSE_CYCLES-1];
   assign finish = rst_n & (state_q == DRAIN) & (wait_q == 4'd0);
 
   always_ff @(posedge clk) begin
@@ -97,8 +109,10 @@ module rfc_bist_sequencer
       addr_q         <= 8'd0;
       input_closed_q <= 1'b0;
       busy_q         <= 1'b0;
+      closed_q       <= '0;
     end else begin
-      busy_q <= request_seen & ~done_q;
+      busy_q   <= request_seen & ~done_q;
+      closed_q <= request_seen ? {closed_q[CLOSE_CYCLES-2:0], 1'b1} : '0;
 
       case (state_q)
         IDLE: begin
