Pass 2: second full pass from a clean checkout
==============================================

``make signoff`` ran in a fresh clone of ``2575e26`` (RTL ``a76f125``, unchanged since
pass 1) with its own build folder, at eight threads and the router at 14. Three flow changes
came while it ran, each from a result of this pass or of a trial below, and the same build
was carried on from the stage that each one touched:

- ``0517742`` (ECO stage: threshold-voltage swaps in place of the routed ECO). The make was
  stopped during global routing, whose session ran on to its end.
- ``217525e`` (second repair at global route), after that global route stopped at its timing
  gate. The clone took both commits and the make was started again on the same build; it
  redid global routing from the saved clock-tree database and went on to the first sign-off
  run.
- ``0858e81`` (ECO swaps at the slow corner alone, SPEF read before the SDC, pending rows),
  after the first sign-off run. The make was started again and redid the ECO, fill, GDS,
  views and sign-off.

The figures below come from that build unless a trial is named.

Changes from pass 1
-------------------

Each comes from a report of pass 1 (``runs/pass_1.rst``):

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in pass 1
   * - The ECO stage extracts the wires in a session of its own and reads the SPEF into an
       untouched database.
     - Extraction drops the router's patches. The stage had saved the database after it:
       20,788 M2 minimum-area faults, 15,663 V1 enclosure markers, corner spacing on M2 to
       M6 and 4 M2 shapes missing from the GDS.
   * - The ECO stage mends setup by swapping RVT cells for their LVT twins in the database.
       The twins have the same footprint and pins, so no wire changes.
     - Setup -33.1 ps on the extracted wires (BTB row register to the BTB bank addresses),
       with the routed ECO unusable.
   * - Registers over 45 µm from the cell driving their clock net get a buffer of their
       own, one for each group within 30 µm.
     - The tree builder moved the branch buffers of the fill unit's slot[3] gate off a
       macro to its far side: 47 clock pins at 145 ps of slew at TT, against 60 ps.
   * - Clock buffers (BUFx8, BUFx12f) keep two free sites on each side.
     - One of the router's two shorts and 6 of its 19 violations sat among eleven BTB
       clock buffers placed side by side at x = 175 µm.
   * - SRAM supply stacks of at most six cuts at 116 nm.
     - Stacks of eight cuts at 114 nm made M7 pads 830 nm wide (M7.W.2, 250 markers) and
       stacks of five made M5 pads of 480 nm (M5.W.3, 86 markers).
   * - Repair at global route with margins: slew 20 %, capacitance 10 %, setup 40 ps,
       hold 20 ps; then a second round of setup and hold repair.
     - 54 pins over the slew limit and setup 33 ps worse on the extracted wires than on the
       global-route estimate; hold only +0.8 ps at FF.

Trials on the pass-1 database
-----------------------------

Each trial ran on the routed database of pass 1 (``6_2_route.odb``) in a build folder of its
own.

Extraction apart (``2575e26``): the ECO stage with extraction in its own session, then
fill, GDS, and ``signoff run --only routing,drc,lvs``. Every minimum-area, enclosure and
corner-spacing fault was gone, and the GDS held every shape of the database. What stayed
was the router's own: 11 M4 spacings at the first read-data pin of 11 SRAMs, 2 shorts, and
the grid's M5.W.3 and M7.W.2 markers.

.. code-block:: text

   OPEN  lvs          6 of 7 items passed    shorts: VSS to net11032, _11729_ to _15174_
   OPEN  drc          3 of 5 items passed    rule/M5.W.3: 86, rule/M7.W.2: 250
   OPEN  routing      rules/Metal_Spacing/M4: 11, rules/Short/M2: 1, rules/Short/M3: 1

Routed ECO (``ECO_REPAIR=route``): the repair resized 12 cells and added 54 buffers for
41 slew violations, resized 10 cells for setup (-33.1 to +0.2 ps) and added 6 hold buffers;
142 nets were routed again. The router's first pass ended with 1,288 violations, and the
second stopped on DRT-1231 (``u_slot_w1_s4.u_ram/rd_out[0]`` has no access point), a net that
the repair had not touched. Not usable as it stands.

Swap ECO (``0517742``): one round swapped 73 RVT cells to LVT on the paths with less than 5 ps
of setup slack; setup went from -33.1 to +6.9 ps and hold stayed at +0.8 ps. The DEF written
from the database before and after has the same NETS section, so no wire changed.

