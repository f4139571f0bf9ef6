# Kalyke-DIC

Kalyke-DIC is the decoded-instruction cache (`dic`) of the modem's vector DSP core. It takes
256-bit compressed bundles from the L1 instruction cache, expands each into a packet of up to
eight fixed 64-bit slots in eight lanes, keeps the packets in sixteen SRAM slot banks, and
delivers one packet per core cycle to the front end, with a branch-target buffer that
predicts taken branches without a bubble. The block is hardened flat on ASAP7 with RVT and
LVT cells only (no SLVT), at 860.16 MHz, with 21 SRAM macros, in two modes (`func` and
`shift`).

![Routed layout of release 1.2, run pass_12: SRAM banks in green, cells in blue, M8 and M9 straps](runs/dic_eco1_routed.png)

## Release 1.2.1

Release 1.2.1 is tagged `v1.2.1` in the repository where it was made, on the commit that
adds its run's records. It builds the same databases as releases 1.1 and 1.2, with no logic
or layout change, and signs both off again with checks that hold what the documents claim:

- `constraints/func.sdc` bounds the two paths that the four-cycle `rst_n` rule rests on, from
  `rst_n` to the core reset synchroniser (400 ps) and from the core's `core_ready` flop to its
  fabric synchroniser (500 ps), and `make check-clocks` holds the clock arrivals that these
  bounds leave out to the rest of one core period, 262.57 ps (*Plan of the
  decoded-instruction cache*, section Clocks and resets).
- `make signoff-base` shifts the chains of release 1.1's final netlist, as the change order's
  checks do for release 1.2.
- Both sign-off configurations list write-data bits 31 to 2 as unread, so bits 1 and 0, which
  `CTRL` and `CMD` read, must keep their loads.
- One comment in `dic_fetch` is corrected. The synthesised netlist is unchanged, byte for
  byte.

Its run is pass_12 (`runs/pass_12.rst`), `make signoff THREADS=12` from a clean checkout of
`4f2e2ed`. The commits after it change documents and records only, and no input of the
build. It ran in 3 h 18 min and repeated pass_11's figures on both configurations. Both end
in **SIGNOFF PASS** with the locked limits compared and `signoff/pending` empty, the
project's own checks passed on both, and `make release-check` passed both builds, with 29
and 30 checks and the recorded figures compared. CI (`make test` on a fresh clone with an empty home) passed 14 of 14 steps
on `95f8a32`, whose build inputs are those of `4f2e2ed`, in 1,456 s beside the release run.

## Release 1.2

Release 1.2 is commit `587298e`, tagged `v1.2` in the repository where it was made. The
commits after it add the run's records and documents only, and change no input of the
build. It changes one function: a read of an event counter (`HITS`, `MISSES`, `BTB_HITS`,
`REDIRECTS`, `MALFORMED`) returns the events of its kind since that counter's previous read
and clears it (*Interface of the decoded-instruction cache*,
section Counter reads). Pins, outline, grid, scan chains and SRAMs are those of release 1.1.

The change is an engineering change order on release 1.1's final database. Release 1.1's
RTL and scripts are unchanged, and `eco/` holds the RTL, model and testbench changes as
patches that make applies to a copy under `build/eco1/src`. `make signoff` builds release
1.1 and signs it off with `signoff/dic.toml`, then synthesises the patched RTL, runs the
change order on release 1.1's `build/pnr/6_final.odb` (`make eco1-pnr`), builds its views
and signs it off with `signoff/dic_eco1.toml`. That configuration includes the locked limits
unchanged, runs every check of `signoff/dic.toml` in both modes at every corner, and holds a
`[frozen]` table on release 1.1's final database (ports, pins, pin order, outline, clock
tree, placement, and the M8 and M9 wires with their vias).

Its run is pass_11 (`runs/pass_11.rst`). A clean checkout of `dec931a`, which builds the
same database as release 1.1, ran `make signoff THREADS=12` in 2 h 45 min and reproduced
pass_10's figures. The same checkout, updated to `587298e`, then ran `make signoff`
again, which found release 1.1's stages up to date by content, signed release 1.1 off
again and ran the change order, its views and its sign-off. Both configurations end in
**SIGNOFF PASS** with the locked limits compared and `signoff/pending` empty, the project's
own checks passed on both, and `make release-check` passed both builds, with 29 and 30
checks and the recorded figures compared. CI (`make test` on a
fresh clone with an empty home) passed 14 of 14 steps on `587298e` in 1,062 s.

