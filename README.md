# Kalyke-DIC

Kalyke-DIC is the decoded-instruction cache (`dic`) of the modem's vector DSP core. It takes
256-bit compressed bundles from the L1 instruction cache, expands each into a packet of up to
eight fixed 64-bit slots in eight lanes, keeps the packets in sixteen SRAM slot banks, and
delivers one packet per core cycle to the front end, with a branch-target buffer that
predicts taken branches without a bubble. The block is hardened flat on ASAP7 with RVT and
LVT cells only (no SLVT), at 860.16 MHz, with 21 SRAM macros, in two modes (`func` and
`shift`).

![Placed layout (run place_3)](runs/dic_placed.png)

The design is **not signed off**. The table gives each target of the specification against
the latest measured figure, with the run and commit that produced it. Runs place_5, cts_2
and route_2 are the first full pass (`runs/pass_1.rst`), built by `make signoff` in a clean
checkout of `05915b9` (RTL `a76f125`).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, setup at SS (func) | 860.16 MHz, WNS >= 0 | -3.4 ps placed (ideal clock); -12.2 ps after the clock tree; +0.1 ps after global route; -33.1 ps routed and extracted, before the ECO | place_5, cts_2, route_2 |
| hold at FF (func) | met | +6.5 ps after the clock tree; +15.0 ps after global route; +0.8 ps routed and extracted, before the ECO | cts_2, route_2 |
| fabric clock | 400 MHz | met after the clock tree | cts_2 |
| scan shift | 100 MHz | setup met; hold -27.9 ps at `scan_in` after the clock tree, repaired at global route | cts_2, route_2 |
| delivery on hits | 1000 packets per 1000 cycles | 1000 | bench at `e0b72bb` |
| fill | 1000 bundles per 1000 cycles | 1000 offered back to back (unrequested, so dropped); 250 for requested bundles on a run of absent bundles, open (R20) | bench at `e0b72bb`, `make bench-open` |
| redirect to packet on a hit | at most 5 cycles | 4 | bench at `e0b72bb` |
| instances | about 48,000 | 49,477 after global route, with 8 lanes | route_2 |
| SRAM macros | 21, planned orientations | 21, orientations checked | place_5, `check_floorplan` |
| outline | 2:1, long edge south, 46 % | die 292.68 x 146.34 µm, core 288.36 x 142.02 µm, 45.9 % | place_5, `check_floorplan` |
| south pin order | front end's order, bit for bit | matches `flow/dic/pin_order.txt` | place_5, `check_floorplan` |
| routing layers | signals M1-M7, power M8-M9 | signals M2-M7; power straps on M9 only | route_2 |
| detailed route | no violation | 19 after passes 0 to 5 (11 M4 spacing); 14 after eight passes in an uncapped attempt that stalled | route_2 |
| clock at the port registers | within 5 % of the period of their mean | 55.8 ps at SS against 58.1 ps, after the clock tree | cts_2, `check_clocks` |
| static IR drop | under 3 % per rail | 2.85 % VDD, 2.15 % VSS (estimate, placed design) | pdn_1 |
| Vt mix | no SLVT instance | none: 10,308 LVT and 20,041 RVT cells in synthesis | synthesis of `a76f125`, `make check-vt` |
| scan | full scan, eight chains | 8 chains holding all 7,073 scan flip-flops, shift simulation passes | place_5, `make scan-sim` |

The die is 292.68 x 146.34 µm (core 288.36 x 142.02 µm, inset 2.16 µm), at a starting
utilization of 45.9 %. Closed: function (bench, coverage, mutants), and the floorplan,
placement and clock-tree figures above. Open: the detailed route's last violations, setup
on the routed design (the ECO stage repairs it), and, as far as `runs/pass_1.rst` does not
record them, the GDS, the hand-off views and a whole sign-off run; M8 straps; the
sustained fill rate (R20).

RTL freeze is declared at commit `ec617df`. Every later RTL change names the report,
review or failing test that needs it:

| Commit | Change | Reason |
|---|---|---|
| `3a884c7` | slot 0's valid bit and instruction 0's active bit become constants in the RTL | the sign-off `rtl` check on the placed netlist: four RTL registers without a partner, since synthesis had made them constants |
| `a76f125` | the slot holds the instruction body unchanged from bit 8, so long operations continue into unused register fields | design review R16: operations of up to 56 bits were cut to 41 (failing case in `test=long_operations`) |

Open items stand in `signoff/pending` with their figures. `runs/runs.rst` holds the table of
runs and a record of each run that decided something.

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
floorplan, Vt and size checks with their failing cases, checks the generated cases, runs
the testbench with its scenario probes (`make bench`), and runs the open testbench cases
(`make bench-open`), which pass only while those cases still fail.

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
