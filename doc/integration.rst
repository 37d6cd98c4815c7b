Integration notes
=================

``d2d_adapter`` is the Tanglang-D2D adapter as one hard block on ASAP7. Its
two 1,024-bit FDIs leave on the north edge, the 1,024-bit RDI on the south
edge, where the PHY abuts, and the sideband at the west end of the south
edge. The chiplet carries four copies along its package-facing edge and
times them from the views in `Views`_.

The figures below come from run 19, the release run of commit 7160795,
which ended in SIGNOFF PASS with the release bars, unless another run is
named. Runs 17 to 19 built the same layout. Release 1.3 is ECO 1.3 on the
layout of release 1.2 (ECO 1.2, run 24), which keeps release 1.0's outline,
pins, placement and clock tree, with two registers added to the tree. ECO
1.3 adds two gates and no register (run 26). Where a figure of release 1.3
is not given, release 1.0's stands for it: clock insertion, skew and port
skew moved by 0.4 ps or less (run 27), and setup slack is 26.1 ps against
release 1.0's 26.2 ps. Release 1.3 is signed off with the release bars (run 27, tag
``v1.3``). Figures that rest on the typical-only Liberty of the
replay-buffer macros are marked as estimates.

Outline and orientation
-----------------------

The die is 349.002 x 116.370 um (40,613 um2). The core is inset by 2.16 um
on every side, which gives 344.682 x 112.050 um. Both were fixed at RTL
freeze (the implementation plan, section RTL freeze). Inside, signals use
M1 to M7 and the supply mesh uses M8 and M9. The abstract LEF obstructs M1
to M9 over the whole die, so the chiplet routes nothing across a copy. It
reaches the signal pins at the die edge and the supply on the M9 pin shapes.

Every pin is 0.2 um deep at the die edge. In R0 the final DEF of run 19
orders them as follows (west to east on the long edges, south to north on
the short ones).

.. csv-table::
   :header: edge, pins in order, position um
   :widths: 8, 62, 30

   north, "configuration and FDI 0 control, then FDI 0 lanes 0 to 63", "x 2.220 to 8.508, then 8.592 to 173.964"
   north, "FDI 1 control, then FDI 1 lanes 0 to 63", "x 175.020 to 175.692, then 175.824 to 346.812"
   south, "``clk_sb``, then the sideband", "x 2.268, then 2.448 to 16.236"
   south, "RDI transmit control, then ``rdi_lp_data`` lanes 0 to 63, with ``clk_link`` between bits 914 and 915", "x 16.956 to 17.936, then 18.108 to 215.724"
   south, "RDI receive control, then ``rdi_pl_data`` lanes 0 to 63", "x 215.916 to 216.156, then 216.272 to 346.764"
   west, "``rst_link_n``, ``rst_sb_n``, ``scan_en``, ``scan_in[0]`` to ``[31]``, ``scan_mode``, ``scan_sb_in``", "y 3.660 to 112.716"
   east, "``scan_out[0]`` to ``[31]``, ``scan_sb_out``", "y 3.852 to 112.524"

Lane ``L`` holds bytes ``L`` and ``L + 64`` (the implementation plan,
section Floorplan). Within a lane the pins run from bit 0 to bit 7 of byte
``L`` and then bit 0 to bit 7 of byte ``L + 64``, west to east. On the FDIs
each lane's 16 transmit pins (``fdiN_lp_data``) are followed by its 16
receive pins (``fdiN_pl_data``).

Only R0 keeps this order toward a PHY on the south side. A mirrored copy
changes it as follows.

* MY (east and west exchanged) reverses every bus from west to east, lane
  63 down to lane 0 and bit 7 down to bit 0 within each byte. FDI 1 takes
  the west half of the north edge and FDI 0 the east half. RDI receive
  moves under the west part and RDI transmit under the east part. The
  sideband and ``clk_sb`` go to the east end (x = 346.734), ``clk_link``
  moves to x = 174.522, and the resets and scan inputs land on the east
  edge. The PHY and the stacks would need mirrored lane orders to match.
* MX (north and south exchanged) keeps the west-to-east order on both long
  edges but puts the RDI, the sideband and both clocks on the north edge
  and the FDIs on the south edge. It serves only a copy whose PHY lies
  north of it.
* R180 is both at once. The RDI faces north with its lanes reversed.

We therefore place all four copies in R0, each with its PHY to the south.
The copies must not abut, because the resets and scan ports are on the
west and east edges. A copy pitch that is a multiple of the 10.8 um M9
strap pitch keeps every copy on one chiplet strap pattern (see `Power`_).
The smallest such pitch above the die width is 356.4 um, which leaves a
channel of 7.398 um between copies.

