Eco 1: the counter change order on release 1.1's database
=========================================================

Release 1.2 clears a counter when it is read (*Interface of the decoded-instruction cache*,
section Counter reads). The change is made on release 1.1's final database by ``make
eco1-pnr``, which takes the fan-in cones of the 160 counter registers from the patched
netlist, removes the old cones' gates, places the new gates with every other cell locked,
repairs and routes the changed nets, and then runs release 1.1's finish. The trials below ran
on a copy of pass_10's build, with the router and the repair on 4 threads.

Count before the edit
---------------------

``make eco1-count`` reads the patched netlist's cones and release 1.1's database before any
edit. On the patch of ``06281c4`` it gave:

.. code-block:: text

   eco1_count: cells_added 670 cells_removed 568 nets_added 670 nets_removed 568 nets_changed 272 nets_rerouted_max 1884

The 568 removed cells are 553 gates of the old cones and 15 repair buffers on them (11 hold,
3 fanout and 1 placement buffer). The new cones are 670 gates. The sign-off's ``[frozen]``
table names the 568 cells under ``except``, and its goals take their bounds from this line
(``make eco1-check-frozen`` fails when they differ): 568 removed, 670 added plus 30 repair
buffers, 1,884 rerouted nets (every changed and new net and one neighbour for each), and no
cell moved.

Trials
------

.. list-table:: Trials of the change order (func at SS unless stated)
   :header-rows: 1

   * - Trial
     - Change
     - Setup at placement (ps)
     - Router (min)
     - Violations, passes 0 to 5
     - Final setup (ps)
     - Final hold at FF (ps)
   * - eco_1a
     - setup repaired to 5 ps on the new cones
     - +5.8
     - 31.1
     - 511, 67, 42, 1, 1, 0
     - -17.6
     - +6.5
   * - eco_1b
     - eco_1a's placement, guides of every routed net cleared before the detailed route
     - +5.8
     - stopped in pass 0
     - 445 at 80 % of pass 0
     - -
     - -
   * - eco_1c
     - setup repaired to 40 ps on the new cones, every violating endpoint worked
     - +7.5
     - 41.9
     - 554, 46, 41, 1, 1, 0
     - +7.0
     - +6.5

eco_1a met setup on placement estimates and missed it once routed, on two counter endpoints:

.. code-block:: text

   slack slow  setup WNS    -17.6 ps  TNS      -21.4 ps  failing endpoints 2
   u_counters.redirects[0]_reg -> u_counters.redirects[31]_reg : -17.60
   u_counters.hits[0]_reg -> u_counters.hits[31]_reg : -3.79

Both run through the new increment's carry chain of 30 gates, which the patched netlist maps
as alternating NOR and NAND gates of the smallest sizes. Their routed nets read 23 ps slower
than the placement estimates that the repair was judged on. Every path of release 1.1 kept
its slack, since the router kept the wires of every net that still had one: the sign-off
counted 1,535 rerouted nets, the 949 that the edit left without a wire and 586 neighbours.
The sign-off passed every other check on eco_1a, slack and the missing record rows aside.

eco_1b cleared the guides of every net that kept its wire, to keep the router off them. Pass
0 took the same time with the same violations as eco_1a, so the router had not been routing
those nets again, and the trial was stopped.

eco_1c repairs setup to 40 ps on the new cones. The resizer cannot mend release 1.1's own
endpoints under that margin, which are dont_touch, so it works every violating endpoint
rather than stopping at the first it cannot mend. It upsized 8 gates of the cones, changed
the threshold voltage of 4 and added 9 buffers. Once routed, the worst counter path reads
+7.0 ps, 0.5 ps under release 1.1's worst path, which keeps its +7.5 ps:

.. code-block:: text

   u_counters.hits[0]_reg -> u_counters.hits[31]_reg : 7.01
   u_tag_w1.u_ram -> u_fetch.land_q[86]_reg : 7.50
   pkt_ready -> u_fetch.entry0_q[203]_reg : 8.21

What failed on the way
----------------------

- The hold repair stopped when its buffer would sit ahead of a dont_touch register
  (``[ERROR RSZ-3009] insert_buffer failed on drvr_pin 'eco1_cell648/Y'``). The 160 counter
  registers are released for the hold repair, which only adds buffers.
- An incremental global route in a session of its own routed nothing (``[INFO GRT-0009]
  rerouting 0 nets``), since it takes only the nets whose pins move while it is open, and
  676 nets were left without a guide. The route step runs a full global route instead, and
  the detailed router still keeps every existing wire.
- The route step's own count of rerouted neighbours compared each wire's length and shape
  count and read 52,785, against the sign-off's 1,535. It was dropped.
- An identity change order, the unpatched netlist's cones taken back in, went through the
  edit and the placement (568 removed, 670 added, 6 buffers, hold -31.2 to +6.6 ps) but was
  not routed.

Not checked
-----------

- The floorplan check's chain item traces flip-flop to flip-flop and stops at a chain output
  with a second load. On eco_1a it traced 172 flip-flops against 201 on release 1.1's final
  database, because the new cones load the ``count_index`` registers' outputs. The chains
  themselves are checked by the shift simulation of the final netlist, which passed on
  eco_1a.
- The router's memory peaked at 13.1 GB on 4 threads.
