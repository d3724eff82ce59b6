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

![Routed layout](runs/layout.png)

The picture is the routed layout of commit 7bc2ead, drawn by `flow/image.tcl` (the upper layers, the supply grid and the fill are hidden). The two staging payload memories stand in the southeast, the tag memory west of them, and the four deskew register files along the south edge in lane order.

## Status

The slice is **signed off** at commit 7bc2ead: the run full4 took it from a clean clone through `make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` (8 minutes of flow, 57 minutes of sign-off) and ended in SIGNOFF PASS, both modes (func, shift) at SS, TT and FF. The clone had no locked copy beside it, so lock read N/A there; in this checkout the lock check passes 2 of 2 items on the same commit. `runs/signoff_full4.rst` gives the run and its excerpts, and `runs/signoff.csv` holds its recorded figures. A release run on the same layout in this checkout (release1, `signoff run signoff/ctx_top.toml --release -j 6`, commit 3fd1ca0) also ended in SIGNOFF PASS, with 29 checks passed, lock and the record comparison with `runs/signoff.csv` among them. A dry run of `.ci/run` on a clean clone of 3fd1ca0 with an empty HOME passed in 10 minutes 16 seconds.

RTL freeze is declared at commit 32e8e2d (the parse unit's terminate-block fix). A later RTL change needs a reason from a report, a review or a failing test.

What stays open or weak:
- Two mutants of the control draw survive (18 of 20 caught, bar 14): 90 (`~broken` stuck at 1 in the deskew control's launch decision) and 106 (`reading` stuck at 1 at the deskew output's issue). A copy of the bench that printed every line transfer saw output identical to the unmutated design in every run that loses alignment. Working through the logic, a row launched in the cycle of an alignment loss meets the idle state, which wins in the write, fetch and time units, and an extra pair issued then lands in the error pair's slot, which the error blocks win. No test was found for them.
- Power and IR drop are estimates, because the memories' power is only what Liberty and the specification's macro figures give, and paths through the memories rest on typical-only timing views.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, func and shift, SS/TT/FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | full4, 7bc2ead |
| Setup and hold, all modes and corners | >= 0 | 42 of 42 items; setup +134.7 ps, hold +8.7 ps | full4, 7bc2ead |
| core_clk setup, SS, func (flow, extracted) | >= 0 ps | +33.2 ps | flow reports, 7bc2ead |
| Hold, FF (flow, extracted) | >= 0 ps | +3.7 ps | flow reports, 7bc2ead |
| core_clk skew, SS, memories included | < 80 ps | 31.3 ps | `clock_tree.tcl`, full4 |
| core_clk insertion, SS | < 350 ps | 266.0 ps | `clock_tree.tcl`, full4 |
| Each rx_clk skew and insertion, SS | < 80 ps, < 350 ps | at most 14.2 ps and 138.7 ps | `clock_tree.tcl`, full4 |
| SLVT share | <= 28 % | 5.33 % | `vt_share.py`, full4 |
| Crossing delay, launch to capture | < 800 ps | 320.4 ps worst, SS | `crossings.tcl`, full4 |
| Gray pointer bit spread | < 200 ps | 19.4 ps worst, SS | `crossings.tcl`, full4 |
| Static IR drop per rail | < 3 % | VDD 2.45 %, VSS 1.35 % | sign-off ir, full4 |
| Ingress timestamp error, 180 ns skew, +/-100 ppm | +/-2 ns | -0.50 to +0.495 ns | bench, full4 |
| Line drain rate after a mapper gap | >= 2.0 blocks/cycle | 2.0 | bench, full4 |
| Mutant draw | 26 of 30, 14 of 20 in control | 30 of 30 (one proved equivalent), 18 of 20 | full4 |
| Utilization at the start of placement | 54 % | 53.4 % (core 298.08 x 116.64 um, rounded to the row grid) | floorplan, 7bc2ead |
| Standard cells after routing | about 50,000 planned | 100,883 (83,281 from synthesis) | `vt_share.py`, full4 |
| Power | estimate | 83.2 mW | sign-off power, full4 |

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
| `make signoff` | the whole rebuild, the sign-off command, and the project's own checks (`SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record` as in full4) |

`build/` is a scratch folder and is never committed. A stage is redone only
when the content of its inputs changes.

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
