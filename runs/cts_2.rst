Clock tree 2: balanced leaves, SRAM clock buffers and hold margins from the sign-off gap
========================================================================================

These runs rebuilt the clock tree stage on a placement redone at ``c1debee`` from the frozen
synthesis of pass 3 (RTL ``a76f125``), in a clone with its own build folder. Each tree run
started from that one ``4_place.odb`` and ran ``flow/dic/clock.tcl`` as it stood at the time:
cts_6 through ``make cts``, the others in sessions of their own with ``PNR_DIR`` set to a
folder of their own. The stage reports, the clock check
(``scripts/check_clocks.tcl``) and four analysis sessions were run on each result:

- the hold cells in the database, traced from each hold cell forward to its endpoint and back
  to its source,
- the hold repair undone (``remove_buffers`` on the hold cells alone) and the endpoints within
  15 ps of failing at FF sorted by kind,
- the port-register spread and the clock-pin slew at TT, and the slew at SS and FF, each in a
  session of its own on that corner's libraries,
- ``report_power`` at TT with the tool's default activity, on placement estimates.

The power figures are estimates for comparing runs only, and every timing figure below is on
placement estimates unless it says global route. No detailed route was run. Sessions ran at 1
to 5 threads.

Where the hold buffers went
---------------------------

Pass 3 put 6,841 hold cells into the tree stage (381.6 µm², 94 cells resized), and the
record of pass 3 set that against 227 in pass 2. The 227 is only the repair's own count line:
the pass-2 database holds 7,406 hold cells (``HB4xp67`` 7,303, ``BUFx2`` 103) for +3.7 % of
area, against 6,841 for +3.4 % in pass 3. The repair's count line and the cells in the
database also disagree in run cts_6 below (5,207 reported, 6,870 found), so every count here
is taken from the database. Hold buffering did not grow from pass 2 to pass 3, where it was
about 7,000 cells both times.

With the repair undone on the pass-3 tree, the endpoints within the repair's 15 ps margin at
FF were these:

.. list-table:: Pass-3 tree, hold repair undone, FF
   :header-rows: 1

   * - Endpoint
     - within 15 ps
     - within 5 ps
     - failing
     - worst (ps)
   * - scan input (``SI``) of the next flip-flop of a chain
     - 4,125
     - 2,503
     - 1,823
     - -69.7
   * - SRAM write data (``wd_in``) and enable
     - 1,362
     - 1,306
     - 1,282
     - -104.0
   * - flip-flop ``D``, from a register
     - 1,294
     - 850
     - 630
     - -41.2
   * - flip-flop ``D``, from an input port
     - 497
     - 386
     - 369
     - -19.0

Traced from the cells, 4,809 of the 6,841 hold cells sat on the links of the scan chains
(4,243 ``SI`` pins), 336 between input ports and their port buffers, and most of the rest
on the write data of the slot banks. The causes:

- The margin. Of the 4,125 scan links within 15 ps, 1,622 lay between 5 and 15 ps, and so
  did 444 ``D`` endpoints. The margin of 15 ps was not derived (next section).
- The SRAM clock pins. Each SRAM hung on a register leaf that the tree had built for a
  stand-in flip-flop of about 1 fF. The pin's 25 fF made those leaves the latest of the
  tree: the slot banks were clocked at 494 to 534 ps at SS against a register mean of
  454 ps, while their write data came from the slot registers of the fill unit at 415 to
  463 ps. At FF the SRAM clock reached ``u_slot_w0_s6`` 98 ps after the register that
  launched its write data, against a library hold time of 50 ps. The SRAM clock pin also
  had the worst clock-pin slew of the stage, 95.9 ps at TT on ``u_slot_w1_s5``.
- The tree balance. The groups below the clock gates arrived from 415 ps (``u_fill.slot[6]``)
  to 484 ps (BTB entries) at SS, and the fetch unit's entry trees spread over 56 to 66 ps
  inside themselves. A scan chain is stitched in placement order across these groups.

