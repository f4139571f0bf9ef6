Pass 7: closure run stopped at the global-route timing gate
===========================================================

Pass 7 is ``make signoff THREADS=12`` from a clean checkout of ``2f01b5e``, in a clone beside
the project's lock so that the sign-off would compare it, with ``build`` linked to an empty
folder. It carries the tree without spacing rules, the port-register moves and bare-port
buffers of the tree stage, the move of late SRAM feeds one buffer level up, and the ECO that
routes again only where it must. It started at 06:39 UTC and stopped at 08:54 UTC, when the
global route ended 73.4 ps short of setup and the stage's gate refused to start the detailed
route:

.. code-block:: text

   route: after the first repair setup WNS -49.5 ps, hold WNS -0.7 ps
   route: global route setup WNS -73.4 ps, hold WNS 18.1 ps
   Error: route.tcl, 99 route: timing at global route is too far from met for detailed routing

Synthesis, floorplan and placement took 22 minutes (utilization 47.3 % in the fixed outline,
setup -0.09 ps on placement parasitics), the tree stage with its reports 37 minutes and the
global route 76 minutes. The tree stage gave the same figures as trial 8 to 0.1 ps, since both ran the same
scripts from the same placement. A second clean checkout (``0ca2056``, with the testbench runs
of R28 and R30 added) gave the same figures through the tree stage and was stopped in its
global route, which would have repeated this one.

Where setup was lost
--------------------

Each round of the global-route stage repairs on its own estimate, adds hold buffers and then
legalises the new cells on an incremental route. In pass 7 the two legalisations lost 54.7
and 83.4 ps, where trial 6, the same stage without the SRAM feed move and with a 12 ps hold
margin, lost 0.8 and 5.6 ps:

.. list-table:: Setup WNS at SS on the global-route estimate, ps
   :header-rows: 1

   * - Step
     - Trial 6
     - Pass 7
   * - first setup repair, before legalisation
     - -37.5
     - +5.2
   * - after the first legalisation
     - -36.7
     - -49.5
   * - second setup repair, before legalisation
     - -17.0
     - +10.0
   * - after the second legalisation (the gate's figure)
     - -22.6
     - -73.4
   * - hold WNS at the gate
     - +12.0
     - +18.1

The stopped database, routed again in a session of its own, reads -75.8 ps. The 40 worst
endpoints are landing-register bits (``u_fetch.land_q``), a few slot-bank address and enable
pins and one fill-slot gate. The worst path starts at the tag bank ``u_tag_w1`` and crosses
the block twice:

.. code-block:: text

      466.0  466.0   clock network delay (propagated)
      239.8  705.8 ^ u_tag_w1.u_ram/rd_out[22] (fakeram7_256x32)
       ...  1030.3 ^ _44800_/Y (AOI21x1_ASAP7_75t_L)        tag compare ends, x 169 um
       60.9 1163.5 ^ place12487/Y (BUFx12f_ASAP7_75t_L)
       28.7 1233.1 ^ fanout17911/Y (BUFx12f_ASAP7_75t_L)    select fanout, x 263 um
       41.2 1335.0 ^ _56238_/Y (O2A1O1Ixp5_ASAP7_75t_R)     x 261 um
       51.1 1386.0 ^ place11851/Y (BUFx10_ASAP7_75t_R)      34.1 fF
      171.0 1557.0 ^ _56239_/Y (AO21x1_ASAP7_75t_R)         x 172 um
                  -75.84 slack (VIOLATED) at u_fetch.land_q[413]_reg/D

The compare ends at x = 169 µm beside the tag banks. The way select then runs about 95 µm
east to the gates that combine it with the landing data, and the result runs 89 µm back west
to the landing register, a wire of 34.1 fF that costs 171 ps. The same double crossing stood
behind the -36.5 ps of trial 6's sign-off (``_56243_`` driving 9.7 fF there). The SRAM feed
move made the repair read better before legalisation but did not shorten this path, and the
tag bank's clock still arrives at 466 ps, 55 ps after the register mean of 411.2 ps that
the tree stage read on its global-route estimate at SS.

Trial 9 runs the same global route on trial 7's tree (the flow without the feed move) to
tell the move's share of the loss from the legalisation's.

Other classes
-------------

.. list-table:: Hold buffers
   :header-rows: 1

   * - Stage
     - Pass 3
     - Trial 6
     - Pass 7
   * - clock tree
     - 6,841
     - 2,455
     - 1,131
   * - global route, both rounds
     - not recorded
     - 1,677
     - 838

The global route had no overflow (22.05 % of the resources used, 695,315 µm of wire).

Not done
--------

- The detailed route, the ECO, the views and the sign-off of pass 7 did not run, so pass 7
  gives no figure on extracted wires, no sign-off result and no record in
  ``runs/signoff.csv``.
- The second clean checkout was stopped in its global route, because its stages
  repeat pass 7's.
- No fix for the double crossing of the landing paths was tried in this run.
