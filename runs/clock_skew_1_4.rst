Clock skew at the real arrivals (release 1.4)
=============================================

The specification limits core_clk skew to 80 ps at SS, as the spread of the
real arrival times over every core_clk register and memory clock pin, gated
registers included. Release 1.3 hung three groups of sinks early on purpose
and counted each at its arrival plus its intended lead. Counted at the real
arrivals, release 1.3 spreads by 92.5 ps on sign-off's extraction (run
rel14r) and 95.2 ps on the flow's. This record gives the sinks that set that
spread, the cause, the trials that decided the fix, failed ones included,
and the result. It also records the spare cells that release 1.4 adds.

The trials ran in scratch clones with ``THREADS=8`` from the synthesized
netlist of release 1.3. Each was read on the flow's own extraction at SS and
FF with a scratch script that takes every clock pin's latest arrival, and
with the census (``make census``) and the ECO's slack report. The project's
clock tree check (``signoff/scripts/clock_tree.tcl``) was run on t4 and t5
as well. The release figures further down are from sign-off's extraction.

What set the spread of release 1.3
----------------------------------

.. list-table:: Release 1.3 (rel14r), core_clk arrivals at SS on sign-off's extraction
   :header-rows: 1

   * - Sinks
     - Count
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - Other registers, gated ones included
     - 13,132
     - 274.1
     - 291.0
     - 314.5
   * - Lane align registers behind their clock gates
     - 4,860
     - 274.6
     - 305.1
     - 320.3
   * - Deskew holding registers (lead 25 ps)
     - 2,560
     - 253.9
     - 272.1
     - 292.5
   * - Pass-through west registers (lead 40 ps)
     - 544
     - 244.0
     - 247.1
     - 250.0
   * - Memory clock pins (lead 40 ps)
     - 11
     - 228.0
     - 246.6
     - 257.8

The earliest sink was the tag memory's clock pin
(``u_staging.u_tags.u_macro/clk``, 228.0 ps) and the latest a lane align
register behind its block clock gate
(``g_lane[0].u_lane_align.g_vlane[2].u_vlane.vl_block[42]``, 320.3 ps). The
memories set the early end, 16 ps before the west registers. The lane align
registers behind their gates set the late end, 6 ps after the latest of the
other registers.

Cause
-----

Two things made the spread. The memories were hung 40 ps before their
nearest leaf, which put them 44 ps before the mean. And every early branch
was hung straight on a net higher up the tree, so that net gained the
branch's wire and its pin. A clock-tree-only run on trial t2's placement
shows it. The tree as built spread from 284.1 to 307.6 ps on the placement
estimate. Hanging the holding gates and the memories raised the latest
register to 325.0 ps, and hanging the west tree's root on the root net, with
its wire to the west edge, raised it to 336.9 ps (trial t3). The late end
moved, and the early groups were aimed at a mean that moved with it.

The fix has three parts:

* A branch is hung on a higher net through a small clock buffer
  (BUFx4, LVT) placed beside a sink of that net, so that the net gains one
  short stub and the buffer drives the wire to the branch. Where a branch is
  still late, that buffer climbs a level and moves beside the new net's sink.
* The west tree's root is placed beside the root buffer and drives the wire
  to the west edge itself.
* The memory lead is 20 ps. Every early group is then kept within 65 ps of
  the latest register, as the tree stands after the leads: a group that
  would come earlier is padded with small clock buffers, whatever its lead.

With the taps, the same clock-tree-only run raised the latest register from
307.6 to 316.9 ps, not 325.0.

Trials
------

.. list-table:: Trials, core_clk at SS on the flow's extraction
   :header-rows: 1

   * - Trial
     - Change
     - Skew (ps)
     - Insertion (ps)
     - Hold-only cells
     - Setup with the estimate (ps)
     - Verdict
   * - rel14r
     - release 1.3
     - 95.2
     - 318.2
     - 7,337
     - +10.5
     - fails the limit
   * - t1
     - west registers back on the register tree, memory lead 20 ps
     - 103.6
     - 333.8
     - 6,704
     - +2.1
     - failed: west registers 22 ps late at the west edge, lane align
       branches at 334 ps
   * - t2
     - west tree as in 1.3, memory lead 20 ps, every group kept within 65 ps
       of the latest register at the start
     - 77.0
     - 315.5
     - 6,250
     - +5.4
     - passed narrowly; the leads moved the latest register from 307.6 to
       336.4 ps on the placement estimate
   * - t3
     - t2 with a buffer driving the west branch and a second round of leads
       with climbing
     - 86.3
     - 330.8
     - 7,961
     - -194.4
     - failed: the second climb made the late end later still, and the ECO
       did not mend setup
   * - t4
     - branches hung through tap buffers, west root beside the root buffer,
       a second round that only pads (commit 3c625eb)
     - 62.6
     - 300.9
     - 7,845
     - 0.0
     - passed; the clock tree check read 61.7 ps
   * - t5
     - t4 with the spare cells (the same commit with the spares)
     - 55.2
     - 286.2
     - 5,844
     - +9.9
     - passed; the clock tree check read 54.8 ps; the release layout

The setup figure with the estimate is the routed ECO's own reading at SS.
The hold-only count moves by some 2,000 cells between trials whose leads
are alike (t2 6,250, t4 7,845, t5 5,844). The count follows the arrivals that
the hold repair sees at the clock tree stage, not only the leads, and this
record does not explain the rest.

Result
------

