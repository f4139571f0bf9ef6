Pass 9: the release run
=======================

Pass 9 is ``make signoff THREADS=12`` from a clean checkout of ``a73d90e``, in a clone
beside the project's lock, with ``build`` linked to an empty folder, from the first stage to
GDS, the views, the sign-off and the project's own checks, without a resumed or hand-started
step. The router runs at 14 threads, as ``flow/dic/route.tcl`` and ``flow/dic/eco.tcl`` pin
it. It ran from 18:00 to 20:11 UTC. Every timing figure through an SRAM is an estimate
(typical-only views with a 10 % derate at every corner), and so are the IR drop and power
figures, which rest on the SRAM power that sign-off takes.

Result
------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lock         2 of 2 items passed
   SIGNOFF PASS dic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS check_floorplan, check_clocks, check_vt, SCAN PASS, XPROP PASS, PASS check_size
   sign-off and own checks: 0 failed

``runs/signoff.csv`` holds the figures that this run recorded. The release check on the
same build, ``signoff run signoff/dic.toml --release --out <folder of its own>``, gave:

.. code-block:: text

   PASS  record       18 of 18 items passed
   figures: bench_delivery_per_kcycle=1000 bench_fill_per_kcycle=1000 bench_redirect_cycles=4
            synth_cells=35792 die_area_um2=42831 core_area_um2=40953 cell_area_um2=6686.8
            wire_length_um=6.1295e+05 power_mw=123.56 period_ns=1.1626 setup_slack_ns=0.00279
   SIGNOFF PASS dic: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Stages
------

.. list-table:: Pass 9, func at SS unless given
   :header-rows: 1

   * - Stage
     - Result
     - Ended (UTC)
   * - synthesis, floorplan, grid, placement
     - 35,792 cells from synthesis; 47.3 % starting utilization in the fixed outline; setup
       -0.09 ps on placement parasitics
     - 18:09
   * - clock tree
     - 381 delay stages in four rounds, the landing register's leaves two stages after the
       register mean; 12 SRAM feeds one level up; 5 port registers moved; 776 hold buffers;
       stage report setup -6.4 ps, hold +8.5 ps at SS and -1.7 ps at FF
     - 18:29
   * - global route
     - first round: setup repair to +7.6 ps, 1,661 hold buffers, -62.9 ps after
       legalisation; second round: +10.4 ps, 14 hold buffers, -40.7 ps setup and +12.4 ps
       hold at the gate; no overflow
     - 19:21
   * - detailed route
     - 18,732, 3,384, 2,881, 75, 5 and 5 violations after passes 0 to 5
     - 19:35
   * - ECO, first routed repair
     - extracted route -35.7 ps setup, +1.1 ps hold; repair for 5 router violations, 1 port
       register off the mean, 2 slow clock loads and 24 slew violations, with buffers beside
       the drivers of 2 nets that the resizer left over the slew limit; +0.2 / +5.8 ps; the
       reroute of 2 nets left no violation
     -
   * - ECO, second routed repair
     - fresh extraction: +2.8 ps setup, -2.8 ps hold at FF (the scan input of a moved port
       register); repair for that hold miss and 1 port register off the mean (1 slew buffer,
       9 hold buffers, 22 nets routed again, no router violation left), then +2.8 / +5.5 ps;
       slow corner alone +2.8 ps, 2 cells swapped to LVT
     - 19:55
   * - fill, GDS, views
     - final database, fill and GDS at 19:55; the hand-off views and their checks (``make check-views``) passed, and equal trial 12's in every figure that ``doc/integration.rst`` gives
     - 20:01
   * - sign-off and own checks
     - see Result
     - 20:11

Every stage up to the ECO gave the figures of pass 8 (``pass_8.rst``), which ran the same
scripts up to the detailed route, and the ECO repeated trial 12 (``trial_11.rst``), which ran
the same ECO on pass 8's route.

Before and after, by class of the closure
-----------------------------------------

Each row compares the state before the closure work (pass 3 or pass 4, the last sign-off
before it) with this run.

.. list-table::
   :header-rows: 1

   * - Class
     - Before
     - Pass 9
   * - outline
     - the floorplan sized the die from the netlist at 46 % starting utilization
       (292.68 x 146.34 µm, pass 4)
     - the die is given, 292.68 x 146.34 µm (42,830.8 µm² against the goal of at most
       42,900 µm²), and the floorplan check reports 47.3 % starting utilization for the
       current netlist
   * - sustained fill
     - 250 requested bundles written per 1000 cycles on a run of absent bundles (RTL
       ``a76f125``); the workload's figure counted unrequested fills and showed 1000
     - 1000 (sign-off bench, every run), with the L1 answering in 11 cycles
   * - power grid
     - M9 straps only; static drop 2.50 % on ``VDD`` and 1.83 % on ``VSS`` (pass 4,
       estimates)
     - M8 straps between the rails joined to the M9 straps (run pdn_2, where the grid's
       routing resources are compared); static drop 1.07 % on ``VDD`` (7.49 mV) and 1.62 % on ``VSS`` (11.3 mV) (estimates); no router violation
   * - pending rows
     - ``limits.cells`` and two more rows in ``signoff/pending`` (pass 4)
     - none; the locked ceiling of 96,000 cells stands, and ``check_size`` reads
       52,138 instances (21 macros), inside 43,200 to 52,800
   * - hold buffering
     - 6,841 hold buffers at the tree (pass 3); pass 4: 6,001.7 µm² of cells, 121.2 mW,
       hold +5.7 ps at FF
     - 776 hold buffers at the tree, 1,675 at global route, 5 and 9 in the two routed repairs of the ECO; 6,686.8 µm² of cells, 123.6 mW (estimate), hold +5.6 ps at FF (estimate)
   * - clock tree
     - port registers within the limit only through 3 ECO register moves, 44.8 / 35.2 /
       30.1 ps off the mean at SS / TT / FF; the tree rule taken off three BTB gate root
       nets; one router spacing on a tree rule; clock-pin slew 57.5 ps at TT (pass 4)
     - no clock net has a spacing rule, and the router leaves no violation; port registers 33.6 / 24.8 / 27.0 ps off the mean at SS / TT / FF, after 5 moves at the tree stage and 2 in the ECO; clock-pin slew 48.1 ps at TT
   * - mutants
     - four survivors (RTL ``a76f125``)
     - three caught by new cases and one shown equivalent (*Verification of the
       decoded-instruction cache*); the sign-off's own draw on RTL ``897adba`` catches 30
       of 30 and 18 of 20 in control logic, its survivors being the equivalent one and
       mutant 97, which stays open

Open
----

- The tree does not hold the port registers within the limit by itself: the tree stage
  moves 5 of them to other nets of their tree, and the ECO 2 more.
- Setup at SS ends 2.8 ps above zero. Legalisation after each setup repair of the
  global route loses 51 to 71 ps, for a cause not found (pass 8).
- Mutant 97 survives the sign-off's draw; the case that would catch it is not written.
- The sign-off's DRC deck ran on 90 of the die's 450 windows.
