======================
Crabapple-CTX releases
======================

A release of Crabapple-CTX is a commit that a run from a clean clone took
through ``make signoff`` with ``SIGNOFF_FLAGS=--release`` to SIGNOFF PASS on
every configuration that ``make signoff`` signs off: two in release 1.5,
three in release 1.6, and two (the 1.0 GHz layout and the 1.1 GHz grade) from
release 1.7. The run's record in ``runs/`` holds its log lines and figures,
and the README's targets table gives the figures of the newest release.

Release 1.8 (7fc6a6e)
======================

Release 1.8 is commit 7fc6a6e (run rel21). The run's clone was made clean at
a96f0be beside the locked limits, and make built both layouts there, then
redid the stages that the later commits changed (`runs/signoff_rel21.rst
<../runs/signoff_rel21.rst>`__). At 7fc6a6e
``make grade-signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
signed off the grade: ``signoff/ctx_top_1100.toml`` on its new layout
(routed DEF MD5 50bc4b4f9d6c61061c380497566f1fb2) ended in SIGNOFF PASS with
30 checks and nothing open, frozen 3 of 3 against the 1.0 GHz layout, the
bench 20 of 20 with the four cases of release 1.7, setup +53.6 ps and hold
+14.3 ps, 87.4 mW against the 91 mW goal and the record 19 of 19 against run
rel21r's rows, and the grade's own checks passed in the same call.
``make grade-handoff THREADS=8 HANDOFF_RUN=rel21`` built and read back its 21 views, the six SDC files equal to sign-off at the printed 0.1 ps and the pin order equal to ``doc/pin_order.rst``. A dry run
of ``.ci/run`` with an empty HOME passed in 626 s (run ci24, f97832b).

The 1.0 GHz layout is release 1.7's (routed DEF MD5
4cd68567c0db0b65cff7249a094f2bd1) and was not signed off again at this
commit. Its sign-off, own checks and hand-off are run rel20's. A first call
of ``make signoff`` with both sign-offs at ``-j 6`` was stopped when the
grade's sign-off was killed for memory.

Changes since release 1.7
-------------------------

* The 1.1 GHz grade is built from the 1.0 GHz layout's patched copy
  (``build/src``), so it has release 1.7's four mends, and its sign-off
  bench runs their cases. Its layout is new (routed DEF MD5
  50bc4b4f9d6c61061c380497566f1fb2), with the pins, pin order and outline of
  the 1.0 GHz layout (`runs/grade_1100.rst <../runs/grade_1100.rst>`__).
* The grade's routed ECO reads the constraints again after each extraction,
  so that its port budgets count from the same register as sign-off's, and
  pads input-port hold to 10 ps with a BUFx2 in L instead of a delay cell
  (``grade/flow.patch``).
* The grade's own checks measure the routed lane spread of the ingress time
  on its own layout (``make grade-timestamp-spread``).
* The interface states that AM_PERIOD must equal the client's marker
  spacing whenever a lane searches, and that any other value leaves marker
  lock, alignment, ALIGN_LOSSES and the line data undefined.
* The 1.0 GHz layout, its hand-off views and its sign-off are release 1.7's.

Release 1.7 (32d83ac)
=====================