Pins
----

The ports and their functions are listed in Interface and registers,
section Ports. The table gives what the final DEF of run 19 holds. The
average pitch is the span divided by the number of gaps, and the least
pitch is that of the closest pair on one layer. Pins on M4 and M5 are
0.024 um wide, and those on M6 and M7 are 0.032 um wide.

.. csv-table::
   :header: interface, pins, in / out, side, layers, span um, average pitch um, least pitch um

   RDI transmit, "1,030", "0 / 1,030", south, "M5 516, M7 514", "x 16.956 to 215.724", 0.193, 0.336
   RDI receive, "1,027", "1,027 / 0", south, "M5 514, M7 513", "x 215.916 to 346.764", 0.128, 0.192
   FDI 0, "2,057", "1,027 / 1,030", north, "M5 1,028, M7 1,029", "x 5.008 to 173.964", 0.082, 0.128
   FDI 1, "2,057", "1,027 / 1,030", north, "M5 1,029, M7 1,028", "x 175.020 to 346.812", 0.084, 0.128
   configuration, 70, 35 / 35, north, "M5 36, M7 34", "x 2.220 to 8.028", 0.084, 0.128
   sideband, 70, 35 / 35, south, "M5 35, M7 35", "x 2.448 to 16.236", 0.200, 0.384
   clocks, 2, 2 / 0, south, "M7 1, M5 1", see `Clocks`_, ,
   resets, 2, 2 / 0, west, "M4 1, M6 1", "y 3.660 and 6.672", 3.012,
   scan inputs, 35, 35 / 0, west, "M4 18, M6 17", "y 9.708 to 112.716", 3.030, 6.016
   scan outputs, 33, 0 / 33, east, "M4 17, M6 16", "y 3.852 to 112.524", 3.396, 6.768
   supply, 2, "VDD, VSS", over the core, "M9, 32 shapes each", see `Power`_, ,

The configuration pins stand among the control pins of FDI 0, which is why
the two spans overlap. With VDD and VSS the DEF holds 6,385 pins.

Clocks
------

Port budgets count from the mean clock arrival at the block's registers
(macros and clock gates left out), not from the clock pin. The top must
therefore clock the registers on the far side of every port, in the PHY and
in the stacks, at the block's pin arrival plus that mean. The budgets in
`Port budgets`_ then hold as written. Because every minimum delay is 0, a
clock that arrives earlier at those registers costs the block's input hold,
and one that arrives later costs the top's own hold at the outputs.

.. csv-table::
   :header: clock, pin, "mean arrival ps, slow / typical / fast", "largest distance of a port register from the mean ps, slow / typical / fast"
   :widths: 12, 30, 26, 32

   ``clk_link``, "M7, x = 174.480, y = 0.100, south edge", 291.7 / 225.0 / 189.7, "44.1 / 28.8 / 23.8 (limit 50)"
   ``clk_sb``, "M5, x = 2.268, y = 0.100, south edge", 58.3 / 45.1 / 37.9, 0.8 / 0.9 / 0.9

Sign-off measured these in run 19 on its own extraction. The ``clk_link``
pin lies among the RDI transmit pins, 0.6 um from its neighbours, so with
the PHY abutting, the chiplet must bring the clock to it through the PHY's
edge. ``clk_sb`` is
asynchronous to ``clk_link``. All crossings are inside the block, so the
top needs no relation between the two.

The clock report by sink group (``clock_report.txt`` in the views, run 19)
reads sign-off's parasitics and each sink midway between its early and late
arrival, derates included. The skew of a group is its maximum less its
minimum.

.. csv-table::
   :header: "clock, corner", group, sinks, min ps, mean ps, max ps, skew ps

   "``clk_link``, slow", flops, "19,691", 275.7, 291.3, 336.0, 60.3
   , port registers, "6,228", 276.0, 293.0, 302.7, 26.7
   , macros, 32, 291.5, 300.8, 309.3, 17.8
   "``clk_link``, fast", flops, "19,691", 176.4, 189.3, 213.5, 37.1
   , port registers, "6,228", 181.9, 191.1, 202.3, 20.4
   , macros, 32, 188.6, 194.9, 201.3, 12.7
   "``clk_sb``, slow", flops, 106, 57.6, 58.2, 58.8, 1.2
   , port registers, 39, 57.9, 58.7, 59.1, 1.3
   "``clk_sb``, fast", flops, 106, 37.2, 37.7, 38.3, 1.2
   , port registers, 39, 37.3, 38.2, 38.8, 1.6

