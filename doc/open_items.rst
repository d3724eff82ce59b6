========================
Crabapple-CTX open items
========================

Release 1.3 of Crabapple-CTX (commit 5c05c2a, run rel14) is the current
release. The points below stay open or weak in it, and each section says
what was checked and what was not.

Surviving control mutants 90 and 106
====================================

Two mutants of the control draw survive (18 of 20 caught, bar 14), each after
three recorded attempts
(`runs/mutants_90_106.rst <../runs/mutants_90_106.rst>`__).

Mutant 106 (``reading`` stuck at 1 at the deskew output's issue) is reached by
the new bench runs on both seeds but passes. At the line port it shows what the
design shows for a loss one cycle later (first pair) or in the same cycle
(later pairs), and the pins fix the cycle of a loss only to about 2 core
cycles. Two unbounded proofs at the deskew pair output unit show that the
deskew unit's own ports tell it apart, which the bench cannot see. The parse
unit is in no proof.

Mutant 90 (``~broken`` stuck at 1 in the deskew control's launch decision)
needs three conditions that reasoning from the RTL and two unbounded upstream
proofs rule out together, but three attempts at the unbounded miter proof
through the deskew unit did not end.

Neither is proved equivalent or killed.

Crosstalk figures from an estimate
==================================

The crosstalk figures rest on the router's estimate, not on a sign-off
crosstalk analysis with timing windows and noise, and TT was not timed with
it. On release 1.3 the least setup margin with it is +19.8 ps, from the
register port's address to the register block's read data, and hold with it
inside the block is +6.6 ps at a pass-through west register's shift input
(run rel14r).

CRC, FCS and scrambler compare points
=====================================

The 145 compare points that sign-off's rtl check leaves on simulation (the
CRC, FCS and scrambler registers of ``u_fcs_regen``, ``u_scrambler`` and
``u_fcs_check``) are proved register by register on the synthesized netlist
and on the routed netlists of full5, release 1.1 and release 1.2 (rel13r, 144
points left there) by ``make equiv-crc``, 475 of 475 next-state bits
(`runs/equiv_crc.rst <../runs/equiv_crc.rst>`__). That proof takes the
registers feeding those cones as paired by name, which the whole-design
equivalence step covers. It was not run on release 1.3's routed netlist,
where sign-off leaves 139 points on simulation (run rel14).

Flow timing against sign-off
============================

The flow reads setup up to 20 ps worse than sign-off on the worst paths, from
its own extraction and timer
(`runs/timer_correlation.rst <../runs/timer_correlation.rst>`__). This costs
repair cells, not margin.

Hold cells
==========

Release 1.3 set out to halve the cells whose only job is hold, to 4,582 or
fewer. It has 7,337 (release 1.2: 9,165; the best trial with every target
met, G, had 6,537), after the runs and causes recorded in
`runs/recovery_1_3.rst <../runs/recovery_1_3.rst>`__. The setup repair
against the crosstalk estimate now pads with delay cells (17 plain hold
buffers are left, from 3,324), the deskew holding registers need 3 (from
1,777), and the scan shift inputs take 423 (from 1,413). These groups hold
the rest:

* The pass-through west registers take 1,849. Their tree hangs 42.6 ps early
  at SS, near sign-off's port-skew bar of 50 ps, but the long wire from the
  root to the west strip keeps the lead at FF, where hold is judged, to some
  20 ps.
* The registers that capture from the early holding registers and memories
  in the deskew (``best_time``, ``candidate0``, ``candidate1``) take 952,
  from 82.
* The memory inputs take 1,263, from 1,870, since a 40 ps lead at SS is
  about 26 ps at FF against 50 ps of hold.

The routed ECO's power recovery resized only 7 cells on this layout, so
the threshold voltages were not recovered by slack; the leakage target was
met by the clock tree's low-threshold buffers.

Power and IR drop estimates
===========================

Power and IR drop are estimates, because the memories' power is only what
Liberty and the specification's macro figures give, and paths through the
memories rest on typical-only timing views.

Hand-off SDC comparison
=======================

The hand-off's TT and shift SDC files were compared with sign-off through
their worst slack only, not endpoint by endpoint.

Skew counted at the intended arrivals
=====================================

The core_clk skew of release 1.3 is 52.5 ps with the early groups counted at
their intended arrivals, as the specification's clock section defines it.
The raw spread of the arrivals, early groups included, is 92.5 ps at SS
(run rel14r), over the 80 ps that the skew limit would allow if it counted
them as they are.

DRC coverage
============

Sign-off's deck ran on 81 of the 403 windows of release 1.3's layout, in
run rel14r's draw, with no marker outside the rules that stock blocks break
too. The other windows were not run on this layout.