Release 1.7 is commit 32d83ac (run rel20). The run took it from a clean clone
beside the locked limits through
``make -j 3 signoff release-1-3 THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release``,
which signs off both layouts side by side, then
``make handoff THREADS=8 HANDOFF_RUN=rel20``. The 1.0 GHz sign-off of that
call was killed by the out-of-memory killer when a CI dry run was started
beside it, and ran again in the same clone with the same command
(`runs/signoff_rel20.rst <../runs/signoff_rel20.rst>`__).
``signoff/ctx_top.toml``, on the new 1.0 GHz layout (routed DEF MD5
4cd68567c0db0b65cff7249a094f2bd1), ended in SIGNOFF PASS with 29 checks and nothing open: equiv, rtl, bench
(with the four new cases), gatesim, coverage and mutants on the fixed source,
setup +101.5 ps and hold +14.1 ps, 80.8 mW, the goals 2 of 2 and the record
19 of 19 against run rel20r's rows.
``signoff/ctx_top_1100.toml``, on the grade as released in 1.6 (routed DEF
MD5 ce5d85017477719f9a51ef1eea330d0f), ended in SIGNOFF PASS with 30 checks and nothing open, frozen 3 of 3
against the 1.0 GHz layout, the goals 3 of 3 and the record 18 of 18, with
rel19's figures. The project's own
checks passed on both layouts (the 1.0 GHz layout's in the repeated
``make own-checks``, exit 0; the single ``make signoff`` call exited 2, since
it counted the killed attempt), and the hand-off built and read back the 1.0
GHz layout's 21 views. The ctx_top record rows come from run rel20r, a
``--record`` sign-off of the same layout (SIGNOFF PASS, 28 checks).

The grade is not rebuilt from the fixed source and keeps defects 1 to 4 of
the list below (`doc/open_items.rst <open_items.rst>`__).

Changes since release 1.6
-------------------------

* Four defects of release 1.5's function, which releases 1.5 and 1.6
  carried, are mended by ``fixes/rtl.patch``, applied after release 1.5's RTL
  patch, each with a bench case in ``fixes/tb.patch`` that fails without the
  mend (`runs/fixes_1_7.rst <../runs/fixes_1_7.rst>`__):

  * A frame of only an FCS (/S/ then /T4/ in one pair, /S/ in block 0 or 2)
    left with 50 2F 1B 10, or AF D0 E4 EF if bad. It now leaves with
    00 00 00 00, or FF FF FF FF.
  * FCS regeneration held the CRC step of an entry while the entry ahead
    waited for its FCS, so short frames drained at one entry every three
    cycles (1.33 blocks per cycle) and staging could overflow with
    line_ready high. It now passes an entry every two cycles whatever the
    frame lengths.
  * A lane whose rx clock stopped with its write pointer at zero came up
    again while stopped. It now stays down until words arrive again.
  * FRAMES lost frame ends when runs of /S/ blocks ended more than one frame
    a cycle for long. Every end is now counted.

* The 1.0 GHz layout is new. ``make source`` builds the patched copy in
  ``build/src`` (release 1.4's RTL and bench with the patches of releases
  1.5 and 1.7), and the flow lays it out for ``signoff/ctx_top.toml``. The
  flow keeps release 1.4's core and spare-grid areas from its settings, so
  the layout keeps release 1.4's outline, pins and pin order and its 125
  spare clusters, all idle.
* The 1.1 GHz grade (``signoff/ctx_top_1100.toml``) is release 1.6's layout,
  built as before from release 1.5's patched copy (``make grade-src``), so it
  does not have the fixes. Its frozen check now holds its pins, pin order and
  outline to the 1.0 GHz layout.
* Releases 1.4 and 1.5 are no longer built or signed off by ``make``: they
  carry the four defects, and release 1.7's 1.0 GHz layout takes their
  place. Release 1.5's ECO scripts (``eco/``, ``signoff/ctx_top_eco.toml``)
  stay in the tree outside the build, and run at commit 61a0ea2
  (``make eco-layout`` there), as release 1.4's layout runs at 13897f7.
* CI proves the netlists written from the placed databases of both flows
  equal to the RTL (``make equiv-placed``, ``make grade-equiv-placed``), in
  place of the synthesized netlists
  (`runs/equiv_placed.rst <../runs/equiv_placed.rst>`__).
* The timestamp budget's routed lane spread is measured on the 1.0 GHz
  layout with sign-off's extraction (``make timestamp-spread``, among the
  own checks).
* The deskew proofs read the patched copy's RTL.

Release 1.6 (61a0ea2)
=====================

