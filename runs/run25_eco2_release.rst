Run 25: ECO 1.2 with the release bars
=====================================

Run 25 is the release sign-off of ECO 1.2 (release 1.2) on commit 927deba,
judged against the record that run 24 wrote:

.. code-block:: text

   make signoff-eco2 THREADS=8 SIGNOFF_ARGS=--release

It ran in the working folder on the release build of runs 23 and 24. The
target empties the ECO's folders first. After run 24 the dates of the
release build had been set by ``make -t`` (see run 24), and make took the
release's placement as out of date, so the target also ran the release
flow again from placement to the final database (01:34 to 01:48, 8
threads) before the ECO (01:48 to 01:58). Both came out byte for byte as
before:

* the release's final DEF has the MD5 checksum
  ``3879bcb298968e405b2c9f7f3ae701c0``, as in runs 17 to 24;
* the ECO's final DEF has ``6e306b722beaf13d0323be442024226a``, as in both
  starts of run 24;
* both timing models equal the committed ones byte for byte (``cmp``), and
  the LEF is release 1.0's.

Commit 97ff3ca landed while the target built, before the sign-off command
started, and changes only
``README.md``, ``doc/integration.rst``, ``doc/plan.rst`` and the run table
and records in ``runs/`` (not ``runs/signoff.csv``).

Sign-off
--------

The sign-off command ran from 01:58 to 03:45 with ``-j 8``, 1 hour 47
minutes, most of it the constraint audit. Every check that applies passed
with the release bars:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 10 s
   PASS  size         2 of 2 items passed, 51 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  bench        16 of 16 items passed, 135 s
   PASS  design       14 of 14 items passed, 270 s
   PASS  crossings    6 of 6 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  frozen       7 of 7 items passed, 535 s
   PASS  lvs          7 of 7 items passed, 753 s
   PASS  gatesim      24 of 24 items passed, 770 s
   PASS  rtl          7 of 7 items passed, 808 s
   PASS  electrical   13 of 13 items passed, 878 s
   PASS  slack        42 of 42 items passed, 883 s
   PASS  mutants      2 of 2 items passed, 1073 s
   PASS  power        4 of 4 items passed, 1212 s
   PASS  drc          3 of 3 items passed, 1227 s
   PASS  ir           2 of 2 items passed, 1461 s
   PASS  routing      6 of 6 items passed, 1749 s
   PASS  exceptions   3 of 3 items passed, 5827 s
   PASS  clocks       16 of 16 items passed, 5828 s
   PASS  constrained  19 of 19 items passed, 5829 s
   PASS  sdc          21 of 21 items passed, 5833 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       19 of 19 items passed, 332 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS d2d_adapter_eco2: 32 passed; not applicable: antenna, levels

The lines are a selection; placement, grid, coverage, macros, parasitics
and corners passed too. The report states ``release: true`` and nothing not
run. The record check found run 24's figures again, equal to the digits
written: setup +29.1 ps (slow corner, functional mode), hold +5.9 ps (fast
corner), 91,990 synthesized cells, 20,038.7 um2 of standard cells, power
128.6 mW (an estimate). Port skew is 44.5 ps at the slow corner (at most 50
ps) and IR drop 2.85% on VDD (an estimate). The goals held ``cells_added``
to 106, ``cells_moved`` to 0 and ``nets_rerouted`` to 372, and the 19
faults were each refused, the five of the ECOs by the same bench lines as in
run 24.

Own checks
----------

.. code-block:: text

   sign-off command   pass  SIGNOFF PASS d2d_adapter_eco2: 32 passed; not applicable: antenna, levels
   scan_shift         pass  SCAN SHIFT PASS 33 chains, 1750 cycles
   reset_x            pass  RESET X PASS 23 outputs known in every cycle
   clock_check        pass  CLOCK PASS with 0 faults
   hold_share         pass  HOLD 14779 hold cells, 1092.2 um2, 5.45% of 20038.7 um2 of standard cells (limit 10%)
   slvt_share         pass  VT 130322 cells: L 126792, SL 3530; SLVT 2.71% (limit 25%)
   utilization_check  pass  UTILIZATION 63.9% of 38621.6 um2 of core (limit 70%)
   view_check         pass  VIEW CHECK PASS with 0 faults
   MAKE SIGNOFF PASS 9 steps

Continuous integration
----------------------

``.ci/run`` in a fresh clone of commit 97ff3ca, with an empty home folder,
passed in 18 minutes (02:36 to 02:54), beside this run's constraint audit.

Release
-------

The tag ``v1.2`` marks commit 97ff3ca, the tree that the sign-off command
read. It differs from 927deba, where the target's build started, only in
``README.md``, ``doc/integration.rst``, ``doc/plan.rst`` and the run table
and records in ``runs/``. This record and the README's release text landed
in the commit after the tag, which changes only those files.

What was not run
----------------

* ``make signoff`` of both configurations in one piece from a fresh clone.
  The release database is the working folder's; run 25 rebuilt it from
  placement and it came out byte for byte as in runs 17 to 24, whose run 19
  signed it off with the release bars from a fresh clone of 7160795.