Over all sinks, ``clk_link`` has 336.0 ps of insertion and 60.3 ps of skew
at the slow corner, and 213.5 ps and 37.1 ps at the fast corner. Its latest
late arrival is 359.5 ps. The port registers' mean in this report
(293.0 ps) lies 1.3 ps above sign-off's mean over all registers, because
the two average different sinks.

Resets
------

``rst_link_n`` and ``rst_sb_n`` are active low. Each is asserted
asynchronously and released through its own two-flop synchronizer, so the
domain leaves reset on the second rising edge of its clock after the pin
rises. What every port shows while a domain is in reset, and what a reset
of one domain alone does to the other, is specified in Interface and
registers, section Resets.

* The release order is free. Each reset alone is specified and tested, and
  the link comes up only after stack 0 sets ``CTRL.link_enable`` and the
  sideband negotiation ends. From release 1.2 on, the sideband manager sends
  link down each time it leaves reset, at power-up too, and the partner
  must ignore it while idle, as the sideband rules say. The testbench holds both resets for 10
  ``clk_link`` cycles and releases ``rst_sb_n`` 1.3 ns before
  ``rst_link_n``.
* Both clocks must run while their resets are asserted, because the
  control outputs are defined only from the first clock edge of reset on.
* Inside the block an asserted reset reaches every register of its domain
  within 1.0 ns (``rst_link_n``) or 2.0 ns (``rst_sb_n``) of the pin,
  counted from the clock edge itself. The reset pins have no hold check.
* With ``scan_mode`` at 1 the pins reach the registers through the
  synchronizers' bypass (see `Scan`_).

Port budgets
------------

Delays are in ps and count from the mean arrival in `Clocks`_. Functional
mode runs ``clk_link`` at 1.0 ns and ``clk_sb`` at 5.0 ns, and scan shift
runs both at 10 ns. Every minimum delay is 0. Uncertainty and derates are
those of the implementation plan, section Clocks, resets and modes.

.. csv-table::
   :header: ports, clock, "functional, in / out max", "scan shift, in / out max"
   :widths: 52, 12, 18, 18

   "RDI: ``rdi_pl_*`` in, ``rdi_lp_*`` out", ``clk_link``, 350 / 350, "2,000 / 2,000"
   "FDI and configuration: ``fdi0_lp_*``, ``fdi1_lp_*`` in, ``fdi0_pl_*``, ``fdi1_pl_*`` out", ``clk_link``, 450 / 450, "2,000 / 2,000"
   "sideband: ``sb_rx_*`` and ``sb_tx_ready`` in, ``sb_tx_*`` and ``sb_rx_ready`` out", ``clk_sb``, "2,000 / 2,000", "2,000 / 2,000"
   "``scan_in``, ``scan_out``", ``clk_link``, 500 / 500, "2,000 / 2,000"
   "``scan_sb_in``, ``scan_sb_out``", ``clk_sb``, "2,500 / 2,500", "2,000 / 2,000"
   ``scan_en``, ``clk_link``, 200, held at 1
   ``scan_mode``, , held at 0, held at 1

The budgets were met with a ``BUFx2_ASAP7_75t_L`` driving every input and
a load of 4 fF on every output, except ``fdi0_pl_*`` and ``fdi1_pl_*``,
which carry 10 fF. The SDC views keep these drivers and loads. The Liberty
models are written from a copy of the functional constraints without
``set_driving_cell``, because a timing model would otherwise count the
driving cell of the clock port into every arc. The top's own drivers and
loads count instead. Note that the models cover functional mode only, so
shift is timed with the netlist, the SPEF and the scan-shift SDC.

The models' setup and hold checks already hold the block's 5% derates on
its inner paths, while their clock-to-output arcs hold none. The top should
therefore derate the model instances' cell delays by 5% early and late
(``set_timing_derate -cell_delay``) and leave their checks alone. The
project's view check (``make view-check``) compares the models with the
routed layout at each corner. In run 19 the arcs at the worst RDI, FDI and
sideband pins agreed within 0.8 ps, and over every interface port only the
hold check of ``fdi0_lp_cfg_rdy`` lay outside 2 ps, 5.1 ps above the routed
path at the slow corner and 2.6 ps at the fast one. That error is
pessimistic. The write of the models also warns that exceptions with
``-through`` or ``-to`` are left out, which can only make a model tighter.

Power
-----

The block has one supply domain with the rails VDD and VSS. Their pins are
the block's own M9 straps, 32 shapes a net, each 1.6 um wide and running
from y = 2.151 to 114.219 um. The first VSS strap's centre lies 5.4 um in
from the core edge, and each VDD strap stands 1.0 um east of its VSS strap.

