Integration notes for the decoded-instruction cache
===================================================

The block ``dic`` is hardened flat on ASAP7 with RVT and LVT cells only, and each of the
six DSP cores of the modem holds one instance. Its die is 292.68 x 146.34 µm, with the long
edge south and 21 SRAM macros inside. These notes give what core integration receives and
what it must respect around the block. The behaviour at the ports is given in *Interface of
the decoded-instruction cache*.

Release 1.2
-----------

Release 1.2 changes the event counters only: a read returns the events of its kind since
that counter's previous read and clears it (*Interface of the decoded-instruction cache*,
section Counter reads). Software reads each counter once per frame and uses the value as
it is, with no difference to take. Register map, addresses, wait states, pins, outline,
supply grid, scan chains and SRAMs are those of release 1.1, so the abstract, the pin
order, ``dic_srams.txt`` and ``scan_chains.txt`` of both releases are the same files. The
core's reset generator must hold ``rst_n`` low for four ``clk`` cycles (section Resets and
handshakes), which applies to release 1.1 as well.

The change was made as an engineering change order on release 1.1's final database. The
block has no spare cells, so it is an all-layer change: 568 gates and repair buffers of the
counters' old next-state logic were removed and 679 cells added on M1 to M7 with every
other cell in its place, while the clock tree, the macros, the pins and the M8 and M9
straps are unchanged (run pass_11, *Runs*, record eco_1).

The timing models of release 1.2 hold the same 1,397 arcs in ``func`` and 1,417 in
``shift`` as those of release 1.1. No arc reaches a counter, whose registers are read only
through the snapshot and ``count_value`` registers, so the values move only with the
changed and rerouted nets around them: by at most 1.8 ps in any table of the ``func``
models and 6.7 ps in the ``shift`` models, where the setup of ``scan_en`` reaches the
counters. The clock-to-output range at SS is 341.1 to 736.4 ps against 341.2 to 736.4 ps.

Hand-off set
------------

``make views`` builds the set under ``build/views`` from the final database, after ``make
final`` (a clean checkout runs the whole flow first). Every file is checked before
``dic.sha256``, the checksum list of the set, is written, and a missing file or a failed
check stops the target. ``make eco1-views`` builds the set of release 1.2 in the same way
under ``build/eco1/views`` from the change order's database. The hand-off set of release
1.2 is the one that ``make signoff`` built in run pass_11, and that of release 1.1 the one of
run pass_10 from a clean checkout of ``7d0ec88``. Each is on a database that the sign-off
command passes in both modes at every corner (see the runs records). Figures below name
their run. The SRAMs, the grid and the scan chains are the same from pass_9 to pass_11,
which ``dic_srams.txt``, ``scan_chains.txt`` and ``dic.lef`` of pass_10 and pass_11 show
byte for byte, so the tables of SRAM cells, straps and chains hold for all three.

The ``shift`` timing models were first made after release 1.0, by ``make views`` at commit
``9cb6944`` on the build of run pass_9, and the figures that name ``9cb6944`` come from that
run. Pass_10 wrote them as part of its set.

.. list-table:: Hand-off files (views of run pass_10)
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
     - the ``func`` timing model at each corner, 619 clock-to-output arcs
   * - ``dic_shift_SS.lib``, ``dic_shift_TT.lib``, ``dic_shift_FF.lib``
     - ``flow/dic/views.tcl`` (``write_timing_model``)
     - the ``shift`` timing model at each corner (libraries ``dic_shift_SS``, ``dic_shift_TT``
       and ``dic_shift_FF``), 619 clock-to-output arcs, and setup and hold arcs of
       ``scan_in[7:0]`` and ``scan_en`` (section Scan)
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

``make check-views`` runs the checks on its own. On the views of pass_10 they gave:

- GDS: the 21 SRAM instances of ``dic_srams.txt`` are present with their masters,
  orientations and origins, and nothing else of those masters.
