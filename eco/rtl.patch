--- a/rtl/retry_rx.sv
+++ b/rtl/retry_rx.sv
@@ -111,6 +111,7 @@
   logic       usable_a;
   logic [7:0] seq_a;
   logic       deliver_a;
+  logic       failed_a;    // the flit's first half to fail its CRC
   logic       gap_a;
   logic       error_a;
   logic       used_a;
@@ -146,7 +147,17 @@
 
   assign deliver_a = good_a && payload_a && (!retry || (usable_a && hit_a));
   assign gap_a = used_a && !hit_a && !behind_a;
-  assign error_a = retry && ((valid_a && !good_a) || gap_a);
+  assign error_a = retry && (failed_a || gap_a);
+
+  // A 256-byte flit takes its CRC error on the first half that fails. Half 0
+  // is judged on arrival, because a restart of the stream can drop its half 1.
+  always_comb begin
+    if (mode256) begin
+      failed_a = in_valid[0] && !in_crc_ok[0] && (!in_half || (pending && pending_crc_ok));
+    end else begin
+      failed_a = in_valid[0] && !in_crc_ok[0];
+    end
+  end
 
   // STATE BETWEEN THE TWO FLITS
   logic trust_a;
@@ -273,7 +284,7 @@
       rx_ack_num <= has_ack_b ? field_b : field_a;
       rx_nak_req <= (new_nak_a && !accept_b) || new_nak_b;
       rx_gap_event <= gap_a || gap_b;
-      rx_crc_errors <= 2'(valid_a && !good_a) + 2'(in_valid[1] && !in_crc_ok[1]);
+      rx_crc_errors <= 2'(failed_a) + 2'(in_valid[1] && !in_crc_ok[1]);
     end
   end
 
