diff --git a/rtl/manacor_rfc.sv b/rtl/manacor_rfc.sv
index 8d6e3e3..51d8c39 100644
--- a/rtl/manacor_rfc.sv
+++ b/rtl/manacor_rfc.sv
@@ -508,6 +508,7 @@ module manacor_rfc
   rfc_axi_regs u_axi_regs (
     .aclk                (aclk),
     .rst_n               (axi_rst_n),
+    .aresetn             (aresetn),
     .axi_awaddr          (axi_awaddr),
     .axi_awvalid         (axi_awvalid),
     .axi_awready         (axi_awready),
diff --git a/rtl/rfc_axi_regs.sv b/rtl/rfc_axi_regs.sv
index 14b3608..82ad5c0 100644
--- a/rtl/rfc_axi_regs.sv
+++ b/rtl/rfc_axi_regs.sv
@@ -7,6 +7,7 @@ module rfc_axi_regs
 (
   input  logic                        aclk,
   input  logic                        rst_n,
+  input  logic                        aresetn,
 
   // Write channels
   input  logic [11:0]                 axi_awaddr,
@@ -77,6 +78,11 @@ module rfc_axi_regs
   logic [NUM_CANDIDATES-1:1]   cand_upper_q;
   logic                        clear_q;
 
+  logic [11:0]                 aw_word;
+  logic [11:0]                 ar_word;
+  logic                        bvalid;
+  logic                        rvalid;
+
   logic                        aw_accept;
   logic                        w_accept;
   logic                        b_accept;
@@ -97,15 +103,24 @@ module rfc_axi_regs
   // Handshakes
   assign axi_awready = awready_q & rst_n;
   assign axi_wready  = wready_q & rst_n;
-  assign axi_bvalid  = bvalid_q & rst_n;
+  assign bvalid      = bvalid_q & rst_n;
   assign axi_arready = arready_q & rst_n;
-  assign axi_rvalid  = rvalid_q & rst_n;
+  assign rvalid      = rvalid_q & rst_n;
+
+  // rst_n reaches the slave three aclk edges after aresetn falls, so the two
+  // valids also fall with aresetn itself. Their release stays synchronized.
+  assign axi_bvalid  = bvalid & aresetn;
+  assign axi_rvalid  = rvalid & aresetn;
 
   assign aw_accept   = axi_awvalid & axi_awready;
   assign w_accept    = axi_wvalid & axi_wready;
-  assign b_accept    = axi_bvalid & axi_bready;
+  assign b_accept    = bvalid & axi_bready;
   assign ar_accept   = axi_arvalid & axi_arready;
-  assign r_accept    = axi_rvalid & axi_rready;
+  assign r_accept    = rvalid & axi_rready;
+
+  // Bits 1:0 of an address are ignored
+  assign aw_word     = {aw_addr_q[11:2], 2'b00};
+  assign ar_word     = {axi_araddr[11:2], 2'b00};
 
   // ==========================================================================
   // Write
@@ -117,7 +132,7 @@ module rfc_axi_regs
   assign write_fire   = aw_full_q & w_full_q & ~bvalid_q;
 
   always_comb begin
-    case (aw_addr_q)
+    case (aw_word)
       ADDR_ID,
       ADDR_CTRL,
       ADDR_STATUS,
@@ -128,7 +143,7 @@ module rfc_axi_regs
     endcase
   end
 
-  assign write_ctrl = write_fire & (aw_addr_q == ADDR_CTRL);
+  assign write_ctrl = write_fire & (aw_word == ADDR_CTRL);
 
   always_ff @(posedge aclk) begin
     if (aw_accept) begin
@@ -183,7 +198,7 @@ module rfc_axi_regs
 
   always_comb begin
     read_mapped = 1'b1;
-    case (axi_araddr)
+    case (ar_word)
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_CTRL:       read_value = ctrl_value;
       ADDR_STATUS:     read_value = status_value;
diff --git a/rtl/rfc_tap.sv b/rtl/rfc_tap.sv
index 8f7a6a3..606124c 100644
--- a/rtl/rfc_tap.sv
+++ b/rtl/rfc_tap.sv
@@ -198,7 +198,13 @@ module rfc_tap
     end else begin
       done_seen_q <= done_synced;
 
-      if (start) begin
+      // Test-Logic-Reset drops a request and its held result, as trst_n does,
+      // from the tck edge that enters it, which only Select-IR-Scan takes
+      if (state_q == TEST_LOGIC_RESET || (state_q == SELECT_IR_SCAN && tms)) begin
+        request_q     <= 1'b0;
+        status_done_q <= 1'b0;
+        status_fail_q <= '0;
+      end else if (start) begin
         request_q     <= 1'b1;
         status_done_q <= 1'b0;
         status_fail_q <= '0;
