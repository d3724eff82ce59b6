========================
Crabapple-CTX open items
========================

Release 1.4 of Crabapple-CTX (commit 13897f7, run rel15) is the current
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
crosstalk analysis with timing windows and noise. On release 1.4 (run
rel15r, sign-off's extraction) the least setup margin with it is +14.7 ps at SS
and +156.9 ps at TT, hold with it is +3.5 ps at FF (+19.2 ps at TT), and the first register behind each
input port keeps +10.5 ps at FF against the 6 ps that the top's flat timing
loses. Since release 1.4 the check reads the constraints again on the
extracted wires, as sign-off does. Read that way, release 1.3's margin at SS
was +8.3 ps, not the +19.8 ps that its records give.

CRC, FCS and scrambler compare points
=====================================

The compare points that sign-off's rtl check leaves on simulation (the CRC,
FCS and scrambler registers of ``u_fcs_regen``, ``u_scrambler`` and
``u_fcs_check``, 147 in release 1.4) are proved register by register by
``make equiv-crc``, 475 of 475 next-state bits, on the synthesized netlist
and on the routed netlists of full5, releases 1.1 and 1.2, and release 1.4
(rel15r) (`runs/equiv_crc.rst <../runs/equiv_crc.rst>`__). That proof takes
the registers feeding those cones as paired by name, which the whole-design
equivalence step covers. It was not run on release 1.3's routed netlist.

Flow timing against sign-off
============================

The flow reads setup up to 20 ps worse than sign-off on the worst paths, from
its own extraction and timer
(`runs/timer_correlation.rst <../runs/timer_correlation.rst>`__). This costs
repair cells, not margin. The routed ECO also reads the constraints before
the extraction, so its port budgets count from another reference register
than sign-off's. It closed release 1.4's crosstalk check all the same, but
it may repair a port path against a budget a few ps off.

Hold cells
==========

Release 1.3 set out to halve the cells whose only job is hold, to 4,582 or
fewer, and reached 7,337 (release 1.2: 9,165)
(`runs/recovery_1_3.rst <../runs/recovery_1_3.rst>`__). Release 1.4 has
5,844, after the clock tree changes of
`runs/clock_skew_1_4.rst <../runs/clock_skew_1_4.rst>`__, so the target is
still not met. The largest groups are the pass-through west registers
(1,209), the register file inputs (908), logic gates on hold paths (1,100)
and the scan shift inputs (458). Trials with alike leads counted from 5,844
to 7,845 hold-only cells, so the count follows the arrivals that the hold
repair sees at the clock tree stage more than the leads, and that was not
traced further.

Power and IR drop estimates
===========================

Power and IR drop are estimates, because the memories' power is only what
Liberty and the specification's macro figures give, and paths through the
memories rest on typical-only timing views.

Hand-off SDC comparison
=======================

The hand-off's TT and shift SDC files were compared with sign-off through
their worst slack only, not endpoint by endpoint.

DRC coverage
============

Sign-off's deck ran on 364 of the 403 windows of release 1.4's layout, in
fourteen draws: rel15r's own and the seeds 4, 27, 19, 11, 32, 15, 47, 26,
35, 37, 14, 30 and 39, each with no marker outside the rules that stock blocks break too
(`runs/drc_seeds.rst <../runs/drc_seeds.rst>`__). The other 39 windows,
most of them over or beside the memories, were not run. A draw takes about
16 minutes at ``-j 4``, the draw is weighted against windows over the
memories, and on release 1.3's layout ten windows were drawn by none of the
seeds 0 to 50, so a session cannot cover the die by draws.

Spare cells
===========

The spare cells have not served a fix yet. Their reach was measured by a
scratch script on the routed DEF, which found 33 of 99,544 logic cells
farther than 20 um from a cluster (the farthest 21.5 um). The spare
flip-flops have no scan and no reset, so a fix that uses one must join its
clock by metal and accepts a register outside the chains. Their leakage is
the SS Liberty figure in the tied state (0.0024 mW), not a power tool's.
