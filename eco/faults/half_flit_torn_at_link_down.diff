Deliberate test bug, applied to the patched copy after the ECO's patches: the receive output registers drop a 256-byte half 1 at link down although its half 0 has just left.

diff --git a/rtl/rx_egress.sv b/rtl/rx_egress.sv
index a06f813..27a69c3 100644
--- a/rtl/rx_egress.sv
+++ b/rtl/rx_egress.sv
@@ -51,7 +51,7 @@ module rx_egress (
   assign last_half = mode256 && in_valid && in_slot == 2'b10;
 
   always_ff @(posedge clk) begin
-    if (!rst_n || (!link_up && !last_half)) begin
+    if (!rst_n || !link_up) begin
       fdi_pl_valid <= 1'b0;
       fdi_pl_slot <= '0;
     end else begin
