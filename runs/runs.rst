Runs
====

One row for each run that decided something. Slack and TNS are in ps, the
worst over both clocks unless the row names them (``clk`` / ``aclk``), at SS
unless marked FF. Area is standard cells plus macros in um2. Records of each
run are beside this table.

RTL freeze was declared with run r03 (commit fa74984 RTL): the outline is
fixed at a core of 186.192 x 133.920 um and a die of 190.512 x 138.240 um
(26,336 um2). From then on an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - 29c534d
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 14,405
     - ``r01_trial_synthesis.rst``
   * - r02
     - see record
     - placement
     - +26.6 / +280.2
     - 0
     - not timed before the tree
     - not routed
     - not routed
     - 15,489
     - ``r02_placement.rst``
   * - r03
     - see record
     - clock tree
     - +11.1 (SS), +238.6 (FF)
     - 0
     - +12.2 (SS), +2.9 (FF)
     - not routed
     - not routed
     - 14,860
     - ``r03_placement_and_tree.rst``
   * - r04
     - see record
     - global route (stage stopped in its last report)
     - +1.6 (SS), +209.1 (FF)
     - 0
     - +10.6 (SS), +5.1 (FF)
     - 0
     - not routed
     - 14,860
     - ``r04_global_route.rst``
   * - r05
     - 64a605a
     - first route, recovery, GDS; partial sign-off
     - +3.5 (SS), +203.9 (FF)
     - 0
     - -13.9 (SS), -8.8 (FF)
     - 0
     - 0 router, sign-off drc passed
     - 14,921
     - ``r05_first_route.rst``
   * - r06
     - 2c003ad
     - whole sign-off, ``SIGNOFF PASS``
     - +3.1 (SS), +195.0 (FF)
     - 0
     - +17.9 (SS), +3.7 (FF)
     - 0
     - 0 router, sign-off drc passed
     - 14,922
     - ``r06_whole_signoff.rst``
   * - r07
     - 81fa4b4
     - clock tree study of r06; gated branch balance (``ct_3``) to global route, not taken
     - +3.0 (SS), +210.2 (FF)
     - 0
     - +23.7 (SS), +7.0 (FF)
     - 0
     - not routed
     - 14,993
     - ``r07_clock_tree_study.rst``
   * - r08
     - 48aa5f3
     - ECO buffer path on a copy of r06's routed database, 12 forced hold buffers
     - not timed, route not finished
     - n/a
     - not timed
     - 0
     - 14 router after five passes, not finished
     - r06 plus 12 BUFx2
     - ``r08_eco_route.rst``
   * - r09
     - 84dbebf
     - ``make signoff`` from a clean checkout, ``SIGNOFF PASS``; databases equal to r06's
     - +3.1 (SS), +195.0 (FF)
     - 0
     - +17.9 (SS), +3.7 (FF)
     - 0
     - 0 router, sign-off drc passed
     - 14,922
     - ``r09_clean_signoff.rst``
   * - r10
     - see record
     - release 1.1 ECO on the rebuilt 1.0 database: patch, hold repair, route of the changed nets
     - +3.1 (SS), +195.1 (FF)
     - 0
     - +25.3 (SS), +6.8 (FF)
     - 0
     - 0 router
     - 1.0 plus 80 cells, less 10
     - ``r10_eco1.rst``
   * - r11
     - 4278558
     - ``make signoff`` of 1.0 and 1.1 from a clean checkout, ``SIGNOFF PASS`` and ``--release`` passed for both; 1.0 databases equal to r10's
     - 1.1: +3.1 (SS), +194.1 (FF)
     - 0
     - 1.1: +25.3 (SS), +6.8 (FF); 1.0 as r09
     - 0
     - 0 router, sign-off drc passed
     - 1.0 plus 80 cells, less 10
     - ``r11_release.rst``
   * - r12
     - b8cc64e
     - 2.0 placement and clock trees with spare cells, five times each with equal databases; mirroring measured on 1.0 and replaced
     - +16.6 (SS, placement)
     - 0
     - n/a
     - n/a
     - n/a
     - 14,498 (placement)
     - ``r12_repeatable_spares.rst``
   * - r13
     - 486a4e3
     - repeat trials (5 placements, 5 trees equal, Intel Xeon); 2.0 closure run with the defect fixes to global route, 19 ps hold margin
     - -9.7 (SS, global route)
     - -82.3
     - +34.1 (SS), +17.9 (FF), global route
     - 0
     - n/a
     - 16,426 um2 (global route)
     - ``r13_defects_closure.rst``
   * - r14
     - dc7bc55
     - 2.0 closure run from r13's global route: detailed route, recovery, ECO, views, sign-off (SIGNOFF PASS)
     - +0.7 (SS), +242.5 (FF)
     - 0
     - +29.9 (SS), +12.0 (FF)
     - 0
     - 0
     - 16,426 um2
     - ``r14_routed_closure.rst``
   * - r15
     - fc9ab3d
     - 2.0 laid out again from synthesis with the record buffers: tree with gated branch balance, detailed route, recovery, ECO (setup missed, not signed off)
     - -6.9 (SS), +193.0 (FF)
     - -35.7
     - +38.0 (SS), +12.0 (FF)
     - 0
     - 0
     - 17,630 um2 (global route)
     - ``r15_record_buffers.rst``
   * - r16
     - f8887fd
     - 2.0 laid out again from synthesis with the record moves: tree, global and detailed route, recovery, ECO (views, sign-off and the final checks not run)
     - +0.6 (SS), +210.0 (FF), ECO stage's report
     - 0
     - +30.7 (SS), +11.0 (FF), ECO stage's report
     - 0
     - 0
     - 16,884 um2 (global route)
     - ``r16_record_moves.rst``
   * - r17
     - 27b24c3
     - r16 rebuilt from a clean cache on an AMD EPYC of family 25, model 17, with equal figures at every stage; views, own checks, sign-off (SIGNOFF FAIL on the clock slew at TT alone)
     - +0.6 (SS), +208.9 (FF)
     - 0
     - +30.7 (SS), +11.0 (FF)
     - 0
     - 0
     - 16,792 um2
     - ``r17_views_signoff.rst``
   * - r18
     - d995132
     - 2.0 with the slot maps, first form: placement, and the tree stage's leaf repair, stopped for an RTL change (setup missed at placement)
     - -76.8 (SS, placement)
     - -123,590
     - not timed before the tree
     - not routed
     - not routed
     - 18,272 um2 (placement)
     - ``r18_slot_maps.rst``
   * - r19
     - ed3746e
     - 2.0 with the slot maps and the tree stage's leaf repair, from synthesis: placement, tree, global route (its hold repair had not ended when the record landed)
     - +5.0 (SS), global route's setup repair
     - 0
     - in repair
     - 0
     - not routed
     - 19,554 um2 (tree)
     - ``r18_slot_maps.rst``
