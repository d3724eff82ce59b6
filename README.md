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

The picture is the placed design of release 1.4 (the layout of runs rel15r and rel15, from the flow of commit 3c625eb on), drawn by `flow/image.tcl` (`make image`) with the wiring, the fill and the supply grid hidden, north up. Cells are coloured by unit, as the legend under the die shows, and the orange squares are the spare-cell clusters. Synthesis keeps unit names on flops only, so every numbered logic cell takes the unit of the nearest named cell. Clock-tree, repair, scan and reset cells are grey. The four deskew register files stand along the south edge in lane order, and the tag memory and the two payload memories are in the southeast. The pass-through flops fill the strips at the west and east edges.

## Status

Release 1.4 is commit 13897f7 (run rel15, [runs/signoff_rel15.rst](runs/signoff_rel15.rst)).
The run took it from a clean clone beside the locked limits through `make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release` to SIGNOFF PASS with 29 checks and nothing open, in both modes (func, shift) at SS, TT and FF, the record comparison with `runs/signoff.csv` (18 of 18) included. The project's own checks passed, the clock tree check with release 1.3's layout as its bad input and the crosstalk check at SS, TT and FF included, and `make handoff` built and read back all 21 views, each stand-alone SDC equal to sign-off's worst setup and hold at the printed 0.1 ps. The run rel15r, on the same layout, recorded the figures below.
Release 1.4 limits core_clk skew at the real arrivals, which it meets at 55.3 ps, and adds spare cells for metal-only fixes ([runs/clock_skew_1_4.rst](runs/clock_skew_1_4.rst)); what changed in each release is in [doc/releases.rst](doc/releases.rst). The commits after 13897f7 change the records, the documents and the floorplan and scan check of `make ci` (40cba2e and 33968f2, which count the spare flip-flops apart), and no input of the layout or of sign-off.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, func and shift, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks with --release and nothing open | rel15, 13897f7 (release 1.4); rel15r, 3c625eb (28 checks, --record) |
| Setup and hold, all modes and corners | >= 0 | 42 of 42 items; setup +50.0 ps (func, SS), hold +15.4 ps (FF) | rel15r |
| Setup with the router's crosstalk estimate, SS and TT, func and shift | >= 0 (own check) | +14.7 ps at SS and +156.9 ps at TT (func), +370.8 ps (shift, SS) | `make crosstalk`, rel15r |
| Hold with the crosstalk estimate, FF, first register behind each input port | >= 6 ps, the top's flat-timing loss (own check) | +10.5 ps (func and shift) | `make crosstalk`, rel15r |
| Hold with the crosstalk estimate, everywhere | >= 0 (own check) | +3.5 ps at FF (a payload memory's write enable), +19.2 ps at TT | `make crosstalk`, rel15r |
| core_clk skew, SS, real arrivals of every register and memory clock pin, gated registers included | < 80 ps | 55.3 ps (FF 44.2 ps) | `clock_tree.tcl`, rel15r |
| core_clk insertion, SS | < 350 ps | 288.9 ps | `clock_tree.tcl`, rel15r |
| Each rx_clk skew and insertion, SS | < 80 ps, < 350 ps | at most 9.3 ps (rx_clk0) and 154.5 ps (rx_clk3) | `clock_tree.tcl`, rel15r |
| Port registers off the mean clock arrival, every corner | <= 50 ps (sign-off) | 30.9 ps at SS, 24.5 ps at TT, 21.7 ps at FF (a pass-through west register) | sign-off clocks, rel15r |
| Spare cells in the base layers, unchanged from placement to the routed DEF | as the specification's Spare cells section | 125 clusters, 2,250 cells, 273.4 um2, 0.0024 mW leakage at SS; 2,250 of 2,250 unchanged | `make census`, rel15r |
| Standard-cell area | at most 15,744 um2 plus the spares' own area | 15,901.9 um2, of which the spares 273.4 um2 (15,628.5 without) | sign-off placement, rel15r |
| Power at the sustained workload | at most 82.0 mW | 78.9 mW | sign-off power, rel15r |
| Leakage at SS | under 2.14 mW | 1.35 mW | sign-off power, rel15r |
| Hold-only cells (delay cells, hold buffers, delay-cell port buffers) | at most 9,165 (release 1.2); the goal of 4,582 stays open | 5,844 (release 1.3: 7,337) | `make census`, rel15r |
| Outline (goal at RTL freeze) | die <= 36,600 um2 | 36,578 um2 (302.40 x 120.96 um) | rel15r |
| SLVT share | <= 28 % | 2.02 % | `vt_share.py`, rel15r |
| Crossing delay, launch to capture | < 800 ps | 320.3 ps worst, SS | `crossings.tcl`, rel15r |
| Gray pointer bit spread | < 200 ps | 30.8 ps worst, SS | `crossings.tcl`, rel15r |
| Static IR drop per rail | < 3 % | VDD 2.42 %, VSS 1.70 % | sign-off ir, rel15r |
| Stand-alone hand-off SDC against sign-off | within 1 ps | six files equal to sign-off at the printed 0.1 ps | `make handoff`, rel15 |
| CRC, FCS and scrambler registers on the routed netlist | proved | 475 of 475 next-state bits | `make equiv-crc`, rel15r's netlist |
| Ingress timestamp error, 180 ns skew, +/-100 ppm | +/-2 ns | -0.561 to +0.502 ns in the seven runs of `make timestamp` on the unchanged RTL; budget with the routed spread -1.572 to +0.572 ns | `runs/timestamp_error.rst` |
| Line drain rate after a mapper gap | >= 2.0 blocks/cycle | 2.0 | bench, rel15r |
| Mutant draw | 26 of 30, 14 of 20 in control | 30 of 30 (one proved equivalent), 18 of 20 | rel15r |
| Utilization at the start of placement | 54 % | 53.4 % (core 298.08 x 116.64 um, rounded to the row grid) | floorplan, 9756862 |
| Standard cells after routing | about 50,000 planned | 101,794 with 2,250 spares (83,281 from synthesis) | rel15r |
| DRC beyond the stock rules | 0 | 0 in fourteen draws over 364 of the 403 windows of the 1.4 layout | rel15r and the draws of `runs/drc_seeds.rst` |

The die is 302.40 x 120.96 um (aspect 2.5, long side east to west). The cell count is about twice the plan's estimate: the first synthesis counted 80,243 cells at the smallest elastic-buffer depth, so EB_DEPTH stays at 8 (`runs/synthesis_first.rst`).

## Open items

Each item is explained in [doc/open_items.rst](doc/open_items.rst).

- [Mutants 90 and 106](doc/open_items.rst#surviving-control-mutants-90-and-106) of the control draw survive, 18 of 20 caught against a bar of 14 ([runs/mutants_90_106.rst](runs/mutants_90_106.rst)).
- [Hold cells](doc/open_items.rst#hold-cells): 5,844 hold-only cells against release 1.3's goal of 4,582, mostly at the pass-through west registers (1,209), on logic gates (1,100) and at the register file inputs (908).
- [Crosstalk](doc/open_items.rst#crosstalk-figures-from-an-estimate) rests on the router's estimate, with +14.7 ps least setup margin at SS and +3.5 ps hold at the payload memory inputs.
- [147 compare points](doc/open_items.rst#crc-fcs-and-scrambler-compare-points) of the CRC, FCS and scrambler registers are left on simulation by sign-off; `make equiv-crc` proved these registers on release 1.4's routed netlist, 475 of 475 bits ([runs/equiv_crc.rst](runs/equiv_crc.rst)).
- [The flow's timer](doc/open_items.rst#flow-timing-against-sign-off) reads setup up to 20 ps worse than sign-off on the worst paths ([runs/timer_correlation.rst](runs/timer_correlation.rst)).
- [Power and IR drop](doc/open_items.rst#power-and-ir-drop-estimates) are estimates (78.9 mW, VDD 2.42 %).
- [DRC](doc/open_items.rst#drc-coverage) ran on 364 of 403 windows of the 1.4 layout, in fourteen draws.
- [Spare cells](doc/open_items.rst#spare-cells) have not served a fix, and their reach was measured by a scratch script.
- [The hand-off's TT and shift SDC files](doc/open_items.rst#hand-off-sdc-comparison) were compared with sign-off by worst slack only, not endpoint by endpoint.

## Building

You need the installed ASAP7 flow scripts (`$FLOW_HOME`), the sign-off
command `signoff`, and the synthesis, place-and-route, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions; the sign-off command is part of the project's tool set, and only its SIGNOFF PASS is a sign-off. The test command is `make ci`, which is what CI runs:

| Command | What it does |
|---|---|
| `make ci` | locked limits, design description, bench, mutants and coverage, the upstream proofs of `make mutant-proof`, synthesis, equivalence of the netlist with the RTL, floorplan and placement, the floorplan and scan check, early sign-off on the placed layout |
| `make place` | synthesis, floorplan, scan swap, placement and scan stitching |
| `make finish` | clock trees, routing with the setup repair against the crosstalk estimate, the ECO (`make eco`: setup, hold and input-port hold against the estimate), filler and the GDS |
| `make signoff` | the whole rebuild, the sign-off command, and the project's own checks, the crosstalk check included (`THREADS=8 SIGNOFF_JOBS=6`, with `SIGNOFF_FLAGS=--record` as in rel14r or `--release` as in rel14) |
| `make crosstalk` | setup and hold with the router's crosstalk estimate at SS, TT and FF, failing on setup at SS or TT or hold below zero and on input-port hold below 6 ps; `make crosstalk-bad-release` rebuilds release 1.1 and must see it fail |
| `make census` | the cells that the layout adds, by kind, the hold cells by what they pad, and the spare cells by cell and region, from the routed DEF (`DEF=` another), failing on a spare that moved or changed since the placed layout |
| `make release-1-3` | release 1.3's layout again from its commit, the clock tree check's bad input in the own checks |
| `make mutant-proof` | the k-induction proofs of the upstream facts that the deskew mutant proofs assume |
| `make timestamp` | the timestamp-error runs at 0, 180 and 280 ns of skew, and their report |
| `make equiv-crc` | the register-by-register proof of the CRC, FCS and scrambler next-state logic |
| `make handoff` | the hand-off views of the routed block, each read back once (see below); `make port-timing` then copies its arrival and port tables into `doc/port_timing.rst` |
| `make image` | the layout picture `runs/layout.png` |

`build/` is a scratch folder and is never committed. A stage is redone only
when the content of its inputs changes, and the command line with `THREADS`
counts as an input: the layout repeats exactly at a fixed thread count, and
the released one was built with `THREADS=8`.

## Hand-off

`make handoff` builds the views that the top-level owner receives into `build/ctx_top/handoff/`, reads each back once (the LEF and each timing model in a fresh session of the router with the kit's technology, each SDC against the netlist with the SPEF and Liberty of its corner), fails when a view is missing, empty or unread or when an SDC's worst setup or hold differs from sign-off's by more than 1 ps, and lists the views with their sizes. Run it after `make signoff`, so that it carries sign-off's SPEF:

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
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree, routing, the routed ECO, crosstalk and hand-off scripts |
| `tools/` | the tool-specific synthesis script, hooks and command lines |
| `signoff/` | the sign-off configuration, locked limits, open items and the project's own checks |
| `doc/` | specification, interface, integration notes, design review, releases and open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the inputs that the project's own checks must fail on, and the formal mutant proofs |
