Runs
====

Every figure is func at SS unless a column says otherwise. Timing before the clock tree is
on placement parasitics with ideal clocks. A dash means the stage did not produce it.

Every timing figure here and in the run records is an estimate where its path meets an SRAM,
since the SRAMs have a typical view only and take a 10 % derate at every corner. Every IR drop
and power figure is an estimate, since it rests on the specification's macro power (3 mW for
each data macro and 1.5 mW for each other macro).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (µm²)
     - Instances
     - Record
   * - place_1
     - ``84164e0``
     - detailed placement, no timing repair
     - -360.0
     - -415.2
     - -
     - 0
     - -
     - -
     - -
     - place_1.rst
   * - place_2
     - ``ff5e8fa``
     - detailed placement, no timing repair
     - -193.8
     - -32.3
     - -
     - 0
     - -
     - 3,550 (synthesis)
     - 34,341
     - place_2.rst
   * - place_3
     - ``ec617df`` in progress
     - detailed placement, stitched scan, setup repair
     - +4.4
     - 0.0
     - -
     - 0
     - -
     - -
     - 34,345
     - place_3.rst
   * - place_4
     - ``ec617df``
     - detailed placement, stitched scan, setup repair
     - 0.0
     - 0.0
     - -
     - 0
     - -
     - -
     - -
     - place_4.rst
   * - pdn_1
     - ``ec617df``
     - power grid on the placed design, IR estimate
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - pdn_1.rst
   * - cts_1
     - ``ec617df``
     - clock tree, setup and hold repair
     - -19.7
     - -0.13
     - -20.1 (FF)
     - -
     - -
     - -
     - 43,528
     - cts_1.rst
   * - route_1
     - ``ec617df``
     - global route with repair; detailed route started
     - -34.9
     - -
     - +7.8
     - 0
     - -
     - -
     - -
     - route_1.rst

   * - place_5
     - ``a76f125``
     - clean checkout: padded placement, stitched scan, setup repair
     - -3.4
     - -0.004
     - -
     - 0
     - -
     - -
     - -
     - pass_1.rst
   * - cts_2
     - ``a76f125``
     - clock tree with balanced levels, setup and hold repair
     - -12.2
     - -0.11
     - +6.5 (FF)
     - -
     - -
     - 21,034 (with macros)
     - -
     - pass_1.rst
   * - route_2
     - ``a76f125``
     - global route with repair; detailed route, passes 0 to 5
     - +0.1 (global route)
     - -
     - +15.0 (global route)
     - 0
     - 19
     - -
     - 49,477
     - pass_1.rst
   * - pass_1
     - ``a76f125``
     - fill, GDS, views, whole sign-off run (SIGNOFF FAIL)
     - -33.1
     - -0.074
     - +0.8 (FF)
     - 0
     - 19 (router)
     - 5,802
     - 44,468
     - pass_1.rst
   * - cts_3
     - ``a76f125``
     - clean checkout of ``2575e26``: far clock sinks buffered, setup and hold repair
     - -23.1
     - -0.073
     - -9.5 (FF)
     - -
     - -
     - -
     - -
     - pass_2.rst
   * - route_3
     - ``a76f125``
     - global route with two rounds of repair (``217525e``); detailed route, passes 0 to 5
     - +11.7 (global route)
     - -
     - +10.0 (global route)
     - 0
     - 13
     - -
     - 47,333
     - pass_2.rst
   * - pass_2
     - ``a76f125``
     - ECO swaps at the slow corner (``0858e81``), fill, GDS, views, whole sign-off run
       (SIGNOFF OPEN)
     - -15.4
     - -0.015
     - +4.5 (FF)
     - 0
     - 13 (router); sign-off drc passes
     - 6,097
     - 47,354
     - pass_2.rst
   * - cts_4
     - ``a76f125``
     - clean checkout of ``e3466e1``, fanout limit (``519ed1b``); the tree stage at ``6de625f``
     - -27.4
     - -0.522
     - +1.2 (FF)
     - -
     - -
     - -
     - -
     - pass_3.rst
   * - route_4
     - ``a76f125``
     - global route with the SDC read after the estimates; detailed route, passes 0 to 5
     - +14.7 (global route)
     - -
     - +14.4 (global route)
     - 0
     - 28
     - -
     - 46,360
     - pass_3.rst
   * - pass_3a
     - ``a76f125``
     - ECO swaps alone (no cell swapped), fill, GDS, views, whole sign-off run (SIGNOFF FAIL)
     - +10.4
     - 0
     - -1.6 (FF)
     - 0
     - 28 (router); sign-off drc 4
     - 5,996
     - 46,360
     - pass_3.rst
   * - pass_3
     - ``a76f125``
     - routed ECO (``8446a1e``, ``3d6ab97``), fill, GDS, views, whole sign-off run
       (SIGNOFF OPEN)
     - +9.9
     - 0
     - +4.7 (FF)
     - 0
     - 2 shorts (router); sign-off drc passes
     - 6,001
     - 46,399
     - pass_3.rst
   * - pass_4a
     - ``a76f125``
     - on the route of pass 3: routed ECO with port registers moved to other leaves and a
       cell moved clear of a via stack (``0d4a88c``), fill, GDS, views, whole sign-off run
       (SIGNOFF FAIL: two pending rows with nothing under them, one M6 spacing)
     - +9.8
     - 0
     - +5.2 (FF)
     - 0
     - 5 (router); sign-off drc 2 (one M6 spacing)
     - 6,002
     - 46,400
     - pass_4.rst
   * - pass_4
     - ``a76f125``
     - on the route of pass 3: the ECO of pass_4a with a second routed round (``ad5450b``),
       fill, GDS, views, whole sign-off run (SIGNOFF PASS)
     - +10.0
     - 0
     - +5.7 (FF)
     - 0
     - 1 (router, tree-rule spacing only); sign-off routing and drc pass
     - 6,002
     - 46,400
     - pass_4.rst
   * - pdn_2
     - ``a76f125``
     - power grid attempts on the placed design of ``c1debee``, IR estimate at SS: M9 only
       3.09 % VDD, 2.26 % VSS; M8 between the rails with the new M9 straps 1.32 % and 2.00 %
     - 0.0
     - 0.0
     - -
     - 0
     - -
     - -
     - -
     - pdn_2.rst
   * - cts_5
     - ``a76f125``
     - build of ``c1debee`` with the grid of ``cb8dc4c``: clock tree, setup and hold repair
     - -48.6
     - -0.90
     - +1.7 (FF)
     - -
     - -
     - -
     - -
     - pdn_2.rst
   * - route_5
     - ``a76f125``
     - global route with repair on cts_5 (``6_1_grt``); no detailed route
     - +6.1 (global route)
     - -
     - +15.0 (global route)
     - 0
     - -
     - -
     - -
     - pdn_2.rst
   * - cts_6
     - ``a76f125``
     - placement at ``c1debee``; tree with SRAM buffers and leaf delay stages set on placement
       estimates, setup and hold repair (hold margin 15 ps)
     - -32.7
     - -0.687
     - +4.2 (FF)
     - -
     - -
     - 5,947
     - 49,393
     - cts_2.rst
   * - cts_7
     - ``a76f125``
     - as cts_6 with stages of 28 ps, mixed leaf nets split, hold margin 5 ps
     - -27.2
     - -0.531
     - -10.8 (FF)
     - -
     - -
     - 5,739
     - 47,074
     - cts_2.rst
   * - cts_8
     - ``a76f125``
     - as cts_7 with the stages ahead of the highest branch that wants them; its global route
       was stopped during the first repair
     - -11.8
     - -0.106
     - -8.9 (FF)
     - -
     - -
     - 5,676
     - 46,730
     - cts_2.rst
   * - cts_9
     - ``a76f125``
     - as cts_8 with the clock arrivals of each round read on a global route
     - -14.7
     - -0.052
     - -4.0 (FF)
     - -
     - -
     - 5,688
     - 46,848
     - cts_2.rst
   * - route_6
     - ``a76f125``
     - global route of cts_9 with two rounds of repair (hold margin 12 ps); stopped at the
       timing gate on two SRAM write-data endpoints
     - +7.2 (global route)
     - -
     - -28.6 (global route)
     - 0
     - -
     - -
     - -
     - cts_2.rst
   * - trial_5
     - ``897adba``
     - clean build of ``e96b5a6`` (miss unit of R20, grid of pdn_2, fixed outline) with the
       earlier clock tree, to global route; the global-route repair was stopped at -95.3 ps
     - -170.5 (tree); -247.9 (global route, before repair)
     - -109.3 (tree)
     - -30.8 (FF, tree)
     - 0 (placement)
     - -
     - -
     - 52,957 (during the global-route repair)
     - trial_5.rst
   * - cts_10
     - ``897adba``
     - current main placement (47.3 %); tree as cts_9 with leaf buffers of small gated trees at
       their registers and SRAM buffers midway to their drivers
     - -115.1
     - -14.10
     - -7.0 (FF)
     - -
     - -
     - 6,504
     - 54,203
     - cts_2.rst
   * - cts_11
     - ``897adba``
     - as cts_10 with SRAM buffers at the place of the leaf they replace, design repair before
       the timing repair
     - -68.6
     - -13.98
     - -5.5 (FF)
     - -
     - -
     - 6,459
     - 53,853
     - cts_2.rst
   * - route_7
     - ``897adba``
     - global route of cts_11; stopped by hand during the first hold repair, no database
     - -61.3 (global route, after the first setup repair)
     - -
     - -60.7 (global route, before the hold repair)
     - 0 (first global route)
     - -
     - -
     - -
     - cts_2.rst
   * - pass_5
     - ``897adba``
     - ``make signoff`` from a clean checkout of ``eb356e1``, 12 threads; placement as before,
       tree as cts_11; stopped in the global-route stage by the tool (``GRT-0228``)
     - -112.2 (global route, after the first round)
     - -69.82
     - +5.0 (FF, global route)
     - 0 (first global route)
     - -
     - 6,459 (tree)
     - 53,853 (tree)
     - pass_5.rst
   * - cts_12
     - ``897adba``
     - pass-5 placement; each SRAM clock pin fed by a pair of buffers from one level above its
       leaf
     - -26.0
     - -
     - +5.0 (FF)
     - -
     - -
     - 6,461
     - 53,822
     - cts_3.rst
   * - route_9
     - ``897adba``
     - global route of cts_12
     - -11.9 (global route)
     - -
     - +12.0 (FF, global route)
     - 0
     - -
     - 6,674
     - 55,803
     - cts_3.rst
   * - cts_13
     - ``897adba``
     - as cts_12 with clock gates over 64 registers split by place
     - -44.6
     - -
     - +5.0 (FF)
     - -
     - -
     - 6,390
     - 52,693
     - cts_3.rst
   * - route_10
     - ``897adba``
     - global route of cts_13
     - -39.0 (global route)
     - -
     - +11.4 (FF, global route)
     - 0
     - -
     - 6,604
     - 54,659
     - cts_3.rst
   * - cts_14
     - ``897adba``
     - as cts_13 with the hold repair kept off nets of setup paths under 100 ps (first round
       only at the tree)
     - -44.6
     - -
     - -30.2 (FF)
     - -
     - -
     - 6,390
     - 52,691
     - cts_3.rst
   * - route_11
     - ``897adba``
     - global route of cts_14, both hold rounds
     - -29.9 (global route)
     - -
     - +12.0 (FF, global route)
     - 0
     - -
     - 6,606
     - 54,642
     - cts_3.rst
   * - cts_15
     - ``897adba``
     - as cts_14 with clock gates over 48 registers split, both hold rounds; no global route
     - -0.6
     - -
     - +5.0 (FF)
     - -
     - -
     - 6,319
     - 52,166
     - cts_3.rst
   * - pass_6
     - ``897adba``
     - ``make signoff`` from a clean checkout of ``e18ec66``, 12 threads (router 14); placement
       as pass 5, tree as cts_15; detailed route clean after pass 5; ECO under way at the
       time of the record
     - -12.4 (global route); -22.0 (extracted route, both corners loaded)
     - -
     - +10.5 (FF, global route); -7.1 (extracted route)
     - 0
     - 0 (router, after pass 5)
     - 6,556 (global route)
     - 54,303 (global route)
     - pass_6.rst
   * - route_2a
     - ``897adba``
     - router pass 0 on pass 6's global route, core-grid stacks removed, 7 threads; stopped at
       60 %, no faster than pass 6
     - -
     - -
     - -
     - -
     - 7,124 at 60 %
     - -
     - -
     - route_2.rst
   * - route_2b
     - ``897adba``
     - router pass 0 on pass 6's global route, tree rules removed, 7 threads: 3 h 20 min of CPU
       against pass 6's 6 h 12 min
     - -
     - -
     - -
     - -
     - 18,015 (pass 0)
     - -
     - -
     - route_2.rst
   * - route_2c
     - ``897adba``
     - pass 6's routed database routed again in a new session, 12 threads: 8 h 17 min of CPU
       for pass 0
     - -
     - -
     - -
     - -
     - 859 (pass 0)
     - -
     - -
     - route_2.rst
   * - route_2d
     - ``897adba``
     - route_2c followed by the ECO's routed repair and a second router call in the same
       session; stopped at 40 % of its pass 0 after 8 min 55 s
     - -22.0 (extracted route, before the repair)
     - -
     - -7.1 (extracted route, before the repair)
     - -
     - 3,263 at 30 %
     - -
     - -
     - route_2.rst
   * - trial_6
     - ``897adba``
     - ``make signoff`` from pass 6's placement, scripts of ``922b7ce`` with the tree built
       without spacing rules; router 28 min 53 s; SIGNOFF FAIL on slack alone
     - -22.6 (global route); -43.5 (extracted route); -36.5 (sign-off)
     - -
     - +12.0 (FF, global route); -0.4 (extracted route)
     - 0
     - 6 (router, after pass 5); 0 after the ECO
     - -
     - -
     - trial_6.rst
   * - trial_7
     - ``897adba``
     - tree stage of ``8cff519`` from pass 6's placement: port registers moved and bare
       ports buffered at the tree
     - -28.0 (tree)
     - -0.45 (tree)
     - +13.2 (tree)
     - -
     - -
     - -
     - -
     - trial_7.rst
   * - trial_8
     - ``897adba``
     - trial_7 with each late SRAM's feed moved one level up the tree (joined the flow at
       ``2f01b5e``); first global-route setup repair ended at +5.2 ps (trial_7: -6.0 ps)
     - -10.9 (tree)
     - -0.04 (tree)
     - +8.1 (tree)
     - -
     - -
     - -
     - -
     - trial_7.rst
   * - pass_7
     - ``897adba``
     - clean checkout of ``2f01b5e``: stopped at the global-route timing gate
     - -73.4 (global route)
     - -
     - +18.1 (global route)
     - 0
     - -
     - -
     - 52,174 (global route)
     - pass_7.rst
   * - trial_9
     - ``897adba``
     - global route of ``5ec8135``'s flow on trial 7's tree (no SRAM feed move)
     - -64.0 (after the first legalisation)
     - -
     - +9.4 (same)
     - -
     - -
     - -
     - -
     - trial_9.rst
   * - trial_10
     - ``897adba``
     - pass 7's placement with the SRAM read paths timed 50 ps late (not committed)
     - -74.3 (placement)
     - -10.4 (placement)
     - -
     - 0
     - -
     - -
     - -
     - trial_9.rst
   * - pass_8
     - ``897adba``
     - clean checkout of ``cacd5cf`` (landing register two stages late): SIGNOFF FAIL on one
       hold miss at FF and four slew pins, every other check passed
     - +3.9 (sign-off)
     - 0.0 (sign-off)
     - -2.8 (sign-off, FF)
     - 0
     - 0
     - 6,685.6
     - 52,105 (placed)
     - pass_8.rst
   * - trial_11
     - ``897adba``
     - pass 8's route with the second routed repair of ``e6b62ee``: SIGNOFF FAIL on the same
       four slew pins, hold met
     - +3.9 (sign-off)
     - 0.0 (sign-off)
     - +5.6 (sign-off, FF)
     - 0
     - 0
     - -
     - -
     - trial_11.rst
   * - trial_12
     - ``897adba``
     - pass 8's route with the ECO of ``a73d90e`` (a buffer for each net that the resizer
       leaves over the slew limit): SIGNOFF PASS, own checks passed
     - +2.8 (sign-off)
     - 0.0 (sign-off)
     - +5.6 (sign-off, FF)
     - 0
     - 0
     - -
     - 52,138
     - trial_11.rst
   * - pass_9
     - ``897adba``
     - the release run: clean checkout of ``a73d90e``, SIGNOFF PASS with the lock compared
       and the own checks passed
     - +2.8 (sign-off)
     - 0.0 (sign-off)
     - +5.6 (sign-off, FF)
     - 0
     - 0
     - 6,686.8
     - 52,138
     - pass_9.rst
   * - legalise_1a
     - ``897adba``
     - pass 9's global-route step rerun with timing read after every step; the same figures
       as pass 9 (-62.9 ps after the first round's legalisation)
     - -40.7 (global route)
     - -
     - +12.4 (global route)
     - 0
     - -
     - -
     - -
     - legalise_1.rst
   * - legalise_1b, legalise_1c
     - ``897adba``
     - full global routes of legalise_1a's placements after the first round and at the gate
     - -48.2 and -115.5 (global route)
     - -
     - -
     - 0
     - -
     - -
     - -
     - legalise_1.rst
   * - legalise_1d
     - ``897adba``
     - legalise_1a with every unchanged cell locked while a repair's cells are legalised
     - -3.8 (global route)
     - -
     - +18.6 (global route)
     - 0
     - -
     - -
     - -
     - legalise_1.rst
   * - route_3a
     - ``897adba``
     - pass 9's tree, 809 trunk clock nets at doubled width and spacing; router stopped
       after its third pass
     - +7.4 (global route)
     - -
     - +11.5 (global route)
     - 0
     - 7,697 after pass 2
     - -
     - -
     - route_3.rst
   * - route_3b
     - ``897adba``
     - pass 9's tree, 219 trunk clock nets of 10 µm or more at doubled width and spacing
     - -32.5 (global route)
     - -
     - +12.1 (global route)
     - 0
     - 1,734 after pass 5
     - -
     - -
     - route_3.rst
   * - route_3c
     - ``897adba``
     - route_3b's global route at doubled spacing and the default width, detailed route
     - -32.5 (global route)
     - -
     - +12.1 (global route)
     - 0
     - 2 after pass 5
     - -
     - -
     - route_3.rst
   * - pass_10
     - ``897adba``
     - the release run of 1.1: clean checkout of ``7d0ec88``, SIGNOFF PASS with the lock
       compared and the own checks passed
     - +7.5 (sign-off)
     - 0.0 (sign-off)
     - +6.6 (sign-off, FF)
     - 0
     - 0
     - 6,703.3
     - 52,269
     - pass_10.rst
   * - eco_1a
     - ``06281c4`` and its patches
     - the counter change order on pass_10's database, new cones repaired to 5 ps: routed
       clean, setup missed on two counter endpoints
     - -17.6
     - -0.0214
     - +6.5 (FF)
     - 0
     - 0
     - -
     - -
     - eco_1.rst
   * - eco_1c
     - ``06281c4`` and its patches
     - as eco_1a, new cones repaired to 40 ps: SIGNOFF PASS of ``signoff/dic_eco1.toml``
       and the own checks passed
     - +7.0 (sign-off)
     - 0.0 (sign-off)
     - +6.5 (sign-off, FF)
     - 0
     - 0
     - 6,709.7
     - 52,380
     - eco_1.rst
   * - pass_11
     - ``897adba``, and the patches of ``06281c4`` for the change order
     - the release run of 1.2: release 1.1 rebuilt from a clean checkout of ``dec931a`` with
       pass_10's figures, then at ``587298e`` the change order; SIGNOFF PASS of both
       configurations with the lock compared and the own checks passed
     - +7.0 (sign-off)
     - 0.0 (sign-off)
     - +6.5 (sign-off, FF)
     - 0
     - 0
     - 6,709.7
     - 52,380
     - pass_11.rst
   * - pass_12
     - ``4f2e2ed`` (same logic as ``897adba``), and the patches of ``06281c4`` for the
       change order
     - the release run of 1.2.1: both configurations from a clean checkout with the
       ``rst_n`` bounds in the constraints, the final netlists shifted, and bits 31 to 2 of
       the write data listed as unread; pass_11's figures on both; SIGNOFF PASS of both
       configurations with the lock compared and the own checks passed
     - +7.0 (sign-off)
     - 0.0 (sign-off)
     - +6.5 (sign-off, FF)
     - 0
     - 0
     - 6,709.7
     - 52,380
     - pass_12.rst

The lane count and the instance count against the planned size are recorded in
``lanes.rst``.
