Pass 8: closure run with the landing register clocked late
==========================================================

Pass 8 is ``make signoff THREADS=12`` from a clean checkout of ``cacd5cf``, in a clone beside
the project's lock, with ``build`` linked to an empty folder. It adds one change to pass 7's
flow: the tree stage aims the leaves of the landing register ``u_fetch.land_q`` two delay
stages (56 ps at SS) after the register mean, because pass 7 stopped at the global-route gate
on tag-to-landing paths while the landing register's own paths had over 400 ps to spare on
placement estimates. It ran from 15:05 to 17:10 UTC. Every timing figure through an SRAM is an
estimate (typical-only views, 10 % derate), and so are the IR drop and power figures, which
rest on the specification's macro power.

Stages
------

.. list-table:: Pass 8, func at SS unless given
   :header-rows: 1

   * - Stage
     - Result
     - Wall time
   * - synthesis, floorplan, grid, placement
     - 47.3 % starting utilization in the fixed outline; setup -0.09 ps on placement
       parasitics
     - 8 min
   * - clock tree
     - 381 delay stages in four rounds, register mean 422.9 ps at SS; 12 SRAM feeds one
       level up; 5 port registers moved; 770 and 6 hold buffers; stage report setup -6.4 ps,
       hold +8.5 ps at SS and -1.7 ps at FF
     - 24 min
   * - global route, first round
     - setup repair to +7.6 ps (1,603 cells resized, 37 buffers, 10 clones); 1,654 and 7
       hold buffers; -62.9 ps after legalisation
     - 50 min in all
   * - global route, second round
     - setup repair from -57.4 to +10.4 ps (51 cells resized, 40 of them to LVT, 9
       buffers); 14 hold buffers; at the gate -40.7 ps setup, +12.4 ps hold; no overflow
       (21.87 % of the resources, M3 the fullest at 35.96 %), 692,876 µm of wire
     -
   * - detailed route
     - passes 0 to 5: 18,732, 3,384, 2,881, 75, 5 and 5 violations
     - 11 min
   * - ECO
     - extracted route -35.7 ps setup, +1.1 ps hold (both corners); routed repair for 5
       router violations, 1 port register off the mean, 2 slow clock loads and 24 slew
       violations (18 buffers, 22 cells resized, 5 hold buffers, 115 nets routed again),
       then +0.2 / +5.8 ps; the reroute of 2 nets left no violation; slow corner alone
       +2.7 ps, and 2 cells swapped to LVT gave +3.9 ps
     - 14 min
   * - fill, GDS, views, sign-off
     - SIGNOFF FAIL, see below
     - 17 min

The first legalisation of the global route still lost 70.5 ps and the second 51.1 ps, but
the landing paths no longer bound the result: on a fresh global route of the stage's
database, the failing endpoints were 9 from the tag bank ``u_tag_w1`` into the landing
register (-34.0 ps), 5 from ``pkt_ready`` into the queue head (-27.5 ps) and two others,
16 in all, against 2,178 before the first repair. The worst tag-to-landing path there still
ends in the long wire back to the register (a BUFx10 driving 27.3 fF into an AO21, 140 ps),
with the landing register captured 29 ps before the tag bank launches.

Sign-off
--------

The lock was compared (``lock`` passed). 26 checks passed, and two failed:

.. code-block:: text

   FAIL  slack        34 of 36 items passed
         fail hold/func/FF: -0.002805 ns (at least 0), u_sweep.ready_q_reg/QN to
              u_counters.count_btb_hit_reg/SI; 1 of 17092 endpoints miss
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _44849_/A1 0.333 ns (at most 0.32),
              u_fill.slot[4].slot_q[25]_reg/SI 0.3229 ns (at most 0.32)
   SIGNOFF FAIL dic (not signed off): 26 passed; failed: slack, electrical; not applicable:
                frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Pass 8 sign-off figures (estimates where marked)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS, func (estimate)
     - +3.9 ps (``u_tag_w1`` to ``u_fetch.admit_two_q``)
     - +159.9 ps
     - +240.8 ps
   * - hold WNS, func (estimate)
     - +6.7 ps
     - +3.2 ps
     - -2.8 ps
   * - port registers off the register mean, ``clk`` (limit 58.1 ps)
     - 55.9 ps
     - 52.7 ps
     - 51.8 ps
   * - clock-pin slew (limit 60 ps at TT)
     -
     - 48.1 ps
     -

Static drop 1.07 % on ``VDD`` and 1.62 % on ``VSS`` (estimates), power 123.6 mW at TT
(estimate), 6,685.6 µm² of cells, 52,105 placed cells, 613,017 µm of wire, no DRC violation
in the 90 windows that the deck ran.

The hold miss and three of the four slew pins lie on nets that the ECO's routed repair
changed: the scan input of ``u_counters.count_btb_hit``, a port register that the repair
moved to another clock net, and the net of ``u_fill.slot[4].slot_q[30]``, which drives a
hold buffer and a scan input over a long wire. The repair read these nets on estimated wires,
and the extraction after its reroute read them slower; no later step reads them again before
the swaps, which mend setup only. The ECO now runs a second routed repair on the fresh
extraction of the first (``e6b62ee``).

Not done
--------

- The make was stopped while its sign-off ran. The sign-off command ran to its end, and the
  project's own checks that follow it in ``make signoff`` did not run (the clock check after
  the final stage passed).
- A clean checkout of ``a95ad8c``, with the landing register three stages late, was started
  at 16:44 and stopped in its placement, since the ECO change keeps pass 8's measured tree.
- Pass 8 is not signed off, and its ``runs/signoff.csv`` was not kept.
