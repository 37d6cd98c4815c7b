include = "signoff/d2d_adapter.limits.toml"
design = "build/eco2/src/design.json"

# The constraint audit needs hours on this design's 6,321 ports, so every time-out is six times its default.
patience = 6

[vars]
flow = "build/eco2/flow"

[files]
synth = "$flow/synth/d2d_adapter.v"
def = "$flow/final/d2d_adapter.def"
gds = "$flow/final/d2d_adapter.gds"

# FROZEN LAYOUT
# The ECO starts from the routed release 1.0 layout. Every released cell keeps its place, except the 63 cells that
# only the old inputs of the changed registers read, which the ECO stage removes as dead. Fill cells give way to
# the new gates and are not counted.
[frozen]
start = "build/flow/final/d2d_adapter.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_cfg.second_gap$_DFF_P_", "u_rx.u_retry.rx_second_gap$_DFF_P_", "_104162_", "_104165_", "_104689_",
          "_104690_", "_104691_", "_104692_", "_104693_", "_104694_", "_104695_", "_104696_", "_104697_", "_105056_",
          "_105057_", "_105058_", "_105059_", "_105060_", "_122618_", "_122619_", "_122620_", "_133446_", "_133831_",
          "_133832_", "_133833_", "_133834_", "_133835_", "_133836_", "_133837_", "_133838_", "_133847_", "_133848_",
          "_133849_", "_133915_", "_133916_", "_133917_", "_133918_", "_133919_", "_133920_", "_133921_", "_133922_",
          "_133923_", "_133970_", "_134022_", "_134044_", "_134045_", "_134046_", "_134047_", "_134048_", "_134074_",
          "_134075_", "_136852_", "_136856_", "_137377_", "_137378_", "_137761_", "_142572_", "_142627_", "_142628_",
          "_142629_", "_142676_", "_142677_", "load_slew43500", "rebuffer12387", "rebuffer3767"]
reason = "the two registers of the second gap, new sinks of the clock tree beside their neighbours, and the gates that only the replaced inputs of the changed registers read, removed as dead by the ECO stage"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/constraints/scan_shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*", "scan_sb_in", "scan_sb_out"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_sb_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, released through one synchronizer per domain"

# SCAN PORT BUDGETS
[[timing.port]]
name = ["scan_sb_in", "scan_sb_out"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[crossing]]
scheme = "synchroniser"
from = ["u_caps_cdc.request", "u_caps_cdc.acknowledge", "u_params_cdc.request", "u_params_cdc.acknowledge", "u_link_reset_notice.notice", "u_sb.link_reset_ack", "u_sb_alive.source_alive"]
reason = "request and acknowledge levels of the two handshaked buses, the sticky link-reset notice and its acknowledge, and the sideband-alive level, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_caps_cdc.held_data", "u_params_cdc.held_data"]
to = ["u_caps_cdc.dst_data", "u_params_cdc.dst_data"]
reason = "buses held stable from before their request rises until the acknowledge returns; the destination loads them only on the synchronized request"

[[crossing]]
scheme = "other"
from = ["rst_link_n", "rst_sb_n"]
modes = ["scan_shift"]
reason = "in test mode the reset pins reach the registers through the synchronizers' bypass, so that the tester controls reset directly"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["fdi0_pl_cfg[16]", "fdi0_pl_cfg[17]", "fdi0_pl_cfg[18]", "fdi0_pl_cfg[19]", "fdi0_pl_cfg[28]", "fdi0_pl_cfg[29]", "sb_tx_data[9]", "sb_tx_data[10]", "sb_tx_data[11]", "sb_tx_data[12]", "sb_tx_data[13]", "sb_tx_data[14]", "sb_tx_data[15]", "sb_tx_data[16]", "sb_tx_data[17]", "sb_tx_data[18]", "sb_tx_data[19]", "sb_tx_data[20]", "sb_tx_data[21]", "sb_tx_data[22]", "sb_tx_data[23]", "sb_tx_data[24]", "sb_tx_data[25]", "sb_tx_data[26]", "sb_tx_data[27]", "sb_tx_data[28]", "sb_tx_data[29]", "sb_tx_data[30]", "sb_tx_data[31]"]
reason = "reserved bits of completions and sideband messages, which the specification gives as 0 in every beat; registers are at most 16 bits wide"

