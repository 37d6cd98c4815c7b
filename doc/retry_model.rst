Retry model checking
====================

We checked the retry protocol of the adapter in two Murphi models before
retry_tx and retry_rx were written. The message model runs the go-back-N
rules of Interface and registers, section Retry, between two adapters over a
link that corrupts flits and retrains. The pipeline model runs T2 and T3 of
the transmitter cycle by cycle with its tables, and compares every flit that
leaves T3 with what the message rules allow at that point. Both use a reduced
sequence space, numbers 1 to 7 with 0 reserved, a window of 3 and the same
wrap from 7 to 1, which stands for 1 to 255 with a window of 127.

``make model`` runs every configuration (outside CI) and touches
``build/murphi/models_passed`` when all pass. ``make model-seeded`` runs the
seeded faults below and passes only if each one is reported. ``make model
MODEL_BUG=n`` runs the normal configurations with fault ``n`` switched on.

Message model
-------------

Payload flows one way, from transmitter A to receiver B, and Ack and Nak flow
back in the headers of B's flits. The two directions of a real link share no
retry state: each transmitter only reads the Ack/Nak fields that its own
receiver extracts. The reverse direction therefore reduces to a stream of
headers that may or may not carry Ack/Nak, may be corrupted, and is flushed
at Retrain, which is what the model sends back. B's own payload numbering is
the same protocol as A's and is checked by the forward direction.

What the model contains:

* Transmitter: next number, unacknowledged count, replay buffer indexed by
  number, replay pointer, explicit/implicit header alternation, replay count
  with ``REPLAY_LIMIT`` 2 and the link error. The replay timer is an expiry
  that may fire in any state with an unacknowledged flit.
* Receiver: expected number, last accepted number (0 before the first), trust
  flag, number of the previous payload flit, a scheduled Nak and an
  outstanding Nak.
* Link: an in-order queue of 4 flits forward and 3 Ack/Nak headers back. Any
  received flit may fail its CRC, and a corrupted NOP may arrive at any time.
  Retrain empties both queues, starts a replay of every unacknowledged flit
  with an explicit header first, and clears the receiver's trust flag. After a
  link error the link goes down and starts again empty.

Each payload carries a tag that counts payloads modulo 14 (two turns of the
sequence space), so a payload delivered under the wrong number, twice, out of
order or from a freed slot is seen. The checks are:

* data, order and exactly once: every delivered payload is the next tag;
* ownership: a flit is released only after the receiver delivered it, a new
  flit never overwrites a live slot, and a replay never reads a released one;
* unexpected messages: an Ack or Nak outside the window from one before the
  oldest to the newest is an error;
* progress: from every reachable state a state with nothing unacknowledged
  and no link error can be reached (a Rumur liveness property), and no state
  is stuck.

Retrain and the link error can rescue any stuck state, so the progress
property proves little while they are present. We therefore run three
configurations: all events with the replay limit, then no replay limit and no
Retrain, then no replay limit and at most one Retrain. In the last two only
the protocol itself can make progress.

Pipeline model
--------------

One rule is one ``clk_link`` cycle. Its inputs are the room that the packer
offers (1 or 2 flits in 68-byte mode, 0 or 1 in 256-byte mode), the number of
flits that the stacks offer, one Ack or Nak from retry_rx with the number of
flits it frees, and a replay timer expiry. The state is:

.. list-table::
   :header-rows: 1

   * - table
     - contents
   * - slot pointer
     - ``wr_ptr``, next slot to write, free-running modulo the slot count
   * - per-slot store
     - sequence number and payload tag of each slot
   * - oldest and newest
     - ``old_ptr``, the unacknowledged count (newest is ``wr_ptr`` - 1), next number
   * - replay
     - replay flag, replay pointer, flits left to replay, mark of the first replay flit
   * - T2 register
     - up to two flits, new (written to the store in the same cycle) or read for replay
   * - T3 register
     - the same flits with their header kind from the alternation

