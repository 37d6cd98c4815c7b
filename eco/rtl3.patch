--- a/rtl/d2d_adapter.sv
+++ b/rtl/d2d_adapter.sv
@@ -84,6 +84,7 @@ module d2d_adapter (
   // CONTROL SIGNALS
   logic        link_up;
   logic        link_active;
+  logic        rdi_active;
   logic        rx_open;
   logic        retrain;
   logic        fmt256;
@@ -116,6 +117,7 @@ module d2d_adapter (
     .scan_en        (scan_en),
     .link_up        (link_up),
     .link_active    (link_active),
+    .rdi_active     (rdi_active),
     .retrain        (retrain),
     .fmt256         (fmt256),
     .retry_en       (retry_en),
@@ -244,6 +246,7 @@ module d2d_adapter (
     .link_error         (link_error),
     .link_up            (link_up),
     .link_active        (link_active),
+    .rdi_active         (rdi_active),
     .rx_open            (rx_open),
     .retrain            (retrain),
     .fmt256             (fmt256),
--- a/rtl/link_ctrl.sv
+++ b/rtl/link_ctrl.sv
@@ -31,6 +31,7 @@ module link_ctrl
   input  logic       link_error,
   output logic       link_up,
   output logic       link_active,
+  output logic       rdi_active,          // rdi_pl_state_sts at the pin reads Active
   output logic       rx_open,             // link up without error; the receiver adds the RDI state of each beat
   output logic       retrain,
   output logic       fmt256,
@@ -72,6 +73,8 @@ module link_ctrl
     end
   end
 
+  assign rdi_active = rdi_state == STATE_ACTIVE;
+
   // FRESH LINK-UP
   // The parameter bus is cleared while the link domain is recovering from its
   // own reset or the sideband is in reset, so no link-up from before either
--- a/rtl/tx_egress.sv
+++ b/rtl/tx_egress.sv
@@ -4,6 +4,7 @@ module tx_egress (
   input  logic          rst_n,
   input  logic          scan_en,
   input  logic          link_active,
+  input  logic          rdi_active,      // RDI state at the pin, registered
   input  logic          in_valid,
   input  logic [1023:0] in_data,
   output logic [1023:0] rdi_lp_data,
@@ -23,11 +24,13 @@ module tx_egress (
     rdi_lp_data <= in_data;
   end
 
+  // link_active lags the pin one cycle more than the registered RDI state. Without the state,
+  // the beat launched in that cycle would reach the PHY after an excursion of two cycles.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rdi_lp_valid <= 1'b0;
     end else begin
-      rdi_lp_valid <= in_valid & link_active;
+      rdi_lp_valid <= in_valid & link_active & rdi_active;
     end
   end
 
--- a/rtl/tx_path.sv
+++ b/rtl/tx_path.sv
@@ -5,6 +5,7 @@ module tx_path (
   input  logic          scan_en,
   input  logic          link_up,
   input  logic          link_active,
+  input  logic          rdi_active,
   input  logic          retrain,
   input  logic          fmt256,
   input  logic          retry_en,
@@ -294,6 +295,7 @@ module tx_path (
     .rst_n        (rst_n),
     .scan_en      (scan_en),
     .link_active  (link_active),
+    .rdi_active   (rdi_active),
     .in_valid     (egress_valid),
     .in_data      (egress_data),
     .rdi_lp_data  (rdi_lp_data),