Hold margins from the sign-off gap
----------------------------------

The gap was measured on the pass-3 databases as the hold slack at FF of the same endpoint
under two estimates of the same netlist, over the endpoints within 30 ps of failing:

- the routed database of pass 3 (``6_2_route``), on placement estimates, on the global-route
  estimate of its ``6_1_grt`` database, and on its extracted wires,
- the final database, on placement estimates and on its extracted wires.

.. list-table:: Hold slack at FF, estimate minus extracted or next estimate (ps)
   :header-rows: 1

   * - Gap
     - endpoints
     - median
     - 95 %
     - 99 %
     - worst
   * - global route to extracted, all
     - 1,797
     - +0.9
     - 8.3
     - 12.1
     - 24.7
   * - placement to global route, flip-flops (``D`` and ``SI``)
     - 1,508
     - -0.7
     - 5.2
     - 21.5
     - 28.8
   * - placement to global route, SRAM inputs
     - 185
     - +26.6
     - 29.5
     - 30.7
     - 31.4
   * - placement to extracted, all (final database)
     - 1,783
     - +0.2
     - 23.5
     - 29.5
     - 38.8

A positive gap is slack that the estimate shows and the extracted wires do not. The
placement estimate is right for flip-flops on the whole, with a tail, and about 27 ps
optimistic on every SRAM input, since the estimate missed the SRAM's long leaf wire. The
global-route estimate is close to the extracted wires. The margins now follow from that:

- At the tree, 5 ps (95 % of the flip-flop gap to global route). Hold is repaired again at
  global route, so the tail is left to that repair. The SRAM part of the gap is removed at
  its cause (next section) rather than covered by margin.
- At global route, 12 ps in both rounds (99 % of the gap to extracted wires). The rest is
  left to the routed ECO, whose 5 ps margin on extracted wires was not changed.

These replace 15 ps at the tree and 20 and 10 ps at global route. The 8 ps hold uncertainty
and the derates of the SDC come on top of every margin.

Clock tree changes
------------------

``flow/dic/clock.tcl`` now builds the tree in these steps:

1. ``clock_tree_synthesis`` without ``-balance_levels``, which the tool reports as obsolete
   (CTS-0132) and ignores.
2. Each SRAM clock pin is driven by a ``BUFx8`` of its own beside the pin, fed from the net
   ahead of the leaf buffer that drove its stand-in. A leaf left without loads is removed.
3. The far clock sinks are buffered as before.
4. Leaf latency. Each leaf is given the number of ``BUFx4`` delay stages (28 ps each at SS)
   that brings its registers nearest the mean of all registers at SS. The stages go in ahead
   of the highest buffer or clock gate whose whole branch wants them, a branch that holds an
   SRAM buffer takes none, and registers on a net that also feeds other branches are split
   off behind a ``BUFx8``. The arrivals are measured again after each round, for up to four
   rounds.
5. The SDC is read again on the final tree, and setup and then hold are repaired with the
   margin of 5 ps.

Four versions of step 4 were run, each on the same placement:

- cts_6: every early leaf got ``round(early / 15 ps)`` stages ahead of its driver, hold
  margin 15 ps. A stage measured 28.1 ps at SS and 16.4 ps at FF, so leaves were overshot,
  and where a branch buffer drove registers and leaf buffers at once, the stages ahead of it
  came on top of those of its leaves. Eight registers of one leaf of ``u_fetch.entry_clk[1]``
  ended 92 ps late.
- cts_7: stages of 28 ps, mixed nets split, margin 5 ps. 590 stages.
- cts_8: stages at the highest branch that wants them, 319 stages, with the same spread as
  cts_7.
- cts_9: as cts_8, with the arrivals read on a global route (below).

The global route of cts_8 showed that the placement estimate had misled step 4. The branch
wires of the landing tree read 40.5 and 46.0 ps at FF on the global route, where the
placement estimate (every clock wire on M5) had them small, so the two stages that step 4
had put behind them made ``u_fetch.land_q[266]`` the latest register of the tree:

