Trials 7 and 8: port registers, bare ports and late SRAM clocks at the tree stage
=================================================================================

Trial 7 runs the clock tree and global route of ``8cff519`` (tree without spacing rules, port
registers moved and bare input ports buffered at the tree stage, hold repaired to 20 ps at
global route) from pass 6's placement, at 4 threads, while trial 6 and trial 8 shared the
machine. Its tree stage ran with the bare-port buffers placed before the last global-route
estimate of that stage, one line earlier than the commit has it. Trial 8 adds, on top of
trial 7, a move of each late SRAM's feed buffer to the clock net one buffer level higher,
where an SRAM clock pin arrives more than 20 ps after the register mean on the tree stage's
global-route estimate. The move is not committed.

At the tree stage, on the global-route estimate, the port registers that pass 6 moved in
its ECO moved here:

.. code-block:: text

   repair: port register u_counters.count_btb_hit_reg moves from clknet_leaf_3_clk_regs
           (+57.5 ps slow, +54.8 ps fast) to clknet_feed_sram_u_slot_w0_s2_u_ram through a buffer
   repair: port register u_counters.snapshot_value\[28\]_reg moves from clknet_leaf_16_clk_regs
           (+78.2 ps slow, +76.0 ps fast) to clknet_feed_sram_u_slot_w1_s2_u_ram

Six scan inputs (``scan_in[1]`` to ``scan_in[6]``) drove their first flip-flop straight and
got a buffer. In trial 8, 16 of the 21 SRAM feeds moved up one level, ``u_tag_w1`` among
them (+47.4 ps from the mean).

.. list-table:: Tree stage, placement estimate (stage report and ``scripts/check_clocks.tcl``)
   :header-rows: 1

   * - Figure
     - Trial 6
     - Trial 7
     - Trial 8
   * - setup WNS at SS (TNS)
     - -28.0 ps (-415.1 ps)
     - -28.0 ps (-451.2 ps)
     - -10.9 ps (-35.5 ps)
   * - hold WNS at SS; at FF
     - +13.2 ps; -1.0 ps
     - +13.2 ps; -1.0 ps
     - +8.1 ps; -1.2 ps
   * - port registers off the mean at SS (limit 58.1 ps)
     - 59.3 ps
     - 42.0 ps
     - 39.1 ps
   * - register skew at SS
     - 82.4 ps
     - 82.4 ps
     - 91.2 ps
   * - SRAM clock pins at SS: min, mean, max
     - 380.8, 428.2, 460.6 ps
     - 380.8, 429.2, 460.6 ps
     - 404.7, 424.1, 451.5 ps

Moving the port registers takes their spread from 59.3 to 42.0 ps on this estimate, inside
the limit with 16 ps to spare. The SRAM feed move takes the tree stage's setup from -28.0 to
-10.9 ps. It also loads the nets one level up, so the registers below them come later and
the register skew grows by 8.8 ps.

Global route
------------

Both global routes stopped when the session that ran them ended, in the hold repair of the
first round, so neither wrote a database. The first round's setup repair (``repair_timing
-setup -setup_margin 40`` in ``flow/dic/route.tcl``) had ended by then:

.. code-block:: text

   trial 7   0* |  ... | -151.556 |  -81471.8 |  -58712.4 |   2207 | u_fetch.entry0_q\[447\]_reg/D
           final |  ... |   -5.996 |  -68216.4 |      -6.0 |    229 | u_fetch.land_q\[412\]_reg/D
   trial 8   0* |  ... | -127.624 |  -82496.7 |  -48160.8 |   2251 | u_fill.slot\[6\].slot_q\[31\]_reg/D
           final |  ... |   +5.165 |  -68182.1 |       0.0 |    579 | u_miss.ahead_addr_q\[31\]_reg/D

.. list-table:: First global-route setup repair, global-route estimate at SS
   :header-rows: 1

   * - Figure
     - Trial 6
     - Trial 7
     - Trial 8
   * - WNS before the repair
     - -149.2 ps
     - -151.6 ps
     - -127.6 ps
   * - WNS after the repair
     - -37.5 ps
     - -6.0 ps
     - +5.2 ps
   * - worst endpoint after the repair
     - ``u_fetch.land_q[486]``
     - ``u_fetch.land_q[412]``
     - ``u_miss.ahead_addr_q[31]``

With the late SRAM feeds moved, the paths from ``u_tag_w1`` into the landing register are
no longer the worst after the repair, and the repair ends above zero. The move joined the
flow at ``2f01b5e`` on this evidence, without a routed figure of its own.

Not done
--------

- Neither trial reached the end of its global route, so no figure on extracted wires and no
  hold figure after global route comes from either.
