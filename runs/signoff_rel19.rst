Release run rel19: SIGNOFF PASS with --release on the three configurations
==========================================================================

rel19 is the release 1.6 run. It took commit 61a0ea2 from a clean clone
beside the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, which
rebuilt the three layouts and signed them off one after the other, the grade
first. It ended with

.. code-block:: text

   signoff: ctx_top_1100 exit 0, ctx_top exit 0, ctx_top_eco exit 0, grade own checks exit 0, own checks exit 0, ECO own checks exit 0

The routed DEFs have these MD5 sums:

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed DEF MD5
     - Equal to
   * - release 1.4, ``build/ctx_top/pnr/final.def``
     - 6baf844641a5cafe09aa641cc3e1d12a
     - release 1.4's (checked by ``make eco-derive``)
   * - release 1.5's ECO, ``build/eco/pnr/final.def``
     - e3349c2a7144152675d3a3dedddf74ad
     - release 1.5's
   * - the grade, ``build/ctx_top_1100/pnr/final.def``
     - ce5d85017477719f9a51ef1eea330d0f
     - attempt 3 (``runs/grade_1100.rst``)

The 1.1 GHz grade, ctx_top_1100
-------------------------------

SIGNOFF PASS with 30 checks and nothing open, the record comparison 18 of 18
against the rows of run rel17r (attempt 1's layout) and the goals 3 of 3
(throughput, outline, power).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  frozen       3 of 3 items passed, 272 s
   PASS  slack        42 of 42 items passed, 586 s
   PASS  bench        20 of 20 items passed, 657 s
   PASS  rtl          7 of 7 items passed, 1389 s
           note: not a full proof: 140 of 69763 compare points rest on 20000 random cycles
   PASS  power        8 of 8 items passed, 1703 s
   PASS  clocks       40 of 40 items passed, 1712 s
   PASS  drc          3 of 3 items passed, 2342 s
           note: 36623 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 2364 s
   PASS  mutants      2 of 2 items passed, 2584 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=83527 die_area_um2=36578 cell_area_um2=16030 wire_length_um=8.5516e+05
            power_mw=85.477 period_ns=0.909 setup_slack_ns=0.049053 hold_slack_ns=0.014383
   SIGNOFF PASS ctx_top_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks (size, placement, design, structure, grid, crossings,
coverage, lvs, electrical, parasitics, corners, macros, constrained,
exceptions, sdc, ir, routing) passed as well. The frozen check held the
pins, the pin order and the outline to release 1.4's routed DEF. Its
figures count the new layout's differences from release 1.4's cells (7,680
added, 6,651 removed), which the grade's configuration does not bound.

The grade's own checks (``make grade-own-checks``) passed: crossings (worst
315.1 ps, Gray spread 34.7 ps at SS), clock trees (core_clk skew 67.4 ps,
insertion 301.3 ps at SS), SLVT share 8.07%, scan shift on 21 chains, the
reset X check, the census (2,250 spare cells unchanged since placement,
7,086 hold-only cells), the floorplan and scan check on the routed layout
(82 checks, 125 spare clusters and 2,250 cells), the timestamp runs at
909.09 ps (7 of 7, -0.550 to +0.409 ns) and the crosstalk check (setup
+8.5 ps at SS and +118.8 ps at TT, hold +1.7 ps, input-port hold +8.6 ps).
``make grade-equiv-crc`` in the same clone proved 475 of 475 bits.

Release 1.4's layout, ctx_top
-----------------------------

SIGNOFF PASS with 29 checks, nothing open, the record comparison 18 of 18
and the locked testbench unchanged (bench 20 of 20). The project's own
checks passed, their bad inputs included (release 1.3's layout for the clock
tree check, the layout before the ECO for the crosstalk check).

.. code-block:: text

   PASS  bench        20 of 20 items passed, 285 s
   PASS  slack        42 of 42 items passed, 702 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ctx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.5's ECO, ctx_top_eco
------------------------------

SIGNOFF PASS with 30 checks and nothing open, frozen 12 of 12 on release
1.4's routed DEF, the goals 7 of 7 and the record 18 of 18.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 290 s
   PASS  frozen       12 of 12 items passed, 363 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ctx_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Hand-off
--------

In the same clone, ``make grade-handoff THREADS=8 HANDOFF_RUN=rel19`` built
the grade's 21 views into ``build/ctx_top_1100/handoff`` and read each back:

.. code-block:: text

   View           Setup  Sign-off      Hold  Sign-off   (ps)
   func_SS         49.1      49.1      43.4      43.4
   func_TT        149.2     149.2      26.3      26.3
   func_FF        199.9     199.9      14.4      14.4
   shift_SS       484.9     484.9      43.4      43.4
   shift_TT       593.3     593.3      26.3      26.3
   shift_FF       650.2     650.2      14.4      14.4
   handoff timing: PASS, 6 views within 1.0 ps of sign-off
   handoff check: PASS, 21 views in build/ctx_top_1100/handoff

Its pin order equals ``doc/pin_order.rst``, and its port tables are
``doc/port_timing_1100.rst``. ``make handoff THREADS=8 HANDOFF_RUN=rel19
SIGNOFF_DIR=...`` built release 1.5's 21 views again from the ECO layout,
with run rel16's sign-off extraction of that same layout because rel19's ECO
sign-off had not finished then; its six SDC files equal that sign-off at the
printed 0.1 ps (func SS +50.0 and +46.8 ps).
