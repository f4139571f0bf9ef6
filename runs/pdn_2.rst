Power grid 2: M8 straps between the rails
=========================================

The specification puts power on M8 and M9. The grid of pass 4 had M9 straps only, since M8
straps centred on the rails had cut the rail stacks (Power grid 1: M8 straps cut the rail
stacks). This run weighs three ways of adding M8 on the placed design of the current
floorplan (``c1debee``, frozen netlist of RTL ``a76f125``) and lands the one that keeps
every stack.

Each attempt was built with pdngen on a copy of the placed database, with the old grid
removed first, and then measured in the same session:

- pdngen's warnings and ``check_power_grid`` on both nets,
- static IR drop with ``analyze_power_grid`` at the slow corner (0.63 V), with the cells'
  default activity on the functional SDC and the macro power of the specification set on
  each instance (``set_pdnsim_inst_power``: 3 mW for each slot and BTB data bank, 1.5 mW for
  each tag bank and the BTB tag bank). Every M9 strap is a block pin, so the analysis feeds
  it over its whole length, as sign-off does. The figures rest on the assumed macro power
  and are estimates.
- ``global_route -allow_congestion -verbose`` on the placed design, as ``make place`` runs
  it, for the routing resources per layer that the grid leaves.

The tech LEF gives M8 horizontal and M9 vertical, both at a 0.08 µm pitch with a 0.04 µm
minimum width and spacing (0.5 µm beside a wire over 0.5 µm wide that runs alongside for
1.8 µm). The rails sit every 0.27 µm and alternate nets, so two rails of one net are
0.54 µm apart. A rail stack's M8 pad is 40 nm tall (the V8 cut).

The sign-off ``ir`` check could not run on the placed database. It extracts the wires
first, and there are none before routing:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 98 s
           error run: extraction found no routed net

Attempts
--------

.. list-table:: Attempts on the placed design (slow corner, estimate)
   :header-rows: 1

   * - Attempt
     - Grid
     - pdngen
     - VDD drop
     - VSS drop
   * - m9
     - pass 4 grid: M9 1.6 µm at 6.4 µm, macro grid halo 1.08 µm
     - 220 PDN-0195
     - 19.5 mV, 3.09 %
     - 14.2 mV, 2.26 %
   * - a1
     - M8 0.224 µm centred on own-net rails, a pair every 5.4 µm, joined to M9 only
     - 95 PDN-0178, PDN-0179
     - -
     - -
   * - a2
     - a1 with M2-to-M8 stacks where rail and strap overlap (option A)
     - 30 PDN-0178, PDN-0179
     - -
     - -
   * - c1
     - M8 0.2 µm over every rail, M2 to M8 to M9 only (option C)
     - 3 PDN-0178, PDN-0179
     - -
     - -
   * - b1
     - M8 0.12 µm midway between rails, a pair every 2.16 µm, joined to M9 only (option B)
     - 220 PDN-0195
     - 19.5 mV, 3.09 %
     - 14.2 mV, 2.26 %
   * - b2
     - b1 without the macro grid halo
     - 338 PDN-0195
     - 10.6 mV, 1.69 %
     - 13.4 mV, 2.12 %
   * - b3
     - b2 with M9 1.2 µm at 5.6 µm, offset 1.08 µm
     - none
     - 8.3 mV, 1.32 %
     - 12.6 mV, 2.00 %
   * - a3
     - option A on the M9 and macro grid of b3
     - none
     - 703 mV
     - 366 mV
   * - c2
     - option C on the M9 and macro grid of b3
     - 9 PDN-0178, PDN-0179
     - -
     - -

The analysis counted 73.8 mW in all. The placed database of the flow run below, with the b3
grid built by ``flow/dic/pdn.tcl``, read the same as b3: 8.32 mV (1.32 %) on VDD and
12.6 mV (2.00 %) on VSS, for 74.5 mW.

Attempt a1 repeats the first power grid run. The channels that pdngen reports are exactly the rails
under the M8 straps, each widened by one rail pitch:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (290.5200, 3.2490) on M2 for nets: VDD, VSS
   [WARNING PDN-0178] Remaining channel (137.4300, 104.4810) - (173.8800, 105.8490) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