.. csv-table::
   :header: layer, direction, width um, pitch um, VSS centres um, VDD centres um

   M9 (pins), vertical, 1.6, 10.8, "x = 7.56 + 10.8 k, k = 0 to 31", "x = 10.16 + 10.8 k, k = 0 to 31"
   M8, horizontal, 1.6, 10.8, "y = 7.56 + 10.8 k, k = 0 to 9", "y = 10.16 + 10.8 k, k = 0 to 9"

The chiplet's grid must land on the M9 shapes at these positions. A chiplet
mesh at the same pitch and pairing, aligned to one copy, meets the other
three when the copies stand a whole number of pitches apart. An MY copy
would put each VDD strap west of its VSS strap, which one such mesh cannot
meet. M8 is internal and needs no match.

Power at the workload (the sustained testbench run, typical corner,
0.70 V) is an estimate, because the macros' power comes from their
typical-only Liberty and the activity comes from a run without cell
delays, which leaves out glitch power.

.. csv-table::
   :header: part, mW

   "macros (16 ``fakeregfile_128x64``)", 39.3
   combinational, 46.9
   sequential, 32.7
   clock tree, 9.7
   "total, of which 2.3 is leakage", 128.6

That is about 184 mA a copy at 0.70 V. The macro figure compares with the
full-rate figure derived in the implementation plan, section Macro power.

The static IR drop of run 19, also an estimate, takes ideal supplies at the
32 M9 shapes of each net.

.. csv-table::
   :header: rail, worst drop, "at x, y um", average drop

   VDD, "20.0 mV, 2.85%", "346.599, 4.05", 7.6 mV
   VSS, "18.8 mV, 2.68%", "346.221, 10.26", 6.7 mV

This is the block's own share. The chiplet's drop up to the M9 shapes adds
to it, so the chiplet's budget for each rail must hold both.

Scan
----

The block holds 33 chains and 26,044 scan flops. The 32 ``clk_link``
chains run from ``scan_in[k]`` to ``scan_out[k]`` and hold 809 or 810 flops
each. The one ``clk_sb`` chain runs from ``scan_sb_in`` to ``scan_sb_out``
and holds 143 flops. No chain changes clock domain. The chains are stitched
after placement and ordered again by clock leaf after the clock tree.

* ``clk_link`` and ``clk_sb`` are the shift clocks, each at 10 ns from its
  own tester channel. The ``scan_shift`` mode holds ``scan_en`` and
  ``scan_mode`` at 1.
* Functional mode needs ``scan_en`` and ``scan_mode`` at 0. With
  ``scan_mode`` at 1 each reset pin passes straight to its domain's
  registers, so the tester controls reset, while the release still takes
  two edges.
* Capture is not a constrained mode of its own.
* A shift simulation of run 19's final netlist passes through all 33
  chains in 1,748 shift cycles.

Views
-----

``make views THREADS=8`` writes the hand-off views from the built layout
into ``build/flow/views/``. The thread count must be the one that built the
layout, or every stage is rebuilt. The delivered set comes from the release
run (run 19). Each corner's model and SPEF are written in a session
of their own from that corner's parasitics. ASAP7 has one set of RC rules,
so both SPEF files carry the same extraction, with the kit's via
resistances. The slow corner uses the kit's SS libraries at 0.63 V and
100 C, and the fast corner its FF libraries at 0.77 V and 0 C.

.. csv-table::
   :header: view, file, kept
   :widths: 30, 45, 25

   routed GDS, ``d2d_adapter.gds``, built only
   abstract, ``d2d_adapter.lef``, committed under ``views/``
   "Liberty, slow and fast", "``d2d_adapter_slow.lib``, ``d2d_adapter_fast.lib``", committed under ``views/``
   netlist, ``d2d_adapter.v``, built only
   "SPEF, slow and fast", "``d2d_adapter_slow.spef``, ``d2d_adapter_fast.spef``", built only
   "SDC, functional and scan shift", "``d2d_adapter_func.sdc``, ``d2d_adapter_scan_shift.sdc``", "built, from ``flow/constraints/``"
   clock report by sink group, ``clock_report.txt``, built

Sign-off's rebuilt check proves the committed LEF and both Liberty files
equal to the ones just built. The committed files are release 1.3's. Its
LEF is release 1.0's byte for byte, and its models differ from release
1.0's (kept in ``views/release_1_0/``) at the ports whose paths the ECOs
reach. The SDC views are each mode's constraints as
the timer holds them after the tree, with the reference register of every
budget resolved.

Errata
------

