Runs 9 to 11: FDI pin registers and the crossing at the north edge
===================================================================

Run 8's sign-off failed setup on 369 paths, all from the FDI data pins into
the input buffers, by up to 296 ps at the slow corner. Each pin fed four
entries up to 300 um away, through a weak input buffer, within the 0.55 ns
that the port budget leaves:

.. code-block:: text

   -0.2957 Startpoint: fdi1_lp_data[630] (input port clocked by clk_link)
           Endpoint: u_tx.u_ingress1.g_entry[2].data_q[630]$_DFF_P_
     54.8373  0.3603  0.0883  0.9037 ^ input15875/Y (BUFx2_ASAP7_75t_L)
     21.2900  0.3933  0.4469  1.3506 v rebuffer1201/Y (INVx1_ASAP7_75t_L)

Changes for run 9
-----------------

* RTL (commit f734b9f): the FDI inputs pass through a register under their
  pins (stage T0) before the input buffer, and ``pl_trdy`` counts the beat
  that may stand there. The bench keeps 1.000 beats per cycle each way;
  transmit latency is 7 cycles for 68-byte flits and 8 for 256-byte flits.
  Synthesis gives 91,975 cells.
* The clock tree is built of SLVT buffers. Slow-corner insertion falls
  from 350.7 ps (run 8) to 319.2 ps, skew is 40.6 ps (project's clock
  report on run 9).
* M8 and M9 straps at 10.8 um. The sign-off's ir check on run 9 reads
  2.56% of drop (17.9 mV at 128 mW), against 3.68% in run 8 (estimates on
  the macros' typical-only view).
* repair_design keeps 30% slew and 20% capacitance margin, and the ECO
  repairs setup with 20 ps of margin.

Run 9: crossing wires detoured at the north edge
------------------------------------------------

Run 9 placed all 3,072 pin registers in the top 32 rows. Placement and the
tree met timing (+71.9 ps and +39.1 ps), but the routed database missed by
205 ps, with 2,245 slew and capacitance misses, and after the ECO's repair
and full reroute by 139.5 ps, with 714 slew misses. The failing nets were
short in placement and long in the route:

.. code-block:: text

   NET _041085_ driver _108183_ INVx1_ASAP7_75t_L wire 251.822 um hpwl 35.391 fanout 2

Of the 16,137 two-pin nets longer than 5 um in run 9's final database, 912
were routed at more than twice their half-perimeter plus 20 um, by up to
241 um, and nearly all of them lay at x = 150 to 250 um, y = 100 to 114 um.
On the same tree routed with 20% of each layer held back (the first attempt
below), 732 of the 853 nets with a slew miss before the ECO were such
detours.
That is where the two crossing buses met: stack 1's transmit data leaving
its registers in the east top rows, and stack 0's receive data arriving at
its registers in the west top rows, both along the north edge and through
the point where the pins of the two stacks meet. The router's repair round
(below) named the tightest spot at (171.0, 114.0) um, with demand at 412%
of what detailed routing can fill, when a second repair round was tried
on run 9's ECO database.

Runs 10 and 11: the registers moved
-----------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - pin registers
     - routed WNS / TNS ps
     - after the ECO, WNS / TNS ps
     - slew misses after the ECO
     - hold ps
   * - 9
     - all in the top rows
     - -204.8 / -13,087
     - -139.5 / -8,732
     - 714 (and 6 capacitance)
     - +4.5
   * - 10
     - all 72 rows lower, above the macro row
     - -163.2 / -33,273
     - -69.4 / -3,048
     - 253
     - +1.7
   * - 11
     - stack 1's in the top rows, stack 0's 72 rows lower
     - -114.1 / -17,239
     - -35.4 / -495
     - 326 (and 7 capacitance)
     - +6.0

In run 10 the crossing moved with the registers, and the tightest spot
with it, to (171.0, 88.9) um. Run 11 splits the two buses: stack 1's
transmit data leaves along the north edge, and stack 0's receive data
arrives 20 um lower. Its two-pin detours fall from 912 to 600 (run 10's
count; run 11's was not counted), and its ECO ends 35.4 ps short. The
figures are the flow's own extraction at the slow corner. Run 11's settings
are those of commit b8d952b, which the sign-off run rebuilds.

Tried and dropped
-----------------

.. list-table::
   :header-rows: 1

   * - attempt
     - on
     - result
   * - global route with 20% of each layer held back
     - run 9's tree
     - routed WNS -164.1 ps, but the ECO's reroute stopped with 15,890 violations
   * - 45% of each layer held back over x = 110 to 262 um, y = 88 um to the edge
     - run 9's tree
     - the router still had 202,999 violations after 7 passes; stopped
   * - a second repair round that routes only the touched nets, hold included
     - run 10's ECO
     - routed clean after 27 minutes, but 1,281 hold buffers moved 2,824 nets, and setup fell to -168.6 ps with 285 slew misses
   * - the same round without hold repair
     - run 11's ECO
     - 63 violations left after 11 rounds; a further call of the router rose to 295; stopped
   * - a second full ECO round
     - run 11's ECO
     - 1,125 more buffers; the reroute ended with 942 violations

What stays open
---------------

Run 11's figures are the flow's estimate; the sign-off run records its own.
The remaining setup misses are long control fan-outs into the arbiter
(``u_tx.fmt256_copy[2]`` and the input buffers' read pointers into
``u_tx.u_arbiter.new_body_q``), and the slew misses are long crossing nets
that the ECO's full reroute detours again. The crossing still shares the
north half of the die with the macro row's band, so the next step is a
floorplan that gives the two crossing buses their own height, and RTL that
copies the arbiter's control registers closer to their loads.
