Runs
====

One row per run of the flow. Setup slack (WNS, TNS) is at the slow corner
in ``func`` with 5% OCV and the specification's uncertainty; hold is the
worst over the slow and fast corners; ideal clocks before the clock tree.
DRC is the router's count. Records of the runs that decided something are
beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - cell area um2
     - record
   * - run1
     - b2f417b
     - global-route trial
     - -168.3 (placement)
     - -1,664
     - -12.4
     - 0
     -
     - 13,950
     - Run 1: trial synthesis and global-route trial
   * - run2
     - b2f417b
     - detailed route, stopped
     - -481.6 (clock tree)
     - -286,757
     - +3.6
     - 3
     - 437,299
     - 18,788
     - Run 2: reset paths and a router that gave up
   * - run3
     - 3be17d3
     - clock tree
     - +6.9
     - 0
     - +5.3
     -
     -
     - 17,850
     - Run 3: placement and clock tree with timing met
   * - run4
     - 239083a
     - detailed route, stopped
     - -288.5 (global route)
     - -44,150
     - -5.2
     - 0
     - over 600,000
     -
     - Runs 4 to 8: a clean route at the fixed outline
   * - run5
     - 239083a
     - detailed route, stopped
     - -112.8 (global route)
     - -3,099
     - +3.8
     - 0
     - 215,664
     -
     - Runs 4 to 8: a clean route at the fixed outline
   * - run6
     - 239083a
     - ECO, stopped
     - -300.5 (route)
     - -52,737
     - +1.9
     - 0
     - 0 (route), 4,053 (ECO)
     -
     - Runs 4 to 8: a clean route at the fixed outline
   * - run7
     - 8f89700
     - hand-off views
     - -228.8 (final)
     - -20,235
     - +1.0
     - 0
     - 0
     - 18,584
     - Runs 4 to 8: a clean route at the fixed outline
   * - run8
     - 8f89700
     - hand-off views
     - -334.1 (final)
     - -32,077
     - +5.1
     - 0
     - 0
     - 18,643
     - Runs 4 to 8: a clean route at the fixed outline
   * - run8 sign-off
     - 8f89700
     - whole sign-off
     - -296 (sign-off, SS)
     -
     - +3.5
     - 0
     - 0
     - 18,643
     - Run 8: the first whole sign-off
   * - run9
     - f734b9f
     - final database
     - -139.5 (final)
     - -8,732
     - +4.5
     - 0
     - 0
     - 19,825
     - Runs 9 to 11: FDI pin registers and the crossing at the north edge
   * - run10
     - f734b9f
     - ECO
     - -69.4 (ECO)
     - -3,048
     - +1.7
     - 0
     - 0
     - 19,715
     - Runs 9 to 11: FDI pin registers and the crossing at the north edge
   * - run11
     - b8d952b
     - ECO
     - -35.4 (ECO)
     - -495
     - +6.0
     - 0
     - 0
     - 20,156
     - Runs 9 to 11: FDI pin registers and the crossing at the north edge
   * - run12 sign-off
     - 7ae20eb
     - make signoff
     - -18.7 (sign-off, SS)
     - -65
     - +6.2
     - 0
     - 0
     - 19,998
     - Runs 12 and 13: make signoff from clean checkouts
   * - run13 sign-off
     - 6c7acae
     - make signoff
     - +22.1 (sign-off, SS)
     - 0
     - +6.2
     - 0
     - 0
     - 19,998
     - Runs 12 and 13: make signoff from clean checkouts
   * - run14
     - 5883ec0 and a changed scan reorder
     - final database
     - +13.8 (final; -146.0 after the ECO)
     - 0
     - -12.6
     - 0
     - 0
     - 20,165
     - Runs 12 and 13: make signoff from clean checkouts
   * - run15 sign-off
     - 59dbe45
     - make signoff, stopped in the constraint audit
     - +22.1 (sign-off, SS)
     - 0
     - +6.2
     - 0
     - 0
     - 19,998
     - Runs 15 to 18: detoured nets split along their routes
   * - run16 sign-off
     - aa2b27e
     - make signoff
     - +30.6 (sign-off, SS)
     - 0
     - +6.6
     - 0
     - 0
     - 20,131
     - Runs 15 to 18: detoured nets split along their routes
   * - run17
     - d3cfa75
     - final database, sign-off of the layout checks
     - +26.2 (sign-off, SS)
     - 0
     - +5.9
     - 0
     - 0
     - 20,034
     - Runs 15 to 18: detoured nets split along their routes
   * - run18 sign-off
     - 375f5cd
     - make signoff, SIGNOFF PASS
     - +26.2 (sign-off, SS)
     - 0
     - +5.9
     - 0
     - 0
     - 20,034
     - Runs 15 to 18: detoured nets split along their routes
   * - run19 release
     - 7160795
     - make signoff --release, SIGNOFF PASS
     - +26.2 (sign-off, SS)
     - 0
     - +5.9
     - 0
     - 0
     - 20,034
     - Run 19: release 1.0
   * - run20 ECO 1.1
     - ec5f750
     - ECO on run 19's database, sign-off with --record, SIGNOFF PASS
     - +26.2 (sign-off, SS)
     - 0
     - +5.9
     - 0
     - 0
     - 20,035
     - Run 20: ECO 1.1
   * - run21 ECO 1.1 release
     - 4373776
     - make signoff-eco1 --release on a fresh clone's release build, SIGNOFF PASS
     - +26.2 (sign-off, SS)
     - 0
     - +5.9
     - 0
     - 0
     - 20,035
     - Run 21: ECO 1.1 with the release bars
   * - run22 new run
     - c29365c
     - flow from the mended RTL, stopped at the routed ECO stage (4,013 routing violations)
     - -146.9 (after the ECO's repair, flow's extraction)
     - -26,735
     - +4.2
     - 0
     - 4,013
     -
     - Run 22: a new layout from the mended RTL
   * - run23 ECO 1.2
     - a6e5a27
     - ECO on release 1.0's database, sign-off without the constraint audit, faults and record
     - +25.9 (sign-off, SS)
     - 0
     - +5.9
     - 0
     - 0
     - 20,039 (project's script)
     - Run 23: ECO 1.2
   * - run24 ECO 1.2 record
     - 5d21869
     - make signoff-eco2 --record, a repeater on the one slew miss; SIGNOFF PASS without the release bars
     - +29.1 (sign-off, SS)
     - 0
     - +5.9
     - 0
     - 0
     - 20,039
     - Run 24: ECO 1.2, the whole sign-off with --record
   * - run25 ECO 1.2 release
     - 97ff3ca
     - make signoff-eco2 --release on the working folder's release build, SIGNOFF PASS
     - +29.1 (sign-off, SS)
     - 0
     - +5.9
     - 0
     - 0
     - 20,039
     - Run 25: ECO 1.2 with the release bars
   * - run26 ECO 1.3 record
     - 6e181ef
     - make signoff-eco3 --record, ECO 1.3 on ECO 1.2's database; SIGNOFF PASS without the release bars
     - +26.1 (sign-off, SS)
     - 0
     - +5.9
     - 0
     - 0
     - 20,039
     - Run 26: ECO 1.3, the whole sign-off with --record
   * - run27 ECO 1.3 release
     - 2ccce69
     - make signoff-eco3 --release on the working folder's ECO 1.2 and release builds, SIGNOFF PASS
     - +26.1 (sign-off, SS)
     - 0
     - +5.9
     - 0
     - 0
     - 20,039
     - Run 27: ECO 1.3 with the release bars
