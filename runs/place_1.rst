Placement 1: the tag compare fans out into the output queue
===========================================================

The first placement of the full netlist (RTL at ``84164e0``, flow at ``f6b95de`` before its
commit) ran floorplan, power grid, scan swap, global placement, electrical repair and
detailed placement, with no timing repair. Func at SS on placement parasitics:

.. code-block:: text

   tns max -415159.47
   wns max -360.04

The failing endpoints, grouped by start and end register:

.. code-block:: text

   -357.6   514 u_tag_w1.u_ram/rd_out -> u_fetch.entry0_q
   -292.9   512 u_tag_w1.u_ram/rd_out -> u_fetch.entry1_q
   -285.6   108 redir_valid -> u_miss.addr_q
   -265.1     1 u_fill.write_addr -> u_slot_w0_s0.u_ram/ce_in
   -255.5   249 u_tag_w1.u_ram/rd_out -> u_btb_data_lo.u_ram/wd_in

The worst path finished the tag compare at 470 ps, then spent 400 ps in the buffer tree of
the way select, which drove every bit of all three queue entries (1,536 loads), and 570 ps
in eight gate levels of the entry input logic. The allocation write took the same select
into the BTB data banks. ``redir_valid`` reached the miss unit's table through 16 gate
levels, and the fill unit's write address went through the outstanding-request compare to
the bank chip enables.

Fixes, in the RTL:

- a landing register between the read stage and the queue, so the compare selects one
  register of 542 bits, and the BTB is written from it a cycle later (``ff5e8fa``),
- the port inputs registered before any logic, and the fill match registered when the
  bundle enters the write stage (``6836ba6``).

The redirect latency grew from 3 to 4 cycles by design, against the limit of 5.