Release 1.6 is commit 61a0ea2 (run rel19). The run took it from a clean clone
beside the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, which
signs off the three layouts one after the other, then
``make grade-handoff THREADS=8 HANDOFF_RUN=rel19`` and
``make handoff THREADS=8 HANDOFF_RUN=rel19``.
``signoff/ctx_top_1100.toml``, on the grade's layout (attempt 3, routed DEF
MD5 ce5d85017477719f9a51ef1eea330d0f), ended in SIGNOFF PASS with 30 checks
and nothing open: frozen (the pins, pin order and outline of release 1.4's
routed DEF, 3 of 3), equiv, rtl, bench, gatesim, coverage and mutants on
release 1.5's patched copy at 909 ps, power 85.5 mW against the 91 mW goal,
and the record comparison 18 of 18. ``signoff/ctx_top.toml`` on release
1.4's layout (MD5 6baf844641a5cafe09aa641cc3e1d12a) ended in SIGNOFF PASS
with 29 checks, the locked testbench unchanged, and
``signoff/ctx_top_eco.toml`` on release 1.5's ECO (MD5
e3349c2a7144152675d3a3dedddf74ad) in SIGNOFF PASS with 30 checks, each
record 18 of 18. The project's own checks passed on the three layouts, and
the hand-off built and read back all 21 views of the grade and of release
1.5's ECO (`runs/signoff_rel19.rst <../runs/signoff_rel19.rst>`__). Dry
runs of ``.ci/run`` with an empty HOME passed on clean clones of 902e82d
(604 s) and f4bd504 (815 s). The grade's record rows come from run rel17r
on its first layout (`doc/open_items.rst <open_items.rst>`__).

Changes since release 1.5
-------------------------

* A second grade of release 1.5's function with core_clk at 909 ps
  (1.1 GHz), signed off by ``signoff/ctx_top_1100.toml`` against the locked
  ``signoff/ctx_top_1100.limits.toml``. Its layout is new, in release 1.4's
  outline, with the pins, their positions and layers and the pin order held
  to release 1.4's routed DEF by sign-off's frozen check.
* The grade changes no RTL and no testbench. Its source is release 1.5's
  patched copy, its design description sets core_clk at 0.909 ns, its
  functional constraints are ``constraints/func_1100.sdc`` (the 1.0 GHz file
  with the period and the scan budgets that derive from it changed), and its
  layout scripts are the flow with ``grade/flow.patch``, which fixes the core
  at release 1.4's size. ``make grade`` builds it into
  ``build/ctx_top_1100``, and the closure is recorded in
  `runs/grade_1100.rst <../runs/grade_1100.rst>`__.
* Releases 1.4 and 1.5 are unchanged, and ``make signoff`` still rebuilds
  and signs them off.
* Synthesis and the timestamp runs take the constraints, threshold voltages,
  period and time precision from the make call (``tools/``). The hand-off
  takes the functional constraints as a setting, and
  ``make grade-handoff`` builds the grade's 21 views.
* Release 1.5's own checks now read the SLVT share from the ECO's DEF. They
  read release 1.4's before, which gives the same 2.02%.

Release 1.5 (c4d2174)
=====================

Release 1.5 is commit c4d2174 (run rel16). The run took it from a clean
clone beside the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, then
``make handoff THREADS=8 HANDOFF_RUN=rel16``.
The sign-off command ran on both configurations one after the other.
``signoff/ctx_top.toml``, on release 1.4's layout as make rebuilt it (routed
DEF MD5 6baf844641a5cafe09aa641cc3e1d12a, the release's), ended in SIGNOFF
PASS with 29 checks, the locked testbench unchanged and the record 18 of 18.
``signoff/ctx_top_eco.toml``, on the ECO, ended in SIGNOFF PASS with 30
checks and nothing open: frozen (12 of 12; cells added 1, removed 1, moved 0,
resized 0, nets routed again 194), equiv (22,674 of 22,674 registers against
the synthesis of the patched RTL), rtl, bench, gatesim, coverage and mutants
on the patched copy, the goals and the record comparison with
``runs/signoff.csv`` (18 of 18) among them. The project's own checks passed
on both layouts, and ``make handoff`` built and read back all 21 views from
the ECO layout (`runs/signoff_rel16.rst <../runs/signoff_rel16.rst>`__). A
dry run of ``.ci/run`` on a clean clone of c4d2174 with an empty HOME passed
in 670 s. The ECO's record rows come from run eco_record, on the ECO before
its register took the RTL's name (`doc/open_items.rst <open_items.rst>`__).