.. code-block:: text

   38.8   12.8   14.8  213.3 ^ clkbuf_2_3_0_u_fetch.land_clk/Y (BUFx12f_ASAP7_75t_L)
        121.3   40.5  253.8 ^ clktrim_buf16349/A (BUFx4_ASAP7_75t_L)
    3.0   13.0   30.8  284.7 ^ clktrim_buf16349/Y (BUFx4_ASAP7_75t_L)
   ...
   49.6   18.6   17.2  302.4 ^ clkbuf_3_6__f_u_fetch.land_clk/Y (BUFx12f_ASAP7_75t_L)
        138.3   46.0  348.4 ^ clktrim_buf16599/A (BUFx4_ASAP7_75t_L)
   ...
                      398.4 ^ u_fetch.land_q[266]_reg/CLK (SDFHx1_ASAP7_75t_L)
                      -70.1   slack (VIOLATED)   hold, FF, global route before repair

On that global route the registers spread from 456.5 to 595.5 ps at SS (mean 485.6 ps), so
cts_8's global-route stage was stopped during its first repair. In cts_9 step 4 legalises
the stages and routes globally before each measurement. It was first written with an
incremental global route around the insertions, and the resizer then crashed while
legalising the first stage (SIGFPE in ``dpl::Opendp::pointOffMacro``), so each round now
routes afresh.

Results at the tree
-------------------

The pass-3 tree was built on the placement of pass 3, and the others on the placement of
this clone. Power is the TT estimate with default activity, and slew is the worst clock pin at
TT, SRAM pins included.

.. list-table:: Tree stage, placement estimates (func)
   :header-rows: 1

   * - Figure
     - pass 3
     - cts_6
     - cts_7
     - cts_8
     - cts_9
   * - hold cells
     - 6,841
     - 6,870
     - 4,826
     - 4,754
     - 4,777
   * - hold cell area (µm²)
     - 381.6
     - 383.9
     - 270.0
     - 265.9
     - 266.9
   * - delay stages of step 4
     - -
     - 863
     - 590
     - 319
     - 421
   * - clock buffers
     - 1,130
     - 2,014
     - 1,741
     - 1,470
     - 1,572
   * - standard-cell area (µm²)
     - 5,850.1
     - 5,946.8
     - 5,739.0
     - 5,676.4
     - 5,688.3
   * - power, of it clock (mW)
     - 76.7, 4.45
     - 77.7, 5.46
     - 77.5, 5.55
     - 76.8, 4.92
     - 76.9, 5.00
   * - setup WNS at SS (ps)
     - -27.4
     - -32.7
     - -27.2
     - -11.8
     - -14.7
   * - hold WNS at FF (ps)
     - +1.2
     - +4.2
     - -10.8
     - -8.9
     - -4.0
   * - port registers off the mean, SS / TT / FF (ps)
     - 62.7 / 46.2 / 36.8
     - 92.1 / 68.8 / 54.3
     - 17.4 / 15.8 / 15.1
     - 17.8 / 16.2 / 15.3
     - 31.7 / 21.3 / 16.0
   * - register skew at SS (ps)
     - 125.3
     - 125.7
     - 85.3
     - 81.7
     - 92.7
   * - SRAM clock pins at SS (ps), register mean
     - 460 to 534, 454.0
     - 451 to 510, 478.6
     - 452 to 510, 470.5
     - 450 to 510, 469.9
     - 450 to 510, 473.0
   * - clock-pin slew at TT (ps)
     - 95.9 (SRAM pin), 48.4 on flip-flops
     - 48.3
     - 40.6
     - 42.9
     - 42.6
   * - clock-pin slew at SS / FF (ps)
     - 128.2 / 80.0 (SRAM pin), 65.3 / 48.3 on flip-flops
     - -
     - -
     - -
     - 46.7 / 41.3

The hold WNS is read after the final legalisation, which moves the hold cells of the repair.
The repair itself ended at its margin in every run, and the global-route repair takes the
difference. cts_9 reads worse than cts_8 on placement estimates, since its stages were set on
the global route. Its figures on the global route are those that count (next section).

