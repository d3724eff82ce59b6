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

![Placed layout](runs/layout.png)

The picture is the routed layout of commit e1afae5, drawn by `flow/image.tcl` (the upper layers, the supply grid and the fill are hidden). The two staging payload memories stand in the southeast, the tag memory west of them, and the four deskew register files along the south edge in lane order.

## Status

The slice is **not signed off**. The whole flow runs from a clean checkout to GDS (`make finish`, about 9 minutes at 8 threads). Two whole sign-off runs were made: full1 on the routed slice of commit e1afae5, and full2 on commit f420f2c, which fixes the faults that full1 found in the written netlist. full2 had not finished when these figures were written, and `runs/signoff_full1.rst` records both.

What is closed, from full2 (commit f420f2c): setup, hold and every other slack in both modes at SS, TT and FF (42 of 42 items), parasitics, electrical (port buffers included), structure, placement, grid, LVS, routing (no violation), power (an estimate, since the memories' power is only what Liberty and the specification's macro figures give), macros, corners and size. Crossings passed 9 of 9 items in a separate run with the crossing schemes of commit db274f9. Routing had no violation in full1.

What is open:
- The bench run `+test=lanefaults` (added at commit 9055fdf) fails at its missed-marker step, and the mutant draw, which needs every run to pass, cannot be judged. Both stand in `tb/pending`. With that run's last two steps taken out, the draw caught 28 of 30 and 16 of 20 in control logic.
- Coverage needs every run to pass, so it is open with the lanefaults run (it passed 3 of 3 at commit 8308f96), and so are the mutants.
- Equivalence of the routed netlist with the synthesized one failed in full2 on 17 registers, u_parse.u_frame_track.stamp_sum_low and stamp_sum_high (the start-timestamp sums behind a clock gate), whose next states differ; the cause is not yet found. The RTL comparison, gate-level simulation, static IR drop and DRC had not reported when these figures were written, so the IR drop target is not measured.
- RTL freeze is declared at commit 32e8e2d (the parse unit's terminate-block fix). A later RTL change needs a reason from a report, a review or a failing test.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, func (flow, extracted) | >= 0 ps | +26.0 ps | flow reports, f420f2c |
| Hold, FF, func (flow, extracted) | >= 0 ps | +5.8 ps | flow reports, f420f2c |
| Setup and hold, func and shift, SS/TT/FF | all met | 42 of 42 items pass | sign-off, e1afae5 |
| core_clk skew, SS, memories included | < 80 ps | 33.8 ps | `clock_tree.tcl` with the flow's SPEF, f420f2c |
| core_clk insertion, SS | < 350 ps | 254.2 ps | `clock_tree.tcl` with the flow's SPEF, f420f2c |
| Each rx_clk skew and insertion, SS | < 80 ps, < 350 ps | at most 8.7 ps and 139.4 ps | `clock_tree.tcl` with the flow's SPEF, f420f2c |
| SLVT share | <= 28 % | 6.21 % | `vt_share.py`, f420f2c |
| Crossing delay, launch to capture | < 800 ps | 312.1 ps worst, SS | `crossings.tcl` with the flow's SPEF, f420f2c |
| Gray pointer bit spread | < 200 ps | 12.2 ps worst, SS | `crossings.tcl` with the flow's SPEF, f420f2c |
| Ingress timestamp error, 180 ns skew, +/-100 ppm | +/-2 ns | -0.50 to +0.495 ns | bench skew runs, 8308f96 |
| Line drain rate after a mapper gap | >= 2.0 blocks/cycle | 2.0 | bench workload run |
| Static IR drop per rail | < 3 % | not measured (ir did not run) | |
| Utilization at the start of placement | 54 % | 54.0 % (core 293.76 x 114.48 um) | floorplan, f420f2c |
| Standard cells after routing | about 50,000 planned | 99,028 (81,888 from synthesis) | flow reports, f420f2c |

Figures that rest on the memories' typical-only views are estimates.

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
| `make signoff` | the whole rebuild, the sign-off command, and the project's own checks |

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