- Abstract: it is read back into OpenROAD. Every block pin of the database returns with its
  layer and rectangle. Every routing layer that the database occupies is obstructed (M1 to
  M9, one rectangle each). The pins of each edge, sorted west to east, equal the expanded
  pin order (978 south, 108 north).
- Timing models: the three models of each mode hold the same arcs. At the smallest load the
  clock to output runs from 341.2 to 736.4 ps at SS, 235.3 to 525.7 ps at TT and 175.3 to
  408.5 ps at FF, and every FF arc is below its SS arc. The 12 outputs without an arc are
  driven by tie cells through buffers (``ahb_hresp``, ``miss_addr[4:0]``, ``pkt_addr[4:0]``,
  ``pkt_slot_valid[0]``). These figures are the same for both modes.
- Shift models: each holds the setup and hold arcs of ``scan_in[6:0]`` to ``clk``, of
  ``scan_in[7]`` to ``hclk`` and of ``scan_en`` to both clocks, the clock-to-output arcs of
  ``scan_out[6:0]`` from ``clk`` and of ``scan_out[7]`` from ``hclk``, and no arc of
  ``test_mode``. The check names these ports one by one.
- Netlist, SPEF and SDC: each mode is read into a session that holds only the kit's LEF and
  SS Liberty, ``dic.v`` and ``dic_SS.spef``. The session defines no variable or procedure of
  the flow, and any warning fails the check. With the views alone, ``func`` gives +7.48 ps
  setup and +16.50 ps hold at SS, as at sign-off, and ``shift`` gives +534.74 ps and
  +33.96 ps. These slacks are estimates, since paths through the SRAMs are timed on their
  typical-only views with a 10 % derate.
- Scan: the netlist holds 7,564 scan flip-flops, and every entry of ``scan_chains.txt`` is
  one of them.
- Technology set-up: the copy equals the script that built the kit, and no Liberty file of
  the kit holds an SLVT cell.
- Core trial: the abstract is placed and routed in a small core of its own, as described
  below.

Each check was seen to fail once on a bad copy of the set: a LEF without its M9
obstruction, an SDC that calls ``at_mean_arrival``, an FF model written from the SS one,
an SRAM turned from ``MY`` to ``R0`` in the list, a missing ``dic_TT.spef``, a pin order
with one slot's bits reversed, a chain entry that is not in the netlist, and a changed
set-up script.

The checks of the shift models are seen to fail by ``make test-check-views``, which needs
only the views and the final database. It links a copy of the views for each case, changes
one model in it and requires ``make check-views`` to fail with the expected line. On the
views of ``9cb6944`` it passed with these cases:

.. list-table:: Failing cases of the shift model checks (``make test-check-views`` at ``9cb6944``)
   :header-rows: 1

   * - Case
     - Line that ``check-views`` gave
   * - ``dic_shift_FF.lib`` written from ``dic_shift_SS.lib``
     - ``619 clock-to-output arcs of dic_shift_FF.lib are not below dic_shift_SS.lib``
   * - ``dic_shift_TT.lib`` without the arcs of ``fill_valid``
     - ``dic_shift_TT.lib has 1415 arcs, not those of dic_shift_SS.lib``
   * - the three shift models without the arcs of ``scan_in[3]``
     - ``dic_shift_SS.lib has no setup arc from scan_in[3] to clk``
   * - the three shift models without the arcs of ``scan_en``
     - ``dic_shift_SS.lib has no setup arc from scan_en to clk``
   * - the three shift models without the arcs of ``scan_out[7]``
     - ``output scan_out[7] has no clock-to-output arc in dic_shift_SS.lib and is not driven
       by a tie cell``, then ``dic_shift_SS.lib has no clock-to-output arc from hclk to
       scan_out[7]``
   * - the three shift models with the arcs of ``scan_en`` given to ``test_mode``
     - ``dic_shift_SS.lib has 4 arcs of test_mode, which the shift model holds at 1``, besides
       the missing arcs of ``scan_en``

Core trial
~~~~~~~~~~

