Clock tree 3: SRAM clock pairs, split clock gates and hold repair off setup paths
=================================================================================

These runs rebuilt the clock tree and global-route stages on the placement of pass 5
(``pass_5.rst``, ``eb356e1``, RTL ``897adba``), each in a clone with a build folder of its own,
at 4 threads. Each ran ``flow/dic/clock.tcl`` and then ``flow/dic/route.tcl`` with
``ROUTE_STEP=global`` on the same ``4_place.odb``. The tree of pass 5 itself (cts_11 again)
serves as the base. Every figure is on placement estimates at the tree and on global-route
estimates at global route, and no detailed route was run on any of them.

Each result was also read in three sessions of its own:

- the hold cells and instances in the database, taps and fill left out,
- the clock-pin slew at TT on a fresh global route of the database, in a session with the TT
  libraries alone,
- the clock arrivals by ``scripts/check_clocks.tcl`` (placement estimate, SS and FF).

What the base tree left
-----------------------

On pass 5's tree the SRAM buffer stands where the leaf buffer that it replaces stood. Where
that leaf ended near its driver, the buffer drives a long wire to the SRAM. On the
global-route estimate at TT the clock pin of ``u_slot_w0_s3`` read 215.3 ps of slew, and the
SRAM pins came 58 ps after the register mean at SS. The flip-flops of ``u_fill.slot[4]`` read
up to 160.1 ps, since their leaf hangs below a fill gate of 283 registers.

The setup loss at global route has one main cause. A session on the cts_13 tree below, with
the global route read before any repair, traced every failing setup endpoint:

.. code-block:: text

   probe: 1579 failing setup endpoints, 616 with hold cells on the worst path, 66499.3 ps of hold-cell delay in all
   -118.9 u_fill.write_addr[18]_reg/QN -> u_miss.ahead_addr_q[29]_reg/D hold 122.8 hold19945:HB4xp67_ASAP7_75t_R:122.8
   -116.2 u_fill.write_addr[28]_reg/QN -> u_miss.addr_q[15][13]_reg/D hold 109.1 hold20935:HB4xp67_ASAP7_75t_R:109.1

The cell ``hold20935`` drives two loads. One is a buffer of the placement's repair that feeds
the SRAM addresses and the miss unit's table compare alike (setup -118.9 ps, hold +29.2 ps
with the cell, -16.4 ps without it). The other is the scan input of
``u_miss.wait_addr_q[25]``. The resizer puts a hold cell at the first driver of a short path
whose loads need it, and judges its setup cost by the best slack among those loads, so the
compare and increment path of the miss unit carries the cell that only the SRAM inputs and the
scan link need.

Changes
-------

- **SRAM clock pairs** (cts_12). Each SRAM gets a BUFx8 beside its clock pin, fed by a BUFx12f
  beside the driver of the net ahead of the stand-in's leaf buffer. The long wire then carries
  one light load, and the pin stays as many stages from the root as the registers are. Where
  that driver is a clock gate or the port, the pair hangs on the leaf buffer's own input.
- **Split clock gates** (cts_13, with the pairs). Each clock gate over more than 64
  registers is cloned, one clone for each group of at most 64 registers, grouped by k-means on
  their places. Seven gates were split: the three fetch entry gates and the landing gate into
  9 each, the fill decode gate into 6, and the fill main and skid gates into 5 each. The
  clones share the clock, the enable and the test enable. ``signoff run --only equiv,structure
  -D stage=5_cts`` passed on the cts_13 netlist (6 of 6 and 7 of 7 items).
- **Hold repair off setup paths** (cts_14 and cts_15). Before each hold repair, the nets on the
  worst setup path of every endpoint with less than 100 ps of setup slack are set
  ``dont_touch``, the hold repair runs, the nets are released, and a second hold repair mends
  what is left, such as a scan input on a register output that also feeds a setup path. The
  proc is ``repair_hold_off_setup_paths`` in ``flow/dic/setup.tcl``. cts_14 (pairs and split
  gates) ran the first repair alone at the tree stage, which left hold at -30.2 ps there, and
  both at global route (route_11).
- **Smaller gate groups** (cts_15, with the three changes above and both hold rounds at the
  tree). Gates over 48 registers are split into groups of at most 48, which also splits the
  eight fill slot gates and the BTB row-tag gate of 64 registers each (16 gates in all). The
  worst clock pins of cts_14 were behind one of those slot gates.

Results
-------