Hold cells at the tree fell from 6,841 to 4,777 (cts_9), and their area from 381.6 to
266.9 µm². Most of the fall comes from the margin.
The SRAM buffers and the balanced leaves took the SRAM and ``D`` endpoints down, while the
scan links did not fall:

.. list-table:: Hold repair undone, FF, within 5 ps of failing
   :header-rows: 1

   * - Endpoint
     - pass 3
     - cts_8
     - cts_9
   * - scan input (``SI``)
     - 2,503
     - 2,895
     - 2,961
   * - SRAM inputs
     - 1,306 (worst -104.0 ps)
     - 1,028 (worst -89.3 ps)
     - 1,019 (worst -89.4 ps)
   * - flip-flop ``D``, from a register
     - 850
     - 463
     - 422
   * - flip-flop ``D``, from an input port
     - 386
     - 407
     - 408

The stages come in steps of 16 ps at FF, so two neighbouring leaves that stood a few
picoseconds apart can end a stage apart, and the scan chain, stitched in placement order,
runs across such leaves. The SRAM clock pins still arrive 29 ps (median) after the
registers that launch their write data at FF, since each SRAM buffer hangs one level above
a leaf and the leaves came up to the mean around it.

Global route of cts_9 (route_6)
-------------------------------

``flow/dic/route.tcl`` (global step, hold margin 12 ps in both rounds) ran on the cts_9
database. Global routing had no overflow (20.3 % of the resources, M3 fullest at 34.0 %).
The first repair took setup to -2.2 ps and hold to +6.0 ps with 1,492 hold cells (pass 3:
1,996 cells, to +7.9 and +14.4 ps). After the second round, the legalisation and the
incremental route, hold read -28.6 ps, so the stage stopped at its timing gate and wrote
``6_1_grt_stopped.odb``:

.. code-block:: text

   route: after the first repair setup WNS -2.2 ps, hold WNS 6.0 ps
   route: global route setup WNS 7.2 ps, hold WNS -28.6 ps
   Error: route.tcl, 104 route: timing at global route is too far from met for detailed routing

Both failing endpoints are write data of ``u_slot_w1_s6``. Its SRAM buffer stands beside the
SRAM clock pin at (258.2, 134.2) µm, but the net that feeds it is driven from (172.6, 113.7) µm
and has 15 pins, so the buffer's input sits at the far end of a wire of about 100 µm:

.. code-block:: text

         252.8   84.3  332.5 ^ clkbuf_sram_u_slot_w1_s6_u_ram/A (BUFx8_ASAP7_75t_L)
   25.4   30.7   42.0  374.5 ^ clkbuf_sram_u_slot_w1_s6_u_ram/Y (BUFx8_ASAP7_75t_L)
          24.2    3.8  378.3 ^ u_slot_w1_s6.u_ram/clk (fakeram_256x64)
                      -28.6   slack (VIOLATED)

The SRAM buffer should stand by the leaf buffer that it replaces, so that the long wire is
driven by the buffer. That change was not run. The clock figures on the stopped database,
against pass 3 on its own global route (both on the global-route estimate):

.. list-table:: Global route, func
   :header-rows: 1

   * - Figure
     - pass 3 (route_4)
     - cts_9 (route_6)
   * - setup WNS at SS (ps)
     - +14.7
     - +7.2
   * - hold WNS at FF (ps)
     - +14.4
     - -28.6 (stopped)
   * - overflow
     - 0
     - 0
   * - port registers off the mean, SS / TT / FF (ps)
     - 65.4 / 48.1 / 45.9
     - 22.0 / 27.0 / 28.9
   * - SRAM clock pins at SS (ps), register mean
     - 467 to 553, 469.4
     - 458 to 570, 488.4
   * - clock-pin slew at TT (ps), pins over 55 ps
     - 90.3 (SRAM pin), 67.2 on flip-flops, 28
     - 68.1, 19

