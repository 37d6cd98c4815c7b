diff --git a/tb/d2d_tb_tests.svh b/tb/d2d_tb_tests.svh
index 530195d..d920087 100644
--- a/tb/d2d_tb_tests.svh
+++ b/tb/d2d_tb_tests.svh
@@ -371,6 +371,136 @@ task automatic half_failures();
   take_down();
 endtask
 
+// NEW FLITS AROUND A REPLAY
+// Counts of the flits that each stack has had taken, for the delivery check
+task automatic offered_counts(output int unsigned counts [2]);
+  counts[0] = u_stack0.flits_accepted;
+  counts[1] = u_stack1.flits_accepted;
+endtask
+
+// Waits until every flit taken on FDI has reached the partner's stack model,
+// then checks that each stack's flits arrived once each. The scoreboard has
+// already compared order and content. The Acks then stand still long enough
+// to reach the DUT, so nothing is left unacknowledged for the next step.
+task automatic expect_delivered(string what, int unsigned accepted [2], int unsigned delivered [2],
+                                int unsigned offered [2]);
+  int waited = 0;
+  while (u_stack0.flits_to_send + u_stack1.flits_to_send > 0 || fdi0_lp_valid || fdi1_lp_valid
+         || u_scoreboard.to_partner[0].size() + u_scoreboard.to_partner[1].size() > 0) begin
+    tick(1);
+    if (++waited > 800)
+      fail($sformatf("%s: %0d of stack 0's and %0d of stack 1's flits not delivered to the partner", what,
+                     u_scoreboard.to_partner[0].size(), u_scoreboard.to_partner[1].size()));
+  end
+  tick(40);
+  for (int stack = 0; stack < 2; stack++) begin
+    int unsigned taken = ((stack == 0) ? u_stack0.flits_accepted : u_stack1.flits_accepted) - accepted[stack];
+    if (taken != offered[stack])
+      fail($sformatf("%s: stack %0d had %0d flits taken, %0d offered", what, stack, taken, offered[stack]));
+    if (u_scoreboard.delivered_to_partner[stack] - delivered[stack] != taken)
+      fail($sformatf("%s: %0d flits of stack %0d delivered to the partner for %0d sent", what,
+                     u_scoreboard.delivered_to_partner[stack] - delivered[stack], stack, taken));
+  end
+endtask
+
+// Acks held at N, one flit of stack 0 unacknowledged until the replay timer
+// expires, and a second flit of stack 0 offered so that its grant falls in
+// the cycles around the expiry. A flit of stack 1 follows, which shows a
+// numbering that has slipped. The hold ends after the replay.
+task automatic replay_timer_meets_grant(int timer);
+  int unsigned accepted [2];
+  int unsigned delivered [2];
+  int unsigned followed = u_partner.replays_followed;
+  bring_up(CAP_68_ONLY, CAP_BOTH, 8'h00, 12'(timer), 4'd15);
+  u_partner.replay_allowed = 1'b1;
+  tick(40);
+  for (int shift = -4; shift <= 5; shift++) begin
+    string what = $sformatf("timer replay, second flit offered %0d cycles after the first", timer + shift);
+    offered_counts(accepted);
+    delivered = u_scoreboard.delivered_to_partner;
+    u_partner.frozen_ack = u_partner.ack_number;
+    u_partner.hold_acks  = 1'b1;
+    u_stack0.flits_to_send = 1;
+    tick(timer + shift);
+    u_stack0.flits_to_send = 1;
+    tick(40);
+    u_partner.hold_acks = 1'b0;
+    u_stack1.flits_to_send = 1;
+    expect_delivered(what, accepted, delivered, '{2, 1});
+  end
+  if (u_partner.replays_followed == followed) fail("timer replay: no replay from the DUT seen to its newest flit");
+  take_down();
+endtask
+
+// A NOP from the DUT fails its CRC at the partner, which answers with a Nak of
+// M while flit M+1 of stack 0 is on its way. A second flit of stack 0 is
+// offered so that its grant falls in the cycles around the Nak's arrival.
+task automatic replay_nak_meets_grant();
+  int unsigned accepted [2];
+  int unsigned delivered [2];
+  int unsigned followed = u_partner.replays_followed;
+  bring_up(CAP_68_ONLY, CAP_BOTH, 8'h00, 12'hFFF, 4'd15);
+  u_partner.replay_allowed = 1'b1;
+  tick(40);
+  for (int shift = 3; shift <= 12; shift++) begin
+    string       what = $sformatf("Nak replay, second flit offered %0d cycles after the first", shift);
+    int unsigned nops = u_partner.injected_nops;
+    offered_counts(accepted);
+    delivered = u_scoreboard.delivered_to_partner;
+    for (int step = 0; step <= 4 || step <= shift; step++) begin
+      if (step == 0) u_stack0.flits_to_send++;
+      if (step == shift) u_stack0.flits_to_send++;
+      if (step == 4) u_partner.corrupt_rx_nop = 1;
+      tick(1);
+    end
+    tick(30);
+    if (u_partner.injected_nops == nops) fail($sformatf("%s: no NOP from the DUT to corrupt", what));
+    u_stack1.flits_to_send = 1;
+    expect_delivered(what, accepted, delivered, '{2, 1});
+  end
+  if (u_partner.replays_followed == followed) fail("Nak replay: no replay from the DUT seen to its newest flit");
+  take_down();
+endtask
+
+// SEQUENCE GAPS, TWO IN A BEAT
+// Every payload flit of the partner carries an explicit header, so after a
+// lost flit both flits that end in one beat can be gaps.
+task automatic gaps_in_pairs(int episodes);
+  logic [31:0] crc_before, gaps_before, value;
+  int unsigned gaps_sent_before, injected_before;
+  bring_up(CAP_68_ONLY, CAP_BOTH);
+  u_partner.naks_allowed   = 1'b1;
+  u_partner.replay_allowed = 1'b1;
+  u_partner.all_explicit   = 1'b1;
+  u_partner.saturate       = 1'b1;
+  tick(50);
+  read_register(REG_CRC_ERRORS, crc_before);
+  read_register(REG_PROTO_ERRORS, gaps_before);
+  gaps_sent_before = u_partner.gaps_sent;
+  injected_before  = u_partner.injected_tx;
+
+  // two corrupted flits in a row in every other episode
+  for (int i = 0; i < episodes; i++) begin
+    u_partner.corrupt_tx = 1 + i % 2;
+    tick(120);
+  end
+  drain();
+  u_partner.all_explicit = 1'b0;
+
+  read_register(REG_CRC_ERRORS, value);
+  $display("explicit headers only: %0d corrupted flits, CRC_ERRORS rose by %0d", u_partner.injected_tx - injected_before, value - crc_before);
+  if (value - crc_before != u_partner.injected_tx - injected_before)
+    fail_at_end($sformatf("explicit headers only: CRC_ERRORS rose by %0d for %0d corrupted flits",
+                          value - crc_before, u_partner.injected_tx - injected_before));
+  read_register(REG_PROTO_ERRORS, value);
+  $display("explicit headers only: %0d sequence gaps sent, PROTO_ERRORS rose by %0d", u_partner.gaps_sent - gaps_sent_before, value - gaps_before);
+  if (u_partner.gaps_sent - gaps_sent_before < 2 * episodes) fail("explicit headers only: too few sequence gaps sent");
+  if (value - gaps_before != u_partner.gaps_sent - gaps_sent_before)
+    fail_at_end($sformatf("explicit headers only: PROTO_ERRORS rose by %0d for %0d flits numbered past a lost one",
+                          value - gaps_before, u_partner.gaps_sent - gaps_sent_before));
+  take_down();
+endtask
+
 task automatic test_crc_replay();
   bring_up(CAP_68_ONLY, CAP_BOTH);
   crc_errors(3);
@@ -402,6 +532,9 @@ task automatic test_crc_replay();
   figure_against_fdi(1'b1);
 
   half_failures();
+
+  gaps_in_pairs(6);
+  replay_timer_meets_grant(100);
 endtask
 
 // REPLAY WINDOW AND SEQUENCE WRAP
@@ -585,11 +718,48 @@ task automatic phy_excursions(bit fmt256);
   take_down();
 endtask
 
+// Stack 1 offers one flit and then two in the next beat, and the PHY enters
+// Retrain for 11 cycles at a sweep of times around the grant of the first.
+// After the Retrain the first flit still unacknowledged must lead the replay,
+// and every flit must reach the partner once.
+task automatic retrain_meets_grant();
+  int unsigned accepted [2];
+  int unsigned delivered [2];
+  int          hits = 0;
+  bring_up(CAP_68_ONLY, CAP_BOTH);
+  u_partner.replay_allowed = 1'b1;
+  tick(40);
+  for (int delay = 0; delay <= 9; delay++) begin
+    string what = $sformatf("Retrain %0d cycles after the first offer", delay);
+    int    waited = 0;
+    offered_counts(accepted);
+    delivered = u_scoreboard.delivered_to_partner;
+    for (int step = 0; step <= 1 || step <= delay; step++) begin
+      if (step == 0) u_stack1.flits_to_send = 1;
+      if (step == 1) u_stack1.flits_to_send = 2;
+      if (step == delay) u_partner.retrain_cycles = 11;
+      tick(1);
+    end
+    while (fdi1_pl_state_sts != LINK_RETRAIN) begin
+      tick(1);
+      if (++waited > 20) fail($sformatf("%s: FDI status never read Retrain", what));
+    end
+    // all three taken on FDI and none at the partner when the Retrain began
+    if (u_stack1.flits_accepted - accepted[1] == 3 && u_scoreboard.delivered_to_partner[1] == delivered[1]) hits++;
+    wait_link_active(100);
+    expect_delivered(what, accepted, delivered, '{0, 3});
+  end
+  $display("Retrain after a grant: %0d of 10 Retrains began with the three flits taken and none delivered", hits);
+  if (hits == 0) fail("Retrain after a grant: no Retrain met flits in the adapter");
+  take_down();
+endtask
+
 task automatic test_retrain();
   retrain_with_outstanding(1'b0);
   retrain_with_outstanding(1'b1);
   phy_excursions(1'b0);
   phy_excursions(1'b1);
+  retrain_meets_grant();
 endtask
 
 // RESET OF THE LINK DOMAIN ALONE
@@ -698,6 +868,81 @@ task automatic pulse_sb_reset(real width_ns, real phase_ns, bit partner_message)
   if (u_sideband.rounds_completed == rounds) fail("link came up after rst_sb_n without a new negotiation");
 endtask
 
+// A long rst_sb_n with the link up: the link domain must show Reset on FDI
+// status within 12 clk_link cycles, while the sideband is still in reset.
+task automatic sb_reset_held(int width_cycles);
+  int waited = 0;
+  @(posedge clk_sb);
+  #(1.0);
+  rst_sb_n = 1'b0;
+  while (fdi0_pl_state_sts != LINK_RESET) begin
+    @(posedge clk_link);
+    if (++waited > 12) begin
+      fail($sformatf("rst_sb_n held for %0d clk_sb cycles: FDI status still %0d", width_cycles, fdi0_pl_state_sts));
+      break;
+    end
+  end
+  $display("rst_sb_n held: FDI status Reset %0d clk_link cycles after the assertion", waited);
+  repeat (width_cycles) @(posedge clk_sb);
+  #(1.0);
+  rst_sb_n = 1'b1;
+  wait_link_active();
+endtask
+
+// The partner restarts negotiation while the link is up, resolves and sends
+// its parameters, and rst_sb_n comes before link-up. The partner then waits
+// for the DUT's parameters and ignores capabilities, so the DUT must bring the
+// link up again on its own, without a new link_enable. With hold_params the
+// partner takes only half of the DUT's parameters before the reset.
+task automatic sb_reset_before_link_up(int width_cycles, bit hold_params);
+  string       what = $sformatf("rst_sb_n of %0d clk_sb cycles after the partner's parameters%s", width_cycles,
+                                hold_params ? ", the DUT's held" : "");
+  int          caps_before  = u_sideband.caps_received;
+  int          rounds       = u_sideband.rounds_completed;
+  int          downs_before;
+  int          waited       = 0;
+  logic [31:0] status;
+
+  u_sideband.restart(1'b1);
+  while (u_sideband.caps_received == caps_before) begin
+    tick(1);
+    if (++waited > 2000) fail($sformatf("%s: DUT did not answer the partner's capabilities", what));
+  end
+  if (hold_params) begin
+    u_sideband.stall_after_beats = 2;
+    while (!u_sideband.params_sent || !u_sideband.stalled) begin
+      tick(1);
+      if (++waited > 2000) fail($sformatf("%s: parameters not exchanged", what));
+    end
+  end
+  if (u_sideband.negotiated || fdi0_pl_state_sts == LINK_ACTIVE)
+    fail($sformatf("%s: link came up before the reset", what));
+
+  @(posedge clk_sb);
+  #(0.9);
+  rst_sb_n = 1'b0;
+  u_sideband.stall_release = hold_params;
+  caps_before  = u_sideband.caps_received;
+  downs_before = u_sideband.link_downs_received;
+  #(sb_period * width_cycles);
+  rst_sb_n = 1'b1;
+
+  waited = 0;
+  while (!(fdi0_pl_state_sts == LINK_ACTIVE && rdi_pl_state_sts == LINK_ACTIVE)) begin
+    tick(1);
+    if (++waited > 4000) begin
+      read_register(REG_STATUS, status);
+      fail($sformatf("%s: no link-up within 4000 cycles, STATUS %h (nego_fail %0d), %0d link downs and %0d capabilities from the DUT since the reset",
+                     what, status[7:0], status[7], u_sideband.link_downs_received - downs_before,
+                     u_sideband.caps_received - caps_before));
+    end
+  end
+  if (u_sideband.rounds_completed == rounds) fail($sformatf("%s: link came up without a new negotiation", what));
+  read_register(REG_CTRL, status);
+  if (status[0] != 1'b1) fail($sformatf("%s: CTRL.link_enable not kept", what));
+  tick(40);
+endtask
+
 task automatic test_sb_reset();
   logic [7:0] cap = 8'h17;
   int         caps_before;
@@ -710,6 +955,14 @@ task automatic test_sb_reset();
     tick(80);
   end
 
+  // Link-up withdrawn while rst_sb_n is still asserted
+  sb_reset_held(40);
+
+  // rst_sb_n between the partner's resolution and link-up
+  sb_reset_before_link_up(6, 1'b1);
+  sb_reset_before_link_up(17, 1'b0);
+  sb_reset_before_link_up(30, 1'b1);
+
   // configuration survives, link came back with it
   expect_register(REG_CAP, 32'hFF, {24'b0, cap});
   expect_register(REG_PROTO, 32'h77, 32'h43);
@@ -790,6 +1043,43 @@ task automatic negotiate_once(logic [7:0] cap, logic [7:0] partner_cap);
   take_down();
 endtask
 
+// LINK DOWN WHILE 256-BYTE FLITS STREAM
+// The partner streams flits to one stack back to back and link_enable is
+// written 0 at a sweep of offsets from a flit boundary of that stream. The
+// stack model checks that half 1 follows every half 0 in the next cycle.
+// Halves delivered once FDI status reads Reset are counted, to show that
+// the sweep met the stream at the link down.
+task automatic link_down_in_stream(int stack, int offset, ref int late_halves);
+  cfg_result_t result;
+  logic [7:0]  tag;
+  int unsigned received = u_scoreboard.delivered_to_stack[stack];
+  int          waited = 0;
+  bring_up(CAP_256_ONLY, CAP_BOTH);
+  u_partner.saturate_stack = stack;
+  u_partner.saturate       = 1'b1;
+  tick(40);
+  while (u_partner.tx_half_waiting) tick(1);
+  tick(offset);
+  tag = u_cfg.request(4'h1, REG_CTRL, 32'd0, 1'b1);
+  while (fdi0_pl_state_sts == LINK_ACTIVE) begin
+    tick(1);
+    if (++waited > 200) fail("link_enable written 0, but FDI status stays Active");
+  end
+  for (int i = 0; i < 4; i++) begin
+    if ((stack == 0) ? fdi0_pl_valid : fdi1_pl_valid) late_halves++;
+    tick(1);
+  end
+  u_cfg.wait_result(tag, result);
+  if (result.status != 4'd0) fail($sformatf("write of 0 to CTRL: status %0d", result.status));
+  wait_link_down();
+  u_partner.saturate = 1'b0;
+  u_partner.source.delete();
+  u_partner.saturate_stack = -1;
+  tick(10);
+  if (u_scoreboard.delivered_to_stack[stack] == received)
+    fail($sformatf("link down in a 256-byte stream to stack %0d: no flit delivered before it", stack));
+endtask
+
 task automatic test_negotiation();
   logic [7:0] formats [3] = '{8'h01, 8'h02, 8'h03};
   int         delays [3] = '{0, 1000, 10000};
@@ -906,6 +1196,13 @@ task automatic test_negotiation();
   tick(50);
   drain();
   take_down();
+
+  for (int stack = 1; stack >= 0; stack--) begin
+    int late_halves = 0;
+    for (int offset = 0; offset < 4; offset++) link_down_in_stream(stack, offset, late_halves);
+    $display("link down in a 256-byte stream to stack %0d: %0d halves delivered after FDI status read Reset", stack, late_halves);
+    if (late_halves == 0) fail($sformatf("link down in a 256-byte stream to stack %0d: the sweep met no flit in delivery", stack));
+  end
 endtask
 
 // CONFIGURATION PACKETS
@@ -1382,4 +1679,6 @@ task automatic test_retry_cex();
   // resumes in the first Active cycle after it.
   for (int fmt = 0; fmt < 2; fmt++)
     cex_lost_at_retrain(1'(fmt), 0, 0, 0);
+
+  replay_nak_meets_grant();
 endtask
diff --git a/tb/partner_die.sv b/tb/partner_die.sv
index 27f07c1..8d4474f 100644
--- a/tb/partner_die.sv
+++ b/tb/partner_die.sv
@@ -43,12 +43,15 @@ module partner_die
   // CONTROLS
   logic [2:0] protocol_id [2] = '{3'd1, 3'd2};
   bit         saturate = 1'b0;
+  int         saturate_stack = -1;             // stack of the saturating flits, -1 for both in turn
+  bit         all_explicit = 1'b0;             // every payload flit with an explicit header
   int         flits_between = 0;               // NOP flits placed between payload flits
   int         idle_percent = 0;                // beats left out without a pause flit
   int         pause_after = -1;                // payload flits before the next pause flit
   int         pause_cycles = 6;
   int         corrupt_tx = 0;                  // next first transmissions to corrupt
   int         corrupt_rx = 0;                  // next received payload flits to corrupt
+  int         corrupt_rx_nop = 0;              // next received NOP flits to corrupt
   logic [1:0] corrupt_first [$];               // 256-byte halves to corrupt in the next first transmissions
   logic [1:0] corrupt_replayed = 2'b00;        // 256-byte halves to corrupt in the next replayed flit
   int         retrain_at_half1 = 0;            // Retrain cycles in place of half 1 of the last flit corrupted above
@@ -80,6 +83,8 @@ module partner_die
   int unsigned gaps_received = 0;
   int unsigned replay_starts_checked = 0;
   int unsigned gaps_sent = 0;                  // flits between a lost one and its replay that the DUT numbers
+  int unsigned injected_nops = 0;
+  int unsigned replays_followed = 0;           // DUT replays seen from their first flit to the newest
   logic [7:0]  frozen_ack = '0;
   logged_t     payload_log [$];
   int unsigned payloads_received = 0;          // payload flits from the DUT with a good CRC
@@ -112,6 +117,7 @@ module partner_die
   longint      ack_steady_since = 0;
   logic [7:0]  lost_seq = '0;              // first transmission corrupted, replay not yet sent
   bit          lost_open = 1'b0;
+  bit          gap_candidate = 1'b0;       // last payload header numbered past the lost flit
 
   // RECEIVE STATE
   logic [31:0] rx_dword [49];
@@ -133,6 +139,22 @@ module partner_die
   bit          rx_wait_idle = 1'b0;        // DUT beats from before a Retrain still arriving
   flit256_t    rx_store [256];
   bit          rx_store_stack [256];
+  bit          injected_nop = 1'b0;        // the flit corrupted last was a NOP
+
+  // DUT TRANSMISSIONS BY NUMBER
+  // Every payload flit from the DUT whose number is known, delivered or not,
+  // so that a number that comes again must carry the same flit.
+  bit          seen_known = 1'b0;          // number of the last payload flit known
+  logic [7:0]  seen_last = '0;
+  bit          seen_any = 1'b0;
+  logic [7:0]  seen_newest = '0;
+  bit          seen_valid [256];
+  flit256_t    seen_body [256];
+  bit          seen_stack [256];
+  bit          replay_open = 1'b0;         // a replay runs toward replay_end
+  logic [7:0]  replay_from = '0;           // first number of the replay
+  logic [7:0]  replay_at = '0;             // last number of the replay so far
+  logic [7:0]  replay_end = '0;
 
   // PHY STATE
   int          phy_wait = 0;
@@ -241,6 +263,11 @@ module partner_die
     rx_expect_explicit = 1'b1;
     rx_check_replay  = 1'b0;
     lost_open        = 1'b0;
+    gap_candidate    = 1'b0;
+    seen_known       = 1'b0;
+    seen_any         = 1'b0;
+    replay_open      = 1'b0;
+    foreach (seen_valid[i]) seen_valid[i] = 1'b0;
     source.delete();
   endfunction
 
@@ -249,6 +276,8 @@ module partner_die
   function automatic void start_retrain();
     retrains++;
     rx_wait_idle    = 1'b1;
+    seen_known      = 1'b0;
+    replay_open     = 1'b0;
     rx_check_replay = params.retry && cycle - ack_steady_since >= 20;
     rx_replay_from  = seq_next(ack_sent);
   endfunction
@@ -265,6 +294,8 @@ module partner_die
   function automatic void start_excursion();
     excursions++;
     rx_wait_idle = 1'b1;
+    seen_known   = 1'b0;
+    replay_open  = 1'b0;
   endfunction
 
   function automatic void end_excursion();
@@ -351,14 +382,16 @@ module partner_die
     // flit after a jump has to be explicit.
     if (flit.seq != seq_next(tx_last_sent)) tx_explicit_next = 1'b1;
     tx_last_sent = flit.seq;
-    explicit = tx_explicit_next || !params.retry;
+    explicit = tx_explicit_next || !params.retry || all_explicit;
 
     // After a lost flit the DUT drops implicit flits, and every explicit flit
-    // before the replay is a sequence gap, which clears the trust flag again.
+    // numbered past it before the replay is a sequence gap, which clears the
+    // trust flag again. The count waits for the corruption choice of the flit.
+    gap_candidate = 1'b0;
     if (lost_open && flit.seq == lost_seq) begin
       lost_open = 1'b0;
     end else if (lost_open && explicit) begin
-      gaps_sent++;
+      gap_candidate = seq_distance(lost_seq, flit.seq) >= 1 && seq_distance(lost_seq, flit.seq) <= 127;
     end
 
     if (explicit) header = make_header(flit.seq, KIND_EXPLICIT, 1'b0, 3'd0, 2'd0);
@@ -377,7 +410,7 @@ module partner_die
     bit       payload = 1'b0;
     sent = '{default: '0};
     sent.entry.fmt256 = params.fmt256;
-    if (saturate && source.size() < 2) add_flits(2, -1);
+    if (saturate && source.size() < 2) add_flits(2, saturate_stack);
 
     if (replaying) begin
       flit = unacked[replay_index];
@@ -408,12 +441,19 @@ module partner_die
     return body;
   endfunction
 
+  // The DUT expects the first lost flit again, so a later loss before its
+  // replay keeps that number.
   function automatic void mark_lost();
-    if (!params.retry) return;
+    if (!params.retry || lost_open) return;
     lost_seq      = tx_seq;
     lost_open     = 1'b1;
   endfunction
 
+  function automatic void count_gap(bit corrupted);
+    if (gap_candidate && !corrupted) gaps_sent++;
+    gap_candidate = 1'b0;
+  endfunction
+
   function automatic flit256_t corrupt(flit256_t flit, int bits);
     int position = $urandom_range(bits - 1);
     flit[position] = !flit[position];
@@ -473,7 +513,9 @@ module partner_die
           injected_tx++;
           flit = 544'(corrupt({1504'b0, flit}, 544));
           mark_lost();
+          count_gap(1'b1);
         end
+        count_gap(1'b0);
         if (sent.first && pause_after > 0) pause_after--;
       end
 
@@ -519,7 +561,9 @@ module partner_die
       injected_tx++;
       flit = corrupt(flit, 2048);
       mark_lost();
+      count_gap(1'b1);
     end
+    count_gap(1'b0);
 
     // chosen halves
     if (sent.first && corrupt_first.size() > 0) begin
@@ -548,6 +592,52 @@ module partner_die
     return flit[1023:0];
   endfunction
 
+  // REPLAYS FROM THE DUT
+  // A replay starts with an explicit header at a number already sent. It must
+  // run without a gap to the newest flit sent before it, and every flit sent
+  // ahead of its first flit belongs to it, so no new number may come first.
+  function automatic void watch_transmission(logic [15:0] header, flit256_t content);
+    logic [7:0] seq;
+    bit         explicit = header[9:8] == KIND_EXPLICIT;
+    int         ahead;
+    if (!params.retry) return;
+    if (explicit)        seq = header[7:0];
+    else if (seen_known) seq = seq_next(seen_last);
+    else                 return;
+    seen_known = 1'b1;
+    seen_last  = seq;
+
+    ahead = seen_any ? seq_distance(seen_newest, seq) : 1;
+    if (ahead >= 1 && ahead <= 127) begin
+      if (replay_open)
+        fail($sformatf("new flit %0d sent before the replay from %0d reached %0d, the newest flit sent ahead of it",
+                       seq, replay_from, replay_end));
+      // numbers passed over were never seen here
+      for (logic [7:0] skipped = seen_any ? seq_next(seen_newest) : seq; skipped != seq; skipped = seq_next(skipped))
+        seen_valid[skipped] = 1'b0;
+      seen_any          = 1'b1;
+      seen_newest       = seq;
+      seen_valid[seq]   = 1'b1;
+      seen_body[seq]    = content;
+      seen_stack[seq]   = header[10];
+      return;
+    end
+
+    if (seen_valid[seq] && (seen_body[seq] != content || seen_stack[seq] != header[10]))
+      fail($sformatf("flit %0d sent again from stack %0d with another body, first sent from stack %0d: a new flit took its number",
+                     seq, header[10], seen_stack[seq]));
+    if (explicit && !(replay_open && seq == seq_next(replay_at))) begin
+      replay_open = 1'b1;
+      replay_from = seq;
+      replay_end  = seen_newest;
+    end
+    replay_at = seq;
+    if (replay_open && seq == replay_end) begin
+      replay_open = 1'b0;
+      replays_followed++;
+    end
+  endfunction
+
   // RECEIVE, ONE FLIT
   function automatic void receive_flit(flit256_t flit, bit crc_good, bit injected, place_t place);
     logic [15:0] header = flit[15:0];
@@ -562,6 +652,10 @@ module partner_die
     if (!crc_good) begin
       crc_failures++;
       if (!injected) fail("CRC error on a flit from the DUT");
+      if (!injected_nop) begin
+        seen_known  = 1'b0;
+        replay_open = 1'b0;
+      end
       rx_trusted = 1'b0;
       if (!rx_nak_outstanding) begin
         nak_request        = 1'b1;
@@ -591,6 +685,7 @@ module partner_die
     else               content = {1536'b0, flit[527:16]};
     if (log_payloads) payload_log.push_back('{header, content, cycle});
     payloads_received++;
+    watch_transmission(header, content);
     last_payload_header = header;
     if (restart_payload_due) begin
       restart_payload_header = header;
@@ -662,6 +757,13 @@ module partner_die
   endfunction
 
   function automatic bit inject_rx(flit256_t flit);
+    injected_nop = 1'b0;
+    if (flit[13:11] == 3'd0 && corrupt_rx_nop > 0) begin
+      corrupt_rx_nop--;
+      injected_nops++;
+      injected_nop = 1'b1;
+      return 1'b1;
+    end
     if (corrupt_rx == 0 || flit[13:11] == 3'd0) return 1'b0;
     corrupt_rx--;
     injected_rx++;
diff --git a/tb/partner_sideband.sv b/tb/partner_sideband.sv
index f5ba865..af46756 100644
--- a/tb/partner_sideband.sv
+++ b/tb/partner_sideband.sv
@@ -41,6 +41,7 @@ module partner_sideband
   // STATISTICS
   int unsigned caps_received = 0;
   int unsigned link_downs_received = 0;
+  int unsigned caps_ignored = 0;              // received with the parameters resolved
   int unsigned cut_messages = 0;
   int unsigned rounds_completed = 0;
   logic [7:0]  dut_cap = '0;
@@ -86,6 +87,11 @@ module partner_sideband
     caps_sent = 1'b1;
   endfunction
 
+  // Nothing sent, nothing received and no link since the last round ended
+  function automatic bit idle();
+    return !caps_sent && !dut_cap_known && !params_queued && !params_owed && !negotiated;
+  endfunction
+
   function automatic void new_round();
     negotiated    = 1'b0;
     params_sent   = 1'b0;
@@ -133,7 +139,14 @@ module partner_sideband
         caps_received++;
         if (check_dut_cap && data[7:0] != expected_dut_cap)
           fail($sformatf("DUT advertised capabilities %h, configured %h", data[7:0], expected_dut_cap));
-        if (negotiated || params_queued) new_round();
+        // Capabilities restart negotiation only while the link is up. Once
+        // the parameters are resolved, they are ignored until the round ends.
+        if (negotiated) begin
+          new_round();
+        end else if (params_queued || params_owed) begin
+          caps_ignored++;
+          return;
+        end
         dut_cap       = data[7:0];
         dut_cap_known = 1'b1;
         resolve_and_answer();
@@ -162,7 +175,9 @@ module partner_sideband
       SB_LINK_DOWN: begin
         if (has_data) fail("sideband link down from the DUT with data");
         link_downs_received++;
-        new_round();
+        // A link down while idle is ignored. The partner answers the DUT's
+        // capabilities with its own, so a restart waits for them.
+        if (!idle()) new_round();
       end
       default: fail($sformatf("unknown sideband opcode %h from the DUT", opcode));
     endcase
