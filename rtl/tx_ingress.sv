// FDI transmit pin registers and input buffer of one stack, stages T0 and T1.
module tx_ingress (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          link_up,
  input  logic          link_active,
  input  logic          fmt256,
  input  logic [1023:0] lp_data,
  input  logic          lp_valid,
  input  logic [1:0]    lp_slot,
  output logic          trdy_q,
  output logic          proto_error,     // a 256-byte half dropped for wrong marks
  output logic [2:0]    beat_count,
  output logic [1:0]    head_marks,      // slots of the head beat not yet taken
  output logic          next_low,        // next beat holds slot 0
  output logic [1023:0] head_data,
  output logic [1023:0] next_data,
  input  logic [1:0]    take             // flits taken (68-byte) or halves taken (256-byte)
);

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic       slot0_taken;               // head beat has sent slot 0 and still holds slot 1
  logic       expect_second;             // 256-byte mode: the next half is half 1
  logic       ready;

  assign trdy_q = ready & link_active;
  assign beat_count = count;

  // PIN REGISTERS (T0)
  // The data register loads in every cycle with trdy_q at 1, so no input pin
  // reaches a clock gate's enable.
  logic          pin_clk;
  logic [1023:0] pin_data;
  logic [1:0]    pin_slot;
  logic          pin_taken;

  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (trdy_q),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_data <= lp_data;
    pin_slot <= lp_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      pin_taken <= 1'b0;
    end else begin
      pin_taken <= lp_valid & trdy_q;
    end
  end

  // ENTRIES (T1)
  // A taken beat is written at the write pointer one cycle after the pins, and
  // the pointer moves on only past a kept beat.
  logic [1023:0] entry_data [0:3];
  logic [1:0]    entry_marks [0:3];

  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (pin_taken & (write_pointer == 2'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1023:0] data_q;
    logic [1:0]    marks_q;

    always_ff @(posedge entry_clk) begin
      data_q <= pin_data;
      marks_q <= pin_slot;
    end

    assign entry_data[index] = data_q;
    assign entry_marks[index] = marks_q;
  end

  // ACCEPTANCE
  logic marks_match;
  logic kept;

  assign marks_match = fmt256 ? (pin_slot == {expect_second, ~expect_second}) : (pin_slot != 2'b00);
  assign kept = pin_taken & marks_match;

  // HEAD AND NEXT BEAT
  logic [1:0] next_pointer;
  logic [1:0] head_stored_marks;
  logic [1:0] next_marks;

  assign next_pointer = read_pointer + 2'd1;
  assign head_stored_marks = entry_marks[read_pointer];
  assign head_marks = head_stored_marks & ~{1'b0, slot0_taken};
  assign next_marks = entry_marks[next_pointer];
  assign next_low = next_marks[0];
  assign head_data = entry_data[read_pointer];
  assign next_data = entry_data[next_pointer];

  // TAKE
  logic [1:0] popped;
  logic       slot0_taken_next;

  always_comb begin
    popped = 2'd0;
    slot0_taken_next = slot0_taken;
    if (fmt256) begin
      popped = {1'b0, take[0]};
      slot0_taken_next = 1'b0;
    end else if (take == 2'd1) begin
      popped = (&head_marks) ? 2'd0 : 2'd1;
      slot0_taken_next = &head_marks;
    end else if (take == 2'd2) begin
      if (&head_marks) begin
        popped = 2'd1;
        slot0_taken_next = 1'b0;
      end else begin
        popped = (&next_marks) ? 2'd1 : 2'd2;
        slot0_taken_next = &next_marks;
      end
    end
  end

  // POINTERS AND READY
  // The next count is formed for every number of beats popped, so the late take
  // from the arbiter only selects among flop-based sums. A beat may stand in the
  // pin registers whenever trdy_q is 1, so ready holds one entry back for it.
  logic [2:0] count_after [0:2];
  logic       ready_after [0:2];

  for (genvar pops = 0; pops < 3; pops++) begin : g_count
    assign count_after[pops] = count + {2'b00, kept} - 3'(pops);
    assign ready_after[pops] = count_after[pops] + {2'b00, trdy_q} <= 3'd3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      slot0_taken <= 1'b0;
      expect_second <= 1'b0;
      ready <= 1'b0;
      proto_error <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {1'b0, kept};
      read_pointer <= read_pointer + popped;
      count <= count_after[popped];
      slot0_taken <= slot0_taken_next;
      expect_second <= expect_second ^ (kept & fmt256);
      ready <= ready_after[popped];
      proto_error <= pin_taken & fmt256 & ~marks_match;
    end
  end

  // A beat in the pin registers is written at the write pointer, so it must find a free entry
  assert property (@(posedge clk) disable iff (!rst_n) pin_taken |-> count <= 3'd3);

endmodule