The grant at T2 uses the unacknowledged count at the start of the cycle. An
Ack or Nak of the same cycle frees flits at the end of it, and a Nak or
expiry starts the replay at the end of it, covering any flit granted in that
cycle. A cycle carries either replayed flits or new ones, never both. A
reference transmitter that follows the message rules consumes every flit
leaving T3 and receives each Ack, Nak and expiry two cycles after the
pipeline, once the flits ahead of it in T2 and T3 have left. Every flit must be
the reference's next one, with the payload stored under its number and the
header kind that the reference expects. The window, bank parity of two writes
in one cycle, agreement of the pointers with the count, and progress are
checked too.

We run two configurations. The 68-byte one has two lanes, 4 slots (two banks
by slot parity) and a window of 3. The 256-byte one has one lane, room 0 or 1,
and 3 slots for a window of 3, so the buffer can be full, as 64 slots for a
window of 64 are in 256-byte mode.

Results
-------

Run with 8 threads on the shared build machine.

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - states
     - rules fired
     - time
     - result
   * - ``retry_messages``
     - queues 4 and 3, limit 2, any Retrain
     - 5,084,457
     - 27.7 M
     - 39 s
     - pass
   * - ``retry_messages_progress``
     - no limit, no Retrain
     - 4,508,744
     - 30.0 M
     - 59 s
     - pass
   * - ``retry_messages_retrain``
     - no limit, one Retrain
     - 9,043,772
     - 64.8 M
     - 117 s
     - pass
   * - ``retry_pipeline_68``
     - 2 lanes, 4 slots, window 3
     - 72,352
     - 2.8 M
     - 26 s
     - pass
   * - ``retry_pipeline_256``
     - 1 lane, 3 slots, window 3, stall cycles
     - 174,636
     - 4.2 M
     - 33 s
     - pass

Each model is also run with one seeded fault, and every fault is reported.

.. list-table::
   :header-rows: 1

   * - run
     - seeded fault
     - reported as
   * - ``seeded_gap``
     - receiver delivers an explicit flit that is ahead of the expected number
     - delivered payload is not the one sent with its number
   * - ``seeded_implicit_replay``
     - replay starts without forcing an explicit header
     - delivered payload is not the one sent with its number
   * - ``seeded_silent_loss``
     - link may drop a flit with no CRC error
     - delivered payload is not the one sent with its number
   * - ``seeded_no_timer``
     - replay timer never expires
     - liveness violated after a lost Nak
   * - ``seeded_ack_grant``
     - an Ack in the same cycle as a grant loses the grant's count
     - pointers disagree with the unacknowledged count
   * - ``seeded_pointer_end``
     - replay ends when the replay pointer equals the write pointer
     - replay skips a flit (full buffer, 256-byte)
   * - ``seeded_stall_mark``
     - first-of-replay mark cleared in a cycle without a read
     - wrong header kind

What the models found
---------------------

* The first version of the pipeline cleared the first-of-replay mark in every
  replay cycle, also in a cycle without room. In 256-byte mode a replay that
  starts in the second half cycle then sends its first flit with an implicit
  header, and the partner drops or misnumbers it. The mark must be cleared
  only by the read that carries it. This is directed test case 1.
* The receiver's implicit numbering counts flits, so a link that loses a flit
  without a CRC error makes it deliver the replayed payload 2 as number 3
  (``seeded_silent_loss``). Outside Retrain the link must never lose a flit
  unseen, and after Retrain the trust flag must be clear or the first flit
  explicit. This is directed test case 2.
* Without the explicit header at the start of a replay, a replayed flit is
  numbered from the flit sent before it and delivered under the wrong number
  (``seeded_implicit_replay``). This is directed test case 3.
* Two alternatives we tried pass unchanged: a replay pointer that jumps to the
  oldest flit when an Ack frees flits ahead of it, and a Retrain that does not
  clear the trust flag (the explicit first flit after Retrain suffices). We
  kept the simpler rules below.