.. list-table:: Tree stage (placement estimates) and global route
   :header-rows: 1

   * - Figure
     - pass 5 (cts_11 again)
     - cts_12 pairs
     - cts_13 pairs, split
     - cts_14 as cts_13, hold off setup paths
     - cts_15 as cts_14, gates over 48 split
   * - tree: setup WNS at SS after repair (ps)
     - -68.3
     - -26.0
     - -44.6
     - -44.6
     - -0.6
   * - tree: hold WNS at FF before repair (ps)
     - -114.4
     - -87.3
     - -97.5
     - -97.5
     - -84.8
   * - tree: hold cells (µm²)
     - 5,482 (556.7)
     - 5,414 (551.6)
     - 4,521 (460.8)
     - 4,519 (460.6)
     - 4,223 (430.4)
   * - tree: clock cells, instances
     - 2,418, 48,841
     - 2,454, 48,810
     - 2,142, 47,681
     - 2,142, 47,679
     - 1,899, 47,154
   * - tree: register mean and SRAM pins at SS, mean / max (ps)
     - 465.3; 523.5 / 551.3
     - 469.2; 496.4 / 530.6
     - 409.9; 445.7 / 478.4
     - as cts_13
     - 395.6; 428.2 / 460.6
   * - tree: port registers off the mean at SS (ps, limit 58.1)
     - 47.3
     - 59.8
     - 62.7
     - as cts_13
     - 59.6
   * - tree: worst clock-pin slew at TT, flip-flops; SRAMs (ps)
     - 160.1; 215.3
     - 55.9; 27.3
     - 49.7; 27.9
     - as cts_13
     - 47.0; 27.2
   * - global route: setup WNS before repair (ps)
     - -143.7
     - -129.0
     - -144.4
     - -156.7
     - not run
   * - global route: setup WNS after the first setup repair (ps)
     - -61.3
     - -30.3
     - -4.9
     - -40.5
     - -
   * - global route: setup / hold WNS after the first round (ps)
     - -112.2 / +5.0
     - -32.4 / -4.8
     - -65.2 / +0.1
     - -41.0 / +6.9
     - -
   * - global route: setup / hold WNS at the stage's end (ps)
     - stopped (``GRT-0228``)
     - -11.9 / +12.0
     - -39.0 / +11.4
     - -29.9 / +12.0
     - -
   * - global route: hold cells (µm²), instances
     - -
     - 7,117 (723.6), 50,791
     - 6,158 (626.2), 49,647
     - 6,130 (623.3), 49,630
     - -
   * - global route: worst clock-pin slew at TT, flip-flops; SRAMs (ps)
     - -
     - 74.0 (9 pins over 55); 27.8
     - 57.1 (4 pins over 55); 28.8
     - 60.3 (5 pins over 55); 27.4
     - -

The pairs take the SRAM pin slew from 215.3 to under 30 ps and bring the SRAM pins to within
about 27 ps of the register mean, and the hold repair at the tree starts 27 ps better. The
split gates bring the register mean down by 59 ps, take 893 hold cells out at the tree and
bring the worst flip-flop clock pin at TT on the global route from 74.0 to 57.1 ps (60.3 ps in
cts_14). In cts_13 the first
setup repair at global route reached -4.9 ps, and the hold repair that follows took it back
to -65.2 ps, which is the loss traced above. With the hold repair kept off the setup paths
(cts_14), the first round's hold repair cost 0.5 ps of setup (-40.5 to -41.0 ps), and the
stage ended at -29.9 ps with hold met at its 12 ps margin. Its first setup repair started
12 ps worse than cts_13's and ended at -40.5 ps, so the gain at the stage's end (9.1 ps over
cts_13) is smaller than the 60 ps that the hold repair no longer takes.

In cts_15 the tree stage ends at -0.6 ps of setup with 296 fewer hold cells than cts_14,
the register skew at SS falls from 103.5 to 82.4 ps, and no clock pin reads over 47.0 ps at
TT on a fresh global route of the tree. No global-route stage was run on cts_15.

Weak points
-----------

- The port-register spread on placement estimates widened from 47.3 to 59.8, 62.7 and
  59.6 ps (cts_15), over the limit of 58.1 ps. In cts_13 the latest port registers are a few of
  ``u_counters`` (458 to 473 ps against a mean of 410 ps), and the earliest are the
  ``u_fetch.entry1_q`` registers of one split gate (379 ps). The leaf latency step adds delay
  to early leaves only, and its fourth and last round still inserted stages in every run, so it
  does not settle.
- The worst clock pins at TT on every global route here are of ``u_fill.slot[4]``, whose
  gate holds exactly 64 registers and so is not split: 74.0 ps in cts_12, and 60.2 and
  60.3 ps on two pins in cts_14, against the limit of 60 ps.
- The hold repair off setup paths keeps nets under 100 ps of setup slack out of its first
  round. That limit was not varied, and the ECO's hold repair on the routed database does
  not use the proc.
- The second round of the global-route stage uses the incremental route, in which pass 5
  stopped with ``GRT-0228``. No run here met the error again.
- The spread and slew were not read on extracted wires, and no run here was detailed-routed,
  extracted or signed off.
