# Tanglang-D2D

Tanglang-D2D is the UCIe die-to-die adapter for one x64 advanced-package
module, built flat on ASAP7 at 1.0 GHz. It joins two protocol stacks, each
on a 1,024-bit FDI, to the PHY on a 1,024-bit RDI: round-robin transmit
arbitration, 68-byte and 256-byte flit packing, CRC-16, go-back-N retry
from a replay buffer of 16 `fakeregfile_128x64` macros, receive alignment
and demultiplexing, and a sideband link manager on its own 200 MHz clock.

![Routed layout of runs 17 to 19: transmit region and macro row in the west, receive region in the east](doc/layout.png)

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

| target | limit | measured | run |
|---|---|---|---|
| transmit beats per cycle | at least 1.0 | 1.000 | sign-off bench, workload run, run 19 |
| receive beats per cycle | at least 1.0 | 1.000 | same |
| transmit latency | at most 8 cycles | 8 (256-byte flits; 7 for 68-byte flits) | sign-off bench, latency run, run 19 |
| receive latency | at most 8 cycles | 7 | same |
| cells (synthesis) | at most 150,000 (1.5 times the specification's 100,000) | 91,959 standard cells, 16 macros besides | run 19 synthesis |
| outline | die area at most 40,614 um2, fixed at RTL freeze | die 349.002 x 116.370 um (40,613 um2), core 344.682 x 112.050 um | sign-off goals, run 19 |
| global-route overflow | 0 | 0 | run 19 |
| setup slack, every mode and corner | at least 0 | +26.2 ps (slow corner, functional mode) | sign-off run 19 |
| hold slack, every mode and corner | at least 0 | +5.9 ps (fast corner) | sign-off run 19 |
| routing, DRC and LVS | no marker | none | sign-off run 19 |
| slew, capacitance, fanout and port buffers | within the Liberty limits, a buffer at every port | all met | sign-off run 19 |
| clock arrival at port registers | within 50 ps of the mean | 44.1 ps at the slow corner | sign-off run 19 |
| constraints (sdc, constrained, exceptions) | pass | pass | sign-off run 19 |
| static IR drop per rail (estimate) | at most 3% | 2.85% on VDD, 2.68% on VSS (20.0 mV at 128.6 mW) | sign-off run 19 |
| power at the workload (estimate) | reported | 128.6 mW, 39.3 mW of it in the macros | sign-off run 19 |
| clock insertion, flops, macros and port registers | at most 350 ps | 336.0 ps (slow corner) | run 19, project's clock report |
| clock skew, macros included | at most 80 ps | 60.3 ps slow, 37.1 ps fast | same |
| hold buffers, share of cell area | under 10% | 5.45% | run 19, project's script |
| SLVT share of cells | at most 25% | 2.71% | run 19, project's script |
| utilization after routing | at most 70% (the project's own limit) | 63.9% | run 19, project's script |
| scan shift through all 33 chains | passes | passes, 1,748 shift cycles | run 19 final netlist, project's script |
| control outputs known after reset | passes | passes | run 19 synthesized netlist, project's script |
| views against the routed layout | within 1% or 2 ps, every LEF pin as in the DEF | passes, 0.78 ps worst | run 19, project's view check |
| deliberate faults refused | every one | 14 of 14 | sign-off faults, run 19 |
| sign-off verdict | SIGNOFF PASS with `--release` | SIGNOFF PASS | sign-off run 19 |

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

Closed in run 19: every sign-off check and every own check above, with
nothing on the pending list. The faults that sign-off plants are the six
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

## Hand-off views

`make views THREADS=8` writes them into `build/flow/views/` from the routed
database; `make signoff` builds them too. The LEF and both Liberty models are
also committed in `views/`, and sign-off's `rebuilt` check proves them equal
to each new build. The integration notes (`doc/integration.rst`) say how to
use them.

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
Python 3, OpenROAD and KLayout, and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step.

    make check      # what CI runs
    make signoff    # rebuild from a clean checkout to GDS, then sign off
    make views      # hand-off views from the built layout (see Hand-off views)
    make model      # the retry models (needs Debian's rumur; outside CI)

Give every make target the thread count that built the layout (`THREADS`,
8 by default). The synthesis stamp holds it, so another count rebuilds every
stage, and the router's results depend on it.

`make check` runs the lock, design, bench, coverage and mutant checks of
the sign-off command, the reference model's tests, synthesis through global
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
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff.csv` holds run 18's main figures as the sign-off command wrote them (`--record`), against which run 19 was judged
