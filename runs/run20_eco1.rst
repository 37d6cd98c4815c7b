Run 20: ECO 1.1
===============

Run 20 is the sign-off of ECO 1.1, commit ec5f750, on the routed database
of release 1.0 that run 19 built from commit 7160795 (the release's RTL,
flow scripts and constraints are unchanged since):

.. code-block:: text

   make signoff-eco1 THREADS=8              (the ECO rebuilt from an empty build/eco1)
   signoff run signoff/d2d_adapter_eco1.toml -j 8 --record

The first configuration of a new name must write its record, and the
sign-off command refuses ``--record`` together with ``--release``
("CI and releases compare figures with the record; write it in a run of
your own"). Run 20 therefore ran with ``--record`` and without the release
bars, after ``make signoff-eco1`` had stopped at that refusal with its ECO
rebuilt and its own checks run; the target's summary script was then run on
the same step folder. The run with ``--release`` that judges
this record is still to come, and so is a ``make signoff`` of both
configurations from a fresh clone.

The change
----------

The patch takes the CRC error of a 256-byte flit on its first failing
half. A separate half-0 term clears the trust flag, sets the outstanding Nak,
requests the Nak and counts, so the logic of flit B stays as in release 1.0.
Five registers of ``u_rx.u_retry`` change their next state: ``trust``,
``nak_outstanding``, ``rx_nak_req`` and ``rx_crc_errors[1:0]``.

The ECO stage found them by simulating the new synthesis and the routed
netlist side by side, and proved the other 1,113 registers of
``u_rx.u_retry`` unchanged with SAT miters. Each net of the five cones that
the random patterns matched to a net of the database was proved equal before
the cone stopped there (23 matches, none false), so only the new error term
was added, reading the nearest buffered copy of each existing signal.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO 1.1
     - how it arises
   * - cells added
     - 22
     - 16 gates and 5 inverters of the cones, one hold buffer from the routed repair
   * - cells removed
     - 9
     - six gates, an inverter and two buffers that only the old register inputs read
   * - cells resized, moved
     - 0, 0
     - every released cell was locked or held
   * - nets routed again
     - 59
     - 22 new nets, 9 removed with the dead cells, 28 released nets whose pins changed
   * - fill cells that gave way
     - 69
     - 67 for the cone and 2 for the hold buffer; 41 new fill cells close the gaps

The new gates stand at most 0.7 um from their first places, in the fill
runs nearest the weighted mean of their loads and drivers. The route held
30,130 nearby nets as special nets with copied wires, and each came back
unchanged. The router's own extraction then read the same worst slacks as
release 1.0's final database (setup +11.91 ps, hold +3.67 ps), and the paths
through the new cells +147.7 ps of setup (``expected[3]`` to
``rx_nak_req``) and +34.1 ps of hold (``nak_outstanding`` to
``rx_nak_req``).

What failed first
-----------------

* Copying the five cones whole from the new synthesis gave 391 gates,
  placed between registers across the die, and missed setup by 460 ps at
  global placement. Matching nets by random simulation cut the cone to 27
  gates.
* The equivalence check then failed on 26 registers of ``u_rx.u_retry``
  (``expected``, ``last``, ``previous``, ``delivered[1]``,
  ``rx_gap_event``), and some CRC registers were undecided. The first form
  of the patch folded the half-0 error into the term that flit B reads,
  which changes those registers in states that 256-byte mode never reaches;
  random patterns missed them, and the cone reused old nets that differ
  from the new ones only in such states. Against the new synthesis, whose
  CRC trees are built differently, the checker could not decide the CRC
  registers either.
* We kept the first form for one more try with SAT proofs of every match.
  Its 31 changed registers needed 127 gates, 38 random matches proved
  false, and the routed cone missed setup by 22 ps, 19 ps after a repair
  round.
* The final form of the patch touches the five registers alone. The ECO's
  synthesized netlist (``files.synth``) is the release's synthesized netlist
  with the same cones copied in, so that equivalence compares two netlists
  of one structure, and the ``rtl`` check compares the layout with the
  patched RTL.
* The ``frozen`` check could not read the release database (the sign-off
  command's OpenROAD reads database schema 0.129, and the flow writes
  0.139), so its start is the release's final DEF.
* In an early trial, routed freely, the ECO's nets made the router shift
  148 neighbouring nets (nets routed again: 215). With every other net
  dont_touch the final cone still shifted 83, and with only the boxes
  around each pin held as special nets, 22. With each touched net's whole
  box held, it shifted none.

Sign-off
--------

The sign-off command ran from 22:40 to 01:47 with ``-j 8``, 3 hours 7
minutes, most of it the constraint audit of the functional mode at the slow
corner (about 2 hours 55 minutes, single-threaded). Every check that
applies passed:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 21 s
   PASS  size         2 of 2 items passed, 91 s
   PASS  bench        16 of 16 items passed, 181 s
   PASS  crossings    6 of 6 items passed, 520 s
   PASS  equiv        6 of 6 items passed, 542 s
   PASS  frozen       7 of 7 items passed, 843 s
   PASS  mutants      2 of 2 items passed, 949 s
   PASS  gatesim      24 of 24 items passed, 957 s
   PASS  lvs          7 of 7 items passed, 1102 s
   PASS  rtl          7 of 7 items passed, 1347 s
   PASS  slack        42 of 42 items passed, 1644 s
   PASS  power        4 of 4 items passed, 1645 s
   PASS  drc          3 of 3 items passed, 2017 s
   PASS  ir           2 of 2 items passed, 2061 s
   PASS  routing      6 of 6 items passed, 2670 s
   PASS  exceptions   3 of 3 items passed, 10600 s
   PASS  sdc          21 of 21 items passed, 10616 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       15 of 15 items passed, 318 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS d2d_adapter_eco1: 31 passed; not applicable: antenna, levels, record

The lines are a selection; lock, structure, placement, grid, coverage,
design, macros, parasitics, electrical, corners, clocks and constrained
passed too. The report states ``release: false``, as the run wrote the
record. ``frozen`` gave ``cells_added=22 cells_removed=9 cells_resized=0
cells_moved=0 nets_rerouted=59``, and the goals held them to 22, 0 and
59. Power at the workload is 128.6 mW, 39.3 mW of it in the macros, and
the IR drop 2.85% on VDD and 2.68% on VSS (estimates on the macros'
typical view). Port skew is 44.1 ps at the slow corner (at most 50 ps).
The make target's summary then read every step:

.. code-block:: text

   sign-off command   pass  SIGNOFF PASS d2d_adapter_eco1: 31 passed; not applicable: antenna, levels, record
   MAKE SIGNOFF PASS 9 steps

The 15 faults were refused as in run 19, and the new one as well:

.. code-block:: text

   fix_left_out  caught by bench:run/test=crc_replay: BENCH FAIL half 0 fails, Retrain before half 1: CRC_ERRORS rose by 0, expected 1

The worst path of each mode and corner, from ``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt``, is the release's: the ECO's paths lie well inside them.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack ps
     - start point
     - end point
   * - func, SS, setup
     - +26.2
     - ``scan_en`` (input)
     - ``u_rx.u_egress0.u_data_gate.u_icg`` (clock-gating check)
   * - func, SS, hold
     - +15.4
     - ``u_tx.u_ingress0.g_entry[0].data_q[314]``
     - ``u_tx.u_ingress0.g_entry[1].data_q[811]``
   * - func, FF, setup
     - +251.4
     - ``u_rst_link_sync.stage2``
     - ``fdi1_pl_trdy`` (output)
   * - func, FF, hold
     - +5.9
     - ``scan_sb_in`` (input, ``clk_sb``)
     - ``u_sb.rx_data[8]``
   * - scan_shift, SS, setup
     - +1,183.3
     - ``rst_link_n`` (input, 2 ns maximum delay)
     - ``u_rx.u_retry.rx_ack_valid``

Before and after, with the release's figures from run 19:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 19)
     - ECO 1.1 (run 20)
   * - setup slack, func SS
     - +26.2 ps (0.026155 ns)
     - +26.2 ps (0.026237 ns)
   * - hold slack, func FF
     - +5.9 ps
     - +5.9 ps
   * - router's extraction, setup and hold
     - +11.91 ps, +3.67 ps
     - +11.91 ps, +3.67 ps
   * - paths through the new cells, setup and hold
     - (none)
     - +147.7 ps, +34.1 ps (router's extraction)
   * - standard cells in the synthesized netlist
     - 91,959
     - 91,973
   * - standard cells in the final database
     - 130,279
     - 130,292
   * - clock insertion and skew, slow corner
     - 336.0 ps, 60.3 ps
     - 336.0 ps, 60.3 ps
   * - port skew, slow corner
     - 44.1 ps
     - 44.1 ps
   * - power at the workload (estimate)
     - 128.6 mW
     - 128.6 mW

Own checks on the ECO's layout
------------------------------

The own checks ran on the ECO's database, netlist and views
(``make signoff-eco1``):

.. code-block:: text

   SCAN SHIFT PASS 33 chains, 1748 cycles
   RESET X PASS 23 outputs known in every cycle
   CLOCK PASS with 0 faults                  (insertion 336.0 ps, skew 60.3 ps at the slow corner)
   HOLD 14779 hold cells, 1092.2 um2, 5.45% of 20035.4 um2 of standard cells (limit 10%)
   VT 130292 cells: L 126762, SL 3530; SLVT 2.71% (limit 25%)
   UTILIZATION 63.9% of 38621.6 um2 of core: 20193.3 um2 of cells and taps, 4494.3 um2 of macros (limit 70%)
   VIEW CHECK PASS with 0 faults             (worst judged difference 0.78 ps)

The reset check reads the ECO's synthesized netlist, and the scan check the
final netlist, whose chains are those of release 1.0, since no flop was
added.

Views
-----

The LEF written from the ECO equals the committed one byte for byte. Both
timing models differ in the text (the cell area grows from 24,437.4 to
24,438.4 um2, and some table values move by hundredths of a picosecond),
and the ``rebuilt`` check finds 0 entries beyond its tolerance against the
committed release 1.0 models, so the committed views serve both releases.

What was not run
----------------

* A sign-off of ``d2d_adapter_eco1`` with ``--release``, which needs the
  record that run 20 wrote.
* ``make signoff`` of both configurations side by side from a fresh clone.
  The release configuration was not signed off again. Its inputs are those
  of run 19, except ``flow/flow.mk``, where the GDS command moved into a
  variable unchanged, and the sign-off recipe gained the ECO.
* The cone proofs cover ``u_rx.u_retry``. A register elsewhere could change
  only through the module's outputs; simulation found none, and the
  equivalence check passed on every register.
