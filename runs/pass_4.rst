Pass 4: a routed ECO for the port-register clocks and the via-stack shorts
==========================================================================

Pass 3 left three items open at sign-off: two M3 shorts to VDD via stacks (routing and
LVS) and the clock arrival at the port registers (74.7 ps off their mean at SS against
58.1 ps). Both were taken up in the ECO stage, on the routed database of pass 3, so that
the floorplan, placement, tree and route stay as ``runs/pass_3.rst`` records them (clean
checkout of ``e3466e1``, RTL ``a76f125``). ``make signoff`` was run again on that build at
each commit below, and redid the ECO stage and every stage after it, at eight threads and
the router at 14:

- ``0d4a88c``: run pass_4a, a whole sign-off run.
- ``ad5450b``: run pass_4, the same ECO with a second routed round, and a whole sign-off run.

Changes from pass 3
-------------------

.. list-table::
   :header-rows: 1

   * - Change in the ECO stage
     - Cause in pass 3
   * - A port register whose clock arrives more than 40 ps after or 50 ps before the mean
       of all registers, at the slow or the fast corner, moves to another net of its own
       buffered tree, below the same clock gate: of the nets with a load within 15 µm, the
       one whose nearest load arrives nearest the mean, if that is within 45 ps. Where that
       load's slew is over 55 ps, the register hangs from the net through a BUFx12f of its
       own. This runs first, on extracted wires.
     - ``u_counters.count_btb_hit`` +74.7 ps at SS (behind a buffer that the ECO had added
       for slow clock loads), ``u_fetch.land_q[436]`` +60.7 ps at FF, and
       ``u_fetch.entry1_q[228]`` -65.2 ps at SS, on a branch net ahead of the leaf buffers.
   * - For each router violation between a supply and a signal net, the signal net's cells
       in the two rows either side of the rail are moved clear of the via stack, with a
       placement blockage over it while they are legalised.
     - The M3 short of ``_05103_`` stood at the same place after the route and after the
       routed ECO: the QN pin of ``u_btb.row_q[58]`` lay under a VDD stack, whose M3
       landing pad blocks about two tracks.
   * - When the routed repair leaves any violation, a second round (``ECO_STEP=reroute``)
       applies the rule above to those violations, takes the tree's non-default rule off
       their clock nets, and routes their nets again (passes 0 to 4).
     - pass_4a, below.
   * - The clock check (``scripts/check_clocks.tcl``) and the ECO share one procedure for
       the clock arrivals and the port registers (``flow/dic/clock_arrivals.tcl``). The
       check's figures on the pass-3 database were unchanged by this.
     - One definition of a port register for the repair and the check.

Before the run, the new ECO steps were tried on a copy of the pass-3 databases with the
detailed route left out. They moved the three port registers and ``u_btb.row_q[58]`` as
described below, and the second round, given the pass-3 ECO's two shorts, moved
``u_btb.row_q[58]``, ``_47437_`` and ``_47444_`` clear of their stacks.

ECO and sign-off (pass_4a)
--------------------------

The ECO moved the three port registers, then bought 12 clock buffers for slow clock loads
(in the same nets as in pass 3) and a buffer for ``scan_in[5]``, repaired slew, setup and
hold, and moved one cell clear of a VDD stack:

.. code-block:: text

   eco: clk arrives at 7014 registers, mean 428.1 ps slow, 252.6 ps fast
   eco: port register u_counters.count_btb_hit_reg moves from clknet_leaf_3_clk_regs
        (+47.6 ps slow, +35.7 ps fast) to clknet_leaf_0_clk_regs (12.5 ps off at its nearest load)
   eco: port register u_fetch.entry1_q\[228\]_reg moves from clknet_3_3__leaf_u_fetch.entry_clk\[1\]
        (-66.0 ps slow, -39.0 ps fast) to clknet_leaf_15_u_fetch.entry_clk\[1\] (32.8 ps off)
   eco: port register u_fetch.land_q\[436\]_reg moves from clknet_leaf_45_u_fetch.land_clk
        (+54.8 ps slow, +58.8 ps fast) to clknet_3_6__leaf_u_fetch.land_clk through a buffer (41.1 ps off)
   eco: u_btb.row_q\[58\]_reg moved from 123.174 to 122.796 um, clear of the VDD stack at
        124.497 32.130 um (M3 short with _05103_)
   eco: 91 nets routed again
   passes 0-4   960   392   378   11   5 violations
   eco: after the repair (route) setup WNS 1.5 ps, hold WNS 5.5 ps
   eco: slow corner alone, setup WNS 9.8 ps       (fresh extraction, no cell swapped)

The five violations left sat at x = 175.1 to 175.8 µm, y = 24.1 to 26.8 µm, beside the BTB
entry clock gates: four M2 spacings between the root nets of the gates of entries 3, 27,
36 and 53 and their neighbours, and one M6 spacing between the root net of entry 53's gate
and a VDD stack. No short was left. The sign-off run ended in **SIGNOFF FAIL** (23
passed; failed: drc, lvs, clocks; open: routing). lvs and clocks failed only because
their pending rows had nothing left under them:

.. code-block:: text

   PASS  slack        setup func SS +9.8 ps, hold func FF +5.2 ps, shift met
   PASS  electrical   no pin over the limits, every port buffered
   FAIL  lvs          nothing fails under the pending row dic:lvs (no short)
   FAIL  clocks       nothing fails under the pending row dic:clocks: port registers 45.2 ps
                      off the mean at SS (u_fetch.entry1_q[492], early), 35.6 at TT, 30.5 at FF,
                      against 58.1 ps; clock-pin slew 54.8 ps at TT
   FAIL  drc          M6.S.1 2 at (175.76, 24.06)
   OPEN  routing      1 M6 spacing, VDD and clknet_0_u_btb.g_entry[53].entry_clk at 175.76, 24.06

