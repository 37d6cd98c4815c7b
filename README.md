# Tanglang-D2D

Tanglang-D2D is the UCIe die-to-die adapter for one x64 advanced-package
module, built flat on ASAP7 at 1.0 GHz. It joins two protocol stacks, each
on a 1,024-bit FDI, to the PHY on a 1,024-bit RDI: round-robin transmit
arbitration, 68-byte and 256-byte flit packing, CRC-16, go-back-N retry
from a replay buffer of 16 `fakeregfile_128x64` macros, receive alignment
and demultiplexing, and a sideband link manager on its own 200 MHz clock.

![Routed layout of runs 17 to 19: transmit region and macro row in the west, receive region in the east](doc/layout.png)

**Release 1.3 is signed off: SIGNOFF PASS with the release bars and
nothing open in run 27, tag `v1.3`.** It is ECO 1.3 on the routed layout of
release 1.2, which is ECO 1.2 on the routed release 1.0 layout. ECO 1.2
carries ECO 1.1's receive change and mends four faults of release 1.1: a
replay of one transmit group that new flits overtook (payload lost or
misnumbered), a sideband reset that hung negotiation, a 256-byte flit torn
at link down, and two sequence gaps of one beat counted as one (design
review, rows 27 to 30). ECO 1.3 mends a fault that stands since release
1.0: after an exit of the RDI state from Active of two cycles, one beat of
the old transmit stream still reached the partner and broke its flit
framing (design review, row 32). The specification now gives two cycles as
the shortest such exit. The changes are patches in `eco/` that make applies
to a copy of the RTL and testbench, and scripted stages carry them into the
routed database. ECO 1.2 added 106 cells, removed 63, moved none and routed
372 nets again, and ECO 1.3 adds an AND5 and an inverter, removes one gate,
moves none and routes 29 nets again, with the outline, pins, placement and
clock tree of release 1.0 (ECO 1.2's two new registers join the tree).
`make signoff-eco3 THREADS=8 SIGNOFF_ARGS=--release` rebuilt ECO 1.3 on the
ECO 1.2 database and passed every check of the sign-off command that
applies, including `record` (run 26's figures), `faults` (20 of 20 refused)
and `rebuilt`, and every own check: setup +26.1 ps, hold +5.9 ps,
`signoff/pending` empty (`runs/run27_eco3_release.rst`).

**Release 1.0 is signed off: SIGNOFF PASS with nothing open in run 19.**
`make signoff` with the sign-off command's release bars (`--release`) ran
from a fresh clone of commit 7160795, tagged `v1.0`, with an empty build
folder (run 19). The flow rebuilt the design to a routed GDS at the frozen
outline, byte for byte the layout of runs 17 and 18, and wrote the hand-off
views. The sign-off command passed every check that applies, in both modes
at every corner, including `rebuilt` (the committed LEF and Liberty equal
the ones just built), `record` (the main figures within 2% of run 18's),
`goals` (the outline) and `faults` (14 deliberate faults, each refused).
The project's own checks pass as well, so `make signoff` ends in MAKE
SIGNOFF PASS, and `signoff/pending` is empty. The RTL is frozen (see the
implementation plan, section RTL freeze).

| target | limit | release 1.0, run 19 | release 1.3, run 27 (SIGNOFF PASS with the release bars) | from |
|---|---|---|---|---|
| transmit beats per cycle | at least 1.0 | 1.000 | 1.000 | sign-off bench, workload run |
| receive beats per cycle | at least 1.0 | 1.000 | 1.000 | same |
| transmit latency | at most 8 cycles | 8 (256-byte flits; 7 for 68-byte flits) | 8 | sign-off bench, latency run |
| receive latency | at most 8 cycles | 7 | 7 | same |
| cells (synthesis) | at most 150,000 (1.5 times the specification's 100,000) | 91,959 standard cells, 16 macros besides | 91,991 (the release's netlist with the ECOs' cones) | sign-off size check |
| outline | die area at most 40,614 um2, fixed at RTL freeze | die 349.002 x 116.370 um (40,613 um2), core 344.682 x 112.050 um | the same (frozen) | sign-off goals and frozen check |
| global-route overflow | 0 | 0 | 0 (held nets, routed clean) | flow |
| setup slack, every mode and corner | at least 0 | +26.2 ps (slow corner, functional mode) | +26.1 ps (slow corner, functional mode) | sign-off |
| hold slack, every mode and corner | at least 0 | +5.9 ps (fast corner) | +5.9 ps (fast corner) | sign-off |
| routing, DRC and LVS | no marker | none | none | sign-off |
| slew, capacitance, fanout and port buffers | within the Liberty limits, a buffer at every port | all met | all met (worst slew 294.7 ps against 320 ps) | sign-off |
| clock arrival at port registers | within 50 ps of the mean | 44.1 ps at the slow corner | 44.1 ps at the slow corner | sign-off |
| constraints (sdc, constrained, exceptions) | pass | pass | pass | sign-off |
| static IR drop per rail (estimate) | at most 3% | 2.85% on VDD, 2.68% on VSS (20.0 mV at 128.6 mW) | 2.85% on VDD, 2.68% on VSS (20.0 mV at 128.6 mW) | sign-off |
| power at the workload (estimate) | reported | 128.6 mW, 39.3 mW of it in the macros | 128.6 mW, 39.3 mW of it in the macros | sign-off |
| clock insertion, flops, macros and port registers | at most 350 ps | 336.0 ps (slow corner) | 336.0 ps (slow corner) | project's clock report |
| clock skew, macros included | at most 80 ps | 60.3 ps slow, 37.1 ps fast | 60.3 ps slow, 37.2 ps fast | same |
| hold buffers, share of cell area | under 10% | 5.45% | 5.45% | project's script |
| SLVT share of cells | at most 25% | 2.71% | 2.71% | project's script |
| utilization after routing | at most 70% (the project's own limit) | 63.9% | 63.9% | project's script |
| scan shift through all 33 chains | passes | passes, 1,748 shift cycles | passes, 1,750 shift cycles | final netlist, project's script |
| control outputs known after reset | passes | passes | passes | synthesized netlist, project's script |
| views against the routed layout | within 1% or 2 ps, every LEF pin as in the DEF | passes, 0.78 ps worst | passes, 0.78 ps worst | project's view check |
| ECO 1.3 on ECO 1.2: cells added, moved; nets routed again | at most 2, 0; 29 (derived in the run record) | - | 2, 0; 29 | sign-off goals and frozen check |
| deliberate faults refused | every one | 14 of 14 | 20 of 20 (release 1.0's 14, ECO 1.1's one, ECO 1.2's four and ECO 1.3's one) | sign-off faults |
| sign-off verdict | SIGNOFF PASS with `--release` | SIGNOFF PASS | SIGNOFF PASS (run 26 wrote the record, run 27 passed with `--release`) | sign-off |

Power, IR drop and every path through a macro rest on the macros' typical-
only Liberty view, so they are estimates. Clock insertion and skew are read
with sign-off's parasitics from run 19 on; the router's own extraction,
which carries about 15% more capacitance, gave 343.2 ps and 66.7 ps on the
same layout in run 18.

## Size

The specification plans 100,000 cells, and the lock holds that number as
the base of the size check, which allows 1.5 times it. It is a ceiling, not
the plan. The plan first counted 50,000 to 55,000 cells; the trial synthesis
gave 87,760, because the kit's flops have only an inverted output and every
wide register has a select in front of it, so the plan was corrected to about
88,000 (the implementation plan, section Trial synthesis).

| stage | standard cells | of which | run |
|---|---|---|---|
| synthesis | 91,959 | 26,048 registers; 16 macros besides | run 19 |
| placement | 111,383 | port buffers and timing repair; 5,416 tap cells besides | run 19 |
| final database | 130,279 | clock tree, 14,778 hold cells, ECO and split buffers; fill and taps besides | run 19 |

## Closed and open

Closed in run 19 for release 1.0: every sign-off check and every own check
above, with nothing on the pending list then or now. The faults that sign-off plants are the six
serious review hazards (replay slots by sequence number, a retrain that
empties the replay buffer, a ready high in reset, a 256-byte flit granted
on one half, the transmit figure counting NOP and replayed beats, a
sequence number through 0) and a damaged input for each own check and for
the floorplan check that CI runs.

Open, as weaknesses rather than misses (the implementation plan, section
Known weaknesses; the integration notes, section Errata): the crossing
buses' detours that the split stage mends, port skew with 5.9 ps and hold
with 5.9 ps to spare, the macros' typical-only view, a model hold arc 5.1 ps
pessimistic at `fdi0_lp_cfg_rdy`, and the protocol corner cases listed there.
DRC ran on a fifth of the die's windows, LVS traced metal without device
extraction, and the kit has no antenna rules.

## Release 1.0

Release 1.0 is commit 7160795, tag `v1.0`. Its figures come from run 19,
`make signoff THREADS=8 SIGNOFF_ARGS=--release` and then `make views
THREADS=8` in a fresh clone of that commit with an empty build folder
(`runs/run19_release.rst`). This README, the integration notes and the run
record were written from run 19 and landed in the commit after the tag; that
commit changes only `README.md`, `doc/plan.rst`, `doc/integration.rst` and
the run table and records in `runs/` (not `runs/signoff.csv`), so every
design, flow, check and view file of the release is the tagged one. CI
(`.ci/run`) passed on a fresh clone of the release commit with an empty
home folder.

## Release 1.3

Release 1.3 is ECO 1.3 on the routed database of release 1.2, which is ECO
1.2 on that of release 1.0, as a late change to a signed-off block is made.
Its sources are the release's and the patches in `eco/`, applied in order:

| file | what it holds |
|---|---|
| `eco/rtl.patch`, `eco/tb.patch` | ECO 1.1: the receive change in `retry_rx` and its bench cases |
| `eco/rtl2.patch` | ECO 1.2: the four fixes in `retry_tx`, `sb_link_mgr`, `rx_egress`, `retry_rx` and `cfg_regs` |
| `eco/tb2.patch` | their bench cases, a partner model that follows the sideband rules, and a held `rst_sb_n` |
| `eco/rtl3.patch` | ECO 1.3: `rdi_lp_valid` gated with the RDI state registered at the pin (`tx_egress`, `link_ctrl`) |
| `eco/tb3.patch` | its bench case, short exits from Active, and a partner that frames from the first beat carried after every exit |
| `eco/eco.mk` | for each ECO (`ECO=eco2`, `ECO=eco3`, the default) the patched copy in `build/ECO/src`, its synthesis, the stage, the final files and views |
| `eco/cone.py` | the changed registers and their cones, proved against the netlists of the database before the ECO |
| `eco/eco_cone.tcl`, `eco_repair.tcl`, `eco_final.tcl`, `eco_steps.tcl` | the stage on the routed database |
| `eco/eco_timing.tcl`, `eco_picture.tcl` | the new cones' timing report, and the picture of an ECO |
| `eco/faults/` | each fix undone in the copy, for the sign-off command's faults |
| `signoff/d2d_adapter_eco3.toml` | ECO 1.3's sign-off: the same locked limits, a `[frozen]` table from ECO 1.2's layout, its own goals and faults |

`make eco-synth eco eco-views` builds ECO 1.2 where it is not built, then
ECO 1.3's patched copy, GDS and parasitics and its hand-off views in
`build/eco3/flow/views/`. `make signoff-eco3` rebuilds ECO 1.3 on a built
release database and signs it off with the project's own checks, and `make
signoff` builds all from a clean checkout and signs off the release and ECO
1.3 one after the other, since two sign-offs of this design do not fit in
the machine's memory side by side (run 21). With the flow this takes about
seven hours.

The stage finds the registers whose next state changed by simulating the
new synthesis beside the database before the ECO, proves the other
registers of the changed modules unchanged, and copies only the logic that
the database lacks, each reused net proved equal by a SAT miter (Yosys).
Where a new input is the old one gated by one existing net, a single gate
replaces the cone. New registers stand beside existing ones, on their clock
nets and scan enable, and enter the scan chain after them. Every cell of
the database stays locked, and the nets near the routed ones are held while
the router works, except those that cross a new cell. The ECO's synthesized
netlist is the one before it with the same cones copied in. The routed
repair also puts repeaters on any net that a new cell drives and that breaks
the slew limit once routed; ECO 1.2 needed one, halfway on the second-gap
signal's 240 um to the registers block, and ECO 1.3 none.

ECO 1.3 stands on ECO 1.2's database rather than on release 1.0's, so that
ECO 1.2's cones stay as they were signed off. Built from release 1.0 in one
stage, the new synthesis gave ECO 1.2's error counter a ripple of 16 OR
gates that missed setup by 32 ps after routing (a first build, in the record of
run 26). `make eco-picture`
draws an ECO's cells and the wires that it routed again alone on the layout
(`ECO=eco2` for ECO 1.2's):

![ECO 1.2 on the routed layout of release 1.0, run 24: the macros, the 106 added cells and the 197 nets routed again, every other cell and wire left out](doc/eco2_layout.png)

![ECO 1.3 on the routed layout of release 1.2, run 26: the macros, the 2 added cells beside the register of rdi_lp_valid and the 8 nets that the stage routed again, every other cell and wire left out](doc/eco3_layout.png)

Run 26 (`runs/run26_eco3_record.rst`) was ECO 1.3's first whole sign-off,
which wrote the record, and run 27 (`runs/run27_eco3_release.rst`) passed
with the release bars against it; the tag `v1.3` marks the commit that run
27 read. Open for release 1.3, besides the weaknesses of release 1.0:

* `make signoff` of both configurations in one piece from a fresh clone
  (runs 26 and 27 rebuilt ECO 1.3 on the working folder's ECO 1.2 and
  release databases, whose final DEFs are byte for byte those that runs 19
  and 25 signed off);
* the weaknesses that the reviews and testbenches of the ECOs found (design
  review, row 33 and the lists after the ECO 1.2 and ECO 1.3 tables), and
  those of ECO 1.1 (integration notes, Errata, items 16 to 18).

ECO 1.2 alone is release 1.2 (run 25, SIGNOFF PASS with the release bars),
and ECO 1.1 alone is release 1.1 (run 21). Their sign-off configurations are
`eco/d2d_adapter_eco2.toml` and `eco/d2d_adapter_eco1.toml`, which run as
they stand at commits 97ff3ca and 7519ba0. Run 22 tried ECO 1.2's fixes as a
new run from the RTL and gave it up when the new placement did not route in
the crossing band (`runs/run22_new_run.rst`).

## Hand-off views

The hand-off views are those of release 1.3. `make eco-views THREADS=8`
writes them into `build/eco3/flow/views/` from ECO 1.3's database (`make
views` writes release 1.0's into `build/flow/views/`), and `make signoff`
builds both. The LEF and both Liberty models are also committed in `views/`,
and sign-off's `rebuilt` check proves them equal to each new build. The LEF
is release 1.0's byte for byte. The ECOs change some port paths (the
sideband ready, for one), so their models differ from release 1.0's, which
stay in `views/release_1_0/` for that configuration's own check. The
integration notes (`doc/integration.rst`) say how to use them.

| view | file | kept |
|---|---|---|
| routed GDS | `d2d_adapter.gds` | built |
| abstract | `d2d_adapter.lef` | committed in `views/` |
| timing model, slow and fast corner | `d2d_adapter_slow.lib`, `d2d_adapter_fast.lib` | committed in `views/` |
| netlist | `d2d_adapter.v` | built |
| parasitics, slow and fast corner | `d2d_adapter_slow.spef`, `d2d_adapter_fast.spef` | built |
| constraints, functional and scan shift | `d2d_adapter_func.sdc`, `d2d_adapter_scan_shift.sdc` | built |
| clock report by sink group | `clock_report.txt` | built |

Each corner's SPEF and model come from a session of their own, with the
parasitics that sign-off extracts (OpenROAD, from the final DEF, with the
kit's via resistances), and the models are written from the functional
constraints without `set_driving_cell`. `make view-check` compares the
models' port arcs with the routed layout and the LEF with the final DEF.

## Using it

The project needs the `signoff` command (the project's sign-off), Verilator,
Python 3, OpenROAD, KLayout and Yosys (for the ECO's proofs), and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step.

    make check      # what CI runs
    make signoff    # rebuild from a clean checkout to GDS, ECOs included, then sign off the release and ECO 1.3
    make signoff-release  # the release alone, from a clean checkout
    make signoff-eco3  # ECO 1.3 alone, on a built release database
    make views      # release 1.0's views from the built layout (see Hand-off views)
    make model      # the retry models (needs Debian's rumur; outside CI)

Give every make target the thread count that built the layout (`THREADS`,
8 by default). The synthesis stamp holds it, so another count rebuilds every
stage, and the router's results depend on it.

`make check` runs the lock, design, bench, coverage and mutant checks of
the sign-off command, for the release and for ECO 1.3's patched copy, the reference model's tests, synthesis through global
placement with the design and floorplan checks, equivalence of the placed
netlist with the RTL, and the sign-off command's early checks on the placed
layout. `make signoff` rebuilds every stage to GDS, ECO included, runs the
whole sign-off and the project's own checks (scan shift, reset from an
unknown state, clock report by sink group, hold-buffer and SLVT shares,
utilization, views against the layout), and fails unless all of them pass.
`SIGNOFF_ARGS=--release` applies the release bars. Each own check reads
what the flow has built and fails if it is missing; the damaged inputs that
each must refuse are in `tests/cases/`, and the sign-off command plants them
as faults.

## Documents

- `doc/plan.rst`: the implementation plan, with sizes, clocking, floorplan and the RTL freeze
- `doc/interface.rst`: ports, formats, retry rules, sideband, registers and resets
- `doc/retry_model.rst`: what the retry models check and leave out
- `doc/design_review.rst`: review findings, the tests that cover them and the faults that prove the tests
- `doc/integration.rst`: integration notes for the chiplet: outline, pins, clocks, resets, budgets, power, scan, views and errata
- `eco/`: ECO 1.3, ECO 1.2 and ECO 1.1, their patches and the stage (see Release 1.3)
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff.csv` holds run 18's main figures as the sign-off command wrote them (`--record`), against which run 19 was judged, run 20's for ECO 1.1 (release 1.1), run 24's for ECO 1.2, against which run 25 was judged, and run 26's for ECO 1.3, against which run 27 was judged
