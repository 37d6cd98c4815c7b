Run 19: release 1.0
===================

Run 19 is the release run of commit 7160795, tagged ``v1.0``:

.. code-block:: text

   git clone <repository> && git checkout 7160795     (a fresh clone)
   build -> an empty folder outside the clone
   make signoff THREADS=8 SIGNOFF_ARGS=--release
   make views THREADS=8

It ran without ``--record``, so the sign-off command judged ``record``
against ``runs/signoff.csv``, which holds run 18's figures. A first start of
run 19, from commit 92bb5a9, was stopped by a restart of the machine during
the constraint audit, and its build folder was lost; nothing of it is used
here. Commit 7160795 differs from 92bb5a9 only in ``tools/README.rst``,
``doc/design_review.rst`` and three earlier run records.

What was built
--------------

The flow took 46 minutes from RTL to the routed GDS and the views
(10:41 to 11:27 on 8 threads). The final DEF has the MD5 checksum
``3879bcb298968e405b2c9f7f3ae701c0``, the same as runs 17 and 18, so the
layout is theirs byte for byte. The LEF and both Liberty models that
``make signoff`` wrote equal the committed ones in ``views/`` (the
sign-off command's ``rebuilt`` check, and ``cmp``). ``make views``
afterwards found every view up to date and ended with exit 0.

Sign-off
--------

The sign-off command took 3 hours 40 minutes with ``-j 8``. The constraint
audit of the functional mode at the slow corner took most of it (12:06 to
about 14:55, single-threaded); run 18's took about 110 minutes. Every
check that applies passed with the release bars:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 38 s
   PASS  size         2 of 2 items passed, 88 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 131 s
   PASS  bench        16 of 16 items passed, 223 s
   PASS  crossings    6 of 6 items passed, 512 s
   PASS  equiv        6 of 6 items passed, 524 s
   PASS  lvs          7 of 7 items passed, 1228 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  gatesim      24 of 24 items passed, 1805 s
   PASS  power        4 of 4 items passed, 1959 s
   PASS  ir           2 of 2 items passed, 2323 s
   PASS  electrical   13 of 13 items passed, 2344 s
   PASS  slack        42 of 42 items passed, 2352 s
           note: paths that touch fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  mutants      2 of 2 items passed, 2590 s
   PASS  drc          3 of 3 items passed, 2600 s
           note: the deck ran on 84 of the die's 420 windows; --seed draws others
           note: 67718 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 3024 s
   PASS  exceptions   3 of 3 items passed, 12497 s
   PASS  clocks       16 of 16 items passed, 12500 s
   PASS  constrained  19 of 19 items passed, 12501 s
   PASS  sdc          21 of 21 items passed, 12525 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       14 of 14 items passed, 516 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS d2d_adapter: 31 passed; not applicable: frozen, antenna, levels

The lines above are a selection; the full list also passes structure,
coverage, placement, grid, macros, rtl, parasitics and corners. The report
states ``release: true`` and nothing not run. The goals were the bench's
beats per cycle (1 and 1, at least 1), its latencies (8 and 7 cycles, at
most 8) and the die area (40,613 um2, at most 40,614). The record check
found all 20 figures equal to run 18's, among them ``setup_slack_ns``
0.026155, ``hold_slack_ns`` 0.005938, ``power_mw`` 128.59 (an estimate)
and ``synth_cells`` 91,959.

Faults
------

The sign-off command planted each of the 14 faults in a copy of the project
and saw the item that it damages fail:

.. code-block:: text

   floorplan_broken             the command exited with 2 and printed 'FLOORPLAN FAIL'
   reset_lost                   the command exited with 2 and printed 'RESET X FAIL unknown outputs'
   slvt_cells_over_share        the command exited with 2 and printed 'VT FAIL the SLVT cells exceed their share'
   utilization_over_limit       the command exited with 2 and printed 'UTILIZATION FAIL the placed cells exceed the limit'
   hold_cells_over_share        the command exited with 2 and printed 'HOLD FAIL the hold cells exceed their share'
   late_macro_clock             the command exited with 2 and printed 'CLOCK FAIL clk_link insertion'
   scan_enable_lost             the command exited with 2 and printed 'SCAN SHIFT FAIL'
   view_arc_raised              the command exited with 2 and printed 'VIEW CHECK FAIL with 4 faults'
   replay_slot_by_sequence      caught by bench:run/test=window_wrap: BENCH FAIL replayed flit 201 differs from its first transmission
   retrain_empties_replay       caught by bench:run/test=retrain: BENCH FAIL first payload flit after Retrain has kind 0 and number 1, expected explicit 175
   sequence_wraps_through_zero  caught by bench:run/test=window_wrap: BENCH FAIL replayed flit 1 differs from its first transmission
   ready_in_reset               caught by bench:run/test=link_reset: BENCH FAIL ready output of the link domain still 1 just after rst_link_n asserted
   tx_figure_counts_nop         caught by bench:run/test=crc_replay: BENCH FAIL transmit figure counted 63694 dwords in its window, but the stacks had 25840 taken on FDI (68-byte flits)
   half_flit_grant              caught by bench:run/test=stacks: %Error: tx_ingress.sv:165: Assertion failed in d2d_tb.dut.u_tx.u_ingress0

The copies lacked 43 built files of over 1 MB, as the command notes; each
fault that reads one of them names it under ``needs``.

Worst paths
-----------

From the sign-off command's reports (``timing/MODE/CORNER/setup.rpt`` and
``hold.rpt``), the worst path of each mode and corner:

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
     - +251.0
     - ``u_rst_link_sync.stage2``
     - ``fdi1_pl_trdy`` (output)
   * - func, FF, hold
     - +5.9
     - ``scan_sb_in`` (input, ``clk_sb``)
     - ``u_sb.rx_data[8]``
   * - scan_shift, SS, setup
     - +1,203.3
     - ``rst_link_n`` (input, 2 ns maximum delay)
     - ``u_rx.u_retry.rx_ack_valid``
   * - scan_shift, SS, hold
     - +15.4
     - ``u_tx.u_ingress0.g_entry[0].data_q[314]``
     - ``u_tx.u_ingress0.g_entry[1].data_q[811]``
   * - scan_shift, FF, setup
     - +1,502.1
     - ``rst_link_n`` (input, 2 ns maximum delay)
     - ``u_rx.u_retry.rx_ack_valid``
   * - scan_shift, FF, hold
     - +5.9
     - ``scan_sb_in`` (input, ``clk_sb``)
     - ``u_sb.rx_data[8]``

