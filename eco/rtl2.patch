diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index 8426e03..0da4479 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -36,6 +36,7 @@ module cfg_regs
   // EVENTS
   input  logic [1:0]  rx_crc_errors,
   input  logic        rx_gap_event,
+  input  logic        rx_second_gap,
   input  logic [1:0]  tx_proto_error,
   input  logic        replay_event
 );
@@ -306,6 +307,18 @@ module cfg_regs
     end
   end
 
+  // The second gap of a beat comes from the sequence check across the die, so it
+  // is registered again here and counted one cycle after the first.
+  logic second_gap;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      second_gap <= 1'b0;
+    end else begin
+      second_gap <= rx_second_gap;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       proto_error_count <= '0;
@@ -313,7 +326,8 @@ module cfg_regs
       proto_error_count <= saturating_add(proto_error_count,
                                           {2'b00, tx_proto_error[0]}
                                           + {2'b00, tx_proto_error[1]}
-                                          + {2'b00, rx_gap_event});
+                                          + {2'b00, rx_gap_event}
+                                          + {2'b00, second_gap});
     end
   end
 
diff --git a/rtl/d2d_adapter.sv b/rtl/d2d_adapter.sv
index 0582302..4e312f5 100644
--- a/rtl/d2d_adapter.sv
+++ b/rtl/d2d_adapter.sv
@@ -97,6 +97,7 @@ module d2d_adapter (
   logic [1:0]  tx_proto_error;
   logic [1:0]  rx_crc_errors;
   logic        rx_gap_event;
+  logic        rx_second_gap;
 
   // RETRY FEEDBACK
   logic        rx_ack_valid;
@@ -158,6 +159,7 @@ module d2d_adapter (
     .retry_en      (retry_en),
     .rx_crc_errors (rx_crc_errors),
     .rx_gap_event  (rx_gap_event),
+    .rx_second_gap (rx_second_gap),
     .rx_ack_valid  (rx_ack_valid),
     .rx_ack_nak    (rx_ack_nak),
     .rx_ack_num    (rx_ack_num),
@@ -209,6 +211,7 @@ module d2d_adapter (
     .status_nego_fail  (nego_fail),
     .rx_crc_errors     (rx_crc_errors),
     .rx_gap_event      (rx_gap_event),
+    .rx_second_gap     (rx_second_gap),
     .tx_proto_error    (tx_proto_error),
     .replay_event      (replay_event)
   );
diff --git a/rtl/retry_rx.sv b/rtl/retry_rx.sv
index 10242db..6f167cc 100644
--- a/rtl/retry_rx.sv
+++ b/rtl/retry_rx.sv
@@ -19,6 +19,7 @@ module retry_rx
   output logic          out_half,
   output logic [1:0]    rx_crc_errors,
   output logic          rx_gap_event,
+  output logic          rx_second_gap,     // both flits of the beat were gaps
   output logic          rx_ack_valid,
   output logic          rx_ack_nak,
   output logic [7:0]    rx_ack_num,
@@ -285,6 +286,7 @@ module retry_rx
       rx_ack_num <= 8'd0;
       rx_nak_req <= 1'b0;
       rx_gap_event <= 1'b0;
+      rx_second_gap <= 1'b0;
       rx_crc_errors <= 2'd0;
     end else begin
       rx_ack_valid <= retry && (has_ack_a || has_ack_b);
@@ -292,6 +294,7 @@ module retry_rx
       rx_ack_num <= has_ack_b ? field_b : field_a;
       rx_nak_req <= (new_nak_a && !accept_b) || new_nak_b || half0_nak;
       rx_gap_event <= gap_a || gap_b;
+      rx_second_gap <= gap_a && gap_b;
       rx_crc_errors <= 2'(failed_a) + 2'(in_valid[1] && !in_crc_ok[1]);
     end
   end
diff --git a/rtl/retry_tx.sv b/rtl/retry_tx.sv
index 805568b..5f255e8 100644
--- a/rtl/retry_tx.sv
+++ b/rtl/retry_tx.sv
@@ -300,6 +300,10 @@ module retry_tx
   end
 
   // SCHEDULE AND FETCH REGISTERS (S0, S1)
+  // The group scheduled just before a replay start reaches T2 when
+  // replay_pending has already fallen, and a replay of one group never sets
+  // replay_running. That group is marked as a replay without flits, so it
+  // takes no new flits ahead of the replay and leaves with NOP places.
   typedef struct packed {
     logic       valid;
     logic [4:0] residue;
@@ -340,6 +344,7 @@ module retry_tx
       scheduled <= scheduled_next;
       fetched <= scheduled;
       fetched.valid <= scheduled.valid & link_active;
+      fetched.replay <= scheduled.replay | replay_start;
       stack_read_slot0 <= group_slot;
       stack_read_slot1 <= second_slot;
     end
diff --git a/rtl/rx_egress.sv b/rtl/rx_egress.sv
index 8a067cd..a06f813 100644
--- a/rtl/rx_egress.sv
+++ b/rtl/rx_egress.sv
@@ -44,8 +44,14 @@ module rx_egress (
     fdi_pl_data <= in_data & keep_mask;
   end
 
+  // When the link drops, a 256-byte half 1 whose half 0 has just left is
+  // still let out, so that the stack gets both halves or neither.
+  logic last_half;
+
+  assign last_half = mode256 && in_valid && in_slot == 2'b10;
+
   always_ff @(posedge clk) begin
-    if (!rst_n || !link_up) begin
+    if (!rst_n || (!link_up && !last_half)) begin
       fdi_pl_valid <= 1'b0;
       fdi_pl_slot <= '0;
     end else begin
diff --git a/rtl/rx_path.sv b/rtl/rx_path.sv
index e468608..552a66c 100644
--- a/rtl/rx_path.sv
+++ b/rtl/rx_path.sv
@@ -12,6 +12,7 @@ module rx_path (
 
   output logic [1:0]    rx_crc_errors,
   output logic          rx_gap_event,
+  output logic          rx_second_gap,
   output logic          rx_ack_valid,
   output logic          rx_ack_nak,
   output logic [7:0]    rx_ack_num,
@@ -112,6 +113,7 @@ module rx_path (
     .out_half      (ordered_half),
     .rx_crc_errors (rx_crc_errors),
     .rx_gap_event  (rx_gap_event),
+    .rx_second_gap (rx_second_gap),
     .rx_ack_valid  (rx_ack_valid),
     .rx_ack_nak    (rx_ack_nak),
     .rx_ack_num    (rx_ack_num),
diff --git a/rtl/sb_link_mgr.sv b/rtl/sb_link_mgr.sv
index ffb36d8..18f430d 100644
--- a/rtl/sb_link_mgr.sv
+++ b/rtl/sb_link_mgr.sv
@@ -89,6 +89,7 @@ module sb_link_mgr
   logic          notice_event;
 
   logic          local_drop;              // link down for a local cause
+  logic          reset_left;              // first cycle after a reset
   logic          start;
   logic          restart;                 // the partner began again
   logic          fail;
@@ -268,6 +269,11 @@ module sb_link_mgr
   end
 
   assign request_down   = local_drop || fail;
+
+  // A partner that resolved before this reset would wait for parameters that
+  // never come, so every reset ends with a link down. sb_rx_ready rises one
+  // cycle after reset, which marks that cycle.
+  assign reset_left = !sb_rx_ready;
   assign forget_partner = local_drop || fail || got_down;
 
   assign nego_fail_next = fail || (nego_fail && !start);
@@ -342,7 +348,7 @@ module sb_link_mgr
       pending_caps   <= 1'b0;
       pending_params <= 1'b0;
     end else begin
-      if (request_down) begin
+      if (request_down || reset_left) begin
         pending_down <= 1'b1;
       end else if (send_down) begin
         pending_down <= 1'b0;
