// Flit scoreboard between the FDI stack models and the partner die.
module d2d_scoreboard
  import d2d_tb_pkg::*;
;

  entry_t to_partner [2][$];
  entry_t to_stack [2][$];

  int unsigned delivered_to_partner [2] = '{0, 0};
  int unsigned delivered_to_stack [2] = '{0, 0};

  // FIGURES
  bit     measure = 1'b0;
  longint window_start = 0;
  longint window_end = 0;
  int     tx_good_dwords [longint];
  int     rx_good_dwords [longint];
  int     fdi_tx_dwords = 0;       // taken from both stacks inside the window

  bit     latency_enable = 1'b0;
  int     tx_latency_worst = 0;
  int     rx_latency_worst = 0;
  int     tx_latency_by_offset [int];
  int     rx_latency_by_offset [int];
  int     tx_flits256_by_latency [int];
  int     tx_flits256_by_parity [2] = '{0, 0};

  function automatic bit in_window(longint cycle);
    return measure && cycle >= window_start && cycle < window_end;
  endfunction

  function automatic bit same_content(entry_t expected, flit256_t content);
    if (expected.fmt256) return expected.content == content;
    return expected.content[511:0] == content[511:0];
  endfunction

  // TRANSMIT DIRECTION
  function automatic void stack_accepted(int stack, entry_t entry);
    to_partner[stack].push_back(entry);
  endfunction

  // The partner calls this for every flit that it delivers for the first time.
  // Latency is counted from the FDI sampling edge to the edge that launched
  // the RDI beat, which the partner sampled one edge later.
  function automatic void partner_received(int stack, entry_t received);
    entry_t expected;
    int     latency;
    if (to_partner[stack].size() == 0) begin
      fail($sformatf("partner received a flit for stack %0d that no stack sent", stack));
      return;
    end
    expected = to_partner[stack].pop_front();
    if (expected.fmt256 != received.fmt256)
      fail($sformatf("stack %0d flit crossed a format change", stack));
    if (!same_content(expected, received.content))
      fail($sformatf("stack %0d flit %0d differs at the partner (lost, reordered or corrupted)",
                     stack, delivered_to_partner[stack]));
    delivered_to_partner[stack]++;

    if (latency_enable) begin
      if (received.fmt256)
        latency = int'(received.cycle[1] - expected.cycle[1]);
      else
        latency = int'(received.cycle[1] - expected.cycle[0]);
      if (received.fmt256 && int'(received.cycle[0] - expected.cycle[0]) > latency)
        latency = int'(received.cycle[0] - expected.cycle[0]);
      if (latency > tx_latency_worst) tx_latency_worst = latency;
      if (!tx_latency_by_offset.exists(received.offset) || tx_latency_by_offset[received.offset] < latency)
        tx_latency_by_offset[received.offset] = latency;
      if (received.fmt256) begin
        if (!tx_flits256_by_latency.exists(latency)) tx_flits256_by_latency[latency] = 0;
        tx_flits256_by_latency[latency]++;
        tx_flits256_by_parity[int'(received.cycle[0] - expected.cycle[0]) % 2]++;
      end
    end

    for (int beat = 0; beat < 2; beat++)
      if (received.dwords[beat] > 0 && in_window(received.cycle[beat])) begin
        if (!tx_good_dwords.exists(received.cycle[beat])) tx_good_dwords[received.cycle[beat]] = 0;
        tx_good_dwords[received.cycle[beat]] += received.dwords[beat];
      end
  endfunction

  // RECEIVE DIRECTION
  function automatic void partner_sent(int stack, entry_t entry);
    to_stack[stack].push_back(entry);
  endfunction

  // cycle holds the edges at which the stack sampled each FDI beat of the flit
  function automatic void stack_received(int stack, bit fmt256, flit256_t content, longint cycle [2]);
    entry_t expected;
    int     latency;
    if (to_stack[stack].size() == 0) begin
      fail($sformatf("stack %0d received a flit that the partner never sent", stack));
      return;
    end
    expected = to_stack[stack].pop_front();
    if (expected.fmt256 != fmt256)
      fail($sformatf("stack %0d received a flit in the wrong format", stack));
    if (!same_content(expected, content))
      fail($sformatf("stack %0d received flit %0d wrong (lost, reordered or corrupted)",
                     stack, delivered_to_stack[stack]));
    delivered_to_stack[stack]++;

    if (latency_enable) begin
      if (fmt256) begin
        latency = int'(cycle[0] - expected.cycle[0]) - 1;
        if (int'(cycle[1] - expected.cycle[1]) - 1 > latency) latency = int'(cycle[1] - expected.cycle[1]) - 1;
      end else begin
        latency = int'(cycle[0] - expected.cycle[0]) - 1;
      end
      if (latency > rx_latency_worst) rx_latency_worst = latency;
      if (!rx_latency_by_offset.exists(expected.offset) || rx_latency_by_offset[expected.offset] < latency)
        rx_latency_by_offset[expected.offset] = latency;
    end

    for (int beat = 0; beat < 2; beat++)
      if (expected.dwords[beat] > 0 && in_window(expected.cycle[beat])) begin
        if (!rx_good_dwords.exists(expected.cycle[beat])) rx_good_dwords[expected.cycle[beat]] = 0;
        rx_good_dwords[expected.cycle[beat]] += expected.dwords[beat];
      end
  endfunction

  // LINK EVENTS
  // A link that went down may lose what it held, so pending flits are
  // dropped only when the next link comes up, and late deliveries of the
  // old link still have to match in order until then.
  function automatic void link_up();
    for (int stack = 0; stack < 2; stack++) begin
      to_partner[stack].delete();
      to_stack[stack].delete();
    end
  endfunction

  function automatic int pending();
    return to_partner[0].size() + to_partner[1].size() + to_stack[0].size() + to_stack[1].size();
  endfunction

  function automatic void start_window(longint start, longint stop);
    tx_good_dwords.delete();
    rx_good_dwords.delete();
    fdi_tx_dwords = 0;
    window_start = start;
    window_end   = stop;
    measure      = 1'b1;
  endfunction

  function automatic void fdi_taken(bit fmt256, logic [1:0] slot, longint cycle);
    if (!in_window(cycle)) return;
    if (fmt256) fdi_tx_dwords += 32;
    else        fdi_tx_dwords += 17 * (slot[0] + slot[1]);
  endfunction

  function automatic int tx_window_dwords();
    int dwords = 0;
    foreach (tx_good_dwords[cycle]) dwords += tx_good_dwords[cycle];
    return dwords;
  endfunction

  function automatic real tx_beats_per_cycle();
    int beats = 0;
    foreach (tx_good_dwords[cycle]) if (tx_good_dwords[cycle] == 32) beats++;
    return real'(beats) / real'(window_end - window_start);
  endfunction

  function automatic real rx_beats_per_cycle();
    int beats = 0;
    foreach (rx_good_dwords[cycle]) if (rx_good_dwords[cycle] == 32) beats++;
    return real'(beats) / real'(window_end - window_start);
  endfunction

endmodule
