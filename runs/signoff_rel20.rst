Release run rel20: release 1.7
==============================

rel20 is the release 1.7 run. It took commit 32d83ac from a clean clone beside
the locked limits through
``make -j 3 signoff release-1-3 THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--release``,
which rebuilt both layouts (and release 1.3's layout, the clock tree check's
bad input, beside them) and signed them off side by side, each followed by
its own checks.

The 1.0 GHz sign-off of that call was killed by the kernel's out-of-memory
killer about 10 minutes in (exit 137, ``Out of memory: Killed process ...
(python3) ... anon-rss:13050708kB``), because a dry run of ``.ci/run`` had
been started beside the two sign-offs. The dry run was stopped, the 1.0 GHz
layout's own checks, which had started against no sign-off extraction, were
stopped, and the same command, ``signoff run signoff/ctx_top.toml -j 4
--release``, then ``make own-checks THREADS=8``, ran again in the same clone
on the same layout. The killed attempt's logs are kept in the clone as
``build/signoff_ctx_top.killed.log`` and ``build/own_checks.killed.log``.

The make call therefore exited 2, after 180 min 46 s. It read the status
files when the grade's own checks ended, by which time the repeated 1.0 GHz
sign-off had written its status and the stopped own checks theirs:

.. code-block:: text

   signoff: ctx_top_1100 exit 0, ctx_top exit 0, grade own checks exit 0, own checks exit 2
   make: *** [Makefile:106: signoff] Error 1

The repeated ``signoff run signoff/ctx_top.toml -j 4 --release`` ended in
SIGNOFF PASS (below), and the repeated ``make own-checks THREADS=8`` exited
0. No make call in this clone ran both sign-offs and all own checks to exit
0 in one go.

The routed DEFs have these MD5 sums:

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF MD5
     - Equal to
   * - 1.0 GHz, ``build/ctx_top/pnr/final.def``
     - 4cd68567c0db0b65cff7249a094f2bd1
     - run rel20r's (the record rows)
   * - the grade, ``build/ctx_top_1100/pnr/final.def``
     - ce5d85017477719f9a51ef1eea330d0f
     - release 1.6's (run rel19)

The 1.0 GHz layout, ctx_top
---------------------------

SIGNOFF PASS with 29 checks and nothing open, the record comparison 19 of 19
against the rows of run rel20r, and the goals 2 of 2 (throughput and outline).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 1449 s
   PASS  slack        42 of 42 items passed, 1792 s
   PASS  bench        20 of 20 items passed, 2001 s
   PASS  power        8 of 8 items passed, 3157 s
   PASS  clocks       40 of 40 items passed, 4281 s
   PASS  rtl          7 of 7 items passed, 6110 s
           note: not a full proof: 139 of 69859 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 6788 s
           note: the deck ran on 81 of the die's 403 windows; --seed draws others
           note: 37435 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 6854 s
   PASS  mutants      2 of 2 items passed, 7259 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_line_blocks_per_cycle=2 bench_short_frame_blocks_per_cycle=2
            synth_cells=82943 die_area_um2=36578 cell_area_um2=15928 wire_length_um=8.5155e+05
            power_mw=80.796 period_ns=1 setup_slack_ns=0.10153 hold_slack_ns=0.014103
   SIGNOFF PASS ctx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other checks (size, placement, design, structure, grid, crossings, lvs,
electrical, parasitics, corners, macros, constrained, exceptions, sdc, ir,
routing) passed as well. Sign-off read port skew 41.6 ps at SS (bar 50 ps),
IR drop 1.95% on VDD and 1.51% on VSS, leakage 1.60 mW at SS, and mutants
30 of 30 and 18 of 20 (control).

The 1.1 GHz grade, ctx_top_1100
-------------------------------

SIGNOFF PASS with 30 checks and nothing open, the record comparison 18 of 18
against the rows of run rel17r, the goals 3 of 3 (throughput, outline,
power), and the frozen check 3 of 3 (pins, pin order and outline against the
1.0 GHz layout). Its figures equal rel19's.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 519 s
   PASS  slack        42 of 42 items passed, 1746 s
   PASS  bench        20 of 20 items passed, 1806 s
   PASS  rtl          7 of 7 items passed, 4201 s
   PASS  drc          3 of 3 items passed, 6853 s
   PASS  gatesim      24 of 24 items passed, 7047 s
   PASS  mutants      2 of 2 items passed, 7415 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=83527 die_area_um2=36578 cell_area_um2=16030 wire_length_um=8.5516e+05
            power_mw=85.477 period_ns=0.909 setup_slack_ns=0.049053 hold_slack_ns=0.014383
   SIGNOFF PASS ctx_top_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks and hand-off
-----------------------

The grade's own checks passed with rel19's figures: crossings, clock trees
(core_clk skew 67.4 ps, insertion 301.3 ps at SS), SLVT share 8.07%, scan
shift on 21 chains, the reset X check, the census (2,250 spare cells
unchanged since placement, 7,086 hold-only cells), the floorplan and scan
check on the routed layout (82 checks), the timestamp runs at 909.09 ps
(7 of 7) and the crosstalk check (setup +8.5 ps at SS and +118.8 ps at TT,
hold +1.7 ps, input-port hold +8.6 ps).

On the 1.0 GHz layout, with sign-off's extraction: crossings (worst 331.5 ps,
rx_clk1 to core_clk, Gray spread at most 24.1 ps at SS), clock trees
(core_clk skew 73.7 ps and insertion 302.5 ps at SS over 21,140 sinks; rx_clk
at most 13.8 ps and 145.9 ps), SLVT share 5.92%, scan shift on 21 chains,
the reset X check, the census (2,250 spare cells unchanged since placement,
5,717 hold-only cells), the floorplan and scan check on the routed layout
(82 checks, 0 failed), the timestamp runs (7 of 7, -0.561 to +0.502 ns), the
routed lane spread (26.1 ps rx insertion and 28.6 ps Gray path at SS, equal
to rel20r's), the own checks' bad inputs (each failed as expected), and the
crosstalk check (setup +28.5 ps at SS and +183.6 ps at TT, hold +3.8 ps,
input-port hold +11.4 ps) passed.

``make handoff THREADS=8 HANDOFF_RUN=rel20 HANDOFF_NEEDS=finish`` (the
timestamp report made beforehand by ``make timestamp`` in the same clone)
built and read back the 21 views of the 1.0 GHz layout; the six SDC files
read sign-off's worst setup and hold at the printed 0.1 ps (func SS +101.5
and +42.9 ps, func FF +282.7 and +14.1 ps), and the pin order equals
``doc/pin_order.rst``. ``doc/port_timing.rst`` is its table.
