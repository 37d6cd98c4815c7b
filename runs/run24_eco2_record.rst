Run 24: ECO 1.2, the whole sign-off with --record
=================================================

Run 24 is the first whole sign-off of ECO 1.2 (release 1.2), on commit
5d21869, with ``--record``: it writes this configuration's main figures to
``runs/signoff.csv``, against which a later run with the release bars is
judged. The release database under it is the working folder's build of
release 1.0, whose final DEF has the MD5 checksum
``3879bcb298968e405b2c9f7f3ae701c0``, as in runs 17 to 23.

.. code-block:: text

   make signoff-eco2 THREADS=8 SIGNOFF_ARGS=--record

The change since run 23
-----------------------

Run 23 failed ``electrical`` on one pin: the second-gap signal left its
register by the sequence check through a BUFx16f that the stage's first
repair had placed at the source, and crossed 240 um to ``eco2_cell_55/A``
at the registers block with 501 ps of slew (limit 320 ps). The flow's own
extraction saw the same pin (500 ps), but the routed repair judged only
slack. It now also finds every load of a net that a new cell drives whose
routed slew breaks the limit, and puts repeaters evenly on the line from
the driver to that load: n pieces, with n the smallest whole number for
which the slew divided by n squared keeps the repair's 30% slew margin
(commit c825499). Released nets keep their buffering. Here that is one
BUFx6f halfway, at (127.5, 31.0) um before legalization:

