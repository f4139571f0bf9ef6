Pass 12: the release run of 1.2.1
=================================

Pass 12 is ``make signoff THREADS=12`` from a clean checkout of ``4f2e2ed``, in a clone
beside the project's lock, with ``build`` linked to an empty folder, from the first stage
through release 1.1's sign-off and own checks to the change order of release 1.2, its views,
its sign-off and its own checks, without a resumed or hand-started step. The change order's
steps run at 4 threads, as its scripts pin them. It ran from 19:46 to 23:04 UTC. Every timing
figure through an SRAM is an estimate, and so are the IR drop and power figures, as in pass 11.

Against pass 11 the build's inputs differ in four places:

- ``func.sdc`` bounds ``rst_n`` to the first stage of ``u_core_reset_sync`` to 400 ps and
  ``core_ready_launch`` to the first stage of ``u_core_ready_sync`` to 500 ps, and
  ``check_clocks.tcl`` holds the clock arrivals that these bounds leave out to 262.57 ps
  (*Plan of the decoded-instruction cache*, section Clocks and resets).
- ``signoff-base`` shifts the chains of ``build/pnr/6_final.v`` with the placement's chain
  file. Until now it shifted the netlist written from ``4_place.odb``, before the tree, the
  hold buffers on the scan paths and routing.
- Both sign-off configurations list ``ahb_hwdata[2]`` to ``ahb_hwdata[31]`` as unread
  inputs in place of the whole bus.
- One comment in ``dic_fetch`` is corrected. Synthesis gives a netlist identical to the one
  before, byte for byte.

Before the run, placement with the new constraints was compared with placement without them
on the same synthesis and floorplan: ``4_place.odb``, ``4_place.def`` and the chain file
were identical.

Result
------

Every stage of release 1.1 repeats pass 10's figures (placement -0.09 ps, tree stage -6.4 ps,
global-route gate +4.0 ps setup and +15.8 ps hold, router violations down to 1 after pass 5,
final setup +7.477 ps and hold +6.57 ps). The new bounds changed no repair.

.. code-block:: text

   SIGNOFF PASS dic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN PASS 8 chains of 1072 1072 1072 1072 1072 1072 1073 59 flops, 398 scan_out and 242048 flop comparisons in 77 s
   check_clocks: rst_n budget at slow: clk 56.8 + hclk 14.1 = 70.8 ps of 262.57
   check_clocks: rst_n budget at fast: clk 30.0 + hclk 7.3 = 37.3 ps of 262.57
   FAIL check_clocks: rst_n budget at slow: clock arrivals take 70.8 ps, allowed -1000.00
   sign-off and own checks: 0 failed
   SIGNOFF PASS dic_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS eco1_frozen: 568 removed cells listed, goals cells_moved <= 0, cells_removed <= 568, cells_added <= 700, nets_rerouted <= 1884
   check_clocks: rst_n budget at slow: clk 55.2 + hclk 14.1 = 69.3 ps of 262.57
   SCAN PASS 8 chains of 1072 1072 1072 1072 1072 1072 1073 59 flops, 398 scan_out and 242048 flop comparisons in 62 s
   change order sign-off and own checks: 0 failed

The change order repeats pass 11's figures: 670 cells from the cones, 9 repair buffers,
951 nets routed, setup +7.0 ps and hold +6.5 ps at sign-off. Its route took 35 minutes at
4 threads (22:05 to 22:40 UTC).

The ``FAIL`` line is the failing case ``test-check-clocks-budget``, which passes when the
check fails with no allowance left. The scan lines are the shifts of the two final netlists.

The ``rst_n`` budget
--------------------

From the sign-off's setup report of ``func`` at SS (release 1.1's database):

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: u_core_reset_sync.first_stage_reg
        2   18.5510    0.1273    0.0403    0.0431 ^ input17212/Y (BUFx2_ASAP7_75t_L)
                       0.1694    0.0422    0.0853 ^ u_core_reset_sync.first_stage_reg/D (SDFHx1_ASAP7_75t_L)
                                 0.4000    0.4000   max_delay
                                -0.0413    0.3587   library setup time
                                           0.2734   slack (MET)
   Startpoint: u_csr_sync.core_ready_launch_reg
   Endpoint: u_csr_sync.u_core_ready_sync.first_stage_reg
        3    6.7944    0.0792    0.0950    0.0950 v u_csr_sync.core_ready_launch_reg/QN (SDFHx1_ASAP7_75t_L)
        1    0.6094    0.0302    0.0316    0.1266 ^ _44189_/Y (INVx1_ASAP7_75t_R)
                                 0.5000    0.5000   max_delay
                                -0.0294    0.4706   library setup time
                                           0.3439   slack (MET)

.. list-table:: Budget of the four-cycle ``rst_n`` rule at SS, T = 1,162.57 ps
   :header-rows: 1

   * - Term
     - Bound (ps)
     - Release 1.1 (ps)
     - Release 1.2 (ps)
   * - ``rst_n`` to the first stage of ``u_core_reset_sync``, with setup
     - 400
     - 126.6
     - 126.5
   * - ``core_ready_launch`` to the first stage of ``u_core_ready_sync``, with setup
     - 500
     - 156.1
     - 159.5
   * - clock arrivals (``make check-clocks``)
     - 262.57
     - 70.8
     - 69.3
   * - sum, against one core period
     - 1,162.57
     - 353.5
     - 355.3

The slack on the two paths at TT and FF is 304.9 and 392.4 ps, and 323.4 and 420.6 ps
(release 1.1), and 304.9 and 389.9 ps, and 323.4 and 418.8 ps (release 1.2). Each
configuration's sign-off records 19 exceptions where pass 11 had 17, two more excepted
endpoints (302 and 942), and ``max_delays_ns`` 2.06257 where it had 1.16257,
which are the two new bounds.

Not run or not checked
----------------------

- A ``rst_n`` pulse of exactly four core cycles is not simulated with delays. The rule rests
  on the bounds above and on the derivation in the plan.
- The clock arrivals are measured at the slow and fast corners that the check loads, each as
  the late end of one arrival against the early end of the other, and not at TT.
