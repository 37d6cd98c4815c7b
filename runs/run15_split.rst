Runs 15 to 18: detoured nets split along their routes
=====================================================

Run 13's slew misses lay on crossing nets that the ECO's full reroute had
taken far out of their way. In run 13's final database the 150 nets over
the limit in the flow's timing had routes of up to 290 um for about 100 um
of half-perimeter, and the point halfway along each route lay 6 to 17 um
above the south edge: the router takes them down from the north band, along
the bottom of the die and back up.

.. code-block:: text

   NET _028883_ driver _093322_ CKINVDCx16_ASAP7_75t_SL at (219.8, 97.1) um
       wire 288.0 um, half-perimeter 124.0 um, halfway point (171.1, 13.1) um

A global route of run 13's placement with 30% of every layer held back
shows why. Its overflow (57,593) lies almost all in one spot, x = 156 to
240 um and y = 84 um to the north edge, where cells fill only 23 to 54% of
the area. The demand there is through traffic. Of the nets that cross
x = 190 um with a pin above y = 84 um, 730 carry stack 0's receive data
(``u_rx.u_demux`` to ``u_rx.u_egress0``), 497 stack 1's transmit data (pin
registers to input-buffer entries), 154 stack 0's transmit data and 80
stack 1's receive outputs.

Tried and dropped
-----------------