Own checks
----------

.. code-block:: text

   scan_shift         SCAN 26044 scan flops, 32 clk_link chains of 809 to 810 flops, clk_sb chain of 143; SCAN SHIFT PASS 33 chains, 1748 cycles
   reset_x            RESET X PASS 23 outputs known in every cycle
   clock_check        CLOCK PASS with 0 faults
   hold_share         HOLD 14778 hold cells, 1092.2 um2, 5.45% of 20034.4 um2 of standard cells (limit 10%); HOLD PASS
   slvt_share         VT 130279 cells: L 126749, SL 3530; SLVT 2.71% (limit 25%); VT PASS
   utilization_check  UTILIZATION 63.9% of 38621.6 um2 of core: 20192.4 um2 of cells and taps, 4494.3 um2 of macros (limit 70%); UTILIZATION PASS
   view_check         VIEW CHECK PASS with 0 faults
   MAKE SIGNOFF PASS 9 steps

The clock report by sink group, read with the slow and fast SPEF of the
views (sign-off's parasitics), gives for ``clk_link``:

.. code-block:: text

   clk_link, slow corner (ps)
   group             sinks early min   mid min  mid mean   mid max  late max  mid skew
   flops             19691     254.1     275.7     291.3     336.0     359.5      60.3
   port registers     6228     256.0     276.0     293.0     302.7     327.7      26.7
   macros               32     269.3     291.5     300.8     309.3     333.1      17.8
   insertion 336.0, skew 60.3, latest late arrival 359.5

   clk_link, fast corner (ps)
   flops             19691     164.0     176.4     189.3     213.5     228.0      37.1
   port registers     6228     169.5     181.9     191.1     202.3     217.5      20.4
   macros               32     175.3     188.6     194.9     201.3     215.7      12.7
   insertion 213.5, skew 37.1, latest late arrival 228.0

The view check judged 64 arcs at the worst RDI, FDI and sideband pins of
each corner; the largest difference was +0.78 ps (``fdi1_pl_trdy``, slow
corner, late output). Its survey of every port found two figures beyond
the tolerance, the hold arcs of ``fdi0_lp_cfg_rdy`` at the fast corner,
2.6 ps pessimistic (5.1 ps at the slow corner), which stand as a weakness
in the integration notes, section Errata.

Margins against run 18
----------------------

* Port skew: 44.1 ps against 50, 5.9 ps to spare, as in run 18.
* Hold: +5.9 ps at the fast corner, as in run 18.
* Clock insertion: 336.0 ps against 350, 14.0 ps to spare, where run 18
  had 343.2 ps and 6.8 ps. The layout is the same (same DEF checksum); the
  clock report now reads the views' SPEF, which is sign-off's extraction,
  where run 18's read the router's own, with about 15% more capacitance.
  The skew over all sinks went from 66.7 to 60.3 ps for the same reason.

Continuous integration
----------------------

``.ci/run`` in another fresh clone of commit 7160795, with an empty home
folder, passed in 18 minutes (``make check``: lock, design, bench,
coverage and mutants, the reference model's tests, synthesis to global
placement with the floorplan check and its damaged inputs, equivalence of
the placed netlist, and the early checks on the placed layout).

What stays open
---------------

Nothing is on the pending list. The weaknesses are those of the
implementation plan, section Known weaknesses, and the integration notes,
section Errata: port skew and hold with 5.9 ps to spare, the detours that
the split stage mends, the macros' typical-only view (power, IR drop and
macro paths are estimates), the model hold arc at ``fdi0_lp_cfg_rdy``, DRC
on 84 of 420 windows, and LVS without device extraction.
