Integration notes for the decoded-instruction cache
===================================================

The block ``dic`` is hardened flat on ASAP7 with RVT and LVT cells only, and each of the
six DSP cores of the modem holds one instance. Its die is 292.68 x 146.34 µm, with the long
edge south and 21 SRAM macros inside. These notes give what core integration receives and
what it must respect around the block. The behaviour at the ports is given in *Interface of
the decoded-instruction cache*.

Hand-off set
------------

``make views`` builds the set under ``build/views`` from the final database, after ``make
final`` (a clean checkout runs the whole flow first). Every file is checked before
``dic.sha256``, the checksum list of the set, is written, and a missing file or a failed
check stops the target. The figures below come from the views that ``make signoff`` built
in run pass_9, the release run, from a clean checkout of ``a73d90e``, on the database that
the sign-off command passes in both modes at every corner (see the runs record, pass 9).

.. list-table:: Hand-off files (views of run pass_9)
   :header-rows: 1

   * - File
     - Made by
     - Contents
   * - ``dic.gds``
     - ``flow/dic/stream.py`` at ``make final``
     - the routed layout with the kit's cells merged in, the 21 SRAMs as empty cells
   * - ``dic_srams.txt``
     - ``flow/dic/views.tcl``
     - each SRAM instance with its master, orientation, origin and outline
   * - ``dic.lef``
     - ``flow/dic/views.tcl`` (``write_abstract_lef``)
     - 1,086 signal pins on M5, 52 ``VDD`` and 51 ``VSS`` straps on M9, obstructions on M1
       to M9
   * - ``dic_SS.lib``, ``dic_TT.lib``, ``dic_FF.lib``
     - ``flow/dic/views.tcl`` (``write_timing_model``)
     - the timing model at each corner, 619 clock-to-output arcs
   * - ``dic.v``
     - ``flow/dic/views.tcl``
     - the final netlist with the scan chains stitched, without taps, decaps and fillers
   * - ``dic_SS.spef``, ``dic_TT.spef``, ``dic_FF.spef``
     - ``make final``
     - the extracted wires of the final database
   * - ``dic_func.sdc``, ``dic_shift.sdc``
     - ``flow/dic/views.tcl`` (``write_sdc``)
     - the constraints of each mode, in ps and fF
   * - ``clock_latency_SS.txt`` and its TT and FF twins
     - ``flow/dic/views.tcl``
     - the clock arrival at the registers, by clock
   * - ``scan_chains.txt``
     - ``flow/scan_stitch.tcl`` at ``make place``
     - every chain, flip-flop by flip-flop from ``scan_in``
   * - ``pin_order.txt``
     - copy of ``flow/dic/pin_order.txt``
     - the ports of the south and north edges, west to east
   * - ``kit_setup.py``
     - copy of ``flow/kit_setup.py``
     - the technology set-up, which ``make kit`` runs

The technology set-up belongs to the set because the core must be built from the same
libraries. It copies the kit's Liberty, LEF and GDS with every SLVT cell removed, including
clock, hold and tie cells, and adds the SRAM views. It fails if a cell whose name ends in
``_SL`` survives in what it writes.

ASAP7 has one set of extraction rules, so the three SPEF files are the same extraction
under three names, and the corners differ in their cells only.

Checks of the set
-----------------

``make check-views`` runs the checks on its own. On the views of pass_9 they gave:

- GDS: the 21 SRAM instances of ``dic_srams.txt`` are present with their masters,
  orientations and origins, and nothing else of those masters.
- Abstract: it is read back into OpenROAD. Every block pin of the database returns with its
  layer and rectangle. Every routing layer that the database occupies is obstructed (M1 to
  M9, one rectangle each). The pins of each edge, sorted west to east, equal the expanded
  pin order (978 south, 108 north).
