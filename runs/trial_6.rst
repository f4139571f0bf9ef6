Trial 6: the flow from the clock tree on with a tree without spacing rules
==========================================================================

Trial 6 is ``make signoff THREADS=12`` (router at 14 threads) in a clone of ``922b7ce`` with
the tree built without a spacing rule, the change of ``7c97126``. Synthesis, the floorplan,
the power grid and placement were those of pass 6, copied into the trial's build folder, so
the run began at the clock tree. It shared the machine with the router runs of
``route_2.rst`` and with trial 7, so its times are upper bounds.

.. list-table:: Trial 6 against pass 6, func at SS unless given
   :header-rows: 1

   * - Stage
     - Pass 6
     - Trial 6
   * - clock tree: setup / hold at SS, hold at FF (stage report, placement estimate)
     - -8.7 / +11.5, +1.6 ps
     - -28.0 / +13.2, -1.0 ps
   * - clock tree: port registers off the mean at SS
     - 59.6 ps
     - 59.3 ps
   * - global route: after the first round, setup / hold
     - -20.9 / +1.6 ps
     - -36.7 / +4.5 ps
   * - global route: at the stage's end, setup / hold
     - -12.4 / +10.5 ps
     - -22.6 / +12.0 ps
   * - global route: use, overflow
     - M3 36.8 %, none
     - M3 36.9 %, none (22.4 % of all resources)
   * - detailed route: violations after passes 0 to 5
     - 20,188, 3,894, 3,228, 128, 20, 0
     - 18,638, 3,504, 2,765, 62, 6, 6
   * - detailed route: wall time, CPU time, peak memory (14 threads)
     - 3 h 34 min, 29 h 15 min, 28.8 GB
     - 28 min 53 s, 5 h 38 min, 12.9 GB

The router took an eighth of pass 6's time. Pass 0 took 10 min 7 s (pass 6: 33 min 52 s)
and pass 1 10 min 14 s (pass 6: 57 min 5 s). Its last two passes left six violations,
three of them against a supply via stack on M3, which the ECO's stack clearance takes:

.. code-block:: text

   Short          M3  net _00091_ with VSS     (112.369, 43.723)
   Short          M3  net _25386_ with VDD     (165.708, 52.633)
   Metal Spacing  M3  net _24640_ with VDD     (160.111, 55.873)
   Short          M2  nets _24423_, net13917   (156.775, 78.210)
   Metal Spacing  M1  net15811 with _43996_ and _31710_ (169.952, 83.744)

The global route ended 10 ps worse in setup than pass 6's, from a tree stage that ended
19 ps worse. The tree itself is the same as cts_15 to within 0.5 ps at every group of clock
pins, so the difference comes from the repairs that follow it.

ECO, fill, views and sign-off
-----------------------------

The extracted route read -43.5 ps of setup and -0.4 ps of hold at FF (both corners in one
session), against -22.6 ps and +12.0 ps on the global-route estimate. The worst setup paths
are the 14 from the tag bank ``u_tag_w1`` through the compare into ``u_fetch.land_q``, as in
pass 6. The routed repair moved the four port registers of ``u_counters`` that pass 6 moved,
added 9 slew buffers and 22 hold buffers, resized 11 cells and routed 107 nets again with the
cells beside four stacks moved clear. Its router, now without tree rules, ended with no
violation after passes 0 to 3 (562, 41, 35, 0) and the repair took 18 minutes in all. The
swaps then read the freshly extracted wires with the slow corner alone:

.. code-block:: text

   eco: after the repair (route) setup WNS -31.1 ps, hold WNS 5.5 ps
   eco: slow corner alone, setup WNS -63.2 ps
   eco: swap round 1, 47 cells to LVT, setup WNS -36.5 ps

No RVT cell was left on a failing path after the first round. Sign-off on the final database:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.036459 ns (at least 0), u_tag_w1.u_ram/rd_out[30] to u_fetch.land_q[412]_reg/D;
                6 of 17099 endpoints miss, by 0.06557 ns in all
   SIGNOFF FAIL dic (not signed off): 26 passed; failed: slack; not applicable: lock, frozen,
                antenna, rebuilt, levels, faults, record

The six endpoints that miss are five landing-register bits behind ``u_tag_w1`` (-36.5 ps)
and ``u_counters.misses`` (-9.5 ps), whose source register the ECO had moved onto a later
net. No path of the BTB loop is among them.

Every other check passed on this run, DRC, LVS, routing, IR and clocks among them, and so did
the project's own checks (floorplan, clocks, Vt, scan shift, four-state reset and size). The stages
from the clock tree to the end of sign-off took 3 h 33 min (02:00 to 05:33 UTC), while other
runs shared the machine.

Not done
--------

- Setup at SS misses by 36.5 ps on the tag-to-landing paths, whose cause pass 6 showed: the
  tag bank's clock pin arrives late. Between the repair (-31.1 ps, both corners, first
  extraction) and the swaps (-63.2 ps, slow corner alone, second extraction) the paths lost
  32 ps. A later session loaded the routed database and its extraction as the swap step
  loads them, with the slow corner alone, and read -43.46 ps at ``u_fetch.land_q[412]``,
  the same as both corners gave. The corner setting is therefore not the cause. The loss
  came with the routed repair, whose router went over every net again (route_2c), and with
  the extraction of its wires. Which endpoint read -63.2 ps before the swaps was not
  written down.
- Trial 6 is not a closure run: it began from pass 6's placement in a clone with an
  uncommitted change, so its sign-off record is not in ``runs/signoff.csv``.