Release 1.4's layout (runs rel15r and rel15, the same DEF as t5) was read
by the clock tree check on sign-off's extraction in rel15r's own checks:

.. code-block:: text

   clock_tree SS: insertion and skew at the register and macro clock pins
     clock      sinks   tree insertion    skew  latest pin
     core_clk   21107   4378     288.9    55.3  u_deskew.g_lane[3].u_fetch.g_head[0].head_block[34]$_DFF_P_/CLK
               earliest 233.6 ps at u_passthru.west_q[238]$_DFF_P_/CLK
   clock_tree SS: early groups, each lead taken from the mean arrival of the other registers
     clock     group              sinks     min    mean     max    lead
     core_clk  other_registers    17992   257.2   273.7   288.9
     core_clk  memories              11   234.6   242.7   257.1    31.0
     core_clk  pass_through_west    544   233.6   236.1   238.2    37.6
     core_clk  holding             2560   235.1   251.6   267.0    22.0
   clock_tree FF: ... core_clk skew 44.2, insertion 187.1

The same check on release 1.3's layout (rel14r, sign-off's extraction) read
92.5 ps, with the memories at 228.0 to 258.7 ps, the west registers at 244.0
to 250.0 ps and the holding registers at 253.9 to 292.4 ps against the other
registers' 274.2 to 320.4 ps.

.. list-table:: By group, release 1.3 (rel14r) against release 1.4 (rel15r), sign-off's extraction
   :header-rows: 1

   * - Group
     - Arrival at SS (ps)
     - Lead at SS / FF (ps)
     - Hold-only cells
     - Paths beyond, func: setup at SS, hold at FF (ps), plain and with the estimate
   * - Memories
     - 228.0-258.7 / 234.6-257.1
     - 47.8 / 26.3, now 31.0 / 16.3
     - register files 936 / 908, payload 318 / 441, tag 9 / 27
     - into the memories: setup 166.7 (23.3) / 140.3 (29.0), hold 31.5 (9.2) / 27.5 (3.5); out of them: setup 291.4 (204.5) / 196.9 (91.5), hold 134.7 (130.4) / 150.9 (145.8)
   * - Pass-through west registers
     - 244.0-250.0 / 233.6-238.2
     - 47.8 / 20.4, now 37.6 / 25.9
     - 1,849 / 1,209
     - pt_in to west: setup 163.2 (72.4) / 198.3 (134.4), hold 25.6 (11.5) / 28.0 (15.9); west to east: setup 358.3 (43.1) / 310.7 (43.0), hold 115.5 (13.8) / 122.1 (12.9)
   * - Deskew holding registers
     - 253.9-292.4 / 235.1-267.0
     - 22.7 / 10.8, now 22.0 / 19.0
     - 3 / 197
     - lane align to holding: setup 621.6 (480.7) / 624.6 (494.9), hold 24.9 (16.9) / 24.2 (16.3); holding to register files: setup 336.6 (144.7) / 297.1 (87.8), hold 51.1 (19.2) / 57.0 (19.3); holding to other registers: setup 169.3 (20.6) / 159.3 (35.4), hold 19.2 (11.1) / 19.4 (10.1)
   * - Other deskew registers (``best_time``, ``candidate0``, ``candidate1``)
     - in the other registers
     -
     - 952 / 330
     -
   * - All
     - 228.0-320.4 / 233.6-288.9
     - skew 92.5 / 55.3
     - 7,337 / 5,844
     - setup +58.8 / +50.0 at SS, hold +14.1 / +15.4 at FF (sign-off)

The paths beyond each group were read in scratch sessions at SS for setup
and FF for hold, on each release's routed database with sign-off's SPEF,
with the constraints read again after the SPEF as the crosstalk check now
does. That reading moves release 1.3's figures by a few ps from those in
``recovery_1_3.rst``. Every path stays positive in both readings. Hold into
the memories with the estimate fell to +3.5 ps, because their lead shrank.

Spare cells
-----------

The release layout holds 125 spare clusters of 18 cells (2,250 cells,
273.4 um2, 0.0024 mW of Liberty leakage at SS in the tied state), laid as
the specification's Spare cells section gives. ``make census`` on rel15r's
routed DEF against its placed DEF found 2,250 of 2,250 spares unchanged in
cell and place and fixed:

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
     - Cells
     - Area (um2)
   * - Core grid, 20 um pitch
     - 82
     - 1,476
     - 179.3
   * - Over u_parse.u_ptp_edit
     - 19
     - 342
     - 41.6
   * - Over u_parse.u_ptp_parse
     - 9
     - 162
     - 19.7
   * - Over u_mgmt_port
     - 6
     - 108
     - 13.1
   * - Over u_deskew.u_control
     - 5
     - 90
     - 10.9
   * - Over u_regs
     - 4
     - 72
     - 8.7

Sign-off passed with the spares and no new exception, equivalence,
structure, electrical, gatesim and the grid among its checks. Before the
release, the spare cells were tried on release 1.3's clock tree script
(run spares3, 4 threads). There the early branches, hung straight on
higher nets, broke the clock slew limit (0.445 ns against 0.32 ns on 26
clock pins) and the port-register bar (78.3 ps against 50 ps). With the
tap buffers of this release the largest clock slew is 83.2 ps on the
flow's extraction (t5).

Not run
-------

The hold-only count's spread between trials was not traced. The reach of
the spares was measured by a scratch script, not by a project check. The
trials were judged on the flow's extraction, and only the release layout
on sign-off's.
