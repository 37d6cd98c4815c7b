// Behavioural protocol stack on one FDI: transmit source and receive checker.
module stack_model
  import d2d_tb_pkg::*;
#(
  parameter bit STACK = 1'b0
) (
  input  logic          clk,
  input  longint        cycle,
  input  logic          dut_in_reset,

  output logic [1023:0] lp_data,
  output logic          lp_valid,
  output logic [1:0]    lp_slot,
  input  logic          pl_trdy,

  input  logic [1023:0] pl_data,
  input  logic          pl_valid,
  input  logic [1:0]    pl_slot,
  input  logic [1:0]    pl_state_sts
);

  // CONTROLS
  bit  fmt256 = 1'b0;
  bit  saturate = 1'b0;
  int  flits_to_send = 0; // outside saturation
  int  slot_mix = 0;      // 68-byte mode: 0 both slots, 1 random marks
  int  gap_percent = 0;   // no beat offered in this share of cycles
  int  half_gap_max = 0;  // cycles of pause between the halves of a 256-byte flit
  int  bad_marks = 0;     // 256-byte beats to send with unexpected marks

  // STATISTICS
  int unsigned flits_accepted = 0;
  int unsigned beats_dropped = 0;     // bad marks sent and taken
  longint      last_accept_cycle = 0;

  // STATE
  flit256_t    flit = '0;              // 256-byte flit being offered
  bit          second_half = 1'b0;
  int          half_gap = 0;
  bit          offering_bad = 1'b0;
  logic [1:0]  previous_sts = '0;
  flit256_t    rx_half0 = '0;
  longint      rx_half0_cycle = 0;
  bit          rx_half_waiting = 1'b0;

  initial begin
    lp_valid = 1'b0;
    lp_slot  = 2'b00;
    lp_data  = '0;
  end

  function automatic flit256_t random_flit();
    flit256_t value;
    for (int i = 0; i < 64; i++) value[32*i +: 32] = $urandom;
    return value;
  endfunction

  function automatic bit want_flit();
    return saturate || flits_to_send > 0;
  endfunction

  // A beat held while the FDI reads Reset is dropped when the format changes
  function automatic void set_format(bit format256);
    if (format256 == fmt256) return;
    fmt256      = format256;
    second_half = 1'b0;
    lp_valid   <= 1'b0;
  endfunction

  // TRANSMIT
  function automatic void record_accept();
    entry_t entry;
    entry.fmt256 = fmt256;
    entry.offset = 0;
    entry.dwords = '{0, 0};
    if (fmt256) begin
      if (offering_bad) begin
        beats_dropped++;
        return;
      end
      if (!second_half) return;
      entry.content  = adapter_fields_cleared(flit);
      entry.cycle[0] = last_accept_cycle;
      entry.cycle[1] = cycle;
      d2d_tb.u_scoreboard.stack_accepted(STACK, entry);
      flits_accepted++;
      return;
    end
    for (int slot = 0; slot < 2; slot++)
      if (lp_slot[slot]) begin
        entry.content  = {1536'b0, lp_data[512*slot +: 512]};
        entry.cycle[0] = cycle;
        entry.cycle[1] = cycle;
        d2d_tb.u_scoreboard.stack_accepted(STACK, entry);
        flits_accepted++;
      end
  endfunction

  // Next beat to offer, or none
  function automatic void next_beat();
    logic [1:0] marks;
    int         count;
    if (fmt256) begin
      if (second_half && !offering_bad) begin
        if (half_gap > 0) begin
          half_gap--;
          lp_valid <= 1'b0;
          return;
        end
        lp_data  <= flit[2047:1024];
        lp_slot  <= 2'b10;
        lp_valid <= 1'b1;
        return;
      end
      if (!want_flit() || $urandom_range(99) < gap_percent) begin
        lp_valid <= 1'b0;
        return;
      end
      // A half-1 beat where half 0 is expected is taken and dropped.
      if (bad_marks > 0) begin
        bad_marks--;
        offering_bad = 1'b1;
        flit      = random_flit();
        lp_data  <= flit[1023:0];
        lp_slot  <= 2'b10;
        lp_valid <= 1'b1;
        return;
      end
      flit = random_flit();
      if (!saturate) flits_to_send--;
      second_half = 1'b0;
      half_gap    = (half_gap_max > 0) ? $urandom_range(half_gap_max) : 0;
      lp_data  <= flit[1023:0];
      lp_slot  <= 2'b01;
      lp_valid <= 1'b1;
      return;
    end

    if (!want_flit() || $urandom_range(99) < gap_percent) begin
      lp_valid <= 1'b0;
      return;
    end
    marks = 2'b11;
    if (slot_mix != 0) marks = 2'($urandom_range(3));
    count = marks[0] + marks[1];
    if (!saturate) begin
      if (count > flits_to_send) marks = 2'b01;
      count = marks[0] + marks[1];
      flits_to_send -= count;
    end
    flit      = random_flit();
    lp_data  <= flit[1023:0];
    lp_slot  <= marks;
    lp_valid <= 1'b1;
  endfunction

  always @(posedge clk) begin
    bit       taken;
    flit256_t received;
    longint   cycles [2];
    taken = lp_valid && pl_trdy;

    if (pl_trdy && pl_state_sts != LINK_ACTIVE && !dut_in_reset)
      fail($sformatf("fdi%0d_pl_trdy asserted with FDI status %0d", STACK, pl_state_sts));

    if (taken) begin
      record_accept();
      if (fmt256 && !offering_bad) begin
        if (!second_half) last_accept_cycle = cycle;
        second_half = !second_half;
        next_beat();
      end else begin
        offering_bad = 1'b0;
        next_beat();
      end
    end else if (!lp_valid) begin
      next_beat();
    end

    // A flit cut by a link reset is started again, since the adapter
    // expects half 0 after the link comes back.
    if (pl_state_sts == LINK_RESET && previous_sts != LINK_RESET && fmt256 && second_half) begin
      second_half = 1'b0;
      lp_data  <= flit[1023:0];
      lp_slot  <= 2'b01;
    end
    previous_sts = pl_state_sts;

    // RECEIVE
    if (pl_valid && !dut_in_reset) begin
      if (fmt256) begin
        if (!rx_half_waiting) begin
          if (pl_slot != 2'b01) fail($sformatf("fdi%0d half 0 delivered with slot marks %b", STACK, pl_slot));
          rx_half0        = {1024'b0, pl_data};
          rx_half0_cycle  = cycle;
          rx_half_waiting = 1'b1;
        end else begin
          received = {pl_data, rx_half0[1023:0]};
          cycles   = '{rx_half0_cycle, cycle};
          if (pl_slot != 2'b10) fail($sformatf("fdi%0d half 1 delivered with slot marks %b", STACK, pl_slot));
          if (received[13:0] != 0 || received[1023:1008] != 0 || received[2047:2032] != 0)
            fail($sformatf("fdi%0d 256-byte flit delivered with adapter header or CRC bits set", STACK));
          rx_half_waiting = 1'b0;
          d2d_tb.u_scoreboard.stack_received(STACK, 1'b1, received, cycles);
        end
      end else begin
        cycles = '{cycle, cycle};
        if (pl_slot == 2'b00) fail($sformatf("fdi%0d beat delivered with no slot marked", STACK));
        if (pl_slot == 2'b10) fail($sformatf("fdi%0d beat delivered with slot 1 alone", STACK));
        for (int slot = 0; slot < 2; slot++)
          if (pl_slot[slot]) begin
              d2d_tb.u_scoreboard.stack_received(STACK, 1'b0, {1536'b0, pl_data[512*slot +: 512]}, cycles);
          end
      end
    end else if (dut_in_reset) begin
      rx_half_waiting = 1'b0;
    end else if (fmt256 && rx_half_waiting) begin
      fail($sformatf("fdi%0d half 1 did not follow half 0", STACK));
    end
  end

endmodule
