Trial 5: the new miss unit and grid with the earlier clock tree
================================================================

A clean checkout of ``e96b5a6`` was built to global route: the miss unit of design review R20
(RTL ``897adba``), the M8 and M9 grid of run pdn_2 and the fixed outline, with the clock
tree of pass 3. Synthesis ran at four threads, placement at eight, the tree and global route
at six.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Pass 3 (``a76f125``)
     - trial_5 (``897adba``)
   * - cells after synthesis
     - 30,370
     - 35,813
   * - area after synthesis, macros included
     - 18,484 µm²
     - 19,039 µm²
   * - standard cells at the floorplan, after scan
     - 3,678 µm²
     - 4,234 µm²
   * - starting utilization in the fixed outline
     - 45.9 %
     - 47.3 %

The miss unit's table, its order queue and the hand-over into the landing register cost
about 5,400 cells, against 2,300 planned. Placement met setup on its estimate (func WNS
-0.09 ps, ideal clocks), and its global route used 14.0 % of the resources (M3 fullest at
27.2 %) without overflow.

Clock tree
----------

With the pass-3 tree the stage ended far from met:

.. code-block:: text

   slack slow  setup WNS   -170.5 ps  TNS  -109275.1 ps  failing endpoints 1956
   slack fast  hold  WNS    -30.8 ps  TNS      -68.2 ps  failing endpoints 9
   clk   slow  port registers     1922    383.7    424.5    508.2    124.5          62.8
   clk   fast  port registers     1922    223.1    248.8    317.9     94.8          57.9

The two worst paths show the tree, not the logic, as the cause:

- ``u_fetch.resume_q`` to ``u_btb.row_tag_q[18]`` (-170.5 ps). The capture register sits
  behind the row-tag clock gate and is clocked at 411.9 ps against 482.6 ps at the launch,
  and the tree stage's hold repair put a 127 ps hold buffer at ``resume_q``'s output, on
  the setup path.
- ``u_tag_w1`` to ``u_fetch.land_q[412]`` (-151.8 ps). The tag bank's clock arrives at
  631.3 ps and the landing register's at 379.1 ps. The bank's clock pin hangs on a register
  leaf sized for a flip-flop, as run cts_2 found.

Both paths pass the hand-over and the BTB address select that R20 added, so they have less
slack than in pass 3, whose tree stage read -27.4 ps.

Global route
------------

The global-route repair started at -247.9 ps (2,699 endpoints) and reached -95.3 ps after
1,600 iterations, with 52,957 instances, over the size check's 52,800. It was stopped by
hand, since it would not converge in useful time, and no global-route figure was written.
The clock tree of run cts_2, which gives each SRAM clock pin a buffer of its own and
balances the gated trees, is the next step.

Not run: detailed route, ECO, extraction and sign-off.
