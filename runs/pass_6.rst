Pass 6: closure run on the split-gate tree
==========================================

Pass 6 is ``make signoff THREADS=12`` from a clean clone of ``e18ec66`` (RTL ``897adba``)
with an empty build folder, the router at 14 threads. It carries every change since pass 5:
a buffer pair at each SRAM clock pin, clock gates over 48 registers split by place, the hold
repair kept off setup paths (``cts_3.rst``), and the second global-route round's repairs run
outside an incremental route.

Stages
------

.. list-table:: Pass 6, func at SS unless given
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 35,813 cells, 19,039.4 µm² (11,553 LVT, 24,239 RVT, no SLVT), the netlist of pass 5
       byte for byte
   * - floorplan
     - die 292.68 x 146.34 µm as given, 47.3 % starting utilization
   * - placement
     - setup WNS -0.09 ps on placement estimates, no overflow; the database of pass 5 byte for
       byte
   * - clock tree
     - the database of cts_15 byte for byte; setup -8.7 ps and hold +11.5 ps in the stage
       report; 1,899 clock cells, 4,223 hold cells (430.4 µm²), 47,154 instances without taps
   * - global route, first round
     - -132.4 ps before repair; -17.4 ps after the setup repair (2,511 cells resized, 132
       buffers, 51 clones); 1,303 hold cells; -20.9 / +1.6 ps after legalisation
   * - global route, second round
     - 9 buffers and 68 resized cells for setup, 28 hold cells; setup -12.4 ps, hold +10.5 ps
       at FF; no overflow (M3 the fullest layer at 36.8 %); 49,291 instances without taps,
       6,556 µm² of cells
   * - detailed route
     - passes 0 to 5: 20,188, 3,894, 3,228, 128, 20 and 0 violations, in 3 h 34 min at 14
       threads (peak 28.8 GB)
   * - ECO, routed repair
     - extracted route -22.0 ps setup, -7.1 ps hold; 4 port registers moved, 16 slew buffers,
       12 cells resized for setup (-20.0 ps left), 46 hold buffers; its router left 1,312
       violations after pass 0 and was under way at the time of this record

The synthesis, placement and clock-tree databases are those of pass 5 and cts_15 to the byte
(same checksums), so the runs of ``cts_3.rst`` read this run's tree. The global route passed
its gate without the tool's error of pass 5. Its first round ended 20 ps better than route_11
(-20.9 against -41.0 ps), and the second round took setup to -12.4 ps with hold at +10.5 ps.

Global route
------------

.. code-block:: text

   [INFO RSZ-0094] Found 2224 endpoints with setup violations.
       final |  0 | 2511 | 132 | 51 | 285 | +0.2% | -17.405 | -68161.5 | -165.3 | 762 | u_fetch.admit_two_q_reg/D
   [INFO RSZ-0032] Inserted 1300 hold buffers.
   route: after the first repair setup WNS -20.9 ps, hold WNS 1.6 ps
       final |  9 |   68 |   9 |  1 |  33 | +0.0% | -10.704 | -68149.3 |  -55.8 |  27 | u_fetch.admit_two_q_reg/D
   [INFO RSZ-0032] Inserted 28 hold buffers.
   route: global route setup WNS -12.4 ps, hold WNS 10.5 ps

On the global-route database, the clock check (``scripts/check_clocks.tcl``, placement
estimates) read the port registers 59.5 ps off the register mean at SS and 56.1 ps at FF,
against the limit of 58.1 ps; the ECO's register move is meant to take the rest. The same
database, streamed to GDS without signal wires, passed sign-off's ``drc`` check on the cells
and the power grid with its M8 straps (``--only drc -D stage=6_1_grt``, 90 of 450 windows,
a copy of this route made at 4 threads that reached the same figures).

Detailed route
--------------

.. code-block:: text

   Viol/Layer       M2   M3   M4   V4   M5   M6   V6   M7      (after pass 4)
   CutSpcTbl         0    0    0    1    0    0    1    0
   EOL               0    0    0    0    0    0    0    1
   Metal Spacing     4    5    1    0    2    1    0    1
   eolKeepOut        0    0    0    0    0    0    0    3

Pass 0 left mostly M2 end-of-line keep-outs (5,766) and M2 and M3 shorts (1,607 and 1,210).
The route took 2 h 57 min up to pass 4, an hour longer than the route of pass 3, for a
similar count after each pass (``pass_3.rst``: 17,857, 3,202, 2,512, 190 and 41).

