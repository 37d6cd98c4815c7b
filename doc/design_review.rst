Design review
=============

The plan was reviewed before design work by reviews that had only the
requirements and the plan, and that worked concrete cases through it. A
second round of cases came later from a reading of the plan and the
requirements. A third round reviewed the register stage at the FDI input
pins that followed the first whole sign-off, with the requirements, the
plan and the change alone. Each row gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. Test names are runs of
the top-level testbench (``+test=NAME``), sign-off checks, or flow runs
recorded under ``runs/``. A fault is a deliberate bug in
``tests/cases/faults/`` that the sign-off command plants in a copy of the
project, and that the named run must fail.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Replay slots taken from the sequence number break at the wrap: two
       flits of one cycle can map to one bank, and a new flit can overwrite
       an outstanding one.
     - serious
     - Free-running slot pointer; sequence number and stack id stored per
       slot; window arithmetic modulo the sequence space.
     - ``window_wrap``: both formats, the window filled across 255 to 1 with Acks held, then a Nak across the wrap. Fault ``replay_slot_by_sequence`` fails ``window_wrap``
   * - 2
     - A retrain emptied the replay buffer and reset sequence numbers, so
       accepted flits were lost.
     - serious
     - Retrain keeps buffer, pointers and counters and replays every
       unacknowledged flit; format and retry change only at link
       initialization.
     - ``retrain``: three retrains per format with at least 20 unacknowledged flits; the scoreboard checks exactly-once, in-order delivery. Fault ``retrain_empties_replay`` fails ``retrain``
   * - 3
     - Transfers at the reset edges: a registered ready stays 1 for a cycle
       after reset asserts, and the configuration channel had no flow
       control.
     - serious
     - Ready outputs forced to 0 by the asserted reset itself;
       configuration channel with flow control both ways.
     - ``link_reset``, ``sb_reset`` and ``config``: ready sampled 20 ps after each reset asserts, valid held through the edges, an access on every port in the first cycle after each reset. Fault ``ready_in_reset`` fails ``link_reset``
   * - 4
     - Multi-beat sideband and configuration messages lose framing when a
       reset cuts one.
     - serious
     - Start-of-message bit on every beat; receivers drop beats until one.
     - ``sb_reset``: partner and adapter messages cut after beat 2; ``link_reset``: configuration requests and completions cut
   * - 5
     - A short ``clk_link`` reset or a one-cycle event can be missed on
       ``clk_sb``.
     - serious
     - Sticky link-reset level held until acknowledged; states as levels,
       events as toggles; fresh link-up after any link reset.
     - ``link_reset``: ``rst_link_n`` pulses of 1, 2, 4 and 6 ns at six phases against ``clk_sb`` in mid-traffic, with renegotiation and no RDI beat before link-up. The synchronizer latency was not varied, because the bench cannot reach inside the design
   * - 6
     - Link-up was not ordered after local configuration.
     - serious
     - Link-enable bit gates the exchange; capability writes while up take
       effect at the next link initialization; link-up inside the
       handshaked parameter bus.
     - ``negotiation``: configuration written 0, 1 and 10 us after reset
   * - 7
     - The receiver assumed a partner that never pauses.
     - serious
     - The aligner counts valid beats only, decodes the pause flit and
       restarts at dword 0.
     - ``pause``: a pause flit after every one of the 32 end offsets, with no Nak and no CRC error
   * - 8
     - The 68-byte header had no source for the protocol identifier, and
       256-byte mode overwrote bits that the protocol layer owns.
     - serious
     - One protocol per stack from configuration, fixed at link-up; in
       256-byte mode only the adapter's header fields are written.
     - ``stacks``: two protocol identifiers checked before and after forced replays, stack-owned 256-byte bits compared bit for bit
   * - 9
     - Floorplan arithmetic: more flops than counted, a macro row wider
       than the transmit region, M4 blocked over the row, and 68-byte bank
       selection sending every payload across the row.
     - serious
     - Recounted sizes; transmit region sized from the row; lane-ordered
       pins and datapath with macros in pairs ``k``, ``k + 8``; row kept out
       of the rotator's band.
     - Trial synthesis and a global route of the placed design with no overflow (runs table); the CI floorplan check holds the macros inside the transmit region
   * - 10
     - The macros' Liberty charges 1.345 pJ per clock edge, about 5.4 mW a
       macro, against 2.5 mW assumed.
     - serious
     - ``wclk`` and ``rclk`` gated; grid sized for the Liberty figure.
     - Sign-off power and IR drop on the workload (run 13, estimates on the macros' typical-only view): power 128.5 mW, of which 39.3 mW in the macros; IR drop 2.90% against 3%, passes (3.68% in run 8, before the denser M8/M9 mesh)
   * - 11
     - Macros clocked early at the slow corner are barely early at the fast
       one, so their 50 ps hold fails on 2,304 inputs.
     - serious
     - Hold cells budgeted per macro input in the channels; macro inputs
       driven from registers on the macro's own leaf.
     - Sign-off slack check, hold at every corner in both modes (run 13, passes, worst +6.2 ps at the fast corner), and the hold-cell share script (5.57% of cell area)
   * - 12
     - Latency was optimistic for a straddling 68-byte flit.
     - minor
     - Latency stated per format and dword offset.
     - ``latency``: worst case per format and dword offset, printed as a figure
   * - 13
     - With ``scan_en`` held at 1, clock gates pass no edge in the timer, so
       shift paths got no hold repair; the reset bypass fails the crossing
       check in test.
     - minor
     - ``scan_en`` free in the flow's constraints; a crossing entry of its
       own for ``scan_shift``.
     - Sign-off slack check in ``scan_shift`` at every corner (run 13, passes, hold +6.2 ps at the fast corner), and the crossings check in both modes (run 13, passes)
   * - 14
     - With minimum port delays of 0, input registers clocked late fail
       fast-corner hold.
     - minor
     - None to the limit; hold cells budgeted.
     - Sign-off slack check, hold at every corner, input ports included (run 13, passes), and the hold-cell share script

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - The plan used 10-bit sequence numbers, while UCIe's retry rules use
       8-bit ones. At full rate flit 256 truncates to the reserved 0 and the
       partner Naks for ever.
     - serious
     - 8-bit numbers 1 to 255, at most 127 unacknowledged flits; 68-byte
       coverage corrected to 67 ns.
     - ``window_wrap``: windows of 64 and 127 flits across the wrap from 255 to 1, at least two wraps each way. Fault ``sequence_wraps_through_zero`` fails ``window_wrap``
   * - 16
     - Credits on the configuration channel are lost or doubled by a
       ``clk_link`` reset, and configuration can hang.
     - serious
     - Valid/ready both ways, the adapter's ready forced to 0 in reset.
     - ``config`` and ``link_reset``: requests offered through each reset and in the first cycle after it, completions held off
   * - 17
     - A stack that pauses between the halves of a 256-byte flit leaves a
       hole inside the transmitted flit.
     - serious
     - A 256-byte flit is granted only with both halves held.
     - ``stacks``: a stack pausing between the halves; the partner checks that no gap appears inside a transmitted flit. Fault ``half_flit_grant`` fails ``stacks``, first on the assertion of row 21 and then on the scoreboard
   * - 18
     - The transmit throughput figure counted NOP and replayed flits, so it
       read 1.0 at any real throughput.
     - serious
     - The figure counts only beats filled by first transmissions of
       accepted flits, checked against the flits accepted on FDI.
     - ``crc_replay``, last part: both formats, with NOP flits, lost flits and replays inside the window, the figure's dwords checked against the dwords accepted on FDI. Fault ``tx_figure_counts_nop`` fails ``crc_replay``

Third round
-----------

The change was worked through cycle by cycle: no entry is overwritten (the
reachable states of count, ready and the pin register were enumerated),
back-to-back beats from one stack and from both, arbiter stalls, 256-byte
halves with a pause, wrong slot marks, link-up falling and the link reset
with a beat in the pin register, retrain, and the first cycle after reset.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 19
     - The plan's latency table still gave the figures from before the pin
       registers (7 cycles for a 256-byte flit where 8 is now right).
     - minor
     - Table corrected to 6 or 7 cycles for 68-byte flits and 7 or 8 for
       256-byte flits.
     - ``latency``: 8 cycles worst case in the sign-off bench (run 13)
   * - 20
     - The latency run offers a 256-byte flit every 12 cycles, an even
       spacing, so every flit meets the same NOP phase and only one of the
       two 256-byte cases is measured.
     - minor
     - 256-byte flits alternate 12 and 13 cycles apart, and the run fails
       unless both phases are met. With the old spacing all 10 flits met
       one phase, and the new check failed.
     - ``latency``: 4 flits at 7 cycles and 6 at 8, 6 and 4 on the two phases
   * - 21
     - Nothing checks inside the design that a beat in the pin register
       always finds a free entry.
     - minor
     - An assertion in ``tx_ingress`` requires at most three entries in
       use whenever the pin register holds a beat. It leaves the netlist
       unchanged. With ``pl_trdy`` allowing a fourth entry it failed in 10
       of the 12 bench runs.
     - every bench run but ``latency`` and ``retry_cex``, which never fill
       an input buffer

ECO 1.1
-------

ECO 1.1 takes the CRC error of a 256-byte flit on the first half that
fails, so that a failed half 0 is counted and answered even when a restart
of the stream cuts off its half 1. The change was reviewed with the
requirements, the plan and the changed receive rule alone. Its cases were
worked through the receive pipeline cycle by cycle, from the RDI pins to
``CRC_ERRORS``, the Nak request and the transmitted Nak, and run in a
scratch testbench with a scripted partner: half 0 failing and then
Retrain, a Reset or LinkError excursion of the RDI state, a link error or
link down before half 1, at every offset from 1 to 13 cycles and with
invalid beats between the halves; both halves failing; a Nak outstanding;
retry off; half 0 passing and half 1 failing or cut off; and 68-byte mode,
where the change leaves the logic as it was. The count and the Nak came out
as the rule states in every case. The rows give what was found around the
change.

The change was reviewed twice. The first form folded the half-0 error into
the error term that flit B also reads, and the equivalence check then found
26 more registers whose next state changed in states that 256-byte mode
never reaches. The final form keeps a separate half-0 term for the trust
flag, the outstanding Nak, the Nak request and the count, and leaves flit
B's logic as in release 1.0. The second pass worked the same cases through
the final form and ran it beside release 1.0: 300,000 random 256-byte
cycles with retry on and off against a model written from the rule, and
400,000 random 68-byte cycles, with no difference from the model or from
release 1.0. A model checker also proved the 68-byte mode equal to release
1.0 from reset. No fault was found in the final form.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - Release 1.0: half 0 of a 256-byte flit fails its CRC and the stream
       restarts before half 1. The error is neither counted nor answered
       by a Nak, and the partner's replay timer recovers the flit.
     - serious
     - The error is taken on the first half that fails, and half 0 is
       judged as it arrives (ECO 1.1, in ``retry_rx``).
     - ``crc_replay``: twelve cases of failed halves in 256-byte mode, with Retrain of 1 and 24 cycles before half 1, a Nak outstanding, and retry off. Fault ``fix_left_out``, the copy built without the RTL part of the ECO, fails ``crc_replay``
   * - 23
     - After a restart other than Retrain (the RDI state at Reset or
       LinkError for a few cycles while the link stays up) the trust flag
       stays set. A partner whose first payload flit is then implicit has
       it delivered under the number of the flit that the restart cut.
       This stands since release 1.0.
     - moderate
     - None in the RTL. The transmit rules now state what the adapter's
       transmitter already does, an explicit header first after every
       return to Active, and the receive rules say that the receiver relies
       on it (integration notes, Errata).
     - ``retrain``: Reset and LinkError excursions of 1 and 6 cycles with the link up, in both formats and from both phases of the alternation (16 excursions, and a Retrain in each format for reference). The first payload flit after each return must be explicit, and every flit must still reach the partner exactly once and in order. The receiver's side was shown in the review's scratch run only
   * - 24
     - A Nak whose header is formed in the last cycles before the RDI state
       leaves Active goes out in a beat that the restart cuts, and is not
       sent again. The review measured the window at 4 to 10 cycles after
       the failed half reaches the pins. This holds for every Nak since
       release 1.0.
     - moderate
     - None in the RTL. The receive rules state the limit. The replay that
       Retrain starts, or else the partner's replay timer, recovers the
       flit.
     - Not in the bench, which places a Retrain after a given beat but
       cannot aim it at a cycle of the adapter's transmit pipeline. Shown
       in the review's scratch run only
   * - 25
     - The ECO had no testbench case at first, and every run of the 1.0
       bench passed on both RTLs.
     - minor
     - The twelve cases of row 22.
     - On the 1.0 RTL ``crc_replay`` fails with ``BENCH FAIL half 0 fails, Retrain before half 1: CRC_ERRORS rose by 0, expected 1``
   * - 26
     - At link down, a half that enters the receive pipeline in the cycle
       in which the FDI status turns Reset is discarded uncounted, and the
       rule did not say where the cut lies.
     - minor
     - The receive rules state it: a failed half counts only if it reaches
       the sequence check (R4) while the link is up.
     - Not in the bench, which cannot read the count at that edge. Shown
       in the review's scratch run only

ECO 1.2
-------

ECO 1.2 mends four faults of release 1.1 that a later reading of the
specification found, each shown at the ports with a failing case. The mends
were reviewed with the requirements, the specification and the change alone.
Each was worked through the RTL cycle by cycle and then run in scratch
benches beside the RTL before the change, which failed there in every case:
random Naks, held Acks and Retrains of 4 to 12 cycles in both formats; two
sideband managers back to back under eight kinds of reset and enable
disturbance; link down at every offset of a 256-byte stream; and the gap
count of retry_rx alone. No fault was found in the mends. The replay fix
was reviewed in a first form that showed no window room in the cycle after
a start. That form added a gate to a path that is critical in the release
and missed setup by 10 ps in the ECO, so the final form marks the group
instead, and it was reviewed again in the same way. Rows 27 to 31 give
the faults and rows 32 and 33 what the review saw besides, which stood since
release 1.0. Row 32 proved worse than the review judged it, and ECO 1.3
mends it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 27
     - A replay decided at S0 that fits in one transmit group never sets
       the running flag, so the group scheduled one cycle before it reaches
       T2 open and takes new flits ahead of the replay, outside it. The
       partner then drops or misnumbers a payload. The replay after Retrain
       takes the same path.
     - serious
     - That group is marked as a replay without flits (in ``retry_tx``),
       so it takes nothing and leaves with NOP places.
     - ``crc_replay`` (timer expiry swept over ten offers), ``retry_cex`` (a Nak, ten offers), ``retrain`` (Retrain at ten offsets). The partner model also refuses any new number between a replay decision and the replay. Fault ``replay_passed_by_new_flits`` fails ``retry_cex``
   * - 28
     - ``rst_sb_n`` after the partner has resolved and before link-up:
       the adapter sends capabilities and waits, the partner waits for
       parameters, and the link never comes up.
     - serious
     - The sideband manager sends link down when it leaves reset, before
       any other message (Interface and registers, Sideband messages).
     - ``sb_reset``: the reset held for 6, 17 and 30 ``clk_sb`` cycles after the partner's parameters, link-up again within 4,000 cycles without a write. Fault ``sideband_reset_silent`` fails it
   * - 29
     - Link down while 256-byte flits stream to a stack: half 0 reaches the
       FDI pins in the cycle after FDI status reads Reset, and half 1 is
       cleared.
     - moderate
     - A half 1 whose half 0 has left is still let out of the receive
       output registers (Interface and registers, Link states).
     - ``negotiation``: ``CTRL`` written 0 at four offsets of a stream to each stack. Fault ``half_flit_torn_at_link_down`` fails it
   * - 30
     - Two sequence gaps in one 68-byte beat add one to ``PROTO_ERRORS``.
     - minor
     - A second register counts the second gap of a beat, one cycle after
       the first.
     - ``crc_replay``: six error episodes with explicit headers only, ``PROTO_ERRORS`` equal to the gaps sent. Fault ``gaps_counted_once`` fails it
   * - 31
     - The retry pipeline model has no schedule stages, so it passed row
       27.
     - minor
     - Retry model checking says that the model leaves S0 and S1 out.
     - The cases of row 27
   * - 32
     - An exit of the RDI state from Active for two cycles, during traffic
       or a few cycles after a return: ``link_active`` lags the pin by two
       registers, so the beat launched in the cycle before it drops still
       goes out, and the PHY carries it once the state is Active again. The
       partner takes that beat of the old stream as the start of a stream.
       In 68-byte mode its dword framing stays off until the replay limit
       declares a link error. In 256-byte mode it reads a half 1 as a half
       0, or delivers a flit under the wrong number, so a payload is lost
       or delivered twice. Exits of one cycle break the framing in any
       design with registered outputs.
     - serious
     - ECO 1.3: the transmit output registers also gate ``rdi_lp_valid``
       with the RDI state registered at the pin. The specification gives a
       shortest excursion of two cycles (Interface and registers, Link
       states).
     - ``retrain``: exits of Retrain, Reset and LinkError of 2, 3 and 5
       cycles under saturated traffic, and a second exit 2 to 10 cycles
       after a return, in both formats with retry on and off, with a
       partner that frames from the first beat carried after every exit.
       Fault ``old_stream_sent`` fails it
   * - 33
     - A sideband beat can be taken at the clock edge where ``rst_sb_n``
       takes effect, so the partner sees a cut message and then link down.
     - minor
     - None. The partner's receiver drops the cut message.
     - Not in the bench. Shown in the review's scratch run only

The testbench that covers rows 27 to 30 has these weaknesses:

* The fault windows are one or two cycles wide (the Retrain case of row 27
  fails at one delay of ten), so a timing change in the RTL could move the
  sweeps off them without any check failing.
* The partner checks a gap from the adapter only while it has injected no
  CRC error in the run, so later gaps go unchecked.
* ``+seed`` seeds only the run selection, and most runs behave the same for
  every seed.
* A 256-byte flit that the partner damages in one half does not mark a flit
  lost, so the runs that do so do not check ``PROTO_ERRORS``.
* The partner model takes an Ack that has not changed for 20 cycles as
  delivered and counts Retrain cycles among them. When the PHY flaps between
  Retrain and one-cycle Active right after an Ack beat that the adapter
  ignored, the model then expects the wrong first flit after Retrain. The
  review's saturated stress run hit this once in 40 seeds, on the final RTL
  and on both earlier forms alike. The adapter replays from its real oldest
  unacknowledged flit, as the retry rules require.

ECO 1.3
-------

ECO 1.3 mends row 32. Its first form also held a flag from the exit up to
the transmit pipeline's first empty cycle. The testbench showed that the
flag changed no output, because every earlier stage loads its valid with
``link_active``, so one cycle of ``link_active`` low empties the pipeline,
and the flag was left out. The mutation check then left one mutant alive
(``retrain_ended`` taken while ``retrain`` holds instead of when it falls),
which only the one-cycle Retrains had caught. Row 34 is the case that now
catches it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 28 26

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 34
     - A Nak in the last beat before a Retrain of two cycles reaches the
       retry logic in the cycle in which ``link_active`` returns, together
       with the end of the Retrain. The replay that starts must count
       toward ``REPLAY_LIMIT``, so that with a limit of 1 the next timer
       expiry declares the link error. Started from the Retrain alone, it
       would not count, and a second replay would run first.
     - minor
     - None needed. The adapter counts it (the Nak and the end of the
       Retrain form one trigger).
     - ``retrain``: a Nak 0 to 3 cycles before a Retrain of 2 or 3 cycles,
       in both formats, exactly one replay between the return and the
       link error

The testbench and the change have these weaknesses:

* A Nak or a timer expiry in the same cycle as the start of a replay is
  dropped, because the start takes priority. By the pipeline's timing a
  Nak sent before a Retrain arrives with the return or earlier, one sent
  after it three cycles later or more, and the timer is cleared outside
  Active, so no port input was found that hits it. This rests on reading
  the RTL and was not simulated.
* The short exits catch the old fault only with exits of exactly two
  cycles. Exits of three cycles or more were already clean in release 1.2,
  and in the case they check only the recovery.
* The case runs with one seed, and its rounds vary only by a random delay
  of 0 to 16 cycles before each exit.
* Without retry the case allows the sequence numbers that an exit cuts,
  and the specification gives no bound for them. In run 26 they came to
  about ten flits an exit in 68-byte mode and three in 256-byte mode.
