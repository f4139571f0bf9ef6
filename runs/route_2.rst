Route 2: where the detailed router spends its time
==================================================

Pass 6 took 3 h 34 min in the detailed router and 40 minutes in the first pass of the ECO's
router, so the whole ``make signoff`` ran longer than a working session. The router's
first pass was run on copies of pass 6's databases to find which part of the design costs the time,
each run from ``/var/cache``, with the scripts of ``922b7ce`` and one change made in the
session before the router starts. The global route is pass 6's ``6_1_grt.odb`` and the routed
database its ``6_2_route.odb``.

.. list-table:: Router pass 0 on pass 6's databases
   :header-rows: 1

   * - Run
     - Change
     - Threads
     - Violations after pass 0
     - CPU time
     - Wall time
   * - pass_6
     - none (the closure run's own pass 0)
     - 14
     - 20,188
     - 6 h 12 min
     - 33 min 52 s
   * - route_2a
     - core-grid via stacks from M2 to M8 removed (174,948 shapes)
     - 7
     - stopped at 60 %, 7,124 so far
     - -
     - 22 min 38 s to 60 %
   * - route_2b
     - tree rules removed from the 373 clock nets that had one
     - 7
     - 18,015
     - 3 h 20 min
     - 30 min 1 s
   * - route_2c
     - none, on the routed database in a new session
     - 12
     - 859
     - 8 h 17 min
     - 48 min 34 s
   * - route_2d
     - route_2c, then the ECO's routed repair and a second router call in the same session
     - 14
     - stopped at 40 %, 3,263 at 30 %
     - -
     - 8 min 55 s to 40 %

The supply stacks are not what makes the router slow. With them removed, route_2a reached
each tenth of the pass at the same time as pass 6 did at twice the threads (50 % after
19 min 1 s against 9 min 38 s), and it was stopped at 60 %.

The tree rules are. The clock tree builder gives its trunk nets a rule of doubled spacing
(153 rules on 373 of the 1,899 clock nets). Without them the pass took half the CPU time of
pass 6 and left 11 % fewer violations, most of the drop on M4 and M5, where the trunk nets run:

.. code-block:: text

   route_2b      M2     M3     M4     M5     M6
   Metal Spacing 402    783     72    107   1018     (pass 6: 474, 1029, 408, 272, 1045)
   Short        1531   1113    118     33    140     (pass 6: 1607, 1210, 307, 117, 144)

The tree is therefore built without a rule (``-apply_ndr none``), and the ECO no longer takes
a rule off the nets of a violation. The requirements set no spacing rule for the clock, and
the flow has no crosstalk analysis that a rule would serve.

A router started on a routed database routes every net again. In route_2c the database of
pass 6, clean after its pass 5, was read and routed with no change (12 threads). The pass ran
through every region at more than the cost of a first pass, 8 h 17 min of CPU in 48 min
34 s, and left 859 violations. That is what the ECO's router did in pass 6 (1,312 violations
after a 40-minute pass 0). In the same session the ECO's routed repair then ran (983 nets
routed again, including those of the 859 violations), and the router was called a second time.
It assigned tracks to every net again and reached 40 % of its pass 0 after 8 min 55 s at 14
threads, with 3,263 violations at 30 %, so a second call in the router's own session costs
as much as one in a new session. It was stopped there.

The routed repair therefore runs only when the routed wires leave something that the swaps
cannot mend: a router violation, a hold miss, a port register off the mean, a slow clock
load, a bare input port, or a slew or load violation. The tree stage now moves the port
registers and buffers the bare input ports on its own global-route estimate, and the global
route ends its hold repair with a 20 ps margin instead of 12 ps, which covers the gap of
up to 18 ps that pass 6 showed between the global-route estimate and the extracted wires.
