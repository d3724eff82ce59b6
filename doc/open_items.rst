========================
Crabapple-CTX open items
========================

Release 1.2 of Crabapple-CTX (commit 667cac1, run rel13) ends in SIGNOFF PASS.
The points below stay open or weak in it, and each section says what was
checked and what was not.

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
it. The least setup margin with it is +30.0 ps on the pass-through bus, and
hold with it inside the block is +2.6 ps at the payload memories' write data,
below the flat-timing loss that was asked of the input ports only.

CRC, FCS and scrambler compare points
=====================================

The 145 compare points that sign-off's rtl check leaves on simulation (the
CRC, FCS and scrambler registers of ``u_fcs_regen``, ``u_scrambler`` and
``u_fcs_check``) are proved register by register on the synthesized netlist
and on the routed netlists of full5, release 1.1 and release 1.2 (rel13r, 144
points left there) by ``make equiv-crc``, 475 of 475 next-state bits
(`runs/equiv_crc.rst <../runs/equiv_crc.rst>`__). That proof takes the
registers feeding those cones as paired by name, which the whole-design
equivalence step covers.

Flow timing against sign-off
============================

The flow reads setup up to 20 ps worse than sign-off on the worst paths, from
its own extraction and timer
(`runs/timer_correlation.rst <../runs/timer_correlation.rst>`__). This costs
repair cells, not margin.

Hold cells
==========

Release 1.3 set out to halve the cells whose only job is hold, to 4,582 or
fewer, and reached 6,537 (release 1.2: 9,165), after the runs and causes
recorded in `runs/recovery_1_3.rst <../runs/recovery_1_3.rst>`__. The
setup repair against the crosstalk estimate now pads with delay cells (6
plain hold buffers are left, from 3,324), the deskew holding registers need
none (from 1,777), and the scan shift inputs take 338 (from 1,413). Three
groups hold the rest:

* The pass-through west registers take 1,676. Their tree hangs 40 ps early
  at SS, which is near sign-off's port-skew bar of 50 ps, but its long wire
  from the root keeps the lead at FF, where hold is judged, to some 11 to
  20 ps.
* The registers that capture from the early holding registers and memories
  in the deskew (``best_time``, ``candidate0``, ``candidate1``) take 916,
  from 82.
* The memory inputs take 1,111, from 1,870, since a 40 ps lead at SS is
  about 26 ps at FF against 50 ps of hold.

Power and IR drop estimates
===========================

Power and IR drop are estimates, because the memories' power is only what
Liberty and the specification's macro figures give, and paths through the
memories rest on typical-only timing views.

Hand-off SDC comparison
=======================

The hand-off's TT and shift SDC files were compared with sign-off through
their worst slack only, not endpoint by endpoint.