``make check-core-trial``, which ``make check-views`` also runs, tries the abstract the way
a core will use it. In one OpenROAD session at three threads it reads the kit's LEF and
``dic.lef``, and a core netlist that holds one ``dic`` and brings each of its 1,086 signal
pins to a core port. It then builds the core as follows:

- The die is 350.28 x 198.18 µm. The block is placed ``R0`` and ``FIRM`` at (28.8, 25.92) µm,
  which leaves 28.8 µm east and west and 25.92 µm north and south. Both margins are whole
  periods of every layer's tracks, so the block's pins lie on the core's tracks.
- Each core port sits on the core edge that faces its block pin, at the same x and with the
  same M5 rectangle, so every net is a straight run to the block's edge.
- The core's M9 straps are 1.2 µm wide at a 5.6 µm pitch, in the positions of the supply
  table below (the first ``VDD`` strap at x 31.44 µm in the core, ``VSS`` at 34.24 µm). M8
  straps at the same pitch cross them in the margins, since pdngen removes a strap that no
  via holds.
- Each core strap at a block strap's position is carried 3.36 µm into the block, at least
  1.2 µm past the block strap's end, as section Power requires.
- The signal nets are routed on M2 to M7, globally and then in detail.

The check fails on any router violation or a missing router report, on a ``dic`` pin or core
port that no routed wire overlaps, on a block strap that a core M9 strap of its net and
width does not overlap at both ends, on a core supply shape over the block anywhere else,
and on any error.

.. list-table:: Core trial on the views of run pass_10 (``make check-core-trial`` in ``make signoff``)
   :header-rows: 1

   * - Item
     - Result
   * - signal nets routed
     - 1,086 of 1,086, all on M5 (27,662 µm)
   * - router violations
     - 0
   * - dic pins reached by a routed wire
     - 1,086 of 1,086, each from outside the block's edge
   * - block straps joined at both ends
     - 103 of 103 (52 ``VDD``, 51 ``VSS``)
   * - run time
     - 44 s at 3 threads

Two findings matter for the core:

- The router reaches pins that lie under the abstract's obstructions, as long as they touch
  the block's edge.
- pdngen alone does not make the join. The M9 obstruction reaches the block's edge, so
  pdngen stops every core strap over the block short of it, at its last M8 via (21.44 µm
  for ``VDD`` and 24.24 µm for ``VSS`` at the south edge in the trial). The core's grid must
  carry these straps into the block's edge band itself.

Note that the router judges only its own wires. The supply straps and the block's pins and
obstructions are all fixed shapes, which it does not check against each other, so the join
rests on the trial's own geometry check.

``make test-check-core-trial`` runs the trial on two bad copies of ``dic.lef``. With
``pkt_data[0]`` moved 0.96 µm into the block, where the obstruction surrounds it, the router
stops on ``[ERROR DRT-0073] No access point for u_dic/pkt_data[0] (dic).`` With the ``VDD``
strap at x 148.24 µm moved one M9 track east, the trial reports ``FAIL core_trial: dic VDD
strap at x 177.12 to 178.32 um is not joined at either end by a core M9 strap``, and also
reports the two core joins at the planned position as crossing the block. Both copies fail
as required (run at ``8b85703``).

GDS and SRAMs
-------------

The kit's SRAMs are abstracts (LEF and a typical Liberty) without layout. The GDS holds each
of them as an empty cell named after its master, placed as in ``dic_srams.txt``.
Integration must merge the SRAM layouts into these cells, by name, before DRC and LVS of the
core. Until then the core's DRC and LVS see the SRAMs as black boxes.

.. list-table:: SRAM cells in the GDS (run pass_11)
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

.. list-table:: Supply straps (from ``flow/dic/pdn.tcl``, grid of run pass_11)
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
of pass_11's final database counted 230 ``VDD`` and 232 ``VSS`` segments on M8, and 52 and
51 straps on M9, as on pass_9's placement.

