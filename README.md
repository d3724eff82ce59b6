# Crabapple-CTX

Crabapple-CTX is one 100GbE client slice of a 400G OTN transponder, built as a
flat block in ASAP7 at 1.0 GHz. It receives a 100GBASE-R client on four SerDes
lanes, each on its own recovered clock, aligns and deskews the 20 PCS lanes,
subtracts the ingress timestamp from the correctionField of every PTP event
message, updates the UDP checksum and the FCS, and hands a 256b/257b
transcoded and scrambled stream to the line-side mapper. A 544-bit bus from
the line FEC passes through it in exactly two flop stages. The design holds
seven SRAM macros: four two-port register files for deskew and three
single-port memories for staging.

![Placed design by unit](runs/layout.png)

The picture is release 1.7's 1.0 GHz layout, drawn by `flow/image.tcl` with `make image` from the routed DEF of run rel20r (MD5 4cd68567, equal to rel20's) at commit 1e28143, with the wiring, the fill and the supply grid hidden, north up. Cells are coloured by unit, as the legend under the die shows, and the orange squares are the spare-cell clusters, all idle. Synthesis keeps unit names on flops only, so every numbered logic cell takes the unit of the nearest named cell. Clock-tree, repair, scan and reset cells are grey. The four deskew register files stand along the south edge in lane order, and the tag memory and the two payload memories are in the southeast. The pass-through flops fill the strips at the west and east edges.

## Status

Release 1.8 is commit 7fc6a6e (run rel21, [runs/signoff_rel21.rst](runs/signoff_rel21.rst)). Both of its configurations are built from one source, the patched copy that `make source` writes into `build/src`: release 1.4's RTL and bench with release 1.5's patches (`eco/`) and release 1.7's mends (`fixes/`). The mends correct four defects of release 1.5's function: a frame of only an FCS left with a wrong FCS, short frames drained below two blocks per cycle, a lane whose rx clock stopped at write pointer zero came up again while stopped, and FRAMES lost frame ends under runs of start blocks. Each has a bench case in `fixes/tb.patch` that fails without it, at 1.0 GHz and at the grade's 909 ps ([runs/fixes_1_7.rst](runs/fixes_1_7.rst)).

`signoff/ctx_top.toml` is the 1.0 GHz layout, release 1.7's (routed DEF MD5 4cd68567), in release 1.4's outline with release 1.4's pins and pin order and its 125 spare clusters, all idle. `signoff/ctx_top_1100.toml` is the 1.1 GHz grade (routed DEF MD5 50bc4b4f), laid out at 909 ps with its pins, pin order and outline held to the 1.0 GHz layout. Its routed ECO reads the port budgets again after each extraction and pads input-port hold with a small buffer (`grade/flow.patch`, [runs/grade_1100.rst](runs/grade_1100.rst)).

The run signed off the grade at commit 7fc6a6e with `make grade-signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release` in a clone made clean at a96f0be beside the locked limits, in which make had built both layouts and then redone the stages that the later commits changed. `signoff/ctx_top_1100.toml` ended in SIGNOFF PASS with 30 checks and nothing open: the bench 20 of 20 with the four cases, frozen 3 of 3 against the 1.0 GHz layout, setup +53.6 ps and hold +14.3 ps, 87.4 mW against the 91 mW goal, and the record 19 of 19 against the rows of run rel21r, a `--record` sign-off of the same layout. The grade's own checks passed in the same call (exit 0), and `make grade-handoff THREADS=8 HANDOFF_RUN=rel21` built and read back its 21 views, the six SDC files equal to sign-off at the printed 0.1 ps and the pin order equal to `doc/pin_order.rst`. A first call of `make signoff` with both sign-offs at `-j 6` was stopped when the grade's was killed for memory. The 1.0 GHz layout was not signed off again: its routed DEF is release 1.7's, and its sign-off (SIGNOFF PASS, 29 checks), own checks and hand-off are run rel20's ([runs/signoff_rel20.rst](runs/signoff_rel20.rst)). No single `make signoff` call has run both sign-offs and all own checks to exit 0.

Releases 1.4 to 1.7 are described in [doc/releases.rst](doc/releases.rst). Release 1.6's grade layout (routed DEF MD5 ce5d8501, built from release 1.5's source) is built by `make grade` at commit da5532b. Release 1.5's ECO scripts (`eco/`, `signoff/ctx_top_eco.toml`) stay in the tree outside the build and run at commit 61a0ea2 (`make eco-layout`), and release 1.4's layout at 13897f7.

## Targets

Release 1.8's two layouts:

