Pass 3: third full pass from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of ``e3466e1`` (RTL ``a76f125``, unchanged since
pass 1) with its own build folder, at eight threads and the router at 14. Two flow changes
came while the first stages ran, and the make was stopped and started again on the same
build, which redid the stages that each one touched:

- ``519ed1b`` (fanout limit), during placement; placement was redone.
- ``58ed2d4`` (clock wires over 60 µm buffered), during the clock tree stage, and its revert
  ``6de625f`` once that stage had reported (see below); the clock tree stage was redone
  both times.

CHANGES_TAIL

Changes from pass 2
-------------------

Each comes from a report of pass 2 (``runs/pass_2.rst``):

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in pass 2
   * - Macros of one column stand two M4 tracks (96 nm) apart instead of abutting.
     - 11 M4 spacings, one at each abutment: the lowest read-data pin of the upper SRAM lies
       48 nm above the lower SRAM's M4 obstruction, which counts as wide metal (72 nm). The
       routed ECO of pass 1 had stopped on DRT-1231 at one of these pins.
   * - The tree and global-route stages read the SDC after their wire estimates, and global
       route reads it again before its second repair. The ECO's report session reads the
       SPEF before the SDC.
     - The SDC picks the reference register of its port budgets when it is read. Read
       without wires, it picked one 55 ps early, so the flow repaired against budgets that
       sign-off does not use (ECO session +10.2 ps, sign-off -22.4 ps).
   * - The flow holds nets to 40 loads at placement and global route (not in the SDC).
     - 41 of the 57 pins over the slew limit at SS sat on one net: a BUFx10 driving 103
       gate inputs, at 375 ps where the estimates had passed it.
   * - Global route's second round repairs slew again before setup and hold.
     - The first round's hold buffers came after its slew repair, and their outputs were
       among the worst slews.
   * - The routed ECO (``ECO_REPAIR=route``) is followed by a fresh extraction and the
       slow-corner swaps; the choice is a make variable that is part of the stage's stamp.
     - The swaps read the SPEF of the route before any routed repair.
