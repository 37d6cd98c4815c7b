Deliberate test bug, applied to the patched copy after the ECO's patches: the copy is built without the RTL part of ECO 1.1, as release 1.0 stands.

diff --git a/rtl/retry_rx.sv b/rtl/retry_rx.sv
index 6f167cc..11ac634 100644
--- a/rtl/retry_rx.sv
+++ b/rtl/retry_rx.sv
@@ -112,7 +112,6 @@ module retry_rx
   logic       usable_a;
   logic [7:0] seq_a;
   logic       deliver_a;
-  logic       failed_a;    // the flit's first half to fail its CRC
   logic       gap_a;
   logic       error_a;
   logic       used_a;
@@ -150,24 +149,6 @@ module retry_rx
   assign gap_a = used_a && !hit_a && !behind_a;
   assign error_a = retry && ((valid_a && !good_a) || gap_a);
 
-  // A 256-byte flit takes its CRC error on the first half that fails. Half 0
-  // is judged on arrival, because a restart of the stream can drop its half 1.
-  // When half 1 of such a flit arrives, error_a repeats the error without a
-  // second count or Nak.
-  logic half0_error;
-  logic half0_nak;
-
-  always_comb begin
-    if (mode256) begin
-      failed_a = in_valid[0] && !in_crc_ok[0] && (!in_half || (pending && pending_crc_ok));
-    end else begin
-      failed_a = in_valid[0] && !in_crc_ok[0];
-    end
-  end
-
-  assign half0_error = retry && mode256 && in_valid[0] && !in_half && !in_crc_ok[0];
-  assign half0_nak = half0_error && !nak_outstanding;
-
   // STATE BETWEEN THE TWO FLITS
   logic trust_a;
   logic nak_outstanding_a;
@@ -260,12 +241,12 @@ module retry_rx
       if (retry && good_b && usable_b) previous <= seq_b;
       else if (used_a) previous <= seq_a;
 
-      if (retrain || error_b || half0_error) trust <= 1'b0;
+      if (retrain || error_b) trust <= 1'b0;
       else if (good_b && payload_b && explicit_b) trust <= 1'b1;
       else trust <= trust_a;
 
       if (accept_b) nak_outstanding <= 1'b0;
-      else if (error_b || half0_error) nak_outstanding <= 1'b1;
+      else if (error_b) nak_outstanding <= 1'b1;
       else nak_outstanding <= nak_outstanding_a;
     end
   end
@@ -292,10 +273,10 @@ module retry_rx
       rx_ack_valid <= retry && (has_ack_a || has_ack_b);
       rx_ack_nak <= (has_ack_a && kind_a == KIND_NAK) || (has_ack_b && kind_b == KIND_NAK);
       rx_ack_num <= has_ack_b ? field_b : field_a;
-      rx_nak_req <= (new_nak_a && !accept_b) || new_nak_b || half0_nak;
+      rx_nak_req <= (new_nak_a && !accept_b) || new_nak_b;
       rx_gap_event <= gap_a || gap_b;
       rx_second_gap <= gap_a && gap_b;
-      rx_crc_errors <= 2'(failed_a) + 2'(in_valid[1] && !in_crc_ok[1]);
+      rx_crc_errors <= 2'(valid_a && !good_a) + 2'(in_valid[1] && !in_crc_ok[1]);
     end
   end
 