The port registers stay within the 58.1 ps limit at every corner without the ECO's moves.
The clock-pin slew is not met on these estimates: the worst pins are BTB entry registers
(``u_btb.g_entry[13].entry_q[27]``), as in pass 3, where the routed ECO's clock buffers for
slow clock loads brought them to 54.7 ps at sign-off.

Not done, and weak points
-------------------------

- The global route of cts_9 stopped at its timing gate (hold -28.6 ps on the write data of
  ``u_slot_w1_s6``, behind a long wire into its SRAM buffer). The fix above was not run, so
  the new tree has no global route that passes the gate.
- No detailed route, extraction or sign-off was run on the new tree. Every spread and slew
  figure here is on estimates. The sign-off gap for the SRAM inputs was measured on the old
  tree, where the SRAM hung on a long leaf wire, and it is not known for the SRAM buffers.
- The clock-pin slew on the global-route estimate is 68.1 ps at TT on BTB entry registers
  (19 pins over 55 ps), against the limit of 60 ps. The tree leaves no slew margin there.
- The scan links take most of the hold cells. Stitching each chain in order of clock leaf
  (``flow/scan_stitch.tcl``) would shorten the skew across each link. That file was not
  changed here.
- The SRAMs could be fed from one level higher, so that they are clocked with or ahead of
  their write-data registers. That costs setup on the register-to-SRAM paths (the worst setup
  path of pass 4 is ``u_btb.row_q[47]`` to the BTB data bank's address) and was not tried.
- The BTB entry clock gates still stand together at x = 118 to 125 µm, y = 8 to 17 µm, while
  the 35 registers of each entry spread over x = 94 to 206 µm. Placing the gates beside the
  banks that their registers feed (``flow/dic/place.tcl``) was not tried.
- The ECO's port-register move (``align_port_registers`` in ``flow/dic/eco.tcl``) is
  unchanged and stays as the repair for whatever the tree leaves.
- The new buffers of step 4 raise clock power (estimate at TT: 4.45 mW in pass 3, 4.92 mW in
  cts_8), and they add nets with the tree rule where a stage splits a rule net.

Tree on the current netlist (cts_10, cts_11, route_7)
-----------------------------------------------------

These runs took the tree to the current main: the miss unit of RTL ``897adba``, the M8 and M9
grid and the fixed outline, placed at 47.3 % utilization. The placement came with the build, and
``make cts THREADS=8`` ran the tree stage alone on it, followed by the global-route stage
(``make build/pnr/6_1_grt.odb THREADS=8``). Two tree runs were made:

- cts_10: each SRAM buffer placed midway between the driver of its feeding net and the SRAM pin,
  and the leaf buffers of the small gated trees moved to the centre of their registers.
- cts_11: as cts_10 with each SRAM buffer at the place of the leaf buffer that it replaces, and
  ``repair_design`` ahead of the tree's timing repair. This is the committed script.

Every figure below comes from these runs. Tree figures are on placement estimates, and the
clock spread and slew were read in sessions of their own at each corner's libraries, as for
cts_9. Hold-cell counts and areas are read from the database with the block's own database units.
The stages ran at 8 threads and the analysis sessions at one.

Leaf buffers
~~~~~~~~~~~~

On this placement the BTB entry clock gates stand at x = 183 to 188 µm, at the west end of their
registers (x = 183 to 238 µm), so the gates are not crowded away from their registers as on the
pass-3 placement. The tree builder gives these small gated trees no sink clusters. Each leaf is
driven from a branch point at one corner of its registers, and on the cts_9 global route such a
leaf of 12 registers over 37 by 15 µm read 71.5 ps of slew at SS.

The tree step now moves a leaf buffer that drives only flip-flops to the centre of its registers
when that brings its farthest register at least 5 µm nearer. It moved 16 leaf buffers in cts_11
(8 of BTB entries and 8 of fill slots). Clock nets keep the rules
that the tree builder gave them, since no net is made or split by the move.

SRAM buffers
~~~~~~~~~~~~

Neither placement of the SRAM buffer tried here is sound. On the nets that feed them (up to 22
pins, BUFx12f drivers), some stand-in leaves ended near the driver and far from the SRAM:

- Midway (cts_10), the buffer inputs still saw up to 137 ps of slew at SS, and the long output
  wires made the SRAM clock pins 62 ps later than the register mean at SS.
- At the leaf buffer's place (cts_11), the SRAM pins were still 58 ps late on average, and the
  buffer of ``u_slot_w0_s3``, fed from ``clknet_3_3_0_clk_regs``, drove a long wire to its pin
  with 229.2 ps of slew at TT.

The late SRAM clocks cost hold buffers on the write data at the tree (worst -114.4 ps before
repair on ``u_btb_data_hi.u_ram/wd_in[51]``) and setup on the SRAM read paths. The worst setup
path of cts_11 is ``u_tag_w1.u_ram`` to ``u_fetch.land_q[412]``, launched at 560.1 ps at SS.

Clock gate enables
~~~~~~~~~~~~~~~~~~

On this netlist the enables of the fetch entry gates come from ``pkt_ready``, whose budget (520 ps
after the register mean) leaves 643 ps for the path from port to gate with ideal clocks. In
cts_10 the gate ``u_fetch.u_gate_entry2`` was clocked at 220 ps at SS against the 515 ps of the
reference register, so its enable started the setup repair at -392.4 ps. In cts_10 the last gate
of that path drove a long wire with 365 ps of slew, and the repair stopped at -115.1 ps. The
design repair ahead of the timing repair took that slew out in cts_11, and the gate's enable ended
at -56.3 ps.

Results at the tree
~~~~~~~~~~~~~~~~~~~

.. list-table:: Tree stage, placement estimates (func)
   :header-rows: 1

   * - Figure
     - cts_10
     - cts_11
   * - setup WNS at SS (ps)
     - -115.1
     - -68.6
   * - hold WNS at FF (ps)
     - -7.0
     - -5.5
   * - hold cells (from the database)
     - 5,728
     - 5,465
   * - hold cell area (µm²)
     - 581.9
     - 555.5
   * - delay stages of the leaf step, clock buffers
     - 463, 1,713
     - 437, 1,687
   * - port registers off the mean, SS / TT / FF (ps)
     - 49.5 / 47.1 / 46.4
     - 47.3 / 44.9 / 45.3
   * - register skew at SS (ps)
     - 108.2
     - 93.5
   * - SRAM clock pins at SS (ps), register mean
     - 464.2 to 585.8, 466.3
     - 477.1 to 551.3, 465.3
   * - clock-pin slew at TT (ps), flip-flops and SRAM pins
     - 36.2, 194.2
     - 37.1, 229.2

The hold WNS is read after the final legalisation, as before. The hold-cell areas of the earlier
tables of this record were computed with a wrong scale, so they read 0.55 times the true area
(an ``HB4xp67`` is 0.102 µm²). Their cell counts stand.

Global route of cts_11 (route_7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/dic/route.tcl`` ran unchanged on the cts_11 database. The first global route had no
overflow (22.6 % of the resources, M3 fullest at 35.8 %), and the design repair on it fixed 174
slew, 3 fanout and 1 capacitance violations (210 buffers in 130 nets, 98 cells resized). The
setup repair on the global-route estimate then started at -346.1 ps on 2,045 endpoints, worst at
``u_fetch.land_q[190]``, against -68.6 ps on placement estimates at the tree.

The repair took setup to -61.3 ps (worst ``u_fetch.land_q[446]``, 927 endpoints left), and the
hold repair then started at -60.7 ps on 1,817 endpoints at FF, worst at
``u_fetch.entry0_q[464]``. The run was stopped there, after 33 minutes, to keep to the time
given for this work, so it wrote no database. The first repair had not ended, and the second
round and the timing gate were not reached:

.. code-block:: text

   final |       0 |    1640 |      114 |     19 |   194 |    +0.1% |  -61.334 |   -70042.9 |    -1685.7 |    927 | u_fetch.land_q\[446\]_reg/D
   [INFO RSZ-0046] Found 1817 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -60.686 | -7458.210 | u_fetch.entry0_q[464]_reg/D

The setup gap between the tree and the global route (-68.6 to -346.1 ps) is far wider than on
cts_9. Its paths were not traced.

Not done, and weak points (current netlist)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The global-route stage has not passed its gate on the current netlist, so there is no
  ``6_1_grt.odb`` from the new tree, and the hold at FF, the hold cells, the port-register spread
  and the clock-pin slew at global route are not known for it.
- The SRAM buffers are placed badly in both forms tried. The next step is to leave the buffer
  beside the SRAM pin and feed it through a buffer of its own beside the driver of its feeding
  net, so that the long wire carries one light load. Feeding the SRAMs one level higher would
  also bring their clock ahead of their write data, at a cost in setup on the SRAM inputs.
- In cts_10 the fetch entry gate ``u_gate_entry2`` was clocked 295 ps ahead of the reference
  register from which the ``pkt_ready`` budget counts, because each entry gate sits above a tree
  of 546 registers. Splitting each gate so that the gates stand lower in the tree would give
  most of that back to the enable paths.
- The leaf latency step still inserted 97 stages in its fourth and last round, so it did not
  settle. The register skew at SS is 93.5 ps on placement estimates.
- Flip-flop clock-pin slew was read only on placement estimates here (37.1 ps at TT, none over
  55 ps). The effect of the leaf buffer move on the global-route slew of the BTB entry registers
  is not measured.
- No detailed route, extraction or sign-off was run.

The same global route was then read in a session of its own, on the cts_11 database with the
stage's placement padding and layer adjustment, before any repair. Setup read -143.7 ps at SS
(TNS -77.6 ns), and the landing register's input ``u_fetch.land_q[190]`` only -15.2 ps:

.. code-block:: text

   u_fill.write_addr[13]_reg  to  u_miss.ahead_addr_q[29]_reg   -143.7 ps
   u_fill.write_addr[13]_reg  to  u_miss.order_q[0][15]_reg     -132.6 ps
   u_tag_w1.u_ram             to  u_fetch.land_q[190]_reg        -15.2 ps

So the -346.1 ps at the landing registers came with ``repair_design`` on the global route
(210 buffers in 130 nets; which of them lie on those paths was not traced), and the worst
path before it is in the new miss unit:
from the fill address through the request table's compare and the 27-bit increment of the
run-ahead address, behind a 130 ps hold cell at ``write_addr[13]``. Neither cause was worked
on further in this session.

A further session on the same database repeated the stage's ``repair_design`` and read the
paths before and after it. The stage's fanout limit of 40, set again with the SDC at global
route, was met on three drivers (57, 48 and 44 loads, among them a leaf of the landing
register's fill select, ``land_fill``) by a hold cell and a chain of BUFx2 buffers, five or
six loads a stage:

.. code-block:: text

   rd_valid_q to u_fetch.land_q[190]   +7.6 ps before repair_design, -346.0 ps after
   behind place13809/Y: fanout24979 (HB3xp67, 94.7 ps), then load_slew24987 to load_slew24981, 428 ps in all
   the same steps with set_max_fanout 1000:  WNS -143.67 ps, land_q[190] -15.2 ps

The global-route stage therefore no longer sets the fanout limit (``flow/dic/route.tcl``).
The placement keeps it. No stage has been run with the change yet.

The 130 ps hold cell at ``u_fill.write_addr[13]`` is needed at FF only on two side branches,
the scan input of ``u_miss.wait_addr_q[22]`` (-15.3 ps without it) and the write data of
``u_tag_w1`` (-12.4 ps), while the compare to ``lookup_addr_q``, the run-ahead step and the
27-bit increment of ``ahead_addr_q`` (``rtl/dic_miss.v``) carry the setup path behind it.
Moving such cells from the driver to the branches that need them was not tried.

