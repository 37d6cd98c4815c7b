Run 23: ECO 1.2
===============

Run 23 built ECO 1.2 on the routed database of release 1.0 and ran the
sign-off command on it without the constraint audit, the faults and the
record, and every own check. It is not a sign-off. The release database
came from ``make eco`` in the working folder, which rebuilt release 1.0 from
an empty build folder first: its final DEF has the MD5 checksum
``3879bcb298968e405b2c9f7f3ae701c0``, as in runs 17 to 21.

The change
----------

ECO 1.2 applies ECO 1.1's patches and its own two (``eco/rtl2.patch``,
``eco/tb2.patch``) to a copy of the sources. The stage found 27 registers
whose next state changed (16 of them the bits of ``PROTO_ERRORS``), proved
the other 3,682 registers of the changed modules unchanged, and added two
registers that the release lacks. It copied 73 gates and 16 inverters of the
new synthesis, each net that a cone reuses proved equal by a SAT miter (70
matches, 6 refuted), and replaced the cone of ``fetched.replay`` by one OR
gate on its old input (``u_tx.u_retry.fetched[20]``).

Closing the ECO
---------------

The first builds missed setup. Each row is one build of the stage, with the
slack after its routed repair in the flow's extraction (slow corner), which
reads about 14 ps worse than sign-off's on this layout (run 18).

.. list-table::
   :header-rows: 1

   * - build
     - setup ps
     - cause, and what the next build changed
   * - 1
     - -137.9
     - the count's adder spread along a 60 um drift of the first places
       toward far sources; first places by the registers that a gate feeds
   * - 2
     - -197.1
     - the second-gap register beside the first gap's at the registers
       block, its input 265 um from the sequence check; moved beside the Nak
       request
   * - 3
     - -428.8
     - the count then read it across the die; a second register at the
       registers block (RTL), one cycle later
   * - 4
     - +0.2
     - the window register of the first replay fix reached the reset about
       190 um away; a single gate where the new input is the old one gated
   * - 5
     - -10.0
     - that gate lay on the grant path, which is critical in the release;
       the replay fix moved to the fetch register instead (RTL)
   * - 6, 7
     - -16.1, -18.8
     - the count's reset taken from a copy 275 um away, because a net shared
       by several cones was matched near the register traced first; each
       gate now takes the nearest proved copy
   * - 8
     - +11.9
     - sign-off's structure check found two drivers on four nets (a full
       adder reached through both outputs was copied twice) and electrical
       one slew of 518 ps; each cell copied once, and repair_design after
       routing
   * - 9
     - +11.9
     - sign-off's setup -580 ps at the slow corner and 7 slews over the
       limit: repair_design had rebuffered released nets that a new gate
       taps (the mode register of the receive output stage) along long
       detours; that repair taken out again
   * - 10
     - +11.9
     - the build that run 23 judged

.. code-block:: text

   ECO 92 gates and 94 nets added, 27 register inputs cut   (90 gates and 2 registers)
   ECO 63 dead gates removed
   ECO placed slack before repair: setup 8.8 ps, hold 5.0 ps
   ECO 12 cells added by repair
   ECO routed slack before repair: setup 11.9 ps, hold 3.7 ps, 1 slew and capacitance violations
   ECO 1 cells added or resized by repair
   [INFO DRT-9903] check_drc: 0 violations.
   worst slack max 11.88 / worst slack min 3.67     (flow's extraction, final database)

Sign-off
--------

Build 9 went through most of the sign-off command's checks (``--only``
with all but the constraint audit, the faults and the record, ``-j 8``):
design, bench (16 of 16), coverage, mutants (50 caught, none survived),
crossings, equiv, structure, frozen, placement, grid, macros, lvs, drc,
gatesim, power and ir passed, and it failed slack and electrical as the
table above says. Build 10 changed only the routed repair, so the checks of
its layout and timing ran again on it:

.. code-block:: text

   signoff run signoff/d2d_adapter_eco2.toml --only lock,size,structure,equiv,frozen,placement,
     routing,slack,clocks,electrical,corners,parasitics,rebuilt,goals -j 8

   PASS  rebuilt      3 of 3 items passed
   PASS  size         2 of 2 items passed          synth_cells 91,990
   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 63 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 1 pins over; worst eco2_cell_55/A 0.5012 ns (at most 0.32)
   PASS  slack        42 of 42 items passed         setup +25.9 ps (func, SS), hold +5.9 ps (FF)
   PASS  corners      11 of 11 items passed
   PASS  routing      6 of 6 items passed

The clocks check waits on the constraint audit, which takes hours on this
design, so the run was stopped there. ``frozen`` and ``goals`` ran once
more on their own: 105 cells added, none moved, 402 nets routed again,
which the configuration's goals now hold. In that run ``goals`` passed
those three items and failed the others only for want of the bench and
layout figures that a whole run measures.

The slew miss is the second-gap signal, which leaves ``rx_second_gap`` by
the sequence check through one BUFx16f that the first repair placed at the
source and crosses 267 um to ``u_cfg.second_gap`` without a repeater. It
stands in ``signoff/pending``. The committed timing models were copied from
build 10's views before ``rebuilt`` ran.

Own checks
----------

``make`` of each own check with the ECO's folders (as ``make signoff-eco2``
runs them), on the final database of build 10:

.. code-block:: text

   SCAN 26046 scan flops, 32 clk_link chains of 809 to 811 flops, clk_sb chain of 143
   SCAN SHIFT PASS 33 chains, 1750 cycles
   RESET X PASS 23 outputs known in every cycle
   CLOCK PASS with 0 faults     insertion 336.0 ps, skew 60.3 ps (slow); 213.6 ps, 37.2 ps (fast)
   HOLD 14779 hold cells, 1092.2 um2, 5.45% of 20038.5 um2 of standard cells (limit 10%)
   VT 130321 cells: L 126791, SL 3530; SLVT 2.71% (limit 25%)
   UTILIZATION 63.9% of 38621.6 um2 of core (limit 70%)
   VIEW CHECK PASS with 0 faults     (worst model against layout 0.77 ps)

Both new registers are on scan chains: ``u_cfg.second_gap`` in a chain of
810 flops and ``u_rx.u_retry.rx_second_gap`` in one of 811, which is why the
shift takes 1,750 cycles against release 1.0's 1,748.

Faults
------

The five faults of ``eco/faults`` were each built in a scratch copy with
the simulator and run on the bench run that the configuration names; each
failed it, with the lines that the cases print on release 1.1 (the replay
fault also fails ``crc_replay``). The sign-off command's faults check did
not run.

Not run
-------

* The constraint audit (sdc, constrained, exceptions), the faults check and
  the record check, and design, bench, coverage, mutants, crossings, grid,
  macros, lvs, drc, gatesim, power and ir on build 10 (they ran on build 9). The first whole sign-off of this configuration must
  write the record (``--record``), and a second one judges it with
  ``--release``.
* ``make signoff`` from a fresh clone, and CI on this commit.
