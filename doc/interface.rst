Interface and registers
=======================

This note specifies what is seen at the ports and in the registers of
``d2d_adapter``. It is written to be verified from: every rule that the
testbench checks is stated here once. The Implementation plan gives the
pipeline, floorplan and clocking behind it.

Ports
-----

Every port except the clocks, the resets, ``fdi0_lp_cfg_rdy`` and
``sb_tx_ready`` is registered at the pin, in the clock domain named below.
Those two act in the cycle in which they are sampled. Bit 0 is the least significant bit of a bus, and
byte ``b`` of a 1,024-bit bus is bits ``[8b+7:8b]``.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 10 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_link``
     - in
     - 1
     -
     - datapath clock, 1.0 GHz
   * - ``clk_sb``
     - in
     - 1
     -
     - sideband clock, 200 MHz, asynchronous to ``clk_link``
   * - ``rst_link_n``
     - in
     - 1
     - async
     - reset of the ``clk_link`` domain, active low
   * - ``rst_sb_n``
     - in
     - 1
     - async
     - reset of the ``clk_sb`` domain, active low
   * - ``rdi_lp_data``
     - out
     - 1024
     - link
     - transmit beat to the PHY
   * - ``rdi_lp_valid``
     - out
     - 1
     - link
     - ``rdi_lp_data`` holds a beat
   * - ``rdi_pl_data``
     - in
     - 1024
     - link
     - receive beat from the PHY
   * - ``rdi_pl_valid``
     - in
     - 1
     - link
     - ``rdi_pl_data`` holds a beat
   * - ``rdi_lp_state_req``
     - out
     - 2
     - link
     - requested RDI state (link state encoding)
   * - ``rdi_pl_state_sts``
     - in
     - 2
     - link
     - RDI state reported by the PHY
   * - ``rdi_lp_linkerror``
     - out
     - 1
     - link
     - the adapter has declared a link error
   * - ``rdi_lp_lane_map``
     - out
     - 2
     - link
     - negotiated lane map, valid while the link is up
   * - ``fdiN_lp_data``
     - in
     - 1024
     - link
     - transmit beat from stack N
   * - ``fdiN_lp_valid``
     - in
     - 1
     - link
     - stack N offers a beat
   * - ``fdiN_lp_slot``
     - in
     - 2
     - link
     - slot or half marks of the offered beat
   * - ``fdiN_pl_trdy``
     - out
     - 1
     - link
     - the adapter takes the offered beat in this cycle
   * - ``fdiN_pl_data``
     - out
     - 1024
     - link
     - received beat for stack N
   * - ``fdiN_pl_valid``
     - out
     - 1
     - link
     - ``fdiN_pl_data`` holds a beat
   * - ``fdiN_pl_slot``
     - out
     - 2
     - link
     - slot or half marks of the delivered beat
   * - ``fdiN_pl_state_sts``
     - out
     - 2
     - link
     - link state seen by stack N
   * - ``fdi0_lp_cfg``
     - in
     - 32
     - link
     - configuration request beat
   * - ``fdi0_lp_cfg_vld``
     - in
     - 1
     - link
     - request beat valid
   * - ``fdi0_lp_cfg_sop``
     - in
     - 1
     - link
     - first beat of a request
   * - ``fdi0_pl_cfg_rdy``
     - out
     - 1
     - link
     - the adapter takes the request beat in this cycle
   * - ``fdi0_pl_cfg``
     - out
     - 32
     - link
     - completion beat
   * - ``fdi0_pl_cfg_vld``
     - out
     - 1
     - link
     - completion beat valid
   * - ``fdi0_pl_cfg_sop``
     - out
     - 1
     - link
     - first beat of a completion
   * - ``fdi0_lp_cfg_rdy``
     - in
     - 1
     - link
     - stack 0 takes the completion beat in this cycle
   * - ``sb_tx_data``
     - out
     - 32
     - sb
     - sideband beat to the partner
   * - ``sb_tx_sop``
     - out
     - 1
     - sb
     - first beat of a message
   * - ``sb_tx_valid``
     - out
     - 1
     - sb
     - beat valid
   * - ``sb_tx_ready``
     - in
     - 1
     - sb
     - the partner takes the beat in this cycle
   * - ``sb_rx_data``
     - in
     - 32
     - sb
     - sideband beat from the partner
   * - ``sb_rx_sop``
     - in
     - 1
     - sb
     - first beat of a message
   * - ``sb_rx_valid``
     - in
     - 1
     - sb
     - beat valid
   * - ``sb_rx_ready``
     - out
     - 1
     - sb
     - the adapter takes the beat in this cycle
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     - link
     - chain inputs of the ``clk_link`` chains
   * - ``scan_out``
     - out
     - 32
     - link
     - chain outputs of the ``clk_link`` chains
   * - ``scan_sb_in``
     - in
     - 1
     - sb
     - input of the ``clk_sb`` chain
   * - ``scan_sb_out``
     - out
     - 1
     - sb
     - output of the ``clk_sb`` chain

