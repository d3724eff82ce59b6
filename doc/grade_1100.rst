=====================
The 1.1 GHz grade
=====================

Release 1.6 is a second grade of release 1.5's function with core_clk and the
line bus at 1.1 GHz. It takes release 1.4's place in the chip: the same
outline, pins, pin positions and layers, and pin order. Releases 1.4 and 1.5
stay as released, and ``make signoff`` signs off all three layouts.

What the grade keeps
====================

* Source: release 1.5's patched copy (``rtl/`` with ``eco/rtl.patch``, ``tb/``
  with ``eco/tb.patch``). The grade changes no RTL and no testbench.
* Outline 302.40 x 120.96 um, with release 1.4's core of 298.08 x 116.64 um
  set directly instead of sized from the netlist's area.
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
  crossings keep their 800 ps. The shift constraints are release 1.4's.
* Its own synthesis at 909 ps, floorplan, placement, clock trees, routing
  and ECO in ``build/ctx_top_1100``, each stage saving a database. The
  layout scripts are the flow with ``grade/flow.patch``, applied to a copy in
  the build folder, so that the flow itself stays as released.
* Its own sign-off configuration, ``signoff/ctx_top_1100.toml``, with the
  grade's limits, power at most 91 mW (release 1.5's 78.9 mW scaled to
  1.1 GHz plus 5% for upsized and swapped cells) and the pins held to release
  1.4's.

Budgets at 909 ps
=================

The budgets count from the mean clock arrival at the registers, with 30 ps
of setup uncertainty, as in the specification's port budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Path
     - Budget
     - Make-up
   * - pt_in to the west pass-through register
     - 359 ps
     - T - 50 ps - 500 ps input delay, for wire and setup
   * - tod_in to its first register
     - 329 ps
     - T - 30 ps - 550 ps
   * - line_ready to the 258 line port registers
     - 379 ps
     - T - 30 ps - 500 ps, for the buffer tree and the enable logic
   * - pt_out from the east pass-through register
     - 379 ps
     - T - 30 ps - 500 ps, for clock to output and wire
   * - line_data and line_valid
     - 429 ps
     - T - 30 ps - 450 ps
   * - West to east pass-through registers
     - 879 ps less skew
     - one core cycle across about 290 um

Pass-through
============

pt_in reaches pt_out through exactly two flop stages on core_clk. In release
1.4 the first sits in a 10.8 um strip at the west edge and the second in one
at the east edge, so the whole 302 um crossing lies in the middle segment,
which has the largest budget. The west registers are clocked early, which
gives the input segment hold without padding and the middle segment the lead
as extra time. At 909 ps the middle segment and the clocking of its ends are
read on the first placement, and the strips may move inward where the port
segments have room. The stages stay two, with no reset, no enable and no
logic between them.

Synchronizers
=============

Every crossing keeps its two-stage synchronizer. At 909 ps the first stage's
output has one core cycle less the clock to output, the wire to the second
stage and its setup to settle. The synchronizer pairs sit side by side, so
that time is about 800 ps at SS against about 890 ps at 1.0 GHz. The
crossings themselves stay bounded at 800 ps from launch to capture, and
each Gray pointer's bits within 200 ps of each other.

Timestamp
=========

RESIDENCE (3.603 ns) is two rx cycles, plus 2.5 core cycles of synchronizer
and read, less two core cycles of tod_in registers, so half a core cycle of
it depends on the clock. At 909 ps that half cycle is 454.5 ps, not 500 ps,
and the mean residence is 45.5 ps shorter. The grade keeps RESIDENCE at its
1.0 GHz value, because the grade changes no RTL and 45.5 ps fits the margin;
the error budget counts it as a bias. The synchronizer phase term becomes
+/-0.455 ns. ``make grade-timestamp`` runs the timestamp-error cases with
core_clk at 909.09 ps on the patched copy.

Power and IR drop
=================

Dynamic power scales with the clock, so release 1.5's 78.9 mW becomes about
86.8 mW at the same cells. Cells that repair upsizes or swaps to a lower
threshold voltage add dynamic power and leakage, the super-low threshold
cells about ten times the leakage of the regular ones. The goal is 91 mW.
Static IR drop scales with the current, from 2.42% to about 2.7% against
3%. SLVT is used where a path needs it, limited to 28% of cells.

Spares and scan
===============

The spare cells are placed by the same script on the same grid after the
grade's own timing-driven placement, and the scan chains are stitched by
location on that placement. The floorplan and scan check runs on the grade's
placed and routed layouts, and release 1.5's spare plan stays as designed:
release 1.5's ECO used 88 spares of release 1.4's layout, which the grade
does not inherit.

Closure plan
============

1. Synthesize at 909 ps and read the worst classes at 909 ps on the first
   placement and route, before any fix.
2. Put every fix that a class justifies into the next run: synthesis at the
   target with the threshold voltages that the paths need, placement and
   clocking of the pass-through stages, useful skew within the 80 ps skew
   limit, and the crosstalk repair of release 1.2.
3. Record each attempt with its cause and figures, failed ones too, in
   ``runs/grade_1100.rst``.
4. Only after three well-founded physical attempts fail may a fourth change
   the RTL for the grade alone, as its own patch after release 1.5's.
