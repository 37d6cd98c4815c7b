Tanglang-D2D implementation plan
================================

Tanglang-D2D is the die-to-die adapter for one UCIe advanced-package x64
module on the compute chiplet. It sits between two protocol stacks, each on
a 1,024-bit FDI, and the PHY on a 1,024-bit RDI. It packs and unpacks flits,
protects them with CRC, replays them by go-back-N retry from a replay buffer
of 16 SRAM macros, and negotiates the link with the partner die over the
sideband. The block is built flat on ASAP7 at 1.0 GHz as one level,
``d2d_adapter``. Four copies sit along the package edge, so the outline, pin
sides and clock insertion are part of the interface.

Ports, formats, registers and the behaviour at the ports are specified in
Interface and registers. This note covers the pipeline, sizes, clocking and
floorplan.

Throughput and formats
----------------------

The PHY runs 64 lanes at 16 GT/s, so one beat of 1,024 bits (128 B) passes
each way in every ``clk_link`` cycle: 128 GB/s per direction.

* 256-byte flits take two beats, so one flit leaves every two cycles.
* 68-byte flits are 17 dwords and are packed back to back, so 32/17 = 1.88
  flits leave per cycle. Each FDI beat carries up to two 64-byte payloads.
  The transmitter needs two flits in 15 cycles out of 17 and one in the
  other two (the reference model prints the pattern with ``python3 model/d2d_model.py figures``).
* Our transmitter runs continuously once the link is Active and fills idle
  places with NOP flits. The receiver does not rely on that from the
  partner.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - sinks
   * - ``clk_link``
     - 1.0 ns at SS, 0.63 V, 100 C
     - the datapath, retry, configuration and the 32 clock pins of the macros
   * - ``clk_sb``
     - 5.0 ns, asynchronous to ``clk_link``
     - the sideband link manager

Uncertainty is 30 ps for setup and 10 ps for hold on both clocks, with 5%
on-chip variation early and late, and 10% on the macros, whose Liberty is
typical only. The modes are ``func`` and ``scan_shift``. In ``scan_shift``
both clocks run at 10 ns and ``scan_en`` and ``scan_mode`` are 1.

Each domain has one reset synchronizer, asynchronous in assertion and
synchronous in release. Every other register takes its synchronous output,
because the kit's scan flops have no reset pin. In ``scan_mode`` the pin's
assertion passes straight through the synchronizer, so that reset is
controllable in test; its release still takes two edges. The bypass is an
OR that ``scan_mode = 0`` holds at 1, so in functional mode the constant
cuts the pin's path to the registers for timing and for the crossing check.
Wide data registers carry no reset.

Crossings between the domains are few and slow.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - content
     - scheme
   * - ``clk_link``
     - ``clk_sb``
     - capabilities and link enable
     - held bus, request/acknowledge handshake
   * - ``clk_sb``
     - ``clk_link``
     - parameters and link-up
     - held bus, request/acknowledge handshake
   * - ``clk_link``
     - ``clk_sb``
     - the link domain was reset
     - sticky level until acknowledged
   * - ``clk_sb``
     - ``clk_link``
     - the sideband domain is out of reset
     - level

Link-up travels inside the parameter bus, so it never arrives ahead of the
format that it belongs to.

Pipeline
--------

Each stage is one register.

.. list-table:: Transmit
   :header-rows: 1

   * - stage
     - unit
     - work
   * - T0
     - ``tx_ingress`` (one per stack)
     - FDI input registers below their pins
   * - T1
     - ``tx_ingress`` (one per stack)
     - input buffer of four beats, ``pl_trdy``
   * - T2
     - ``tx_arbiter``, ``retry_tx``
     - round robin per flit, sequence number, replay buffer write
   * - T3
     - ``retry_tx``, ``crc_gen``
     - new or replayed flit, header with Ack or Nak, CRC
   * - T4
     - ``tx_packer``
     - 68-byte flits packed across beats, 256-byte halves passed
   * - T5
     - ``tx_egress``
     - RDI output registers

.. list-table:: Receive
   :header-rows: 1

   * - stage
     - unit
     - work
   * - R1
     - ``rx_ingress``
     - RDI input registers
   * - R2
     - ``rx_aligner``
     - flit boundaries at dword granularity, up to two 68-byte flits per beat
   * - R3
     - ``crc_check``
     - CRC of each 68-byte flit or each 126-byte half
   * - R4
     - ``retry_rx``
     - sequence check, Ack and Nak extraction, first half held until the second checks
   * - R5
     - ``rx_demux``
     - each flit steered to its stack
   * - R6
     - ``rx_egress`` (one per stack)
     - FDI output registers

