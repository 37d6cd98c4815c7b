Runs 12 and 13: make signoff from clean checkouts
=================================================

Both runs are ``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_J=8``
in a fresh clone with an empty build folder: synthesis to GDS, the whole
sign-off command, then the project's own checks. Run 12 is commit 7ae20eb,
whose flow is run 11's. Run 13 is commit 6c7acae, which adds the last ECO
stage that swaps cells to SLVT on the routed database.

.. list-table::
   :header-rows: 1

   * - check
     - run 12
     - run 13
   * - lock, size, design, coverage, bench, structure, placement, grid
     - pass
     - pass
   * - crossings, equiv, rtl, macros, lvs, gatesim, mutants
     - pass
     - pass
   * - parasitics, corners, power, drc, routing, goals
     - pass
     - pass
   * - ir
     - pass
     - pass, 2.90% (20.3 mV at 128.5 mW; estimates on the macros' typical-only view)
   * - slack
     - open: setup -18.7 ps at the slow corner on 9 endpoints; hold +6.2 ps
     - pass: setup +22.1 ps at the slow corner, hold +6.2 ps at the fast corner
   * - electrical
     - open: 261 slew pins and 1 capacitance pin at the slow corner
     - open: 180 slew pins and 1 capacitance pin at the slow corner, 19 scan outputs without a buffer
   * - sdc, constrained, exceptions, clocks
     - error: the constraint audit was stopped after 89 minutes
     - error: the constraint audit was stopped after 20 minutes
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF FAIL
   * - project's own checks
     - not run: make was stopped with the audit
     - all pass

Run 12
------

Run 12's flow reproduced run 11 exactly: the same placement, tree and
routes, and -35.4 ps of setup in the flow's own extraction after the ECO.
The sign-off read less: 9 of 79,452 endpoints missed setup at the slow
corner, all from one mode register into the arbiter's body register.

.. code-block:: text

   fail setup/func/SS: -0.018654 ns (at least 0), u_tx.fmt256_copy[2]$_DFF_P_/QN
        to u_tx.u_arbiter.new_body_q[287]$_DFF_P_/D; 9 of 79452 endpoints miss, by 0.06544 ns in all
   fail slew/func/SS: 261 pins over; worst _098085_/A 0.7433 ns (at most 0.32)

The timing group's constraint audit, which judges the sdc, constrained,
exceptions and clocks checks, worked through the functional mode's ports
one at a time. It had spent about 57 minutes before that pass, and then
did 34 ports a minute, so the 6,321 ports needed about four hours, past the
3-hour time-out. It was stopped after 89 minutes to make room for run 13,
and the four checks report the stop as an error.

Run 13
------

Run 13 adds the last ECO stage: every cell on a path within 10 ps of
failing, and every driver of a pin over the slew or capacitance limit,
takes its SLVT twin, which differs only in the threshold implant, so the
routes stand. It swapped 830 cells in two rounds:

.. code-block:: text

   VT round 1: 811 cells to SLVT, setup 2.5 ps, hold 6.0 ps, 213 slew and 2 capacitance violations
   VT round 2: 19 cells to SLVT, setup 10.6 ps, hold 6.0 ps, 213 slew and 2 capacitance violations

Setup and hold now pass in both modes at every corner, with 22.1 ps of
setup slack at the slow corner and 6.2 ps of hold slack at the fast one.
SLVT cells are 1.61% of the cells, clock tree included. Slew still fails:
the drivers of the worst nets are already SLVT, and the nets are the
crossing detours of the ECO's reroute.

.. code-block:: text

   fail slew/func/SS: 180 pins over; worst _098085_/A 0.7137 ns (at most 0.32), load_slew21695/A 0.5947 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _100789_/Y 47.85 fF (at most 46.08)
   fail port_buffers: 19 ports meet logic with no buffer or pad between: scan_out[10], scan_out[11], scan_out[12], ...

The port-buffer item failed in runs 8 and 12 too (7 and 19 ports), where
it stood among the electrical items that the command's summary left to
``report.json``, and it was not read then.

The constraint audit was stopped after 20 minutes, since at run 12's rate
it could not end within the 3-hour time-out. Make then ran the project's
own checks, which all pass:

.. code-block:: text

   SCAN SHIFT PASS 33 chains, 1748 cycles
   RESET X PASS 23 outputs known in every cycle
   CLOCK PASS with 0 faults     (insertion 323.3 ps, skew 44.7 ps at the slow corner)
   HOLD 15129 hold cells, 1114.1 um2, 5.57% of 19998.0 um2 of standard cells (limit 10%)
   VT 130004 cells: L 127916, SL 2088; SLVT 1.61% (limit 25%)
   UTILIZATION 63.8% of 38621.6 um2 of core (limit 70%)

Run 13's figures are in ``runs/signoff.csv``, written by the run's
``--record``. ``make views`` then wrote the hand-off views of run 13 (LEF,
Liberty at the slow and fast corners, netlist, SPEF, SDC by mode and the
clock report) without rebuilding any stage.

Run 14: scan ports that keep their buffers
------------------------------------------

The scan outputs lose their buffers in the clock-tree stage, where the
chains are stitched again in clock-leaf order: the reorder joins each
output port straight to the new last flop's net, and the port's own buffer,
left without a load, is removed. Inputs are joined the same way, ahead of
their buffers. Run 14 kept the buffers, rewired to the new chain ends, and
ran the flow again from the clock tree on run 13's placement. The route
came out different enough to undo run 13's closure:

.. code-block:: text

   ECO routed slack: setup -169.3 ps, hold -2.3 ps, 1160 slew and capacitance violations
   worst slack max -146.03        (after the ECO; run 13: -35.41)
   worst slack min -9.80
   VT round 4: 0 cells to SLVT, setup 13.7 ps, hold -12.6 ps, 257 slew and 0 capacitance violations
   worst slack min -12.63         (final, TNS -118.69)

The change is not taken. The flow's routed result moves far on a small
change upstream, and the SLVT swaps made a hold miss worse, since they
also speed up paths with little hold slack. The port-buffer miss stays
open, and no sign-off ran on run 14.

Next steps
----------

* Give the constraint audit its time: the configuration now sets
  patience = 6, and a whole run takes about five hours, so it must start
  early in a session.
* Slew: buffer the detoured crossing nets without a full reroute, or keep
  the crossing out of the north band (see run 9's record).
* Port buffers on the scan ports: keep them through the reorder, as run 14
  did, once the route is stable enough to take the change.
* The SLVT swaps should leave alone cells on paths with little hold slack.