* When the window equals the slot count, as in 256-byte mode, a replay cannot
  end on a pointer compare, because the oldest and write pointers are equal
  when the buffer is full (``seeded_pointer_end``). The RTL counts the flits
  left to replay.

Rules decided for the models
----------------------------

The models follow these rules. The ones marked *missing* or *unclear* are not
stated, or not stated exactly, in Interface and registers and should be
added there.

1. NOP flits take no number and do not advance the alternation. "The flit
   before it" means the previous payload flit. *Unclear.*
2. The number in a Nak is the last accepted number, as in an Ack. *Unclear*
   ("carries the same number").
3. A delivery cancels a Nak that is scheduled and not yet sent. The models
   cancel it. Interface and registers, Receive rules, lets such a Nak go out
   once more with the new Ack number, which is what the RTL does and costs
   at most one extra replay. The models leave that Nak out.
4. A gap schedules a Nak if none is outstanding and clears the trust flag,
   as a CRC error does. *Unclear* ("treated as an error").
5. An implicit flit dropped while the flag is clear is not an error event and
   schedules no Nak. *Missing.*
6. A Nak frees up to its number and starts a replay only when a flit is still
   unacknowledged, counting one granted in the same cycle. Otherwise it
   neither replays nor counts. *Missing.*
7. An Ack received during a replay frees flits at once, and the replay goes on
   to the newest flit, freed ones included. No new flit is written during a
   replay, so their slots still hold them. *Missing.*
8. A grant uses the unacknowledged count at the start of its cycle. A flit
   granted in the cycle in which a Nak or an expiry arrives is sent ahead of
   the replay and is part of it. A cycle carries replayed or new flits, not
   both. *Missing.*
9. The first flit of a replay has an explicit header even when the replay
   starts in a cycle without room. Covered by the rule that the first payload
   flit at the start of a replay is explicit.
10. ``REPLAY_LIMIT`` replays may run without progress, and the trigger that
    would start one more declares the link error instead. *Wrong as written*:
    "When it reaches ``REPLAY_LIMIT`` the adapter declares a link error" reads
    as a link error at the ``REPLAY_LIMIT``-th replay, while the register table
    says replays without progress before a link error.
11. The replay after Retrain does not increment the replay count. *Missing.*
12. The link never loses a flit without a CRC error, except across Retrain,
    which also clears the trust flag. *Missing*, and the receive aligner must
    keep to it (after a pause it restarts at a beat boundary, and loses no
    flit).
13. An Ack or Nak outside the window from one before the oldest to the newest
    flit cannot occur on an in-order link. The RTL ignores it as specified,
    and the models treat it as an error.

What the models leave out
-------------------------

* Sizes: 7 numbers, a window of 3, 4 or 3 slots and short link queues, not
  255 numbers, windows of 127 and 64 and 256 or 64 slots. Arithmetic errors
  that appear only with wider counters, and round trips longer than the
  queues, are not covered.
* One payload direction in the message model. Both stacks are one source, and
  the stack id and protocol identifier are not modelled.
* The replay timer is a free choice, not a count. The CRC is perfect: a
  corrupted flit always fails its check.
* The pipeline model has no Retrain, replay count or link error (the message
  model has them), no T4 and T5, and folds the registered macro read into T2.
  It takes one Ack or Nak per cycle.
* The pipeline model has no schedule stages S0 and S1. It starts a replay in
  the cycle after its trigger, at T2, while the RTL decides it at S0, two
  cycles ahead, with two groups already scheduled behind it. A group that
  reaches T2 in that gap and takes new flits is therefore not seen by the
  models.
* Pause flits, flit formats changing at link initialization, link down
  without a link error, and retry switched off are not modelled.

Failed half 0 and a restart
---------------------------

