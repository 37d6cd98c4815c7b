# Tanglang-D2D

Tanglang-D2D is the UCIe die-to-die adapter for one x64 advanced-package
module, built flat on ASAP7 at 1.0 GHz. It joins two protocol stacks, each
on a 1,024-bit FDI, to the PHY on a 1,024-bit RDI: round-robin transmit
arbitration, 68-byte and 256-byte flit packing, CRC-16, go-back-N retry
from a replay buffer of 16 `fakeregfile_128x64` macros, receive alignment
and demultiplexing, and a sideband link manager on its own 200 MHz clock.

![Routed layout of runs 17 and 18: transmit region and macro row in the west, receive region in the east](doc/layout.png)

**The sign-off command passes: SIGNOFF PASS in run 18.** `make signoff`
ran from a clean checkout of commit 375f5cd (run 18). The flow rebuilt the
design to a routed GDS at the frozen outline, byte for byte the database of
run 17, and the sign-off command passed all 28 checks that apply, in both
modes at every corner: setup and hold, electrical (slew, capacitance and
port buffers), clocks, the constraint audit (sdc, constrained, exceptions),
DRC, LVS, routing, IR drop, power, equivalence, crossings, the gate-level
runs, bench, coverage and mutants. The project's own checks pass as
well, so `make signoff` ends in MAKE SIGNOFF PASS, and `signoff/pending` is
empty. Run 16, the first whole run of the split stage, had failed one
clocks item (53.1 ps of port skew against 50 ps) and the project's clock
report (350.6 ps of insertion against 350 ps) on one branch that the ECO's
reroute had lengthened; the ECO now keeps the clock routes. The RTL is
frozen (see the implementation plan, section RTL freeze); the outline is a
die of 349.002 x 116.370 um and a core of 344.682 x 112.050 um.

| target | limit | measured | run |
|---|---|---|---|
| transmit beats per cycle | at least 1.0 | 1.000 | sign-off bench, workload run, run 18 |
| receive beats per cycle | at least 1.0 | 1.000 | same |
| transmit latency | at most 8 cycles | 8 (256-byte flits; 7 for 68-byte flits) | sign-off bench, latency run, run 18 |
| receive latency | at most 8 cycles | 7 | same |
| cells (synthesis) | 100,000 planned by the specification | 91,975 | run 18 synthesis |
| outline | frozen at RTL freeze | die 349.002 x 116.370 um, core 344.682 x 112.050 um, 49.9% full at the floorplan | run 18 floorplan |
| global-route overflow | 0 | 0 | run 18 |
| setup slack, every mode and corner | at least 0 | +26.2 ps (slow corner, functional mode) | sign-off run 18 |
| hold slack, every mode and corner | at least 0 | +5.9 ps (fast corner) | sign-off run 18 |
| routing, DRC and LVS | no marker | none | sign-off run 18 |
| slew, capacitance, fanout and port buffers | within the Liberty limits, a buffer at every port | all met | sign-off run 18 |
| clock arrival at port registers | within 50 ps of the mean | 44.1 ps at the slow corner (53.1 ps in run 16) | sign-off run 18 |
| constraints (sdc, constrained, exceptions) | pass | pass | sign-off run 18 |
| static IR drop per rail | at most 3% | 2.85% on VDD, 2.68% on VSS (20.0 mV at 128.6 mW) | sign-off run 18 |
| clock insertion, flops, macros and port registers | at most 350 ps | 343.2 ps (slow corner; 350.6 ps in run 16) | run 18, project's clock report |
| clock skew, macros included | at most 80 ps | 66.7 ps slow, 36.2 ps fast | same |
| hold buffers, share of cell area | under 10% | 5.45% | run 18, project's script |
| SLVT share of cells | at most 25% | 2.71% | run 18, project's script |
| utilization after routing | at most 70% (the project's own limit) | 63.9% | run 18, project's script |
| scan shift through all 33 chains | passes | passes, 1,748 shift cycles | run 18 final netlist, project's script |
| control outputs known after reset | passes | passes | run 18 synthesized netlist, project's script |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | sign-off run 18 |

## Using it

The project needs the `signoff` command (the project's sign-off), Verilator,
Python 3, OpenROAD and KLayout, and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step.

    make check      # what CI runs
    make signoff    # rebuild from a clean checkout to GDS, then sign off
    make views      # hand-off views from the built layout: LEF, Liberty per corner, netlist, SPEF, SDC by mode, clock report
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
utilization), and fails unless all of them pass.

## Documents

- `doc/plan.rst`: the implementation plan, with sizes, clocking, floorplan and the RTL freeze
- `doc/interface.rst`: ports, formats, retry rules, sideband, registers and resets
- `doc/retry_model.rst`: what the retry models check and leave out
- `doc/design_review.rst`: review findings and the tests that cover them
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff.csv` holds run 18's main figures as the sign-off command wrote them (`--record`)
