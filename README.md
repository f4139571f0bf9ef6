# Kalyke-DIC

Kalyke-DIC is the decoded-instruction cache (`dic`) of the modem's vector DSP core. It takes
256-bit compressed bundles from the L1 instruction cache, expands each into a packet of up to
eight fixed 64-bit slots in eight lanes, keeps the packets in sixteen SRAM slot banks, and
delivers one packet per core cycle to the front end, with a branch-target buffer that
predicts taken branches without a bubble. The block is hardened flat on ASAP7 with RVT and
LVT cells only (no SLVT), at 860.16 MHz, with 21 SRAM macros, in two modes (`func` and
`shift`).

![Routed layout (run pass_4): SRAM banks in green, cells in blue, M9 straps](runs/dic_routed.png)

The design at the current commit is not signed off. The last sign-off run, pass_4, ended in
**SIGNOFF PASS** (27 checks passed in both modes at every corner; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record) on RTL `a76f125`, with power straps on M9
only and with three items open in `signoff/pending`. Since then the miss unit was redesigned
for one bundle per cycle on sustained fills (design review R20, RTL `897adba`), the power
grid gained its M8 straps (run pdn_2), the outline was fixed at RTL freeze, and the clock
tree was rebuilt. These changes close every item that `signoff/pending` held, so the list is
empty. The closure run pass_5 stopped in the global-route stage with the tool's error `GRT-0228`
(`runs/pass_5.rst`).

Since pass_5 each SRAM clock pin is fed by a pair of buffers of its own, clock gates over 48
registers are split by place, the hold repair is kept off the nets of setup paths
(`runs/cts_3.rst`), and the second global-route round repairs outside an incremental route.
The clock tree is built without spacing rules, since the router spent most of pass_6's
3 h 34 min detailed route on them (run route_2). Trial 6 (`runs/trial_6.rst`) then routed in
28 min 53 s and ended in SIGNOFF FAIL with every check passed but slack: setup at SS misses
by 36.5 ps on the paths from the tag bank `u_tag_w1` into the landing register. The tree
stage now also moves the port registers and buffers bare input ports (trial_7), and moves
the feed of each late SRAM clock one level up the tree (trial_8, `2f01b5e`).

The closure run pass_7 (`make signoff THREADS=12` from a clean checkout of `2f01b5e`,
`runs/pass_7.rst`) stopped at the global-route timing gate with setup at -73.4 ps and hold at
+18.1 ps. Its repairs read +5.2 and +10.0 ps, and legalising the new cells lost 54.7 and
83.4 ps. The worst landing paths cross the block twice: the tag compare ends beside the tag
banks, the way select runs about 95 µm east to the gates that merge it with the landing data,
and the result runs 89 µm back west to the register (171 ps on the global route). Without the
SRAM feed move the same stage loses more (trial_9), and timing the SRAM read paths 50 ps late
at placement spread these paths further (trial_10, rejected; both in `runs/trial_9.rst`).
No run of the current commit has been signed off, and the release is not made.