pdngen does not pass a rail's M2-to-M9 stack through a strap of the same net on M8, so a
rail under an M8 strap needs a connection of its own to M8. The neighbours are not the
problem: their stack pads clear a 0.224 µm strap by 138 nm.

Option A (a2, a3) gives that connection, but pdngen joins two parallel shapes with a
single stack in the middle of their overlap. Each rail under a strap then had one stack of
two cuts for the whole row, and lost its stacks to M9:

.. code-block:: text

   VDD via8_9_1200_224_2_11_114_114 at x = 3.24, 8.84, ... 143.24   (M8 strap to M9 only)
   VDD VIA23_1_2_114_114 at x = 146.34                              (the rail's one stack)

On the current M9 grid (a2) that stack was blocked in the slot channels between banks 2
and 3 and between banks 4 and 5, which left those rails unconnected. What
blocks it there was not found. On the new M9 grid (a3) every rail connected, but a cell at the far end
of such a rail reads 703 mV of drop at (284.50, 2.43), more than the supply, since the
analysis is linear. Option A fails on drop, and would need a stack every few micrometres
along the rail to recover, each through the M3 to M7 tracks.

Option C (c1, c2) needs an M8 strap over every rail, 0.2 µm wide at 0.27 µm, and joins
each rail to it in the same way. It left rails unconnected in the slot channels and on the
lowest rail, which has no strap above it (c1), and in every channel between macros on the
new M9 grid (c2).

Option B puts each M8 strap midway between two rails, 0.12 µm wide, so no rail lies under
one and the stacks of both neighbours pass 55 nm clear of it (the rule is 40 nm). It
connects to M9 only, adds no stack through M3 to M7, and builds without a warning. It
changes nothing in the drop (b1 equals m9) because every M9 strap is fed over its whole
length, so no current needs to flow along M8 inside the block. Its value is at the
integration, where the parent may feed the straps at fewer points, and it meets the
specification's use of M8.

Drop at the macros
------------------

In every attempt that was analysed, the worst node sits at the centre of the BTB tag bank
(182.31, 57.07), and the worst node of each other macro sits at its centre too. The
analysis puts a macro's current at its centre, and the M4 bars carry it to the nearest
stacks, so the drop depends on how many stacks a small macro keeps. The failed-via report
of the m9 grid (``pdngen -failed_via_report``, condensed, with the strap of each group)
showed why that bank had so few:

.. code-block:: text

   8 Obstructed - sram - u_btb_tag.u_ram - M4 -> M9   VDD strap 187.76-189.36
   6 Ripup      - sram - u_btb_tag.u_ram - M4 -> M9   VDD strap 175.09-176.56
   55 Obstructed - sram - u_slot_w0_s1.u_ram - M4 -> M9   VSS strap 50.16-51.76

The report lists 1,056 stack sites, for two causes:

- Obstructed (836): the macro grid's halo of 1.08 µm reaches into a macro that abuts
  another (slot banks 1 and 2, 5 and 6, the BTB tag bank and slot bank 4) and blocks that
  macro's stacks, and it blocked 118 rail stacks at the west end of the rows between slot
  banks 2 and 3. The halo does no other work, since the floorplan already keeps the rows
  1.08 µm clear of every macro. It was removed (b2).
- Ripup (220, the PDN-0195 warnings): where an M9 strap crosses a macro edge, the stacks
  sit at the end of the supply bars, their M4 enclosure reaches past the bar end, and
  pdngen removes them because a macro pin cannot grow. Without the halo, 338 were removed (b2). The straps were then
  narrowed to 1.2 µm at a 5.6 µm pitch with an offset of 1.08 µm. No strap edge now comes
  within 0.30 µm of a macro edge, and each macro is still crossed by at least as many straps
  of each net as before (BTB tag bank: 3 VDD and 2 VSS, against 2 and 2).

Calibration
-----------

The worst node draws the fixed macro power, so its drop scales with the current (1.5 mW
over the supply) and its share with one over the supply. From 0.63 V to sign-off's typical
0.7 V that is a factor of (0.63/0.7)² = 0.81, and the m9 figure of 3.09 % becomes 2.50 %,
which is what sign-off read on pass 4. On that basis b3 would read about 1.07 % on VDD and
1.62 % on VSS at sign-off. This is an estimate until a routed database runs the ``ir`` check.

Tracks
------

The grid's share of the global router's resources, against the same placed design with no
grid at all:

.. list-table:: Routing resources taken by the grid (placed design, quick global route)
   :header-rows: 1

   * - Layer
     - m9
     - b3
     - a3
   * - M3
     - 4.3 %
     - 5.0 %
     - 4.0 %
   * - M4
     - 1.5 %
     - 1.7 %
     - 1.3 %
   * - M5
     - 7.6 %
     - 9.4 %
     - 8.6 %
   * - M6
     - 2.2 %
     - 2.6 %
     - 2.3 %
   * - M7
     - 8.7 %
     - 10.7 %
     - 9.8 %

M8 itself takes nothing. The extra share of b3 comes from its 103 M9 straps against 90: rail
stacks go from 14,528 to 16,578 on VDD (V2 cuts) and macro stacks from 30,885 to 38,274 V4
cuts, most of them over the macros, where only M5 to M7 carry signals. The quick global
route had no overflow with either grid, with 12.44 % of the resources used on m9 and 12.56 %
on b3.

Flow run
--------

``make place``, the clock tree and the global route (stage ``6_1_grt``) were run with the b3
grid in ``flow/dic/pdn.tcl`` on a build of the frozen netlist, on four cores. The pdn stage
now fails when pdngen removes a stack or leaves a rail unconnected. On the log of the m9
grid that test fails, with the first of its 220 lines:

.. code-block:: text

   [WARNING PDN-0195] Removing 25 via(s) between M4 and M9 at (175.8230 um, 54.3840 um) for VDD

The floorplan check has a grid item, which requires straps of both nets on M8 and M9 and
block pins on M9. It fails on the m9 database and passes on b3:

.. code-block:: text

   FAIL check_floorplan.grid: VDD has no M8 strap; VSS has no M8 strap
   PASS check_floorplan.grid: supply straps VDD 230 on M8 and 52 on M9 (52 pins), VSS 232 on M8 and 51 on M9 (51 pins)

The clock tree stage read setup -48.6 ps (TNS -0.90 ns, 61 endpoints) and hold +1.7 ps at
FF on placement parasitics, and the clock check passed. Pass 3 read -27.4 ps there, but on
the floorplan before ``c1debee``, and the grid adds nothing to the placement estimates, so
the difference is not the grid's. The global route stage then gave:

.. code-block:: text

   route: after the first repair setup WNS -11.0 ps, hold WNS 15.0 ps
   route: global route setup WNS 6.1 ps, hold WNS 15.0 ps

.. list-table:: First global route of the route stage (``GRT-0096``)
   :header-rows: 1

   * - Layer
     - Pass 3, M9 grid: resource
     - Usage
     - This run, b3 grid: resource
     - Usage
   * - M2
     - 728,907
     - 22.96 %
     - 728,036
     - 23.65 %
   * - M3
     - 944,572
     - 34.21 %
     - 936,907
     - 34.51 %
   * - M4
     - 734,538
     - 19.39 %
     - 732,018
     - 20.12 %
   * - M5
     - 850,203
     - 17.30 %
     - 832,596
     - 18.02 %
   * - M6
     - 785,669
     - 22.61 %
     - 784,880
     - 21.53 %
   * - M7
     - 719,547
     - 3.13 %
     - 704,285
     - 3.07 %
   * - Total
     - 4,763,436
     - 20.58 %
     - 4,718,722
     - 20.84 %

Neither route had overflow. M3, the fullest layer, lost 0.8 % of its resources and its use
rose by 0.3 points. Pass 3 also differs in floorplan, so the quick global route on one
placed design (Tracks, above) is the cleaner comparison of the two grids.

Not run
-------

- Detailed route, the ECO and sign-off on the new grid. The via stacks that pass 3 and
  pass 4 had to clear of cells (M3 shorts, an M6 spacing) will be at other places.
- The sign-off ``ir`` check, which needs a routed database.
- The KLayout deck on the M8 straps and their V8 arrays.
- The clock tree and the route stage with the M9 grid on the current floorplan. The route
  is compared with pass 3 instead.
