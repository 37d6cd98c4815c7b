// RUNS OF THE TOP-LEVEL TESTBENCH

localparam logic [7:0] CAP_68_ONLY  = 8'h15;
localparam logic [7:0] CAP_256_ONLY = 8'h16;
localparam logic [7:0] CAP_BOTH     = 8'h17;

// WORKLOAD
task automatic measure_workload(bit fmt256, output real tx_rate, output real rx_rate);
  longint start;
  bring_up(fmt256 ? CAP_256_ONLY : CAP_68_ONLY, CAP_BOTH);
  traffic(1'b1);
  tick(300);
  start = cycle + 1;
  u_scoreboard.start_window(start, start + 1500);
  tick(1500 + 40);
  tx_rate = u_scoreboard.tx_beats_per_cycle();
  rx_rate = u_scoreboard.rx_beats_per_cycle();
  u_scoreboard.measure = 1'b0;
  $display("%0d-byte flits: %0.3f transmit and %0.3f receive beats per cycle, %0d and %0d flits delivered",
           fmt256 ? 256 : 68, tx_rate, rx_rate,
           u_scoreboard.delivered_to_partner[0] + u_scoreboard.delivered_to_partner[1],
           u_scoreboard.delivered_to_stack[0] + u_scoreboard.delivered_to_stack[1]);
  drain();
  take_down();
endtask

task automatic test_workload();
  real tx68, rx68, tx256, rx256;
  longint start = cycle;
  measure_workload(1'b0, tx68, rx68);
  measure_workload(1'b1, tx256, rx256);
  if (u_stack0.flits_accepted == 0 || u_stack1.flits_accepted == 0) fail("a stack sent nothing");
  $display("FIGURE tx_beats_per_cycle %0.3f", (tx68 < tx256) ? tx68 : tx256);
  $display("FIGURE rx_beats_per_cycle %0.3f", (rx68 < rx256) ? rx68 : rx256);
  $display("FIGURE cycles %0d", cycle - start);
endtask

// TRANSMIT FIGURE AGAINST FDI
// The stacks offer less than the RDI rate, so NOP flits fill the rest of the
// window, and a lost flit and a Nak of received flits bring replays.
task automatic figure_against_fdi(bit fmt256);
  int     length = 2000;
  int     duplicates;
  int     figure;
  int     taken;
  longint start;
  bring_up(fmt256 ? CAP_256_ONLY : CAP_68_ONLY, CAP_BOTH);
  u_partner.replay_allowed = 1'b1;
  u_stack0.saturate = 1'b0;
  u_stack1.saturate = 1'b0;
  u_stack0.gap_percent = 80;
  u_stack1.gap_percent = 80;
  traffic(1'b1);
  tick(200);
  start = cycle + 1;
  u_scoreboard.start_window(start, start + length);
  duplicates = u_partner.duplicates_seen;

  // The last error comes over 1000 cycles before the window closes, so no replay is pending at its end
  for (int round = 0; round < 2; round++) begin
    tick(150);
    u_partner.corrupt_rx = 1;
    tick(150);
    u_partner.frozen_ack = u_partner.ack_number;
    u_partner.hold_acks  = 1'b1;
    tick(40);
    u_partner.nak_frozen = 1'b1;
    tick(60);
    u_partner.hold_acks = 1'b0;
    tick(150);
  end
  tick(int'(start + length + 40 - cycle));
  u_scoreboard.measure = 1'b0;

  // Flits in flight at the window's edges are counted on one side only. T0
  // and T1 hold at most five beats of each stack (34 dwords each) and T2 to
  // T5 one transmit cycle each (a beat and a 16-dword leftover at most), so
  // the two counts differ by no more than 10 x 34 + 4 x 48 = 532 dwords.
  figure = u_scoreboard.tx_window_dwords();
  taken  = u_scoreboard.fdi_tx_dwords;
  $display("%0d-byte flits: %0d dwords taken on FDI and %0d counted by the transmit figure in %0d cycles, %0d replayed flits",
           fmt256 ? 256 : 68, taken, figure, length, u_partner.duplicates_seen - duplicates);
  if (u_partner.duplicates_seen == duplicates) fail("no replayed flit inside the figure window");
  if (taken > 28 * length) fail("figure window holds too few NOP flits");
  if (figure > taken + 532 || taken > figure + 532)
    fail($sformatf("transmit figure counted %0d dwords in its window, but the stacks had %0d taken on FDI (%0d-byte flits)",
                   figure, taken, fmt256 ? 256 : 68));
  drain();
  take_down();
endtask

// LATENCY
task automatic measure_latency(bit fmt256, int flits);
  bring_up(fmt256 ? CAP_256_ONLY : CAP_68_ONLY, CAP_BOTH);
  u_scoreboard.latency_enable = 1'b1;
  u_partner.flits_between = 20;
  u_partner.add_flits(flits, -1);
  for (int i = 0; i < flits; i++) begin
    if (i % 2 == 0) u_stack0.flits_to_send = 1;
    else            u_stack1.flits_to_send = 1;

    // 256-byte flits alternate 12 and 13 cycles apart, because the transmitter
    // sends NOP halves on a phase that toggles every cycle and an even spacing
    // would meet only one of its two halves.
    tick((fmt256 && i % 2 == 1) ? 13 : 12);
  end
  tick(100);
  u_scoreboard.latency_enable = 1'b0;
  u_partner.flits_between = 0;
  drain();
  take_down();
endtask

task automatic test_latency();
  measure_latency(1'b0, 40);
  $display("68-byte flits: %0d transmit and %0d receive start offsets seen",
           u_scoreboard.tx_latency_by_offset.num(), u_scoreboard.rx_latency_by_offset.num());
  foreach (u_scoreboard.tx_latency_by_offset[offset])
    $display("  transmit offset %2d: %0d cycles", offset, u_scoreboard.tx_latency_by_offset[offset]);
  foreach (u_scoreboard.rx_latency_by_offset[offset])
    $display("  receive offset %2d: %0d cycles", offset, u_scoreboard.rx_latency_by_offset[offset]);
  if (u_scoreboard.tx_latency_by_offset.num() < 17 || u_scoreboard.rx_latency_by_offset.num() < 17)
    fail("latency run did not reach 17 dword offsets in each direction");
  measure_latency(1'b1, 10);
  if (u_scoreboard.tx_latency_worst <= 0 || u_scoreboard.rx_latency_worst <= 0) fail("no latency measured");
  foreach (u_scoreboard.tx_flits256_by_latency[latency])
    $display("256-byte flits: %0d transmitted in %0d cycles", u_scoreboard.tx_flits256_by_latency[latency], latency);
  $display("256-byte flits: %0d and %0d launched an even and an odd number of cycles after they were sampled",
           u_scoreboard.tx_flits256_by_parity[0], u_scoreboard.tx_flits256_by_parity[1]);
  if (u_scoreboard.tx_flits256_by_parity[0] == 0 || u_scoreboard.tx_flits256_by_parity[1] == 0)
    fail("latency run met the transmit phase of 256-byte flits on one half only");
  $display("FIGURE tx_latency_cycles %0d", u_scoreboard.tx_latency_worst);
  $display("FIGURE rx_latency_cycles %0d", u_scoreboard.rx_latency_worst);
endtask

// CRC ERRORS, REPLAY TIMER AND REPLAY LIMIT
task automatic crc_errors(int events);
  logic [31:0] crc_before, replays_before, gaps_before, value;
  int          naks_before, injected_before, gaps_sent_before;
  read_register(REG_CRC_ERRORS, crc_before);
  read_register(REG_REPLAYS, replays_before);
  read_register(REG_PROTO_ERRORS, gaps_before);
  gaps_sent_before = u_partner.gaps_sent;
  u_partner.naks_allowed   = 1'b1;
  u_partner.replay_allowed = 1'b1;
  naks_before     = u_partner.naks_received;
  injected_before = u_partner.injected_tx;
  u_stack0.gap_percent = 30;
  u_stack1.gap_percent = 30;
  traffic(1'b1);
  tick(100);

  // partner to DUT, one error event at a time
  for (int i = 0; i < events; i++) begin
    u_partner.corrupt_tx = 1;
    tick(150);
  end
  if (u_partner.naks_received - naks_before != events)
    fail($sformatf("%0d corrupted flits to the DUT drew %0d Naks", events, u_partner.naks_received - naks_before));

  // DUT to partner
  for (int i = 0; i < events; i++) begin
    u_partner.corrupt_rx = 1;
    tick(150);
  end

  // partner ignores the DUT's Acks, so its replays bring duplicates
  u_partner.ignore_acks = 1'b1;
  tick(u_partner.partner_timer + 100);
  u_partner.ignore_acks = 1'b0;
  drain();
  u_stack0.gap_percent = 0;
  u_stack1.gap_percent = 0;

  read_register(REG_CRC_ERRORS, value);
  if (value - crc_before != u_partner.injected_tx - injected_before)
    fail($sformatf("CRC_ERRORS rose by %0d for %0d corrupted flits", value - crc_before, u_partner.injected_tx - injected_before));
  read_register(REG_REPLAYS, value);
  if (value - replays_before != events)
    fail($sformatf("REPLAYS rose by %0d for %0d Naks", value - replays_before, events));

  // Sequence gaps after the corrupted flits. A wrong count is reported at
  // the end of the run, so that the replay checks after it still run.
  read_register(REG_PROTO_ERRORS, value);
  if (u_partner.gaps_sent == gaps_sent_before) fail("no sequence gap followed a corrupted flit");
  if (value - gaps_before != u_partner.gaps_sent - gaps_sent_before)
    fail_at_end($sformatf("PROTO_ERRORS rose by %0d for %0d flits numbered past a corrupted one (%0d-byte flits)",
                          value - gaps_before, u_partner.gaps_sent - gaps_sent_before, u_partner.params.fmt256 ? 256 : 68));
endtask

task automatic replay_timer_and_limit(bit fmt256);
  logic [31:0] replays_before, value;
  longint      hold_start, error_cycle;
  int          timer = 64;
  int          limit = 4;
  bring_up(fmt256 ? CAP_256_ONLY : CAP_68_ONLY, CAP_BOTH, 8'h00, 12'(timer), 4'(limit));
  u_partner.replay_allowed = 1'b1;
  traffic(1'b1);
  tick(100);

  // Acks withheld for less than the limit: replays, then recovery
  read_register(REG_REPLAYS, replays_before);
  u_partner.frozen_ack = u_partner.ack_number;
  u_partner.hold_acks  = 1'b1;
  tick(2 * timer + 30);
  u_partner.hold_acks = 1'b0;
  tick(200);
  read_register(REG_REPLAYS, value);
  if (value - replays_before < 1 || value - replays_before > 3)
    fail($sformatf("Acks withheld for two timer periods gave %0d replays", value - replays_before));
  if (rdi_lp_linkerror) fail("link error before the replay limit");

  // Acks withheld until the limit
  read_register(REG_REPLAYS, replays_before);
  u_partner.frozen_ack = u_partner.ack_number;
  u_partner.hold_acks  = 1'b1;
  hold_start = cycle;
  while (!rdi_lp_linkerror) begin
    tick(1);
    if (cycle - hold_start > (limit + 2) * timer + 200) fail("no link error after the replay limit");
  end
  error_cycle = cycle;
  $display("link error %0d cycles after the Acks stopped, timer %0d, limit %0d", error_cycle - hold_start, timer, limit);
  // The limit counts replays that ran, so the error comes at the expiry after the last of them.
  if (error_cycle - hold_start < (limit + 1) * timer - 16 || error_cycle - hold_start > (limit + 1) * timer + 30)
    fail($sformatf("link error came %0d cycles after the Acks stopped, expected about %0d",
                   error_cycle - hold_start, (limit + 1) * timer));
  traffic(1'b0);
  tick(20);
  if (rdi_lp_state_req != LINK_ERROR || fdi0_pl_state_sts != LINK_ERROR) fail("link error not held");
  read_register(REG_REPLAYS, value);
  if (value - replays_before != limit)
    fail($sformatf("REPLAYS rose by %0d before the link error, limit %0d", value - replays_before, limit));
  read_register(REG_STATUS, value);
  if (value[1:0] != LINK_ERROR) fail($sformatf("STATUS reads FDI state %0d during a link error", value[1:0]));
  u_partner.hold_acks = 1'b0;
  take_down();
  if (rdi_lp_linkerror) fail("rdi_lp_linkerror still 1 after the link went down");
endtask

// The replay timer at its largest value, expiring once in each half of a
// 256-byte transmit cycle. An idle beat of the partner moves the Acks, and
// with them the start of the count, by one cycle.
task automatic replay_timer_largest();
  bring_up(CAP_256_ONLY, CAP_BOTH, 8'h00, 12'hFFF);
  u_partner.replay_allowed = 1'b1;
  traffic(1'b1);
  tick(100);
  for (int shift = 0; shift < 2; shift++) begin
    int     duplicates;
    longint hold_start;
    u_partner.idle_beats = shift;
    tick(20);
    duplicates = u_partner.duplicates_seen;
    u_partner.frozen_ack = u_partner.ack_number;
    u_partner.hold_acks  = 1'b1;
    hold_start = cycle;
    while (u_partner.duplicates_seen == duplicates) begin
      tick(1);
      if (cycle - hold_start > 4095 + 60) fail("no replay after REPLAY_TIMER 4095 expired");
    end
    $display("replay seen %0d cycles after the Acks stopped, REPLAY_TIMER 4095", cycle - hold_start);
    if (cycle - hold_start < 4095) fail($sformatf("replay %0d cycles after the Acks stopped, REPLAY_TIMER 4095", cycle - hold_start));
    u_partner.hold_acks = 1'b0;
    tick(200);
  end
  drain();
  take_down();
endtask

task automatic test_crc_replay();
  bring_up(CAP_68_ONLY, CAP_BOTH);
  crc_errors(3);

  // replay with stack 1 alone, so neither slot parity nor arbitration order gives the stack
  u_partner.naks_allowed = 1'b1;
  u_stack1.saturate = 1'b1;
  tick(50);
  u_partner.corrupt_rx = 2;
  tick(150);
  drain();
  take_down();
  bring_up(CAP_256_ONLY, CAP_BOTH);
  crc_errors(2);
  take_down();
  replay_timer_and_limit(1'b0);
  replay_timer_and_limit(1'b1);
  replay_timer_largest();

  // The link comes back after the error and carries traffic
  bring_up(CAP_BOTH, CAP_BOTH);
  traffic(1'b1);
  tick(200);
  drain();
  take_down();

  // The transmit figure against FDI, with replays and NOP flits in its window
  figure_against_fdi(1'b0);
  figure_against_fdi(1'b1);
endtask

// REPLAY WINDOW AND SEQUENCE WRAP
task automatic wait_window_full(int window);
  int waited = 0;
  while (seq_distance(u_partner.frozen_ack, u_partner.rx_expected) - 1 < window) begin
    tick(1);
    if (++waited > 2000) fail("replay window never filled");
  end
  tick(40);
  if (seq_distance(u_partner.frozen_ack, u_partner.rx_expected) - 1 != window)
    fail($sformatf("%0d flits sent beyond the last Ack, window %0d",
                   seq_distance(u_partner.frozen_ack, u_partner.rx_expected) - 1, window));
endtask

task automatic window_and_wrap(bit fmt256);
  int window = fmt256 ? WINDOW_256 : WINDOW_68;
  int start_flits;
  int start_received;
  int waited;
  bring_up(fmt256 ? CAP_256_ONLY : CAP_68_ONLY, CAP_BOTH);
  u_partner.replay_allowed = 1'b1;
  u_partner.naks_allowed   = 1'b1;
  traffic(1'b1);
  start_flits    = u_scoreboard.delivered_to_partner[0] + u_scoreboard.delivered_to_partner[1];
  start_received = u_scoreboard.delivered_to_stack[0] + u_scoreboard.delivered_to_stack[1];

  for (int round = 0; round < 2; round++) begin
    // Acks stop so that the full window spans 255 -> 1
    waited = 0;
    while (!(seq_distance(u_partner.ack_number, 8'd255) > window / 2 && seq_distance(u_partner.ack_number, 8'd255) < window - 8)) begin
      tick(1);
      if (++waited > 2000) fail("sequence numbers do not advance");
    end
    u_partner.frozen_ack = u_partner.ack_number;
    u_partner.hold_acks  = 1'b1;
    wait_window_full(window);

    // Nak across the wrap, Acks still held so the whole window replays
    u_partner.nak_frozen = 1'b1;
    tick(window * (fmt256 ? 2 : 1) + 60);
    if (round == 1) begin
      // Nak, then an Ack while the replay runs
      u_partner.nak_frozen = 1'b1;
      tick(8);
    end
    u_partner.hold_acks = 1'b0;
    tick(100);

    // The partner ignores Acks, so its own window spans the wrap and replays
    waited = 0;
    while (!(seq_distance(u_partner.tx_seq, 8'd255) > window / 2 && seq_distance(u_partner.tx_seq, 8'd255) < window - 8)) begin
      tick(1);
      if (++waited > 2000) fail("partner sequence numbers do not advance");
    end
    u_partner.ignore_acks = 1'b1;
    tick(u_partner.partner_timer + 50);
    u_partner.ignore_acks = 1'b0;
    tick(100);
  end

  // at least two wraps of sequence numbers in each direction
  waited = 0;
  while (u_scoreboard.delivered_to_partner[0] + u_scoreboard.delivered_to_partner[1] - start_flits < 2 * 255
         || u_scoreboard.delivered_to_stack[0] + u_scoreboard.delivered_to_stack[1] - start_received < 2 * 255) begin
    tick(10);
    if (++waited > 300) fail("fewer than two sequence wraps");
  end
  drain();
  if (u_partner.duplicates_seen < window) fail("replayed window did not reach the partner");
  take_down();
endtask

task automatic test_window_wrap();
  window_and_wrap(1'b1);
  window_and_wrap(1'b0);
endtask

// RETRAIN
task automatic retrain_with_outstanding(bit fmt256);
  bring_up(fmt256 ? CAP_256_ONLY : CAP_68_ONLY, CAP_BOTH);
  u_partner.replay_allowed = 1'b1;
  traffic(1'b1);
  tick(100);
  // Acks held for 30 cycles reach the DUT, so the partner knows where the
  // replay after the Retrain must start. The last Retrain lasts one cycle.
  for (int i = 0; i < 4; i++) begin
    longint hold_start = cycle;
    int     checked    = u_partner.replay_starts_checked;
    u_partner.frozen_ack = u_partner.ack_number;
    u_partner.hold_acks  = 1'b1;
    while (seq_distance(u_partner.frozen_ack, u_partner.rx_expected) - 1 < 20 || cycle - hold_start < 30) tick(1);
    u_partner.retrain_cycles = (i == 3) ? 1 : 24 + 7 * i;
    tick(4);
    u_partner.hold_acks = 1'b0;
    if (i < 3) wait_fdi(LINK_RETRAIN, 20, "Retrain on FDI");
    wait_link_active(200);
    tick(150);
    if (u_partner.replay_starts_checked != checked + 1) fail("start of the replay after Retrain not checked");
  end
  drain();
  if (u_partner.retrains != 4 * (fmt256 ? 2 : 1)) fail("retrains not carried out");
  take_down();
endtask

task automatic test_retrain();
  retrain_with_outstanding(1'b0);
  retrain_with_outstanding(1'b1);
endtask

// RESET OF THE LINK DOMAIN ALONE
task automatic pulse_link_reset(real width_ns, real phase_ns);
  int          link_downs = u_sideband.link_downs_received;
  int          rounds     = u_sideband.rounds_completed;
  int          waited     = 0;
  logic [7:0]  tag;
  cfg_result_t result;

  @(posedge clk_sb);
  #(phase_ns);
  rst_link_n = 1'b0;
  // request held through the reset, offered in the first cycle after it
  tag = u_cfg.request(4'h1, REG_CAP, {24'b0, CAP_BOTH}, 1'b1);
  #(width_ns);
  rst_link_n = 1'b1;
  wait_link_down();
  u_cfg.wait_result(tag, result);
  if (result.status != 4'd0) fail("configuration write held through rst_link_n failed");
  proto_written = 8'h21;

  // registers back at their reset values
  expect_register(REG_CTRL, 32'h1, 32'h0);
  expect_register(REG_STATUS, 32'hFF, 32'h00);
  expect_register(REG_CRC_ERRORS, 32'hFFFF, 32'h0);

  // the sideband must hear of the reset, however short
  while (u_sideband.link_downs_received == link_downs) begin
    tick(1);
    if (++waited > 500) fail($sformatf("no link down on the sideband after a %0.1f ns rst_link_n", width_ns));
  end
  u_cfg.write(REG_CTRL, 32'd1);
  wait_link_active();
  if (u_sideband.rounds_completed == rounds) fail("link came up without a new negotiation");
endtask

task automatic test_link_reset();
  real widths [4] = '{1.0, 2.0, 4.0, 6.0};
  real phases [6] = '{0.2, 1.05, 1.9, 2.75, 3.6, 4.45};
  bring_up(CAP_BOTH, CAP_BOTH);
  traffic(1'b1);
  tick(100);
  foreach (widths[w])
    foreach (phases[p]) begin
      pulse_link_reset(widths[w], phases[p]);
      set_format(1'b1);
      tick(60 + 13 * p);
    end

  // request cut after its first beat
  u_cfg.send_raw({4'h1, 8'h77, 12'b0, REG_CAP}, 1'b1);
  while (u_cfg.outgoing.size() > 0) tick(1);
  #0.3;
  rst_link_n = 1'b0;
  tick(2);
  // released off the edge, where the synchronizer's count is defined
  #0.3;
  rst_link_n = 1'b1;
  u_cfg.forget();
  u_cfg.send_raw(32'h0000_0015, 1'b0);
  expect_register(REG_CAP, 32'hFF, 32'h17);

  // completion cut after its first beat
  u_cfg.stop_after_first_beat = 1'b1;
  u_cfg.allow_cut = 1'b1;
  void'(u_cfg.request(4'h2, REG_CAP, 32'b0, 1'b0));
  while (!u_cfg.have_first) tick(1);
  #0.3;
  rst_link_n = 1'b0;
  tick(2);
  #0.3;
  rst_link_n = 1'b1;
  u_cfg.forget();
  u_cfg.allow_cut = 1'b0;
  u_cfg.stop_after_first_beat = 1'b0;
  tick(2);
  expect_register(REG_PROTO, 32'hFF, 32'h21);

  wait_link_down();
  bring_up(CAP_BOTH, CAP_BOTH);
  traffic(1'b1);
  tick(100);
  drain();
  check_releases_answered();
endtask

// RESET OF THE SIDEBAND DOMAIN ALONE
task automatic pulse_sb_reset(real width_ns, real phase_ns, bit partner_message);
  int          rounds = u_sideband.rounds_completed;
  logic [7:0]  tag;
  cfg_result_t result;
  @(posedge clk_sb);
  #(phase_ns);
  rst_sb_n = 1'b0;
  // partner message held through the reset
  if (partner_message) u_sideband.restart(1'b1);
  #(width_ns);
  rst_sb_n = 1'b1;
  // configuration read in the first cycle after the reset
  tag = u_cfg.request(4'h2, REG_CTRL, 32'b0, 1'b0);
  wait_fdi(LINK_RESET, 200, "FDI Reset after rst_sb_n");
  u_cfg.wait_result(tag, result);
  if (result.status != 4'd0 || result.data[0] != 1'b1) fail("CTRL not kept through rst_sb_n");
  wait_link_active();
  if (u_sideband.rounds_completed == rounds) fail("link came up after rst_sb_n without a new negotiation");
endtask

task automatic test_sb_reset();
  logic [7:0] cap = 8'h17;
  int         caps_before;
  bring_up(cap, CAP_BOTH, 8'h43);
  traffic(1'b1);
  tick(100);

  for (int i = 0; i < 4; i++) begin
    pulse_sb_reset(6.0 + 3.0 * i, 0.5 + 1.3 * i, i != 1);
    tick(80);
  end

  // configuration survives, link came back with it
  expect_register(REG_CAP, 32'hFF, {24'b0, cap});
  expect_register(REG_PROTO, 32'h77, 32'h43);
  set_format(1'b1);
  expect_register(REG_CTRL, 32'h1, 32'h1);

  // Partner parameters cut after beat 2 of 4. Their data word (0x3) reads
  // as a link down header if the DUT does not wait for a start of message.
  u_sideband.cut_after_beats = 2;
  u_sideband.restart(1'b1);
  while (u_sideband.cutting == 1'b0) tick(1);
  caps_before = u_sideband.caps_received;
  rst_sb_n = 1'b0;
  #(7.0);
  rst_sb_n = 1'b1;
  u_sideband.cut_release = 1'b1;
  wait_link_active();
  tick(200);
  if (u_sideband.caps_received - caps_before != 1)
    fail($sformatf("DUT sent capabilities %0d times after the cut message", u_sideband.caps_received - caps_before));

  // DUT message cut after beat 2 of 4
  u_sideband.stall_after_beats = 2;
  u_sideband.restart(1'b0);
  while (!u_sideband.stalled) tick(1);
  rst_sb_n = 1'b0;
  #(7.0);
  rst_sb_n = 1'b1;
  u_sideband.stall_release = 1'b1;
  wait_link_active();
  if (u_sideband.cut_messages == 0) fail("the DUT message was not cut by the reset");

  traffic(1'b1);
  tick(150);
  drain();
  check_releases_answered();
endtask

// NEGOTIATION
task automatic wait_nego_fail();
  logic [31:0] status;
  for (int poll = 0; poll < 40; poll++) begin
    read_register(REG_STATUS, status);
    if (status[7]) break;
    tick(10);
  end
  if (!status[7] || status[2]) fail($sformatf("STATUS %h after failed negotiation", status[7:0]));
endtask

task automatic negotiate_once(logic [7:0] cap, logic [7:0] partner_cap);
  link_params_t expected = resolve(cap, partner_cap);
  int link_downs = u_sideband.link_downs_received;
  logic [31:0] status;
  if (!expected.ok) begin
    u_sideband.capabilities     = partner_cap;
    u_sideband.expected_dut_cap = cap;
    u_cfg.write(REG_CAP, {24'b0, cap});
    u_cfg.write(REG_CTRL, 32'd1);
    begin
      int waited = 0;
      while (u_sideband.link_downs_received == link_downs) begin
        tick(1);
        if (++waited > 1500) fail($sformatf("no link down for capabilities %h against %h", cap, partner_cap));
      end
    end
    wait_nego_fail();
    if (rdi_lp_state_req != LINK_RESET) fail("link requested after failed negotiation");
    u_cfg.write(REG_CTRL, 32'd0);
    tick(20);
    return;
  end
  bring_up(cap, partner_cap);
  u_stack0.flits_to_send = 5;
  u_stack1.flits_to_send = 5;
  u_partner.add_flits(10, -1);
  tick(60);
  drain();
  take_down();
endtask

task automatic test_negotiation();
  logic [7:0] formats [3] = '{8'h01, 8'h02, 8'h03};
  int         delays [3] = '{0, 1000, 10000};
  logic [31:0] status;
  int link_downs;

  // configuration 0, 1 and 10 us after reset, and nothing advertised before it
  foreach (delays[i]) begin
    int caps_before;
    if (i > 0) reset_both();
    caps_before = u_sideband.caps_received;
    tick(delays[i]);
    if (u_sideband.caps_received != caps_before) fail("capabilities sent before link_enable");
    negotiate_once(8'h25 | 8'(i), 8'h37);
  end

  // every format and retry combination on both sides, lane maps varied
  for (int local_format = 0; local_format < 3; local_format++)
    for (int local_retry = 0; local_retry < 2; local_retry++)
      for (int remote_format = 0; remote_format < 3; remote_format++)
        for (int remote_retry = 0; remote_retry < 2; remote_retry++) begin
          logic [3:0] lanes_local  = 4'($urandom_range(1, 15));
          logic [3:0] lanes_remote = 4'($urandom_range(1, 15)) | (lanes_local & -lanes_local);
          negotiate_once({lanes_local, 1'b0, 1'(local_retry), formats[local_format][1:0]},
                         {lanes_remote, 1'b0, 1'(remote_retry), formats[remote_format][1:0]});
        end

  // no common lane map
  negotiate_once(8'h35, 8'hC7);

  // partner parameters differ from the DUT's
  u_sideband.wrong_params      = 1'b1;
  u_sideband.capabilities     = CAP_BOTH;
  u_sideband.expected_dut_cap = CAP_BOTH;
  u_cfg.write(REG_CAP, {24'b0, CAP_BOTH});
  begin
    int waited = 0;
    link_downs = u_sideband.link_downs_received;
    u_cfg.write(REG_CTRL, 32'd1);
    while (u_sideband.link_downs_received == link_downs) begin
      tick(1);
      if (++waited > 1500) fail("no link down for differing parameters");
    end
    wait_nego_fail();
    u_cfg.write(REG_CTRL, 32'd0);
  end
  u_sideband.wrong_params = 1'b0;
  tick(50);

  // Capability and protocol writes while up wait for the next link
  // initialization. Capabilities are latched when link_enable rises and
  // protocol identifiers at link-up.
  bring_up(CAP_BOTH, CAP_BOTH, 8'h21);
  u_cfg.write(REG_CAP, {24'b0, CAP_68_ONLY});
  u_cfg.write(REG_PROTO, 32'h0000_0056);
  u_stack0.flits_to_send = 4;
  u_stack1.flits_to_send = 4;
  tick(50);
  drain();

  // partner restarts negotiation while up, with fewer capabilities
  expect_protocols(8'h56);
  u_partner.protocol_id[0] = 3'd6;
  u_partner.protocol_id[1] = 3'd5;
  u_sideband.capabilities = 8'h31;
  u_sideband.restart(1'b1);
  wait_link_down();
  set_format(1'b0);
  wait_link_active();
  check_status('{ok: 1'b1, fmt256: 1'b0, retry: 1'b0, lane_map: 2'd0});
  u_stack0.flits_to_send = 4;
  u_stack1.flits_to_send = 4;
  u_partner.add_flits(8, -1);
  tick(50);
  drain();

  // partner sends link down while up, and offers everything again
  u_sideband.capabilities = CAP_BOTH;
  u_sideband.restart(1'b0);
  wait_link_down();
  set_format(1'b1);
  wait_link_active();
  check_status('{ok: 1'b1, fmt256: 1'b1, retry: 1'b1, lane_map: 2'd0});

  // Partner restarts with 68-byte flits only and sends its parameters after
  // the DUT's, so that only parameters of the new round can bring the link
  // up. Its ready stays low in some cycles.
  u_sideband.defer_params  = 1'b1;
  u_sideband.ready_percent = 40;
  u_sideband.capabilities  = CAP_68_ONLY;
  u_sideband.restart(1'b1);
  wait_link_down();
  set_format(1'b0);
  wait_link_active();
  check_status('{ok: 1'b1, fmt256: 1'b0, retry: 1'b1, lane_map: 2'd0});
  u_stack0.flits_to_send = 4;
  u_stack1.flits_to_send = 4;
  u_partner.add_flits(8, -1);
  tick(50);
  drain();
  u_sideband.defer_params  = 1'b0;
  u_sideband.ready_percent = 100;
  u_sideband.capabilities  = CAP_BOTH;

  // a new link_enable advertises the written capabilities
  take_down();
  u_sideband.expected_dut_cap = CAP_68_ONLY;
  set_format(1'b0);
  u_cfg.write(REG_CTRL, 32'd1);
  wait_link_active();
  check_status('{ok: 1'b1, fmt256: 1'b0, retry: 1'b1, lane_map: 2'd0});
  u_stack0.flits_to_send = 4;
  u_stack1.flits_to_send = 4;
  tick(50);
  drain();
  take_down();
endtask

// CONFIGURATION PACKETS
task automatic test_config();
  logic [31:0] value;
  logic [7:0]  unknown [5] = '{8'h05, 8'h06, 8'h07, 8'h0C, 8'hFF};
  u_cfg.ready_percent = 35;

  // reset values
  expect_register(REG_CTRL,         32'hFFFF_FFFF, 32'h0);
  expect_register(REG_CAP,          32'hFFFF_FFFF, 32'h17);
  expect_register(REG_PROTO,        32'hFFFF_FFFF, 32'h21);
  expect_register(REG_REPLAY_TIMER, 32'hFFFF_FFFF, 32'h200);
  expect_register(REG_REPLAY_LIMIT, 32'hFFFF_FFFF, 32'h4);
  expect_register(REG_STATUS,       32'hFFFF_FFFF, 32'h0);
  expect_register(REG_CRC_ERRORS,   32'hFFFF_FFFF, 32'h0);
  expect_register(REG_REPLAYS,      32'hFFFF_FFFF, 32'h0);
  expect_register(REG_PROTO_ERRORS, 32'hFFFF_FFFF, 32'h0);

  // read-write fields, and bits outside them
  u_cfg.write(REG_CAP, 32'hFFFF_FFFF);
  expect_register(REG_CAP, 32'hFFFF_FFFF, 32'hF7);
  u_cfg.write(REG_CAP, 32'h0000_0025);
  expect_register(REG_CAP, 32'hFFFF_FFFF, 32'h25);
  u_cfg.write(REG_PROTO, 32'hFFFF_FFFF);
  expect_register(REG_PROTO, 32'hFFFF_FFFF, 32'h77);
  u_cfg.write(REG_PROTO, 32'h0000_0030);
  expect_register(REG_PROTO, 32'hFFFF_FFFF, 32'h37);
  u_cfg.write(REG_PROTO, 32'h0000_0005);
  expect_register(REG_PROTO, 32'hFFFF_FFFF, 32'h35);
  u_cfg.write(REG_PROTO, 32'h0000_0000);
  expect_register(REG_PROTO, 32'hFFFF_FFFF, 32'h35);
  u_cfg.write(REG_REPLAY_TIMER, 32'hFFFF_FFFF);
  expect_register(REG_REPLAY_TIMER, 32'hFFFF_FFFF, 32'hFFF);
  u_cfg.write(REG_REPLAY_TIMER, 32'd15);
  expect_register(REG_REPLAY_TIMER, 32'hFFFF_FFFF, 32'd16);
  u_cfg.write(REG_REPLAY_TIMER, 32'd0);
  expect_register(REG_REPLAY_TIMER, 32'hFFFF_FFFF, 32'd16);
  u_cfg.write(REG_REPLAY_TIMER, 32'd17);
  expect_register(REG_REPLAY_TIMER, 32'hFFFF_FFFF, 32'd17);
  u_cfg.write(REG_REPLAY_LIMIT, 32'hFFFF_FFFF);
  expect_register(REG_REPLAY_LIMIT, 32'hFFFF_FFFF, 32'hF);
  u_cfg.write(REG_REPLAY_LIMIT, 32'd0);
  expect_register(REG_REPLAY_LIMIT, 32'hFFFF_FFFF, 32'd1);
  u_cfg.write(REG_CTRL, 32'hFFFF_FFFE);
  expect_register(REG_CTRL, 32'hFFFF_FFFF, 32'h0);

  // read-only registers refuse writes
  u_cfg.write(REG_STATUS, 32'hFF, 4'd1);
  u_cfg.write(REG_CRC_ERRORS, 32'h1234, 4'd1);
  u_cfg.write(REG_REPLAYS, 32'h1234, 4'd1);
  u_cfg.write(REG_PROTO_ERRORS, 32'h1234, 4'd1);
  expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h0);
  expect_register(REG_CRC_ERRORS, 32'hFFFF_FFFF, 32'h0);
  expect_register(REG_REPLAYS, 32'hFFFF_FFFF, 32'h0);
  expect_register(REG_PROTO_ERRORS, 32'hFFFF_FFFF, 32'h0);

  // unknown addresses
  foreach (unknown[i]) begin
    u_cfg.write(unknown[i], 32'hFFFF_FFFF, 4'd1);
    u_cfg.read(unknown[i], value, 4'd1);
  end
  expect_register(REG_CAP, 32'hFFFF_FFFF, 32'h25);

  // malformed requests
  begin
    cfg_result_t result;
    logic [7:0]  tag;
    logic [7:0]  read_tag;
    // unknown opcodes
    for (int opcode = 0; opcode < 16; opcode++)
      if (opcode != 1 && opcode != 2) begin
        tag = u_cfg.request(4'(opcode), REG_CAP, 32'b0, 1'b0);
        u_cfg.wait_result(tag, result);
        if (result.status != 4'd2) fail($sformatf("opcode %0d gave status %0d", opcode, result.status));
      end
    // start of message where write data was due: malformed, and the new request runs
    tag = u_cfg.request(4'h1, REG_CAP, 32'b0, 1'b0);
    read_tag = u_cfg.request(4'h2, REG_CAP, 32'b0, 1'b0);
    u_cfg.wait_result(tag, result);
    if (result.status != 4'd2) fail($sformatf("write cut by a new request gave status %0d", result.status));
    u_cfg.wait_result(read_tag, result);
    if (result.status != 4'd0 || result.data != 32'h25) fail("request after a cut write not served");
    // a beat without start of message is dropped
    u_cfg.send_raw({4'h1, 8'h99, 12'b0, REG_CAP}, 1'b0);
    u_cfg.send_raw(32'h0000_0016, 1'b0);
    expect_register(REG_CAP, 32'hFFFF_FFFF, 32'h25);
  end

  // back-to-back requests with completions held off
  u_cfg.ready_percent = 10;
  for (int i = 0; i < 6; i++) void'(u_cfg.request(4'h2, REG_PROTO, 32'b0, 1'b0));
  for (int i = 0; i < 6; i++) begin
    cfg_result_t result;
    u_cfg.wait_result(u_cfg.next_tag - 8'(6 - i), result);
    if (result.status != 0 || result.data[7:0] != 8'h35) fail("queued read of PROTO wrong");
  end
  u_cfg.ready_percent = 100;

  // the configuration takes effect at link-up
  u_cfg.write(REG_CAP, 32'h17);
  u_cfg.write(REG_PROTO, 32'h21);
  proto_written = 8'h21;
  bring_up(CAP_BOTH, CAP_BOTH, 8'h21);
  u_stack0.flits_to_send = 8;
  u_stack1.flits_to_send = 8;
  tick(60);
  drain();

  // PROTO_ERRORS saturates: 66,000 beats with wrong marks from both stacks
  begin
    int dropped = u_stack0.beats_dropped + u_stack1.beats_dropped;
    int waited  = 0;
    u_stack0.bad_marks     = 33000;
    u_stack1.bad_marks     = 33000;
    u_stack0.flits_to_send = 1;
    u_stack1.flits_to_send = 1;
    while (u_stack0.bad_marks + u_stack1.bad_marks > 0 || u_stack0.offering_bad || u_stack1.offering_bad) begin
      tick(100);
      if (++waited > 400) fail("beats with wrong marks not taken");
    end
    drain();
    if (u_stack0.beats_dropped + u_stack1.beats_dropped - dropped != 66000)
      fail($sformatf("%0d beats with wrong marks taken, 66000 sent", u_stack0.beats_dropped + u_stack1.beats_dropped - dropped));
    expect_register(REG_PROTO_ERRORS, 32'hFFFF_FFFF, 32'hFFFF);
    expect_register(REG_CRC_ERRORS, 32'hFFFF_FFFF, 32'h0);
  end
  take_down();
endtask

// PAUSES OF THE PARTNER'S DATA STREAM
task automatic test_pause();
  logic [31:0] value;
  bring_up(CAP_68_ONLY, CAP_BOTH);
  u_stack0.saturate = 1'b1;
  u_stack1.saturate = 1'b1;
  u_partner.saturate = 1'b1;
  tick(50);
  for (int flits = 1; flits <= 34; flits++) begin
    int pauses = u_partner.pauses_sent;
    u_partner.pause_after = flits;
    while (u_partner.pauses_sent == pauses) tick(1);
    tick(u_partner.pause_cycles + 3);
  end

  // idle beats inside the stream without a pause flit
  u_partner.idle_percent = 20;
  tick(300);
  u_partner.idle_percent = 0;
  drain();
  read_register(REG_CRC_ERRORS, value);
  if (value != 0) fail($sformatf("%0d CRC errors after pauses", value));
  read_register(REG_PROTO_ERRORS, value);
  if (value != 0) fail($sformatf("%0d protocol errors after pauses", value));
  if (u_partner.pauses_sent < 34) fail("pauses not sent");
  take_down();
endtask

// TWO STACKS
task automatic test_stacks();
  logic [31:0] value;
  logic [31:0] errors_before;

  // different protocols, stack-owned bits, pauses between halves
  bring_up(CAP_256_ONLY, CAP_BOTH, 8'h35);
  u_stack0.half_gap_max = 4;
  u_stack1.half_gap_max = 7;
  traffic(1'b1);
  tick(200);

  // beats with the wrong half marks are dropped and counted
  read_register(REG_PROTO_ERRORS, errors_before);
  u_stack0.bad_marks = 1;
  u_stack1.bad_marks = 2;
  tick(100);
  read_register(REG_PROTO_ERRORS, value);
  if (value - errors_before != 3) fail($sformatf("PROTO_ERRORS rose by %0d for 3 beats with wrong marks", value - errors_before));
  if (u_stack0.beats_dropped + u_stack1.beats_dropped != 3) fail("beats with wrong marks not taken");

  // forced replays both ways keep each stack's protocol
  u_partner.naks_allowed   = 1'b1;
  u_partner.replay_allowed = 1'b1;
  u_partner.corrupt_rx = 1;
  tick(150);
  u_partner.corrupt_tx = 1;
  tick(150);
  drain();
  u_stack0.half_gap_max = 0;
  u_stack1.half_gap_max = 0;

  // One stack alone fills the window four times over, and a Nak replays
  // each window, so every one of the 256 slots is written and read back
  // with that stack. The partner compares each replayed flit's stack.
  for (int stack = 0; stack < 2; stack++) begin
    if (stack == 0) u_stack0.saturate = 1'b1;
    else            u_stack1.saturate = 1'b1;
    u_partner.frozen_ack = u_partner.ack_number;
    u_partner.hold_acks  = 1'b1;
    for (int round = 0; round < 4; round++) begin
      int duplicates = u_partner.duplicates_seen;
      int waited     = 0;
      wait_window_full(WINDOW_256);
      u_partner.nak_frozen = 1'b1;
      while (u_partner.duplicates_seen - duplicates < WINDOW_256) begin
        tick(1);
        if (++waited > 400) fail($sformatf("window %0d of stack %0d not replayed", round, stack));
      end
      u_partner.frozen_ack = u_partner.ack_number;
    end
    u_partner.hold_acks = 1'b0;
    drain();
  end
  take_down();

  // 68-byte flits with every slot mark
  bring_up(CAP_68_ONLY, CAP_BOTH, 8'h47);
  u_stack0.slot_mix = 1;
  u_stack1.slot_mix = 1;
  u_stack0.gap_percent = 20;
  traffic(1'b1);
  tick(300);
  drain();
  u_stack0.slot_mix = 0;
  u_stack1.slot_mix = 0;
  u_stack0.gap_percent = 0;
  take_down();
endtask

// COUNTEREXAMPLES OF THE RETRY MODELS

// Every payload flit that the partner logged must carry the body of the
// number that its header gives, or for an implicit header the number after
// the flit before it. A replay that starts on an implicit header shows here
// as a body under the wrong number.
task automatic check_payload_log(string what);
  logic [7:0] seq = '0;
  foreach (u_partner.payload_log[i]) begin
    logged_t entry = u_partner.payload_log[i];
    if (entry.header[9:8] == KIND_EXPLICIT) begin
      seq = entry.header[7:0];
    end else if (i == 0) begin
      fail($sformatf("%s: first payload flit has header kind %0d", what, entry.header[9:8]));
      return;
    end else begin
      seq = seq_next(seq);
    end
    if (u_partner.rx_store[seq] != entry.content)
      fail($sformatf("%s: payload flit %0d at cycle %0d carries a body that is not number %0d (header %h)",
                     what, i, entry.cycle, seq, entry.header));
  end
endtask

task automatic wait_partner_received(logic [7:0] count, int timeout, string what);
  int waited = 0;
  while (u_partner.rx_expected != seq_next(count)) begin
    tick(1);
    if (++waited > timeout) fail($sformatf("%s: %0d flits not received by the partner", what, count));
  end
endtask

// Case 1: 256-byte flits, a Nak of 0 in the cycle in which flit 1 is granted,
// a second Nak one flit later, then an Ack of 1. The Nak lands in each cycle
// around the grant and in both halves of the transmit cycle.
task automatic cex_nak_at_grant(int parity, int delay, bit second_nak, ref int replayed);
  string what = $sformatf("case 1, half %0d, Nak %0d cycles after the offer, %0d Naks", parity, delay, second_nak + 1);
  int    stack_at = (delay < 0) ? -delay : 0;
  int    nak_at   = (delay > 0) ? delay : 0;
  bring_up(CAP_256_ONLY, CAP_BOTH, 8'h00, 12'hFFF);
  u_partner.replay_allowed = 1'b1;
  u_partner.frozen_ack     = 8'd0;
  u_partner.hold_acks      = 1'b1;
  u_partner.payload_log.delete();
  u_partner.log_payloads   = 1'b1;
  u_partner.idle_beats     = parity;
  tick(6);

  for (int step = 0; step <= stack_at || step <= nak_at; step++) begin
    if (step == stack_at) u_stack0.flits_to_send = 1;
    if (step == nak_at) u_partner.nak_frozen = 1'b1;
    tick(1);
  end
  if (second_nak) begin
    while (u_partner.nak_frozen) tick(1);
    u_partner.nak_frozen = 1'b1;
  end

  wait_partner_received(8'd1, 200, what);
  tick(10);
  u_partner.hold_acks = 1'b0;
  drain();
  u_partner.log_payloads = 1'b0;

  if (u_partner.payload_log.size() == 0) fail($sformatf("%s: flit 1 never sent", what));
  foreach (u_partner.payload_log[i]) begin
    logged_t entry = u_partner.payload_log[i];
    if (entry.header[9:8] != KIND_EXPLICIT || entry.header[7:0] != 8'd1 || entry.header[10] != 1'b0)
      fail($sformatf("%s: transmission %0d of flit 1 has header %h, expected kind 0, number 1, stack 0",
                     what, i, entry.header));
  end
  check_payload_log(what);
  replayed += u_partner.payload_log.size() - 1;
  take_down();
endtask

// Scripted receive streams
function automatic void script_cycle(logic [1023:0] data, logic valid, logic [1:0] state);
  u_partner.script.push_back('{data, valid, state});
endfunction

function automatic void script_idle(int count, logic [1:0] state);
  repeat (count) script_cycle('0, 1'b0, state);
endfunction

// 68-byte flits back to back from dword 0, closed by a pause flit so that the
// next stream starts at dword 0 again. The rest of the last beat is noise.
function automatic void script_stream68(flit256_t flits [$], logic [1:0] state);
  logic [31:0]   dwords [$];
  logic [1023:0] beat;
  flit68_t       pause = seal68({528'b0, make_header(8'd0, KIND_PAUSE, 1'b0, 3'd0, 2'd0)});
  flits.push_back({1504'b0, pause});
  foreach (flits[f])
    for (int d = 0; d < 17; d++) dwords.push_back(flits[f][32*d +: 32]);
  while (dwords.size() > 0) begin
    for (int d = 0; d < 32; d++) beat[32*d +: 32] = (dwords.size() > 0) ? dwords.pop_front() : $urandom;
    script_cycle(beat, 1'b1, state);
  end
endfunction

function automatic void script_stream256(flit256_t flits [$], logic [1:0] state);
  foreach (flits[f]) begin
    script_cycle(flits[f][1023:0], 1'b1, state);
    script_cycle(flits[f][2047:1024], 1'b1, state);
  end
endfunction

function automatic void script_stream(flit256_t flits [$], logic [1:0] state);
  if (u_partner.params.fmt256) script_stream256(flits, state);
  else                         script_stream68(flits, state);
endfunction

// Case 2: the partner sends 1 and 2, replays both, the replayed 1 is lost in
// a Retrain and the replayed 2 follows with an implicit header, then 3 with
// an explicit one. The Retrain spans pre_cycles before the lost beat and
// post_cycles after it, and the stream resumes gap_cycles after the Retrain.
task automatic cex_lost_at_retrain(bit fmt256, int pre_cycles, int post_cycles, int gap_cycles);
  string       what = $sformatf("case 2, %0d-byte flits, Retrain %0d cycles before and %0d after the lost flit, stream again %0d cycles later",
                                fmt256 ? 256 : 68, pre_cycles, post_cycles, gap_cycles);
  flit256_t    content [3];
  logic [7:0]  seq [3];
  flit256_t    flits [$];
  logic [31:0] crc_before, gaps_before, value;
  int          delivered_before;
  int          waited = 0;
  $display("%s", what);
  bring_up(fmt256 ? CAP_256_ONLY : CAP_68_ONLY, CAP_BOTH);
  read_register(REG_CRC_ERRORS, crc_before);
  read_register(REG_PROTO_ERRORS, gaps_before);
  delivered_before = u_scoreboard.delivered_to_stack[0];

  // the partner's own stream ends at a flit boundary
  if (!fmt256) begin
    int pauses = u_partner.pauses_sent;
    u_partner.pause_after = 0;
    while (u_partner.pauses_sent == pauses) tick(1);
    tick(2);
  end else begin
    while (u_partner.tx_half_waiting) tick(1);
  end

  for (int i = 0; i < 3; i++) seq[i] = u_partner.take_number(1'b0, content[i]);

  // first transmission of 1 and 2
  script_idle(2, LINK_ACTIVE);
  flits = '{u_partner.sealed_payload(seq[0], 1'b0, content[0], 1'b1),
            u_partner.sealed_payload(seq[1], 1'b0, content[1], 1'b0)};
  script_stream(flits, LINK_ACTIVE);
  script_idle(30, LINK_ACTIVE);

  // replayed 1 lost in the Retrain
  script_idle(pre_cycles, LINK_RETRAIN);
  flits = '{u_partner.sealed_payload(seq[0], 1'b0, content[0], 1'b1)};
  if (fmt256) begin
    script_stream256(flits, LINK_RETRAIN);
  end else begin
    logic [1023:0] beat;
    for (int d = 0; d < 32; d++) beat[32*d +: 32] = (d < 17) ? flits[0][32*d +: 32] : 32'b0;
    script_cycle(beat, 1'b1, LINK_RETRAIN);
  end
  script_idle(post_cycles, LINK_RETRAIN);

  // replayed 2 with an implicit header, then 3 explicit
  script_idle(gap_cycles, LINK_ACTIVE);
  flits = '{u_partner.sealed_payload(seq[1], 1'b0, content[1], 1'b0),
            u_partner.sealed_payload(seq[2], 1'b0, content[2], 1'b1)};
  script_stream(flits, LINK_ACTIVE);
  script_idle(4, LINK_ACTIVE);

  while (u_partner.script.size() > 0) tick(1);
  while (u_scoreboard.delivered_to_stack[0] - delivered_before < 3) begin
    tick(1);
    if (++waited > 200)
      fail($sformatf("%s: %0d of payloads 1, 2 and 3 delivered", what, u_scoreboard.delivered_to_stack[0] - delivered_before));
  end
  drain();
  if (u_scoreboard.delivered_to_stack[0] - delivered_before != 3)
    fail($sformatf("%s: %0d flits delivered for 3 payloads", what, u_scoreboard.delivered_to_stack[0] - delivered_before));
  read_register(REG_CRC_ERRORS, value);
  if (value != crc_before) fail($sformatf("%s: CRC_ERRORS rose by %0d", what, value - crc_before));
  read_register(REG_PROTO_ERRORS, value);
  if (value != gaps_before) fail($sformatf("%s: PROTO_ERRORS rose by %0d", what, value - gaps_before));
  take_down();
endtask

// Case 3: flits sent, no Ack until the replay timer expires or a Nak of 0
// comes. The replay starts with flit 1 explicit, after an odd and after an
// even number of flits.
task automatic cex_replay_start(bit fmt256, bit by_nak, int flits);
  string       trigger = "timer";
  string       what;
  logic [31:0] replays_before, value;
  int          waited = 0;
  if (by_nak) trigger = "Nak";
  what = $sformatf("case 3, %0d-byte flits, %0d flits, replay by %s", fmt256 ? 256 : 68, flits, trigger);
  bring_up(fmt256 ? CAP_256_ONLY : CAP_68_ONLY, CAP_BOTH, 8'h00, by_nak ? 12'hFFF : 12'd64);
  read_register(REG_REPLAYS, replays_before);
  u_partner.replay_allowed = 1'b1;
  u_partner.frozen_ack     = 8'd0;
  u_partner.hold_acks      = 1'b1;
  u_partner.payload_log.delete();
  u_partner.log_payloads   = 1'b1;
  u_stack0.flits_to_send   = flits;
  wait_partner_received(8'(flits), 200, what);
  if (by_nak) u_partner.nak_frozen = 1'b1;
  while (u_partner.payload_log.size() < 2 * flits) begin
    tick(1);
    if (++waited > 300) fail($sformatf("%s: no replay", what));
  end
  u_partner.hold_acks = 1'b0;
  drain();
  u_partner.log_payloads = 1'b0;

  begin
    logged_t first = u_partner.payload_log[flits];
    if (first.header[9:8] != KIND_EXPLICIT || first.header[7:0] != 8'd1 || first.content != u_partner.rx_store[1])
      fail($sformatf("%s: replay starts with header %h, expected kind 0 and number 1", what, first.header));
  end
  check_payload_log(what);
  read_register(REG_REPLAYS, value);
  if (value == replays_before) fail($sformatf("%s: REPLAYS did not rise", what));
  take_down();
endtask

task automatic test_retry_cex();
  int replayed = 0;

  for (int parity = 0; parity < 2; parity++)
    for (int delay = -10; delay <= 10; delay++)
      for (int second = 0; second < 2; second++)
        cex_nak_at_grant(parity, delay, 1'(second), replayed);
  $display("case 1: %0d replays of flit 1 over the sweep", replayed);
  if (replayed < 20) fail("case 1: too few replays for the sweep to reach the grant cycle");

  for (int fmt = 0; fmt < 2; fmt++)
    for (int by_nak = 0; by_nak < 2; by_nak++)
      for (int flits = 1; flits <= 3; flits++)
        cex_replay_start(1'(fmt), 1'(by_nak), flits);

  for (int fmt = 0; fmt < 2; fmt++) begin
    cex_lost_at_retrain(1'(fmt), 1, 1, 1);
    cex_lost_at_retrain(1'(fmt), 3, 2, 4);
  end

  // The Retrain covers only the cycle of the lost flit, and the stream
  // resumes in the first Active cycle after it.
  for (int fmt = 0; fmt < 2; fmt++)
    cex_lost_at_retrain(1'(fmt), 0, 0, 0);
endtask