- Timing models: the three models hold the same arcs. At the smallest load the clock to
  output runs from 339.1 to 819.7 ps at SS, 234.0 to 593.8 ps at TT and 174.3 to 461.3 ps
  at FF, and every FF arc is below its SS arc. The 12 outputs without an arc are driven by
  tie cells through buffers (``ahb_hresp``, ``miss_addr[4:0]``, ``pkt_addr[4:0]``,
  ``pkt_slot_valid[0]``).
- Netlist, SPEF and SDC: each mode is read into a session that holds only the kit's LEF and
  SS Liberty, ``dic.v`` and ``dic_SS.spef``. The session defines no variable or procedure of
  the flow, and any warning fails the check. With the views alone, ``func`` gives +2.80 ps
  setup and +6.68 ps hold at SS, as at sign-off, and ``shift`` gives +544.64 ps and
  +35.35 ps. These slacks are estimates, since paths through the SRAMs are timed on their
  typical-only views with a 10 % derate.
- Scan: the netlist holds 7,564 scan flip-flops, and every entry of ``scan_chains.txt`` is
  one of them.
- Technology set-up: the copy equals the script that built the kit, and no Liberty file of
  the kit holds an SLVT cell.

Each check was seen to fail once on a bad copy of the set: a LEF without its M9
obstruction, an SDC that calls ``at_mean_arrival``, an FF model written from the SS one,
an SRAM turned from ``MY`` to ``R0`` in the list, a missing ``dic_TT.spef``, a pin order
with one slot's bits reversed, a chain entry that is not in the netlist, and a changed
set-up script.

GDS and SRAMs
-------------

The kit's SRAMs are abstracts (LEF and a typical Liberty) without layout. The GDS holds each
of them as an empty cell named after its master, placed as in ``dic_srams.txt``.
Integration must merge the SRAM layouts into these cells, by name, before DRC and LVS of the
core. Until then the core's DRC and LVS see the SRAMs as black boxes.

.. list-table:: SRAM cells in the GDS (run pass_9)
   :header-rows: 1

   * - Master (GDS cell)
     - Instances
     - Orientation
   * - ``fakeram_256x64``
     - 16 slot banks ``u_slot_w{0,1}_s{0..7}.u_ram``
     - ``MY`` for even slots, ``R0`` for odd slots
   * - ``fakeram7_256x32``
     - 2 tag banks ``u_tag_w{0,1}.u_ram``
     - ``R0``
   * - ``fakeram7_64x256``
     - 2 BTB data banks ``u_btb_data_{lo,hi}.u_ram``
     - ``MY``
   * - ``fakeram7_64x28``
     - 1 BTB tag bank ``u_btb_tag.u_ram``
     - ``R0``

The origin in the list is where the master's own (0, 0) lands. For ``MY`` it lies on the east
edge of the outline, as GDS mirroring about the y axis requires.

Pins and edges
--------------

The five valid/ready interfaces sit on the south edge in the front end's order, with slot 0
at the west end. The AHB-Lite port, both clocks, both resets and the scan ports sit on the
north edge. No pin sits on the east or west edge. Every signal pin is an M5 rectangle of
0.024 x 0.48 µm at the die edge. The order is given once, in ``pin_order.txt``, where
``[a:b]`` runs from bit ``a`` to bit ``b``. The front end's wiring must arrive in the same
order, since the block's pins cannot move.

Every port is registered inside the block next to its pin, except the constant outputs
above, so the budgets of *Interface of the decoded-instruction cache* hold at the pin.

Power
-----

The block's supply pins are vertical M9 straps over its whole height. They are the only
supply connection, and the standard-cell rails and SRAM supply bars are fed from them by
via stacks inside the block.