Latency
~~~~~~~

Latency is counted in ``clk_link`` edges from the edge that samples a beat
at the input pins to the edge that launches it at the output pins, both
included. The limit is 8 each way, which the partner die's replay window
assumes.

.. list-table::
   :header-rows: 1

   * - path
     - cycles
     - why
   * - transmit, 68-byte
     - 6, or 7 for a flit that straddles two beats
     - its tail leaves one beat later
   * - transmit, 256-byte
     - 7, or 8 behind the first half of a NOP flit
     - a flit is granted only with both halves held
   * - receive, 256-byte
     - 6 to the first half
     - half 0 waits in R4 for the check of half 1
   * - receive, 68-byte
     - 7 for a flit that straddles beats, from its first dword
     - the aligner waits for the last dword

The testbench measures the worst case over formats and dword offsets and
prints it as ``FIGURE tx_latency_cycles`` and ``FIGURE rx_latency_cycles``.

Retry and replay buffer
-----------------------

Retry follows UCIe's rules (Specification, section Retry Rules) with 8-bit
sequence numbers 1 to 255 and at most 127 unacknowledged flits. The replay
buffer is 16 two-port ``fakeregfile_128x64`` macros. A row is 1,024 bits, and
macro ``k`` holds bits ``[64k+63:64k]``.

Slots are addressed by a free-running pointer of their own, never by the
sequence number, because sequence numbers skip 0 and wrap with an odd
period. Each slot keeps its stack id in a flop beside the macros. Its
sequence number is not stored: the slot pointer and the sequence counter
advance together on every stored flit, and at most 127 flits are
outstanding, so the number of any live slot follows from the oldest one.
This saves 2,048 flops and two 256-way read multiplexers against a stored
copy. The pipeline model stores the numbers per slot, so the rebuilt
numbers rest on the testbench, whose window and wrap run replays across
the wrap from 255 to 1.

.. list-table::
   :header-rows: 1

   * - format
     - slots
     - window
     - round trip covered
   * - 256-byte
     - 64 flits in 128 rows
     - 64 flits
     - 128 beats, 128 ns
   * - 68-byte
     - 256 payloads, 128 rows in each of two banks
     - 127 flits (sequence space)
     - 127 x 17 / 32 = 67.5 beats, 67 ns

In 68-byte mode the macros form two banks of eight (bits ``[511:0]`` and
``[1023:512]``), and slot ``s`` goes to bank ``s mod 2``. The two flits of one
cycle always land in different banks, across the sequence wrap too, and
both banks can be read in one cycle with their own addresses. The flit
header is rebuilt on replay from the stored sequence number and stack id,
and Ack/Nak and CRC are always recomputed.

The requirements accept 32 to 64 flits of depth. The sequence space caps
68-byte mode at 127 flits, 67 ns, which is above the 64 ns that the smaller
depth would give.

The rules were model-checked in Murphi before the retry RTL was written.
Retry model checking gives what the models cover and leave out.

Macro power
~~~~~~~~~~~

The kit's Liberty charges 1.345 pJ on every edge of both macro clock pins,
so a macro with both clocks free-running draws 4 x 1.345 pJ x 1 GHz = 5.4 mW,
against the 2.5 mW that the requirements assume. We gate ``wclk`` except
while writing and ``rclk`` except while replaying. At full rate in 256-byte
mode every macro is written in every cycle, which gives 2.7 mW a macro and
43 mW for the row. The power grid over the row is sized for that figure, and
nothing is added to sign-off's power on top of the Liberty.

Size
----

The plan counted about 21,000 flops (transmit 11,800, receive 8,900, slot
array 2,300), 20,000 gates of CRC trees and 10,000 of packer and aligner
shifters, so 50,000 to 55,000 cells and about 11,000 um2 of cells with scan.
The 16 macros add 16 x 8.36 x 33.6 = 4,494 um2. The trial synthesis replaces
these estimates in `Trial synthesis`_.

Trial synthesis
~~~~~~~~~~~~~~~

The first synthesis of the full RTL at the slow corner in LVT gave
87,760 cells and 23,988 flops after the scan swap, with 14,041 um2 of
standard cells. The flops are close to the count above; the logic is
larger, mostly because the kit's flops have only an inverted output and
every wide register has a select in front of it. The replay depth could
move the count by under 1%, because sequence numbers are not stored per
slot, so we keep 64 flits and correct the planned size to about 88,000
cells. The specification's planned size of 100,000 cells covers it.

