=====================
The 1.1 GHz grade
=====================

The grade is the 1.0 GHz layout's function with core_clk and the line bus
at 1.1 GHz, laid out on its own. It takes the 1.0 GHz layout's place in the
chip: the same outline, pins, pin positions and layers, and pin order.
``make signoff`` signs off both layouts side by side.

What the grade keeps
====================

* Source: the 1.0 GHz layout's patched copy in ``build/src`` (``rtl/`` and
  ``tb/`` with the patches of ``eco/`` and ``fixes/``). The grade changes no
  RTL and no testbench, so its sign-off bench runs every case of the 1.0 GHz
  layout's, the four cases of ``fixes/tb.patch`` among them.
* Outline 302.40 x 120.96 um, with the core of 298.08 x 116.64 um set
  directly instead of sized from the netlist's area.
* Pins, their positions, layers and order, the seven macros and their
  places, signals on M1 to M7 and supplies on M8 and M9, the 21 scan chains
  and the spare-cell plan (125 clusters, 2,250 cells, tied and idle). The
  layout scripts place all of these from the die size and the settings, so
  the same die gives the same places.

What the grade changes
======================

* ``constraints/func_1100.sdc``: core_clk at 909 ps. The port delays stay at
  the same nanoseconds, since the neighbors' delays do not shrink with the
  clock. The core scan ports' budgets are 30% of the period (272.7 ps). The
  crossings keep their 800 ps. The shift constraints are the 1.0 GHz
  layout's.
* Its own synthesis at 909 ps, floorplan, placement, clock trees, routing
  and ECO in ``build/ctx_top_1100``, each stage saving a database. The
  layout scripts are the flow with ``grade/flow.patch``, applied to a copy in
  the build folder. The patch changes only the routed ECO: it reads the
  constraints again after each extraction, so that the port budgets count
  from the same register as in sign-off, and it pads the hold of the first
  register behind each input port to 10 ps with a BUFx2 in L rather than a
  delay cell.
* Its own design description, the patched copy's with core_clk at 0.909 ns
  as period and target and the bench at a time precision of 100 fs, so that
  sign-off's bench and workload run core_clk at 909.0 ps.
* Its own sign-off configuration, ``signoff/ctx_top_1100.toml``, with the
  grade's limits, power at most 91 mW (78.9 mW at 1.0 GHz scaled to 1.1 GHz
  plus 5% for upsized and swapped cells) and the pins, pin order and outline
  held to the 1.0 GHz layout's.

Budgets at 909 ps
=================

The budgets count from the mean clock arrival at the registers, with 30 ps
of setup uncertainty, as in the specification's port budgets. Sign-off holds
each port register within 5% of the period of that mean, 45.45 ps at 909 ps,
so the early west registers lose up to 45 ps of the pt_in budget. The inputs
have a minimum input delay of 0 ps, so the hold cells that pad them at FF
take part of each input's budget at SS, and the router's crosstalk estimate
takes more. Both are read by class on the grade's routed layout
(``runs/grade_1100.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - Budget
     - Make-up
   * - pt_in to the west pass-through register
     - 364 ps
     - T - 45 ps - 500 ps input delay, for wire, hold padding and setup
   * - tod_in to its first register
     - 329 ps
     - T - 30 ps - 550 ps, for wire, hold padding and setup
   * - line_ready to the 258 line port registers
     - 379 ps
     - T - 30 ps - 500 ps, for the buffer tree, the enable logic and hold
       padding
   * - pt_out from the east pass-through register
     - 379 ps
     - T - 30 ps - 500 ps, for clock to output and wire
   * - line_data and line_valid
     - 429 ps
     - T - 30 ps - 450 ps
   * - West to east pass-through registers
     - 879 ps less skew
     - one core cycle across about 290 um, of which coupling on the bus
       took about 268 ps of setup at SS in release 1.4's layout

Pass-through
============

pt_in reaches pt_out through exactly two flop stages on core_clk. As in the
1.0 GHz layout, the first sits in a 10.8 um strip at the west edge and the
second in one at the east edge, so the whole 302 um crossing lies in the
middle segment, which has the largest budget. The west registers are clocked
early, which gives the input segment hold without padding and the middle
segment the lead as extra time. The stages stay two, with no reset, no
enable and no logic between them.

Synchronizers
=============

Every crossing keeps its two-stage synchronizer. At 909 ps the first stage's
output has one core cycle, less the clock to output, the wire to the second
stage and its setup, to settle, which is 91 ps less than at 1.0 GHz. The
kit states no resolution time constant for
its flip-flops, so no MTBF is claimed. The crossings stay bounded at 800 ps
from launch to capture, and each Gray pointer's bits within 200 ps of each
other.

Timestamp
=========

RESIDENCE (236,128 units, 3.603 ns) is two rx cycles, plus 2.5 core cycles
of synchronizer and read, less the two core cycles of tod_in registers. Half
a core cycle of it therefore depends on the clock. At 909.09 ps the mean
residence is 45.5 ps shorter than RESIDENCE, and every timestamp is 45.5 ps
early. The grade keeps RESIDENCE, because it is a constant of the RTL, which
the grade does not change. The bias costs no margin, since the synchronizer
phase narrows to +/-0.455 ns at the same time and the two together still
reach -0.500 ns. The budget for the grade is given in the specification
(Ingress timestamp, Error budget) and comes to -1.555 to +0.465 ns against
+/-2 ns. Each run's mean error is judged against the -0.045 ns bias.

``make grade-timestamp`` runs the seven timestamp-error cases on the patched
copy with core_clk at 909.09 ps, at a time precision of 1 fs. At 1 ps the
simulator rounds each half period and runs core_clk at 910 ps. The routed
lane spread is measured again on the grade's routed layout.

Power and IR drop
=================

Dynamic power scales with the clock, so the 78.9 mW that the goal was set
from becomes about 86.8 mW at the same cells. Cells that repair upsizes or
swaps to a lower threshold voltage add dynamic power and leakage. An SLVT
cell leaks about 43 times an RVT cell at SS, but the cells leak only about
0.28 mW of 1.35 mW and the memories 0.90 mW, so 28% SLVT would add about
1.2 mW. The goal is 91 mW. Static IR drop scales with the current, to about
2.7% against 3%. SLVT is used where a path needs it, limited to 28% of
cells.

Spares and scan
===============

The spare clusters are placed by the same script after the grade's own
timing-driven placement. The 20 um grid over the core depends only on the
core and its keep-outs, which the grade shares with the 1.0 GHz layout. The
denser grids cover five unit areas (PTP parse, PTP edit, register port,
registers and deskew control), which the flow's settings fix, so that the
grade places the same 125 clusters of 2,250 cells under the same names as
the 1.0 GHz layout, all tied and idle. The scan chains are
stitched by location on the grade's placement, 21 chains as before. The
floorplan and scan check runs on the grade's placed and routed layouts and
counts the clusters and cells against the plan.

Closure
=======

The grade's attempts, each with its cause and figures, are recorded in
``runs/grade_1100.rst``.
