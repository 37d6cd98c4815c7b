Deliberate test bug, applied to the patched copy after the ECO's patches: two sequence gaps in one 68-byte beat add one to PROTO_ERRORS.

diff --git a/rtl/retry_rx.sv b/rtl/retry_rx.sv
index 6f167cc..fa5037c 100644
--- a/rtl/retry_rx.sv
+++ b/rtl/retry_rx.sv
@@ -294,7 +294,7 @@ module retry_rx
       rx_ack_num <= has_ack_b ? field_b : field_a;
       rx_nak_req <= (new_nak_a && !accept_b) || new_nak_b || half0_nak;
       rx_gap_event <= gap_a || gap_b;
-      rx_second_gap <= gap_a && gap_b;
+      rx_second_gap <= 1'b0;
       rx_crc_errors <= 2'(failed_a) + 2'(in_valid[1] && !in_crc_ok[1]);
     end
   end