Changes since release 1.4
-------------------------

* CONTROL gains bit 1, sdo_filter (reset 1, so CONTROL resets to 0x3). With
  it set, an event message whose majorSdoId is not zero leaves unedited and
  uncounted. A frame uses the value that the bit has when the parser takes
  the message's first byte. Software of release 1.4 that writes CONTROL
  should read, modify and write it, or write 0x3, to keep the filter on.
* The RTL and testbench change is the patch in ``eco/``, which
  ``make eco-source`` applies to a copy under ``build/eco/src``. ``rtl/``,
  ``tb/``, the constraints, the flow and ``signoff/ctx_top.toml`` are as
  released in 1.4, and ``make`` still rebuilds release 1.4's routed DEF byte
  for byte (MD5 6baf844641a5cafe09aa641cc3e1d12a), which ``make eco-layout``
  checks before it starts.
* The layout is a metal-only ECO on release 1.4's routed database
  (`runs/eco_1_5.rst <../runs/eco_1_5.rst>`__): 88 spare cells (87 gates and
  the sdo_filter register) wired by M1 to M5 and V1 to V4, 194 nets routed
  again and no other net moved. The base layers, M6 to M9, V5 to V8, the
  pins and the outline are as released. The register joins scan chain 0
  (1,316 registers) through a spare AO22.
* ``signoff/ctx_top_eco.toml`` signs the ECO off: the patched copy's RTL and
  bench, equivalence with the synthesis of the patched RTL, and a frozen
  table on release 1.4's routed DEF. The census, the floorplan and scan
  check and the scan shift simulation tell used spares from idle ones.
* The hand-off views come from the ECO layout (``build/eco/handoff``).

Release 1.4 (13897f7)
============================

Release 1.4 is commit 13897f7 (run rel15). The run took it from a clean
clone beside the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, then
``make handoff THREADS=8 HANDOFF_RUN=rel15``. The sign-off command ended in
SIGNOFF PASS with 29 checks and nothing open, the lock, both goals and the
record comparison with ``runs/signoff.csv`` (18 of 18) among them. Its routed
DEF equals rel15r's byte for byte. The project's own checks passed, the
clock tree check on release 1.3's layout and the crosstalk check at SS, TT
and FF included, and ``make handoff`` built and read back all 21 views, each
stand-alone SDC equal to sign-off's worst setup and hold at the printed 0.1
ps. The floorplan and scan check of ``make ci`` failed on the spare
flip-flops at this commit, so 40cba2e and 33968f2, after it, count them apart; CI runs
on the commits after the release.

Before it, the run rel15r (``make signoff`` with ``--record`` from a clean
clone of 3c625eb, the same layout) ended in SIGNOFF PASS with 28 checks and
wrote the recorded figures
(`runs/signoff_rel15.rst <../runs/signoff_rel15.rst>`__).

Changes since release 1.3
-------------------------

These are the changes since release 1.3 (5c05c2a), in the layout flow, the
project's checks and the specification. The RTL, the constraints, the
floorplan and the bench are unchanged
(`runs/clock_skew_1_4.rst <../runs/clock_skew_1_4.rst>`__):

* core_clk skew is limited at the real arrivals. The specification's clock
  section and ``clock_tree.tcl`` count every register and memory clock pin
  as it arrives, and the check fails at 80 ps or more. Release 1.3's layout,
  built again by ``make release-1-3``, fails it at 95.2 ps.
* The clock tree script hangs each early branch on a higher net through a
  small clock buffer beside a sink of that net, places the west tree's root
  beside the root buffer, leads the memories by 20 ps (from 40), and keeps
  every early group within 65 ps of the latest register. Skew at SS fell
  from 92.5 to 55.3 ps and insertion from 320.4 to 288.9 ps.
