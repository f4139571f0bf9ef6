Trials 9 and 10: the landing paths after pass 7
================================================

Pass 7 stopped at the global-route gate with setup at -73.4 ps, on landing paths that cross
the block twice (``runs/pass_7.rst``). Two trials looked for the cause, each in a clone of
its own.

Trial 9: global route without the SRAM feed move
------------------------------------------------

Trial 9 runs the global route of the current ``flow/dic/route.tcl`` on trial 7's tree, which
is pass 7's flow without the move of late SRAM feeds, to tell the move's share of the loss
from the legalisation's.

.. list-table:: Global-route stage, setup WNS at SS on the global-route estimate, ps
   :header-rows: 1

   * - Step
     - Trial 9 (no feed move)
     - Pass 7 (feed move)
   * - first setup repair, at its end
     - -6.0
     - +5.2
   * - after the first hold repair and legalisation
     - -64.0
     - -49.5
   * - second setup repair, at its start (after the slew repair)
     - -17.5
     - -49.5
   * - second setup repair, at its end
     - +10.9
     - +10.0
   * - after the second legalisation (the gate's figure)
     - -71.1
     - -73.4
   * - hold buffers, first round
     - 1,299
     - 719

Without the feed move the first legalisation loses more (58.0 against 54.7 ps), so the move
is not the cause of pass 7's loss, and it stays in the flow. In trial 9 the slew repair that
opens the second round won back most of the loss, and in pass 7 it did not. The loss comes
with the hold buffers and the legalisation that follows each repair, on the landing paths
whose wires the placement estimate reads at half their routed load.

Trial 10: SRAM clock latency at placement
-----------------------------------------

On pass 7's placement, with ideal clocks, the landing paths from the tag banks already have
only 3 to 8 ps of slack, and their cells lie 171 to 296 µm apart along each path. After the
tree the tag bank's clock comes 55 ps after the register mean. Trial 10 timed every SRAM read
path 50 ps late during placement (``set_clock_latency 50`` on the 21 SRAM clock pins in
``flow/dic/place.tcl``), so that the timing-driven placement and the setup repair would
treat these paths as critical.

.. list-table:: Placement, SS, placement estimate, ideal clocks without the latency
   :header-rows: 1

   * - Figure
     - Pass 7
     - Trial 10
   * - setup WNS
     - -0.09 ps
     - -74.3 ps
   * - worst landing path from a tag bank
     - +3.2 ps
     - -0.5 ps
   * - cell-to-cell length of the five worst tag paths
     - 171 to 296 µm
     - 395 to 406 µm

The placer spread these paths further instead of pulling them together, the setup repair
ended at -82.4 ps with the latency (557 endpoints), and register paths into the landing
register failed as well (``u_fetch.rd_valid_q`` to ``u_fetch.land_q[388]``, -72.5 ps).
The idea was rejected at placement and the trial stopped. Nothing of it is committed.

Not done
--------

- Neither trial ran a detailed route or a sign-off. Trial 9 stopped at the same gate as
  pass 7, with hold at +9.6 ps.
- The landing paths' cause stands: the gates that merge the way select with the landing data
  sit by the data, far from the tag compare and from the register. Placement that keeps
  them together, or a landing select registered one stage earlier (an RTL change after
  freeze, which would need this record as its reason), was not tried.
