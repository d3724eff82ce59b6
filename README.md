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

The picture is the placed design of commit 2444616 (the layout of runs full5 and rel11), drawn by `flow/image.tcl` (`make image`) with the wiring, the fill and the supply grid hidden, north up. Cells are coloured by unit, as the legend under the die shows. Synthesis keeps unit names on flops only, so every numbered logic cell takes the unit of the nearest named cell. Clock-tree, repair, scan and reset cells are grey. The four deskew register files stand along the south edge in lane order, and the tag memory and the two payload memories are in the southeast. The pass-through flops fill the strips at the west and east edges.

## Status

The slice is **signed off** at commit 2444616. The run full5 took it from a clean clone beside the locked limits through `make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` and ended in SIGNOFF PASS with 28 checks passed, in both modes (func, shift) at SS, TT and FF, with the lock check and the outline goal (die area 36,578 um2, at most 36,600) among them. `runs/signoff_full5.rst` gives the run and its excerpts, and `runs/signoff.csv` holds its recorded figures, with the bench figures renewed after the skew runs moved to exactly 180 ns. The commits after 2444616 change the bench, the records, the hand-off scripts and the documents, and no input of the layout. A dry run of `.ci/run` on a clean clone of af390c5 with an empty HOME passed in 12 minutes.

**Release 1.0 is commit 884e1dc.** The run rel11 took it from a clean clone beside the locked limits through `make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release` and `make handoff`. The sign-off command ended in SIGNOFF PASS with 29 checks and nothing open, the lock, both goals and the record comparison with `runs/signoff.csv` (18 of 18 figures within 2%) among them. The project's own checks passed, and `make handoff` built and read back all 16 hand-off views (`runs/signoff_rel11.rst`). Its routed DEF equals full5's byte for byte, so the figures below hold for 1.0.

Release 1.0 contains the frozen RTL (32e8e2d), the bench with the timestamp-error runs at exactly 180 ns, the layout of 2444616, the sign-off configuration with the locked limits, the own checks, and the hand-off views that `make handoff` builds. It does not contain the fixes listed as open below: the two surviving mutants, the hold cells at the pass-through and deskew holding registers, and silicon-grade memory views (power, IR drop and memory paths are estimates).