The resizer's own threshold-voltage swap was tried first and is not used: without an open
incremental global route it crashes in the global router's callback, and with one the
marked nets lose their detailed wires (21 nets for 9 swapped cells).

SRAM supply stacks: the grid's own analysis on the placed database of pass 1, with the grid
drawn again, read a VDD drop of 1.44 % with eight cuts at 114 nm, 1.56 % with six at 116 nm
and 1.80 % with four.

Clock tree: on the placed database of pass 1, the far-sink buffers alone (17 buffers) left
the port registers as they were (55.6 ps off their mean at SS). A smaller clustering
diameter (30 µm) spread them to 67.4 ps, over the 58.1 ps limit, and was dropped.

Placement and clock tree
------------------------

Placement met setup on its estimate (func and shift WNS 0.0 ps, ideal clocks). The tree
stage put 20 buffers before far clock sinks, 16 of them for the fill unit's slot gates 0, 1
and 3, and repaired hold with 227 buffers and 103 resized cells (pass 1: 7,321 buffers for
the same +3.7 % of area):

.. code-block:: text

   5_cts    func SS   setup WNS -23.1 ps (12 endpoints)   hold WNS +4.3 ps
            func FF   hold WNS -9.5 ps (145 endpoints)
            shift     hold WNS -20.1 ps at SS, -6.4 ps at FF (1 endpoint each)

   clock corner group             count      min     mean      max     skew  off the mean
   clk   slow  port registers     1829    421.3    454.9    521.3    100.1          52.4
   clk   fast  port registers     1829    242.1    262.9    307.3     65.2          35.3

Global and detailed route
-------------------------

Global routing ended with no overflow (20.4 % of the resources, M3 fullest at 34.1 %). The
first repair (353 slew buffers, 662 resized cells, 1,764 hold buffers) left setup at
+26.0 ps and hold at its margin, but after legalisation and the incremental global route
setup read -56.2 ps and the timing gate stopped the stage (``2575e26``). With the second
round of ``217525e`` (4 setup endpoints and 18 hold buffers):

.. code-block:: text

   route: after the first repair setup WNS -56.2 ps, hold WNS 4.4 ps
   route: global route setup WNS 11.7 ps, hold WNS 10.0 ps

The database then held 47,333 instances. Detailed routing at 14 threads, passes 0 to 5, took
1 hour 32 minutes (pass 1: 2 hours 4 minutes):

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - Violations, pass 2
     - 17,457
     - 3,098
     - 2,715
     - 133
     - 34
     - 13
   * - Violations, pass 1
     - 19,040
     - 2,889
     - 2,353
     - 195
     - 34
     - 19

The 13 left: 11 M4 spacings, one M3 spacing and one M3 short. Each M4 spacing lies at the
lowest read-data pin of the upper SRAM of a stack (the eight way-1 slot banks, the BTB data
bank ``hi`` and both tag banks, each above another SRAM): that pin stands 48 nm
above the macro's lower edge, and the lower SRAM of the stack abuts it, so the wire onto the
pin runs within the spacing of the lower macro's M4 obstruction. The floorplan stacks these
macros without a gap; a gap of a few M4 tracks between them is the cure, for the next
floorplan.

ECO on the routed database
--------------------------

The ECO stage ran twice on the routed database: first as ``0517742`` made it (the swap in
the session with both corners, SDC before SPEF), then as ``0858e81`` has it, after
the first sign-off run showed that session's view to be 32 ps kind on the input paths. The
final database is the second.

.. code-block:: text

   eco: routed setup WNS -38.4 ps, hold WNS 4.5 ps                 (SPEF before SDC)
   eco: slow corner alone, setup WNS -38.4 ps
   eco: swap round 1, 250 cells to LVT, setup WNS -15.4 ps
   eco: 250 cells swapped from RVT to LVT, wires unchanged, setup WNS -15.4 ps at the slow corner

The second round found no RVT cell left on the failing path, which runs from ``pkt_ready``
through its high-fanout buffers to the clock gate of the front end's entry 0.

Final database, GDS and views
-----------------------------

Fill placed 122,229 physical cells. Timing on the final extracted wires, from the flow's
own reports (SPEF read before the SDC):

