# Tanglang-D2D

Tanglang-D2D is the UCIe die-to-die adapter for one x64 advanced-package
module, built flat on ASAP7 at 1.0 GHz. It joins two protocol stacks, each
on a 1,024-bit FDI, to the PHY on a 1,024-bit RDI: round-robin transmit
arbitration, 68-byte and 256-byte flit packing, CRC-16, go-back-N retry
from a replay buffer of 16 `fakeregfile_128x64` macros, receive alignment
and demultiplexing, and a sideband link manager on its own 200 MHz clock.

![Routed layout of run 13: transmit region and macro row in the west, receive region in the east](doc/layout.png)

**The design is not signed off.** `make signoff` ran from a clean checkout
(run 13): the flow rebuilt the design to a routed GDS at the frozen outline,
and the sign-off command passed 23 checks, among them setup and hold in
both modes at every corner, DRC, LVS, routing, IR drop, power, equivalence,
crossings and the gate-level runs. Slew still misses on 180 pins at the slow
corner, and 19 scan outputs have no port buffer. The constraint audit behind
the sdc, constrained, exceptions and clocks checks needs about four hours on
this design's 6,321 ports (measured in run 12), longer than run 13's
3-hour time-out, so it was stopped after 20 minutes. Those four checks gave
no verdict, and the run ended in SIGNOFF FAIL. The configuration now gives
every tool six times its default time-out, so a whole run takes about five
hours. The project's own checks all pass. Every miss stands in `signoff/pending` with
its figure. The RTL is frozen (see the implementation plan, section RTL
freeze); the outline is a die of 349.002 x 116.370 um and a core of 344.682 x
112.050 um.

| target | limit | measured | run |
|---|---|---|---|
| transmit beats per cycle | at least 1.0 | 1.000 | sign-off bench, workload run, run 13 |
| receive beats per cycle | at least 1.0 | 1.000 | same |
| transmit latency | at most 8 cycles | 8 (256-byte flits; 7 for 68-byte flits) | sign-off bench, latency run, run 13 |
| receive latency | at most 8 cycles | 7 | same |
| cells (synthesis) | 100,000 planned by the specification | 91,975 | run 13 synthesis |
| outline | frozen at RTL freeze | die 349.002 x 116.370 um, core 344.682 x 112.050 um, 49.9% full at the floorplan | run 13 floorplan |
| global-route overflow | 0 | 0 | run 13 |
| setup slack, every mode and corner | at least 0 | +22.1 ps (slow corner, functional mode) | sign-off run 13 |
| hold slack, every mode and corner | at least 0 | +6.2 ps (fast corner) | sign-off run 13 |
| routing, DRC and LVS | no marker | none | sign-off run 13 |
| slew and capacitance | within the Liberty limits | 180 pins over the slew limit and 1 over capacitance at the slow corner | sign-off run 13 |
| static IR drop per rail | at most 3% | 2.90% (20.3 mV at 128.5 mW) | sign-off run 13 |
| clock insertion, flops, macros and port registers | at most 350 ps | 323.3 ps (slow corner) | run 13, project's clock report |
| clock skew, macros included | at most 80 ps | 44.7 ps slow, 30.6 ps fast | same |
| hold buffers, share of cell area | under 10% | 5.57% | run 13, project's script |
| SLVT share of cells | at most 25% | 1.61% | run 13, project's script |
| utilization after routing | at most 70% (the project's own limit) | 63.8% | run 13, project's script |
| scan shift through all 33 chains | passes | passes, 1,748 shift cycles | run 13 final netlist, project's script |
| control outputs known after reset | passes | passes | run 13 synthesized netlist, project's script |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: electrical open, and sdc, constrained, exceptions and clocks stopped unjudged | sign-off run 13 |

## Using it

The project needs the `signoff` command (the project's sign-off), Verilator,
Python 3, OpenROAD and KLayout, and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, which also says
which tool runs each step.

    make check      # what CI runs
    make signoff    # rebuild from a clean checkout to GDS, then sign off
    make model      # the retry models (needs Debian's rumur; outside CI)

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
- `runs/`: the table of runs and a record of each run that decided something; `runs/signoff.csv` holds run 13's main figures as the sign-off command wrote them (`--record`)