[[allow]]
what = "unread_input"
names = ["fdi0_lp_cfg[12]", "fdi0_lp_cfg[13]", "fdi0_lp_cfg[14]", "fdi0_lp_cfg[15]", "fdi0_lp_cfg[16]", "fdi0_lp_cfg[17]", "fdi0_lp_cfg[18]", "fdi0_lp_cfg[19]", "sb_rx_data[9]", "sb_rx_data[10]", "sb_rx_data[11]", "sb_rx_data[12]", "sb_rx_data[13]", "sb_rx_data[14]", "sb_rx_data[15]", "sb_rx_data[16]", "sb_rx_data[17]", "sb_rx_data[18]", "sb_rx_data[19]", "sb_rx_data[20]", "sb_rx_data[21]", "sb_rx_data[22]", "sb_rx_data[23]", "sb_rx_data[24]", "sb_rx_data[25]", "sb_rx_data[26]", "sb_rx_data[27]", "sb_rx_data[28]", "sb_rx_data[29]", "sb_rx_data[30]", "sb_rx_data[31]"]
reason = "reserved bits of configuration requests and sideband messages, which the specification ignores; registers are at most 16 bits wide"


# HAND-OFF VIEWS
# The ECO keeps the abstract of release 1.0, and its timing models are the hand-off ones in views/.
[[rebuilt]]
committed = "views/d2d_adapter.lef"
built = "$flow/views/d2d_adapter.lef"

[[rebuilt]]
committed = "views/d2d_adapter_slow.lib"
built = "$flow/views/d2d_adapter_slow.lib"

[[rebuilt]]
committed = "views/d2d_adapter_fast.lib"
built = "$flow/views/d2d_adapter_fast.lib"

# ECO TARGETS
# The change needs 90 gates and 2 registers that the release lacks, each gate proved against the nets that it reuses,
# and 14 cells from the repairs: 12 on the first places, and after routing a hold buffer and a repeater on the one
# new net over the slew limit. It removes 63 dead cells and moves nothing, and the router takes 372 nets again: the
# new and cut ones, and those that crossed the new cells. The run record derives the figures.
[[goal]]
figure = "cells_added"
max = 106

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 372

# FAULTS
# Each own check refuses a damaged copy of the ECO's file that it reads, as for release 1.0.
[[fault]]
name = "scan_enable_lost"
build = "make plant-scan-enable FLOW_OUT=build/eco2/flow"
command = "make scan-shift SCAN_NETLIST=build/eco2/flow/8_final.v CHECKS_OUT=build/eco2/checks"
says = "SCAN SHIFT FAIL"
needs = ["build/eco2/flow/8_final.v"]

[[fault]]
name = "reset_lost"
build = "make plant-reset-lost FLOW_OUT=build/eco2/flow"
command = "make reset-x RESET_NETLIST=build/eco2/flow/synth/d2d_adapter.v CHECKS_OUT=build/eco2/checks"
says = "RESET X FAIL unknown outputs"
needs = ["build/eco2/flow/synth/d2d_adapter.v"]

[[fault]]
name = "late_macro_clock"
build = "make plant-late-macro FLOW_OUT=build/eco2/flow"
command = "make clock-check FLOW_OUT=build/eco2/flow"
says = "CLOCK FAIL clk_link insertion"
needs = ["build/eco2/flow/8_final.odb", "build/eco2/flow/views/d2d_adapter_slow.spef"]