| Target | Specification | Release 1.2.1, run pass_12 (release 1.2's database) |
|---|---|---|
| core clock, setup at SS (`func`) | 860.16 MHz, WNS >= 0 | +7.0 ps at sign-off (estimate), on the new `hits` increment; release 1.1's worst path keeps +7.5 ps; +165.6 ps at TT, +245.6 ps at FF |
| hold (`func`) | met at every corner | +6.5 ps at FF, +15.4 ps at TT, +16.5 ps at SS (estimates) |
| fabric clock | 400 MHz | met: `hclk` is timed at 2.5 ns in `func`, inside the figures above |
| scan shift | 100 MHz | setup +493.4 ps at SS, hold +6.5 ps at FF (estimates) |
| delivery on hits | 1000 packets per 1000 cycles | 1000 (sign-off bench) |
| fill | 1000 bundles per 1000 cycles | 1000 (sign-off bench) |
| redirect to packet on a hit | at most 5 cycles | 4 measured (sign-off bench); by design 4, or 5 when the target's own fill is written first, a case that the bench figure leaves out |
| counter reads | a read returns the events since the previous read and clears the counter | the sign-off's 12 bench runs pass on the patched RTL and, in `gatesim`, on the synthesised and final netlists; `make eco1-bench` passes 24 of 24 runs with the scenario probes; 13 runs fail on release 1.1's RTL (`make eco1-bench-release11`) |
| change order | no start cell moved; cells and rerouted nets within the counts made before the edit | cells moved 0, added 679 (at most 700), removed 568 (at most 568), resized 0, nets rerouted 1,538 (at most 1,884); `[frozen]` passes |
| instances | about 48,000 | 52,380 instances (21 macros), 128,127 physical cells; `check_size` holds 48,000 within 10 %; sign-off counts 32,877 cells, buffers and ties aside |
| SRAM macros | 21, planned orientations | 21 in their planned places and orientations (`check_floorplan`, sign-off `macros`) |
| outline | at most 42,900 µm², fixed at RTL freeze | die 292.68 x 146.34 µm (42,830.8 µm²), unchanged |
| south pin order | front end's order, bit for bit | matches `flow/dic/pin_order.txt`; the abstract equals release 1.1's byte for byte |
| routing layers | signals M1-M7, power M8-M9 | signals on M2 to M7, supply straps on M8 and M9 unchanged |
| detailed route | no violation | 0 router violations; sign-off `routing` passes |
| DRC | clean | sign-off `drc` passes on the windows that its deck ran, as in release 1.1 |
| clock at the port registers | within 5 % of the period (58.1 ps) of the register mean | 33.0 ps at SS, 32.7 ps at TT, 36.5 ps at FF |
| clock-pin slew | 60 ps at TT | 47.3 ps |
| signal slew | Liberty's 0.32 ns | no pin over; worst `_54536_/A` 0.2986 ns (at most 0.32) |
| static IR drop | under 3 % per rail | 1.07 % on `VDD`, 1.62 % on `VSS` (estimates) |
| power | estimate | 123.5 mW at TT on the workload, 110.5 mW of it in the SRAMs (estimate) |
| Vt mix | no SLVT instance | 15,276 LVT and 37,083 RVT cells, no SLVT in the final netlist (`make check-vt`) |
| scan | full scan, eight chains | 8 chains as in release 1.1; the shift simulation of the final netlist passes on both configurations (`make signoff`) |
| `rst_n` pulse of four core cycles | the fall of `core_ready` reaches the fabric before the rise of `rst_n`: the two bounded paths and the clock arrivals within one core period at every corner | 355.3 ps of 1,162.57 ps at SS (release 1.1: 353.5 ps); sign-off slack 273.5 and 340.5 ps on the two bounds |

Figures marked (estimate) rest on models that the kit gives only in part, as for release
1.1 below.

Closed for release 1.2:

- Counters that clear when read, with every case of the interface's table in a testbench run
  of its own (*Verification of the decoded-instruction cache*, section Counter reads of
  release 1.2), and four review findings (R33 to R36 in *Design review of the
  decoded-instruction cache*) fixed in the interface with no new flip-flop.
- The change order on release 1.1's database as a scripted stage, its counts made before the
  edit and held to the sign-off's goals (`make eco1-check-frozen`), and its own sign-off
  (runs eco_1 and pass_11).
- `rst_n` must stay low for four core cycles. With three, `STATUS.core_ready` could read 1
  for one `hclk` cycle early in the sweep, in release 1.1 as well (review R33).

Open at release 1.2, each with its figure and cause:

- Setup margin: +7.0 ps at SS (estimate), now on the new `hits` increment, which was repaired
  to 40 ps on placement estimates and whose routed nets read slower (by 23 ps on the
  increment of `redirects` in eco_1a).
- The zero-delay testbench cannot show review R33, which needs a delay on the crossing, and
  a pulse of exactly four core cycles is not run. The rule rests on the bounds in the
  constraints and on the derivation in the plan.
- In the sign-off the four new counter runs run inside the `review` entry, since the bench
  takes at most 12 runs, and without the scenario probes. The probe-timed cases run in
  `make eco1-bench` and in CI.
- The change order's route takes 26 to 42 minutes at 4 threads for 951 nets (pass_11,
  eco_1c), since the detailed router works through the whole die.
