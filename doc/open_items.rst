========================
Crabapple-CTX open items
========================

Release 1.8 of Crabapple-CTX is the current release: release 1.7's 1.0 GHz
layout of release 1.5's function with four defects mended, and a 1.1 GHz
grade built from the same source. The points below stay open or weak, and
each section says what was checked and what was not.

Thin margins of the grade
=========================

The grade meets every target, some with little to spare. On the extraction
of its record run (rel21r) the crosstalk check reads +9.5 ps of setup at SS
with the estimate, on the tod_in inputs, whose registers sit in the early
west tree and whose paths are mostly the cells that keep their input hold
at FF. Hold with the estimate is +1.2 ps on a payload memory's write data,
and the input-port hold 8.6 ps against 6 ps. The margins are the router's
estimate, as below.

Synchronizers at 1.1 GHz
========================

Each synchronizer's first stage has one core cycle, less the clock to output,
the wire and the setup of the second stage, to settle: about 91 ps less at
909 ps than at 1.0 GHz (review finding R43). The kit states no resolution
time constant for its flip-flops, so no MTBF is given, and the crossing
report does not list the settling slack of each pair.

Write of sdo_filter between a frame's start and its message byte
================================================================

The bench writes sdo_filter during a frame only after the frame's header has
passed the parser, where a rule taken at the start block and the chosen rule
(the cycle in which the parser takes the message's first byte) agree. No case
lands the write in the few cycles between the two (review finding R35). The
review's cone check shows that the ECO reads the register in the same cycle
as the RTL.

CONTROL's two bits taken at different points
============================================

edit_enable is read when the parser completes the correctionField, later
than the start block that earlier specifications gave (findings R17 and
R33), and sdo_filter with the message's first byte. A write of both bits
between those points gives a frame the old sdo_filter and the new
edit_enable. Release 1.5 leaves edit_enable as release 1.4 has it, and the
specification now says where each bit is read.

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

Mutant 18 at the grade's period
===============================

The whole-design draw's mutant 18 (bit 9 of lane 0's reference time stuck
at 0 where the deskew time unit takes its snapshot) is caught at 1.0 GHz, by
the workload run, and survives in the grade's sign-off (29 of 30 caught,
bar 85%), as it did on release 1.6's grade. Bit 9 is 2^-7 ns, so the mutant
moves a timestamp by at most 7.8 ps, far inside the bench's timestamp
tolerance. Why the workload run sees it at 1.0 GHz was not traced, and no
test was added for it. A check that sees it would compare the deskew unit's
row time with the reference lane's time bit for bit.

Crosstalk figures from an estimate
==================================

The crosstalk figures rest on the router's estimate, not on a sign-off
crosstalk analysis with timing windows and noise. On release 1.5's ECO (run
rel16, sign-off's extraction) the least setup margin with it is +13.3 ps at
SS and +157.4 ps at TT, hold +3.5 ps and input-port hold +10.5 ps, and the
paths through the ECO's nets keep +33.9 ps on the flow's extraction. On
release 1.4 (run rel15r) the least setup margin with it is +14.7 ps at SS
and +156.9 ps at TT, hold with it is +3.5 ps at FF (+19.2 ps at TT), and the first register behind each
input port keeps +10.5 ps at FF against the 6 ps that the top's flat timing
loses. Since release 1.4 the check reads the constraints again on the
extracted wires, as sign-off does. Read that way, release 1.3's margin at SS
was +8.3 ps, not the +19.8 ps that its records give.

CRC, FCS and scrambler compare points
=====================================

The compare points that sign-off's rtl check leaves on simulation (the CRC,
FCS and scrambler registers of ``u_fcs_regen``, ``u_scrambler`` and
``u_fcs_check``, 139 on each of release 1.8's layouts) are proved register
by register by ``make equiv-crc``, 475 of 475 next-state bits, on the
synthesized netlist and on the routed netlists of full5, releases 1.1, 1.2
and 1.4, release 1.5's ECO, both grade layouts and release 1.7's 1.0 GHz
layout (`runs/equiv_crc.rst <../runs/equiv_crc.rst>`__). That proof takes
the registers feeding those cones as paired by name, which the whole-design
equivalence step covers. It was not run on release 1.3's routed netlist.

