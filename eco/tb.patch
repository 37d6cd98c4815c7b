diff --git a/tb/d2d_tb_tests.svh b/tb/d2d_tb_tests.svh
index e2d2cbb..07a2d25 100644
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
diff --git a/tb/partner_die.sv b/tb/partner_die.sv
index 413cb45..e181567 100644
--- a/tb/partner_die.sv
+++ b/tb/partner_die.sv
@@ -49,6 +49,9 @@ module partner_die
   int         pause_cycles = 6;
   int         corrupt_tx = 0;                  // next first transmissions to corrupt
   int         corrupt_rx = 0;                  // next received payload flits to corrupt
+  logic [1:0] corrupt_first [$];               // 256-byte halves to corrupt in the next first transmissions
+  logic [1:0] corrupt_replayed = 2'b00;        // 256-byte halves to corrupt in the next replayed flit
+  int         retrain_at_half1 = 0;            // Retrain cycles in place of half 1 of the last flit corrupted above
   bit         hold_acks = 1'b0;
   bit         nak_frozen = 1'b0;               // one Nak of the frozen number, then normal
   bit         ignore_acks = 1'b0;
@@ -62,6 +65,7 @@ module partner_die
 
   // STATISTICS
   int unsigned naks_received = 0;
+  int unsigned nak_headers = 0;                // with retry on or off
   int unsigned duplicates_seen = 0;
   int unsigned crc_failures = 0;
   int unsigned injected_rx = 0;
@@ -386,6 +390,16 @@ module partner_die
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
@@ -462,10 +476,13 @@ module partner_die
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
@@ -473,6 +490,24 @@ module partner_die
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
@@ -505,6 +540,8 @@ module partner_die
       return;
     end
 
+    if (kind == KIND_NAK) nak_headers++;
+
     if (protocol == 3'd0) begin
       if (kind == KIND_PAUSE) fail("DUT sent a pause flit");
       if (kind == KIND_EXPLICIT) fail("DUT sent a NOP flit with an explicit header");
