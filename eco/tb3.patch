--- a/tb/d2d_scoreboard.sv
+++ b/tb/d2d_scoreboard.sv
@@ -9,6 +9,11 @@ module d2d_scoreboard
   int unsigned delivered_to_partner [2] = '{0, 0};
   int unsigned delivered_to_stack [2] = '{0, 0};
 
+  // Flits that a restart cut without retry, which nothing recovers
+  int unsigned lost_to_partner [2] = '{0, 0};
+  int unsigned lost_to_stack [2] = '{0, 0};
+  int unsigned partner_losses_allowed = 0;
+
   // FIGURES
   bit     measure = 1'b0;
   longint window_start = 0;
@@ -50,6 +55,14 @@ module d2d_scoreboard
       return;
     end
     expected = to_partner[stack].pop_front();
+
+    // The skipped numbers name no stack, so a flit that does not match is
+    // passed over as long as skipped numbers are left.
+    while (partner_losses_allowed > 0 && !same_content(expected, received.content) && to_partner[stack].size() > 0) begin
+      partner_losses_allowed--;
+      lost_to_partner[stack]++;
+      expected = to_partner[stack].pop_front();
+    end
     if (expected.fmt256 != received.fmt256)
       fail($sformatf("stack %0d flit crossed a format change", stack));
     if (!same_content(expected, received.content))
@@ -81,11 +94,25 @@ module d2d_scoreboard
       end
   endfunction
 
+  function automatic void allow_partner_losses(int count);
+    partner_losses_allowed += count;
+  endfunction
+
   // RECEIVE DIRECTION
   function automatic void partner_sent(int stack, entry_t entry);
     to_stack[stack].push_back(entry);
   endfunction
 
+  // The cut flit is the newest that the partner placed for its stack
+  function automatic void partner_cut(int stack);
+    if (to_stack[stack].size() == 0) begin
+      fail($sformatf("partner cut a flit for stack %0d that it never placed", stack));
+      return;
+    end
+    void'(to_stack[stack].pop_back());
+    lost_to_stack[stack]++;
+  endfunction
+
   // cycle holds the edges at which the stack sampled each FDI beat of the flit
   function automatic void stack_received(int stack, bit fmt256, flit256_t content, longint cycle [2]);
     entry_t expected;
@@ -130,6 +157,7 @@ module d2d_scoreboard
       to_partner[stack].delete();
       to_stack[stack].delete();
     end
+    partner_losses_allowed = 0;
   endfunction
 
   function automatic int pending();
--- a/tb/d2d_tb_tests.svh
+++ b/tb/d2d_tb_tests.svh
@@ -352,7 +352,7 @@ task automatic half_failures();
   half_failure("both halves fail", '{2'b11}, 2'b00, 0, 1, 1);
   half_failure("half 0 passes, half 1 fails", '{2'b10}, 2'b00, 0, 1, 1);
   half_failure("half 0 fails, Retrain before half 1", '{2'b01}, 2'b00, 24, 1, 1);
-  half_failure("half 0 fails, Retrain of one cycle before half 1", '{2'b01}, 2'b00, 1, 1, 1);
+  half_failure("half 0 fails, Retrain of two cycles before half 1", '{2'b01}, 2'b00, 2, 1, 1);
   half_failure("half 0 passes, Retrain before half 1", '{2'b00}, 2'b00, 24, 0, 0);
 
   // Nak already outstanding