.. list-table:: Supply straps (from ``flow/dic/pdn.tcl``, grid of run pass_9)
   :header-rows: 1

   * - Layer
     - Net
     - Count
     - Width
     - Pitch
     - First strap (from the block's west or south edge)
     - Extent
   * - M9
     - ``VDD``
     - 52
     - 1.2 µm
     - 5.6 µm
     - x 2.64 to 3.84 µm
     - y 2.151 to 144.189 µm
   * - M9
     - ``VSS``
     - 51
     - 1.2 µm
     - 5.6 µm
     - x 5.44 to 6.64 µm
     - y 2.12 to 144.22 µm
   * - M8
     - ``VDD``
     - 230 segments
     - 0.12 µm
     - 2.16 µm
     - y 2.235 to 2.355 µm
     - x 2.64 to 289.44 µm, cut where the grid meets a macro
   * - M8
     - ``VSS``
     - 232 segments
     - 0.12 µm
     - 2.16 µm
     - y 3.315 to 3.435 µm
     - x 5.44 to 286.64 µm, cut where the grid meets a macro

The M9 straps are the block's supply pins. The M8 straps lie midway between standard-cell
rails, are joined only to the M9 straps above them, and are not pins. The floorplan check
of pass_9 counted 230 ``VDD`` and 232 ``VSS`` segments on M8, and 52 and 51 straps on M9.

The core's grid joins the block on M9. Each block strap must be met by a core M9 strap of
the same net and width at the same x position, which enters the block's edge band (y below
2.12 µm or above 144.22 µm) and overlaps the strap's end. Over the block's span the core's
M9 straps therefore follow the block's positions, 5.6 µm apart from the first straps in the
table. No other core strap on M1 to M9 may cross the block.

IR drop
~~~~~~~

Sign-off of pass_9 found a static drop of 7.49 mV on ``VDD`` (1.07 %) and 11.3 mV on
``VSS`` (1.62 %), both at the BTB tag bank, with ideal supplies at the 52 and 51 M9 pins of
the two nets. The core's drop to those pins adds to the block's. If the specification's
limit of 3 % per rail is kept for the whole path, the core's grid may drop at most 1.93 %
(13.5 mV at 0.70 V) on ``VDD`` and 1.38 % (9.7 mV) on ``VSS`` up to the block's pins. Both
block figures rest on the SRAM power below and are estimates.

Power estimate
~~~~~~~~~~~~~~

The specification assumes 3 mW for each data macro (16 slot banks, 2 BTB data banks) and
1.5 mW for each other macro (2 tag banks, the BTB tag bank), 58.5 mW in all. The SRAMs
have typical views only, which sign-off times with a 10 % derate. Power is taken at TT in
``func`` on the activity of the testbench workload.

.. list-table:: Power per block, estimates (sign-off of run pass_9)
   :header-rows: 1

   * - Item
     - One instance
     - Six instances
   * - standard cells (clock 5.4, sequential 3.9, combinational 3.8 mW)
     - 13.1 mW
     - 78.4 mW
   * - SRAM macros, as sign-off reports them
     - 110.5 mW
     - 662.9 mW
   * - total, as sign-off reports it
     - 123.6 mW
     - 741.4 mW
   * - total with the specification's macro power (13.1 + 58.5 mW)
     - 71.6 mW
     - 429.4 mW

Sign-off reports 110.5 mW for the macros, almost twice the 58.5 mW that the specification's
figures give. The difference has not been traced, so the core's budget should take the
higher total until it is settled.

Routing over the block
----------------------

The abstract obstructs M1 to M9 over the whole block outside the 2.16 µm bands at the west
and east edges, so the core routes no signal over it. The obstructions also cover the pin
rectangles, which are reached from outside the die edge. The block has no
cell closer than 2.16 µm to its edge (the core inset), and each SRAM keeps a 1.08 µm halo
inside the block. A placement halo of 2.16 µm around the block in the core would leave
room for the core's repeaters on the 978 south pins; this has not been tried at the core
level.

Clocks
------

- ``clk`` (860.16 MHz) and ``hclk`` (400 MHz) are asynchronous, and every crossing is
  inside the block. No path between them needs timing outside the block.
- The SRAM clock pins hang on the register tree of ``clk``, so the block's insertion delay is
  that of its flip-flops.
- Inputs carry scalar setup and hold constraints at the pin. Because the port registers are
  clocked about 327 ps after the ``clk`` port at SS, the hold requirement at an input pin
  reaches 235.2 ps at SS and 159.2 ps at FF (``fill_valid``: 151.7 and 120.3 ps). The core
  meets it by launching the block's ``clk`` early by the latency below, not by delaying
  data.