.. code-block:: text

   6_final func   slow setup WNS -14.4 ps (1 endpoint)   fast hold WNS +4.5 ps
   6_final shift  slow setup WNS +595.0 ps               fast hold WNS +14.4 ps

Sign-off reads shift hold at FF as +4.5 ps, the same figure as in func mode.

   clock corner group             count      min     mean      max     skew  off the mean
   clk   slow  port registers     1829    385.9    422.2    526.3    140.4          81.9
   clk   fast  port registers     1829    223.8    247.8    354.4    130.6          91.1

The GDS, the routed picture and every hand-off view were built by ``make views``. The own
checks passed on the final database: floorplan (7 of 7), clocks (the script's own bounds),
Vt (13,393 LVT and 33,940 RVT cells, no SLVT), scan shift (8 chains, 226,336 flip-flop
comparisons), four-state reset, and size (47,354 instances against 48,000 within 10 %).

Sign-off
--------

Both sign-off runs are the ``signoff`` target of ``make signoff`` on this build; the second
is recorded in ``runs/signoff.csv``.

First run (ECO of ``217525e``):

.. code-block:: text

   SIGNOFF FAIL dic (not signed off): 21 passed; failed: drc; open: routing, lvs, slack,
                clocks, electrical
   drc      pending/*: nothing fails under the pending row dic:drc: remove the row
   slack    setup/func/SS: -0.022365 ns, pkt_ready to u_fetch.entry0_q[245]_reg/D; 38 endpoints

The DRC deck found no marker outside the 19 rules that stock blocks break too (54,324
markers there, on 90 of the die's 450 windows), so the pending row for DRC was removed.

Second run (``0858e81``), the record:

.. code-block:: text

   PASS design placement size structure bench grid coverage crossings equiv macros
        parasitics corners mutants gatesim rtl power exceptions constrained sdc ir drc goals
   OPEN electrical  slew/func/SS: 57 pins over; worst _32075_/B 0.4764 ns (at most 0.32)
   OPEN slack       setup/func/SS: -0.015354 ns, pkt_ready to u_fetch.u_gate_entry0/ENA;
                    1 of 16048 endpoints miss
   OPEN lvs         shorts: VDD to clknet_0_u_btb.g_entry[38].entry_clk
   OPEN clocks      port_skew/func/FF/clk: 0.091083 ns (at most 0.058129), u_fetch.land_q[446]_reg
                    slew/func/TT: 69.354 ps (at most 60); 6 of 7073 pins over
   OPEN routing     rules/Metal_Spacing/M4: 11 (SRAM stack pins); M1: 2; M3: 1; Short/M3: 1
   SIGNOFF OPEN dic (not signed off): 22 passed; open: routing, lvs, slack, clocks, electrical

Against pass 1: drc passes (it failed on 15,663 V1 enclosures and the grid's pad widths),
routing keeps 15 of the router's faults instead of 20,788 minimum-area faults and more, the
LVS shorts fall from 2 to 1 and no shape is missing from the GDS, setup goes from -33.1 ps
on 8 endpoints to -15.4 ps on one, and clock-pin slew from 145 ps on 47 pins to 69 ps on 6.
Slew on signal pins did not improve (57 pins at SS, worst 0.476 ns, against 54 and 0.36),
and the port registers of ``clk`` spread further (82 ps off the mean at SS against 56.8).
IR drop is 2.50 % (limit 3 %) and power 121 mW, both estimates. What was not run: the routed ECO in the flow
(trial only, above).

Next
----

- Floorplan: a gap of a few M4 tracks between stacked SRAMs, for the 11 M4 spacings.
- Every flow session on routed wires now reads the SPEF before the SDC; the clock-tree and
  global-route stages still read the SDC before their estimates, so their port budgets may
  count from a reference register chosen without wires. Read the estimates first there too.
- Slew: among the worst pins are the outputs of hold delay cells (``hold17234/Y`` at
  0.402 ns, ``hold17460/Y``) and the inputs of placement buffers. At global route the slew
  repair runs before the hold repair, so the delay cells that the latter adds are never held
  to the limit; repair slew once more after hold there. A routed ECO that can resize and
  buffer also needs the DRT-1231 cure (destroy the wires of the nets at pins left without
  access points, and route again).
- Port registers: find why ``u_fetch.land_q[446]`` is 82 ps late and balance the landing
  gate's tree; the one short at the BTB entry clock buffers.