@@ -620,14 +620,15 @@ task automatic retrain_with_outstanding(bit fmt256);
   traffic(1'b1);
   tick(100);
   // Acks held for 30 cycles reach the DUT, so the partner knows where the
-  // replay after the Retrain must start. The last Retrain lasts one cycle.
+  // replay after the Retrain must start. The last Retrain lasts two cycles,
+  // the shortest that the PHY may report.
   for (int i = 0; i < 4; i++) begin
     longint hold_start = cycle;
     int     checked    = u_partner.replay_starts_checked;
     u_partner.frozen_ack = u_partner.ack_number;
     u_partner.hold_acks  = 1'b1;
     while (seq_distance(u_partner.frozen_ack, u_partner.rx_expected) - 1 < 20 || cycle - hold_start < 30) tick(1);
-    u_partner.retrain_cycles = (i == 3) ? 1 : 24 + 7 * i;
+    u_partner.retrain_cycles = (i == 3) ? 2 : 24 + 7 * i;
     tick(4);
     u_partner.hold_acks = 1'b0;
     if (i < 3) wait_fdi(LINK_RETRAIN, 20, "Retrain on FDI");
@@ -693,7 +694,7 @@ task automatic phy_excursions(bit fmt256);
   string       format = fmt256 ? "256-byte" : "68-byte";
   string       state_name [2] = '{"Reset", "LinkError"};
   logic [1:0]  states [2] = '{LINK_RESET, LINK_ERROR};
-  int          lengths [2] = '{1, 6};
+  int          lengths [2] = '{2, 6};
   int unsigned delivered [2];
   int unsigned excursions;
   bring_up(fmt256 ? CAP_256_ONLY : CAP_68_ONLY, CAP_BOTH);
@@ -754,12 +755,191 @@ task automatic retrain_meets_grant();
   take_down();
 endtask
 
+// NAK JUST BEFORE RETRAIN
+// REPLAY_LIMIT is 1, and the partner sends a Nak in one of the last beats
+// before a Retrain and then holds its Acks. The Nak's replay reaches the
+// limit and the replay after the Retrain does not count toward it
+// (Interface and registers, Transmit rules). The first timer expiry after
+// the return must therefore declare the link error instead of starting a
+// second replay. A Nak in the last beat before a two-cycle Retrain reaches
+// the adapter's retry logic together with the return to Active.
+task automatic nak_before_retrain(bit fmt256, int active_cycles, int retrain_cycles);
+  string what = $sformatf("%0d-byte, Nak %0d cycles before a %0d-cycle Retrain", fmt256 ? 256 : 68,
+                          active_cycles, retrain_cycles);
+  int    timer    = 100;
+  int    retrains = u_partner.retrains;
+  int    opened;
+  int    waited   = 0;
+  bring_up(fmt256 ? CAP_256_ONLY : CAP_68_ONLY, CAP_BOTH, 8'h00, 12'(timer), 4'd1);
+  u_partner.replay_allowed = 1'b1;
+  traffic(1'b1);
+  tick(100);
+
+  u_partner.frozen_ack        = u_partner.ack_number;
+  u_partner.hold_acks         = 1'b1;
+  u_partner.active_after_nak  = active_cycles;
+  u_partner.retrain_after_nak = retrain_cycles;
+  u_partner.nak_frozen        = 1'b1;
+  while (u_partner.retrains == retrains || u_partner.phy_plan.size() > 0 || rdi_pl_state_sts != LINK_ACTIVE) begin
+    tick(1);
+    if (++waited > 100) fail($sformatf("%s: Retrain not carried out", what));
+  end
+
+  // replays from the return to the link error
+  opened = u_partner.replays_opened;
+  waited = 0;
+  while (!rdi_lp_linkerror) begin
+    tick(1);
+    if (++waited > 3 * timer + 100) fail($sformatf("%s: no link error %0d cycles after the return", what, waited));
+  end
+  $display("%s: link error %0d cycles after the return, %0d replays seen", what, waited,
+           u_partner.replays_opened - opened);
+  if (u_partner.replays_opened - opened != 1)
+    fail($sformatf("%s: %0d replays between the return and the link error, expected only the replay after Retrain",
+                   what, u_partner.replays_opened - opened));
+
+  traffic(1'b0);
+  tick(20);
+  u_partner.hold_acks = 1'b0;
+  take_down();
+endtask
+
+// SHORT EXCURSIONS UNDER TRAFFIC
+// The PHY leaves Active for two cycles or more while both directions are
+// saturated, alone or a second time a few cycles after a return, so that
+// the exit meets the stream that the adapter began at the return while it
+// is still in the adapter's pipeline. The partner frames from the first beat
+// carried after every exit, so a beat of an older stream shows as a CRC or
+// framing error there. Every flit pending after the return must then reach
+// its far side in order, except that without retry the flits cut by an exit
+// are lost.
+function automatic void plan_states(logic [1:0] state, int cycles);
+  repeat (cycles) u_partner.phy_plan.push_back(state);
+endfunction
+
+task automatic wait_pending_delivered(string what, int timeout);
+  int unsigned partner_due [2];
+  int unsigned stack_due [2];
+  int          waited = 0;
+  for (int stack = 0; stack < 2; stack++) begin
+    partner_due[stack] = u_scoreboard.delivered_to_partner[stack] + u_scoreboard.lost_to_partner[stack]
+                         + u_scoreboard.to_partner[stack].size();
+    stack_due[stack]   = u_scoreboard.delivered_to_stack[stack] + u_scoreboard.lost_to_stack[stack]
+                         + u_scoreboard.to_stack[stack].size();
+  end
+  for (int stack = 0; stack < 2; stack++)
+    while (u_scoreboard.delivered_to_partner[stack] + u_scoreboard.lost_to_partner[stack] < partner_due[stack]
+           || u_scoreboard.delivered_to_stack[stack] + u_scoreboard.lost_to_stack[stack] < stack_due[stack]) begin
+      tick(1);
+      if (++waited > timeout)
+        fail($sformatf("%s: stack %0d has %0d flits not delivered to the partner and %0d not delivered from it, %0d cycles after the return",
+                       what, stack,
+                       partner_due[stack] - u_scoreboard.delivered_to_partner[stack] - u_scoreboard.lost_to_partner[stack],
+                       stack_due[stack] - u_scoreboard.delivered_to_stack[stack] - u_scoreboard.lost_to_stack[stack],
+                       waited));
+    end
+endtask
+
+// A second exit of second_cycles follows gap Active cycles after the first
+// one, or none when second_cycles is 0.
+task automatic excursion_round(string what, logic [1:0] first_state, int first_cycles, int gap,
+                               logic [1:0] second_state, int second_cycles);
+  int unsigned accepted [2];
+  int          waited = 0;
+  u_partner.gaps_allowed = first_state != LINK_RETRAIN || (second_cycles > 0 && second_state != LINK_RETRAIN);
+  tick($urandom_range(16));
+
+  plan_states(first_state, first_cycles);
+  if (second_cycles > 0) begin
+    plan_states(LINK_ACTIVE, gap);
+    plan_states(second_state, second_cycles);
+  end
+  plan_states(LINK_ACTIVE, 1);
+  while (u_partner.phy_plan.size() > 0 || rdi_pl_state_sts != LINK_ACTIVE) begin
+    tick(1);
+    if (++waited > 100) fail($sformatf("%s: the PHY states were not played", what));
+  end
+
+  // traffic taken after the return
+  offered_counts(accepted);
+  waited = 0;
+  while (u_stack0.flits_accepted - accepted[0] < 2 || u_stack1.flits_accepted - accepted[1] < 2) begin
+    tick(1);
+    if (++waited > 200) fail($sformatf("%s: the stacks' traffic did not resume after the return", what));
+  end
+  wait_pending_delivered(what, 400);
+  u_partner.gaps_allowed = 1'b0;
+endtask
+
+task automatic short_excursions(bit fmt256, bit retry);
+  string       format = $sformatf("%0d-byte, retry off", fmt256 ? 256 : 68);
+  string       names [3] = '{"Retrain", "Reset", "LinkError"};
+  logic [1:0]  states [3] = '{LINK_RETRAIN, LINK_RESET, LINK_ERROR};
+  int          lengths [3] = '{2, 3, 5};
+  int          first_lengths [2] = '{8, 2};
+  int          second_lengths [2] = '{2, 3};
+  logic [31:0] crc_before, value;
+  int unsigned delivered [2];
+  int unsigned received [2];
+  int unsigned gaps = u_partner.gaps_received;
+  int unsigned skipped = u_partner.numbers_skipped;
+  int unsigned cut = u_partner.flits_cut;
+  int          rounds = 0;
+  if (retry) format = $sformatf("%0d-byte, retry on", fmt256 ? 256 : 68);
+  bring_up({5'b00010, retry, fmt256, !fmt256}, CAP_BOTH);
+  u_partner.replay_allowed = 1'b1;
+  traffic(1'b1);
+  tick(100);
+  read_register(REG_CRC_ERRORS, crc_before);
+  delivered = u_scoreboard.delivered_to_partner;
+  received  = u_scoreboard.delivered_to_stack;
+
+  // one exit
+  foreach (states[s])
+    foreach (lengths[l]) begin
+      excursion_round($sformatf("%s, %0d-cycle %s", format, lengths[l], names[s]), states[s], lengths[l], 0, LINK_ACTIVE, 0);
+      rounds++;
+    end
+
+  // a second exit while the stream begun at the return is in flight
+  foreach (states[first])
+    foreach (first_lengths[f])
+      for (int gap = 2; gap <= 10; gap++)
+        foreach (states[second])
+          foreach (second_lengths[l]) begin
+            excursion_round($sformatf("%s, %0d-cycle %s, %0d cycles Active, %0d-cycle %s", format, first_lengths[f],
+                                      names[first], gap, second_lengths[l], names[second]),
+                            states[first], first_lengths[f], gap, states[second], second_lengths[l]);
+            rounds++;
+          end
+  drain();
+
+  if (u_scoreboard.partner_losses_allowed != 0)
+    fail($sformatf("%s: %0d sequence numbers skipped by the DUT match no flit taken on FDI", format,
+                   u_scoreboard.partner_losses_allowed));
+  read_register(REG_CRC_ERRORS, value);
+  if (value != crc_before) fail($sformatf("%s: CRC_ERRORS rose by %0d over the excursions", format, value - crc_before));
+  $display("%s: %0d rounds, %0d and %0d flits delivered to the partner, %0d and %0d from it, %0d gaps answered with a Nak, %0d numbers skipped and %0d own flits cut without retry",
+           format, rounds,
+           u_scoreboard.delivered_to_partner[0] - delivered[0], u_scoreboard.delivered_to_partner[1] - delivered[1],
+           u_scoreboard.delivered_to_stack[0] - received[0], u_scoreboard.delivered_to_stack[1] - received[1],
+           u_partner.gaps_received - gaps, u_partner.numbers_skipped - skipped, u_partner.flits_cut - cut);
+  take_down();
+endtask
+
 task automatic test_retrain();
   retrain_with_outstanding(1'b0);
   retrain_with_outstanding(1'b1);
   phy_excursions(1'b0);
   phy_excursions(1'b1);
   retrain_meets_grant();
+  for (int fmt = 0; fmt < 2; fmt++)
+    for (int active = 0; active <= 3; active++)
+      for (int length = 2; length <= 3; length++)
+        nak_before_retrain(1'(fmt), active, length);
+  for (int fmt = 0; fmt < 2; fmt++)
+    for (int retry = 1; retry >= 0; retry--)
+      short_excursions(1'(fmt), 1'(retry));
 endtask
 
 // RESET OF THE LINK DOMAIN ALONE
@@ -1675,10 +1855,11 @@ task automatic test_retry_cex();
     cex_lost_at_retrain(1'(fmt), 3, 2, 4);
   end
 
-  // The Retrain covers only the cycle of the lost flit, and the stream
-  // resumes in the first Active cycle after it.
+  // The Retrain starts with the lost flit and lasts the shortest time, two
+  // cycles, and the stream resumes in the first Active cycle after it. A
+  // 256-byte flit fills both cycles, a 68-byte flit only the first.
   for (int fmt = 0; fmt < 2; fmt++)
-    cex_lost_at_retrain(1'(fmt), 0, 0, 0);
+    cex_lost_at_retrain(1'(fmt), 0, fmt ? 0 : 1, 0);
 
   replay_nak_meets_grant();
 endtask
--- a/tb/partner_die.sv
+++ b/tb/partner_die.sv
@@ -57,6 +57,8 @@ module partner_die
   int         retrain_at_half1 = 0;            // Retrain cycles in place of half 1 of the last flit corrupted above
   bit         hold_acks = 1'b0;
   bit         nak_frozen = 1'b0;               // one Nak of the frozen number, then normal
+  int         retrain_after_nak = 0;           // Retrain cycles after the beat that completes the frozen Nak
+  int         active_after_nak = 0;            // Active cycles between that beat and the Retrain
   bit         ignore_acks = 1'b0;
   bit         replay_allowed = 1'b0;
   bit         naks_allowed = 1'b0;
@@ -68,6 +70,7 @@ module partner_die
   int         idle_beats = 0;                  // idle beats at the next flit boundary
   bit         log_payloads = 1'b0;
   scripted_t  script [$];                      // overrides transmit and PHY state while not empty
+  logic [1:0] phy_plan [$];                    // PHY states of the next cycles, transmit left running
 
   // STATISTICS
   int unsigned naks_received = 0;
@@ -81,10 +84,13 @@ module partner_die
   int unsigned excursions = 0;
   int unsigned restarts = 0;                   // returns to Active after Retrain or an excursion
   int unsigned gaps_received = 0;
+  int unsigned numbers_skipped = 0;            // without retry, DUT flits cut by a restart
+  int unsigned flits_cut = 0;                  // without retry, own flits cut by a restart
   int unsigned replay_starts_checked = 0;
   int unsigned gaps_sent = 0;                  // flits between a lost one and its replay that the DUT numbers
   int unsigned injected_nops = 0;
   int unsigned replays_followed = 0;           // DUT replays seen from their first flit to the newest
+  int unsigned replays_opened = 0;             // DUT replays seen to start
   logic [7:0]  frozen_ack = '0;
   logged_t     payload_log [$];
   int unsigned payloads_received = 0;          // payload flits from the DUT with a good CRC
@@ -108,13 +114,16 @@ module partner_die
   int          replay_count = 0;
   logic [31:0] tx_resid [17];
   int          tx_resid_count = 0;
+  sent_t       tx_resid_sent;
   bit          tx_resid_pause = 1'b0;
   flit256_t    tx_half_pending = '0;
   bit          tx_half_waiting = 1'b0;
+  sent_t       tx_half_sent;
   int          gap_count = 0;
   int          tx_flits_since_payload = 0;
   logic [7:0]  ack_sent = '0;              // Ack number in the last header sent
   longint      ack_steady_since = 0;
+  bit          frozen_nak_placed = 1'b0;   // the frozen Nak is in the flit being built
   logic [7:0]  lost_seq = '0;              // first transmission corrupted, replay not yet sent
   bit          lost_open = 1'b0;
   bit          gap_candidate = 1'b0;       // last payload header numbered past the lost flit
@@ -136,7 +145,6 @@ module partner_die
   bit          rx_expect_explicit = 1'b0;
   logic [7:0]  rx_replay_from = '0;        // oldest flit the DUT holds, when Acks were frozen
   bit          rx_check_replay = 1'b0;
-  bit          rx_wait_idle = 1'b0;        // DUT beats from before a Retrain still arriving
   flit256_t    rx_store [256];
   bit          rx_store_stack [256];
   bit          injected_nop = 1'b0;        // the flit corrupted last was a NOP
@@ -275,7 +283,6 @@ module partner_die
   // unacknowledged flit is known and the replay after Retrain must start there.
   function automatic void start_retrain();
     retrains++;
-    rx_wait_idle    = 1'b1;
     seen_known      = 1'b0;
     replay_open     = 1'b0;
     rx_check_replay = params.retry && cycle - ack_steady_since >= 20;
@@ -293,7 +300,6 @@ module partner_die
   // flit afterwards must still be explicit, or a lost flit goes unnoticed.
   function automatic void start_excursion();
     excursions++;
-    rx_wait_idle = 1'b1;
     seen_known   = 1'b0;
     replay_open  = 1'b0;
   endfunction
@@ -303,7 +309,17 @@ module partner_die
     rx_expect_explicit = 1'b1;
   endfunction
 
+  // Without retry the flit that the restart cut is lost, so the stack no
+  // longer expects it.
   function automatic void restart_streams(bit replay);
+    if (!params.retry && tx_resid_count > 0 && tx_resid_sent.first) begin
+      d2d_tb.u_scoreboard.partner_cut(tx_resid_sent.stack);
+      flits_cut++;
+    end
+    if (!params.retry && tx_half_waiting && tx_half_sent.first) begin
+      d2d_tb.u_scoreboard.partner_cut(tx_half_sent.stack);
+      flits_cut++;
+    end
     tx_resid_count      = 0;
     tx_half_waiting     = 1'b0;
     rx_count            = 0;
@@ -363,9 +379,10 @@ module partner_die
     logic [7:0] number = hold_acks ? frozen_ack : ack_number;
     logic [1:0] kind   = KIND_ACK;
     if (nak_frozen) begin
-      nak_frozen = 1'b0;
-      number     = frozen_ack;
-      kind       = KIND_NAK;
+      nak_frozen        = 1'b0;
+      frozen_nak_placed = 1'b1;
+      number            = frozen_ack;
+      kind              = KIND_NAK;
     end else if (nak_request && !hold_acks) begin
       nak_request = 1'b0;
       kind        = KIND_NAK;
@@ -449,6 +466,17 @@ module partner_die
     lost_open     = 1'b1;
   endfunction
 
+  // The Retrain follows the last beat of the flit that carries the frozen
+  // Nak after active_after_nak more cycles, so the whole Nak is sent in Active.
+  function automatic void plan_retrain_after_nak(int beats_left);
+    frozen_nak_placed = 1'b0;
+    if (retrain_after_nak == 0) return;
+    repeat (beats_left + active_after_nak) phy_plan.push_back(LINK_ACTIVE);
+    repeat (retrain_after_nak) phy_plan.push_back(LINK_RETRAIN);
+    phy_plan.push_back(LINK_ACTIVE);
+    retrain_after_nak = 0;
+  endfunction
+
   function automatic void count_gap(bit corrupted);
     if (gap_candidate && !corrupted) gaps_sent++;
     gap_candidate = 1'b0;
@@ -520,6 +548,7 @@ module partner_die
       end
 
       take = (32 - fill < 17) ? 32 - fill : 17;
+      if (frozen_nak_placed) plan_retrain_after_nak((take < 17) ? 1 : 0);
       for (int i = 0; i < take; i++) beat[32*(fill+i) +: 32] = flit[32*i +: 32];
       sent.entry.cycle[0]  = cycle;
       sent.entry.cycle[1]  = (take == 17) ? cycle : cycle + 1;
@@ -530,6 +559,7 @@ module partner_die
       if (take < 17) begin
         for (int i = take; i < 17; i++) tx_resid[i-take] = flit[32*i +: 32];
         tx_resid_count = 17 - take;
+        tx_resid_sent  = sent;
         tx_resid_pause = is_pause;
       end else if (is_pause) begin
         pause_now = 1'b1;
@@ -556,6 +586,7 @@ module partner_die
     end
     replayed = replaying;
     flit = seal256(next_flit(sent));
+    if (frozen_nak_placed) plan_retrain_after_nak(1);
     if (sent.first && corrupt_tx > 0) begin
       corrupt_tx--;
       injected_tx++;
@@ -588,6 +619,7 @@ module partner_die
     sent.entry.dwords[1] = 32;
     record_sent(sent);
     tx_half_pending = flit;
+    tx_half_sent    = sent;
     tx_half_waiting = 1'b1;
     return flit[1023:0];
   endfunction
@@ -630,6 +662,7 @@ module partner_die
       replay_open = 1'b1;
       replay_from = seq;
       replay_end  = seen_newest;
+      replays_opened++;
     end
     replay_at = seq;
     if (replay_open && seq == replay_end) begin
@@ -648,6 +681,7 @@ module partner_die
     flit256_t    content;
     entry_t      entry;
     int          behind;
+    bit          after_restart = restart_payload_due;
 
     if (!crc_good) begin
       crc_failures++;
@@ -718,9 +752,17 @@ module partner_die
     rx_expect_explicit = 1'b0;
     rx_last_seq = seq;
 
+    // Without retry the flits that a restart cut are lost for good. Their
+    // numbers may be skipped once, by the first payload flit after the return.
     if (seq == rx_expected || !params.retry) begin
-      if (!params.retry && seq != rx_expected)
-        fail($sformatf("DUT sent sequence %0d, expected %0d", seq, rx_expected));
+      if (!params.retry && seq != rx_expected) begin
+        if (after_restart && seq_distance(rx_expected, seq) <= 127) begin
+          numbers_skipped += seq_distance(rx_expected, seq);
+          d2d_tb.u_scoreboard.allow_partner_losses(seq_distance(rx_expected, seq));
+        end else begin
+          fail($sformatf("DUT sent sequence %0d, expected %0d", seq, rx_expected));
+        end
+      end
       if (params.retry && seq_distance(ack_sent, seq) > window_limit())
         fail($sformatf("DUT sent flit %0d with %0d unacknowledged, over the window", seq, seq_distance(ack_sent, seq)));
       entry.content = content;
@@ -870,18 +912,17 @@ module partner_die
     if (state_sts == LINK_ACTIVE) up_since_request = 1'b1;
     if (lp_valid && !dut_in_reset) begin
       if (req_idle_cycles > 3) fail("RDI beat from the DUT while it does not request Active");
-      if (state_sts == LINK_RETRAIN && not_active_cycles > 3) fail("RDI beat from the DUT during Retrain");
+      if (state_sts != LINK_ACTIVE && up_since_request && not_active_cycles > 2)
+        fail($sformatf("RDI beat from the DUT in cycle %0d of RDI state %0d", not_active_cycles, state_sts));
       if (state_sts == LINK_RESET && !up_since_request) fail("RDI beat from the DUT before link-up");
     end
     if (!lp_valid && active_cycles > 8 && state_req == LINK_ACTIVE && !dut_in_reset)
       fail("rdi_lp_valid dropped while the link is Active");
 
     // RECEIVE
-    // The DUT sees Retrain a few cycles late through its registered ports,
-    // so after a short one its old stream may still arrive. Its new stream
-    // starts after the first idle cycle.
-    if (!lp_valid) rx_wait_idle = 1'b0;
-    if (lp_valid && state_sts == LINK_ACTIVE && !rx_wait_idle) begin
+    // The PHY carries a beat only in a cycle whose RDI state is Active, and
+    // the first beat that it carries after an exit starts a new stream.
+    if (lp_valid && state_sts == LINK_ACTIVE) begin
       if (params.fmt256) receive_beat256(lp_data);
       else               receive_beat68(lp_data);
     end
@@ -896,7 +937,14 @@ module partner_die
       pl_valid <= step.valid;
     end else begin
       // PHY STATES
-      case (state_sts)
+      // planned states first, link kept up
+      if (phy_plan.size() > 0 && state_req == LINK_ACTIVE && negotiated) begin
+        sts_next = phy_plan.pop_front();
+        if (state_sts == LINK_ACTIVE && sts_next == LINK_RETRAIN) start_retrain();
+        else if (state_sts == LINK_ACTIVE && sts_next != LINK_ACTIVE) start_excursion();
+        else if (state_sts == LINK_RETRAIN && sts_next == LINK_ACTIVE) end_retrain(1'b1);
+        else if (state_sts != LINK_ACTIVE && sts_next == LINK_ACTIVE) end_excursion();
+      end else case (state_sts)
         LINK_RESET: begin
           if (state_req != LINK_ACTIVE || !negotiated) excursion_left = 0;
           if (excursion_left > 0) begin
@@ -976,6 +1024,12 @@ module partner_die
       end
     end
 
+    // Receive framing restarts at every exit
+    if (state_sts == LINK_ACTIVE && sts_next != LINK_ACTIVE) begin
+      rx_count        = 0;
+      rx_half_waiting = 1'b0;
+    end
+
     state_sts <= sts_next;
   end
 