``N`` is 0 or 1. Stack 1 has no configuration channel. A transfer on a
valid/ready pair happens in each cycle in which both are 1 at a rising
edge. Once the adapter raises ``fdi0_pl_cfg_vld`` or ``sb_tx_valid``, the
beat and its valid stay unchanged until the beat is taken. The scan outputs are tied low in the RTL, and the chains are
stitched after placement. In functional mode they then carry the last
register of each chain, and have no meaning.

Link states
-----------

``rdi_lp_state_req``, ``rdi_pl_state_sts`` and ``fdiN_pl_state_sts`` use
one encoding.

.. list-table::
   :header-rows: 1

   * - code
     - state
   * - 0
     - Reset
   * - 1
     - Active
   * - 2
     - Retrain
   * - 3
     - LinkError

Link bring-up runs as follows.

1. After reset the FDI status of both stacks is Reset and
   ``rdi_lp_state_req`` is Reset.
2. Stack 0 writes the capability registers and then sets ``CTRL.link_enable``.
3. The sideband manager exchanges capabilities with the partner and
   resolves the parameters (see `Sideband messages`_).
4. The parameters and link-up reach the ``clk_link`` domain together.
   The adapter latches the flit format, retry enable, lane map and both
   protocol identifiers, drives ``rdi_lp_lane_map`` and requests Active.
5. When ``rdi_pl_state_sts`` reads Active, both FDI status outputs go to
   Active, ``rdi_lp_valid`` rises and stays 1, and ``fdiN_pl_trdy`` may
   rise.

While the link is up, the FDI status of both stacks and ``fdiN_pl_trdy``
follow ``rdi_pl_state_sts`` two cycles later, for every RDI state (Reset
and LinkError included). The RDI state leaves Active for at least two cycles
at a time. ``rdi_lp_valid`` drops two cycles after the RDI state leaves
Active and rises at most six cycles after FDI status goes to Active. The
beats that the transmit pipeline holds when the RDI state leaves Active are
not sent, so the first beat sent after a return starts a new stream, at
dword 0 or with a half 0. While the RDI state is not Active, received beats
are ignored. When
it returns to Active from Retrain, transmission resumes with a replay of
every unacknowledged flit (see `Retry`_).

The link goes down when link-up is withdrawn (``CTRL.link_enable`` written
0, a reset of either domain, or a restart of negotiation by the partner).
Both FDI status outputs then read Reset first. One cycle later the request
goes to Reset, the transmit and receive pipelines are emptied and the
replay buffer and all sequence numbers are discarded. A stack may still
receive a delivery in the first cycle after FDI status reads Reset, and in
256-byte mode the half 1 of a flit whose half 0 came in that cycle follows
in the next one. Nothing is delivered after that, so a 256-byte flit
arrives whole or not at all.

A link error is declared when the replay limit is reached. The FDI status
of both stacks then reads LinkError, ``rdi_lp_linkerror`` is 1 and the
request is LinkError, until the link goes down.

FDI transmit
------------

