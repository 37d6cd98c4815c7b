// Receive sequence check, Ack and Nak extraction and in-order delivery (stage R4).
module retry_rx
  import d2d_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          link_up,
  input  logic          retrain,
  input  logic          fmt256,
  input  logic          retry_en,
  input  logic [1055:0] in_data,      // bytes 0..65 of each lane, lane 1 in [1055:528]
  input  logic [1:0]    in_valid,
  input  logic [1:0]    in_crc_ok,
  input  logic          in_half,
  output logic [1055:0] out_data,
  output logic [1:0]    out_deliver,
  output logic [1:0]    out_stack,
  output logic          out_half,
  output logic [1:0]    rx_crc_errors,
  output logic          rx_gap_event,
  output logic          rx_ack_valid,
  output logic          rx_ack_nak,
  output logic [7:0]    rx_ack_num,
  output logic [7:0]    rx_last_seq,
  output logic          rx_nak_req
);

  // Format and retry are stable while the link is up, so local copies will do.
  logic mode256;
  logic retry;

  always_ff @(posedge clk) begin
    mode256 <= fmt256;
    retry <= retry_en;
  end

  // SEQUENCE STATE
  logic [7:0] expected;        // next number to deliver
  logic [7:0] last;            // last delivered, 0 before the first
  logic [7:0] previous;        // number of the last good payload flit
  logic       trust;           // implicit numbers can be derived from previous
  logic       nak_outstanding;

  logic [7:0] expected_plus1;
  logic [7:0] expected_plus2;
  logic [7:0] expected_minus1;
  logic [7:0] previous_plus1;
  logic [7:0] previous_plus2;
  logic [7:0] lag;             // distance from expected to previous + 1
  logic       in_step;         // previous + 1 is the expected number

  assign expected_plus1 = seq_next(expected);
  assign expected_plus2 = seq_next(expected_plus1);
  assign expected_minus1 = (expected == 8'd1) ? 8'd255 : expected - 8'd1;
  assign previous_plus1 = seq_next(previous);
  assign previous_plus2 = seq_next(previous_plus1);
  assign lag = seq_distance(expected, previous_plus1);
  assign in_step = (previous_plus1 == expected);

  // HEADER FIELDS
  logic [13:0] live_header_a;
  logic [7:0]  field_a;
  logic [1:0]  kind_a;
  logic [2:0]  protocol_a;
  logic [7:0]  field_b;
  logic [1:0]  kind_b;
  logic [2:0]  protocol_b;

  assign live_header_a = in_data[13:0];
  assign field_b = in_data[528+7:528];
  assign kind_b = in_data[528+9:528+8];
  assign protocol_b = in_data[528+13:528+11];

  // 256-BYTE HALF 0
  // The decision on half 0 is taken when it passes and applied when half 1
  // checks, so that half 0 can leave in the same cycle. No other flit is
  // checked in between, so the state it was taken on still holds.
  logic        pending;
  logic        pending_crc_ok;
  logic [13:0] pending_header;
  logic        pending_hit;
  logic        pending_behind;
  logic        live_hit_a;
  logic        live_behind_a;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      pending <= 1'b0;
    end else if (mode256 && in_valid[0]) begin
      pending <= !in_half;
    end
  end

  always_ff @(posedge clk) begin
    if (mode256 && in_valid[0] && !in_half) begin
      pending_crc_ok <= in_crc_ok[0];
      pending_header <= live_header_a;
      pending_hit <= live_hit_a;
      pending_behind <= live_behind_a;
    end
  end

  // FLIT A
  logic       valid_a;
  logic       good_a;
  logic       payload_a;
  logic       explicit_a;
  logic       hit_a;
  logic       behind_a;
  logic       usable_a;
  logic [7:0] seq_a;
  logic       deliver_a;
  logic       gap_a;
  logic       error_a;
  logic       used_a;

  assign live_hit_a = (live_header_a[9:8] == KIND_EXPLICIT) ? (live_header_a[7:0] == expected) : in_step;
  assign live_behind_a = (live_header_a[9:8] == KIND_EXPLICIT) ? seq_distance(expected, live_header_a[7:0]) >= 8'd128 : lag >= 8'd128;

  always_comb begin
    if (mode256) begin
      valid_a = in_valid[0] && in_half && pending;
      good_a = valid_a && pending_crc_ok && in_crc_ok[0];
      field_a = pending_header[7:0];
      kind_a = pending_header[9:8];
      protocol_a = pending_header[13:11];
      hit_a = pending_hit;
      behind_a = pending_behind;
    end else begin
      valid_a = in_valid[0];
      good_a = in_valid[0] && in_crc_ok[0];
      field_a = live_header_a[7:0];
      kind_a = live_header_a[9:8];
      protocol_a = live_header_a[13:11];
      hit_a = live_hit_a;
      behind_a = live_behind_a;
    end
  end

  assign payload_a = (protocol_a != 3'd0) && (kind_a != KIND_PAUSE);
  assign explicit_a = (kind_a == KIND_EXPLICIT);
  assign usable_a = payload_a && (explicit_a || trust);
  assign seq_a = explicit_a ? field_a : previous_plus1;
  assign used_a = retry && good_a && usable_a;

  assign deliver_a = good_a && payload_a && (!retry || (usable_a && hit_a));
  assign gap_a = used_a && !hit_a && !behind_a;
  assign error_a = retry && ((valid_a && !good_a) || gap_a);

  // STATE BETWEEN THE TWO FLITS
  logic trust_a;
  logic nak_outstanding_a;
  logic new_nak_a;

  always_comb begin
    trust_a = trust;
    if (good_a && payload_a && explicit_a) trust_a = 1'b1;
    if (error_a) trust_a = 1'b0;
  end

  always_comb begin
    nak_outstanding_a = nak_outstanding;
    if (retry && deliver_a) nak_outstanding_a = 1'b0;
    if (error_a) nak_outstanding_a = 1'b1;
  end

  assign new_nak_a = error_a && !nak_outstanding;

  // FLIT B
  // After a usable flit A, an implicit flit B takes the number after flit A.
  // Flit A was then delivered or a duplicate, because a gap clears the flag
  // and leaves flit B unusable.
  logic       good_b;
  logic       payload_b;
  logic       explicit_b;
  logic       hit_b;
  logic       behind_b;
  logic       usable_b;
  logic [7:0] seq_b;
  logic       deliver_b;
  logic       gap_b;
  logic       error_b;
  logic       new_nak_b;

  assign good_b = in_valid[1] && in_crc_ok[1];
  assign payload_b = (protocol_b != 3'd0) && (kind_b != KIND_PAUSE);
  assign explicit_b = (kind_b == KIND_EXPLICIT);
  assign usable_b = payload_b && (explicit_b || trust_a);

  always_comb begin
    if (explicit_b) begin
      seq_b = field_b;
      if (retry && deliver_a) begin
        hit_b = (field_b == expected_plus1);
        behind_b = seq_distance(expected_plus1, field_b) >= 8'd128;
      end else begin
        hit_b = (field_b == expected);
        behind_b = seq_distance(expected, field_b) >= 8'd128;
      end
    end else if (used_a) begin
      seq_b = explicit_a ? seq_next(field_a) : previous_plus2;
      hit_b = deliver_a || (seq_a == expected_minus1);
      behind_b = !hit_b;
    end else begin
      seq_b = previous_plus1;
      hit_b = in_step;
      behind_b = (lag >= 8'd128);
    end
  end

  assign deliver_b = good_b && payload_b && (!retry || (usable_b && hit_b));
  assign gap_b = retry && good_b && usable_b && !hit_b && !behind_b;
  assign error_b = retry && ((in_valid[1] && !in_crc_ok[1]) || gap_b);
  assign new_nak_b = error_b && !nak_outstanding_a;

  // STATE UPDATE
  logic accept_a;
  logic accept_b;

  assign accept_a = retry && deliver_a;
  assign accept_b = retry && deliver_b;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      expected <= 8'd1;
      last <= 8'd0;
      previous <= 8'd0;
      trust <= 1'b0;
      nak_outstanding <= 1'b0;
    end else begin
      if (accept_a && accept_b) begin
        expected <= expected_plus2;
        last <= expected_plus1;
      end else if (accept_a || accept_b) begin
        expected <= expected_plus1;
        last <= expected;
      end

      if (retry && good_b && usable_b) previous <= seq_b;
      else if (used_a) previous <= seq_a;

      if (retrain || error_b) trust <= 1'b0;
      else if (good_b && payload_b && explicit_b) trust <= 1'b1;
      else trust <= trust_a;

      if (accept_b) nak_outstanding <= 1'b0;
      else if (error_b) nak_outstanding <= 1'b1;
      else nak_outstanding <= nak_outstanding_a;
    end
  end

  // REPORTS
  // Of two Ack or Nak fields in one cycle the later number is reported, and
  // a Nak in either makes the report a Nak.
  logic has_ack_a;
  logic has_ack_b;

  assign has_ack_a = good_a && (kind_a == KIND_ACK || kind_a == KIND_NAK);
  assign has_ack_b = good_b && (kind_b == KIND_ACK || kind_b == KIND_NAK);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      rx_ack_valid <= 1'b0;
      rx_ack_nak <= 1'b0;
      rx_ack_num <= 8'd0;
      rx_nak_req <= 1'b0;
      rx_gap_event <= 1'b0;
      rx_crc_errors <= 2'd0;
    end else begin
      rx_ack_valid <= retry && (has_ack_a || has_ack_b);
      rx_ack_nak <= (has_ack_a && kind_a == KIND_NAK) || (has_ack_b && kind_b == KIND_NAK);
      rx_ack_num <= has_ack_b ? field_b : field_a;
      rx_nak_req <= (new_nak_a && !accept_b) || new_nak_b;
      rx_gap_event <= gap_a || gap_b;
      rx_crc_errors <= 2'(valid_a && !good_a) + 2'(in_valid[1] && !in_crc_ok[1]);
    end
  end

  assign rx_last_seq = last;

  // DELIVERY
  // In 256-byte mode half 0 leaves from this register while half 1 is
  // checked, and half 1 follows from the same register one cycle later.
  logic [1:0] delivered;
  logic       data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) delivered <= 2'b00;
    else delivered <= {deliver_b, deliver_a};
  end

  assign out_deliver = mode256 ? {1'b0, delivered[0] || deliver_a} : delivered;
  assign out_half = mode256 && delivered[0];
  assign out_stack = mode256 ? {1'b0, pending_header[10]} : {out_data[528+10], out_data[10]};

endmodule
