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
the latest measured figure, with the run and commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock, setup at SS (func) | 860.16 MHz, WNS >= 0 | +4.4 ps placed (ideal clock); -19.7 ps after the clock tree; -34.9 ps after global route | place_3, cts_1, route_1 at `ec617df` |
| hold at FF (func) | met | -20.1 ps after the clock tree; +7.8 ps after global route | cts_1, route_1 |
| fabric clock | 400 MHz | met after the clock tree | cts_1 |
| scan shift | 100 MHz | setup met; hold -62.1 ps at one endpoint after the clock tree | cts_1 |
| delivery on hits | 1000 packets per 1000 cycles | 1000 | bench at `3a884c7` |
| fill | 1000 bundles per 1000 cycles | 1000 | bench at `3a884c7` |
| redirect to packet on a hit | at most 5 cycles | 4 | bench at `3a884c7` |
| instances | about 48,000 | 43,528 after the clock tree and hold repair, with 8 lanes | cts_1 |
| SRAM macros | 21, planned orientations | 21, orientations checked | place_3, `check_floorplan` |
| outline | 2:1, long edge south, 46 % | die 293.22 x 146.61 µm, core 288.90 x 142.29 µm, 45.9 % | place_4, `a8cbba7` |
| south pin order | front end's order, bit for bit | matches `flow/dic/pin_order.txt` | `check_floorplan` |
| routing layers | signals M1-M7, power M8-M9 | signals M2-M7; power straps on M9 only | route_1 |
| static IR drop | under 3 % per rail | 2.85 % VDD, 2.15 % VSS (estimate, placed design) | pdn_1 |
| Vt mix | no SLVT instance | none (`make check-vt`) | synthesis at `3a884c7` |
| scan | full scan, eight chains | 8 chains (7 x 907 on `clk`, 59 on `hclk`), shift simulation passes | place_3, `make scan-sim` |

The routed design, its GDS and the hand-off views are not finished: detailed routing was
still running at the end of this work, on a layout built from RTL `ec617df`, and the layout
must be rebuilt from `3a884c7` before a whole sign-off run. The die is 293.22 x 146.61 µm
(core 288.90 x 142.29 µm, inset 2.16 µm), at a starting utilization of 45.9 %. Closed:
function (bench, coverage, mutants, gate-level simulation, equivalence of synthesis),
structure, crossings, placement, macros, grid and size, as far as the partial runs in
`runs/route_1.rst` judged them. Open: setup and hold after routing, the spread of the
port registers' clock, M8 straps, and everything that needs the routed database.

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