| Target | Limit | 1.0 GHz layout | Run | Grade, 1.1 GHz |
|---|---|---|---|---|
| Sign-off, func and shift, SS/TT/FF | SIGNOFF PASS with --release | SIGNOFF PASS, 29 checks, nothing open; record 19 of 19 (rows of rel20r, the same layout) | rel20, 32d83ac | SIGNOFF PASS, 30 checks, nothing open; record 19 of 19 (rows of rel21r, the same layout); frozen 3 of 3 (rel21) |
| The four fixes, each with its bench case | mended | all four; the cases fail without the mends (bench 15 of 20) and pass with them | [runs/fixes_1_7.rst](runs/fixes_1_7.rst) | all four; the same five runs fail on release 1.5's RTL at 909 ps and pass on the grade's source (bench 20 of 20, rel21) |
| Drain rate, short frames (18 to 23 bytes) and the workload | 2.0 blocks per core cycle | 2.0 and 2.0 (2.0 G blocks/s) | sign-off bench and goals, rel20 | 2.0 and 2.0 (2.2 G blocks/s), rel21 |
| core_clk period | 1,000 ps / 909 ps | 1,000 ps | rel20 | 909 ps |
| Setup and hold, both modes, SS/TT/FF | >= 0 | 42 of 42; setup +101.5 ps (func SS), hold +14.1 ps (FF) | sign-off slack, rel20 | 42 of 42; setup +53.6 ps (func SS), hold +14.3 ps (FF), rel21 |
| Setup with the crosstalk estimate | >= 0 at SS and TT | +28.5 ps at SS, +183.6 ps at TT | `make crosstalk` on sign-off's extraction, rel20 | +9.5 ps at SS (tod_in), +119.2 ps at TT, rel21 |
| Hold with the estimate; input-port hold | >= 0; >= 6 ps | +3.8 ps; input-port hold +11.4 ps | `make crosstalk`, rel20 | +1.2 ps; input-port hold +8.6 ps, rel21 |
| Pins, pin order, outline | release 1.4's | as release 1.4's (hand-off pin order equal to `doc/pin_order.rst`); die 302.40 x 120.96 um | `make handoff`, rel20 | 3 of 3 unchanged against the 1.0 GHz layout (sign-off frozen, rel21) |
| core_clk skew at the real arrivals and insertion, SS | < 80 ps, < 350 ps | 73.7 ps and 302.5 ps over 21,140 sinks; rx_clk at most 13.8 ps and 145.9 ps | `clock_tree.tcl`, rel20 | 71.4 ps and 299.1 ps over 21,140 sinks; rx_clk at most 11.0 ps and 144.8 ps (rel21) |
| Port registers off the mean clock arrival | within sign-off's bar (5% of the period) | 41.6 ps (bar 50 ps) | sign-off clocks, rel20 | 39.0 ps (bar 45.45 ps), rel21 |
| Crossing delay and Gray pointer bit spread | < 800 ps, < 200 ps | 331.5 ps and 24.1 ps worst, SS | `crossings.tcl`, rel20 | 338.1 ps and 18.0 ps worst, SS (rel21) |
| SLVT share | <= 28 % | 5.92 % | `vt_share.py`, rel20 | 9.38 % (rel21) |
| Power at the sustained workload; leakage at SS | reported (grade: <= 91 mW) | 80.8 mW; 1.60 mW | sign-off power, rel20 | 87.4 mW; 1.90 mW (goal 91 mW), rel21 |
| Static IR drop per rail | < 3 % | VDD 1.95 % | sign-off ir, rel20 | VDD 2.27 %, rel21 |
| Ingress timestamp error | +/-2 ns | -0.561 to +0.502 ns, 7 of 7 pass | `make timestamp`, rel20 | -0.550 to +0.409 ns at 909.09 ps, 7 of 7 pass (rel21) |
| Routed lane spread of the ingress time | measured on the shipped layout | 26.1 and 28.6 ps at SS, so +/-0.027 ns in the budget | `make timestamp-spread` on sign-off's extraction, rel20 | 26.5 and 18.2 ps at SS, so +/-0.022 ns in the budget (`make grade-timestamp-spread`, rel21) |
| Placed netlist against the RTL | proved in CI | equivalent | `make equiv-placed` | equivalent (`make grade-equiv-placed`) |
| CRC, FCS and scrambler registers that sign-off leaves on simulation | proved | 475 of 475 next-state bits on the routed netlist of rel20 | `make equiv-crc` | 475 of 475 on the routed netlist of rel21r (`make grade-equiv-crc`) |
| Spare cells | 125 clusters, 2,250 cells, tied and idle | 2,250 spare cells unchanged since placement, in 125 clusters, tied and idle | census, floorplan and scan check, rel20 | 2,250 spare cells unchanged since placement, in 125 clusters, tied and idle (rel21) |
| Scan chains | 21 | 21 (core chains 1,317 and 1,318 registers); the shift simulation passes | floorplan and scan check, `scan_shift.py`, rel20 | 21 (core chains 1,317 and 1,318 registers); the shift simulation passes (rel21) |
| Hold-only cells | goal 4,582 (open) | 5,717 (release 1.4: 5,844) | census, rel20 | 6,381 (rel21) |
| DRC beyond the stock rules | 0 | 0 on 81 of 403 windows (seed 0) | sign-off drc, rel20 | 0 on 316 of 403 windows (nine draws, rel21) |
| Hand-off | 21 views, each SDC within 1 ps of sign-off | 21 views read back, six SDC files equal to sign-off at the printed 0.1 ps (func SS +101.5 and +42.9 ps, func FF +282.7 and +14.1 ps); pin order equal to `doc/pin_order.rst` | `make handoff`, rel20 | 21 views read back, six SDC files equal to sign-off at the printed 0.1 ps (func SS +53.6 and +45.5 ps, func FF +199.7 and +14.3 ps); pin order equal to `doc/pin_order.rst` (`make grade-handoff`, rel21) |
| CI | within 20 minutes | a dry run of `.ci/run` with an empty HOME (`make -j 4 ci`) at f97832b passed in 626 s (run ci24) | | |

