{
  "top": "d2d_adapter",
  "files": [
    "rtl/d2d_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/cdc_handshake.sv",
    "rtl/link_reset_notice.sv",
    "rtl/domain_alive.sv",
    "rtl/cfg_regs.sv",
    "rtl/link_ctrl.sv",
    "rtl/sb_link_mgr.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/replay_buffer.sv",
    "rtl/crc_gen.sv",
    "rtl/tx_ingress.sv",
    "rtl/tx_arbiter.sv",
    "rtl/retry_tx.sv",
    "rtl/tx_packer.sv",
    "rtl/tx_egress.sv",
    "rtl/tx_path.sv",
    "rtl/rx_ingress.sv",
    "rtl/rx_aligner.sv",
    "rtl/crc_check.sv",
    "rtl/retry_rx.sv",
    "rtl/rx_demux.sv",
    "rtl/rx_egress.sv",
    "rtl/rx_path.sv",
    "rtl/d2d_adapter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_link",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_sb",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_link_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_sb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "d2d_tb",
    "files": [
      "tb/d2d_tb_pkg.sv",
      "tb/d2d_scoreboard.sv",
      "tb/partner_die.sv",
      "tb/partner_sideband.sv",
      "tb/stack_model.sv",
      "tb/cfg_master.sv",
      "tb/d2d_tb.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/ICGx1_ASAP7_75t_L.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tb/vectors"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=crc_replay",
      "+test=window_wrap",
      "+test=retrain",
      "+test=link_reset",
      "+test=sb_reset",
      "+test=negotiation",
      "+test=config",
      "+test=pause",
      "+test=stacks",
      "+test=retry_cex"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/d2d_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