* 125 clusters of spare cells (2,250 cells, 273.4 um2) stand in the base
  layers on a 20 um grid, with a second grid over the PTP parse and edit,
  the register port and registers, and the deskew control. The
  specification's Spare cells section gives the mix and the rules, and
  ``make census`` fails on a spare that moved or changed after placement.
* The crosstalk check times TT as well, and reads the constraints again on
  the extracted wires, so that its port budgets count from sign-off's mean
  arrival.
* The CRC register proof (``make equiv-crc``) skips flip-flops whose output
  drives nothing, as the spare flip-flops do, and proved the release's
  routed netlist.

Release 1.3 (5c05c2a)
=======================

Release 1.3 is commit 5c05c2a (run rel14). The run took it from a clean
clone beside the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, then
``make handoff THREADS=8 HANDOFF_RUN=rel14``. The sign-off command ended in
SIGNOFF PASS with 29 checks and nothing open, the lock, both goals and the
record comparison with ``runs/signoff.csv`` (18 of 18) among them. Its routed
DEF equals rel14r's byte for byte. The project's own checks passed, the
crosstalk check and its bad input included, and ``make handoff`` built and
read back all 21 views, each stand-alone SDC equal to sign-off's worst setup
and hold at the printed 0.1 ps. A dry run of ``.ci/run`` on a clean clone of
ed10e1e with an empty HOME passed in about 10 minutes.

Before it, the run rel14r (``make signoff`` with ``--record`` from a clean
clone of a99ead2, the same layout) ended in SIGNOFF PASS with 28 checks and wrote the recorded
figures (`runs/signoff_rel14.rst <../runs/signoff_rel14.rst>`__).

Changes since release 1.2
-------------------------

These are the changes since release 1.2 (667cac1), all in the layout flow,
the clock tree check and the specification; the RTL, the constraints, the
floorplan and the bench are unchanged
(`runs/recovery_1_3.rst <../runs/recovery_1_3.rst>`__):

* The clock trees are built of BUFx4 to BUFx12 low-threshold buffers sized
  by load, where release 1.2 used BUFx12 super-low-threshold buffers at every
  level. The clock tree buffers' power fell from 10.86 to 6.21 mW and their
  area from 470.4 to 319.2 um2, and core_clk insertion rose from 275.2 to
  320.4 ps at SS.
* The memories (40 ps), the pass-through west registers (40 ps, on a tree of
  their own) and the deskew holding registers (25 ps, through their clock
  gates) are clocked early on purpose. The clock tree script finds each
  group by query and trims its arrival with small clock buffers. The
  specification's clock section gives the leads and counts skew at the
  intended arrivals, and ``clock_tree.tcl`` does so.
* The setup repair against the crosstalk estimate on the global routes may
  use the delay cells for the hold that it also mends, so it no longer pads
  with plain buffers (17 left, from 3,324). The router's hooks set the
  repair's area price back after that repair.
* The scan chains are ordered in the order of the clock tree, so that a
  shift between leaves joins leaves of one branch (scan input hold cells
  423, from 1,413).
* The routed ECO gives spare slack to power and area (7 cells changed on
  this layout) and repairs in rounds while setup with the estimate misses;
  the release layout took two rounds.
* ``make census`` counts the cells that the layout adds by kind and the hold
  cells by what they pad, and fails on a cell it cannot classify.

Against release 1.2: hold-only cells 7,337 (9,165), standard-cell area
15,674.7 um2 (16,065.7), power at the sustained workload 79.47 mW (84.77),
leakage 1.61 mW (2.14). The hold-only target of 4,582 was not reached
(`doc/open_items.rst <open_items.rst>`__).

Release 1.2 (667cac1)
=====================