RTL freeze is declared at commit 32e8e2d (the parse unit's terminate-block fix). A later RTL change needs a reason from a report, a review or a failing test.

What stays open or weak:
- Two mutants of the control draw survive (18 of 20 caught, bar 14): 90 (`~broken` stuck at 1 in the deskew control's launch decision) and 106 (`reading` stuck at 1 at the deskew output's issue). Neither is proved equivalent. A formal miter of the deskew unit (`tests/formal/`) caught the bench-killed mutant 17 in 30 s but found no difference for 90 and 106 within 21 bounded cycles, which is too shallow to mean anything. Working through the RTL, mutant 106 does change the deskew unit's output after an alignment loss that comes before the first pair, and no test for either has been written yet (`runs/mutants_90_106.rst`).
- The 145 compare points that sign-off's rtl check leaves on simulation (the CRC, FCS and scrambler registers of `u_fcs_regen`, `u_scrambler` and `u_fcs_check`) are proved register by register on the synthesized netlist and on full5's routed netlist by `make equiv-crc`, 475 of 475 next-state bits (`runs/equiv_crc.rst`). That proof takes the registers feeding those cones as paired by name, which the whole-design equivalence step covers.
- The flow reads setup up to 20 ps worse than sign-off on the worst paths, from its own extraction and timer (`runs/timer_correlation.rst`). This costs repair cells, not margin.
- The pass-through west registers take 1,141 hold cells and the deskew holding registers 1,148, because their clocks arrive after the mean arrival that the port budgets count from (`runs/added_cells.rst`). An earlier clock branch for them was not built.
- Power and IR drop are estimates, because the memories' power is only what Liberty and the specification's macro figures give, and paths through the memories rest on typical-only timing views.
- Read back against the netlist in rel11, the stand-alone hand-off SDC gives +38.6 ps setup and +11.1 ps hold in func and +1.5 ps hold in shift, where sign-off gives +50.8 and +8.9 ps. The stand-alone files take the harder of the SS and FF mean arrivals for each side, and the shift figure was not traced (`runs/signoff_rel11.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, func and shift, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed; with --release, 29 checks and nothing open | full5, 2444616; rel11, 884e1dc (release 1.0) |
| Setup and hold, all modes and corners | >= 0 | 42 of 42 items; setup +50.8 ps (func, SS), hold +8.9 ps (FF) | full5, 2444616 |
| core_clk setup, SS, func (flow, extracted) | >= 0 ps | +36.9 ps | flow reports, 2444616 |
| Hold, FF (flow, extracted) | >= 0 ps | +9.7 ps | flow reports, 2444616 |
| Outline (goal at RTL freeze) | die <= 36,600 um2 | 36,578 um2 (302.40 x 120.96 um) | full5, 2444616 |
| core_clk skew, SS, memories included | < 80 ps | 40.8 ps | `clock_tree.tcl`, full5 |
| core_clk insertion, SS | < 350 ps | 275.0 ps | `clock_tree.tcl`, full5 |
| Each rx_clk skew and insertion, SS | < 80 ps, < 350 ps | at most 27.6 ps (rx_clk0) and 156.5 ps (rx_clk3) | `clock_tree.tcl`, full5 |
| SLVT share | <= 28 % | 3.11 % | `vt_share.py`, full5 |
| Crossing delay, launch to capture | < 800 ps | 304.1 ps worst, SS | `crossings.tcl`, full5 |
| Gray pointer bit spread | < 200 ps | 28.3 ps worst, SS | `crossings.tcl`, full5 |
| Static IR drop per rail | < 3 % | VDD 1.99 %, VSS 1.10 % | sign-off ir, full5 |
| Ingress timestamp error, 180 ns skew, +/-100 ppm | +/-2 ns | -0.561 to +0.502 ns in the seven runs of `make timestamp`; budget with the routed spread -1.572 to +0.572 ns | `runs/timestamp_error.rst` |
| Line drain rate after a mapper gap | >= 2.0 blocks/cycle | 2.0 | bench, full5 |
| Mutant draw | 26 of 30, 14 of 20 in control | 30 of 30 (one proved equivalent), 18 of 20 | full5 |
| Utilization at the start of placement | 54 % | 53.4 % (core 298.08 x 116.64 um, rounded to the row grid) | floorplan, 2444616 |
| Standard cells after routing | about 50,000 planned | 97,757 (83,281 from synthesis) | full5 |
| Power | estimate | 82.8 mW | sign-off power, full5 |
| DRC beyond the stock rules | 0 | 0 in full5's 81 windows and in four more seeds (`runs/drc_seeds.rst`) | full5, drc seeds 1 to 4 |

The die is 302.40 x 120.96 um (aspect 2.5, long side east to west). The cell count is about twice the plan's estimate: the first synthesis counted 80,243 cells at the smallest elastic-buffer depth, so EB_DEPTH stays at 8 (`runs/synthesis_first.rst`).

## Building

You need the installed ASAP7 flow scripts (`$FLOW_HOME`), the sign-off
command `signoff`, and the synthesis, place-and-route, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions; the sign-off command is part of the project's tool set, and only its SIGNOFF PASS is a sign-off. The test command is `make ci`, which is what CI runs:

| Command | What it does |
|---|---|
| `make ci` | locked limits, design description, bench, mutants and coverage, synthesis, equivalence of the netlist with the RTL, floorplan and placement, the floorplan and scan check, early sign-off on the placed layout |
| `make place` | synthesis, floorplan, scan swap, placement and scan stitching |
| `make finish` | clock trees, routing, filler and the GDS |
| `make signoff` | the whole rebuild, the sign-off command, and the project's own checks (`SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` as in full5) |
| `make timestamp` | the timestamp-error runs at 0, 180 and 280 ns of skew, and their report |
| `make equiv-crc` | the register-by-register proof of the CRC, FCS and scrambler next-state logic |
| `make handoff` | the hand-off views of the routed block, each read back once (see below) |
| `make image` | the layout picture `runs/layout.png` |

`build/` is a scratch folder and is never committed. A stage is redone only
when the content of its inputs changes.

## Hand-off

`make handoff` builds the views that the top-level owner receives into `build/ctx_top/handoff/`, reads each back once (the LEF and each timing model in a fresh session of the router with the kit's technology, each SDC against the netlist with SPEF), fails when a view is missing, empty or unread, and lists the views with their sizes:

| View | File |
|---|---|
| Routed database and merged GDS | `ctx_top.odb`, `ctx_top.gds` |
| LEF abstract (pins, M8 and M9 supply pins, M1 to M7 obstructions) | `ctx_top.lef` |
| Timing models at SS and FF, func | `ctx_top_SS.lib`, `ctx_top_FF.lib` |
| Netlists without and with fill and taps | `ctx_top.v`, `ctx_top_physical.v` |
| Parasitics at SS and FF | `ctx_top_SS.spef`, `ctx_top_FF.spef` |
| Stand-alone SDC for func and shift | `ctx_top_func.sdc`, `ctx_top_shift.sdc` |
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
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree and routing scripts |
| `tools/` | the tool-specific synthesis script, hooks and command lines |
| `signoff/` | the sign-off configuration, locked limits, open items and the project's own checks |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the inputs that the project's own checks must fail on |