At 48% utilization the cells and macros give this outline.

.. list-table::
   :header-rows: 1

   * - 
     - width um
     - height um
     - area um2
   * - die
     - 349.002
     - 116.370
     - 40,613
   * - core
     - 344.682
     - 112.050
     - 38,622

The transmit region runs from the west core edge to x = 215.8 um, 62% of
the core width, and the macro row takes 188.1 um of it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 15d2f7e, whose synthesis gives the outline
above: a die of 349.002 x 116.370 um (40,613 um2) and a core of 344.682 x
112.050 um (38,622 um2), 3:1 with long edges north and south. From here an
RTL change needs a reason from a report, a review finding or a failing
test, and it keeps this outline.

Two changes followed the freeze. The testbench's retry counterexample run
found that the receiver judged each beat by the RDI state of the cycle
before it, so it took a beat sent during a one-cycle Retrain and dropped
the first beat after it. The state is now registered beside the beat
(commit 163f237), which adds one flop and leaves the outline as it is.
Sign-off's crossing check then found the raw link reset reaching 629
registers, because synthesis had merged the test bypass into the logic
behind it; the bypass became an OR that the test pin holds constant
(commit 231a81b).

A third change followed the first whole sign-off (run 8). Its slow-corner
setup failed by 296 ps on 369 paths, all from the FDI data pins into the
input buffers, because each pin fed four entries up to 300 um away within
the 0.55 ns that the port budget leaves. The FDI inputs now pass through
a register below their pins (stage T0) before the buffer, and
``pl_trdy`` counts the beat that may stand in that register. Transmit
latency grows by one cycle (see Latency), which brings 256-byte flits to
the specification's limit. The change adds 2,054 flops and keeps the
outline, and was reviewed as the third round of the design review.

After release 1.0 the RTL in ``rtl/`` stays frozen, and later changes are
ECOs on its routed database with their RTL as patches in ``eco/``. ECO 1.2
(release 1.2) holds ECO 1.1's receive change and four fixes of release 1.1,
and adds 2 registers and 104 other cells (run 24). A new run from the mended RTL
did not route in the crossing band (run 22). ECO 1.3 (release 1.3) stands
on ECO 1.2's routed database and adds an AND5 and an inverter to the
transmit output registers (run 26).

Floorplan
---------

The outline is a 3:1 rectangle with long edges north and south, fixed at
48% utilization at RTL freeze. Signal routing uses M1 to M7, and M8 and M9
carry the power mesh.

* The die is split by direction, not by stack. The transmit datapath fills
  the west part and the receive datapath the east part. Only two buses
  cross the boundary: stack 1's transmit data going west and stack 0's
  receive data coming back. That is 2,048 wires, against about 4,000 for a
  split by stack.
* Every 1,024-bit bus has its pins in lane order, byte ``b`` next to byte
  ``b + 64``, as the PHY stripes bytes across its lanes. The datapath keeps
  that order, so 256-byte flits pass straight down and a 64-byte payload
  moves between the halves of a beat within a few microns.
* The macros form one row across the north part of the transmit region, in
  mirrored pairs (MY, R0) whose pin edges face a shared channel. Pair ``k``
  holds macros ``k`` and ``k + 8``, which lie under the same lane-ordered
  bytes. The pairs stand 2 um apart, because abutted pairs left the
  router's spacing faults at their pin edges, so the row is 188.1 um long.
  It starts 30.24 um below the north edge. The transmit region is sized
  from the row.
* The row is kept out of the rotator's band. A band of rows north of it
  holds the T0 and T1 registers and stack 0's receive output registers,
  and the rest of the transmit pipeline lies south of it.
* Stack 0's receive output registers and both stacks' T0 input registers
  are placed below their own pins before the rest of the placement, so
  the buses cross the die register to register. Stack 1's registers take
  the top rows. Stack 0's stand about 20 um lower, just above the macro
  row, so that the receive bus arrives there while stack 1's transmit bus
  leaves along the north edge. With all of them in the top rows the router
  detoured crossing wires by up to 240 um where the pins of the two stacks
  meet (run 9).
* The crossing still asks for more horizontal tracks than the band above
  the row holds between x = 156 and 240 um, so the router takes some
  crossing nets down to the south edge and back, up to 290 um for 100 um of
  half-perimeter. A last stage after the ECO therefore puts a buffer
  halfway along the routed path of every net within 30 ps of the slew
  limit, where the old wire leaves free tracks for both halves, and routes
  only those nets again (runs 15 to 17).
