Run 21: ECO 1.1 with the release bars
=====================================

Run 21 is the release sign-off of ECO 1.1 on commit 4373776, judged against
the record that run 20 wrote. The release database under it was built by
``make`` from an empty build folder in the same fresh clone:

.. code-block:: text

   git clone <repository> && git checkout 4373776     (a fresh clone)
   build -> an empty folder outside the clone
   make signoff THREADS=8 SIGNOFF_ARGS=--release       (first start; built release 1.0, then stopped, see below)
   make signoff-eco1 THREADS=8 SIGNOFF_ARGS=--release  (ECO 1.1 rebuilt on that database and signed off)

First start
-----------

``make signoff`` of commit 4373776 built release 1.0 from the sources in 27
minutes (02:28 to 02:55 on 8 threads) and ECO 1.1 on it in 10 more, then
started both sign-offs side by side with ``-j 8`` each at 03:05. At 03:19
the kernel ran out of memory and stopped the ECO's sign-off (its main
process held 10.8 GB); the release configuration's sign-off went on. The
clone also lay in a folder where the sign-off command found no locked
limits, so ``lock`` was not applicable in both. The run was stopped at
03:44, and the clone, with its build folder, was moved to where the sign-off
command finds the locked limits, so that ``lock`` compares. Nothing of the
first start's sign-off is used here.

The builds are those of runs 19 and 20, byte for byte:

* the release's final DEF has the MD5 checksum
  ``3879bcb298968e405b2c9f7f3ae701c0``, as in runs 17 to 19;
* the ECO's final DEF has ``3c3bee43c26cbb7976dabbb9ae1de6ee`` in the
  first start and in the rebuild below, as in run 20;
* the ECO's GDS equals run 20's in every record but the dates that open the
  library and each structure: with those 183 dates left out, both files'
  27,958,943 records give one SHA-256 digest;
* the ECO's LEF equals the committed one byte for byte, and both timing
  models equal run 20's byte for byte (``cmp``).

Memory
------

One sign-off of this design with ``-j 8`` took up to 30.7 GB of the
machine's 47 GB (used memory sampled every 20 s, 04:08, 12 minutes in).
Its main process held 12.8 to 14.2 GB from then on, and the constraint
audits, which run on alone for more than two hours, 6.5 GB between them.
Two sign-offs side by side therefore do not fit, with fewer cores either:
their main processes and audits alone take 39 to 41 GB. ``make signoff``
now signs off the two configurations one after the other (commit
902cbe1), which takes about seven hours with the flow;
``signoff-release`` and ``signoff-eco1`` are its two parts.

Sign-off
--------

``make signoff-eco1`` rebuilt the ECO on the release database in 11
minutes (03:45 to 03:56) and ran the sign-off command from 03:56 to 07:20
with ``-j 8``, 3 hours 24 minutes, most of it the constraint audit of the
functional mode at the slow corner (04:27 to 07:14, single-threaded; run
20's took 2 hours 30 minutes for the same 21.3 MB table). Every check that
applies passed with the release bars:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 25 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  bench        16 of 16 items passed, 158 s
   PASS  crossings    6 of 6 items passed, 488 s
   PASS  equiv        6 of 6 items passed, 507 s
   PASS  frozen       7 of 7 items passed, 721 s
   PASS  lvs          7 of 7 items passed, 1007 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      24 of 24 items passed, 1407 s
   PASS  rtl          7 of 7 items passed, 1722 s
   PASS  slack        42 of 42 items passed, 1779 s
   PASS  power        4 of 4 items passed, 2029 s
   PASS  mutants      2 of 2 items passed, 2205 s
   PASS  drc          3 of 3 items passed, 2274 s
   PASS  ir           2 of 2 items passed, 2544 s
   PASS  routing      6 of 6 items passed, 3017 s
   PASS  exceptions   3 of 3 items passed, 11716 s
   PASS  sdc          21 of 21 items passed, 11735 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       15 of 15 items passed, 426 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS d2d_adapter_eco1: 32 passed; not applicable: antenna, levels

The lines are a selection; structure, placement, grid, coverage, design,
macros, parasitics, electrical, corners, clocks and constrained passed too.
The report states ``release: true`` and nothing not run. The record check
found the 20 figures of run 20 again, among them ``setup_slack_ns``
0.026237, ``hold_slack_ns`` 0.005938, ``power_mw`` 128.59 (an estimate),
``synth_cells`` 91,973 and ``cell_area_um2`` 20,035. ``frozen`` found 0
changes to ports, pins, pin order, outline, placement and clock tree beyond
the 9 listed removals, and every listed name matched a change; the goals
held ``cells_added`` to 22 (at most 22), ``cells_moved`` to 0 and
``nets_rerouted`` to 59 (at most 59). Port skew is 44.1 ps at the slow
corner (at most 50 ps), IR drop 2.85% on VDD and 2.68% on VSS (estimates).
The new fault was refused as in run 20:

.. code-block:: text

   fix_left_out  caught by bench:run/test=crc_replay: BENCH FAIL half 0 fails, Retrain before half 1: CRC_ERRORS rose by 0, expected 1

Own checks
----------

The target then ran every own check on the ECO's database, netlist and
views, and its summary read every step:

.. code-block:: text

   sign-off command   pass  SIGNOFF PASS d2d_adapter_eco1: 32 passed; not applicable: antenna, levels
   scan_shift         pass  SCAN SHIFT PASS 33 chains, 1748 cycles
   reset_x            pass  RESET X PASS 23 outputs known in every cycle
   clock_check        pass  CLOCK PASS with 0 faults   (insertion 336.0 ps, skew 60.3 ps at the slow corner)
   hold_share         pass  HOLD 14779 hold cells, 1092.2 um2, 5.45% of 20035.4 um2 of standard cells (limit 10%)
   slvt_share         pass  VT 130292 cells: L 126762, SL 3530; SLVT 2.71% (limit 25%)
   utilization_check  pass  UTILIZATION 63.9% of 38621.6 um2 of core (limit 70%)
   view_check         pass  VIEW CHECK PASS with 0 faults
   MAKE SIGNOFF PASS 9 steps

Continuous integration
----------------------

``.ci/run`` in another fresh clone of commit ba42af7 (this record's commit,
with the new sign-off recipe), with an empty home folder, passed in 21
minutes (07:22 to 07:43).

What was not run
----------------

* ``make signoff`` of both configurations in one piece from a fresh clone.
  The release configuration's sign-off with the release bars is run 19's,
  on commit 7160795 and the same layout (same DEF checksum). Since that
  commit its inputs changed in ``flow/flow.mk`` (the GDS command moved into
  a variable unchanged, and the sign-off recipe), ``Makefile`` (the ECO's
  targets), the reference model and the interface rules (the ECO's rule).
  ``make signoff-release SIGNOFF_ARGS=--release`` on the current commit, from
  a fresh clone, would sign it off again there.
* The worst paths and the cone's figures were not read again; the layout is
  run 20's (same DEF checksum), and its record gives them.