A stack offers a beat with ``fdiN_lp_valid``. The adapter registers the
FDI inputs at its pins, and a taken beat enters the stack's input buffer
of four beats one cycle later. ``fdiN_pl_trdy`` is 1 only while the FDI
status reads Active and the buffer has room for one more beat besides the
beat in the input registers, which is counted whenever ``fdiN_pl_trdy``
was 1 in the cycle before. It is the output of a register, and it also
drops to 0 at once when ``rst_link_n`` is asserted, without waiting for an
edge.

In 68-byte mode a beat carries up to two 64-byte payloads: slot 0 in bits
``[511:0]`` and slot 1 in bits ``[1023:512]``. ``fdiN_lp_slot[k]`` marks slot
``k`` as holding a payload. Slot 0 is sent before slot 1. A beat with both
marks 0 is taken and ignored.

In 256-byte mode a flit takes two beats. The first half carries
``fdiN_lp_slot = 2'b01`` and the second ``2'b10``. A beat whose marks do not
match the half that the adapter expects next is taken and dropped, and it
increments ``PROTO_ERRORS``. The stack may pause between the halves. The
flit is granted only once both halves are held, so a pause never leaves a
gap inside a transmitted flit.

The stack owns bits ``[15:14]`` of byte 0..1 and bytes 2..125 and 128..253
of a 256-byte flit. The adapter overwrites header bits ``[13:0]`` and the
two CRC fields.

Arbitration
~~~~~~~~~~~

The two stacks share the transmitter by round robin per flit. When both
stacks have a flit ready, the stack that was not granted last goes first.
A stack with no flit ready is skipped. In 68-byte mode each transmit cycle
has room for one or two flits (see `Packing`_), and both may come from one
stack when the other has none. A 256-byte flit holds its grant for both
halves.

A replay has priority over new flits: while a replay runs, no new flit is
granted. New flits are also held while the number of unacknowledged flits
equals the window limit (64 flits in 256-byte mode, 127 in 68-byte mode).

Flit formats
------------

Flit header
~~~~~~~~~~~

Every flit starts with a 16-bit header in bytes 0 (bits ``[7:0]``) and 1
(bits ``[15:8]``).

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - values
   * - ``[7:0]``
     - sequence field
     - explicit sequence number, or the Ack or Nak number
   * - ``[9:8]``
     - kind
     - 0 explicit sequence number, 1 Ack, 2 Nak, 3 pause of data stream
   * - ``[10]``
     - stack
     - stack that sent the payload
   * - ``[13:11]``
     - protocol identifier
     - 0 for NOP and pause flits, else the stack's protocol identifier
   * - ``[15:14]``
     - protocol-layer bits
     - 256-byte mode: passed from the stack; 68-byte mode: 0

Only one protocol runs on each stack. Its identifier comes from
``PROTO`` and is fixed at link-up, so per-flit protocol identifiers within
one stack are not supported. A payload flit never carries identifier 0.

A NOP flit has identifier 0, kind Ack or Nak, stack 0 and an all-zero body.
A pause-of-data-stream flit has identifier 0, kind 3, sequence field 0 and
an all-zero body. The adapter never sends a pause flit.

68-byte flit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0..1
     - header
   * - 2..65
     - payload, slot byte ``i`` in flit byte ``2+i``
   * - 66..67
     - CRC, bits ``[7:0]`` in byte 66

A 68-byte flit is 17 dwords. Flits are packed back to back on RDI, so a
flit that starts at dword ``d`` of a beat ends at dword ``d+16``, in the next
beat when ``d`` is above 15.

256-byte flit
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bytes
     - content
   * - 0..1
     - header
   * - 2..125
     - first part of the body
   * - 126..127
     - CRC of bytes 0..125
   * - 128..253
     - second part of the body
   * - 254..255
     - CRC of bytes 128..253

Half 0 (bytes 0..127) is one beat and half 1 (bytes 128..255) the next.

CRC
~~~

The CRC follows UCIe (Specification, section CRC Computation). The generator
is x^16 + x^15 + x^2 + 1 (``0x8005``) and the initial value is 0. The message
is 128 bytes: the covered bytes at the bottom and zeros above them. Bits are
taken in the order bit 0 of byte 0 first, then bit 1, up to bit 7 of byte
127::

   crc = 0
   for each message bit m, in that order:
       feedback = crc[15] xor m
       crc = (crc << 1) mod 2^16
       if feedback: crc = crc xor 0x8005