Release 1.2 is commit 667cac1 (run rel13). The run took it from a clean clone
beside the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, then
``make handoff THREADS=8 HANDOFF_RUN=rel13``. The sign-off command ended in
SIGNOFF PASS with 29 checks and nothing open, in both modes (func, shift) at
SS, TT and FF, with the lock, both goals and the record comparison with
``runs/signoff.csv`` (18 of 18) among them. Its routed DEF equals rel13r's byte
for byte. The project's own checks passed, the crosstalk check and its bad
input included, and ``make handoff`` built and read back all 21 views, each
stand-alone SDC equal to sign-off's worst setup and hold at the printed
0.1 ps.

Before it, the run rel13r (``make signoff`` with ``--record`` from a clean
clone of ce45705, the same layout) ended in SIGNOFF PASS with 28 checks and
wrote the recorded figures, and its own checks passed, the crosstalk check and
its bad input included. ``make crosstalk-bad-release`` in the same clone failed
on release 1.1's layout as it must
(`runs/signoff_rel13.rst <../runs/signoff_rel13.rst>`__).

The commits after 667cac1 change the records and the documents, and no input
of the layout or of sign-off. A dry run of ``.ci/run`` on a clean clone of
97d50e7 with an empty HOME passed in 14 minutes.

Changes since release 1.1
-------------------------

These are the changes since release 1.1 (d5c5713):

- The block meets 1.0 GHz with the router's crosstalk estimate. Setup with it
  was -234.5 ps at SS in func (792 ends). It is now +30.0 ps, with no end under
  +30 ps but one pass-through bit, and plain sign-off setup rose from +50.8 to
  +85.2 ps. The cause was weak drivers on long nets, half or more of whose
  capacitance couples to same-cycle neighbours, across the staging memories in
  the line output and along the pass-through bus, which plain timing had seen
  as easy (`runs/crosstalk_diagnosis.rst <../runs/crosstalk_diagnosis.rst>`__).
  The flow now repairs setup against the estimate on the global routes and
  again in the routed ECO, for the ends that miss with it only
  (`runs/crosstalk_fix.rst <../runs/crosstalk_fix.rst>`__).
- The ECO puts a delay cell in front of each register behind an input port
  whose hold with the estimate reads under 8 ps at FF, so hold there is at
  least +8.6 ps with the estimate, above the 4 to 6 ps that flat timing at a
  top takes. Sign-off's hold rose from +12.2 to +16.3 ps.
- ``make crosstalk`` fails on setup under zero at SS in func and shift, on hold
  under zero, and on input-port hold under 6 ps, and lists every setup end
  under +30 ps by class. It fails on the routed design before the ECO
  (``make crosstalk-bad``, in the own checks) and on release 1.1's layout
  rebuilt from its commit (``make crosstalk-bad-release``, about ten minutes,
  run once).
- Cost: 2,292 more cells (102,791), cell area +1.8% (16,065.7 um2), power
  +2.3% (84.8 mW), wire length +0.5%, SLVT share 6.92%.
- No RTL, constraint, floorplan or bench change. The testbench is locked from
  this release on and passes unchanged.

Release 1.1 (d5c5713)
=====================

Release 1.1 is commit d5c5713 (run rel12). It added the hold ECO against the
crosstalk estimate, one stand-alone SDC per mode and corner in the hand-off,
and the formal mutant proofs. The records are:

- `runs/crosstalk_margin.rst <../runs/crosstalk_margin.rst>`__
- `runs/handoff_sdc.rst <../runs/handoff_sdc.rst>`__
- `runs/mutants_90_106.rst <../runs/mutants_90_106.rst>`__
- `runs/signoff_rel12.rst <../runs/signoff_rel12.rst>`__

Release 1.0 (884e1dc)
=====================

Release 1.0 is commit 884e1dc (run rel11,
`runs/signoff_rel11.rst <../runs/signoff_rel11.rst>`__).

RTL freeze
==========

RTL freeze is declared at commit 32e8e2d (the parse unit's terminate-block
fix), before release 1.0. A later RTL change needs a reason from a report, a
review or a failing test.