Flow timing against sign-off
============================

The flow reads setup up to 20 ps worse than sign-off on the worst paths, from
its own extraction and timer
(`runs/timer_correlation.rst <../runs/timer_correlation.rst>`__). This costs
repair cells, not margin. The 1.0 GHz layout's routed ECO reads the
constraints before the extraction, so its port budgets count from another
reference register than sign-off's. It closed the crosstalk check of
release 1.7's layout all the same (input-port hold +11.4 ps). The grade's ECO
reads them again after each extraction (``grade/flow.patch``), where the
difference was 7 ps at the tod_in ports. With both corners loaded it still
reads the input-port hold about 1 ps above sign-off's one-corner reading.
Per net, sign-off's extraction and the flow's can differ by more: on a trial
layout of the grade the crosstalk estimate read tod_in[35]'s setup as
+2.7 ps on the flow's extraction and +15.3 ps on sign-off's
(`runs/grade_1100.rst <../runs/grade_1100.rst>`__).

Hold cells
==========

Release 1.3 set out to halve the cells whose only job is hold, to 4,582 or
fewer, and reached 7,337 (release 1.2: 9,165)
(`runs/recovery_1_3.rst <../runs/recovery_1_3.rst>`__). Release 1.4 has
5,844, after the clock tree changes of
`runs/clock_skew_1_4.rst <../runs/clock_skew_1_4.rst>`__, and release 1.7's
1.0 GHz layout 5,717 (run rel20), so the target is still not met. The largest groups are the pass-through west registers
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

On release 1.7's 1.0 GHz layout sign-off's deck ran on 81 of the 403 windows
(seed 0, runs rel20r and rel20), with no marker outside the rules that stock
blocks break too. No further draws were made on it. On release 1.8's grade
the deck ran on 316 of the 403 windows, in the draws of seeds 0 (run rel21),
1, 2, 4, 7, 10, 17, 19 and 27 (in rel21's clone), each with no marker outside
the rules that stock blocks break too. Release 1.6's grade layout had 371 windows in
fourteen draws (`runs/drc_1100.rst <../runs/drc_1100.rst>`__); those do
not count for the new layout. On release 1.5's ECO layout the deck
ran on 313 windows in eight draws, covering the 50 that hold ECO wiring
(`runs/eco_1_5.rst <../runs/eco_1_5.rst>`__), and on release 1.4's layout on
364 (`runs/drc_seeds.rst <../runs/drc_seeds.rst>`__). A draw takes about 16
minutes at ``-j 3``, and the draw is weighted against windows over the
memories.

Spare cells
===========

Both layouts place release 1.4's 125 clusters and 2,250 spare cells, all
tied and idle, in release 1.4's places; the dense grids take release 1.4's
unit areas from the flow's settings. The reach of the spares was measured by
a scratch script on release 1.4's routed DEF, which found 33 of 99,544 logic
cells farther than 20 um from a cluster (the farthest 21.5 um), and was not
measured again on the new layout. A spare flip-flop has no scan pin, so a
new register joins a chain through a spare AO22 as its scan multiplexer, as
release 1.5's did. The spares' leakage is the SS Liberty figure in the tied
state (0.0024 mW), not a power tool's.

Bench run time
==============

Sign-off aims at 40 s for the twelve bench runs together, because the
gate-level and mutant checks repeat them. With release 1.7's cases they took
39 to 54 s in sign-off's bench check on a busy machine (43 s in a CI dry
run), and 39 to 53 s without the cases under similar load. On the grade at
909 ps they took 44 s (run rel21r). Sign-off notes the time and does not fail on it.

Frames that share an entry's FCS tag
====================================

The specification says that only frames under about 17 bytes can put the
first FCS bytes of two frames in one entry. A reading of the RTL during
release 1.7 found that a frame of 18 or 19 bytes can too, after a frame
whose FCS begins in its terminate block, so the bound is under 20 bytes. The
drain case allows for this. It was not checked by a run, and the
specification's figure was left as it stands.