A 68-byte flit covers bytes 0..65, and each half of a 256-byte flit its own
bytes 0..125. The reference model computes the same function and generates the
testbench's known answers.

Packing
~~~~~~~

In 68-byte mode the transmitter emits one full beat of 32 dwords in every
cycle of the Active state, so flits go out at 32/17 per cycle. Let ``r`` be
the number of dwords of a partly sent flit left over from the last beat
(``r`` is 0 when the link becomes Active). If ``r`` is 14 or less the next
beat takes two new flits, otherwise one. The beat is the leftover dwords,
then the new flits, and whatever does not fit is the next leftover. Empty
places are filled with NOP flits. The pattern repeats every 17 cycles.

In 256-byte mode every cycle carries one half, and NOP flits fill idle
cycles in whole flits.

FDI receive
-----------

``fdiN_pl_valid`` marks a beat for stack ``N``. There is no backpressure: the
stack must take every beat. A flit is delivered only after its CRC and
sequence checks pass, in sequence order, exactly once.

In 68-byte mode ``fdiN_pl_slot[k]`` marks a payload in slot ``k``. When two
flits for the same stack arrive in one cycle they go out in one beat, the
earlier in slot 0. A beat never carries slot 1 alone. A 68-byte flit
arrives in the beat that holds its last dword, and a valid beat carries at
least one payload.

In 256-byte mode the two halves go out in consecutive cycles with
``fdiN_pl_slot`` 2'b01 and 2'b10. Header bits ``[13:0]`` and both CRC fields
are delivered as zero, and every other bit as received.

The receiver counts only beats with ``rdi_pl_valid`` at 1. A pause flit ends
the stream: the rest of its beat is ignored and the next valid beat starts
with a flit at dword 0. In 68-byte mode the stream also restarts at dword 0
of the next valid beat whenever the RDI state leaves Active (Retrain, Reset
or LinkError). In 256-byte mode a pause flit takes both halves and is
dropped, and the next valid beat after its half 1 is half 0 of a flit.

Retry
-----

Retry follows UCIe's rules (Specification, section Retry Rules), which
simplify the Flit Mode retry of PCIe. When retry is not negotiated, flits
carry explicit sequence numbers, nothing is stored for replay, and a flit
that fails its CRC is dropped and counted. Every payload flit whose CRC
passes is delivered, whatever its number, and no number counts as a gap.
The Ack field is 0 and is ignored on receipt.

Sequence numbers
~~~~~~~~~~~~~~~~

Sequence numbers are 8 bits. Number 0 is reserved, so payload flits are
numbered 1 to 255, and 255 is followed by 1. NOP flits have no sequence
number and are never stored. In sequence arithmetic the value 0 stands for
255, the number before 1. It is sent only as the Ack number before any flit
has been received. At most 127 flits are unacknowledged at any time, and
fewer when the replay buffer is smaller (64 flits in 256-byte mode).

Transmit rules
~~~~~~~~~~~~~~

* Each payload flit gets the next sequence number when it is granted, and
  its payload is written to the replay buffer in the same cycle.
* Payload flits alternate between an explicit header and an Ack or Nak
  header. The first payload flit after link-up, after every return of the
  RDI state to Active (Retrain among them) and at the start of a replay is
  explicit. A flit with an Ack or Nak header has the
  implicit sequence number one above the payload flit before it.
* NOP flits carry Ack or Nak. They take no number and do not advance the
  alternation.
* The Ack number is the last sequence number that the receiver accepted.
  A Nak carries the same number as an Ack would. It is sent once for each
  error episode of the receiver, in the next header that carries Ack or
  Nak.
* An Ack of ``n`` frees every stored flit up to ``n``. An Ack or Nak that
  names a flit outside the unacknowledged window frees nothing.
* A Nak of ``n`` frees up to ``n``. If a flit is still unacknowledged, it
  then replays from the oldest flit that was unacknowledged before the Nak,
  so the flits that the Nak frees go out again first and the receiver drops
  them as duplicates. A replay that has to wait, in 256-byte mode for the
  next half 0 or for the RDI state to return to Active, starts from the
  oldest flit still unacknowledged when it starts. With nothing left to
  replay it starts no replay and does not count as one.
