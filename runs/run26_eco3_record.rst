Run 26: ECO 1.3, the whole sign-off with --record
=================================================

Run 26 is the first whole sign-off of ECO 1.3 (release 1.3), on commit
6e181ef, with ``--record``: it writes this configuration's main figures to
``runs/signoff.csv``, against which the run with the release bars is judged.

.. code-block:: text

   make signoff-eco3 THREADS=8 SIGNOFF_ARGS=--record

The fault
---------

After an exit of the RDI state from Active of two cycles, the adapter sent
one beat of the stream that it had begun before the exit. ``link_active``
lags ``rdi_pl_state_sts`` by two registers, so the beat launched in the
cycle before it dropped still went out, in the second cycle after the exit,
and the PHY carried it because the state was Active again. A partner that
frames from the first beat carried after an exit took it as the start of a
stream. The same beat leaks when the exit comes a few cycles after a
return, from the stream begun at the return. Exits of three cycles or more
were clean, because every stage of the transmit pipeline loads its valid
with ``link_active``.

The testbench's partner had hidden it: after an exit it skipped the
adapter's beats up to the first idle cycle. It now frames from the first
beat carried in an Active cycle, and the retrain run gained exits of
Retrain, Reset and LinkError of 2, 3 and 5 cycles under saturated traffic
and a second exit 2 to 10 cycles after a return, in both formats with retry
on and off. On the release 1.2 RTL:

.. code-block:: text

   BENCH FAIL CRC error on a flit from the DUT (at 964000 ps)
   68-byte, retry on:   sequence gap from the DUT: got 213, expected 209
   68-byte, retry off:  CRC error on a flit from the DUT
   256-byte, retry on:  gap inside a 256-byte flit from the DUT
   256-byte, retry off: gap inside a 256-byte flit from the DUT

The first line is the whole run, which stops at the last Retrain of the
existing case, now two cycles long. The others are the new case alone, each
in its first round, a two-cycle Retrain. The one-cycle exits of four
existing cases became two cycles, the shortest that the specification now
allows.

The mend and its layout
-----------------------

``rdi_lp_valid`` is now also gated with the RDI state registered at the
pin, which ``link_ctrl`` already holds (``eco/rtl3.patch``). A first form
also held a flag up to the pipeline's first empty cycle. The testbench and
a reading of the RTL showed that the flag changed no output, and it was
left out before this run.

The first build put ECO 1.3 on release 1.0's database together with ECO
1.1 and ECO 1.2, as ECO 1.2 had been made. The new synthesis gave ECO 1.2's
``proto_error_count`` a ripple of 16 OR gates instead of the cone that
release 1.2 carries, and the flow's extraction read:

.. code-block:: text

   ECO placed slack before repair: setup -185.8 ps, hold 5.0 ps
   worst slack max -32.48      (final database, u_tx.u_ingress0.proto_error to u_cfg.proto_error_count[7])

ECO 1.3 now stands on ECO 1.2's routed database, whose cones stay as they
were signed off, and ``eco/eco.mk`` builds ECO 1.2 first where it is not
built. The rebuilt ECO 1.2 has the final DEF of run 25 byte for byte (MD5
``6e306b722beaf13d0323be442024226a``), and the release under it that of
runs 17 to 25 (``3879bcb298968e405b2c9f7f3ae701c0``). The stage:

.. code-block:: text

   CONE register u_tx.u_egress.rdi_lp_valid$_DFF_P_
   CONE registers proved unchanged 1024
   ECO 2 gates and 2 nets added, 1 register inputs cut
   ECO 1 dead gates removed
   ECO placed slack before repair: setup 23.3 ps, hold 5.0 ps
   ECO routed slack before repair: setup 11.9 ps, hold 3.7 ps, 0 slew and capacitance violations
   [INFO DRT-9903] check_drc: 0 violations.

