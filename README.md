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

The picture is release 1.6's layout, the 1.1 GHz grade, drawn by `flow/image.tcl` with the commands of `make grade-image` from the release layout (attempt 3, DEF MD5 ce5d8501, equal to run rel19's) in a scratch checkout of 61a0ea2, with the wiring, the fill and the supply grid hidden, north up. Cells are coloured by unit, as the legend under the die shows, and the orange squares are the spare-cell clusters, all idle. Synthesis keeps unit names on flops only, so every numbered logic cell takes the unit of the nearest named cell. Clock-tree, repair, scan and reset cells are grey. The four deskew register files stand along the south edge in lane order, and the tag memory and the two payload memories are in the southeast. The pass-through flops fill the strips at the west and east edges.

## Status

Release 1.6 is commit 61a0ea2 (run rel19, [runs/signoff_rel19.rst](runs/signoff_rel19.rst)). It is a second grade of release 1.5's function with core_clk and the line bus at 1.1 GHz (909 ps), laid out anew in release 1.4's outline, with the same pins at the same positions in the same order ([doc/grade_1100.rst](doc/grade_1100.rst), closure in [runs/grade_1100.rst](runs/grade_1100.rst)). The grade changes no RTL and no testbench: its source is release 1.5's patched copy, its constraints are `constraints/func_1100.sdc`, and its layout scripts are the flow with `grade/flow.patch`, applied to a copy in `build/ctx_top_1100`. Releases 1.4 and 1.5 stay as released, and `make` still rebuilds release 1.4's routed DEF (MD5 6baf8446...) and release 1.5's ECO DEF (MD5 e3349c2a...) byte for byte.
The run took it from a clean clone beside the locked limits through `make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`, which rebuilt the three layouts (release 1.4's routed DEF and release 1.5's ECO DEF equal to the releases', the grade's DEF MD5 ce5d8501...) and signed them off one after the other: `signoff/ctx_top_1100.toml` on the grade ended in SIGNOFF PASS with 30 checks and nothing open (setup +49.1 ps, hold +14.4 ps, 85.5 mW, the pins, pin order and outline held to release 1.4's, the record 18 of 18), `signoff/ctx_top.toml` on release 1.4's layout in SIGNOFF PASS with 29 checks (the locked testbench unchanged, the record 18 of 18), and `signoff/ctx_top_eco.toml` on release 1.5's ECO in SIGNOFF PASS with 30 checks and nothing open. The project's own checks passed on the three layouts, and `make signoff` exited 0. In the same clone `make grade-handoff THREADS=8 HANDOFF_RUN=rel19` built and read back the grade's 21 views, each of the six SDC files equal to sign-off at the printed 0.1 ps, and `make handoff` built release 1.5's 21 views again (with rel16's sign-off extraction of the same ECO layout). Dry runs of `.ci/run` with an empty HOME passed on clean clones of 902e82d (604 s) and f4bd504 (815 s), each on a machine busy with a sign-off run. The commits after 61a0ea2 change records and documents only. Release 1.5 (c4d2174, run rel16) and earlier releases are described in [doc/releases.rst](doc/releases.rst).

## Targets

The grade at 1.1 GHz, beside release 1.5's figures at 1.0 GHz:

| Target | Limit | Grade, 1.1 GHz | Run | Release 1.5, 1.0 GHz |
|---|---|---|---|---|
| Sign-off, `signoff/ctx_top_1100.toml`, func and shift, SS/TT/FF | SIGNOFF PASS with --release | SIGNOFF PASS, 30 checks, nothing open; record 18 of 18 | rel19, 61a0ea2 | SIGNOFF PASS, 30 checks (ctx_top_eco) |
| core_clk period | 909 ps | 909 ps; bench and workload at 909.0 ps | rel19 | 1,000 ps |
| Setup and hold, both modes, SS/TT/FF | >= 0 | 42 of 42; setup +49.1 ps (func SS), hold +14.4 ps (FF) | sign-off slack, rel19 | +50.0 ps, +15.4 ps |
| Setup with the crosstalk estimate | >= 0 at SS and TT | +8.5 ps at SS (tod_in), +118.8 ps at TT | `make grade-crosstalk` on sign-off's extraction, rel19 | +13.3 ps, +157.4 ps |
| Hold with the estimate; input-port hold | >= 0; >= 6 ps | +1.7 ps (a payload memory's write data); +8.6 ps | `make grade-crosstalk`, rel19 | +3.5 ps; +10.5 ps |
| Pins, pin order, outline against release 1.4's routed DEF | unchanged | 3 of 3 items unchanged; die 302.40 x 120.96 um | sign-off frozen, rel19 | unchanged |
| core_clk skew at the real arrivals and insertion, SS | < 80 ps, < 350 ps | 67.4 ps and 301.3 ps over 21,108 sinks (FF 39.8 and 178.8 ps) | `clock_tree.tcl`, rel19 | 55.3 ps, 288.9 ps |
| rx_clk skew and insertion, SS | < 80 ps, < 350 ps | at most 11.6 ps and 161.4 ps | `clock_tree.tcl`, rel19 | 9.3 ps, 154.5 ps |
| Port registers off the mean clock arrival | within sign-off's bar (5% of the period, 45.45 ps) | 36.6 ps | sign-off clocks, rel19 | 31.0 ps (bar 50 ps) |
| Crossing delay and Gray pointer bit spread | < 800 ps, < 200 ps | 315.1 ps and 34.7 ps worst, SS | `crossings.tcl` on the grade, rel19 | 320.3 ps, 30.8 ps |
| SLVT share | <= 28 % | 8.07 % (line out 2,484, pass-through 1,485 of 8,299 SLVT cells) | `vt_share.py`, `vt_units.py`, rel19 | 2.02 % |
| Leakage at SS | reported | 1.80 mW | sign-off power, rel19 | 1.35 mW |
| Power at the sustained workload | <= 91 mW (goal) | 85.5 mW | sign-off power and goals, rel19 | 78.9 mW |
| Static IR drop per rail | < 3 % | VDD 1.95 %, VSS 1.29 % | sign-off ir, rel19 | VDD 2.42 % |
| Ingress timestamp error, core_clk at 909.09 ps | +/-2 ns | -0.550 to +0.409 ns, 7 of 7 pass | `make grade-timestamp`, rel19 | -0.561 to +0.502 ns |
| Throughput | 2.0 blocks per core cycle | 2.0, which is 2.2 G blocks/s | sign-off goals (bench), rel19 | 2.0 |
| CRC, FCS and scrambler bits on the routed netlist | every bit proved | 475 of 475 | `make grade-equiv-crc`, rel19 | 475 of 475 |
| Spare cells | 125 clusters, 2,250 cells, tied and idle | 125 and 2,250, all tied and idle, in release 1.4's places within 3.2 um | floorplan and scan check, census, rel19 | 88 of them in use |
| Scan chains | 21 | 21; the shift simulation passes | floorplan and scan check, `scan_shift.py`, rel19 | 21 |
| DRC beyond the stock rules | 0; at least 364 of 403 windows | 0 in 14 draws (seed 0 and 13 more) covering 371 of 403 windows | [runs/drc_1100.rst](runs/drc_1100.rst) | 313 windows |
| Hand-off | 21 views, each SDC within 1 ps of sign-off | 21 views read back, six SDC files equal to sign-off at the printed 0.1 ps (func SS +49.1 and +43.4 ps); release 1.5's hand-off also built, 21 views | `make grade-handoff`, rel19 | 21 views |
| CI | within 20 minutes | `make -j 2 ci` passed in 604 s on a clean clone of 902e82d, on a machine busy with a release run | dry run ci20 | 670 s |
| Releases 1.4 and 1.5 rebuilt by `make` | equal to the releases | routed DEF MD5 6baf8446..., ECO DEF MD5 e3349c2a... | rel19 | |

Release 1.5's own targets, on the ECO of release 1.4's layout:

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off of the ECO, `signoff/ctx_top_eco.toml`, func and shift, SS/TT/FF | SIGNOFF PASS with --release | SIGNOFF PASS, 30 checks, nothing open | rel16, c4d2174 |
| Sign-off of release 1.4's layout, `signoff/ctx_top.toml`, locked testbench unchanged | SIGNOFF PASS with --release | SIGNOFF PASS, 29 checks; bench 20 of 20 | rel16 |
| Release 1.4's routed DEF rebuilt by `make` | equal to the release | MD5 6baf844641a5cafe09aa641cc3e1d12a | rel16 (`make eco-derive` checks it) |
| ECO netlist against the synthesis of the patched RTL, and against the patched RTL | proved | equiv 22,674 of 22,674 registers; rtl 7 of 7 items (143 of 69,763 compare points of the CRC, FCS and scrambler registers on 20,000 random cycles, as in 1.4) | rel16 |
| Cells added, removed, moved, resized by the ECO | 0 (goals allow 1 added and 1 removed) | 1, 1, 0, 0: the spare flip-flop renamed as the RTL's register counts as removed and added; base layers 0 changes | sign-off frozen, rel16 |
| M6 to M9, V5 to V8, base layers, pins, pin order, outline | unchanged | 0 changes in each of the 12 items | sign-off frozen, rel16 |
| Nets routed again | at most what the change list names | 194 (88 new, 106 changed); no other net moved | sign-off frozen and `build/eco/pnr/change_list.txt`, rel16 |
| Setup and hold, both modes, SS/TT/FF, ECO layout | >= 0 | 42 of 42 items; setup +50.0 ps (func, SS), hold +15.4 ps (FF), as in release 1.4 | sign-off slack, rel16 |
| Setup with the crosstalk estimate, ECO layout | >= 0 at SS and TT | +13.3 ps at SS and +157.4 ps at TT (release 1.4's layout +14.7 and +156.9 ps) | `make crosstalk` on the ECO, rel16 |
| Hold with the crosstalk estimate, ECO layout | >= 0; input-port hold >= 6 ps | +3.5 ps at FF (a payload memory's write enable, as in release 1.4); input-port hold +10.5 ps | `make crosstalk` on the ECO, rel16 |
| Paths through the ECO's nets, flow extraction | >= 0, plain and with the estimate | setup +186.1 ps plain, +33.9 ps with the estimate; hold +29.5 and +17.2 ps (release 1.4 through the changed nets: +223.3, +108.5, +20.7, +14.2 ps) | `make eco-paths`, [runs/eco_paths_1_5.rst](runs/eco_paths_1_5.rst) |
| core_clk skew at the real arrivals and insertion, SS, with the new sink | < 80 ps, < 350 ps | 55.3 ps and 288.9 ps over 21,108 core_clk sinks, the new register among them (FF 44.2 ps), as in release 1.4 | `clock_tree.tcl` on the ECO, rel16 |
| Port registers off the mean clock arrival, every corner | <= 50 ps (sign-off) | 31.0 ps at SS, 24.5 ps at TT, 21.7 ps at FF (a pass-through west register), as in release 1.4 | sign-off clocks, rel16 |
| Spares in use, and every other spare unchanged and tied | as the change list | 88 of 2,125 spare gates and flip-flops (NAND2 21, INV 13, NOR2 10, OAI21 10, AOI21 9, AOI22 9, OAI22 8, BUF 4, AO22 3, DFFHQN 1; core grid 47, PTP parse 33, register port 7, PTP edit 1); 2,250 of 2,250 spare cells in their place; the rest tied and idle | `make census` on the ECO, rel16 |
| New register on a scan chain | a scan register | chain 0, 1,316 registers, through a spare AO22; the shift simulation passes on all 21 chains | floorplan and scan check, `scan_shift.py`, rel16 |
| DRC beyond the stock rules, windows holding ECO wiring | 0, every such window | 0 in 8 draws covering all 50 windows with ECO wiring (313 of 403 windows) | rel16 and the draws of [runs/eco_1_5.rst](runs/eco_1_5.rst) |
| Power at the sustained workload | at most 82.0 mW | 78.9 mW | sign-off power, rel16 |
| Leakage at SS | under 2.14 mW | 1.35 mW | sign-off power, rel16 |
| Static IR drop per rail | < 3 % | VDD 2.42 % | sign-off ir, rel16 |
| Standard-cell area | at most 15,744 um2 plus the spares' own area | 15,901.9 um2, of which the spares 273.4 um2 | sign-off placement, rel16 |
| Crossing delay and Gray pointer bit spread | < 800 ps, < 200 ps | 320.3 ps and 30.8 ps worst, SS, as in release 1.4 | `crossings.tcl` on the ECO, rel16 |
| SLVT share | <= 28 % | 2.02 % | `vt_share.py` on the ECO, rel16 |
| Outline (goal at RTL freeze) | die <= 36,600 um2 | 36,578 um2 (302.40 x 120.96 um) | rel16 |
| Standard cells after routing | under the limit of 100,000 planned x 1.5 in synthesis | 101,794 placed, 83,043 logic cells by sign-off's count | rel16 |
| Ingress timestamp error, patched copy | +/-2 ns | -0.561 to +0.502 ns in the seven runs, 7 of 7 pass | `make eco-timestamp`, rel16 |
| Bench of the patched copy, coverage, mutants | bench passes; 26 of 30 and 14 of 20 | 20 of 20; lines 99.36 %, branches 99.01 %; 30 of 30 and 18 of 20 | rel16 |
| New tests on release 1.4's RTL | fail | all 12 runs fail (CONTROL reads 0x1, PTP_EDITS, unedited frames) | [runs/eco_bench_1_5.rst](runs/eco_bench_1_5.rst) |
| Hand-off from the ECO layout | 21 views, each SDC within 1 ps of sign-off | 21 views read back; six SDC files equal to sign-off at the printed 0.1 ps (func SS +50.0 and +46.8 ps, func FF +278.3 and +15.4 ps) | `make handoff`, rel16 |
| Hold-only cells (release 1.4's layout, unchanged) | the goal of 4,582 stays open | 5,844 | `make census`, rel15r |

The die is 302.40 x 120.96 um (aspect 2.5, long side east to west). The cell count is about twice the plan's estimate: the first synthesis counted 80,243 cells at the smallest elastic-buffer depth, so EB_DEPTH stays at 8 (`runs/synthesis_first.rst`).

## Open items

Each item is explained in [doc/open_items.rst](doc/open_items.rst).

- [The grade's record rows](doc/open_items.rst#record-rows-of-the-grade) come from run rel17r on its first layout; no `--record` run of the release layout was made, and the rows of releases 1.4 and 1.5 were not recorded again.
- [Thin margins of the grade](doc/open_items.rst#thin-margins-of-the-grade): setup with the crosstalk estimate +8.5 ps at SS (tod_in), hold with it +1.7 ps.
- [Synchronizers at 1.1 GHz](doc/open_items.rst#synchronizers-at-1-1-ghz) settle in about 91 ps less than at 1.0 GHz; no MTBF is stated.
- [The renamed spare](doc/open_items.rst#renamed-spare-and-the-frozen-figures) counts as one cell removed and one added in the frozen figures, so the ECO's own goals allow 1 of each; its base layers show no change.
- [The ECO's record rows](doc/open_items.rst#record-rows-of-the-eco) come from run eco_record, on the ECO before its register took the RTL's name.
- [A write of sdo_filter between a frame's start and its message byte](doc/open_items.rst#write-of-sdo-filter-between-a-frame-s-start-and-its-message-byte) has no bench case.
- [CONTROL's two bits are taken at different points](doc/open_items.rst#control-s-two-bits-taken-at-different-points) of a frame (edit_enable later than earlier specifications said).
- [Mutants 90 and 106](doc/open_items.rst#surviving-control-mutants-90-and-106) of the control draw survive, 18 of 20 caught against a bar of 14 ([runs/mutants_90_106.rst](runs/mutants_90_106.rst)).
- [Hold cells](doc/open_items.rst#hold-cells): 5,844 hold-only cells against release 1.3's goal of 4,582.
- [Crosstalk](doc/open_items.rst#crosstalk-figures-from-an-estimate) rests on the router's estimate.
- [The CRC, FCS and scrambler compare points](doc/open_items.rst#crc-fcs-and-scrambler-compare-points) that sign-off leaves on simulation are proved by `make equiv-crc` instead, on release 1.5's ECO and the grade too.
- [The flow's timer](doc/open_items.rst#flow-timing-against-sign-off) reads setup up to 20 ps worse than sign-off on the worst paths ([runs/timer_correlation.rst](runs/timer_correlation.rst)).
- [Power and IR drop](doc/open_items.rst#power-and-ir-drop-estimates) are estimates (78.9 mW, VDD 2.42 %).
- [DRC](doc/open_items.rst#drc-coverage) ran on 371 of 403 windows of the grade, and on 313 of the ECO layout, every window with ECO wiring among them.
- [Spare cells](doc/open_items.rst#spare-cells): the ECO used 88, 33 of the 153 over the PTP parser.
- [The hand-off's TT and shift SDC files](doc/open_items.rst#hand-off-sdc-comparison) were compared with sign-off by worst slack only, not endpoint by endpoint.

## Building

You need the installed ASAP7 flow scripts (`$FLOW_HOME`), the sign-off
command `signoff`, and the synthesis, place-and-route, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions; the sign-off command is part of the project's tool set, and only its SIGNOFF PASS is a sign-off. The test command is `make ci`, which is what CI runs:

| Command | What it does |
|---|---|
| `make ci` | locked limits, design description, bench, mutants and coverage, the upstream proofs of `make mutant-proof`, synthesis, equivalence of the netlist with the RTL, floorplan and placement, the floorplan and scan check, early sign-off on the placed layout, each for release 1.4 and for the grade (CI runs it two jobs at a time) |
| `make place` | synthesis, floorplan, scan swap, placement and scan stitching |
| `make finish` | clock trees, routing with the setup repair against the crosstalk estimate, the ECO (`make eco`: setup, hold and input-port hold against the estimate), filler and the GDS |
| `make signoff` | the whole rebuild of the three layouts, the sign-off command on `signoff/ctx_top_1100.toml` (the grade), then on `signoff/ctx_top.toml` (release 1.4's layout) and on `signoff/ctx_top_eco.toml` (release 1.5's ECO), and the project's own checks on each layout (`THREADS=8 SIGNOFF_JOBS=6`, with `SIGNOFF_FLAGS=--release` as in rel19) |
| `make grade` | release 1.6: the 1.1 GHz grade from release 1.5's patched copy, its synthesis at 909 ps, and its floorplan, placement, clock trees, routing and routed ECO with the flow patched by `grade/flow.patch`, into `build/ctx_top_1100`, each stage saving a database |
| `make grade-signoff`, `make grade-own-checks` | the grade's sign-off alone, and its own checks (crossings, clock trees, SLVT share, scan shift, reset X check, census, floorplan and scan check on the routed layout, timestamp runs at 909.09 ps, crosstalk) |
| `make grade-handoff` | the grade's 21 hand-off views into `build/ctx_top_1100/handoff`; `make grade-port-timing` copies its tables into `doc/port_timing_1100.rst` |
| `make grade-timestamp`, `make grade-equiv-crc`, `make grade-classes`, `make grade-image` | the timestamp runs with core_clk at 909.09 ps, the CRC proof on the grade's routed netlist, setup ends by class on the placed and routed grade, and the layout picture |
| `make eco-layout` | release 1.5: the patched copy (`make eco-source`), the netlist of release 1.4's routed database, the gate-level change (`eco/derive.py`), the spares wired in and routed on M2 to M5 (`eco/connect.tcl`), and the final views (`eco/finish.tcl`), into `build/eco/pnr`, each stage saving a database |
| `make eco-own-checks` | the project's own checks on the ECO layout, the ECO path table (`make eco-paths`) and the timestamp runs on the patched copy included |
| `make crosstalk` | setup and hold with the router's crosstalk estimate at SS, TT and FF, failing on setup at SS or TT or hold below zero and on input-port hold below 6 ps; `make crosstalk-bad-release` rebuilds release 1.1 and must see it fail |
| `make census` | the cells that the layout adds, by kind, the hold cells by what they pad, and the spare cells by cell and region, from the routed DEF (`DEF=` another), failing on a spare that moved or changed since the placed layout |
| `make release-1-3` | release 1.3's layout again from its commit, the clock tree check's bad input in the own checks |
| `make mutant-proof` | the k-induction proofs of the upstream facts that the deskew mutant proofs assume |
| `make timestamp` | the timestamp-error runs at 0, 180 and 280 ns of skew, and their report |
| `make equiv-crc` | the register-by-register proof of the CRC, FCS and scrambler next-state logic |
| `make handoff` | the hand-off views of the routed block, each read back once (see below); `make port-timing` then copies its arrival and port tables into `doc/port_timing.rst` |
| `make image`, `make eco-image` | the layout picture of release 1.4, or of release 1.5 with the spares in use marked, into `runs/layout.png` |

`build/` is a scratch folder and is never committed. A stage is redone only
when the content of its inputs changes, and the command line with `THREADS`
counts as an input: the layout repeats exactly at a fixed thread count, and
the released one was built with `THREADS=8`.

## Hand-off

`make grade-handoff` builds the views of the 1.1 GHz grade into `build/ctx_top_1100/handoff/`, and `make handoff` those of release 1.5's ECO layout into `build/eco/handoff/`. Each target reads every view back once (the LEF and each timing model in a fresh session of the router with the kit's technology, each SDC against the netlist with the SPEF and Liberty of its corner), fails when a view is missing, empty or unread or when an SDC's worst setup or hold differs from sign-off's by more than 1 ps, and lists the views with their sizes. Run them after `make signoff`, so that they carry sign-off's SPEF:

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
| `eco/` | release 1.5: the RTL and testbench patches and the scripts of the spare-cell ECO |
| `grade/` | release 1.6: the grade's make include, the patch of the flow, its design description and the class reads |
| `tools/` | the tool-specific synthesis script, hooks and command lines |
| `signoff/` | the sign-off configuration, locked limits, open items and the project's own checks |
| `doc/` | specification, interface, integration notes, design review, releases and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the inputs that the project's own checks must fail on, and the formal mutant proofs |