* The replay timer counts cycles of the Active state while flits are
  unacknowledged, and starts again from 0 at every Ack that frees a flit, at
  the start of every replay and whenever the RDI state is not Active. When
  it reaches ``REPLAY_TIMER`` a replay starts. At the ports, the first flit
  of a timer replay leaves the RDI pins ``REPLAY_TIMER`` + 3 to + 4 cycles
  after the oldest unacknowledged flit left them, or ``REPLAY_TIMER`` + 13
  to + 14 cycles after the freeing Ack arrived at them. Repeated timer
  replays start ``REPLAY_TIMER`` + 1 cycles apart in 68-byte mode (one more
  or less with the packing phase), and at the next even count in 256-byte
  mode.
* The replay count increments at the start of every replay and is cleared
  by an Ack that frees a flit. ``REPLAY_LIMIT`` replays may run without
  progress. A Nak or timer expiry that would start one more declares a link
  error instead.
* A Nak or a timer expiry during a replay restarts the replay from the
  oldest unacknowledged flit. An Ack during a replay frees flits at once,
  and the replay still runs to the newest flit.
* A cycle carries either replayed or new flits, never both. A flit granted
  in the cycle of a Nak or timer expiry goes out ahead of the replay and is
  also part of it. A grant uses the unacknowledged count at the start of its
  cycle.
* After Retrain every unacknowledged flit is replayed. The replay buffer,
  its pointers and the sequence numbers are kept, so a retrain loses no
  flit. This replay does not count toward ``REPLAY_LIMIT``.

Receive rules
~~~~~~~~~~~~~

The receiver keeps the expected sequence number (1 after link-up) and a
flag that says whether it can trust implicit numbers.

* A flit whose CRC fails is dropped and adds 1 to ``CRC_ERRORS``. With
  retry on, the flag is cleared and, if no Nak is outstanding, a Nak is
  scheduled. With retry off no Nak is scheduled.
* Ack and Nak fields are read from every flit whose CRC passes, NOP flits
  included.
* A payload flit with an explicit header takes the number in its header,
  and sets the flag. One with an Ack or Nak header takes the number after
  the previous payload flit's. It is dropped while the flag is clear, and
  that drop is not an error.
* A flit whose number equals the expected one is delivered, and the
  expected number advances. One up to 127 numbers behind is a duplicate and
  is dropped. Any other number is a gap: the flit is dropped, the flag is
  cleared, and a Nak is scheduled if none is outstanding.
* An outstanding Nak ends when a flit is delivered. A Nak that is scheduled
  but not yet sent may then go out once more with the new Ack number, which
  costs at most one extra replay.
* Retrain clears the flag. Other restarts of the stream leave it set, and
  the receiver relies on the partner's first payload flit after a return
  to Active being explicit, as the transmit rules require.

A 256-byte flit fails its CRC when either half fails. The error is taken
once, on the first half that fails, and half 0 is judged as it arrives
rather than with half 1. A flit whose half 0 fails is therefore counted and
answered even when half 1 never arrives. In 256-byte mode the stream
restarts at half 0 whenever the RDI state leaves Active (Retrain, LinkError
or Reset) and when the receiver closes at a link error. A half that was
waiting for its partner at a restart is then discarded, and the first beat
after the restart is a half 0. The table gives every case, with retry on
unless it says otherwise. A count is taken in the cycle after the half that
fails, and a scheduled Nak goes out in the next header that carries Ack or
Nak, after the Retrain where there is one (but see the limits below).

.. list-table::
   :header-rows: 1

   * - half 0
     - what follows
     - ``CRC_ERRORS``
     - Nak
   * - fails
     - half 1, failing or not
     - 1, for half 0
     - one, if none is outstanding
   * - fails
     - Retrain or another restart before half 1
     - 1, for half 0
     - one, if none is outstanding
   * - fails
     - anything, with a Nak outstanding
     - 1, for half 0
     - none
   * - fails
     - anything, with retry off
     - 1, for half 0
     - none
   * - passes
     - half 1 fails
     - 1, for half 1
     - one, if none is outstanding
   * - passes
     - Retrain or another restart before half 1
     - 0
     - none