These are open after run 19. Release 1.1 closes item 10 and adds items 16
to 18, which its review and testbench found and which stand since release
1.0. Release 1.2 keeps that and mends four faults of release 1.1 that the
list did not hold (design review, rows 27 to 30). Release 1.3 closes item
19. Items 1 to 6 bear on how the top is built and timed.

.. csv-table::
   :header: item, weakness, workaround
   :widths: 6, 50, 44

   1, "Port skew passes with 5.9 ps to spare at the slow corner (44.1 ps against 50 ps), on the gated trees of the input-buffer entries in the band where the two crossing buses pass.", "Time the top with the Liberty models or with the netlist and SPEF, which carry each port register's own arrival, rather than with the budgets alone."
   2, "Hold passes with 5.9 ps to spare at the fast corner, and every minimum port delay is 0.", "Balance the top's tree to the mean arrival in `Clocks`_, and check hold at the top with the fast model."
   3, "The macros have a typical view only. Their timing takes 10% of derate each way, and the power and IR drop above are estimates.", "Keep that derate in any flat analysis (the SDC views carry it), and keep margin on the power and IR figures."
   4, "The macros have no layout. They stay empty cells in the GDS, and DRC and LVS took them as their LEF pins.", "The chiplet's merge, DRC and LVS must treat them the same way."
   5, "The ready and FDI status outputs follow an asserted reset through the synchronizer's asynchronous clear, a path that is not timed in functional mode.", "Hold the logic that samples these outputs (the stacks, and the sender on the sideband for ``sb_rx_ready``) in reset with the block, or ignore the outputs in the cycle in which the reset is asserted."
   6, "The 256-byte transmit latency is 8 cycles, the specification's limit (the implementation plan, section Latency).", "Add no register stage between the block and the PHY or the stacks."
   7, "The router still detours some crossing nets. The split stage mends their slew with buffers halfway along, at a cost in wire and power.", "None needed at the top. The figures above include them."
   8, "A corrupted pause flit is not recognized, and the receiver loses flit framing.", "Retrain the link, which restarts the receiver at dword 0."
   9, "Sideband messages carry no round number, so a parameters message sent just before a link down can fail the partner's next round.", "Write ``CTRL.link_enable`` to 0 and back to 1 when ``STATUS.nego_fail`` reads 1."
   10, "Closed in release 1.1. In release 1.0 a CRC failure of half 0 of a 256-byte flit, followed by a stream restart before half 1, was neither counted nor answered by a Nak. ECO 1.1 takes the error on half 0 as it arrives.", "Use release 1.3."
   11, "With retry off, flits in flight at a retrain are lost, as UCIe allows.", "Keep retry advertised in ``CAP``, as it is at reset."
   12, "The testbench cannot vary the synchronizer latency between 2 and 3 cycles.", "None. The crossings check covers their structure."
   13, "The hold check of ``fdi0_lp_cfg_rdy`` in both models lies above the routed path, by 5.1 ps at the slow corner and 2.6 ps at the fast one. The cause is not known.", "A hold miss at this one pin that is smaller than that can be timed with the netlist and the SPEF."
   14, "The models' clock-to-output arcs carry no derate, while their checks do.", "Derate the model instances' cell delays by 5% each way at the top, not their checks."
   15, "Some checks were limited. The kit has no antenna rules. DRC ran on 84 of the die's 420 windows and did not judge 67,718 markers in 14 rules that stock blocks break too. LVS traced metal and vias to the cell pins without device extraction.", "Run the chiplet's own antenna and DRC checks over every copy."
   16, "Only Retrain clears the receiver's trust flag. After a short Reset or LinkError of the RDI state with the link up, a partner whose first payload flit is implicit has it delivered under the number of the flit that the restart cut.", "Send an explicit header first after every return to Active, as the interface specification requires and as this adapter does, or retrain the link instead."
   17, "A Nak formed in the last cycles before the RDI state leaves Active is cut with its beat and not sent again.", "None needed. Retrain's replay, or else the partner's replay timer, recovers the flit."
   18, "Only Retrain starts a replay. After a short Reset or LinkError of the RDI state with the link up, the flits cut in flight are recovered by the partner's Nak or replay timer (in run 26 the testbench saw 12 flits in 68-byte mode and 4 in 256-byte mode go that way after exits of two and six cycles).", "Retrain the link rather than leave Active for Reset or LinkError while the link is up."
   19, "Closed in release 1.3. In releases 1.0 to 1.2, after an exit of the RDI state from Active of two cycles, the adapter still sent one beat of the stream that it had begun before the exit, which the PHY carried once the state was Active again. A partner that frames from the first carried beat lost its framing (design review, row 32). ECO 1.3 withholds that beat.", "Use release 1.3."