* RDI transmit pins lie under the transmit region and receive pins under
  the receive region. The sideband, its synchronizers and both reset
  synchronizers sit at the south-west corner.
* North-edge pins alternate between M5 and M7, and the long crossings run
  on M4 and M6 with repeaters.

Clock tree and power grid
-------------------------

One ``clk_link`` tree grows from the south-centre pin as a balanced trunk
over the core, with the 32 macro clock pins on the register tree. The
targets are at most 350 ps of insertion at every flop and macro clock pin,
and at most 80 ps of skew within ``clk_link``, macros included. Macro inputs
come from registers on the macro's own clock leaf, and the hold cells that
the macros' 50 ps hold time needs are placed in the channels. Hold buffers
must stay under 10% of standard-cell area, and SLVT cells under 25% of the
cells.

The tree is built of SLVT buffers. No repair step may use SLVT cells.
Only the last ECO swaps cells on failing paths to their SLVT twins, and
the split stage's buffers are SLVT. With LVT buffers the slow-corner
insertion reached 350.7 ps at the port registers (run 8). The ECO keeps the
clock routes when it routes the data nets again, since a rerouted branch
added 17 ps (run 16). The SLVT tree gives 343.2 ps of insertion and
66.7 ps of skew in run 17 with the router's extraction, and 336.0 ps and
60.3 ps with sign-off's parasitics, which the clock report reads from
run 19 on. SLVT cells are 2.71% of the cells.

The power grid runs from M1 rails through sparse middle-layer straps to an
M8/M9 mesh. Static IR drop must stay within 3% on each rail. M8 and M9
carry no signals, so their straps stand at 10.8 um, half the pitch of the
M7 straps. At the M7 pitch the drop reached 3.68% in the north rows (run
8), which lay 17 um from the nearest M8 strap; at 10.8 um it is 2.85%
(run 17, 128.6 mW at the workload's activity). Both figures are estimates,
because the macros' power comes from their typical-only Liberty view.

Known weaknesses
----------------

These were found by the unit and top-level testbenches, by the models, by
the flow's runs or by reading the design, and are open.

* A pause flit that arrives corrupted is not recognized, so the receiver
  loses flit framing until the partner pauses again or the link retrains.
  Replay alone does not restore framing.
* The sideband messages carry no round number. A parameters message sent
  just before a link-down message can be judged in the partner's next
  round, which then fails negotiation and needs ``link_enable`` toggled.
* In release 1.0, if half 0 of a 256-byte flit failed its CRC and the
  stream restarted before half 1 arrived, the error was neither counted nor
  answered by a Nak. ECO 1.1 (release 1.1) takes the error on half 0 as it
  arrives.
* Only Retrain clears the receiver's trust flag. After another restart of
  the stream (a short Reset or LinkError of the RDI state with the link
  up) the receiver relies on the partner's first payload flit being
  explicit, as the adapter's own transmitter sends it. A partner that sends
  an implicit one first has it delivered under the wrong number.
* A Nak formed in the last cycles before the RDI state leaves Active is cut
  with its beat and not sent again. Retrain's replay or the partner's
  replay timer recovers the flit.
* Only Retrain starts a replay. After a short Reset or LinkError of the RDI
  state with the link up, the flits cut in flight come back through the
  partner's Nak or replay timer.
* With retry off, flits in flight at a retrain are lost, as UCIe allows
  without retry.
* The testbench cannot vary the synchronizer latency between 2 and 3
  cycles (review finding 6), because it cannot reach inside the design.
* The two crossing buses share the north band with the macro row's band,
  and the router still detours some crossing nets after the ECO. The split
  stage mends their slew afterwards, but the detours cost wire and power,
  and a floorplan that gives each crossing bus its own height would remove
  them.
* The 256-byte transmit latency is 8 cycles, the specification's limit, since
  the FDI pin registers were added. Any further transmit stage breaks it.
* The router's extraction gives the same resistance as sign-off's but
  about 15% more capacitance, so the flow's own timing is pessimistic
  (run 18: setup +11.9 ps and hold +3.7 ps in the flow's final report,
  against +26.2 ps and +5.9 ps at sign-off). The flow closes with that
  margin, and the hand-off views and the clock report use sign-off's
  parasitics instead.
* The timing models carry the block's derates in their setup and hold
  checks but not in their clock-to-output arcs, which the top derates
  itself. The hold check of ``fdi0_lp_cfg_rdy`` reads 5.1 ps above the
  routed path at the slow corner and 2.6 ps at the fast one, which is
  pessimistic and not explained (view check, run 19).