The last row loses the flit without a CRC error. Retrain replays it, and
after any other restart the partner's replay timer does, as for every flit
that a restart cuts. After a Retrain, the Nak makes the partner restart the
replay that the Retrain began. That costs at most one extra replay, which
counts toward ``REPLAY_LIMIT`` like any replay after a Nak.

Two limits hold for every Nak, not only for failed halves:

* A Nak whose header is formed in the last cycles before the RDI state
  leaves Active goes out in a beat that the restart cuts, and it is not
  sent again. The replay that Retrain starts, or else the partner's replay
  timer, recovers the flit.
* At link down the receive pipeline and the retry state are emptied. A
  failed half counts only if it reaches the sequence check (stage R4) while
  the link is up, and a scheduled Nak that is still unsent is discarded.

Implicit numbers count flits, so the link must never lose a flit without a
CRC error, except across Retrain. These rules were model-checked before the
RTL was written. The note Retry model checking gives what the models cover
and what they leave out.

Sideband messages
-----------------

A sideband message is a 64-bit header and an optional 64-bit data word,
sent as 32-bit beats, low half first. ``sb_tx_sop`` and ``sb_rx_sop`` mark the
first beat. A receiver that comes out of reset, or that sees a beat with
start of message where it expected a continuation, drops beats until the
next start of message and starts decoding there.

.. list-table::
   :header-rows: 1

   * - bits of the header
     - field
   * - ``[7:0]``
     - opcode
   * - ``[8]``
     - a data word follows
   * - ``[63:9]``
     - 0

.. list-table::
   :header-rows: 1

   * - opcode
     - message
     - data word
   * - 0x01
     - capabilities
     - ``[1:0]`` formats (bit 0 68-byte, bit 1 256-byte), ``[2]`` retry, ``[7:4]`` lane maps
   * - 0x02
     - parameters
     - ``[0]`` 256-byte format, ``[1]`` retry, ``[3:2]`` lane map
   * - 0x03
     - link down
     - none

Messages with any other opcode, or with the wrong length, are ignored.
Negotiation runs on ``clk_sb``.

1. With ``CTRL.link_enable`` set, the manager sends capabilities, taken from
   ``CAP`` as it stood when ``link_enable`` rose.
2. When it has both sent its own and received the partner's capabilities,
   it resolves the parameters: 256-byte format if both sides offer it, else
   68-byte if both offer it; retry if both offer it; the lowest lane map that
   both offer. It then sends parameters. Capabilities from the partner are
   kept, whenever they arrive, until a link down from the partner, a failed
   round, a local drop or a reset of the sideband domain.
3. When the partner's parameters arrive and equal its own, link-up is
   passed to the ``clk_link`` domain with the parameters.
4. If no format or no lane map is common, or the parameters differ, the
   manager sends link down and waits for ``link_enable`` to fall and rise
   again. ``STATUS.nego_fail`` is then 1, and it clears when a new round
   starts after ``link_enable`` rises.

Capabilities received while the link is up, and link down, take the link
down, and negotiation restarts from step 1 while ``link_enable`` is set. A
link down received while the manager is idle starts nothing. When the link goes
down for a local cause, the manager sends link down to the partner. When
the manager leaves a reset of the sideband domain, it sends link down before
any other message, so that a partner which had resolved and was waiting for
parameters restarts with it. ``CAP`` writes take effect when
``link_enable`` next rises, ``PROTO`` writes at the next link-up.

Configuration channel
---------------------

Stack 0 reads and writes the adapter's registers through
``fdi0_lp_cfg``. Each request is one or two beats, and each gets a
completion of two beats on ``fdi0_pl_cfg``.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - content
   * - request 0
     - ``[31:28]``
     - opcode: 1 write, 2 read
   * - request 0
     - ``[27:20]``
     - tag, returned in the completion
   * - request 0
     - ``[7:0]``
     - register address
   * - request 1
     - ``[31:0]``
     - write data (writes only)
   * - completion 0
     - ``[31:28]``
     - 0xC
   * - completion 0
     - ``[27:20]``
     - tag
   * - completion 0
     - ``[3:0]``
     - status: 0 done, 1 unknown address or read-only, 2 malformed
   * - completion 1
     - ``[31:0]``
     - read data, 0 for writes

