Trials 11 and 12: a second routed repair in the ECO
===================================================

Trials 11 and 12 run ``make signoff THREADS=12`` in clones beside the project's lock, on a
copy of pass 8's build folder, so that every stage up to the detailed route is pass 8's
(same content stamps) and the ECO, fill, views and sign-off run again. Trial 11 runs the
ECO of ``e6b62ee``, trial 12 that of ``a73d90e``. Timing figures through an SRAM are
estimates, as are the IR drop and power figures.

Trial 11: the second routed repair
----------------------------------

The ECO of ``e6b62ee`` repeats the routed repair on the fresh extraction of the first one.
The first round reproduced pass 8's (+0.2 ps setup, +5.8 ps hold with both corners
loaded). The second round read:

.. code-block:: text

   eco: round 2, routed setup WNS 2.7 ps, hold WNS -2.8 ps
   eco: routed repair for 1 hold miss, 1 port registers off the mean, 4 slew violations
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 4 nets.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: 22 nets routed again
   eco: round 2, after the repair (route) setup WNS 2.7 ps, hold WNS 5.5 ps

The hold miss at FF and the port register off the mean were mended, and sign-off passed
``slack`` (36 of 36 items) and ``clocks``. It failed ``electrical`` on the same four slew
pins as pass 8, worst ``_44849_/A1`` at 333 ps against 320 ps, and so ended in SIGNOFF FAIL
with 27 checks passed. The project's own checks passed.

The four pins are the driver and loads of one net: the output of the scan flip-flop
``u_fill.slot[4].slot_q[30]`` (SDFHx1), which feeds a hold buffer and a scan input within
3 µm and the gate ``_44849_`` 40 µm east. In a session on the final database with the
extracted wires, ``repair_design -slew_margin 5`` found the violations and changed nothing
(no buffer, no resize), so the resizer leaves such a net as it is.

Trial 12: a buffer for what the resizer leaves
----------------------------------------------

The ECO of ``a73d90e`` puts a BUFx4 beside the driver of each net still over the slew limit
after ``repair_design``, driving the loads beyond 10 µm (or every load if none is that
far). The first round buffered two nets:

.. code-block:: text

   eco: net net14531 over the slew limit, a buffer beside its driver place14531 takes 1 of its 1 loads
   eco: net _07156_ over the slew limit, a buffer beside its driver u_fill.slot\[4\].slot_q\[30\]_reg takes 1 of its 3 loads
   eco: round 1, after the repair (route) setup WNS 0.2 ps, hold WNS 5.8 ps
   eco: round 2, routed setup WNS 2.8 ps, hold WNS -2.8 ps
   eco: routed repair for 1 hold miss, 1 port registers off the mean
   eco: round 2, after the repair (route) setup WNS 2.8 ps, hold WNS 5.5 ps
   eco: slow corner alone, setup WNS 2.8 ps

The final database's stage report read +2.8 ps setup at SS, hold +6.7 ps at SS and +5.6 ps
at FF, and no pin over the slew limit.

Sign-off compared the lock and passed every check:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   SIGNOFF PASS dic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   sign-off and own checks: 0 failed

.. list-table:: Trial 12 sign-off figures (timing, IR and power are estimates)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup WNS, func
     - +2.8 ps
     - +160.3 ps
     - +241.8 ps
   * - hold WNS, func
     - +6.7 ps
     - +9.5 ps
     - +5.6 ps
   * - port registers off the register mean, ``clk`` (limit 58.1 ps)
     - 33.6 ps
     - 24.8 ps
     - 27.0 ps
   * - worst signal slew (limit 320 ps)
     - 316 ps
     - 250.5 ps
     - 234.7 ps

Clock-pin slew 48.1 ps at TT, static drop 1.07 % on ``VDD`` and 1.62 % on ``VSS``, power
123.6 mW. Trial 12 is not the closure run, since its stages up to the detailed route come
from pass 8's build folder; pass 9 runs the same commit from a clean checkout.