The own checks passed: floorplan, clocks (port registers 45.2 ps off the mean at slow,
30.5 ps at fast), Vt (13,666 LVT, 32,713 RVT, no SLVT), scan shift (8 chains), the
four-state reset simulation and size (46,400 instances). IR drop stayed at 2.50 % and
power at 121 mW, both estimates.

The worst port registers are now the fetch unit's entry registers on their own leaves,
which the ECO leaves where they are (40 to 46 ps early at SS in pass 3; the window is 50).

ECO with a second routed round and sign-off (pass_4)
----------------------------------------------------

The second commit adds the second routed round. The first round is unchanged, and it
repeated pass_4a exactly at the router's fixed 14 threads: the same moves and repairs, the
same counts after each pass (960, 392, 378, 11, 5) and the same five violations. The second
round moved no cell (no cell of the violating nets lay beside the stack), took the tree
rule off the root nets of the gates of entries 3, 36 and 53, and routed the seven nets of
the five violations again. Passes 0 to 4 took about 50 minutes at 14 threads (peak 30 GB):

.. code-block:: text

   eco: 5 violations left by the routed repair
   eco: clknet_0_u_btb.g_entry\[3\].entry_clk leaves its rule CTS_NDR_49
   eco: clknet_0_u_btb.g_entry\[36\].entry_clk leaves its rule CTS_NDR_53
   eco: clknet_0_u_btb.g_entry\[53\].entry_clk leaves its rule CTS_NDR_34
   eco: 7 nets routed again
   passes 0-4   240   200   197   4   1 violation
   eco: slow corner alone, setup WNS 10.0 ps       (fresh extraction, no cell swapped)

The violation left (``build/pnr/6_3_reroute_drc.rpt``) is an M2 spacing of 18 nm at
(175.39, 25.16) µm between ``_15189_`` and ``clknet_0_u_btb.g_entry[34].entry_clk``. 18 nm
is the layer's minimum spacing in the technology LEF; that net keeps its tree rule
(CTS_NDR_55, M2 spacing 36 nm), so the router counts the gap against the doubled spacing.
Sign-off's routing and drc checks report nothing there.

The sign-off run of the make ended in **SIGNOFF PASS**, with every check that applies
passed in both modes at every corner, and ``runs/signoff.csv`` was recorded from it:

.. code-block:: text

   SIGNOFF PASS dic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
                     faults, record
   PASS  slack        setup func SS +10.0 ps (u_btb.row_q[47] to u_btb_data_hi.u_ram/addr_in[5]),
                      hold func FF +5.7 ps, shift setup +578.5 ps, shift hold +5.7 ps
   PASS  clocks       port registers 44.8 ps off the mean at SS (u_fetch.entry1_q[492], early),
                      35.2 ps at TT, 30.1 ps at FF, against 58.1 ps; clock-pin slew 57.5 ps
                      at TT (u_btb.g_entry[42].entry_q[25])
   PASS  routing      0 violations, 0 shorts, 0 of 47,762 signal nets open
   PASS  drc          258 rules run, no marker
   PASS  lvs          0 shorts, 0 of 47,764 nets open
   PASS  ir           2.50 % on VDD, 1.83 % on VSS
   PASS  power        121.2 mW (test=workload, func, TT)

The lock was not compared in this run (``N/A lock``: no copy of the specification's lock
stood beside the build). ``signoff run signoff/dic.toml --only lock`` in the working
checkout at ``5d9ed22``, beside it, passed (2 of 2 items).

The own checks passed on the final build: floorplan, clocks (port registers 44.8 ps off
the mean at slow, 30.1 ps at fast), Vt (13,666 LVT, 32,713 RVT, no SLVT), scan shift (8
chains), the four-state reset simulation and size (46,400 instances and 121,612 physical
cells).

.. list-table:: Pass 3 against pass 4 (func unless named)
   :header-rows: 1

   * - Figure
     - pass_3
     - pass_4a
     - pass_4
   * - setup at SS (ps)
     - +9.9
     - +9.8
     - +10.0
   * - hold at FF (ps)
     - +4.7
     - +5.2
     - +5.7
   * - router violations after the ECO
     - 2
     - 5
     - 1 (tree-rule spacing only)
   * - sign-off routing, drc and lvs
     - 2 shorts
     - 1 M6 spacing
     - clean
   * - port registers off the mean at SS / TT / FF (ps)
     - 74.7 / 60.6 / 60.7
     - 45.2 / 35.6 / 30.5
     - 44.8 / 35.2 / 30.1
   * - clock-pin slew at TT (ps)
     - 54.7
     - 54.8
     - 57.5
   * - instances
     - 46,399
     - 46,400
     - 46,400
   * - LVT / RVT cells
     - 13,665 / 32,713
     - 13,666 / 32,713
     - 13,666 / 32,713
   * - sign-off
     - OPEN (24 passed)
     - FAIL (23 passed)
     - PASS (27 passed)

The clock-pin slew rose from 54.8 to 57.5 ps at TT (limit 60) on a BTB entry register
after the second round's routing; the margin is 2.5 ps.

Not done in this pass
---------------------

- The tree was not rebuilt: the gated trees are still balanced only coarsely, and the ECO
  moves a port register only when it is far off. The fetch unit's entry registers sit 45 ps
  early at SS.
- The root nets of the BTB entry clock gates crowd the south band at x = 118 and 175 µm.
  Placement was not changed for them.
- The hold repair at the tree stage (6,841 buffers, +3.4 % area; pass 2: 227 buffers and
  103 resized cells for +3.7 %) was not looked into further.