A 256-byte flit takes its CRC error on half 0 as soon as half 0 fails, so
a Retrain that cuts off half 1 no longer hides the error. The
message model works on whole flits and reaches this case without a new rule. A
corrupted flit is taken whole by ``receive flit``, which schedules the Nak,
and ``retrain`` can fire before ``send Ack or Nak``. Retrain empties the
queues and clears the trust flag but keeps the scheduled and outstanding Nak,
so the Nak goes out after the Retrain and restarts the replay that the Retrain
began. With the replay limit on, that replay counts toward it. We checked that
the path is reached by adding, in a copy of the model, an assertion that fails
when such a Nak arrives during the replay. The shortest trace is five rules: a
new flit, its corrupted receipt, Retrain, the Nak sent and the Nak received. A
flit whose half 0 passed and that Retrain cuts is a flit flushed from the
link, which the model contained from the start. ``make model`` passes
unchanged, with the state counts in Results.

For this case the models leave out:

* The halves. There is no half 0 or half 1, so the model does not check that
  the error is taken once, or that half 0 is judged before half 1 arrives.
* The waiting half register of the receive pipeline and its discard at a
  restart. A half 0 kept across a restart and paired with the first beat
  after it would lose or misnumber a flit, and neither model sees it. The
  reference model tests cover it.
* Restarts other than Retrain. The link error at the replay limit takes the
  link down with all retry state, which discards a scheduled Nak as
  specified. Reset and LinkError from the PHY, retry off and ``CRC_ERRORS``
  are not modelled.
* The pipeline model, which has no receiver and no Retrain.

Directed test cases
-------------------

Each counterexample is a case for the testbench, in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - expected
   * - ``retry_cex_1.txt``
     - 256-byte mode: a flit granted in the cycle of a Nak, a second Nak in the
       following cycle without room, an Ack, then the replay read
     - the replayed flit has an explicit header
   * - ``retry_cex_2.txt``
     - the partner sends 1 and 2, replays them, the replayed 1 is lost at
       Retrain, the replayed 2 follows with an implicit header
     - payloads 1, 2, 3 each delivered once, nothing delivered as 3 out of the
       replayed 2
   * - ``retry_cex_3.txt``
     - one flit sent explicit, no Ack until the replay timer expires
     - the replayed flit has kind 0 and sequence 1

Reference model
---------------

``model/d2d_model.py`` follows Interface and registers for the CRC, the flit
header, 68-byte flits and 256-byte halves, 68-byte packing with its leftover
rule and NOP fill, the receive aligner with pauses, and the retry transmitter
and receiver with the rules above. The receiver takes a 256-byte flit as two
halves and judges half 0 on arrival. ``RetryLink`` joins two adapters over a
fixed-latency link with scripted CRC errors and retrains and records a trace
of every flit sent and received, for expected results in the testbench. In
256-byte mode a damaged flit fails in half 0, and a retrain falls between the
halves of the flit due in its slot.
``python3 model/d2d_model.py figures`` prints the link figures, and ``make
vectors`` writes ``tb/vectors/crc.hex`` (300 known answers for 66-byte and
126-byte messages) and ``tb/vectors/pack68.hex`` (64-byte payloads, their
68-byte flits and the packed beats, with NOP flits where no payload was
offered). ``make model-test`` runs its tests, which also fail when the
committed vectors differ from what the model writes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - flits per cycle, 68-byte
     - 32/17 (1.882)
   * - packing period
     - 17 cycles, 32 flits, leftovers 0, 2, ... 16, 1, 3, ... 15 dwords
   * - replay coverage, 256-byte
     - 64 flits, 128 ns
   * - replay coverage, 68-byte
     - 127 flits (the window), 67.5 ns

In 68-byte mode the window of 127 flits, not the 256 slots, limits the
round trip that can be covered, to 127 x 17/32 ns. This is above the 64 ns
that the requirements accept, but half the 136 ns that the 256 slots alone
would give.
