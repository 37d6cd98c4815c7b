`timescale 1ns/1ps

// Self-checking top-level testbench of the die-to-die adapter.
module d2d_tb;
  import d2d_tb_pkg::*;

  // CLOCKS AND RESETS
  real    link_period = 1.0;
  real    sb_period   = 5.0;
  logic   clk_link    = 1'b0;
  logic   clk_sb      = 1'b0;
  logic   rst_link_n  = 1'b0;
  logic   rst_sb_n    = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", link_period));
    forever #(link_period / 2.0) clk_link = !clk_link;
  end

  // clk_sb starts off the grid of clk_link, as the two are asynchronous
  initial begin
    #0.37;
    forever #(sb_period / 2.0) clk_sb = !clk_sb;
  end

  always @(posedge clk_link) cycle <= cycle + 1;

  // DUT PORTS
  logic [1023:0] rdi_lp_data;
  logic          rdi_lp_valid;
  logic [1023:0] rdi_pl_data;
  logic          rdi_pl_valid;
  logic [1:0]    rdi_lp_state_req;
  logic [1:0]    rdi_pl_state_sts;
  logic          rdi_lp_linkerror;
  logic [1:0]    rdi_lp_lane_map;

  logic [1023:0] fdi0_lp_data;
  logic          fdi0_lp_valid;
  logic [1:0]    fdi0_lp_slot;
  logic          fdi0_pl_trdy;
  logic [1023:0] fdi0_pl_data;
  logic          fdi0_pl_valid;
  logic [1:0]    fdi0_pl_slot;
  logic [1:0]    fdi0_pl_state_sts;
  logic [31:0]   fdi0_lp_cfg;
  logic          fdi0_lp_cfg_vld;
  logic          fdi0_lp_cfg_sop;
  logic          fdi0_pl_cfg_rdy;
  logic [31:0]   fdi0_pl_cfg;
  logic          fdi0_pl_cfg_vld;
  logic          fdi0_pl_cfg_sop;
  logic          fdi0_lp_cfg_rdy;

  logic [1023:0] fdi1_lp_data;
  logic          fdi1_lp_valid;
  logic [1:0]    fdi1_lp_slot;
  logic          fdi1_pl_trdy;
  logic [1023:0] fdi1_pl_data;
  logic          fdi1_pl_valid;
  logic [1:0]    fdi1_pl_slot;
  logic [1:0]    fdi1_pl_state_sts;

  logic [31:0]   sb_tx_data;
  logic          sb_tx_sop;
  logic          sb_tx_valid;
  logic          sb_tx_ready;
  logic [31:0]   sb_rx_data;
  logic          sb_rx_sop;
  logic          sb_rx_valid;
  logic          sb_rx_ready;

  logic [31:0]   scan_out;
  logic          scan_sb_out;

  d2d_adapter dut (
    .clk_link          (clk_link),
    .clk_sb            (clk_sb),
    .rst_link_n        (rst_link_n),
    .rst_sb_n          (rst_sb_n),
    .rdi_lp_data       (rdi_lp_data),
    .rdi_lp_valid      (rdi_lp_valid),
    .rdi_pl_data       (rdi_pl_data),
    .rdi_pl_valid      (rdi_pl_valid),
    .rdi_lp_state_req  (rdi_lp_state_req),
    .rdi_pl_state_sts  (rdi_pl_state_sts),
    .rdi_lp_linkerror  (rdi_lp_linkerror),
    .rdi_lp_lane_map   (rdi_lp_lane_map),
    .fdi0_lp_data      (fdi0_lp_data),
    .fdi0_lp_valid     (fdi0_lp_valid),
    .fdi0_lp_slot      (fdi0_lp_slot),
    .fdi0_pl_trdy      (fdi0_pl_trdy),
    .fdi0_pl_data      (fdi0_pl_data),
    .fdi0_pl_valid     (fdi0_pl_valid),
    .fdi0_pl_slot      (fdi0_pl_slot),
    .fdi0_pl_state_sts (fdi0_pl_state_sts),
    .fdi0_lp_cfg       (fdi0_lp_cfg),
    .fdi0_lp_cfg_vld   (fdi0_lp_cfg_vld),
    .fdi0_lp_cfg_sop   (fdi0_lp_cfg_sop),
    .fdi0_pl_cfg_rdy   (fdi0_pl_cfg_rdy),
    .fdi0_pl_cfg       (fdi0_pl_cfg),
    .fdi0_pl_cfg_vld   (fdi0_pl_cfg_vld),
    .fdi0_pl_cfg_sop   (fdi0_pl_cfg_sop),
    .fdi0_lp_cfg_rdy   (fdi0_lp_cfg_rdy),
    .fdi1_lp_data      (fdi1_lp_data),
    .fdi1_lp_valid     (fdi1_lp_valid),
    .fdi1_lp_slot      (fdi1_lp_slot),
    .fdi1_pl_trdy      (fdi1_pl_trdy),
    .fdi1_pl_data      (fdi1_pl_data),
    .fdi1_pl_valid     (fdi1_pl_valid),
    .fdi1_pl_slot      (fdi1_pl_slot),
    .fdi1_pl_state_sts (fdi1_pl_state_sts),
    .sb_tx_data        (sb_tx_data),
    .sb_tx_sop         (sb_tx_sop),
    .sb_tx_valid       (sb_tx_valid),
    .sb_tx_ready       (sb_tx_ready),
    .sb_rx_data        (sb_rx_data),
    .sb_rx_sop         (sb_rx_sop),
    .sb_rx_valid       (sb_rx_valid),
    .sb_rx_ready       (sb_rx_ready),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (32'b0),
    .scan_out          (scan_out),
    .scan_sb_in        (1'b0),
    .scan_sb_out       (scan_sb_out)
  );

  // MODELS
  link_params_t negotiated_params;
  logic         negotiated;
  logic         params_sent;
  logic         link_in_reset;
  logic         sb_in_reset;

  assign link_in_reset = !rst_link_n;
  assign sb_in_reset   = !rst_sb_n;

  d2d_scoreboard u_scoreboard ();

  partner_die u_partner (
    .clk          (clk_link),
    .cycle        (cycle),
    .params       (negotiated_params),
    .negotiated   (negotiated),
    .params_sent  (params_sent),
    .dut_in_reset (link_in_reset),
    .lp_data      (rdi_lp_data),
    .lp_valid     (rdi_lp_valid),
    .state_req    (rdi_lp_state_req),
    .linkerror    (rdi_lp_linkerror),
    .lane_map     (rdi_lp_lane_map),
    .pl_data      (rdi_pl_data),
    .pl_valid     (rdi_pl_valid),
    .state_sts    (rdi_pl_state_sts)
  );

  partner_sideband u_sideband (
    .clk          (clk_sb),
    .dut_in_reset (sb_in_reset),
    .tx_data      (sb_tx_data),
    .tx_sop       (sb_tx_sop),
    .tx_valid     (sb_tx_valid),
    .tx_ready     (sb_tx_ready),
    .rx_data      (sb_rx_data),
    .rx_sop       (sb_rx_sop),
    .rx_valid     (sb_rx_valid),
    .rx_ready     (sb_rx_ready),
    .params       (negotiated_params),
    .negotiated   (negotiated),
    .params_sent  (params_sent)
  );

  stack_model #(.STACK(1'b0)) u_stack0 (
    .clk          (clk_link),
    .cycle        (cycle),
    .dut_in_reset (link_in_reset),
    .lp_data      (fdi0_lp_data),
    .lp_valid     (fdi0_lp_valid),
    .lp_slot      (fdi0_lp_slot),
    .pl_trdy      (fdi0_pl_trdy),
    .pl_data      (fdi0_pl_data),
    .pl_valid     (fdi0_pl_valid),
    .pl_slot      (fdi0_pl_slot),
    .pl_state_sts (fdi0_pl_state_sts)
  );

  stack_model #(.STACK(1'b1)) u_stack1 (
    .clk          (clk_link),
    .cycle        (cycle),
    .dut_in_reset (link_in_reset),
    .lp_data      (fdi1_lp_data),
    .lp_valid     (fdi1_lp_valid),
    .lp_slot      (fdi1_lp_slot),
    .pl_trdy      (fdi1_pl_trdy),
    .pl_data      (fdi1_pl_data),
    .pl_valid     (fdi1_pl_valid),
    .pl_slot      (fdi1_pl_slot),
    .pl_state_sts (fdi1_pl_state_sts)
  );

  cfg_master u_cfg (
    .clk          (clk_link),
    .dut_in_reset (link_in_reset),
    .lp_cfg       (fdi0_lp_cfg),
    .lp_cfg_vld   (fdi0_lp_cfg_vld),
    .lp_cfg_sop   (fdi0_lp_cfg_sop),
    .pl_cfg_rdy   (fdi0_pl_cfg_rdy),
    .pl_cfg       (fdi0_pl_cfg),
    .pl_cfg_vld   (fdi0_pl_cfg_vld),
    .pl_cfg_sop   (fdi0_pl_cfg_sop),
    .lp_cfg_rdy   (fdi0_lp_cfg_rdy)
  );

  // PORT RULES
  bit         checks_on = 1'b0;
  logic [1:0] previous_req = '0;
  logic [1:0] previous_fdi_sts = '0;
  int         retrain_cycles_seen = 0;
  int         linkerror_cycles = 0;

  always @(posedge clk_link) begin
    if (checks_on) begin
      if (fdi0_pl_state_sts != fdi1_pl_state_sts && rst_link_n)
        fail($sformatf("FDI status differs between the stacks: %0d and %0d", fdi0_pl_state_sts, fdi1_pl_state_sts));
      if (!rst_link_n) begin
        if (fdi0_pl_trdy || fdi1_pl_trdy) fail("fdiN_pl_trdy asserted during rst_link_n");
        if (fdi0_pl_cfg_rdy) fail("fdi0_pl_cfg_rdy asserted during rst_link_n");
        if (fdi0_pl_state_sts != LINK_RESET || fdi1_pl_state_sts != LINK_RESET)
          fail("FDI status is not Reset during rst_link_n");
      end else if (previous_req != LINK_RESET && rdi_lp_state_req == LINK_RESET && previous_fdi_sts != LINK_RESET) begin
        fail("RDI request went to Reset before the FDI status read Reset");
      end

      retrain_cycles_seen = (rdi_pl_state_sts == LINK_RETRAIN) ? retrain_cycles_seen + 1 : 0;
      if (retrain_cycles_seen > 3 && rdi_lp_state_req == LINK_ACTIVE && fdi0_pl_state_sts != LINK_RETRAIN)
        fail("FDI status is not Retrain while RDI reads Retrain");
      linkerror_cycles = rdi_lp_linkerror ? linkerror_cycles + 1 : 0;
      if (linkerror_cycles > 1 && (fdi0_pl_state_sts == LINK_ACTIVE || fdi0_pl_state_sts == LINK_RETRAIN))
        fail("FDI status is not LinkError after a link error");
    end
    previous_req     = rdi_lp_state_req;
    previous_fdi_sts = fdi0_pl_state_sts;
  end

  always @(posedge clk_sb) begin
    if (checks_on && !rst_sb_n && sb_rx_ready) fail("sb_rx_ready asserted during rst_sb_n");
  end

  // Ready outputs must fall with the reset itself, not at the next edge
  always @(negedge rst_link_n) begin
    #0.02;
    if (checks_on && !rst_link_n) begin
      if (fdi0_pl_trdy || fdi1_pl_trdy || fdi0_pl_cfg_rdy)
        fail("ready output of the link domain still 1 just after rst_link_n asserted");
      if (fdi0_pl_state_sts != LINK_RESET || fdi1_pl_state_sts != LINK_RESET)
        fail("FDI status not Reset just after rst_link_n asserted");
    end
  end

  always @(negedge rst_sb_n) begin
    #0.02;
    if (checks_on && !rst_sb_n && sb_rx_ready) fail("sb_rx_ready still 1 just after rst_sb_n asserted");
  end

  // FDI TRANSMIT COUNT
  // Beats taken on FDI are counted here from the ports, apart from the stack
  // models and the partner, to check the transmit figure against them.
  always @(posedge clk_link) begin
    if (fdi0_lp_valid && fdi0_pl_trdy) u_scoreboard.fdi_taken(negotiated_params.fmt256, fdi0_lp_slot, cycle);
    if (fdi1_lp_valid && fdi1_pl_trdy) u_scoreboard.fdi_taken(negotiated_params.fmt256, fdi1_lp_slot, cycle);
  end

  // READY AFTER RELEASE
  // Edges are counted as a flop with the pin on its asynchronous reset would
  // count them. A ready that rises on edge N is read at the falling edge after
  // it, and none may read 1 after edge 1 or 2.
  int link_edges_after_release = 0;
  int link_releases            = 0;
  int link_releases_answered   = 0;   // releases followed by fdi0_pl_cfg_rdy
  int link_first_ready_min     = 0;
  int link_first_ready_max     = 0;
  bit link_answered            = 1'b0;

  int sb_edges_after_release = 0;
  int sb_releases            = 0;
  int sb_releases_answered   = 0;     // releases followed by sb_rx_ready
  int sb_first_ready_min     = 0;
  int sb_first_ready_max     = 0;
  bit sb_answered            = 1'b0;

  always @(posedge clk_link or negedge rst_link_n) begin
    if (!rst_link_n) begin
      link_edges_after_release = 0;
    end else begin
      link_edges_after_release++;
      if (link_edges_after_release == 1 && checks_on) begin
        link_releases++;
        link_answered = 1'b0;
      end
    end
  end

  always @(negedge clk_link) begin
    if (checks_on && rst_link_n && link_edges_after_release > 0) begin
      if (link_edges_after_release < 3 && (fdi0_pl_cfg_rdy !== 1'b0 || fdi0_pl_trdy !== 1'b0 || fdi1_pl_trdy !== 1'b0))
        fail($sformatf("ready of the link domain up on edge %0d after rst_link_n released: fdi0_pl_cfg_rdy %b, fdi0_pl_trdy %b, fdi1_pl_trdy %b",
                       link_edges_after_release, fdi0_pl_cfg_rdy, fdi0_pl_trdy, fdi1_pl_trdy));
      if (!link_answered && fdi0_pl_cfg_rdy === 1'b1) begin
        link_answered = 1'b1;
        link_releases_answered++;
        if (link_first_ready_min == 0 || link_edges_after_release < link_first_ready_min) link_first_ready_min = link_edges_after_release;
        if (link_edges_after_release > link_first_ready_max) link_first_ready_max = link_edges_after_release;
      end
    end
  end

  always @(posedge clk_sb or negedge rst_sb_n) begin
    if (!rst_sb_n) begin
      sb_edges_after_release = 0;
    end else begin
      sb_edges_after_release++;
      if (sb_edges_after_release == 1 && checks_on) begin
        sb_releases++;
        sb_answered = 1'b0;
      end
    end
  end

  always @(negedge clk_sb) begin
    if (checks_on && rst_sb_n && sb_edges_after_release > 0) begin
      if (sb_edges_after_release < 3 && sb_rx_ready !== 1'b0)
        fail($sformatf("sb_rx_ready %b on edge %0d after rst_sb_n released", sb_rx_ready, sb_edges_after_release));
      if (!sb_answered && sb_rx_ready === 1'b1) begin
        sb_answered = 1'b1;
        sb_releases_answered++;
        if (sb_first_ready_min == 0 || sb_edges_after_release < sb_first_ready_min) sb_first_ready_min = sb_edges_after_release;
        if (sb_edges_after_release > sb_first_ready_max) sb_first_ready_max = sb_edges_after_release;
      end
    end
  end

  // A release that no ready followed leaves the bound above untested.
  function automatic void check_releases_answered();
    $display("rst_link_n released %0d times, fdi0_pl_cfg_rdy first 1 on edge %0d to %0d",
             link_releases, link_first_ready_min, link_first_ready_max);
    $display("rst_sb_n released %0d times, sb_rx_ready first 1 on edge %0d to %0d",
             sb_releases, sb_first_ready_min, sb_first_ready_max);
    if (link_releases_answered != link_releases)
      fail($sformatf("fdi0_pl_cfg_rdy rose after %0d of %0d releases of rst_link_n", link_releases_answered, link_releases));
    if (sb_releases_answered != sb_releases)
      fail($sformatf("sb_rx_ready rose after %0d of %0d releases of rst_sb_n", sb_releases_answered, sb_releases));
  endfunction

  // HELPERS
  logic [7:0] proto_written = '0;

  task automatic tick(int count);
    repeat (count) @(posedge clk_link);
  endtask

  task automatic wait_fdi(logic [1:0] state, int timeout, string what);
    int waited = 0;
    while (fdi0_pl_state_sts != state) begin
      @(posedge clk_link);
      if (++waited > timeout) fail($sformatf("timed out waiting for %s", what));
    end
  endtask

  task automatic wait_link_active(int timeout = 4000);
    int waited = 0;
    while (!(fdi0_pl_state_sts == LINK_ACTIVE && rdi_pl_state_sts == LINK_ACTIVE)) begin
      @(posedge clk_link);
      if (++waited > timeout) fail("timed out waiting for link-up");
    end
  endtask

  task automatic wait_link_down(int timeout = 2000);
    int waited = 0;
    while (!(fdi0_pl_state_sts == LINK_RESET && rdi_pl_state_sts == LINK_RESET)) begin
      @(posedge clk_link);
      if (++waited > timeout) fail("timed out waiting for the link to go down");
    end
  endtask

  function automatic void set_format(bit fmt256);
    u_stack0.set_format(fmt256);
    u_stack1.set_format(fmt256);
  endfunction

  function automatic void expect_protocols(logic [7:0] proto);
    if (proto[2:0] != 3'd0) proto_written[2:0] = proto[2:0];
    if (proto[6:4] != 3'd0) proto_written[6:4] = proto[6:4];
  endfunction

  function automatic void traffic(bit on);
    u_stack0.saturate  = on;
    u_stack1.saturate  = on;
    u_partner.saturate = on;
    if (!on) begin
      u_stack0.flits_to_send = 0;
      u_stack1.flits_to_send = 0;
      u_partner.source.delete();
    end
  endfunction

  // Writes the configuration, sets link_enable and waits for link-up.
  task automatic bring_up(logic [7:0] cap, logic [7:0] partner_cap, logic [7:0] proto = 8'h00,
                          logic [11:0] timer = 12'h200, logic [3:0] limit = 4'd4);
    link_params_t expected = resolve(cap, partner_cap);
    u_sideband.capabilities     = partner_cap;
    u_sideband.expected_dut_cap = cap;
    u_cfg.write(REG_CAP, {24'b0, cap});
    if (proto != 8'h00) begin
      u_cfg.write(REG_PROTO, {24'b0, proto});
      expect_protocols(proto);
    end
    u_cfg.write(REG_REPLAY_TIMER, {20'b0, timer});
    u_cfg.write(REG_REPLAY_LIMIT, {28'b0, limit});
    u_partner.protocol_id[0] = proto_written[2:0];
    u_partner.protocol_id[1] = proto_written[6:4];
    set_format(expected.fmt256);
    u_cfg.write(REG_CTRL, 32'd1);
    wait_link_active();
    check_status(expected);
  endtask

  task automatic check_status(link_params_t expected);
    logic [31:0] status;
    u_cfg.read(REG_STATUS, status);
    if (status[1:0] != LINK_ACTIVE || !status[2] || status[3] != expected.fmt256 || status[4] != expected.retry
        || status[6:5] != expected.lane_map || status[7])
      fail($sformatf("STATUS %h after link-up, expected 256-byte %0d, retry %0d, lane map %0d",
                     status[7:0], expected.fmt256, expected.retry, expected.lane_map));
  endtask

  task automatic take_down();
    u_cfg.write(REG_CTRL, 32'd0);
    wait_link_down();
  endtask

  // Stops the sources and waits until every flit has arrived and been acknowledged.
  task automatic drain(int timeout = 3000);
    int waited = 0;
    traffic(1'b0);
    while (fdi0_lp_valid || fdi1_lp_valid || u_scoreboard.pending() != 0 || u_partner.unacked.size() != 0
           || u_partner.replaying) begin
      @(posedge clk_link);
      if (++waited > timeout)
        fail($sformatf("flits not delivered after traffic stopped: %0d to the partner, %0d to the stacks, %0d unacknowledged, stacks offering %b, FDI status %0d",
                       u_scoreboard.to_partner[0].size() + u_scoreboard.to_partner[1].size(),
                       u_scoreboard.to_stack[0].size() + u_scoreboard.to_stack[1].size(),
                       u_partner.unacked.size(), {fdi1_lp_valid, fdi0_lp_valid}, fdi0_pl_state_sts));
    end
    tick(20);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    u_cfg.read(address, data);
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] mask, logic [31:0] value);
    u_cfg.check(address, mask, value);
  endtask

  task automatic reset_both();
    checks_on  = 1'b0;
    rst_link_n = 1'b0;
    rst_sb_n   = 1'b0;
    tick(4);
    checks_on  = 1'b1;
    tick(6);
    rst_sb_n = 1'b1;
    #1.3;
    rst_link_n = 1'b1;
    u_cfg.forget();
    proto_written = 8'h21;
    tick(4);
  endtask

  // KNOWN ANSWERS FOR THE CRC
  // Each line of the file holds a message length, the message and its CRC,
  // all read as hex words. The length needs no use, because a message is
  // zero-extended to 128 bytes anyway.
  task automatic check_crc_vectors();
    string         path = "tb/vectors/crc.hex";
    logic [1023:0] words [0:2047];
    int            file;
    int            count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("CRC vectors %s missing", path));
      return;
    end
    $fclose(file);
    // all ones marks the words that the file did not fill
    for (int i = 0; i < 2048; i++) words[i] = '1;
    $readmemh(path, words);
    for (int i = 0; i + 2 < 2048; i += 3) begin
      if (words[i] == '1) break;
      if (words[i+2] == '1 || (words[i] != 'h66 && words[i] != 'h126)) begin
        fail($sformatf("CRC vector line %0d not understood", i / 3 + 1));
        return;
      end
      if (crc16(words[i+1]) != words[i+2][15:0])
        fail($sformatf("CRC vector %0d: bench gives %h, file %h", i / 3, crc16(words[i+1]), words[i+2][15:0]));
      count++;
    end
    if (count < 100) fail($sformatf("only %0d CRC vectors read from %s", count, path));

    // The table form must agree with the bit-serial definition
    for (int i = 0; i < 8; i++) begin
      flit256_t message = u_partner.random_flit();
      if (crc16(message[1023:0]) != crc_bitwise(message[1023:0])) fail("CRC table and definition disagree");
    end
  endtask

  `include "d2d_tb_tests.svh"

  // RUN SELECTION
  initial begin
    string   test;
    int      seed;
    longint  limit_ns;
    limit_ns = 400000;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d, clk_link period %0.3f ns", test, seed, link_period);

    fork
      begin
        #(limit_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test, limit_ns));
      end
    join_none

    reset_both();
    check_crc_vectors();
    case (test)
      "workload":      test_workload();
      "latency":       test_latency();
      "crc_replay":    test_crc_replay();
      "window_wrap":   test_window_wrap();
      "retrain":       test_retrain();
      "link_reset":    test_link_reset();
      "sb_reset":      test_sb_reset();
      "negotiation":   test_negotiation();
      "config":        test_config();
      "pause":         test_pause();
      "stacks":        test_stacks();
      "retry_cex":     test_retry_cex();
      default:         fail($sformatf("unknown test %s", test));
    endcase

    $display("%0d clk_link cycles", cycle);
    foreach (late_failures[i]) fail(late_failures[i]);
    if (failures == 0) $display("BENCH PASS");
    $finish;
  end

endmodule