The die is 302.40 x 120.96 um (aspect 2.5, long side east to west). The cell count is about twice the plan's estimate: the first synthesis counted 80,243 cells at the smallest elastic-buffer depth, so EB_DEPTH stays at 8 (`runs/synthesis_first.rst`).

## Open items

Each item is explained in [doc/open_items.rst](doc/open_items.rst).

- [DRC coverage](doc/open_items.rst#drc-coverage): sign-off's deck ran on 81 of the 403 windows of the 1.0 GHz layout and 316 of the grade's, in nine draws.
- [Thin margins of the grade](doc/open_items.rst#thin-margins-of-the-grade) with the crosstalk estimate.
- [Synchronizers at 1.1 GHz](doc/open_items.rst#synchronizers-at-1-1-ghz): no MTBF is stated.
- [A write of sdo_filter between a frame's start and its message byte](doc/open_items.rst#write-of-sdo-filter-between-a-frame-s-start-and-its-message-byte) has no bench case.
- [CONTROL's two bits are taken at different points](doc/open_items.rst#control-s-two-bits-taken-at-different-points) of a frame.
- [Mutants 90 and 106](doc/open_items.rst#surviving-control-mutants-90-and-106) of the control draw.
- [Mutant 18](doc/open_items.rst#mutant-18-at-the-grade-s-period) survives at the grade's period.
- [Hold cells](doc/open_items.rst#hold-cells) above release 1.3's goal of 4,582.
- [Crosstalk](doc/open_items.rst#crosstalk-figures-from-an-estimate) rests on the router's estimate.
- [The flow's timer](doc/open_items.rst#flow-timing-against-sign-off) reads setup worse than sign-off, and the 1.0 GHz layout's ECO reads its port budgets before the extraction.
- [Power and IR drop](doc/open_items.rst#power-and-ir-drop-estimates) are estimates.
- [The bench's run time](doc/open_items.rst#bench-run-time) is over sign-off's aim of 40 s.
- [The hand-off's TT and shift SDC files](doc/open_items.rst#hand-off-sdc-comparison) were compared with sign-off by worst slack only.

## Building

You need the installed ASAP7 flow scripts (`$FLOW_HOME`), the sign-off
command `signoff`, and the synthesis, place-and-route, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions; the sign-off command is part of the project's tool set, and only its SIGNOFF PASS is a sign-off. The test command is `make ci`, which is what CI runs:

| Command | What it does |
|---|---|
| `make ci` | locked limits, design description, bench, mutants and coverage, the upstream proofs of `make mutant-proof`, synthesis, floorplan and placement, equivalence of the placed netlist with the RTL, the floorplan and scan check, early sign-off on the placed layout, each for the 1.0 GHz layout and for the grade (CI runs it four jobs at a time) |
| `make source` | the patched copy in `build/src`: `rtl/` and `tb/` with release 1.5's patches (`eco/`) and release 1.7's (`fixes/`) |
| `make place` | synthesis, floorplan, scan swap, placement and scan stitching of the 1.0 GHz layout |
| `make finish` | clock trees, routing with the setup repair against the crosstalk estimate, the ECO (`make eco`: setup, hold and input-port hold against the estimate), filler and the GDS |
| `make signoff` | the whole rebuild of both layouts, the sign-off command on `signoff/ctx_top_1100.toml` (the grade) and `signoff/ctx_top.toml` (the 1.0 GHz layout) side by side, and the project's own checks on each layout (`THREADS=8 SIGNOFF_JOBS=4`, with `SIGNOFF_FLAGS=--release`; at `SIGNOFF_JOBS=6` the two runs need more than 47 GB) |
| `make own-checks` | crossings, clock trees, SLVT share, scan shift, reset X check, census, floorplan and scan check on the routed layout, timestamp runs and the routed lane spread (`make timestamp-spread`), the clock tree check on release 1.3's layout, and crosstalk |
| `make grade` | the 1.1 GHz grade from the same patched copy, its synthesis at 909 ps, and its layout with the flow patched by `grade/flow.patch`, into `build/ctx_top_1100` |
| `make grade-signoff`, `make grade-own-checks` | the grade's sign-off alone, and its own checks |
| `make handoff`, `make grade-handoff` | the hand-off views of each layout (see below); `make port-timing` and `make grade-port-timing` copy their tables into `doc/port_timing.rst` and `doc/port_timing_1100.rst` |
| `make equiv-placed`, `make grade-equiv-placed` | the netlist written from the placed database proved against the RTL |
| `make crosstalk` | setup and hold with the router's crosstalk estimate at SS, TT and FF, failing on setup at SS or TT or hold below zero and on input-port hold below 6 ps; `make crosstalk-bad-release` rebuilds release 1.1 and must see it fail |
| `make census` | the cells that the layout adds, by kind, the hold cells by what they pad, and the spare cells by cell and region, failing on a spare that moved or changed since the placed layout |
| `make release-1-3` | release 1.3's layout again from its commit, the clock tree check's bad input in the own checks |
| `make mutant-proof` | the k-induction proofs of the upstream facts that the deskew mutant proofs assume |
| `make timestamp`, `make grade-timestamp` | the timestamp-error runs at 0, 180 and 280 ns of skew, and their report |
| `make equiv-crc`, `make grade-equiv-crc` | the register-by-register proof of the CRC, FCS and scrambler next-state logic |
| `make image` | the layout picture of the 1.0 GHz layout into `runs/layout.png` |

`build/` is a scratch folder and is never committed. A stage is redone only
when the content of its inputs changes, and the command line with `THREADS`
counts as an input: the layout repeats exactly at a fixed thread count, and
the released one was built with `THREADS=8`.

## Hand-off

`make handoff` builds the views of the 1.0 GHz layout into `build/ctx_top/handoff/`, and `make grade-handoff` those of the 1.1 GHz grade into `build/ctx_top_1100/handoff/`. Each target reads every view back once (the LEF and each timing model in a fresh session of the router with the kit's technology, each SDC against the netlist with the SPEF and Liberty of its corner), fails when a view is missing, empty or unread or when an SDC's worst setup or hold differs from sign-off's by more than 1 ps, and lists the views with their sizes. Run them after `make signoff`, so that they carry sign-off's SPEF:

| View | File |
|---|---|
| Routed database and merged GDS | `ctx_top.odb`, `ctx_top.gds` |
| LEF abstract (pins, M8 and M9 supply pins, M1 to M7 obstructions) | `ctx_top.lef` |
| Timing models at SS and FF, func | `ctx_top_SS.lib`, `ctx_top_FF.lib` |
| Netlists without and with fill and taps | `ctx_top.v`, `ctx_top_physical.v` |
| Parasitics at SS, TT and FF, sign-off's extraction | `ctx_top_SS.spef`, `ctx_top_TT.spef`, `ctx_top_FF.spef` |
| Stand-alone SDC for func and shift at SS, TT and FF | `ctx_top_func_SS.sdc` to `ctx_top_shift_FF.sdc` (six files) |
| Pin order | `pin_order.rst` (also committed as `doc/pin_order.rst`) |
| Crossing and Gray-pointer report, SS and FF | `crossings.rpt`, `crossings_SS.txt`, `crossings_FF.txt` |
| Timestamp-error report | `timestamp_error.rpt` |

`doc/integration.rst` says how each view was made and what rests on estimates.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and its reference model |
| `constraints/` | SDC for the functional and scan shift modes, and the grade's functional SDC |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree, routing, the routed ECO, crosstalk and hand-off scripts |
| `eco/` | release 1.5's RTL and testbench patches, which `make source` applies, and the scripts of its spare-cell ECO, outside the build (they run at commit 61a0ea2) |
| `fixes/` | release 1.7's RTL and testbench patches, applied after release 1.5's |
| `grade/` | the 1.1 GHz grade's make include, the patch of the flow, its design description and the class reads |
| `tools/` | the tool-specific synthesis script, hooks and command lines |
| `signoff/` | the sign-off configuration, locked limits, open items and the project's own checks |
| `doc/` | specification, interface, integration notes, design review, releases and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the inputs that the project's own checks must fail on, and the formal mutant proofs |
