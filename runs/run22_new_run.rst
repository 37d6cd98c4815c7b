Run 22: a new layout from the mended RTL
========================================

Run 22 tried the four receive and transmit fixes of release 1.2 as a new
run from the RTL rather than as an ECO. The fixes and ECO 1.1's receive
change were folded into ``rtl/`` (commit c29365c), and ``make final views
THREADS=8`` ran in the working folder from synthesis on. Nothing of its
layout is used.

What happened
-------------

The new synthesis placed differently from release 1.0, as any change of
the netlist does. Placement and the clock tree closed (setup +67.5 ps at
placement, +46.4 ps after the clock tree, flow's estimate), and the first
detailed route was clean. The routed timing was far worse than the
release's at the same stage, with long slew violations on the crossing
nets of the transmit path:

.. code-block:: text

   worst slack max -393.54      (7_route, flow's extraction)
   rebuffer25898/A   320.00  887.97 -567.97 (VIOLATED)      max slew
   ECO routed slack: setup -393.5 ps, hold 4.2 ps, 1585 slew and capacitance violations
   final | +0.7% | 19 | 2112 | 2006 | 0                       repair_design
   final | ... | -146.854 | -26734.9 | 612                     repair_timing -setup
   [INFO RSZ-0032] Inserted 1881 hold buffers.
   [WARNING GRT-9012] 33% of the die asks for more than detailed routing can fill,
                      up to 139% near (169.9, 83.2) um.
   [WARNING DRT-9910] 4013 violations are left after 8 rounds; this call does not close the route.
   ECO FAIL the routing of the ECO leaves violations

Release 1.0's run 16 met 1,230 violations at the same point and routed the
ECO clean. Here the 2,112 slew buffers and 1,881 hold buffers of the ECO
stage went mostly into the band between x = 156 and 240 um where the two
crossing buses pass (the implementation plan, Floorplan), and 3,622 of the
4,013 markers lie between x = 160 and 200 um. The worst path after the
repair ran from the arbiter's body register into the CRC of the same band.

Decision
--------

The crossing band is the known weakness of this floorplan, and the release
layout closed there only after runs 9 to 19. Closing a new placement would
take more runs of the same kind, so the fixes go into the released database
as a functional ECO instead (ECO 1.2, run 23), and commit 538d252 returned
the sources to release 1.0 with both changes as patches.

Not done: no timing or congestion fix of the new placement was tried, and
no sign-off check ran on it.