The core's grid joins the block on M9. Each block strap must be met by a core M9 strap of
the same net and width at the same x position, which enters the block's edge band (y below
2.12 µm or above 144.22 µm) and overlaps the strap's end. Over the block's span the core's
M9 straps therefore follow the block's positions, 5.6 µm apart from the first straps in the
table. No other core strap on M1 to M9 may cross the block. A grid from pdngen alone stops
short of the block, because the M9 obstruction reaches the block's edge, so the core must
draw the last part of each strap itself (section Core trial).

IR drop
~~~~~~~

Sign-off of pass_10 found a static drop of 7.49 mV on ``VDD`` (1.07 %) and 11.3 mV on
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

Sign-off counts each SRAM twice. Its power step first takes every instance from its Liberty
view, and each SRAM view gives about 2.3 mW of internal power on its clock pin (1.345 pJ on each
edge, in every cycle) and 0.13 mW of leakage, whether or not the bank is read. The per-instance table of the power step
(``power/instances.tsv`` in the sign-off folder) then holds the SRAMs at 51.99 mW in all
(48.69 mW internal, 0.59 mW switching, 2.71 mW leakage). The specification's
macro power from the limits is added to each instance on top of that, and the static IR
analysis takes the same sum for each SRAM (110.49 mW over the 21 instances, on both rails).

.. list-table:: Power per block, estimates (sign-off of run pass_10)
   :header-rows: 1

   * - Item
     - One instance
     - Six instances
   * - standard cells
     - 13.0 mW
     - 77.8 mW
   * - SRAM macros, the specification's figure
     - 58.5 mW
     - 351.0 mW
   * - SRAM macros, their Liberty views alone
     - 51.99 mW
     - 311.9 mW
   * - SRAM macros as sign-off and its IR drop take them (both of the above)
     - 110.49 mW
     - 662.9 mW
   * - total with the specification's macro power
     - 71.5 mW
     - 428.8 mW
   * - total as sign-off reports it
     - 123.5 mW
     - 740.8 mW

The core's power budget should take the specification's figure for the macros, since the
Liberty views of these SRAMs are models, not the macros' data. The IR drop above rests on
the higher figure, so it overstates the SRAMs' share of the drop. Both figures are estimates.

Routing over the block
----------------------

The abstract obstructs M1 to M9 over the whole block outside the 2.16 µm bands at the west
and east edges, so the core routes no signal over it. The obstructions also cover the pin
rectangles, which are reached from outside the die edge, as the core trial reached all
1,086 of them. The block has no cell closer than 2.16 µm to its edge (the core inset), and
each SRAM keeps a 1.08 µm halo inside the block. A placement halo of 2.16 µm around the
block in the core would leave room for the core's repeaters on the 978 south pins; this
has not been tried at the core level.

Clocks
------

- ``clk`` (860.16 MHz) and ``hclk`` (400 MHz) are asynchronous, and every crossing is
  inside the block. No path between them needs timing outside the block.
- The SRAM clock pins hang on the register tree of ``clk``, so the block's insertion delay is
  that of its flip-flops.
- Inputs carry scalar setup and hold constraints at the pin. Because the port registers are
  clocked about 310 ps after the ``clk`` port at SS, the hold requirement at an input pin
  reaches 229.3 ps at SS and 146.8 ps at FF (``fill_valid``: 135.1 and 110.6 ps) in the
  models of pass_10. The core
  meets it by launching the block's ``clk`` early by the latency below, not by delaying
  data.

.. list-table:: Clock arrival at the block's registers, mean and range in ps (final tree of run pass_10)
   :header-rows: 1

   * - Clock
     - Corner
     - Ideal edge at the port: all registers
     - Ideal edge: port registers
     - BUFx2_R at the port: all registers
   * - ``clk``
     - SS
     - 317.3 (285.0 to 379.4)
     - 310.4 (285.0 to 343.0)
     - 372.4 (339.5 to 433.9)
   * - ``clk``
     - TT
     - 242.1 (220.5 to 292.9)
     - 236.9 (220.5 to 273.2)
     - 274.1 (252.1 to 326.3)
   * - ``clk``
     - FF
     - 199.2 (179.7 to 253.2)
     - 195.0 (182.6 to 235.0)
     - 219.3 (199.6 to 273.8)
   * - ``hclk``
     - SS
     - 47.1 (46.3 to 48.1)
     - 47.1 (47.0 to 47.2)
     - 69.0 (68.2 to 70.0)
   * - ``hclk``
     - TT
     - 36.1 (35.2 to 37.2)
     - 36.2 (36.0 to 36.2)
     - 49.8 (49.0 to 50.9)
   * - ``hclk``
     - FF
     - 30.0 (29.0 to 31.2)
     - 30.1 (29.9 to 30.2)
     - 39.3 (38.3 to 40.4)

