diff --git a/tb/d2d_tb_tests.svh b/tb/d2d_tb_tests.svh
index e2d2cbb..530195d 100644
--- a/tb/d2d_tb_tests.svh
+++ b/tb/d2d_tb_tests.svh
@@ -3,6 +3,7 @@
 localparam logic [7:0] CAP_68_ONLY  = 8'h15;
 localparam logic [7:0] CAP_256_ONLY = 8'h16;
 localparam logic [7:0] CAP_BOTH     = 8'h17;
+localparam logic [7:0] CAP_256_NO_RETRY = 8'h12;
 
 // WORKLOAD
 task automatic measure_workload(bit fmt256, output real tx_rate, output real rx_rate);
@@ -268,6 +269,108 @@ task automatic replay_timer_largest();
   take_down();
 endtask
 
+// FAILED HALVES OF 256-BYTE FLITS
+// The partner corrupts the chosen halves of its next first transmissions,
+// then of the first flit that it replays, and may enter Retrain in place of
+// the last such flit's half 1. Its replay must bring every flit back.
+task automatic half_failure(string what, logic [1:0] first [$], logic [1:0] replayed, int retrain,
+                            int errors, int naks);
+  logic [31:0] crc_before, value;
+  int          naks_before;
+  int          retrains = u_partner.retrains;
+  int          waited   = 0;
+  traffic(1'b1);
+  tick(60);
+  read_register(REG_CRC_ERRORS, crc_before);
+  naks_before = u_partner.nak_headers;
+
+  u_partner.corrupt_replayed = replayed;
+  u_partner.retrain_at_half1 = retrain;
+  u_partner.corrupt_first    = first;
+  while (u_partner.corrupt_first.size() > 0 || u_partner.corrupt_replayed != 2'b00 || u_partner.retrain_at_half1 > 0) begin
+    tick(1);
+    if (++waited > 1000) fail($sformatf("%s: corrupted flits not sent", what));
+  end
+  tick(100);
+  drain();
+
+  if (u_partner.retrains != retrains + ((retrain > 0) ? 1 : 0)) fail($sformatf("%s: Retrain not carried out", what));
+  read_register(REG_CRC_ERRORS, value);
+  $display("%s: CRC_ERRORS rose by %0d, Naks sent %0d", what, value - crc_before, u_partner.nak_headers - naks_before);
+  if (value - crc_before != errors)
+    fail_at_end($sformatf("%s: CRC_ERRORS rose by %0d, expected %0d", what, value - crc_before, errors));
+  if (u_partner.nak_headers - naks_before != naks)
+    fail_at_end($sformatf("%s: DUT sent %0d Naks, expected %0d", what, u_partner.nak_headers - naks_before, naks));
+endtask
+
+// Without retry nothing is replayed, so a scripted stream sends the broken
+// copy and then the same flit intact under the same number.
+task automatic half_failure_no_retry(string what, logic [1:0] halves, int retrain);
+  flit256_t    content;
+  flit256_t    flit;
+  flit256_t    broken;
+  flit256_t    flits [$];
+  logic [7:0]  seq;
+  logic [31:0] crc_before, value;
+  int          naks_before = u_partner.nak_headers;
+  int          delivered_before = u_scoreboard.delivered_to_stack[0];
+  read_register(REG_CRC_ERRORS, crc_before);
+  while (u_partner.tx_half_waiting) tick(1);
+
+  seq    = u_partner.take_number(1'b0, content);
+  flit   = u_partner.sealed_payload(seq, 1'b0, content, 1'b1);
+  broken = u_partner.flip_halves(flit, halves);
+  script_idle(2, LINK_ACTIVE);
+  script_cycle(broken[1023:0], 1'b1, LINK_ACTIVE);
+  if (retrain > 0) script_idle(retrain, LINK_RETRAIN);
+  else             script_cycle(broken[2047:1024], 1'b1, LINK_ACTIVE);
+  script_idle(2, LINK_ACTIVE);
+  flits = '{flit};
+  script_stream256(flits, LINK_ACTIVE);
+  script_idle(4, LINK_ACTIVE);
+  while (u_partner.script.size() > 0) tick(1);
+  drain();
+
+  if (u_scoreboard.delivered_to_stack[0] - delivered_before != 1)
+    fail($sformatf("%s: %0d flits delivered for one payload", what, u_scoreboard.delivered_to_stack[0] - delivered_before));
+  read_register(REG_CRC_ERRORS, value);
+  $display("%s: CRC_ERRORS rose by %0d, Naks sent %0d", what, value - crc_before, u_partner.nak_headers - naks_before);
+  if (value - crc_before != 1)
+    fail_at_end($sformatf("%s: CRC_ERRORS rose by %0d, expected 1", what, value - crc_before));
+  if (u_partner.nak_headers != naks_before)
+    fail_at_end($sformatf("%s: DUT sent %0d Naks without retry", what, u_partner.nak_headers - naks_before));
+endtask
+
+task automatic half_failures();
+  // retry on
+  bring_up(CAP_256_ONLY, CAP_BOTH);
+  u_partner.naks_allowed   = 1'b1;
+  u_partner.replay_allowed = 1'b1;
+  u_stack0.gap_percent = 30;
+  u_stack1.gap_percent = 30;
+  half_failure("half 0 fails, half 1 passes", '{2'b01}, 2'b00, 0, 1, 1);
+  half_failure("both halves fail", '{2'b11}, 2'b00, 0, 1, 1);
+  half_failure("half 0 passes, half 1 fails", '{2'b10}, 2'b00, 0, 1, 1);
+  half_failure("half 0 fails, Retrain before half 1", '{2'b01}, 2'b00, 24, 1, 1);
+  half_failure("half 0 fails, Retrain of one cycle before half 1", '{2'b01}, 2'b00, 1, 1, 1);
+  half_failure("half 0 passes, Retrain before half 1", '{2'b00}, 2'b00, 24, 0, 0);
+
+  // Nak already outstanding
+  half_failure("half 0 fails in two flits in a row", '{2'b01, 2'b01}, 2'b00, 0, 2, 1);
+  half_failure("half 0 fails in the replay after a Nak", '{2'b01}, 2'b01, 0, 2, 1);
+  half_failure("half 0 fails in the replay after a Nak, Retrain before half 1", '{2'b01}, 2'b01, 24, 2, 1);
+  u_stack0.gap_percent = 0;
+  u_stack1.gap_percent = 0;
+  take_down();
+
+  // retry off
+  bring_up(CAP_256_NO_RETRY, CAP_BOTH);
+  half_failure_no_retry("retry off, half 0 fails, half 1 passes", 2'b01, 0);
+  half_failure_no_retry("retry off, both halves fail", 2'b11, 0);
+  half_failure_no_retry("retry off, half 0 fails, Retrain before half 1", 2'b01, 24);
+  take_down();
+endtask
+
 task automatic test_crc_replay();
   bring_up(CAP_68_ONLY, CAP_BOTH);
   crc_errors(3);
@@ -297,6 +400,8 @@ task automatic test_crc_replay();
   // The transmit figure against FDI, with replays and NOP flits in its window
   figure_against_fdi(1'b0);
   figure_against_fdi(1'b1);
+
+  half_failures();
 endtask
 
 // REPLAY WINDOW AND SEQUENCE WRAP
@@ -402,9 +507,89 @@ task automatic retrain_with_outstanding(bit fmt256);
   take_down();
 endtask
 
+// PHY EXCURSIONS FROM ACTIVE
+// The PHY reports Reset or LinkError for a few cycles while the link stays
+// up, and Retrain as the reference. Only Retrain clears the receive flag, so
+// the DUT's first payload flit after the return must carry its number.
+// The excursion starts right after an explicit or right after an implicit
+// header, so that it meets both phases of the DUT's alternation.
+task automatic phy_excursion(string what, logic [1:0] state, int cycles, bit after_explicit);
+  logic [31:0] proto_before, value;
+  logic [15:0] header;
+  int unsigned received;
+  int unsigned restarts = u_partner.restarts;
+  int unsigned gaps     = u_partner.gaps_received;
+  int unsigned halves   = u_stack0.halves_restarted + u_stack1.halves_restarted;
+  int          waited   = 0;
+  read_register(REG_PROTO_ERRORS, proto_before);
+
+  do begin
+    received = u_partner.payloads_received;
+    tick(1);
+    if (++waited > 300) fail($sformatf("%s: no payload flit of the chosen kind from the DUT", what));
+  end while (u_partner.payloads_received == received
+             || (u_partner.last_payload_header[9:8] == KIND_EXPLICIT) != after_explicit);
+
+  u_partner.gaps_allowed = state != LINK_RETRAIN;
+  if (state == LINK_RETRAIN) begin
+    u_partner.retrain_cycles = cycles;
+  end else begin
+    u_partner.excursion_state  = state;
+    u_partner.excursion_cycles = cycles;
+  end
+  waited = 0;
+  while (u_partner.restarts == restarts || u_partner.restart_payload_due) begin
+    tick(1);
+    if (++waited > 300) fail($sformatf("%s: no payload flit from the DUT after the return to Active", what));
+  end
+
+  header = u_partner.restart_payload_header;
+  $display("%s: first payload flit after the return has kind %0d, number %0d", what, header[9:8], header[7:0]);
+  if (header[9:8] != KIND_EXPLICIT)
+    fail_at_end($sformatf("%s: first payload flit after the return has header %h, expected kind 0", what, header));
+
+  tick(200);
+  u_partner.gaps_allowed = 1'b0;
+  read_register(REG_PROTO_ERRORS, value);
+  $display("%s: %0d flits dropped as sequence gaps by the partner, PROTO_ERRORS rose by %0d, %0d halves offered again by the stacks",
+           what, u_partner.gaps_received - gaps, value - proto_before,
+           u_stack0.halves_restarted + u_stack1.halves_restarted - halves);
+endtask
+
+task automatic phy_excursions(bit fmt256);
+  string       format = fmt256 ? "256-byte" : "68-byte";
+  string       state_name [2] = '{"Reset", "LinkError"};
+  logic [1:0]  states [2] = '{LINK_RESET, LINK_ERROR};
+  int          lengths [2] = '{1, 6};
+  int unsigned delivered [2];
+  int unsigned excursions;
+  bring_up(fmt256 ? CAP_256_ONLY : CAP_68_ONLY, CAP_BOTH);
+  u_partner.replay_allowed = 1'b1;
+  traffic(1'b1);
+  tick(100);
+
+  foreach (delivered[stack]) delivered[stack] = u_scoreboard.delivered_to_partner[stack];
+  excursions = u_partner.excursions;
+  phy_excursion({format, ", 4-cycle Retrain"}, LINK_RETRAIN, 4, 1'b1);
+  foreach (states[s])
+    foreach (lengths[l])
+      for (int after_explicit = 1; after_explicit >= 0; after_explicit--)
+        phy_excursion($sformatf("%s, %0d-cycle %s after an %s header", format, lengths[l], state_name[s],
+                                after_explicit ? "explicit" : "implicit"),
+                      states[s], lengths[l], 1'(after_explicit));
+  drain();
+
+  $display("%s: %0d and %0d flits from stacks 0 and 1 reached the partner over %0d excursions", format,
+           u_scoreboard.delivered_to_partner[0] - delivered[0], u_scoreboard.delivered_to_partner[1] - delivered[1],
+           u_partner.excursions - excursions);
+  take_down();
+endtask
+
 task automatic test_retrain();
   retrain_with_outstanding(1'b0);
   retrain_with_outstanding(1'b1);
+  phy_excursions(1'b0);
+  phy_excursions(1'b1);
 endtask
 
 // RESET OF THE LINK DOMAIN ALONE
diff --git a/tb/partner_die.sv b/tb/partner_die.sv
index 413cb45..27f07c1 100644
--- a/tb/partner_die.sv
+++ b/tb/partner_die.sv
@@ -49,12 +49,18 @@ module partner_die
   int         pause_cycles = 6;
   int         corrupt_tx = 0;                  // next first transmissions to corrupt
   int         corrupt_rx = 0;                  // next received payload flits to corrupt
+  logic [1:0] corrupt_first [$];               // 256-byte halves to corrupt in the next first transmissions
+  logic [1:0] corrupt_replayed = 2'b00;        // 256-byte halves to corrupt in the next replayed flit
+  int         retrain_at_half1 = 0;            // Retrain cycles in place of half 1 of the last flit corrupted above
   bit         hold_acks = 1'b0;
   bit         nak_frozen = 1'b0;               // one Nak of the frozen number, then normal
   bit         ignore_acks = 1'b0;
   bit         replay_allowed = 1'b0;
   bit         naks_allowed = 1'b0;
   int         retrain_cycles = 0;
+  int         excursion_cycles = 0;            // Reset or LinkError reported in place of Active, link kept up
+  logic [1:0] excursion_state = LINK_RESET;
+  bit         gaps_allowed = 1'b0;             // sequence gaps from the DUT answered with a Nak, not failed
   int         partner_timer = 300;
   int         idle_beats = 0;                  // idle beats at the next flit boundary
   bit         log_payloads = 1'b0;
@@ -62,16 +68,24 @@ module partner_die
 
   // STATISTICS
   int unsigned naks_received = 0;
+  int unsigned nak_headers = 0;                // with retry on or off
   int unsigned duplicates_seen = 0;
   int unsigned crc_failures = 0;
   int unsigned injected_rx = 0;
   int unsigned injected_tx = 0;
   int unsigned pauses_sent = 0;
   int unsigned retrains = 0;
+  int unsigned excursions = 0;
+  int unsigned restarts = 0;                   // returns to Active after Retrain or an excursion
+  int unsigned gaps_received = 0;
   int unsigned replay_starts_checked = 0;
   int unsigned gaps_sent = 0;                  // flits between a lost one and its replay that the DUT numbers
   logic [7:0]  frozen_ack = '0;
   logged_t     payload_log [$];
+  int unsigned payloads_received = 0;          // payload flits from the DUT with a good CRC
+  logic [15:0] last_payload_header = '0;
+  bit          restart_payload_due = 1'b0;     // no payload flit from the DUT since the last restart
+  logic [15:0] restart_payload_header = '0;
 
   // SOURCE
   stored_t source [$];
@@ -123,6 +137,7 @@ module partner_die
   // PHY STATE
   int          phy_wait = 0;
   int          retrain_left = 0;
+  int          excursion_left = 0;
   int          not_active_cycles = 0;
   int          req_idle_cycles = 0;
   bit          up_since_request = 1'b0;
@@ -239,14 +254,33 @@ module partner_die
   endfunction
 
   function automatic void end_retrain(bit replay);
-    tx_resid_count     = 0;
-    tx_half_waiting    = 1'b0;
-    rx_count           = 0;
-    rx_half_waiting    = 1'b0;
+    restart_streams(replay);
     rx_trusted         = 1'b0;
     rx_expect_explicit = 1'b1;
-    tx_explicit_next   = 1'b1;
-    gap_count          = 0;
+  endfunction
+
+  // An excursion to Reset or LinkError restarts both streams like Retrain,
+  // but the receive flag is kept, as the DUT keeps its own. Its first payload
+  // flit afterwards must still be explicit, or a lost flit goes unnoticed.
+  function automatic void start_excursion();
+    excursions++;
+    rx_wait_idle = 1'b1;
+  endfunction
+
+  function automatic void end_excursion();
+    restart_streams(1'b1);
+    rx_expect_explicit = 1'b1;
+  endfunction
+
+  function automatic void restart_streams(bit replay);
+    tx_resid_count      = 0;
+    tx_half_waiting     = 1'b0;
+    rx_count            = 0;
+    rx_half_waiting     = 1'b0;
+    tx_explicit_next    = 1'b1;
+    gap_count           = 0;
+    restarts++;
+    restart_payload_due = 1'b1;
     if (params.retry && replay) begin
       replaying = 1'b0;
       start_replay();
@@ -386,6 +420,16 @@ module partner_die
     return flit;
   endfunction
 
+  function automatic flit256_t flip_halves(flit256_t flit, logic [1:0] halves);
+    int position;
+    for (int half = 0; half < 2; half++) begin
+      if (!halves[half]) continue;
+      position = 1024 * half + $urandom_range(1023);
+      flit[position] = !flit[position];
+    end
+    return flit;
+  endfunction
+
   // The scoreboard learns of a flit when it is first placed. The second beat
   // of a straddling flit always goes out in the next cycle, because idle
   // beats are only inserted between flits.
@@ -462,10 +506,13 @@ module partner_die
   function automatic logic [1023:0] build_beat256();
     flit256_t flit;
     sent_t    sent;
+    bit       replayed;
+    bit       last = 1'b0;
     if (tx_half_waiting) begin
       tx_half_waiting = 1'b0;
       return tx_half_pending[2047:1024];
     end
+    replayed = replaying;
     flit = seal256(next_flit(sent));
     if (sent.first && corrupt_tx > 0) begin
       corrupt_tx--;
@@ -473,6 +520,24 @@ module partner_die
       flit = corrupt(flit, 2048);
       mark_lost();
     end
+
+    // chosen halves
+    if (sent.first && corrupt_first.size() > 0) begin
+      flit = flip_halves(flit, corrupt_first.pop_front());
+      last = corrupt_first.size() == 0 && corrupt_replayed == 2'b00;
+    end else if (replayed && corrupt_replayed != 2'b00) begin
+      flit = flip_halves(flit, corrupt_replayed);
+      corrupt_replayed = 2'b00;
+      last = 1'b1;
+    end
+
+    // The PHY state goes to Retrain at the next edge, so half 1 of this flit
+    // is never sent. The replay after the Retrain sends the whole flit again.
+    if (last && retrain_at_half1 > 0) begin
+      retrain_cycles   = retrain_at_half1;
+      retrain_at_half1 = 0;
+    end
+
     sent.entry.cycle[0]  = cycle;
     sent.entry.cycle[1]  = cycle + 1;
     sent.entry.dwords[0] = 32;
@@ -505,6 +570,8 @@ module partner_die
       return;
     end
 
+    if (kind == KIND_NAK) nak_headers++;
+
     if (protocol == 3'd0) begin
       if (kind == KIND_PAUSE) fail("DUT sent a pause flit");
       if (kind == KIND_EXPLICIT) fail("DUT sent a NOP flit with an explicit header");
@@ -523,6 +590,12 @@ module partner_die
     if (params.fmt256) content = adapter_fields_cleared(flit);
     else               content = {1536'b0, flit[527:16]};
     if (log_payloads) payload_log.push_back('{header, content, cycle});
+    payloads_received++;
+    last_payload_header = header;
+    if (restart_payload_due) begin
+      restart_payload_header = header;
+      restart_payload_due    = 1'b0;
+    end
 
     // After Retrain the replay starts at the oldest flit that the DUT holds
     if (rx_check_replay) begin
@@ -542,7 +615,7 @@ module partner_die
     end else begin
       take_ack(kind, header[7:0]);
       if (rx_expect_explicit && injected_rx == 0)
-        fail("first payload flit after link-up or retrain has an implicit sequence number");
+        fail($sformatf("first payload flit after link-up or a return to Active has an implicit sequence number (header %h)", header));
       if (!rx_trusted) return;
       seq = seq_next(rx_last_seq);
     end
@@ -578,7 +651,8 @@ module partner_die
       return;
     end
 
-    if (injected_rx == 0 && crc_failures == 0)
+    gaps_received++;
+    if (injected_rx == 0 && crc_failures == 0 && !gaps_allowed)
       fail($sformatf("sequence gap from the DUT: got %0d, expected %0d", seq, rx_expected));
     rx_trusted = 1'b0;
     if (!rx_nak_outstanding) begin
@@ -722,7 +796,13 @@ module partner_die
       // PHY STATES
       case (state_sts)
         LINK_RESET: begin
-          if (state_req == LINK_ACTIVE && negotiated) begin
+          if (state_req != LINK_ACTIVE || !negotiated) excursion_left = 0;
+          if (excursion_left > 0) begin
+            if (--excursion_left == 0) begin
+              sts_next = LINK_ACTIVE;
+              end_excursion();
+            end
+          end else if (state_req == LINK_ACTIVE && negotiated) begin
             phy_wait++;
             if (phy_wait >= 4) begin
               sts_next = LINK_ACTIVE;
@@ -741,6 +821,11 @@ module partner_die
             retrain_left   = retrain_cycles;
             retrain_cycles = 0;
             start_retrain();
+          end else if (excursion_cycles > 0) begin
+            sts_next         = excursion_state;
+            excursion_left   = excursion_cycles;
+            excursion_cycles = 0;
+            start_excursion();
           end
         end
         LINK_RETRAIN: begin
@@ -751,7 +836,15 @@ module partner_die
           end
         end
         default: begin
-          if (state_req == LINK_RESET || !negotiated) sts_next = LINK_RESET;
+          if (state_req == LINK_RESET || !negotiated) begin
+            sts_next       = LINK_RESET;
+            excursion_left = 0;
+          end else if (excursion_left > 0) begin
+            if (--excursion_left == 0) begin
+              sts_next = LINK_ACTIVE;
+              end_excursion();
+            end
+          end
         end
       endcase
 
diff --git a/tb/stack_model.sv b/tb/stack_model.sv
index 488e745..5228767 100644
--- a/tb/stack_model.sv
+++ b/tb/stack_model.sv
@@ -31,6 +31,7 @@ module stack_model
   // STATISTICS
   int unsigned flits_accepted = 0;
   int unsigned beats_dropped = 0;     // bad marks sent and taken
+  int unsigned halves_restarted = 0;  // half 0 offered again after FDI status Reset
   longint      last_accept_cycle = 0;
 
   // STATE
@@ -181,6 +182,7 @@ module stack_model
     // expects half 0 after the link comes back.
     if (pl_state_sts == LINK_RESET && previous_sts != LINK_RESET && fmt256 && second_half) begin
       second_half = 1'b0;
+      halves_restarted++;
       lp_data  <= flit[1023:0];
       lp_slot  <= 2'b01;
     end