[[fault]]
name = "hold_cells_over_share"
build = "make plant-hold-cells FLOW_OUT=build/eco2/flow"
command = "make hold-share FLOW_OUT=build/eco2/flow"
says = "HOLD FAIL the hold cells exceed their share"
needs = ["build/eco2/flow/8_final.def"]

[[fault]]
name = "slvt_cells_over_share"
build = "make plant-slvt-cells FLOW_OUT=build/eco2/flow"
command = "make slvt-share FLOW_OUT=build/eco2/flow"
says = "VT FAIL the SLVT cells exceed their share"
needs = ["build/eco2/flow/8_final.def"]

[[fault]]
name = "utilization_over_limit"
build = "make plant-utilization FLOW_OUT=build/eco2/flow"
command = "make utilization-check FLOW_OUT=build/eco2/flow"
says = "UTILIZATION FAIL the placed cells exceed the limit"
needs = ["build/eco2/flow/8_final.def"]

# The ECO keeps the release placement, so the floorplan check reads the release's placed design.
[[fault]]
name = "floorplan_broken"
build = "make plant-floorplan"
command = "make floorplan-check"
says = "FLOORPLAN FAIL"
needs = ["build/flow/3_place.def"]

# Each serious hazard of the design review, planted in the released RTL or bench, reaches the patched copy when it
# is built again, and fails the bench run that covers it.
[[fault]]
patch = "tests/cases/faults/replay_slot_by_sequence.patch"
build = "make eco-copy"
fails = "bench:run/test=window_wrap"

[[fault]]
patch = "tests/cases/faults/retrain_empties_replay.patch"
build = "make eco-copy"
fails = "bench:run/test=retrain"

[[fault]]
patch = "tests/cases/faults/ready_in_reset.patch"
build = "make eco-copy"
fails = "bench:run/test=link_reset"

[[fault]]
patch = "tests/cases/faults/half_flit_grant.patch"
build = "make eco-copy"
fails = "bench:run/test=stacks"

[[fault]]
patch = "tests/cases/faults/sequence_wraps_through_zero.patch"
build = "make eco-copy"
fails = "bench:run/test=window_wrap"

[[fault]]
patch = "tests/cases/faults/tx_figure_counts_nop.patch"
build = "make eco-copy"
fails = "bench:run/test=crc_replay"

# Each fix of the ECO, undone in the patched copy, fails the bench run whose case covers it. Without ECO 1.1's
# receive change the copy stands as release 1.0 does there.
[[fault]]
patch = "eco/faults/fix_left_out.patch"
build = "make eco-copy"
fails = "bench:run/test=crc_replay"

[[fault]]
patch = "eco/faults/replay_passed_by_new_flits.patch"
build = "make eco-copy"
fails = "bench:run/test=retry_cex"

[[fault]]
patch = "eco/faults/sideband_reset_silent.patch"
build = "make eco-copy"
fails = "bench:run/test=sb_reset"

[[fault]]
patch = "eco/faults/half_flit_torn_at_link_down.patch"
build = "make eco-copy"
fails = "bench:run/test=negotiation"

[[fault]]
patch = "eco/faults/gaps_counted_once.patch"
build = "make eco-copy"
fails = "bench:run/test=crc_replay"

# The view check refuses a slow model with one raised setup arc and an abstract with one pin on the wrong edge.
[[fault]]
name = "view_arc_raised"
build = "make plant-view-arc FLOW_OUT=build/eco2/flow"
command = "make view-check FLOW_OUT=build/eco2/flow VIEW_CHECK_OUT=build/eco2/checks/view_check"
says = "VIEW CHECK FAIL with 4 faults"
needs = ["build/eco2/flow/8_final.odb", "build/eco2/flow/final/d2d_adapter.def", "build/eco2/flow/views/d2d_adapter_slow.lib",
         "build/eco2/flow/views/d2d_adapter_fast.lib", "build/eco2/flow/views/d2d_adapter_slow.spef",
         "build/eco2/flow/views/d2d_adapter_fast.spef"]