An arrival is the rising edge at a clock pin, midway between early and late. The timing
models were written with an ideal edge at the clock ports, as in the first two columns, and
their arcs depend on the output load only. The clock to output in the models includes this
latency. The core must therefore balance its tree to the block's ``clk`` port against the
port registers' latency at each corner, and must add the difference that its own driver
makes (the last column shows sign-off's BUFx2_R driver, 55 ps later at SS for ``clk``).

Resets and handshakes
---------------------

- Every valid/ready port follows *Interface of the decoded-instruction cache*, section
  *Clocks and ports*: a transfer happens on a rising edge at which valid and ready are
  both high, and a valid output holds its data until it is accepted.
- ``rst_n`` and ``hresetn`` may be asserted and released asynchronously, and each may be
  applied alone (same document, section *Resets*). ``hresetn`` must stay low for three
  ``hclk`` cycles and ``rst_n`` for four ``clk`` cycles, with that clock running. After a
  ``rst_n`` pulse of only three cycles, ``STATUS.core_ready`` can read 1 for one ``hclk``
  cycle early in the sweep, in release 1.1 as in release 1.2. The four cycles rest on the
  delays from ``rst_n`` to the core reset synchroniser and from the core's ``core_ready`` flop
  to its fabric synchroniser, which ``dic_func.sdc`` bounds to 400 and 500 ps. Both paths lie
  inside the block and need no timing outside it.
- After ``rst_n`` rises, the core-side ports stay not ready through a 256-cycle sweep of the
  tag banks and the BTB, and the core must wait for ``ready`` rather than count cycles.
- After ``hresetn`` rises, the first AHB-Lite address phase accepted is the one on the third
  or fourth ``hclk`` edge, and ``STATUS.core_ready`` shows when the core domain is out of reset
  (same document, sections *Resets* and *Registers*).

Scan
----

Eight chains run from ``scan_in[c]`` to ``scan_out[c]``. ``scan_en`` selects shift and
enables every clock gate, and ``test_mode`` holds both internal resets inactive. In
functional use both are low. The chain order is in ``scan_chains.txt``. ASAP7's scan
flip-flop has only an inverted output, so a chain inverts its data at every flip-flop.

.. list-table:: Scan chains (netlist of run pass_11)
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

Shift timing model
~~~~~~~~~~~~~~~~~~

The ``shift`` models let the core close its own scan shift with the block inside. They are
written as the ``func`` models are, in one OpenROAD session per corner on the final
database and its SPEF, from a copy of the ``shift`` constraints without ``set_driving_cell``.

The ``shift`` constraints hold ``scan_en`` at 1 by case analysis, and a port held that way
gets no arc in a model. The model copy drops that one line and keeps ``test_mode`` held at
1, because the core needs the setup and hold of ``scan_en`` to time the change between
shift and capture. So the model contains:

- the setup and hold arcs of each scan input to the clock of its chain, and the
  clock-to-output arc of each scan output;
- the setup and hold arcs of ``scan_en`` to ``clk`` and to ``hclk``, each the worst over
  every endpoint that ``scan_en`` reaches;
- the arcs of the functional ports. With ``scan_en`` free, the D inputs of the scan
  flip-flops are timed beside their scan inputs, so these arcs belong to a capture cycle
  with ``test_mode`` high rather than to shift. They differ from the ``func`` model's by
  at most 3.8 ps.

It contains no arc of ``test_mode``, so the model holds only while ``test_mode`` stays at 1.

.. list-table:: Scan arcs of the shift models at the smallest load, in ps (``make views`` at ``9cb6944`` on the build of run pass_9)
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - ``scan_in[6:0]`` setup to ``clk``
     - -240.4 to -72.0
     - -177.3 to -92.8
     - -143.4 to -99.2
   * - ``scan_in[6:0]`` hold to ``clk``
     - 123.5 to 281.2
     - 131.5 to 206.1
     - 125.4 to 164.1
   * - ``scan_in[7]`` setup to ``hclk``
     - 117.8 to 121.7
     - 87.1 to 91.9
     - 68.7 to 74.0
   * - ``scan_in[7]`` hold to ``hclk``
     - -93.1 to -82.3
     - -69.0 to -64.9
     - -56.8 to -52.6
   * - ``scan_en`` setup to ``clk``
     - 3,194.4 to 3,315.8
     - 2,208.4 to 2,215.7
     - 1,608.6 to 1,641.4
   * - ``scan_en`` hold to ``clk``
     - 361.5 to 372.3
     - 292.2 to 302.2
     - 253.0 to 259.9
   * - ``scan_en`` setup to ``hclk``
     - 2,176.5 to 2,250.0
     - 1,541.1 to 1,547.0
     - 1,149.9 to 1,182.2
   * - ``scan_en`` hold to ``hclk``
     - 6.5 to 16.4
     - 4.4 to 12.5
     - 2.2 to 9.6
   * - ``clk`` to ``scan_out[6:0]``
     - 480.2 to 698.5
     - 364.3 to 515.2
     - 296.4 to 412.0
   * - ``hclk`` to ``scan_out[7]``
     - 353.3 to 369.5
     - 257.2 to 268.6
     - 200.5 to 209.0

A range runs over the ports and over rising and falling data. Each model holds 1,417
arcs (619 clock to output, 399 setup, 395 hold and the four clock-tree arcs), 20 more than
the ``func`` model, all of them arcs of ``scan_in[7:0]`` and ``scan_en``. The models of
release 1.2 (pass_11) hold the same arcs, and their tables differ from release 1.1's by at
most 6.7 ps.

- ``scan_en`` must be settled 3.32 ns before a ``clk`` edge at SS. Its net is a chain of
  about 40 buffers across the die, which neither sign-off mode times, since both hold
  ``scan_en`` constant. With the constraints' 5 % derate the farthest ``clk`` flip-flop
  sees it 3.75 ns after the port at SS. This fits the 10 ns shift period.
- The hold of ``scan_en`` to ``clk`` (372.3 ps at SS) comes from the reset synchronisers,
  whose scan enable is one buffer from the port while their clock arrives about 400 ps
  after it. As for the functional inputs, the core meets it by launching ``clk`` early.
- No arc of the models runs through an SRAM. ``report_checks`` at SS on the final database
  in ``shift`` finds no path from an input port to an SRAM data pin and none from an SRAM
  to an output port, so the figures do not rest on the SRAMs' typical-only views.
- The models carry neither the derates nor the clock uncertainty of the constraints, since
  ``write_timing_model`` sets the derates aside. The falling setup arc of ``scan_in[3]`` at
  SS (-91.8 ps) equals its path timed without derates (217.8 ps of data, 326.8 ps of clock,
  17.2 ps of setup), where the derated path gives -64.6 ps. This holds for the ``func``
  models as well, so the core must add its own on-chip variation to both.

What is not covered
-------------------

- The ``shift`` models were not read into a core-level timing run. Their functional-port
  arcs belong to a capture cycle, which no mode of the block times, so they were not
  compared with a capture run.
- The core trial holds no standard cells. Its ports face the block's pins, so every net is
  a straight M5 run, and neither the core's repeaters on the south pins nor a placement
  halo was tried. The trial's layout was not run through DRC with the block's GDS merged.
- The GDS was checked for its SRAM instances. No DRC or LVS was run on it with SRAM layouts
  merged, since the kit has none.