Pass 5 of the router ended with no violation, 3 h 34 min after the route began (29 h 15 min
of CPU at 14 threads, peak 28.8 GB).

ECO
---

The extracted route read worse than the global-route estimate, both corners loaded in one
session:

.. code-block:: text

   eco: routed setup WNS -22.0 ps, hold WNS -7.1 ps
   eco: clk arrives at 7505 registers, mean 364.8 ps slow, 215.3 ps fast
   eco: port register u_counters.count_btb_hit_reg moves from clknet_leaf_3_clk_regs
        (+48.8 ps slow, +47.9 ps fast) to clknet_feed_sram_u_slot_w0_s2_u_ram through a buffer
   eco: port register u_counters.snapshot_value\[28\]_reg moves from clknet_leaf_16_clk_regs
        (+65.9 ps slow, +65.4 ps fast) to clknet_feed_sram_u_slot_w1_s2_u_ram
   [INFO RSZ-0038] Inserted 16 buffers in 15 nets.
       final | 0 | 12 | 0 | 0 | 0 | +0.0% | -19.999 | -66668.1 | -73.0 | 8 | u_fetch.land_q\[284\]_reg/D
   [INFO RSZ-0032] Inserted 46 hold buffers.
   eco: 0 violations left by the router
   eco: 151 nets routed again

Four port registers of ``u_counters`` moved, three of them behind a buffer, onto the feed nets
of the SRAM clock pairs, whose arrival lies nearest the register mean. The setup repair left
-20.0 ps with both corners loaded, and the swap session on the slow corner alone was still to
come. The ECO's router (passes 0 to 4 over the whole block) left 1,312 violations after its pass 0,
which took 40 minutes (pass 4's first ECO round: 960). Its pass 1 was under way when this
record was last written (00:12 UTC, 6 h 49 min into the run).

The worst path on the extracted route, read with the slow corner alone (-22.0 ps, as with
both corners), runs from the tag bank ``u_tag_w1`` through the tag compare and its buffered
select into ``u_fetch.land_q[284]``. Its clock reaches the SRAM at 442.8 ps and the landing
register at 330.3 ps, against a register mean of 364.8 ps, so the path gives up 112.5 ps to
skew. On placement estimates the tree put the SRAM pins 33 ps after the register mean on
average and 65 ps at most (cts_15, ``cts_3.rst``). On the routed wires the register mean fell
to 364.8 ps while this SRAM pin stayed at 442.8 ps, 78 ps after it, and the landing registers
of that gate are 34 ps early. The last stage of the path also drives 27.3 fF through
a BUFx8 to a single AO21, a long wire to a register placed far from the compare:

.. code-block:: text

                      442.8  442.8   clock network delay (propagated)
       2   15.1   13.5  239.8  682.6 ^ u_tag_w1.u_ram/rd_out[13] (fakeram7_256x32)
       ...
       1   27.3   38.3   51.0 1371.2 v place11824/Y (BUFx8_ASAP7_75t_L)
       1    0.6   15.3   89.4 1460.6 v _44862_/Y (AO21x1_ASAP7_75t_L)
                      330.3 1492.9   clock network delay (propagated)
                             -22.04   slack (VIOLATED)

The run cannot end within one working session of eight hours: its stages took about 2 min
(synthesis), 15 min (floorplan and placement), 63 min (tree), 42 min (global route) and
3 h 34 min (detailed route), and the ECO stage took 1 to 2 h in pass 4 (two routed rounds of
about 50 to 75 minutes each).

Not done
--------

- No final database, views or sign-off from pass 6 at the time of this record; the design
  stays not signed off.
- Setup on the extracted route (-22.0 ps) is 9.6 ps worse than the global-route estimate, so
  the stage's gate of -50 ps leaves the ECO more to mend than planned.
- The clock pin of ``u_tag_w1`` arrives 78 ps after the register mean on the routed wires,
  against 33 ps on average for the SRAM pins on placement estimates, and the tag-to-landing
  paths lose that skew. The tree stage judges
  the SRAM arrivals on placement estimates only.
- The time of the whole run is over a session. The detailed route's first three passes
  (2 h 9 min) and the ECO's routed rounds are the largest shares.
