========================
Crabapple-CTX open items
========================

Release 1.6 of Crabapple-CTX (commit 61a0ea2, run rel19) is the current
release. It adds the 1.1 GHz grade of release 1.5's function, a new layout
in release 1.4's outline and pins, and keeps releases 1.4 and 1.5 as they
were. The points below stay open or weak, and each section says what was
checked and what was not.

Record rows of the grade
========================

``runs/signoff.csv``'s ctx_top_1100 rows were written by run rel17r, a
``--record`` sign-off of the grade's first layout (attempt 1), which placed
115 spare clusters instead of 125 and padded the input ports to 8 ps. The
release layout is attempt 3 (`runs/grade_1100.rst
<../runs/grade_1100.rst>`__), and run rel19 compared its figures with those
rows (18 of 18 within 2%). No ``--record`` run of attempt 3 was made, and
the ctx_top and ctx_top_eco rows were not recorded again in release 1.6
(they come from runs rel15r and eco_record), for time: each whole sign-off
takes about an hour, and the release run takes three.

Thin margins of the grade
=========================

The grade meets every target, some with little to spare. On the extraction
of its sign-off (run rel19) the crosstalk check reads +8.5 ps of setup at SS
with the estimate, on the tod_in inputs, whose registers sit in the early
west tree and whose paths are mostly the hold cells that keep their input
hold at FF. Hold with the estimate is +1.7 ps on a payload memory's write
data (release 1.5: +3.5 ps), and the input-port hold +8.6 ps against 6 ps.
The margins are the router's estimate, as below.

Synchronizers at 1.1 GHz
========================

Each synchronizer's first stage has one core cycle, less the clock to output,
the wire and the setup of the second stage, to settle: about 91 ps less at
909 ps than at 1.0 GHz (review finding R43). The kit states no resolution
time constant for its flip-flops, so no MTBF is given, and the crossing
report does not list the settling slack of each pair.

Renamed spare and the frozen figures
====================================

The spare flip-flop that becomes sdo_filter takes the name that synthesis of
the patched RTL gives the register (``u_regs.sdo_filter$_SDFFE_PP1P_``),
because sign-off's equiv and rtl checks pair registers by name. Under its
spare name, or holding the inverse, the register had no partner and both
checks failed on reg_rdata[1] and field_event (run eco_record). The frozen
check counts the renamed cell as one cell removed and one added, so
``cells_added`` and ``cells_removed`` are 1, not the 0 that the ECO aimed at,
and the configuration's goals allow 1. Its base layers show the same cells in
the same places (0 changes), and no cell moved or changed size. An ``except``
entry could not stand in: the frozen check's items pass, and it refuses
names that match no failing change.

Record rows of the ECO
======================

``runs/signoff.csv``'s ctx_top_eco rows were written by run eco_record on
the ECO before its register took the RTL's name and held sdo_filter itself,
one inverter and a few wires away from release 1.5's layout. Release 1.5's
run compared its figures with those rows (18 of 18 within 2%). No whole
``--record`` run of release 1.5's ECO was made, for time.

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
``u_fcs_check``, 147 in release 1.4, 143 on release 1.5's ECO and about 138
on the grade) are proved register by register by ``make equiv-crc``, 475 of
475 next-state bits, on the synthesized netlist and on the routed netlists
of full5, releases 1.1, 1.2 and 1.4, release 1.5's ECO and the grade
(`runs/equiv_crc.rst <../runs/equiv_crc.rst>`__). That proof takes the
registers feeding those cones as paired by name, which the whole-design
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

On the grade's release layout sign-off's deck ran on 371 of the 403
windows, in fourteen draws (`runs/drc_1100.rst <../runs/drc_1100.rst>`__), each draw with no
marker outside the rules that stock blocks break too. Draws on the grade's
two earlier layouts do not count for it. The 32 windows not run lie mostly
over or beside the payload memories and the register files, and the draws'
GDS was merged in another checkout from the same DEF as rel19's, so the two
files were not compared byte for byte. On release 1.5's ECO layout the deck
ran on 313 windows in eight draws, covering the 50 that hold ECO wiring
(`runs/eco_1_5.rst <../runs/eco_1_5.rst>`__), and on release 1.4's layout on
364 (`runs/drc_seeds.rst <../runs/drc_seeds.rst>`__). A draw takes about 16
minutes at ``-j 3``, and the draw is weighted against windows over the
memories.

Spare cells
===========

The grade places release 1.4's 125 clusters and 2,250 spare cells, all tied
and idle, within a few microns of release 1.4's places; its dense grids take
release 1.4's unit areas from the grade's settings. A fix to the grade would
find the spares where release 1.4 had them, not the 88 that release 1.5 used.

Release 1.5 uses 88 of the 2,125 spare gates and flip-flops
(`runs/eco_1_5.rst <../runs/eco_1_5.rst>`__). The nibble test of 16 lanes took
most of the spares over the PTP parser (33 of 153), so a later fix there has
fewer cells at hand. The reach of the spares was measured by a scratch script
on release 1.4's routed DEF, which found 33 of 99,544 logic cells farther
than 20 um from a cluster (the farthest 21.5 um). A spare flip-flop has no
scan pin: release 1.5's joins chain 0 through a spare AO22 as its scan
multiplexer. The spares' leakage is the SS Liberty figure in the tied state
(0.0024 mW), not a power tool's.