- Everything left open at release 1.1 below, which the change order does not touch.

## Release 1.1

Release 1.1 is commit `7d0ec88`, tagged `v1.1` in the repository where it was made. Its
run, pass_10 (`runs/pass_10.rst`), is `make signoff THREADS=12` from a clean checkout of that
commit. The commits after it add the run's records and documents only, and change no input
of the build. It ends in **SIGNOFF PASS**: every check that the sign-off command makes
on this design passed in both modes at every corner, with the locked limits compared and
`signoff/pending` empty, and the project's own checks passed. `runs/signoff.csv` holds that
run's recorded figures, and `signoff run signoff/dic.toml --release` on its build passed
29 checks with those figures compared. CI (`make test` on a fresh clone with an
empty home) passed 11 of 11 steps on `7d0ec88` in 15 min.

Release 1.1 stays buildable at every later commit, and `make signoff-base` builds and signs
off release 1.1 alone. Since release 1.2.1 its constraints hold the two `rst_n` bounds and
one RTL comment differs, and the database is the same: passes 11 and 12 rebuilt it from a
clean checkout with pass_10's figures.

Release 1.0 was commit `ab75f5e` (run pass_9, `runs/pass_9.rst`).

| Target | Specification | Release run pass_10 |
|---|---|---|
| core clock, setup at SS (`func`) | 860.16 MHz, WNS >= 0 | +7.5 ps at sign-off (estimate); +165.8 ps at TT, +244.7 ps at FF |
| hold (`func`) | met at every corner | +6.6 ps at FF, +15.4 ps at TT, +16.5 ps at SS (estimates) |
| fabric clock | 400 MHz | met: `hclk` is timed at 2.5 ns in `func`, inside the figures above |
| scan shift | 100 MHz | setup +534.7 ps at SS, hold +6.6 ps at FF (estimates) |
| delivery on hits | 1000 packets per 1000 cycles | 1000 (sign-off bench) |
| fill | 1000 bundles per 1000 cycles | 1000 requested bundles written per 1000 cycles on a run of absent bundles, the L1 answering in 11 cycles (sign-off bench) |
| redirect to packet on a hit | at most 5 cycles | 4 measured (sign-off bench); by design 4, or 5 when the target's own fill is written first, a case that the bench figure leaves out |
| instances | about 48,000 | 52,269 instances (21 macros), 127,012 physical cells in the final database; `check_size` holds 48,000 within 10 %; sign-off counts 32,875 cells, buffers and ties aside, against the locked ceiling of 96,000 |
| SRAM macros | 21, planned orientations | 21 in their planned places and orientations (`check_floorplan`, sign-off `macros`) |
| outline | at most 42,900 µm², fixed at RTL freeze | die 292.68 x 146.34 µm (42,830.8 µm²) as given, 47.3 % starting utilization |
| south pin order | front end's order, bit for bit | matches `flow/dic/pin_order.txt` (`check_floorplan`, `make check-views`) |
| routing layers | signals M1-M7, power M8-M9 | signals on M2 to M7, supply straps on M8 and M9 |
| detailed route | no violation | 0 router violations; sign-off `routing` passes |
| DRC | clean | sign-off `drc` passes: 0 violations in the 90 of 450 windows that its deck ran |
| clock at the port registers | within 5 % of the period (58.1 ps) of the register mean | 33.0 ps at SS, 32.5 ps at TT, 36.3 ps at FF |
| clock-pin slew | 60 ps at TT | 47.3 ps |
| signal slew | Liberty's 0.32 ns | no pin over; worst `_54536_/A` 0.2986 ns (at most 0.32) |
| static IR drop | under 3 % per rail | 1.07 % on `VDD`, 1.62 % on `VSS` (estimates) |
| power | estimate | 123.5 mW at TT on the workload, 110.5 mW of it in the SRAMs (estimate) |
| Vt mix | no SLVT instance | 15,315 LVT and 36,933 RVT cells, no SLVT in the final netlist (`make check-vt`) |
| scan | full scan, eight chains | 8 chains (1072 to 1073 flip-flops on chains 0 to 6 on `clk`, 59 on chain 7 on `hclk`); in pass_10 the shift simulation ran on the placed netlist, and pass_12 shifted the final netlist of the same database |

