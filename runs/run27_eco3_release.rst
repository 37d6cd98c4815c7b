Run 27: ECO 1.3 with the release bars
=====================================

Run 27 is the release sign-off of ECO 1.3 (release 1.3) on commit 2ccce69,
judged against the record that run 26 wrote:

.. code-block:: text

   make signoff-eco3 THREADS=8 SIGNOFF_ARGS=--release

Commit 2ccce69 adds to run 26's the bench case of a Nak just before a
Retrain and the partner's refusal of a beat in the third cycle of an exit
(design review, row 34). The working folder also held uncommitted changes to
the README, the documents in ``doc/`` other than the specification, and the
run table and records, which no check reads; they landed in the commit after
the tag.

The target emptied ECO 1.3's folders and rebuilt it on the working folder's
ECO 1.2 and release databases in 6 minutes (08:22 to 08:28, 8 threads).
ECO 1.2 was up to date. The final DEF has the MD5 checksum
``fe2d77c7b300621d19f6ee4fccc70470``, as in run 26, and both timing models
and the LEF equal the committed ones (``rebuilt``).

Sign-off
--------

The sign-off command ran from 08:28 to 10:02 with ``-j 8``, 1 hour 34
minutes, most of it the constraint audit. Every check that applies passed
with the release bars:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 9 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 92 s
   PASS  bench        16 of 16 items passed, 124 s
   PASS  crossings    6 of 6 items passed, 273 s
   PASS  design       14 of 14 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  equiv        6 of 6 items passed, 312 s
   PASS  frozen       7 of 7 items passed, 443 s
   PASS  lvs          7 of 7 items passed, 575 s
   PASS  rtl          7 of 7 items passed, 743 s
   PASS  gatesim      24 of 24 items passed, 798 s
   PASS  electrical   13 of 13 items passed, 813 s
   PASS  slack        42 of 42 items passed, 816 s
   PASS  power        4 of 4 items passed, 909 s
   PASS  mutants      2 of 2 items passed, 1165 s
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  ir           2 of 2 items passed, 1240 s
   PASS  routing      6 of 6 items passed, 1568 s
   PASS  exceptions   3 of 3 items passed, 5408 s
   PASS  clocks       16 of 16 items passed, 5408 s
   PASS  constrained  19 of 19 items passed, 5408 s
   PASS  sdc          21 of 21 items passed, 5412 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       20 of 20 items passed, 250 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS d2d_adapter_eco3: 32 passed; not applicable: antenna, levels

The lines are a selection; placement, grid, macros, parasitics and corners
passed too. The report states ``release: true`` and nothing not run. The
mutation check caught 30 of 30 mutants and 20 of 20 in control logic,
with no survivor. The record check found run 26's figures again, equal to
the digits written.

.. code-block:: text

   setup/func/SS       0.026143 ns, scan_en to u_rx.u_egress0.u_data_gate.u_icg/SE
   hold/func/FF        0.005931 ns, scan_sb_in to u_sb.rx_data[8]$_DFF_P_/SI
   slew/func/SS        0 pins over; worst _098085_/A 0.2947 ns (at most 0.32)
   port_skew/func/SS/clk_link   0.044119 ns (at most 0.05), 0 of 25904 port registers over
   drop/VDD            2.8501 % (at most 3), 20 mV at hold40686 (346.599, 4.05)
   old_stream_sent     caught by bench:run/test=retrain: BENCH FAIL RDI beat from the DUT in cycle 3 of RDI state 2 (at 322000 ps)

Setup fell from ECO 1.2's +29.1 ps to +26.1 ps on a path from ``scan_en``
to a clock gate's test enable in the receive output registers, which ECO
1.3 does not touch; the router moved 20 nearby wires, and which of them
moved this path was not traced. Power is 128.6 mW and IR drop 2.85% on
VDD, both estimates.

Own checks
----------

.. code-block:: text

   sign-off command   pass  SIGNOFF PASS d2d_adapter_eco3: 32 passed; not applicable: antenna, levels
   scan_shift         pass  SCAN 26046 scan flops, 32 clk_link chains of 809 to 811 flops, clk_sb chain of 143; SCAN SHIFT PASS 33 chains, 1750 cycles
   reset_x            pass  RESET X PASS 23 outputs known in every cycle
   clock_check        pass  CLOCK PASS with 0 faults   (insertion 336.0 ps, skew 60.3 ps slow; 213.6 ps, 37.2 ps fast)
   hold_share         pass  HOLD 14779 hold cells, 1092.2 um2, 5.45% of 20038.7 um2 of standard cells (limit 10%); HOLD PASS
   slvt_share         pass  VT 130323 cells: L 126793, SL 3530; SLVT 2.71% (limit 25%); VT PASS
   utilization_check  pass  UTILIZATION 63.9% of 38621.6 um2 of core: 20196.7 um2 of cells and taps, 4494.3 um2 of macros (limit 70%); UTILIZATION PASS
   view_check         pass  VIEW CHECK PASS with 0 faults   (worst 0.78 ps, fdi1_pl_trdy late output, slow)
   MAKE SIGNOFF PASS 9 steps

CI (``.ci/run``) passed on a fresh clone of 2ccce69 with an empty home
folder, in about 15 minutes, while the constraint audit ran.

Not run
-------

* ``make signoff`` in one piece from a fresh clone. The ECO 1.2 and release
  databases under this run are the working folder's, whose final DEFs are
  byte for byte those that runs 25 and 19 signed off.
