Pass 1: first full pass from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of ``05915b9`` (RTL ``a76f125``), with its own build
folder, at eight threads. It was stopped once at the start of detailed routing by a
``pkill`` meant for another run, and the same build was resumed from the saved global
route at ``464d7bd``, which only adds the pin-order and set-up copies to the views. Before
the sign-off step the clone took ``e0b72bb``, which joins the four review runs into one, so
that the bench list stays at the 12 runs that sign-off allows. No flow input changed.

Placement and clock tree
------------------------

Every cell now keeps one free site on each side, from global placement on. The clock tree
balances levels across the clock gates. Both changes came from the previous layout: the
detailed router had spent most of its time on M2 pin access in the crowded south band, and
the clk port registers had spread over 144 ps at SS.

.. code-block:: text

   4_place  func SS   WNS -3.4 ps   TNS -4.0 ps   placement estimate, ideal clocks
   5_cts    func SS   setup WNS -12.2 ps (28 endpoints)   hold WNS +19.0 ps
            func FF   hold WNS +6.5 ps
            shift     hold WNS -27.9 ps at scan_in -> first flip-flop of 3 chains

   clock corner group             count      min     mean      max     skew  off the mean
   clk   slow  port registers     1829    428.6    458.4    526.7     98.1          55.8
   clk   fast  port registers     1829    245.6    264.9    321.1     75.4          47.6

The port registers now stay within 55.8 ps of their mean at SS, against 5 % of the period
(58.1 ps), where the first tree reached 97 ps. The tree stage took 10 minutes against 31
for the first one. The hold repair after the tree inserted 7,321 buffers for 8,280
endpoints, most of them on the scan links between neighbouring flip-flops.

The shift-mode miss at ``scan_in`` came from the flow's functional constraints, which hold
the scan inputs low, so no hold check reached those paths. Global routing now adds the
shift mode's hold budget on ``scan_in`` before its repair.

Global and detailed route
-------------------------

Global routing ended with no overflow and 20.3 % of the resources used (M3 fullest at
33.3 %). Repair on global-route parasitics took 869 setup endpoints to met and inserted 410
hold buffers:

.. code-block:: text

   route: global route setup WNS 0.1 ps, hold WNS 15.0 ps

The database then held 49,477 instances. Detailed routing at eight threads with a cap of 40
passes fell far faster than on the first layout (19,040 violations after the first pass in 24
minutes, against 20,107 in 55), but stalled:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Minutes
   * - 0
     - 19,040
     - 24
   * - 1
     - 2,889
     - 32
   * - 2
     - 2,353
     - 23
   * - 3
     - 195
     - 17
   * - 4
     - 34
     - 9
   * - 5
     - 19
     - 17
   * - 6
     - 14
     - 10
   * - 7
     - 14
     - 10

The 14 left after pass 7 were 11 M4 spacing violations, 2 M3 shorts and one M6 spacing
violation. Each further pass took ten minutes, bound by one worker (about 1.1 cores busy),
so the remaining 32 passes would have ended hours after this session. The route was
stopped in pass 8, before it had written a database, and restarted from the saved global
route with the router at 14 threads and a cap of five passes (``5a54e06``), which the flow
now keeps as its default. Global routing ran again first, since its script had changed,
and gave the same result.

The capped route at 14 threads repeated the first five passes exactly (19,040, 2,889,
2,353, 195 and 34 violations) and, since the cap names the last pass, ran one more, pass 5,
which left 19 violations in 2 hours 4 minutes in all:

.. code-block:: text

   Viol/Layer          M2     M3     M4
   Metal Spacing        4      2     11
   Short                1      1      0

The extra threads took the first pass from 24 to 16 minutes but left the later passes,
which one slow worker bounds, nearly as long. The antenna check found nothing, as it must,
since the technology LEF has no antenna rules.

ECO on the routed database
--------------------------

Timing on the extracted wires of the routed database (``flow/dic/eco.tcl``), func mode:

.. code-block:: text

   eco: routed setup WNS -33.1 ps, hold WNS 0.8 ps
   slack slow  setup WNS    -33.1 ps  TNS      -70.2 ps  failing endpoints 7
   slack fast  hold  WNS      0.8 ps  TNS        0.0 ps  failing endpoints 0

   max          -33.1      1  u_btb.row_q/QN -> u_btb_data_hi.u_ram/addr_in
   max          -16.0      1  u_btb.row_q/QN -> u_btb_data_lo.u_ram/addr_in
   max           -9.8      1  u_btb.row_q/QN -> u_tag_w0.u_ram/addr_in
   max           -4.6      1  u_fill.write_addr/QN -> u_tag_w0.u_ram/addr_in

Setup lost 33 ps from the global-route estimate on the BTB row register's paths to the BTB
data and tag bank addresses, the single-cycle loop across the control channel. The ECO
repair resized nine cells and added two hold buffers, and 45 touched nets had their wires
destroyed. The router, started in the same session after the incremental global route,
then met 789,814 violations in its first pass, so every net was being routed again against
missing guides. The run was stopped, and the stage now passes the routed database through
with the timing reported (``ECO_REPAIR`` off, ``6d3b55b``). The make was resumed from
there.

Final database, GDS and views
-----------------------------

Fill placed 119,413 physical cells (decaps and fillers of both flavours). Timing on the
final extracted wires, from the flow's own reports:

.. code-block:: text

   6_final func   slow setup WNS -33.1 ps (7 endpoints)   fast hold WNS +0.8 ps
   6_final shift  slow setup WNS +594.1 ps                fast hold WNS +4.0 ps

   clock corner group             count      min     mean      max     skew  off the mean
   clk   slow  port registers     1829    392.4    424.2    500.2    107.8          56.8
   clk   fast  port registers     1829    227.7    249.1    329.3    101.6          66.5

The GDS (75 MB), the routed picture and every hand-off view were built: the abstract, the
netlist, Liberty and SPEF for SS, TT and FF (one corner a session), an SDC for each mode,
the pin-order file and the set-up script. The own checks passed on the final database:
floorplan (7 of 7, on the placed database), Vt (12,619 LVT and 31,828 RVT cells, no SLVT), scan shift (8 chains,
226,336 flip-flop comparisons), four-state reset, and size (44,468 instances against
48,000 within 10 %).

Sign-off
--------

To end within the session, the sign-off command was started by hand on the make's final
database and GDS, with the command of the ``signoff`` target, while ``make views`` built the
views. It took 13 minutes and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS design placement size structure bench grid coverage crossings equiv parasitics
        corners macros gatesim rtl power mutants ir exceptions constrained sdc goals
   FAIL electrical  slew/func/SS: 54 pins over; worst place11850/A 0.3598 ns (at most 0.32)
   OPEN slack       setup/func/SS: -0.033085 ns, u_btb.row_q[47]_reg/QN to
                    u_btb_data_hi.u_ram/addr_in[5]; 8 of 16048 endpoints miss
   FAIL lvs         shorts: VSS to net11032, _11729_ to _15174_; 4 M2 shapes missing from the GDS
   OPEN clocks      slew/func/TT: 145.24 ps (at most 60); 47 of 7073 pins over
                    port_skew/func/FF/clk: 0.066482 ns (at most 0.058129), u_fetch.land_q[511]_reg
   OPEN drc         rule/V1.M2.EN.2: 15663; rule/M3.S.6: 1433; rule/M2.S.6: 375; rule/M7.W.2: 250
   FAIL routing     rules/Min_Area/M2: 20788; Corner_Spacing M2 to M6; 2 shorts
   SIGNOFF FAIL dic (not signed off): 21 passed; failed: routing, lvs, electrical;
                open: drc, slack, clocks

The routing check also notes that no wire has a patch. The ECO stage extracts the wires and
then writes its database, and extraction drops the router's patches, so the minimum-area
faults on M2 to M6 and part of the DRC markers come from the stage order, not from the
router. The rows of ``signoff/pending`` now name every failing check with its figure. What
was not run: ``make signoff``'s own sign-off step (started by hand as above), and the ECO
repair.

Next
----

- Write the database before any extraction in the ECO stage, and rework its reroute.
- The BTB row register's loop to the BTB data banks needs 33 ps (useful skew or a cell move
  toward the control channel).
- Clock slew behind the fill unit's slot gates, and the one late port register of the
  landing register.
- The router's last 19 violations, most on M4 beside SRAM pins.
