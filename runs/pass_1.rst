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
resized nine cells, added two hold buffers and routed the 45 touched nets again, with
three router passes.