The two gates are an AND5 of the old inputs and the decoded state, and an
inverter. ``frozen`` counted 2 cells added, 1 removed, none moved and 29
nets routed again: the 2 new nets, the cut one, the 6 whose pins changed
and 20 nearby nets whose wires the router moved (a comparison of the two
final DEFs net by net). The goals were set to these. The timing models
changed and were committed (6e181ef). The final DEF has the MD5 checksum
``fe2d77c7b300621d19f6ee4fccc70470``.

Sign-off
--------

``make signoff-eco3`` rebuilt ECO 1.3 on the working folder's databases in
10 minutes (06:04 to 06:14, 8 threads; ECO 1.2 was up to date) and ran the
sign-off command from 06:14 to 08:18 with ``-j 8``, most of it the
constraint audit. Every check that applies passed, and ``record`` wrote the
figures:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 16 s
   PASS  bench        16 of 16 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 274 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  frozen       7 of 7 items passed, 638 s
   PASS  electrical   13 of 13 items passed, 1062 s
   PASS  slack        42 of 42 items passed, 1068 s
   PASS  gatesim      24 of 24 items passed, 1194 s
   PASS  mutants      2 of 2 items passed, 1556 s
           note: survivor 94 (control): ../../var/cache/d2d_build/eco3/src/rtl/retry_tx.sv:160: u_link.retrain inverted in '~retrain', in the logic of u_tx.u_retry.retrain_ended
   PASS  routing      6 of 6 items passed, 2205 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       20 of 20 items passed, 340 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS d2d_adapter_eco3: 31 passed; not applicable: antenna, levels, record

The lines are a selection, copied while the run went on. The command's
report and log were emptied by the start of run 27 before they were kept,
so the lines of the constraint audit and the worst paths are not quoted
here. Setup is +26.1 ps at the slow corner in the functional mode (ECO 1.2:
+29.1 ps), hold +5.9 ps, 91,991 synthesized cells and 20,038.7 um2 of
standard cells, power 128.6 mW (an estimate). ``faults`` refused ECO 1.3's
``old_stream_sent`` through the retrain run, with the 19 faults of the
release and the earlier ECOs.

The surviving mutant differs from the design only when a Nak reaches the
retry logic with the end of a Retrain. Before, the one-cycle Retrains had
caught it. The retrain run now has that case (design review, row 34), which
fails on the mutant, and the partner also refuses a beat in the third cycle
of an exit (commit 2ccce69, after this run).

The testbench without retry saw 6,506 sequence numbers skipped in 68-byte
mode and 1,848 in 256-byte mode over 657 exits, about ten and three flits
an exit.

Own checks
----------

.. code-block:: text

   scan_shift         pass  SCAN 26046 scan flops, 32 clk_link chains of 809 to 811 flops, clk_sb chain of 143; SCAN SHIFT PASS 33 chains, 1750 cycles
   reset_x            pass  RESET X PASS 23 outputs known in every cycle
   clock_check        pass  CLOCK PASS with 0 faults
   hold_share         pass  HOLD 14779 hold cells, 1092.2 um2, 5.45% of 20038.7 um2 of standard cells (limit 10%); HOLD PASS
   slvt_share         pass  VT 130323 cells: L 126793, SL 3530; SLVT 2.71% (limit 25%); VT PASS
   utilization_check  pass  UTILIZATION 63.9% of 38621.6 um2 of core: 20196.7 um2 of cells and taps, 4494.3 um2 of macros (limit 70%); UTILIZATION PASS
   view_check         pass  VIEW CHECK PASS with 0 faults
   MAKE SIGNOFF PASS 9 steps

``doc/eco3_layout.png`` is ``make eco-picture`` on this run's final DEF
(``ECO_PICTURE=doc/eco3_layout.png``, with the DEF held as built by ``-o``).

Not run
-------

* The sign-off with the release bars, which judges this record; run 27 is
  that run.
* ``make signoff`` in one piece from a fresh clone.