Figures marked (estimate) rest on models that the kit gives only in part. Timing through an
SRAM uses the SRAMs' typical-only views with a 10 % derate at every corner, since the kit has
no SS or FF view of them. The power and the IR drop take each SRAM at its Liberty view's
power plus the specification's macro power (*Integration notes for the decoded-instruction
cache*, section Power estimate).

Closed for release 1.1, each with its run in `runs/`:

- Clock trunks on a rule: the 219 trunk clock nets that span 10 µm or more (92 % of the
  trunk's span) route at doubled spacing on M4 to M7; doubled width as well left 1,734
  router violations (`Rect Only`), and the rule costs the router 23 min 50 s against 13 min 6 s
  (route_3, pass_10).
- Setup lost at global-route legalisation: the loss sat in the nets routed again, not in
  displacement. The repairs now legalise only the cells they added or resized, which took
  the global-route gate from -40.7 ps (pass_9) to +4.0 ps (pass_10) and sign-off setup
  from +2.8 to +7.5 ps (legalise_1, pass_10).
- Timing models of the `shift` mode at SS, TT and FF beside those of `func`, with the same
  checks (*Integration notes*, section Shift timing model).
- The abstract placed and routed in a core of its own by `make check-views`: every signal pin
  reached with no router violation, and the core's M9 straps joined to all 103 of the block's
  (*Integration notes*, section Core trial).
- The SRAM power traced: sign-off takes each SRAM's Liberty power (51.99 mW in all)
  and adds the specification's macro power (58.5 mW) on top, and its IR drop rests on that sum
  (*Integration notes*, section Power estimate).
- Mutant 97 (the load enable of `current_q[3]` stuck at 0) is caught by a case of
  `request_ahead` that takes every request-table place through an older and then a current
  fill; the mutant check catches 30 of 30 and 19 of 20 control mutants
  (*Verification of the decoded-instruction cache*, section Surviving mutants).

Open at release 1.1, each with its figure and cause:

- Port registers: the tree alone does not hold them within 58.1 ps of the mean. The tree
  stage moves 5 of them to other nets of their own tree and the ECO moves 1 more (pass_10),
  so the aim of a tree that meets the spread without register moves is not met. The spread
  is 33.0, 32.5 and 36.3 ps at SS, TT and FF.
- Setup margin: +7.5 ps at SS (estimate), on the tag bank `u_tag_w1` to the landing register.
- DRC is sampled: the sign-off deck ran on 90 of the die's 450 windows.
- The SRAMs are black boxes in the GDS, the DRC and the LVS, since the kit has no layout of
  them. Integration must merge their layouts (*Integration notes for the decoded-instruction
  cache*, section GDS and SRAMs).
- The equivalence check compares the netlists with `scan_en` and `test_mode` low only. The
  timing models carry neither the constraints' derates nor their clock uncertainty.
- The global router's result for the long nets of the tag read data and the fill write
  address varies by up to 75 ps between two routings of the same placement (legalise_1c), so
  a repair round still loses part of its margin at legalisation (up to 15.2 ps in the first
  round of pass_10, including its hold repair).
- A whole `make signoff` takes about 2 h 25 min at 12 threads (pass_10), so CI stops at
  placement and runs the early sign-off there.

## RTL freeze

RTL freeze is declared at commit `ec617df`. Every later RTL change names the report,
review or failing test that needs it:

| Commit | Change | Reason |
|---|---|---|
| `3a884c7` | slot 0's valid bit and instruction 0's active bit become constants in the RTL | the sign-off `rtl` check on the placed netlist: four RTL registers without a partner, since synthesis had made them constants |
| `a76f125` | the slot holds the instruction body unchanged from bit 8, so long operations continue into unused register fields | design review R16: operations of up to 56 bits were cut to 41 (failing case in `test=long_operations`) |
| `7132be5` | the miss unit requests a run of absent bundles ahead of the waiting stream from a 16-entry table, and the awaited fill is handed straight to delivery | design review R20 |
| `897adba` | the awaited fill waits up to two cycles for its hand-over, waiting requests keep their order, and a redirect frees requests never presented | design review R20, review of the changed plan |
| `4f2e2ed` | the comment over the source priority in `dic_fetch` no longer calls the restart's own bundle absent; no logic change, and the synthesised netlist is the same | the comment was false, since a request ahead can make that bundle resident (*Interface*, section Bundle requests and fills) |

## Tools

The project needs the machine's sign-off command `signoff`, which is the project's
sign-off: only its SIGNOFF PASS counts. It also needs Yosys (with `read_slang`), OpenROAD,
OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, and the ASAP7 platform of the
installed flow scripts (`$FLOW_HOME/platforms/asap7`). `make model` needs rumur (Debian's
`rumur` package) and runs outside CI.

## Use

The test command is `make test`, which `.ci/run` calls. It runs the sign-off command on
the lock, the design description, the testbench, coverage and mutants, once with
`signoff/dic.toml` and once with `signoff/dic_eco1.toml` on the patched copy. It runs the
patched testbench with its scenario probes on the patched copy (`make eco1-bench`) and on
release 1.1's RTL, where its new and changed runs must fail (`make eco1-bench-release11`).
It builds the flow through placement, runs the early sign-off on the placed database, runs
the project's floorplan, clock, Vt and size checks with their failing cases, checks the
generated cases, runs release 1.1's testbench with its scenario probes (`make bench`), and
runs the open testbench cases (`make bench-open`), which pass only while those cases still
fail. No case is open at present.

| Target | Result |
|---|---|
| `make kit` | ASAP7 views without SLVT cells, under `build/kit` |
| `make synth` | netlist and cell report, under `build/synth` |
| `make floorplan pdn place` | databases under `build/pnr`, one for each stage |
| `make cts route eco final` | clock tree, routing, the ECO on the routed database, fill and GDS |
| `make views` | the hand-off views under `build/views`, with timing models of both modes |
| `make test-check-views` | the failing cases of the views check on linked copies of the built views |
| `make check-core-trial` | the abstract placed and routed in a core of its own (also run by `make check-views`) |
| `make test-check-core-trial` | the core trial's failing cases on two bad copies of the abstract |
| `make bench` | the testbench runs, outside the sign-off command, with the scenario probes |
| `make bench-open` | the runs that the design does not pass yet, each expected to fail |
| `make signoff` | everything from a clean checkout to GDS, `signoff` and the project's checks on release 1.1 (`make signoff-base`), then the same for the change order of release 1.2 (`make signoff-eco1`) |
| `make eco1-src eco1-synth` | the patched copy under `build/eco1/src`, and its netlist from release 1.1's synthesis script |
| `make eco1-count` | the cells and nets that the change order adds, removes and reroutes, counted before any edit |
| `make eco1-pnr` | the change order on `build/pnr/6_final.odb`: databases `7_1_edit` to `7_3_route` and `6_final` under `build/eco1/pnr` |
| `make eco1-views` | the hand-off views of release 1.2 under `build/eco1/views`, checked as release 1.1's are |
| `make eco1-check-frozen` | the `[frozen]` exceptions and goals of `signoff/dic_eco1.toml` against the count; `make test-eco1-check-frozen` shows it failing on a copy without one removed cell |
| `make eco1-bench` | the patched testbench on the patched copy, with the scenario probes |
| `make eco1-bench-release11` | the patched testbench on release 1.1's RTL, passing only if its new and changed runs fail |
| `make release-check` | `signoff run --release` on both builds, after `make signoff` |
| `make model` | the Murphi protocol models |

`build/` may be a link to a folder under `/var/cache`, and it is never committed. A clone without it (CI) builds in a folder of its own.

## Documents

- *Plan of the decoded-instruction cache* (`doc/plan.rst`): the floorplan, clocking and budgets.
- *Interface of the decoded-instruction cache* (`doc/interface.rst`): everything seen at the ports and registers.
- *Design review of the decoded-instruction cache* (`doc/design_review.rst`): the review findings and the runs that cover them.
- *Protocol models* (`doc/models.rst`): the Murphi models and their findings.
- *Verification of the decoded-instruction cache* (`doc/verification.rst`): the testbench and its results.
- *Integration notes for the decoded-instruction cache* (`doc/integration.rst`): the hand-off set and what integration must respect.

Flat timing across a hierarchy does not apply, since the block is one flat level.
