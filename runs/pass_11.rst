Pass 11: the release run of 1.2
===============================

Pass 11 ran in a clone beside the project's lock, with ``build`` linked to an empty folder,
in two parts without a resumed or hand-started step. A clean checkout of ``dec931a``, which
builds the same database as release 1.1, ran ``make signoff THREADS=12`` from 04:34 to
07:19 UTC, from the first stage to release 1.1's sign-off and own checks. The same checkout,
updated to ``587298e``, then ran ``make signoff THREADS=12`` from 07:27 to 08:28 UTC.
It found every stage of release 1.1 up to date by content, signed release 1.1 off again,
and ran the change order, its views, its sign-off and the own checks on its database. The
change order's steps run at 4 threads, as its scripts pin them. Every timing figure through
an SRAM is an estimate, and so are the IR drop and power figures, as in pass 10.

Result
------

Release 1.1's part repeats pass 10's figures exactly (setup +7.477 ps, hold +6.57 ps, power
123.455 mW, global-route gate +4.0 ps, router violations 22,372 to 1). Both parts gave:

.. code-block:: text

   SIGNOFF PASS dic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off and own checks: 0 failed
   SIGNOFF PASS dic_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS eco1_frozen: 568 removed cells listed, goals cells_moved <= 0, cells_removed <= 568, cells_added <= 700, nets_rerouted <= 1884
   PASS check_clocks: clk and hclk at slow and fast
   check_vt: build/eco1/pnr/6_final.v has 15276 LVT and 37083 RVT cells, no SLVT
   SCAN PASS 8 chains of 1072 1072 1072 1072 1072 1072 1073 59 flops, 398 scan_out and 242048 flop comparisons in 61 s
   XPROP PASS 1216 core and 563 fabric cycles with known control outputs, 2 packets, 34 requests
   PASS check_size: 52380 instances (21 macros), 128127 physical cells, planned 48000 within 43200 to 52800
   change order sign-off and own checks: 0 failed

``make release-check`` on the same build then gave:

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS dic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       11 of 11 items passed
   PASS  record       18 of 18 items passed
   figures: synth_cells=35810 cell_area_um2=6709.7 wire_length_um=6.1887e+05 power_mw=123.46
            setup_slack_ns=0.007009 hold_slack_ns=0.006452 excepted_endpoints=940
   SIGNOFF PASS dic_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   release checks: 0 failed

Release 1.1 against release 1.2
-------------------------------

.. list-table:: Sign-off figures of pass 10 (release 1.1) and pass 11 (release 1.2)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup at SS, TT, FF (``func``, ps)
     - +7.5, +165.8, +244.7
     - +7.0, +165.6, +245.6
   * - hold at SS, TT, FF (``func``, ps)
     - +16.5, +15.4, +6.6
     - +16.5, +15.4, +6.5
   * - setup at SS, TT, FF (``shift``, ps)
     - +534.7, +745.0, +860.8
     - +493.4, +717.5, +843.6
   * - hold at FF (``shift``, ps)
     - +6.6
     - +6.5
   * - instances (``check_size``)
     - 52,269
     - 52,380
   * - cell area (µm²)
     - 6,703.3
     - 6,709.7
   * - cells, buffers and ties aside (sign-off)
     - 32,875
     - 32,877
   * - LVT and RVT cells
     - 15,315 and 36,933
     - 15,276 and 37,083
   * - wire length (µm), vias
     - 617,002 and 611,580
     - 618,870 and 613,923
   * - power at TT on the workload (mW)
     - 123.455
     - 123.461
   * - IR drop on ``VDD`` and ``VSS``
     - 1.07 % and 1.62 %
     - 1.07 % and 1.62 %
   * - port registers at SS, TT, FF (ps)
     - 33.0, 32.5, 36.3
     - 33.0, 32.7, 36.5
   * - clock-pin slew at TT (ps)
     - 47.3
     - 47.3
   * - ``cells_added``
     - -
     - 679 (goal at most 700)
   * - ``cells_removed``
     - -
     - 568 (goal at most 568)
   * - ``cells_resized``
     - -
     - 0
   * - ``cells_moved``
     - -
     - 0 (goal 0)
   * - ``nets_rerouted``
     - -
     - 1,538 (goal at most 1,884)

The setup margin moves from release 1.1's worst path, the tag bank ``u_tag_w1`` to the
landing register at +7.5 ps, which keeps its slack, to the new increment of ``hits`` at
+7.0 ps. Hold at FF loses 0.1 ps. The five ``[frozen]`` figures are within the goals that
the count set before the edit.

Stages of the change order
--------------------------

.. list-table:: Change order of pass 11, with the time each step ended (UTC)
   :header-rows: 1

   * - Step
     - Result
     - Ended
   * - release 1.1's sign-off and own checks, again
     - SIGNOFF PASS with pass 10's figures, own checks 0 failed
     - 07:38
   * - patched copy, its synthesis, cones and count
     - 35,831 cells from synthesis; 160 registers, 670 cone cells, 172 boundaries; the count
       line of record eco_1
     - 07:39
   * - edit
     - 568 cells and nets removed, 670 cells and nets added, wires of 272 nets removed
     - 07:39
   * - placement and repair
     - 51,701 cells locked; hold -21.0 ps before repair; 9 repair buffers; setup +7.5 ps and
       hold +6.6 ps on estimates; 519 fill cells give way
     - 07:42
   * - route
     - 951 nets; 554, 46, 41, 1, 1 and 0 violations after passes 0 to 5; 26 min 15 s at 4
       threads, 12.9 GB
     - 08:09
   * - fill, final database, GDS, picture
     - 1,634 fill cells added; stage report setup +7.0 ps and hold +16.5 ps at SS, hold
       +6.5 ps at FF
     - 08:12
   * - views
     - every check of the set passes; core trial 1,086 of 1,086 nets routed, 0 violations,
       103 of 103 straps joined
     - 08:18
   * - sign-off and own checks
     - SIGNOFF PASS of ``signoff/dic_eco1.toml``, own checks 0 failed
     - 08:28

The change order's database, views and sign-off figures equal those of trial eco_1c on
pass_10's build, file for file for the final DEF.

Not checked
-----------

- The floorplan check's chain item traces 172 flip-flops on the change order's database,
  against 201 on release 1.1's, since the new cones load the ``count_index`` outputs, and
  the target accepts that item's failure alone. The shift simulation of the final netlist
  checks every chain.
- The sign-off's DRC ran on the windows of its own choice, as for release 1.1.
