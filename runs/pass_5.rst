Pass 5: closure attempt on the new miss unit
============================================

Pass 5 was ``make signoff THREADS=12`` from a clean clone of ``eb356e1`` (RTL ``897adba``)
with an empty build folder. It was meant as the closure run. It stopped in the global-route
stage, so no detailed route, extraction, ECO or sign-off was run on it, and the design stays
not signed off.

Stages
------

.. list-table:: Pass 5, func at SS
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 35,813 cells, 19,039.4 µm² (11,553 LVT, 24,239 RVT, no SLVT)
   * - floorplan
     - die 292.68 x 146.34 µm as given, 47.3 % starting utilization
   * - placement
     - setup WNS -0.09 ps on placement estimates, no overflow
   * - clock tree
     - setup WNS -68.3 ps, 5,482 hold cells (556.7 µm²), 48,841 instances without taps and fill
   * - global route, first repair
     - setup -143.7 ps before repair, -61.3 ps after the setup repair, -112.2 ps after the hold
       repair (1,483 hold cells) and legalisation
   * - global route, second repair
     - stopped by the tool with ``GRT-0228`` in the incremental route during the setup repair

The clock tree reproduced cts_11 (``cts_2.rst``), and the first global route gave the -143.7 ps
that the traced session of that record read, so the global route no longer meets the fanout
limit with chains of small buffers. The tree still has the faults that cts_11 left open: the
21 SRAM clock pins are 58 ps late on average at SS, and on the global-route estimate at TT the
clock pin of ``u_slot_w0_s3`` reads 215.3 ps of slew and 7 flip-flop clock pins of
``u_fill.slot[4]`` read up to 160.1 ps, against the limit of 60 ps.

The hold repair of the first round took setup from -61.3 to -112.2 ps. Its cells go in at the
first driver of each short path, ahead of setup paths that share that driver (``cts_3.rst``).

The tool's error
----------------

.. code-block:: text

   0* |  0 |  1 |  0 |  0 |  0 | +0.0% | -112.237 | -69822.0 | -12403.2 | 405 | u_fetch.land_q\[446\]_reg/D
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (471, 171) usage=65535 limit=3300
   Error: route.tcl, 101 GRT-0228

The usage of 65535 is an edge count that has gone below zero in the incremental route of the
second round. The run would have stopped at the stage's timing gate in any case, since setup
was at -112.2 ps before that round began.

Not done
--------

- No detailed route, ECO, final database, views or sign-off run came from pass 5.
- The new power grid (``pdn_2.rst``) has not been detailed-routed or signed off on any run.
