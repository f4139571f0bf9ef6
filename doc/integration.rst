Integration notes for the decoded-instruction cache
===================================================

The block ``dic`` is hardened flat on ASAP7 with RVT and LVT cells only, and each of the
six DSP cores of the modem holds one instance. These notes list what core integration
receives and what it must respect around the block. The behaviour at the ports is given in
*Interface of the decoded-instruction cache*.

Hand-off set
------------

Everything below is rebuilt from a clean checkout with ``make views`` (which runs the flow
to the final database first) and lands under ``build/views``. Run pass_4 built them from
the layout that the sign-off command passes in both modes at every corner, with the port
registers clocked at most 44.8 ps off their mean at SS against 58.1 ps (see the runs
record, pass 4).

.. list-table::
   :header-rows: 1

   * - Item
     - Made by
     - Notes
   * - GDS
     - ``make final``
     - ``dic.gds``, a copy of ``build/pnr/6_final.gds``, kit cells kept as instances and
       the SRAMs as empty cells
   * - LEF abstract
     - ``make views``
     - signal pins on M5, supply pins on M9
   * - Liberty, SS, TT and FF
     - ``make views``
     - each written in its own session with one corner loaded, from an SDC without a
       driving cell
   * - netlist
     - ``make views``
     - the final Verilog netlist, with scan stitched
   * - SPEF, per corner
     - ``make views``
     - extracted with the kit's rules
   * - SDC, ``func`` and ``shift``
     - ``make views``
     - ``dic_func.sdc`` and ``dic_shift.sdc``, written from the layout so that the port
       budgets carry its clock arrivals, in ps and fF
   * - pin order
     - ``make views``
     - ``pin_order.txt``, a copy of ``flow/dic/pin_order.txt``, south and north edges, west
       to east
   * - technology set-up
     - ``make views``
     - ``kit_setup.py``, a copy of ``flow/kit_setup.py`` (``make kit`` runs it)
     - copies the kit's Liberty, LEF and GDS with every SLVT cell removed, and the SRAM
       views

The technology set-up is part of the hand-off because the core must be built from the same
libraries. It fails if any cell whose name ends in ``_SL`` survives in what it writes.

Pins and edges
--------------

The five valid/ready interfaces sit on the south edge in the front end's order, with slot 0
at the west end. The AHB-Lite port, both clocks, both resets and the scan ports sit on the
north edge. Pins are on M5. Every port is registered inside the block next to its pin, so
the outside budgets in *Interface of the decoded-instruction cache* hold at the pin.

Clocks and resets
-----------------

- ``clk`` (860.16 MHz) and ``hclk`` (400 MHz) are asynchronous, and the block carries every
  crossing inside. No path between them needs timing outside the block.
- ``rst_n`` and ``hresetn`` may be asserted and released asynchronously, and each may be
  applied alone. Each must stay low for three cycles of its own clock with the clock
  running.
- The SRAM clock pins hang on the register tree, so the block's insertion delay is that of
  its flip-flops. The figures per corner come from ``make check-clocks``.

Power
-----

The block's supply pins are straps on M9 for ``VDD`` and ``VSS`` across the whole die.
Signals use M1 to M7 only, so the core may route over the block on M8 and M9 only where
its own grid continues the block's straps. The IR-drop figure of the block rests on an
assumed macro power of 3 mW for each data macro and 1.5 mW for each other macro, and is an
estimate. The core's own drop comes on top of the block's, so the 3 % limit must be shared
between the two levels.

Scan
----

Eight chains run from ``scan_in[c]`` to ``scan_out[c]``: chains 0 to 6 on ``clk`` and chain
7 on ``hclk``. ``scan_en`` selects shift and enables every clock gate, and ``test_mode``
holds both internal resets inactive. The chain order of the final netlist is written to
``build/pnr/scan_chains.txt``. ASAP7's scan flip-flop has only an inverted output, so a
chain inverts its data at every flip-flop.