A request beat with ``fdi0_lp_cfg_sop`` at 0 where a request should start is
dropped. A beat with it at 1 in place of write data ends the write as
malformed (status 2) and starts a new request. An unknown opcode gets status 2.
Requests are served one at a time in order. ``fdi0_pl_cfg_rdy`` is 0 while a
completion waits, and drops at once when ``rst_link_n`` is asserted.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x00
     - ``CTRL``
     - ``[0]`` link_enable
     - RW
     - 0
     - starts negotiation; 0 takes the link down
   * - 0x01
     - ``CAP``
     - ``[1:0]`` formats, ``[2]`` retry, ``[7:4]`` lane maps
     - RW
     - 0x17
     - advertised capabilities
   * - 0x02
     - ``PROTO``
     - ``[2:0]`` stack 0, ``[6:4]`` stack 1
     - RW
     - 0x21
     - protocol identifiers; a write of 0 to a field keeps its value
   * - 0x03
     - ``REPLAY_TIMER``
     - ``[11:0]``
     - RW
     - 0x200
     - replay timer in cycles, 16 at least
   * - 0x04
     - ``REPLAY_LIMIT``
     - ``[3:0]``
     - RW
     - 4
     - replays without progress before a link error, 1 at least
   * - 0x08
     - ``STATUS``
     - see below
     - RO
     - 0
     - link status
   * - 0x09
     - ``CRC_ERRORS``
     - ``[15:0]``
     - RO
     - 0
     - received flits that failed CRC, saturating
   * - 0x0A
     - ``REPLAYS``
     - ``[15:0]``
     - RO
     - 0
     - replays started, the one after Retrain included, saturating
   * - 0x0B
     - ``PROTO_ERRORS``
     - ``[15:0]``
     - RO
     - 0
     - dropped FDI beats and sequence gaps, saturating

``STATUS``: ``[1:0]`` FDI state, ``[2]`` link up, ``[3]`` 256-byte format,
``[4]`` retry, ``[6:5]`` lane map, ``[7]`` nego_fail.

Bits outside a field read 0 and are ignored on write. ``REPLAY_TIMER`` and
``REPLAY_LIMIT`` take effect at once. A write whose field value is below
the minimum stores the minimum. A write to a read-only register, or to any other
address, changes nothing and gets status 1. The counters clear only at a
reset of the ``clk_link`` domain.

Resets
------

Each reset is asynchronous in assertion and synchronized in release, one
synchronizer per domain.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what follows
   * - ``rst_link_n``
     - FDI status reads Reset from the moment of assertion, ``fdiN_pl_trdy``
       and ``fdi0_pl_cfg_rdy`` drop at once, and every register of the
       domain returns to reset, ``CTRL.link_enable`` included. A level that
       says that the link domain was reset is held toward ``clk_sb`` until
       the sideband manager acknowledges it, however short the reset. The
       manager then sends link down if the link was up or being negotiated,
       drops link-up and waits for a new
       ``link_enable``. The link comes up again only through a new
       negotiation.
   * - ``rst_sb_n``
     - ``sb_rx_ready`` drops at once and the sideband manager returns to
       idle. Link-up is withdrawn, so the link domain shows Reset on FDI
       status at most 12 ``clk_link`` cycles after the assertion, while the
       reset lasts, and then discards the replay buffer. Configuration is kept,
       and negotiation restarts once the reset ends.

Every control output is defined from the first clock edge of reset on.
The data buses (``*_data``, ``fdi0_pl_cfg``) carry no reset, and their
content is undefined while their valid is 0.

No port accepts a transfer while the logic behind it is in reset. The
reset synchronizer of a domain releases it on the second rising edge of
its clock after the reset pin is released, so a ready output of that
domain rises at the earliest on the third edge. An access in the first cycle after a reset ends is either
taken or held off by its ready, never lost.
