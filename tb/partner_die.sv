// Behavioural partner die on RDI: link layer with retry, and the PHY state.
module partner_die
  import d2d_tb_pkg::*;
(
  input  logic          clk,
  input  longint        cycle,
  input  link_params_t  params,          // negotiated on the sideband
  input  logic          negotiated,
  input  logic          params_sent,     // own parameters sent since the last link down
  input  logic          dut_in_reset,

  input  logic [1023:0] lp_data,
  input  logic          lp_valid,
  input  logic [1:0]    state_req,
  input  logic          linkerror,
  input  logic [1:0]    lane_map,

  output logic [1023:0] pl_data,
  output logic          pl_valid,
  output logic [1:0]    state_sts
);

  typedef struct {
    logic [7:0] seq;
    logic       stack;
    flit256_t   content;
  } stored_t;

  // Flit in flight on the transmit side, with what the scoreboard needs
  typedef struct {
    bit     first;          // first transmission of a payload flit
    bit     stack;
    entry_t entry;
  } sent_t;

  // Flit taken from the receive stream
  typedef struct {
    longint cycle [2];
    int     dwords [2];
    int     offset;
  } place_t;

  // CONTROLS
  logic [2:0] protocol_id [2] = '{3'd1, 3'd2};
  bit         saturate = 1'b0;
  int         flits_between = 0;               // NOP flits placed between payload flits
  int         idle_percent = 0;                // beats left out without a pause flit
  int         pause_after = -1;                // payload flits before the next pause flit
  int         pause_cycles = 6;
  int         corrupt_tx = 0;                  // next first transmissions to corrupt
  int         corrupt_rx = 0;                  // next received payload flits to corrupt
  bit         hold_acks = 1'b0;
  bit         nak_frozen = 1'b0;               // one Nak of the frozen number, then normal
  bit         ignore_acks = 1'b0;
  bit         replay_allowed = 1'b0;
  bit         naks_allowed = 1'b0;
  int         retrain_cycles = 0;
  int         partner_timer = 300;
  int         idle_beats = 0;                  // idle beats at the next flit boundary
  bit         log_payloads = 1'b0;
  scripted_t  script [$];                      // overrides transmit and PHY state while not empty

  // STATISTICS
  int unsigned naks_received = 0;
  int unsigned duplicates_seen = 0;
  int unsigned crc_failures = 0;
  int unsigned injected_rx = 0;
  int unsigned injected_tx = 0;
  int unsigned pauses_sent = 0;
  int unsigned retrains = 0;
  int unsigned replay_starts_checked = 0;
  int unsigned gaps_sent = 0;                  // flits between a lost one and its replay that the DUT numbers
  logic [7:0]  frozen_ack = '0;
  logged_t     payload_log [$];

  // SOURCE
  stored_t source [$];
  bit      next_stack = 1'b0;

  // TRANSMIT STATE
  stored_t     unacked [$];
  logic [7:0]  tx_seq = '0;                // last number given
  logic [7:0]  tx_acked = '0;              // last number freed
  logic [7:0]  tx_last_sent = '0;          // number of the last payload flit sent
  bit          tx_explicit_next = 1'b0;
  bit          replaying = 1'b0;
  int          replay_index = 0;
  int          replay_timer = 0;
  int          replay_count = 0;
  logic [31:0] tx_resid [17];
  int          tx_resid_count = 0;
  bit          tx_resid_pause = 1'b0;
  flit256_t    tx_half_pending = '0;
  bit          tx_half_waiting = 1'b0;
  int          gap_count = 0;
  int          tx_flits_since_payload = 0;
  logic [7:0]  ack_sent = '0;              // Ack number in the last header sent
  longint      ack_steady_since = 0;
  logic [7:0]  lost_seq = '0;              // first transmission corrupted, replay not yet sent
  bit          lost_open = 1'b0;

  // RECEIVE STATE
  logic [31:0] rx_dword [49];
  longint      rx_dword_cycle [49];
  int          rx_dword_position [49];
  int          rx_count = 0;
  logic [1023:0] rx_half0 = '0;
  longint      rx_half0_cycle = 0;
  bit          rx_half_waiting = 1'b0;
  logic [7:0]  rx_expected = '0;
  logic [7:0]  rx_last_seq = '0;
  bit          rx_trusted = 1'b0;
  bit          rx_nak_outstanding = 1'b0;
  bit          nak_request = 1'b0;
  logic [7:0]  ack_number = '0;
  bit          rx_expect_explicit = 1'b0;
  logic [7:0]  rx_replay_from = '0;        // oldest flit the DUT holds, when Acks were frozen
  bit          rx_check_replay = 1'b0;
  bit          rx_wait_idle = 1'b0;        // DUT beats from before a Retrain still arriving
  flit256_t    rx_store [256];
  bit          rx_store_stack [256];

  // PHY STATE
  int          phy_wait = 0;
  int          retrain_left = 0;
  int          not_active_cycles = 0;
  int          req_idle_cycles = 0;
  bit          up_since_request = 1'b0;
  int          active_cycles = 0;
  logic [1:0]  previous_req = '0;

  function automatic flit256_t random_flit();
    flit256_t value;
    for (int i = 0; i < 64; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic int window_limit();
    return params.fmt256 ? WINDOW_256 : WINDOW_68;
  endfunction

  // SOURCE OF PAYLOAD FLITS
  function automatic void add_flit(bit stack);
    stored_t flit;
    flit.stack   = stack;
    flit.seq     = 8'd0;
    flit.content = random_flit();
    if (params.fmt256) flit.content = adapter_fields_cleared(flit.content);
    else               flit.content[2047:512] = '0;
    source.push_back(flit);
  endfunction

  function automatic void add_flits(int count, int stack);
    for (int i = 0; i < count; i++) begin
      if (stack < 0) begin
        add_flit(next_stack);
        next_stack = !next_stack;
      end else begin
        add_flit(stack[0]);
      end
    end
  endfunction

  // DIRECTED FLITS
  // A payload flit that a test places on RDI itself is numbered and stored
  // as if the link layer had sent it, so that the DUT's Acks free it and the
  // scoreboard expects it at the stack.
  function automatic logic [7:0] take_number(bit stack, output flit256_t content);
    stored_t flit;
    entry_t  entry;
    flit.stack   = stack;
    flit.content = random_flit();
    if (params.fmt256) flit.content = adapter_fields_cleared(flit.content);
    else               flit.content[2047:512] = '0;
    tx_seq       = seq_next(tx_seq);
    tx_last_sent = tx_seq;
    flit.seq     = tx_seq;
    if (params.retry) unacked.push_back(flit);
    entry          = '{default: '0};
    entry.content  = flit.content;
    entry.fmt256   = params.fmt256;
    entry.cycle[0] = cycle;
    entry.cycle[1] = cycle;
    d2d_tb.u_scoreboard.partner_sent(stack, entry);
    content = flit.content;
    return flit.seq;
  endfunction

  // An implicit flit carries the Ack header in place of its number
  function automatic flit256_t sealed_payload(logic [7:0] seq, bit stack, flit256_t content, bit explicit);
    flit256_t   body = '0;
    logic [1:0] layer_bits = params.fmt256 ? content[15:14] : 2'b00;
    if (params.fmt256) body = content;
    else               body[527:16] = content[511:0];
    if (explicit) body[15:0] = make_header(seq, KIND_EXPLICIT, stack, protocol_id[stack], layer_bits);
    else          body[15:0] = make_header(ack_number, KIND_ACK, stack, protocol_id[stack], layer_bits);
    if (params.fmt256) return seal256(body);
    return {1504'b0, seal68(body[543:0])};
  endfunction

  // LINK START AND RESTART
  function automatic void reset_link_layer();
    unacked.delete();
    tx_seq           = 8'd0;
    tx_acked         = 8'd0;
    tx_last_sent     = 8'd0;
    tx_explicit_next = 1'b1;
    replaying        = 1'b0;
    replay_timer     = 0;
    replay_count     = 0;
    tx_resid_count   = 0;
    tx_half_waiting  = 1'b0;
    gap_count        = 0;
    tx_resid_pause   = 1'b0;
    tx_flits_since_payload  = 1 << 20;
    ack_sent         = 8'd0;
    rx_count         = 0;
    rx_half_waiting  = 1'b0;
    rx_expected      = 8'd1;
    rx_last_seq      = 8'd0;
    rx_trusted       = 1'b0;
    rx_nak_outstanding = 1'b0;
    nak_request      = 1'b0;
    ack_number       = 8'd0;
    ack_steady_since = cycle;
    rx_expect_explicit = 1'b1;
    rx_check_replay  = 1'b0;
    lost_open        = 1'b0;
    source.delete();
  endfunction

  // Acks that stood still for 20 cycles have reached the DUT, so its oldest
  // unacknowledged flit is known and the replay after Retrain must start there.
  function automatic void start_retrain();
    retrains++;
    rx_wait_idle    = 1'b1;
    rx_check_replay = params.retry && cycle - ack_steady_since >= 20;
    rx_replay_from  = seq_next(ack_sent);
  endfunction

  function automatic void end_retrain(bit replay);
    tx_resid_count     = 0;
    tx_half_waiting    = 1'b0;
    rx_count           = 0;
    rx_half_waiting    = 1'b0;
    rx_trusted         = 1'b0;
    rx_expect_explicit = 1'b1;
    tx_explicit_next   = 1'b1;
    gap_count          = 0;
    if (params.retry && replay) begin
      replaying = 1'b0;
      start_replay();
      replay_count = 0;
    end
  endfunction

  function automatic void start_replay();
    if (unacked.size() == 0) return;
    replaying        = 1'b1;
    replay_index     = 0;
    tx_explicit_next = 1'b1;
    replay_timer     = 0;
    replay_count++;
    if (replay_count > 8) fail("partner replayed 8 times without an Ack from the DUT");
  endfunction

  // ACK AND NAK FROM THE DUT
  function automatic void take_ack(logic [1:0] kind, logic [7:0] number);
    int distance;
    if (!params.retry) return;
    if (kind == KIND_NAK) begin
      naks_received++;
      if (!naks_allowed) fail($sformatf("DUT sent Nak %0d with no error on the partner's flits", number));
    end
    if (ignore_acks) return;
    distance = seq_distance(tx_acked, number);
    if (distance > unacked.size()) begin
      if (seq_distance(number, tx_acked) > 127)
        fail($sformatf("DUT acknowledged %0d, beyond the partner's last flit %0d", number, tx_seq));
      distance = 0;
    end
    if (distance > 0) begin
      repeat (distance) void'(unacked.pop_front());
      tx_acked     = number;
      replay_timer = 0;
      replay_count = 0;
      if (replaying) begin
        replay_index -= distance;
        if (replay_index < 0) replay_index = 0;
        if (replay_index >= unacked.size()) replaying = 1'b0;
      end
    end
    if (kind == KIND_NAK) start_replay();
  endfunction

  // TRANSMIT FLIT CHOICE
  function automatic logic [15:0] ack_header();
    logic [7:0] number = hold_acks ? frozen_ack : ack_number;
    logic [1:0] kind   = KIND_ACK;
    if (nak_frozen) begin
      nak_frozen = 1'b0;
      number     = frozen_ack;
      kind       = KIND_NAK;
    end else if (nak_request && !hold_acks) begin
      nak_request = 1'b0;
      kind        = KIND_NAK;
    end
    if (number != ack_sent) ack_steady_since = cycle;
    ack_sent = number;
    return make_header(number, kind, 1'b0, 3'd0, 2'd0);
  endfunction

  function automatic logic [15:0] payload_header(stored_t flit);
    logic [15:0] header;
    bit          explicit;
    // An Ack that lands during a replay can make the numbers jump, and the
    // flit after a jump has to be explicit.
    if (flit.seq != seq_next(tx_last_sent)) tx_explicit_next = 1'b1;
    tx_last_sent = flit.seq;
    explicit = tx_explicit_next || !params.retry;

    // After a lost flit the DUT drops implicit flits, and every explicit flit
    // before the replay is a sequence gap, which clears the trust flag again.
    if (lost_open && flit.seq == lost_seq) begin
      lost_open = 1'b0;
    end else if (lost_open && explicit) begin
      gaps_sent++;
    end

    if (explicit) header = make_header(flit.seq, KIND_EXPLICIT, 1'b0, 3'd0, 2'd0);
    else          header = ack_header();
    tx_explicit_next = !tx_explicit_next;
    header[10]    = flit.stack;
    header[13:11] = protocol_id[flit.stack];
    header[15:14] = params.fmt256 ? flit.content[15:14] : 2'b00;
    return header;
  endfunction

  // Picks the next flit and returns it as 256 bytes with its header in place.
  function automatic flit256_t next_flit(output sent_t sent);
    stored_t  flit;
    flit256_t body = '0;
    bit       payload = 1'b0;
    sent = '{default: '0};
    sent.entry.fmt256 = params.fmt256;
    if (saturate && source.size() < 2) add_flits(2, -1);

    if (replaying) begin
      flit = unacked[replay_index];
      replay_index++;
      if (replay_index >= unacked.size()) replaying = 1'b0;
      payload = 1'b1;
    end else if (source.size() > 0 && tx_flits_since_payload >= flits_between
                 && (!params.retry || unacked.size() < window_limit())) begin
      flit     = source.pop_front();
      tx_seq   = seq_next(tx_seq);
      flit.seq = tx_seq;
      if (params.retry) unacked.push_back(flit);
      payload    = 1'b1;
      sent.first = 1'b1;
      sent.stack = flit.stack;
      sent.entry.content = flit.content;
    end

    if (payload) begin
      tx_flits_since_payload = 0;
      if (params.fmt256) body = flit.content;
      else               body[527:16] = flit.content[511:0];
      body[15:0] = payload_header(flit);
    end else begin
      tx_flits_since_payload++;
      body[15:0] = ack_header();
    end
    return body;
  endfunction

  function automatic void mark_lost();
    if (!params.retry) return;
    lost_seq      = tx_seq;
    lost_open     = 1'b1;
  endfunction

  function automatic flit256_t corrupt(flit256_t flit, int bits);
    int position = $urandom_range(bits - 1);
    flit[position] = !flit[position];
    return flit;
  endfunction

  // The scoreboard learns of a flit when it is first placed. The second beat
  // of a straddling flit always goes out in the next cycle, because idle
  // beats are only inserted between flits.
  function automatic void record_sent(sent_t sent);
    if (sent.first) d2d_tb.u_scoreboard.partner_sent(sent.stack, sent.entry);
  endfunction

  // TRANSMIT, 68-BYTE FLITS
  function automatic logic [1023:0] build_beat68(output bit pause_now);
    logic [1023:0] beat = '0;
    int            fill = 0;
    flit256_t      body;
    flit68_t       flit;
    sent_t         sent;
    bit            is_pause;
    int            take;
    pause_now = 1'b0;

    if (tx_resid_count > 0) begin
      for (int i = 0; i < tx_resid_count; i++) beat[32*i +: 32] = tx_resid[i];
      fill           = tx_resid_count;
      tx_resid_count = 0;
      if (tx_resid_pause) begin
        tx_resid_pause = 1'b0;
        pause_now      = 1'b1;
      end
    end

    while (fill < 32 && !pause_now) begin
      is_pause = (pause_after == 0);
      if (is_pause) begin
        flit = seal68({528'b0, make_header(8'd0, KIND_PAUSE, 1'b0, 3'd0, 2'd0)});
        pause_after = -1;
        pauses_sent++;
        sent = '{default: '0};
      end else begin
        body = next_flit(sent);
        flit = seal68(body[543:0]);
        if (sent.first && corrupt_tx > 0) begin
          corrupt_tx--;
          injected_tx++;
          flit = 544'(corrupt({1504'b0, flit}, 544));
          mark_lost();
        end
        if (sent.first && pause_after > 0) pause_after--;
      end

      take = (32 - fill < 17) ? 32 - fill : 17;
      for (int i = 0; i < take; i++) beat[32*(fill+i) +: 32] = flit[32*i +: 32];
      sent.entry.cycle[0]  = cycle;
      sent.entry.cycle[1]  = (take == 17) ? cycle : cycle + 1;
      sent.entry.dwords[0] = take;
      sent.entry.dwords[1] = 17 - take;
      sent.entry.offset    = fill;
      record_sent(sent);
      if (take < 17) begin
        for (int i = take; i < 17; i++) tx_resid[i-take] = flit[32*i +: 32];
        tx_resid_count = 17 - take;
        tx_resid_pause = is_pause;
      end else if (is_pause) begin
        pause_now = 1'b1;
      end
      fill += take;
    end

    // Nothing follows a pause flit in its beat, so the rest carries noise
    // that the DUT has to ignore.
    if (pause_now)
      for (int i = fill; i < 32; i++) beat[32*i +: 32] = $urandom;
    return beat;
  endfunction

  // TRANSMIT, 256-BYTE FLITS
  function automatic logic [1023:0] build_beat256();
    flit256_t flit;
    sent_t    sent;
    if (tx_half_waiting) begin
      tx_half_waiting = 1'b0;
      return tx_half_pending[2047:1024];
    end
    flit = seal256(next_flit(sent));
    if (sent.first && corrupt_tx > 0) begin
      corrupt_tx--;
      injected_tx++;
      flit = corrupt(flit, 2048);
      mark_lost();
    end
    sent.entry.cycle[0]  = cycle;
    sent.entry.cycle[1]  = cycle + 1;
    sent.entry.dwords[0] = 32;
    sent.entry.dwords[1] = 32;
    record_sent(sent);
    tx_half_pending = flit;
    tx_half_waiting = 1'b1;
    return flit[1023:0];
  endfunction

  // RECEIVE, ONE FLIT
  function automatic void receive_flit(flit256_t flit, bit crc_good, bit injected, place_t place);
    logic [15:0] header = flit[15:0];
    logic [1:0]  kind   = header[9:8];
    logic        stack  = header[10];
    logic [2:0]  protocol = header[13:11];
    logic [7:0]  seq;
    flit256_t    content;
    entry_t      entry;
    int          behind;

    if (!crc_good) begin
      crc_failures++;
      if (!injected) fail("CRC error on a flit from the DUT");
      rx_trusted = 1'b0;
      if (!rx_nak_outstanding) begin
        nak_request        = 1'b1;
        rx_nak_outstanding = 1'b1;
      end
      return;
    end

    if (protocol == 3'd0) begin
      if (kind == KIND_PAUSE) fail("DUT sent a pause flit");
      if (kind == KIND_EXPLICIT) fail("DUT sent a NOP flit with an explicit header");
      if (stack != 1'b0) fail("DUT sent a NOP flit with stack 1");
      if (params.fmt256 ? (adapter_fields_cleared(flit) >> 16) != 0 : flit[527:16] != 0)
        fail("DUT sent a NOP flit with a body");
      if (params.retry) take_ack(kind, header[7:0]);
      return;
    end

    if (protocol != protocol_id[stack])
      fail($sformatf("stack %0d flit carries protocol %0d, expected %0d", stack, protocol, protocol_id[stack]));
    if (!params.fmt256 && header[15:14] != 2'b00) fail("68-byte flit with protocol-layer header bits set");
    if (kind == KIND_PAUSE) fail("DUT sent a payload flit of kind pause");

    if (params.fmt256) content = adapter_fields_cleared(flit);
    else               content = {1536'b0, flit[527:16]};
    if (log_payloads) payload_log.push_back('{header, content, cycle});

    // After Retrain the replay starts at the oldest flit that the DUT holds
    if (rx_check_replay) begin
      if (kind != KIND_EXPLICIT || header[7:0] != rx_replay_from)
        fail($sformatf("first payload flit after Retrain has kind %0d and number %0d, expected explicit %0d",
                       kind, header[7:0], rx_replay_from));
      replay_starts_checked++;
      rx_check_replay = 1'b0;
    end

    if (!params.retry) begin
      if (kind != KIND_EXPLICIT) fail("DUT sent an implicit sequence number without retry");
      seq = header[7:0];
    end else if (kind == KIND_EXPLICIT) begin
      seq        = header[7:0];
      rx_trusted = 1'b1;
    end else begin
      take_ack(kind, header[7:0]);
      if (rx_expect_explicit && injected_rx == 0)
        fail("first payload flit after link-up or retrain has an implicit sequence number");
      if (!rx_trusted) return;
      seq = seq_next(rx_last_seq);
    end
    if (seq == 8'd0) fail("DUT sent sequence number 0");
    rx_expect_explicit = 1'b0;
    rx_last_seq = seq;

    if (seq == rx_expected || !params.retry) begin
      if (!params.retry && seq != rx_expected)
        fail($sformatf("DUT sent sequence %0d, expected %0d", seq, rx_expected));
      if (params.retry && seq_distance(ack_sent, seq) > window_limit())
        fail($sformatf("DUT sent flit %0d with %0d unacknowledged, over the window", seq, seq_distance(ack_sent, seq)));
      entry.content = content;
      entry.fmt256  = params.fmt256;
      entry.cycle   = place.cycle;
      entry.dwords  = place.dwords;
      entry.offset  = place.offset;
      d2d_tb.u_scoreboard.partner_received(stack, entry);
      rx_store[seq]       = content;
      rx_store_stack[seq] = stack;
      rx_expected         = seq_next(seq);
      ack_number          = seq;
      rx_nak_outstanding  = 1'b0;
      return;
    end

    behind = seq_distance(seq, rx_expected);
    if (behind >= 1 && behind <= 127) begin
      duplicates_seen++;
      if (!replay_allowed) fail($sformatf("DUT replayed flit %0d with no cause", seq));
      if (rx_store[seq] != content || rx_store_stack[seq] != stack)
        fail($sformatf("replayed flit %0d differs from its first transmission", seq));
      return;
    end

    if (injected_rx == 0 && crc_failures == 0)
      fail($sformatf("sequence gap from the DUT: got %0d, expected %0d", seq, rx_expected));
    rx_trusted = 1'b0;
    if (!rx_nak_outstanding) begin
      nak_request        = 1'b1;
      rx_nak_outstanding = 1'b1;
    end
  endfunction

  function automatic bit inject_rx(flit256_t flit);
    if (corrupt_rx == 0 || flit[13:11] == 3'd0) return 1'b0;
    corrupt_rx--;
    injected_rx++;
    return 1'b1;
  endfunction

  // RECEIVE, 68-BYTE STREAM
  function automatic void receive_beat68(logic [1023:0] beat);
    flit68_t  flit;
    flit256_t wide;
    place_t   place;
    bit       injected;
    bit       good;
    for (int i = 0; i < 32; i++) begin
      rx_dword[rx_count + i]          = beat[32*i +: 32];
      rx_dword_cycle[rx_count + i]    = cycle;
      rx_dword_position[rx_count + i] = i;
    end
    rx_count += 32;

    while (rx_count >= 17) begin
      for (int i = 0; i < 17; i++) flit[32*i +: 32] = rx_dword[i];
      place.cycle[0]  = rx_dword_cycle[0];
      place.cycle[1]  = rx_dword_cycle[16];
      place.offset    = rx_dword_position[0];
      place.dwords[0] = 0;
      for (int i = 0; i < 17; i++) if (rx_dword_cycle[i] == place.cycle[0]) place.dwords[0]++;
      place.dwords[1] = 17 - place.dwords[0];
      if (place.dwords[1] == 0) place.cycle[1] = place.cycle[0];
      for (int i = 17; i < rx_count; i++) begin
        rx_dword[i-17]          = rx_dword[i];
        rx_dword_cycle[i-17]    = rx_dword_cycle[i];
        rx_dword_position[i-17] = rx_dword_position[i];
      end
      rx_count -= 17;

      wide     = {1504'b0, flit};
      injected = inject_rx(wide);
      if (injected) flit = 544'(corrupt(wide, 544));
      good = crc_ok68(flit);
      if (good && flit[15:0] == make_header(8'd0, KIND_PAUSE, 1'b0, 3'd0, 2'd0)) begin
        fail("DUT sent a pause flit");
        rx_count = 0;
        break;
      end
      receive_flit({1504'b0, flit}, good, injected, place);
    end
  endfunction

  // RECEIVE, 256-BYTE STREAM
  function automatic void receive_beat256(logic [1023:0] beat);
    flit256_t flit;
    place_t   place;
    bit       injected;
    if (!rx_half_waiting) begin
      rx_half0        = beat;
      rx_half0_cycle  = cycle;
      rx_half_waiting = 1'b1;
      return;
    end
    rx_half_waiting = 1'b0;
    if (cycle != rx_half0_cycle + 1) fail("gap inside a 256-byte flit from the DUT");
    flit            = {beat, rx_half0};
    place.cycle[0]  = rx_half0_cycle;
    place.cycle[1]  = cycle;
    place.dwords[0] = 32;
    place.dwords[1] = 32;
    place.offset    = 0;
    injected = inject_rx(flit);
    if (injected) flit = corrupt(flit, 2048);
    receive_flit(flit, crc_ok_half(flit[1023:0]) && crc_ok_half(flit[2047:1024]), injected, place);
  endfunction

  // PHY AND LINK STATE
  initial begin
    state_sts = LINK_RESET;
    pl_valid  = 1'b0;
    pl_data   = '0;
  end

  always @(posedge clk) begin
    logic [1023:0] beat;
    bit            pause_now;
    logic [1:0]    sts_next;
    scripted_t     step;
    sts_next = state_sts;

    // Link-up may only follow a negotiation of its own
    if (state_req == LINK_ACTIVE && previous_req != LINK_ACTIVE && !dut_in_reset && !params_sent)
      fail("DUT requested Active before the partner sent its parameters");
    if (state_req == LINK_ERROR && !linkerror && !dut_in_reset)
      fail("request is LinkError without rdi_lp_linkerror");
    if (linkerror && state_req != LINK_ERROR && !dut_in_reset)
      fail("rdi_lp_linkerror without the LinkError request");
    if (state_req == LINK_ACTIVE && state_sts == LINK_ACTIVE && lane_map != params.lane_map)
      fail($sformatf("rdi_lp_lane_map %0d, negotiated %0d", lane_map, params.lane_map));
    previous_req = state_req;

    // RDI flits only in Active, allowing for the registered ports
    not_active_cycles = (state_sts == LINK_ACTIVE) ? 0 : not_active_cycles + 1;
    active_cycles     = (state_sts == LINK_ACTIVE) ? active_cycles + 1 : 0;
    req_idle_cycles   = (state_req == LINK_ACTIVE) ? 0 : req_idle_cycles + 1;
    if (state_req != LINK_ACTIVE) up_since_request = 1'b0;
    if (state_sts == LINK_ACTIVE) up_since_request = 1'b1;
    if (lp_valid && !dut_in_reset) begin
      if (req_idle_cycles > 3) fail("RDI beat from the DUT while it does not request Active");
      if (state_sts == LINK_RETRAIN && not_active_cycles > 3) fail("RDI beat from the DUT during Retrain");
      if (state_sts == LINK_RESET && !up_since_request) fail("RDI beat from the DUT before link-up");
    end
    if (!lp_valid && active_cycles > 8 && state_req == LINK_ACTIVE && !dut_in_reset)
      fail("rdi_lp_valid dropped while the link is Active");

    // RECEIVE
    // The DUT sees Retrain a few cycles late through its registered ports,
    // so after a short one its old stream may still arrive. Its new stream
    // starts after the first idle cycle.
    if (!lp_valid) rx_wait_idle = 1'b0;
    if (lp_valid && state_sts == LINK_ACTIVE && !rx_wait_idle) begin
      if (params.fmt256) receive_beat256(lp_data);
      else               receive_beat68(lp_data);
    end

    // SCRIPTED CYCLES
    if (script.size() > 0) begin
      step = script.pop_front();
      if (step.state == LINK_RETRAIN && state_sts == LINK_ACTIVE) start_retrain();
      if (step.state == LINK_ACTIVE && state_sts == LINK_RETRAIN) end_retrain(1'b0);
      sts_next  = step.state;
      pl_data  <= step.data;
      pl_valid <= step.valid;
    end else begin
      // PHY STATES
      case (state_sts)
        LINK_RESET: begin
          if (state_req == LINK_ACTIVE && negotiated) begin
            phy_wait++;
            if (phy_wait >= 4) begin
              sts_next = LINK_ACTIVE;
              reset_link_layer();
              d2d_tb.u_scoreboard.link_up();
            end
          end else begin
            phy_wait = 0;
          end
        end
        LINK_ACTIVE: begin
          if (state_req == LINK_RESET || !negotiated) sts_next = LINK_RESET;
          else if (state_req == LINK_ERROR) sts_next = LINK_ERROR;
          else if (retrain_cycles > 0) begin
            sts_next       = LINK_RETRAIN;
            retrain_left   = retrain_cycles;
            retrain_cycles = 0;
            start_retrain();
          end
        end
        LINK_RETRAIN: begin
          if (state_req == LINK_RESET || !negotiated) sts_next = LINK_RESET;
          else if (--retrain_left <= 0) begin
            sts_next = LINK_ACTIVE;
            end_retrain(1'b1);
          end
        end
        default: begin
          if (state_req == LINK_RESET || !negotiated) sts_next = LINK_RESET;
        end
      endcase

      // TRANSMIT
      pl_valid <= 1'b0;
      if (state_sts == LINK_ACTIVE && sts_next == LINK_ACTIVE) begin
        if (params.retry && unacked.size() > 0 && !replaying) begin
          replay_timer++;
          if (replay_timer >= partner_timer) start_replay();
        end
        if (gap_count > 0) begin
          gap_count--;
        end else if (idle_beats > 0 && tx_resid_count == 0 && !tx_half_waiting) begin
          idle_beats--;
        end else if (idle_percent > 0 && $urandom_range(99) < idle_percent && tx_resid_count == 0
                     && !tx_half_waiting) begin
          // idle beat inside the stream, no pause flit
        end else if (params.fmt256) begin
          pl_data  <= build_beat256();
          pl_valid <= 1'b1;
        end else begin
          beat = build_beat68(pause_now);
          pl_data  <= beat;
          pl_valid <= 1'b1;
          if (pause_now) gap_count = pause_cycles;
        end
      end
    end

    state_sts <= sts_next;
  end

endmodule