The table gives each target against the latest measured figure, with the run and commit
that produced it. Figures from pass_4 are of RTL `a76f125`. Runs cts_4 and route_4 are the
clock tree and route of the third full pass (`runs/pass_3.rst`, clean checkout of `e3466e1`).
Runs pass_4a and pass_4 (`runs/pass_4.rst`) redid the ECO stage and every stage after it on
that route, at `0d4a88c` and `ad5450b`, and `runs/signoff.csv` holds the figures of pass_4.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, setup at SS (func) | 860.16 MHz, WNS >= 0 | 0.0 ps placed (ideal clock); -27.4 ps after the clock tree; +14.7 ps after global route; +10.0 ps at sign-off (estimate). With the tree built without spacing rules: -22.6 ps after global route, -36.5 ps at sign-off (estimate), not signed off. Closure run of `2f01b5e`: -73.4 ps at the global-route gate, no detailed route | pass_3 (placement), cts_4, route_4, pass_4 (`ad5450b`); trial_6 (`7c97126`'s flow); pass_7 |
| hold at FF (func) | met | +5.7 ps at sign-off (estimate) | pass_4 |
| fabric clock | 400 MHz | met | pass_4 |
| scan shift | 100 MHz | setup +578.5 ps, hold +5.7 ps at sign-off (estimate) | pass_4 |
| delivery on hits | 1000 packets per 1000 cycles | 1000 | pass_4 (sign-off bench) |
| fill | 1000 bundles per 1000 cycles | 1000 requested bundles written per 1000 cycles on a run of absent bundles, L1 answering in 11 cycles (250 before R20) | sign-off bench at `897adba`, `test=workload` |
| redirect to packet on a hit | at most 5 cycles | 4 | pass_4 |
| instances | about 48,000 | 46,400 in the final database (plus 121,612 fill cells), with 8 lanes; `check_size` holds 48,000 within 10 %, and the locked ceiling is 96,000 | pass_4, `check_size` |
| SRAM macros | 21, planned orientations | 21, orientations checked | pass_4, `check_floorplan` |
| outline | 2:1, long edge south, 46 %; fixed at RTL freeze, at most 42,900 µm² | die 292.68 x 146.34 µm (42,831 µm²), core 288.36 x 142.02 µm, 45.9 % | pass_4, `check_floorplan` |
| south pin order | front end's order, bit for bit | matches `flow/dic/pin_order.txt` | pass_4, `check_floorplan` |
| routing layers | signals M1-M7, power M8-M9 | signals M2-M7 and power straps on M9 only in pass_4; the grid now has straps on M8 and M9 (estimated drop 1.32 % on VDD, 2.00 % on VSS on the placed design) | pass_4, pdn_2 |
| detailed route | no violation | sign-off `routing` passes (no short, no open); the router's own report keeps one M2 spacing that breaks only the doubled spacing of a clock net's tree rule (18 nm, the layer's minimum) | pass_4 |
| DRC | clean | sign-off `drc` passes | pass_4 |
| clock at the port registers | within 5 % of the period of their mean | 44.8 ps at SS, 35.2 ps at TT, 30.1 ps at FF, against 58.1 ps; current commit 42.0 ps at SS at the tree stage (placement estimate) | pass_4; trial_7 |
| clock-pin slew | 60 ps at TT | 57.5 ps; current commit 47.0 ps at the tree on a fresh global route, not yet on extracted wires | pass_4; cts_15 |
| signal slew | Liberty's 0.32 ns | no pin over | pass_4 |
| static IR drop | under 3 % per rail | 2.50 % on VDD, 1.83 % on VSS at sign-off (estimate) | pass_4 |
| power | estimate | 121 mW (estimate) | pass_4 |
| Vt mix | no SLVT instance | none: 13,666 LVT and 32,713 RVT cells in the final netlist | pass_4, `make check-vt` |
| scan | full scan, eight chains | 8 chains (7 x 1,002 on `clk`, 59 on `hclk`), shift simulation of the final netlist passes | pass_4, `make scan-sim` |

Figures marked as estimates rest on models that the kit gives only in part. The IR drop and
power take the specification's macro power (3 mW for each data macro, 1.5 mW for each other
macro), and the timing figures take the SRAMs' typical-only views with a 10 % derate at every
corner, since the kit has no SS or FF view of them.

The die is fixed at 292.68 x 146.34 µm (core 288.36 x 142.02 µm, inset 2.16 µm). The
netlist frozen with it started at 45.9 % utilization, and the netlist with the new miss
unit starts at 47.3 % (run trial_5). Closed at the sign-off of pass_4: every check that the
command makes on this design (design, bench, coverage, mutants, gate-level simulation,
equivalence, rtl, structure, crossings, placement, size, macros, grid, IR, power, corners,
parasitics, exceptions, constraints, SDC, slack, electrical, clocks, routing, DRC, LVS), and
the own checks (floorplan, clocks, Vt, scan shift, four-state reset, size). On the current
commit the sign-off checks of the design, the testbench, coverage and mutants pass in CI.

The clock tree stage moves any port register whose clock arrives far from the mean of all
registers to another net of its own clock tree and buffers every bare input port, on its
global-route estimate, and the global route ends its hold repair with a 20 ps margin. The
ECO stage on the routed database (`flow/dic/eco.tcl`) mends setup by swapping RVT cells for
their LVT twins on the extracted wires, which keeps every wire. A routed repair runs before
the swaps only where the routed wires leave a router violation, a hold miss, a port register
off the mean, a slow clock load, a bare input port or a slew or load violation, because the
router then goes over the whole block again (run route_2). It repairs these with new cells,
moves cells clear of supply via stacks where the router left a violation, and routes the
changed nets again, with a second round for any violation left. `ECO_REPAIR=swap` runs the
swaps alone.

RTL freeze is declared at commit `ec617df`. Every later RTL change names the report,
review or failing test that needs it:

| Commit | Change | Reason |
|---|---|---|
| `3a884c7` | slot 0's valid bit and instruction 0's active bit become constants in the RTL | the sign-off `rtl` check on the placed netlist: four RTL registers without a partner, since synthesis had made them constants |
| `a76f125` | the slot holds the instruction body unchanged from bit 8, so long operations continue into unused register fields | design review R16: operations of up to 56 bits were cut to 41 (failing case in `test=long_operations`) |
| `7132be5` | the miss unit requests a run of absent bundles ahead of the waiting stream from a 16-entry table, and the awaited fill is handed straight to delivery | design review R20 |
| `897adba` | the awaited fill waits up to two cycles for its hand-over, waiting requests keep their order, and a redirect frees requests never presented | design review R20, review of the changed plan |

Misses of a sign-off run stand in `signoff/pending` with their figures, and the README and
`runs/` give what later runs found. `runs/runs.rst` holds the table of runs and a record of
each run that decided something.

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts. It also needs Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of the
installed flow scripts (`$FLOW_HOME/platforms/asap7`). `make model` needs rumur (Debian's
`rumur` package) and runs outside CI.

## Use

The test command is `make test`, which `.ci/run` calls. It runs the sign-off command on
the lock, the design description, the testbench, coverage and mutants, builds the flow
through placement, runs the early sign-off on the placed database, runs the project's
floorplan, clock, Vt and size checks with their failing cases, checks the generated cases, runs
the testbench with its scenario probes (`make bench`), and runs the open testbench cases
(`make bench-open`), which pass only while those cases still fail. No case is open at
present.

| Target | Result |
|---|---|
| `make kit` | ASAP7 views without SLVT cells, under `build/kit` |
| `make synth` | netlist and cell report, under `build/synth` |
| `make floorplan pdn place` | databases under `build/pnr`, one for each stage |
| `make cts route eco final` | clock tree, routing, the ECO on the routed database, fill and GDS |
| `make views` | the hand-off views under `build/views` |
| `make bench` | the testbench runs, outside the sign-off command, with the scenario probes |
| `make bench-open` | the runs that the design does not pass yet, each expected to fail |
| `make signoff` | everything from a clean checkout to GDS, then `signoff` and the project's checks |
| `make model` | the Murphi protocol models |

`build/` is a link to a folder under `/var/cache`, made by hand and never committed.

## Documents

- *Plan of the decoded-instruction cache* (`doc/plan.rst`): the floorplan, clocking and budgets.
- *Interface of the decoded-instruction cache* (`doc/interface.rst`): everything seen at the ports and registers.
- *Design review of the decoded-instruction cache* (`doc/design_review.rst`): the review findings and the runs that cover them.
- *Protocol models* (`doc/models.rst`): the Murphi models and their findings.
- *Verification of the decoded-instruction cache* (`doc/verification.rst`): the testbench and its results.
- *Integration notes for the decoded-instruction cache* (`doc/integration.rst`): the hand-off set and what integration must respect.

Flat timing across a hierarchy does not apply, since the block is one flat level.
