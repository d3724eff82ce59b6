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

Release 1.7 is commit 32d83ac (run rel20, [runs/signoff_rel20.rst](runs/signoff_rel20.rst)). It mends four defects that releases 1.5 and 1.6 carried: a frame of only an FCS left with a wrong FCS, short frames drained below two blocks per cycle, a lane whose rx clock stopped at write pointer zero came up again while stopped, and FRAMES lost frame ends under runs of start blocks ([runs/fixes_1_7.rst](runs/fixes_1_7.rst)). The mends are `fixes/rtl.patch`, each with a bench case in `fixes/tb.patch` that fails without it, applied after release 1.5's patches by `make source`.

The release has two configurations. `signoff/ctx_top.toml` is the 1.0 GHz layout, new and built from the fixed source, in release 1.4's outline with release 1.4's pins and pin order and its 125 spare clusters, all idle. `signoff/ctx_top_1100.toml` is the 1.1 GHz grade **as released in 1.6**: its layout (routed DEF MD5 ce5d8501) is built from release 1.5's patched copy without the fixes, so **the grade still has defects 1 to 4 open**. A grade rebuilt from the fixed source met every target but the input-port hold of the crosstalk check (4.0 ps against 6 ps on sign-off's extraction, at the tod_in ports), and padding those ports further cost their setup (-14.9 ps with the estimate in a trial), so it was not released ([doc/open_items.rst](doc/open_items.rst#the-grade-without-the-fixes)).

The run took commit 32d83ac from a clean clone beside the locked limits through `make -j 3 signoff release-1-3 THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release`, which rebuilt both layouts and signed them off side by side: `signoff/ctx_top_1100.toml` on the grade (routed DEF MD5 ce5d8501, release 1.6's) ended in SIGNOFF PASS with 30 checks and nothing open (the pins, pin order and outline held to the 1.0 GHz layout, power 85.5 mW against the 91 mW goal, the record 18 of 18) and `signoff/ctx_top.toml` on the 1.0 GHz layout (routed DEF MD5 4cd68567, equal to run rel20r's) in SIGNOFF PASS with 29 checks and nothing open (setup +101.5 ps, hold +14.1 ps, 80.8 mW, the record 19 of 19 against rel20r's rows). The first 1.0 GHz sign-off of that call was killed by the out-of-memory killer when a CI dry run was started beside it; the same sign-off command and then `make own-checks` ran again in the same clone ([runs/signoff_rel20.rst](runs/signoff_rel20.rst)). The project's own checks passed on both layouts (the 1.0 GHz layout's in the repeated `make own-checks`, exit 0); the single `make signoff` call exited 2, because it counted the killed attempt. In the same clone `make handoff THREADS=8 HANDOFF_RUN=rel20` built and read back the 1.0 GHz layout's 21 views. Releases 1.4 to 1.6 are described in [doc/releases.rst](doc/releases.rst); release 1.5's ECO scripts (`eco/`, `signoff/ctx_top_eco.toml`) stay in the tree outside the build and run at commit 61a0ea2 (`make eco-layout`), and release 1.4's layout at 13897f7.

## Targets

Release 1.7's 1.0 GHz layout, beside the grade as released in 1.6:

| Target | Limit | 1.0 GHz layout | Run | Grade, 1.1 GHz (release 1.6's layout) |
|---|---|---|---|---|
| Sign-off, func and shift, SS/TT/FF | SIGNOFF PASS with --release | SIGNOFF PASS, 29 checks, nothing open; record 19 of 19 (rows of rel20r, the same layout) | rel20, 32d83ac | SIGNOFF PASS, 30 checks, nothing open; record 18 of 18; frozen 3 of 3 (rel20) |
| The four fixes, each with its bench case | mended | all four; the cases fail without the mends (bench 15 of 20) and pass with them | [runs/fixes_1_7.rst](runs/fixes_1_7.rst) | open: release 1.5's source |
| Drain rate, short frames (18 to 23 bytes) and the workload | 2.0 blocks per core cycle | 2.0 and 2.0 (2.0 G blocks/s) | sign-off bench and goals, rel20 | 2.0 on the workload (2.2 G blocks/s); short frames not run |
| core_clk period | 1,000 ps / 909 ps | 1,000 ps | rel20 | 909 ps |
| Setup and hold, both modes, SS/TT/FF | >= 0 | 42 of 42; setup +101.5 ps (func SS), hold +14.1 ps (FF) | sign-off slack, rel20 | 42 of 42; setup +49.1 ps (func SS), hold +14.4 ps (FF) |
| Setup with the crosstalk estimate | >= 0 at SS and TT | +28.5 ps at SS, +183.6 ps at TT | `make crosstalk` on sign-off's extraction, rel20 | +8.5 ps at SS (tod_in), +118.8 ps at TT |
| Hold with the estimate; input-port hold | >= 0; >= 6 ps | +3.8 ps; input-port hold +11.4 ps | `make crosstalk`, rel20 | +1.7 ps; input-port hold +8.6 ps |
| Pins, pin order, outline | release 1.4's | as release 1.4's (hand-off pin order equal to `doc/pin_order.rst`); die 302.40 x 120.96 um | `make handoff`, rel20 | 3 of 3 unchanged against the 1.0 GHz layout (sign-off frozen) |
| core_clk skew at the real arrivals and insertion, SS | < 80 ps, < 350 ps | 73.7 ps and 302.5 ps over 21,140 sinks; rx_clk at most 13.8 ps and 145.9 ps | `clock_tree.tcl`, rel20 | 67.4 ps and 301.3 ps |
| Port registers off the mean clock arrival | within sign-off's bar (5% of the period) | 41.6 ps (bar 50 ps) | sign-off clocks, rel20 | 36.6 ps (bar 45.45 ps) |
| Crossing delay and Gray pointer bit spread | < 800 ps, < 200 ps | 331.5 ps and 24.1 ps worst, SS | `crossings.tcl`, rel20 | 315.1 ps and 34.7 ps |
| SLVT share | <= 28 % | 5.92 % | `vt_share.py`, rel20 | 8.07 % |
| Power at the sustained workload; leakage at SS | reported (grade: <= 91 mW) | 80.8 mW; 1.60 mW | sign-off power, rel20 | 85.5 mW (goal 91 mW); 1.80 mW |
| Static IR drop per rail | < 3 % | VDD 1.95 % | sign-off ir, rel20 | VDD 1.95 % |
| Ingress timestamp error | +/-2 ns | -0.561 to +0.502 ns, 7 of 7 pass | `make timestamp`, rel20 | -0.550 to +0.409 ns at 909.09 ps, 7 of 7 |
| Routed lane spread of the ingress time | measured on the shipped layout | 26.1 and 28.6 ps at SS, so +/-0.027 ns in the budget (was +/-0.039 ns from full5's layout) | `make timestamp-spread` on sign-off's extraction, rel20 | 38.5 and 36.6 ps (rel19's extraction) |
| Placed netlist against the RTL | proved in CI | equivalent | `make equiv-placed` | equivalent (`make grade-equiv-placed`) |
| Spare cells | 125 clusters, 2,250 cells, tied and idle | 2,250 spare cells unchanged since placement, in 125 clusters, tied and idle | census, floorplan and scan check, rel20 | 125 and 2,250, tied and idle |
| Scan chains | 21 | 21 (core chains 1,317 and 1,318 registers); the shift simulation passes | floorplan and scan check, `scan_shift.py`, rel20 | 21 |
| Hold-only cells | goal 4,582 (open) | 5,717 (release 1.4: 5,844) | census, rel20 | 7,086 |
| DRC beyond the stock rules | 0 | 0 on 81 of 403 windows (seed 0) | sign-off drc, rel20 | 0 on 371 windows (release 1.6's draws) |
| Hand-off | 21 views, each SDC within 1 ps of sign-off | 21 views read back, six SDC files equal to sign-off at the printed 0.1 ps (func SS +101.5 and +42.9 ps, func FF +282.7 and +14.1 ps); pin order equal to `doc/pin_order.rst` | `make handoff`, rel20 | 21 views (rel19) |
| CI | within 20 minutes | not shown: a dry run with `make -j 2 ci` at 1e28143 passed in 1,529 s on a machine busy with two sign-off runs; the four-job dry run at 6c17c5d was stopped after the placements to free memory for the release run | dry runs ci22, ci23 | |

The die is 302.40 x 120.96 um (aspect 2.5, long side east to west). The cell count is about twice the plan's estimate: the first synthesis counted 80,243 cells at the smallest elastic-buffer depth, so EB_DEPTH stays at 8 (`runs/synthesis_first.rst`).

## Open items

Each item is explained in [doc/open_items.rst](doc/open_items.rst).

- [The grade without the fixes](doc/open_items.rst#the-grade-without-the-fixes): the 1.1 GHz grade is release 1.6's layout and still has defects 1 to 4.
- [DRC coverage](doc/open_items.rst#drc-coverage): sign-off's deck ran on 81 of the 403 windows of the new 1.0 GHz layout.
- [The grade's record rows](doc/open_items.rst#record-rows-of-the-grade) come from run rel17r on its first layout.
- [Thin margins of the grade](doc/open_items.rst#thin-margins-of-the-grade) with the crosstalk estimate.
- [Synchronizers at 1.1 GHz](doc/open_items.rst#synchronizers-at-1-1-ghz): no MTBF is stated.
- [A write of sdo_filter between a frame's start and its message byte](doc/open_items.rst#write-of-sdo-filter-between-a-frame-s-start-and-its-message-byte) has no bench case.
- [CONTROL's two bits are taken at different points](doc/open_items.rst#control-s-two-bits-taken-at-different-points) of a frame.
- [Mutants 90 and 106](doc/open_items.rst#surviving-control-mutants-90-and-106) of the control draw.
- [Hold cells](doc/open_items.rst#hold-cells) above release 1.3's goal of 4,582.
- [Crosstalk](doc/open_items.rst#crosstalk-figures-from-an-estimate) rests on the router's estimate.
- [The CRC, FCS and scrambler compare points](doc/open_items.rst#crc-fcs-and-scrambler-compare-points) that sign-off leaves on simulation were not proved on the new 1.0 GHz layout.
- [The flow's timer](doc/open_items.rst#flow-timing-against-sign-off) reads setup worse than sign-off, and the ECO's port budgets count from another mean arrival.
- [Power and IR drop](doc/open_items.rst#power-and-ir-drop-estimates) are estimates.
- [The bench's run time](doc/open_items.rst#bench-run-time) is at sign-off's aim of 40 s.
- [CI's time](doc/open_items.rst#ci-time) with four jobs was not measured to the end.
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
| `make signoff` | the whole rebuild of both layouts, the sign-off command on `signoff/ctx_top_1100.toml` (the grade) and `signoff/ctx_top.toml` (the 1.0 GHz layout) side by side, and the project's own checks on each layout (`THREADS=8 SIGNOFF_JOBS=4`, with `SIGNOFF_FLAGS=--release` as in rel20) |
| `make own-checks` | crossings, clock trees, SLVT share, scan shift, reset X check, census, floorplan and scan check on the routed layout, timestamp runs and the routed lane spread (`make timestamp-spread`), the clock tree check on release 1.3's layout, and crosstalk |
| `make grade` | the 1.1 GHz grade from release 1.5's patched copy (`make grade-src`), its synthesis at 909 ps, and its layout with the flow patched by `grade/flow.patch`, into `build/ctx_top_1100` |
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
