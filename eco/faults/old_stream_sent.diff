Deliberate test bug, applied to the patched copy after the ECO's patches: rdi_lp_valid is gated with link_active alone, so a beat of the old stream still goes out after an excursion of the RDI state from Active of two cycles.

--- a/rtl/tx_egress.sv
+++ b/rtl/tx_egress.sv
@@ -30,7 +30,7 @@
     if (!rst_n) begin
       rdi_lp_valid <= 1'b0;
     end else begin
-      rdi_lp_valid <= in_valid & link_active & rdi_active;
+      rdi_lp_valid <= in_valid & link_active;
     end
   end
 