.. code-block:: text

   ECO routed slack before repair: setup 11.9 ps, hold 3.7 ps, 1 slew and capacitance violations
   ECO 1 loads of new nets over the 320 ps slew limit
   ECO 1 repeaters on 1 loads over the slew limit
   ECO 2 cells added or resized by repair
   ECO 7 fill cells give way to 2 gates, which stand at most 0.9 um from their first places
   ECO 4 nets to route again
   [INFO DRT-9903] check_drc: 0 violations.
   worst slack max 11.88 / worst slack min 3.67     (flow's extraction, final database)

The flow's extraction of the final database then lists no slew,
capacitance or fanout violation. ``frozen`` and ``goals`` on that build
counted 106 cells added, 63 removed, none moved and 372 nets routed again
(run 23's build 10: 105 and 402; why 30 fewer nets count as routed again
was not traced), and the configuration's goals were set to these. The slow
timing model moved by up to 0.5 ps and the fast one gained one lookup-table
template, and both were committed as that build wrote them (c825499,
5d21869).

First start
-----------

The first start, on commit c825499 at 22:37, rebuilt the ECO and passed
every check up to ``macros`` except ``rebuilt``: the committed fast model
was not the build's, because it had been copied while the stage was still
writing it. The run was stopped at 23:02 (nothing of it is used here), the
fast model that it had built was committed (5d21869), and the run started
again at 23:03. Both starts built the same final DEF (MD5
``6e306b722beaf13d0323be442024226a``).

Files rewritten during the run
------------------------------

From 23:35 to 00:05, while the sign-off command ran the constraint audit,
``make eco-picture THREADS=4`` was run in the same build folder to draw
``doc/eco2_layout.png``. Because the synthesis stamp holds the thread
count, that command synthesized release 1.0 again and, through the
dependencies on the netlist's date, ran the release flow from the floorplan
to its final database (23:36 to 23:57) and the ECO stage from the cone to
its final DEF (00:02 to 00:05) again, all with 4 threads, beside the
sign-off. No file changed in content where it was compared: the release's
final DEF has the MD5 checksum ``3879bcb298968e405b2c9f7f3ae701c0`` and the
ECO's ``6e306b722beaf13d0323be442024226a``, as before; the release's
synthesized netlist gives the floorplan stage the same input digest; and
the ECO's final netlist equals the copy in its views, which was not
rewritten. The ECO's GDS, parasitics, views and synthesized netlist and the
release's final DEF in ``build/flow/final`` were not rewritten. The
sign-off command had made its own database from the ECO's DEF at 23:14,
and its timing checks and the constraint audit read that and its own
parasitics; every check that reads the project's layout files had finished
before 00:02 (``routing``, the last, at 23:43). Afterwards the synthesis stamp was
written again for 8 threads and the targets' dates brought in order with
``make -t``, so that the own checks that the target runs next rebuilt
nothing.

Sign-off
--------

``make signoff-eco2`` rebuilt the ECO on the release database in 11
minutes (23:03 to 23:14, 8 threads) and ran the sign-off command from 23:14
to 01:31 with ``-j 8``, 2 hours 17 minutes, most of it the constraint audit
(23:35 to 01:23). Every check that applies passed; ``record`` wrote the
figures and compared none, as the first run of a configuration does:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 15 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  bench        16 of 16 items passed, 127 s
   PASS  design       14 of 14 items passed, 279 s
   PASS  coverage     3 of 3 items passed, 300 s
   PASS  crossings    6 of 6 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 430 s
   PASS  frozen       7 of 7 items passed, 468 s
           note: placement: frozen.except allows 63 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  lvs          7 of 7 items passed, 630 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      24 of 24 items passed, 821 s
   PASS  rtl          7 of 7 items passed, 973 s
   PASS  electrical   13 of 13 items passed, 990 s
   PASS  slack        42 of 42 items passed, 994 s
   PASS  power        4 of 4 items passed, 1206 s
   PASS  mutants      2 of 2 items passed, 1228 s
   PASS  drc          3 of 3 items passed, 1237 s
           note: the deck ran on 84 of the die's 420 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1495 s
   PASS  routing      6 of 6 items passed, 1710 s
   PASS  exceptions   3 of 3 items passed, 6522 s
   PASS  clocks       16 of 16 items passed, 6524 s
   PASS  constrained  19 of 19 items passed, 6525 s
   PASS  sdc          21 of 21 items passed, 6532 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       19 of 19 items passed, 397 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS d2d_adapter_eco2: 31 passed; not applicable: antenna, levels, record

The lines are a selection; placement, grid, macros, parasitics and corners
passed too, and the report states ``release: false`` and nothing not run.
Setup is +29.1 ps at the slow corner in the functional mode (run 23's build
10: +25.9 ps; what moved it was not traced), hold +5.9 ps at the fast
corner, port skew 44.5 ps at the slow corner (at most 50 ps), IR drop 2.85%
(19.95 mV, an estimate), power 128.6 mW (an estimate, 39.3 mW of it in the
macros), 91,990 synthesized cells and 20,038.7 um2 of standard cells. The
goals held ``cells_added`` to 106, ``cells_moved`` to 0 and
``nets_rerouted`` to 372. The five faults of ECO 1.2 were refused, each by
the bench run that the configuration names:

.. code-block:: text

   fix_left_out                 crc_replay: BENCH FAIL half 0 fails, Retrain before half 1: CRC_ERRORS rose by 0, expected 1
   replay_passed_by_new_flits   retry_cex: BENCH FAIL flit 17 sent again from stack 1 with another body, first sent from stack 0: a new flit took its number
   sideband_reset_silent        sb_reset: BENCH FAIL rst_sb_n of 6 clk_sb cycles after the partner's parameters, the DUT's held: no link-up within 4000 cycles, STATUS 00 (nego_fail 0)
   half_flit_torn_at_link_down  negotiation: BENCH FAIL fdi1 half 1 did not follow half 0
   gaps_counted_once            crc_replay: BENCH FAIL explicit headers only: PROTO_ERRORS rose by 54 for 93 flits numbered past a lost one

Own checks
----------

The target then ran every own check on the ECO's database, netlist and
views, and its summary read every step:

.. code-block:: text

   sign-off command   pass  SIGNOFF PASS d2d_adapter_eco2: 31 passed; not applicable: antenna, levels, record
   scan_shift         pass  SCAN 26046 scan flops, 32 clk_link chains of 809 to 811 flops, clk_sb chain of 143; SCAN SHIFT PASS 33 chains, 1750 cycles
   reset_x            pass  RESET X PASS 23 outputs known in every cycle
   clock_check        pass  CLOCK PASS with 0 faults   (insertion 336.4 ps, skew 60.5 ps slow; 213.6 ps, 36.9 ps fast)
   hold_share         pass  HOLD 14779 hold cells, 1092.2 um2, 5.45% of 20038.7 um2 of standard cells (limit 10%)
   slvt_share         pass  VT 130322 cells: L 126792, SL 3530; SLVT 2.71% (limit 25%)
   utilization_check  pass  UTILIZATION 63.9% of 38621.6 um2 of core (limit 70%)
   view_check         pass  VIEW CHECK PASS with 0 faults
   MAKE SIGNOFF PASS 9 steps

Picture
-------

``doc/eco2_layout.png`` is ``make eco-picture`` on this run's final DEF:
the macros, the 106 added cells and the wires of the 197 nets that the
stage routed again, alone. The long wire along the south of the die is the
second-gap signal to the registers block at the west end, with the repeater
halfway.

Not run
-------

* The sign-off with the release bars (``--release``), which judges this
  record; run 25 is that run.
* ``make signoff`` of both configurations in one piece from a fresh clone;
  the release database is the working folder's, byte for byte runs 17 to
  23's.
* CI on these commits.
