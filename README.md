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

The picture is the placed design of release 1.1 (the layout of runs full6 and rel12, from commit d5c5713's flow), drawn by `flow/image.tcl` (`make image`) with the wiring, the fill and the supply grid hidden, north up. Cells are coloured by unit, as the legend under the die shows. Synthesis keeps unit names on flops only, so every numbered logic cell takes the unit of the nearest named cell. Clock-tree, repair, scan and reset cells are grey. The four deskew register files stand along the south edge in lane order, and the tag memory and the two payload memories are in the southeast. The pass-through flops fill the strips at the west and east edges.

## Status

**Release 1.1 is commit d5c5713** (run rel12). The run took it from a clean clone beside the locked limits through `make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release`, then `make handoff THREADS=8`. The sign-off command ended in SIGNOFF PASS with 29 checks and nothing open, in both modes (func, shift) at SS, TT and FF, with the lock, both goals and the record comparison with `runs/signoff.csv` among them. The project's own checks passed, the crosstalk check included, and `make handoff` built and read back all 21 views, each stand-alone SDC within 1 ps of sign-off (`runs/signoff_rel12.rst`). Before it, the run full6 (`make signoff` with `--record` on the same layout, commit 9756862) wrote the recorded figures. The commits after d5c5713 change the records, the documents, the formal mutant proofs and the CI target list, and no input of the layout or of sign-off. A dry run of `.ci/run` on a clean clone of 735759c with an empty HOME passed in 11 minutes.

What changed since release 1.0 (884e1dc):

- A hold ECO stage (`make eco`, `flow/eco.tcl`) between routing and fill repairs hold against the router's crosstalk estimate on the routed database and routes the changed nets again. It added 2,742 delay cells, left sign-off's setup at +50.8 ps and raised its hold from +8.9 to +12.2 ps. `make crosstalk` times both modes at SS and FF with the estimate and fails on hold below zero, and `make crosstalk-bad` shows it failing on the database before the ECO (-38.4 ps). Both run in `make own-checks` (`runs/crosstalk_margin.rst`).
- The block's setup margin with crosstalk is stated: -234.5 ps at SS in func on the CRC-to-transcoder paths, so about 1.24 ns with the estimate. It is not repaired in this release (*Crabapple-CTX integration notes*, Margin with crosstalk).
- The hand-off has one stand-alone SDC per mode and corner and carries sign-off's SPEF. Each file reads back sign-off's worst setup and hold within 1 ps, and the build fails otherwise. The old gap was the router's extraction and timer for setup and a hold read at SS with one file's FF arrivals (`runs/handoff_sdc.rst`). The arrival and port-timing tables of the integration notes are generated from the hand-off build (`make port-timing`).
- The resets and reset_sweep bench runs end with eight lane resets swept across a new alignment, with a check on what reaches the line port. The formal miter runs on z3, and `make mutant-proof` (in CI) proves the upstream facts that mutant 90's argument rests on and mutant 106's behaviour at the deskew pair output unit (`runs/mutants_90_106.rst`).

RTL freeze is declared at commit 32e8e2d (the parse unit's terminate-block fix). A later RTL change needs a reason from a report, a review or a failing test.

What stays open or weak:

- Two mutants of the control draw survive (18 of 20 caught, bar 14), each after three recorded attempts (`runs/mutants_90_106.rst`). Mutant 106 (`reading` stuck at 1 at the deskew output's issue) is reached by the new bench runs on both seeds but passes: at the line port it shows what the design shows for a loss one cycle later (first pair) or in the same cycle (later pairs), and the pins fix the cycle of a loss only to about 2 core cycles. Two unbounded proofs at the deskew pair output unit show that the deskew unit's own ports tell it apart, which the bench cannot see; the parse unit is in no proof. Mutant 90 (`~broken` stuck at 1 in the deskew control's launch decision) needs three conditions that reasoning from the RTL and two unbounded upstream proofs rule out together, but three attempts at the unbounded miter proof through the deskew unit did not end. Neither is proved equivalent or killed.
- Setup with the crosstalk estimate misses by 234.5 ps at SS (794 ends, all in the line output), and hold with it is +3.8 ps, which a top that times crosstalk may read up to about 2 ps below zero after its flat-timing loss.
- The 145 compare points that sign-off's rtl check leaves on simulation (the CRC, FCS and scrambler registers of `u_fcs_regen`, `u_scrambler` and `u_fcs_check`) are proved register by register on the synthesized netlist and on the routed netlists of full5 and of release 1.1 by `make equiv-crc`, 475 of 475 next-state bits (`runs/equiv_crc.rst`). That proof takes the registers feeding those cones as paired by name, which the whole-design equivalence step covers.
- The flow reads setup up to 20 ps worse than sign-off on the worst paths, from its own extraction and timer (`runs/timer_correlation.rst`). This costs repair cells, not margin.
- The pass-through west registers take 1,141 hold cells and the deskew holding registers 1,148, because their clocks arrive after the mean arrival that the port budgets count from (`runs/added_cells.rst`). An earlier clock branch for them was not built.
- Power and IR drop are estimates, because the memories' power is only what Liberty and the specification's macro figures give, and paths through the memories rest on typical-only timing views.
- The hand-off's TT and shift SDC files were compared with sign-off through their worst slack only, not endpoint by endpoint.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, func and shift, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 29 checks with --release and nothing open | rel12, d5c5713 (release 1.1); full6, 9756862 (28 checks, --record) |
| Setup and hold, all modes and corners | >= 0 | 42 of 42 items; setup +50.8 ps (func, SS), hold +12.2 ps (FF) | full6 |
| Hold with the router's crosstalk estimate, FF | >= 0 (own check) | +3.8 ps | `make crosstalk`, full6 |
| Setup with the crosstalk estimate, func SS | reported | -234.5 ps (794 ends) | `make crosstalk`, full6 |
| core_clk setup, SS, func (flow, extracted) | >= 0 ps | +37.0 ps | flow reports, 9756862 |
| Hold, FF (flow, extracted) | >= 0 ps | +12.3 ps | flow reports, 9756862 |
| Outline (goal at RTL freeze) | die <= 36,600 um2 | 36,578 um2 (302.40 x 120.96 um) | full6 |
| core_clk skew, SS, memories included | < 80 ps | 40.8 ps | `clock_tree.tcl`, full6 |
| core_clk insertion, SS | < 350 ps | 275.0 ps | `clock_tree.tcl`, full6 |
| Each rx_clk skew and insertion, SS | < 80 ps, < 350 ps | at most 27.6 ps (rx_clk0) and 156.5 ps (rx_clk3) | `clock_tree.tcl`, full6 |
| SLVT share | <= 28 % | 3.03 % | `vt_share.py`, full6 |
| Crossing delay, launch to capture | < 800 ps | 304.2 ps worst, SS | `crossings.tcl`, full6 |
| Gray pointer bit spread | < 200 ps | 28.3 ps worst, SS | `crossings.tcl`, full6 |
| Static IR drop per rail | < 3 % | VDD 1.99 %, VSS 1.10 % | sign-off ir, full6 |
| Stand-alone hand-off SDC against sign-off | within 1 ps | six files equal to sign-off at the printed 0.1 ps | `make handoff`, rel12 and full6 |
| Ingress timestamp error, 180 ns skew, +/-100 ppm | +/-2 ns | -0.561 to +0.502 ns in the seven runs of `make timestamp`; budget with the routed spread -1.572 to +0.572 ns | `runs/timestamp_error.rst` |
| Line drain rate after a mapper gap | >= 2.0 blocks/cycle | 2.0 | bench, full6 |
| Mutant draw | 26 of 30, 14 of 20 in control | 30 of 30 (one proved equivalent), 18 of 20 | full6 |
| Utilization at the start of placement | 54 % | 53.4 % (core 298.08 x 116.64 um, rounded to the row grid) | floorplan, 9756862 |
| Standard cells after routing | about 50,000 planned | 100,499 (83,281 from synthesis) | full6 |
| Power | estimate | 82.9 mW | sign-off power, full6 |
| DRC beyond the stock rules | 0 | 0 in rel12's draw and two more seeds on the 1.1 layout (178 of 403 windows), and in five draws on release 1.0 (`runs/drc_seeds.rst`) | rel12, drc12 seeds 1 and 2 |

The die is 302.40 x 120.96 um (aspect 2.5, long side east to west). The cell count is about twice the plan's estimate: the first synthesis counted 80,243 cells at the smallest elastic-buffer depth, so EB_DEPTH stays at 8 (`runs/synthesis_first.rst`).

## Building

You need the installed ASAP7 flow scripts (`$FLOW_HOME`), the sign-off
command `signoff`, and the synthesis, place-and-route, simulation and
equivalence tools that [tools/README.rst](tools/README.rst) lists with their
versions; the sign-off command is part of the project's tool set, and only its SIGNOFF PASS is a sign-off. The test command is `make ci`, which is what CI runs:

| Command | What it does |
|---|---|
| `make ci` | locked limits, design description, bench, mutants and coverage, the upstream proofs of `make mutant-proof`, synthesis, equivalence of the netlist with the RTL, floorplan and placement, the floorplan and scan check, early sign-off on the placed layout |
| `make place` | synthesis, floorplan, scan swap, placement and scan stitching |
| `make finish` | clock trees, routing, the hold ECO (`make eco`), filler and the GDS |
| `make signoff` | the whole rebuild, the sign-off command, and the project's own checks, the crosstalk check included (`THREADS=8 SIGNOFF_JOBS=6`, with `SIGNOFF_FLAGS=--record` as in full6 or `--release` as in rel12) |
| `make crosstalk` | setup and hold with the router's crosstalk estimate at SS and FF, failing on hold below zero |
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
| `flow/` | floorplan, pins, macros, power grid, scan, placement, clock tree, routing, hold ECO, crosstalk and hand-off scripts |
| `tools/` | the tool-specific synthesis script, hooks and command lines |
| `signoff/` | the sign-off configuration, locked limits, open items and the project's own checks |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | the inputs that the project's own checks must fail on, and the formal mutant proofs |