.. list-table:: Clock arrival at the block's registers, mean and range in ps (final tree of run pass_9)
   :header-rows: 1

   * - Clock
     - Corner
     - Ideal edge at the port: all registers
     - Ideal edge: port registers
     - BUFx2_R at the port: all registers
   * - ``clk``
     - SS
     - 333.0 (300.1 to 398.1)
     - 327.2 (300.1 to 353.1)
     - 393.2 (359.7 to 457.7)
   * - ``clk``
     - TT
     - 254.1 (231.3 to 314.6)
     - 249.9 (232.3 to 277.3)
     - 288.5 (265.3 to 350.6)
   * - ``clk``
     - FF
     - 209.1 (189.4 to 272.2)
     - 205.7 (193.3 to 235.8)
     - 230.6 (210.9 to 294.0)
   * - ``hclk``
     - SS
     - 46.8 (46.1 to 47.9)
     - 47.0 (46.8 to 47.1)
     - 68.8 (68.0 to 69.8)
   * - ``hclk``
     - TT
     - 35.9 (35.0 to 37.0)
     - 36.0 (35.8 to 36.1)
     - 49.6 (48.8 to 50.7)
   * - ``hclk``
     - FF
     - 29.7 (28.8 to 31.0)
     - 29.9 (29.7 to 30.1)
     - 39.0 (38.1 to 40.2)

An arrival is the rising edge at a clock pin, midway between early and late. The timing
models were written with an ideal edge at the clock ports, as in the first two columns, and
their arcs depend on the output load only. The clock to output in the models includes this
latency. The core must therefore balance its tree to the block's ``clk`` port against the
port registers' latency at each corner, and must add the difference that its own driver
makes (the last column shows sign-off's BUFx2_R driver, 60 ps later at SS for ``clk``).

Resets and handshakes
---------------------

- Every valid/ready port follows *Interface of the decoded-instruction cache*, section
  *Clocks and ports*: a transfer happens on a rising edge at which valid and ready are
  both high, and a valid output holds its data until it is accepted.
- ``rst_n`` and ``hresetn`` may be asserted and released asynchronously, and each may be
  applied alone (same document, section *Resets*). Each must stay low for three cycles of
  its own clock with that clock running.
- After ``rst_n`` rises, the core-side ports stay not ready through a 256-cycle sweep of the
  tag banks and the BTB, and the core must wait for ``ready`` rather than count cycles.
- After ``hresetn`` rises, the first AHB-Lite address phase accepted is the one on the third
  ``hclk`` edge, and ``STATUS.core_ready`` shows when the core domain is out of reset
  (same document, sections *Resets* and *Registers*).

Scan
----

Eight chains run from ``scan_in[c]`` to ``scan_out[c]``. ``scan_en`` selects shift and
enables every clock gate, and ``test_mode`` holds both internal resets inactive. In
functional use both are low. The chain order is in ``scan_chains.txt``. ASAP7's scan
flip-flop has only an inverted output, so a chain inverts its data at every flip-flop.

.. list-table:: Scan chains (netlist of run pass_9)
   :header-rows: 1

   * - Chains
     - Clock
     - Length
   * - 0 to 6
     - ``clk``
     - 1,072 flip-flops each, chain 6 1,073
   * - 7
     - ``hclk``
     - 59 flip-flops

The ``shift`` constraints time the chains at 100 MHz.

What is not covered
-------------------

- The timing model covers ``func`` only. No model was written for ``shift``, where the core
  uses the netlist, SPEF and ``dic_shift.sdc`` instead.
- The abstract was read back into OpenROAD only. It was not placed or routed in a core, so
  neither the pins inside the obstructions nor the join of the core's M9 straps was tried
  with a router.
- The GDS was checked for its SRAM instances. No DRC or LVS was run on it with SRAM layouts
  merged, since the kit has none.
- The power difference above is not traced.
