Deliberate test bug, applied to the patched copy after the ECO's patches: the sideband manager leaves reset without a link down, so a partner that had resolved keeps waiting for parameters.

diff --git a/rtl/sb_link_mgr.sv b/rtl/sb_link_mgr.sv
index 18f430d..52a9c41 100644
--- a/rtl/sb_link_mgr.sv
+++ b/rtl/sb_link_mgr.sv
@@ -348,7 +348,7 @@ module sb_link_mgr
       pending_caps   <= 1'b0;
       pending_params <= 1'b0;
     end else begin
-      if (request_down || reset_left) begin
+      if (request_down) begin
         pending_down <= 1'b1;
       end else if (send_down) begin
         pending_down <= 1'b0;