Each attempt was judged on run 13's databases or on a flow from the same
netlist, by global-route overflow with 30% of every layer held back, by the
routed slack and the number of slew and capacitance misses, or by the
misses left after the ECO and SLVT swaps (flow's extraction, slow corner).

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - grouped FDI bus order (transmit pins west of receive pins in each half)
     - overflow 33,698 at placement; after the ECO 208 slew and 7 capacitance misses (run 13: 213 and 2)
   * - macro row 40.5 um below the north edge
     - overflow 62,233 at placement
   * - grouped order, stack 0's receive registers in 32 rows at the foot of the band, or at the top
     - overflow 37,956 and 31,056; routed -289.1 and -214.5 ps with 1,334 and 1,693 misses; the ECO's reroute stalled (3,384 and 780 violations), stopped
   * - grouped order, macro channels held to 30% density
     - after the ECO 223 slew and 5 capacitance misses, hold -13.0 ps
   * - stack 0's demultiplexer registers fixed east of the macro row
     - routed -256.2 ps with 1,639 misses; stopped
   * - 25% of every layer held back over the crossing in global route
     - overflow 2,715; detailed route diverged (151,014 to 47,135 violations); stopped
   * - slew repair on the final database, only new cells placed and only their nets routed
     - 164 buffers; two router passes to no violation; still 207 pins over, worst 1.02 ns
   * - the same with a 30% slew margin
     - 1,122 buffers; router still at 19,620 violations after 8 minutes; stopped

Repair puts a buffer on the Steiner tree of the pins, which for a detoured
net lies off its route, so both new halves must cross the full band again
and detour in turn.

The split stage
---------------

The new stage after the SLVT swaps lists every net whose slew at the slow
corner exceeds 290 ps (the limit is 320 ps) or whose driver is over its
capacitance limit, finds the point halfway along the net's routed path from
the driver to its farthest load, and inserts a BUFx4 there. The old wire
leaves free tracks on both sides of that point, so each half can follow it.
Only the new cells are placed, and only their nets are routed again. On run
13's database, 150 nets split this way routed clean in one pass, with no
slew or capacitance miss left, setup +10.7 ps and hold +6.0 ps.

The stage also mends hold, which the ECO's full reroute can move after its
hold repair: in the flow of run 16 the ECO ended at -15.3 ps of hold.

Run 15
------

Run 15 was ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_J=8`` of
commit 59dbe45, whose flow is run 13's, in a fresh clone. The flow
reproduced run 13 to the last figure, and 23 checks passed as there. The
constraint audit ran much faster than in run 12: it finished its first
pass over the 6,321 ports of the functional mode in about an hour. It was
in its second pass when the run was stopped, 104 minutes into the sign-off
command, to make way for run 16, so sdc, constrained, exceptions and clocks
again gave no verdict.

Run 16
------

Run 16 is ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_J=8`` of
commit aa2b27e in a fresh clone. It adds the split stage, keeps the scan
ports' buffers through the chain reorder, and undoes an SLVT swap where it
would leave hold below the margin. Its flow gave the same database, byte
for byte, as a flow of the same commit in the working folder.

.. code-block:: text

   ECO routed slack: setup -152.0 ps, hold -7.4 ps, 1230 slew and capacitance violations
   VT 2096 cells swapped to SLVT
   VT 301 nets over 290 ps of slew or over a capacitance limit to split
   SPLIT 301 buffers, hold -15.3 ps before its repair, 3571 nets to route again
   SPLIT route pass 1: 0 violations
   worst slack max 9.76 / worst slack min 6.43     (flow's extraction, final database)

The hold repair in the split stage found 41 endpoints and took 1,645 delay
cells for them.

The sign-off command passed 27 checks. Electrical passed for the first
time, and the constraint audit gave its first verdicts, in about two hours
for both modes: sdc, constrained and exceptions passed. Clocks failed one
item, so the verdict is SIGNOFF FAIL:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed      setup +30.6 ps (func, SS), hold +6.6 ps (FF)
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_link: 0.053074 ns (at most 0.05),
         u_tx.u_ingress1.g_entry[0].data_q[232]$_DFF_P_/CLK at 0.3448, mean 0.2918; 48 of 25902 port registers over
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF FAIL d2d_adapter (not signed off): 27 passed; failed: clocks

The same branch failed the project's clock report (350.6 ps of insertion
against 350 ps, skew 73.1 ps); the other own checks passed. While the
command ran, a ``make views`` with another thread count in the run's
folder rebuilt the flow's stages up to the ECO there. It left the files
that the command reads as they were (the synthesized netlist came out
byte for byte the same, and the final DEF and GDS were not touched), but
the own checks after the command then rebuilt the database at 8 threads.
The rebuilt final DEF has the same checksum as the one that the command
judged.

.. code-block:: text

   SIGNOFF SUMMARY
     flow to GDS        pass
     sign-off command   FAIL  SIGNOFF FAIL d2d_adapter (not signed off): 27 passed; failed: clocks
     scan_shift         pass  SCAN SHIFT PASS 33 chains, 1748 cycles
     reset_x            pass  RESET X PASS 23 outputs known in every cycle
     clock_check        FAIL  CLOCK FAIL with 1 faults; not in the pending list
     hold_share         pass  HOLD 16423 hold cells, 1189.1 um2, 5.91% of 20130.9 um2 of standard cells (limit 10%)
     slvt_share         pass  VT 131919 cells: L 128264, SL 3655; SLVT 2.77% (limit 25%)
     utilization_check  pass  UTILIZATION 64.2% of 38621.6 um2 of core
   MAKE SIGNOFF FAIL 2 of 8 steps did not pass

Run 17
------

Run 16's own clock report failed by 0.6 ps: flops of stack 1's input-buffer
entry 0 were clocked 350.6 ps after the edge at the slow corner, against
the limit of 350 ps, and skew rose to 73.1 ps. Their branch of the gated
tree (``clkbuf_4_3__f__027091_`` at x = 129.1 um, y = 88.0 um, and its
leaf) stands in the crossing band. The same sinks were at 333.0 ps after
the detailed route and at 350.0 ps after the ECO's full reroute, which had
routed the clock nets again with the data nets. The ECO now keeps the
clock nets' routes (commit d3cfa75). Its router then starts from 247,117
violations instead of 57,558 and still ends clean.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - run 17
   * - hold after the ECO (flow's extraction)
     - -15.3 ps
     - +3.7 ps
   * - cells swapped to SLVT
     - 2,096
     - 1,966
   * - nets split
     - 301
     - 306
   * - delay cells added by the split stage's hold repair
     - 1,645
     - none needed
   * - clock insertion and skew, slow corner (project's clock report)
     - 350.6 ps, 73.1 ps
     - 343.2 ps, 66.7 ps
   * - hold cells, share of cell area
     - 5.91%
     - 5.45%
   * - SLVT share of cells
     - 2.77%
     - 2.71%
   * - utilization
     - 64.2%
     - 63.9%

Run 17 is the flow of commit d3cfa75 in the working folder, then
``signoff run`` with ``--only`` on every check that depends on the layout
(lock, size, structure, equiv, crossings, placement, macros, grid, routing,
antenna, power, ir, drc, lvs, corners, parasitics, slack, electrical and
gatesim), then the project's own checks. The constraint audit behind sdc,
constrained, exceptions and clocks was left out for time, and the checks
of the RTL alone (design, bench, coverage, mutants, goals) were not run
again, since the RTL is run 16's.

All 18 checks that the partial run judged passed, and antenna has no rules
in the kit. The project's own checks all passed. Power and IR drop are
estimates, since the macros have a typical-only view.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed      setup +26.2 ps (func, SS), hold +5.9 ps (FF)
   PASS  ir           2 of 2 items passed        VDD 2.85%, VSS 2.68%, 128.6 mW
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PARTIAL d2d_adapter (not signed off): 18 passed; not applicable: antenna
   CLOCK PASS with 0 faults     (insertion 343.2 ps, skew 66.7 ps at the slow corner)
   HOLD 14778 hold cells, 1092.2 um2, 5.45% of 20034.4 um2 of standard cells (limit 10%)
   VT 130279 cells: L 126749, SL 3530; SLVT 2.71% (limit 25%)
   UTILIZATION 63.9% of 38621.6 um2 of core
   SCAN SHIFT PASS 33 chains, 1748 cycles
   RESET X PASS 23 outputs known in every cycle

``make views`` then wrote the hand-off views from run 17's database.

Run 18
------

Run 18 is ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_J=8`` of
commit 375f5cd, whose flow is run 17's, in a fresh clone. Its final DEF has
the same checksum as run 17's. The constraint audit took about 110 minutes, and
every check passed. ``runs/signoff.csv`` is this run's ``--record``.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed      setup +26.2 ps (func, SS), hold +5.9 ps (FF)
   PASS  clocks       16 of 16 items passed
         port_skew/func/SS/clk_link pass 0.044146 ns (at most 0.05),
         u_tx.u_ingress0.g_entry[1].data_q[796]$_DFF_P_/CLK at 0.3359, mean 0.2917
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PASS d2d_adapter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   ...
   MAKE SIGNOFF PASS 8 steps

What stays open
---------------

* The split stage mends the detours after the fact. A floorplan that gives
  each crossing bus its own height would remove them and the wire they
  cost.
* The port skew passes with 5.9 ps to spare at the slow corner, on the
  gated trees of the input-buffer entries in the crossing band.
