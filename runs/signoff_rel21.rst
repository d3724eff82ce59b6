Release run rel21: release 1.8
==============================

rel21 is the release 1.8 run. Its clone of commit a96f0be was made beside
the locked limits with an empty build folder, and
``make -j 2 finish grade-finish THREADS=8`` built both layouts from the
patched copy. The clone then took the later commits one by one, and make
redid only the stages whose inputs had changed:

.. list-table::
   :header-rows: 1

   * - Commit
     - Command
     - Result
   * - a96f0be
     - ``make -j 2 finish grade-finish THREADS=8``
     - 1.0 GHz routed DEF MD5 4cd68567, release 1.7's; the grade's pilot
       layout, DEF 8d2f5723 (``runs/grade_1100.rst``, Fix 1)
   * - 7006dad
     - ``make grade-finish THREADS=8``
     - the grade again from its floorplan, since the flow's patch changed;
       routed DEF MD5 50bc4b4f9d6c61061c380497566f1fb2
   * - d128137
     - ``signoff run signoff/ctx_top_1100.toml -j 8 --record`` (run rel21r)
     - SIGNOFF PASS, 29 checks; 17 figures written to ``runs/signoff.csv``
   * - 7fc6a6e (the rows)
     - ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``
     - stopped: the grade's sign-off was killed for memory (below)
   * - 7fc6a6e
     - ``make grade-signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 checks; the grade's own checks exit 0; the call printed ``signoff: ctx_top_1100 exit 0, grade own checks exit 0``
   * - 7fc6a6e
     - ``make grade-handoff THREADS=8 HANDOFF_RUN=rel21``
     - 21 views read back; the six SDC files equal to sign-off at the printed 0.1 ps (func SS +53.6 and +45.5 ps, func FF +199.7 and +14.3 ps); pin order equal to ``doc/pin_order.rst``

During the record run, a ``make grade-crosstalk`` started without
``THREADS=8`` began to redo the grade's floorplan and placement at four
threads, because the thread count is one of a stage's inputs. It was stopped
within a minute. The final DEF, GDS and database, which sign-off reads, were
not rewritten. The release call then redid the floorplan and placement at
eight threads, and the placed database came out the same as before, since
make kept the clock tree stage, whose input it is.

The first release call ran both sign-offs side by side at ``-j 6``. The
grade's was killed by the kernel's out-of-memory killer after its grid check,
about ten minutes in (exit 137, ``Out of memory: Killed process ...
(python3) ... anon-rss:14359096kB``). The call, the 1.0 GHz sign-off beside
it and the grade's own checks, which had started without sign-off's
extraction, were stopped. The grade's sign-off and own checks then ran alone
through ``make grade-signoff``. The Makefile's note on memory now says that
``-j 6`` is too much for two runs on a 47 GB machine.

The 1.0 GHz layout was not signed off again at this commit. Its routed DEF
is release 1.7's (MD5 4cd68567), and its sign-off, own checks and hand-off
are run rel20's (``runs/signoff_rel20.rst``). Its RTL, constraints, flow and
sign-off configuration did not change since release 1.7.

The grade, ctx_top_1100
-----------------------

SIGNOFF PASS with 30 checks and nothing open: frozen 3 of 3 against the
1.0 GHz layout, the bench 20 of 20 with release 1.7's four cases, the goals
3 of 3 (power 87.4 mW against 91 mW), and the record 19 of 19 against run
rel21r's rows.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        20 of 20 items passed, 272 s
   PASS  equiv        6 of 6 items passed, 339 s
   PASS  frozen       3 of 3 items passed, 421 s
   PASS  coverage     3 of 3 items passed, 457 s
   PASS  crossings    9 of 9 items passed, 715 s
   PASS  lvs          7 of 7 items passed, 784 s
   PASS  slack        42 of 42 items passed, 943 s
   PASS  power        8 of 8 items passed, 2080 s
   PASS  ir           2 of 2 items passed, 2493 s
   PASS  clocks       40 of 40 items passed, 2950 s
   PASS  rtl          7 of 7 items passed, 3040 s
           note: not a full proof: 139 of 69859 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 3220 s
           note: the deck ran on 81 of the die's 403 windows; --seed draws others
           note: 38710 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3398 s
   PASS  gatesim      24 of 24 items passed, 3403 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_line_blocks_per_cycle=2 bench_short_frame_blocks_per_cycle=2
            synth_cells=83487 die_area_um2=36578 cell_area_um2=16120 wire_length_um=8.5329e+05
            power_mw=87.361 period_ns=0.909 setup_slack_ns=0.053573 hold_slack_ns=0.014342
   SIGNOFF PASS ctx_top_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks (size, placement, structure, grid, design, parasitics,
electrical, corners, macros, routing, exceptions, constrained, sdc) passed
too. Port registers lie at most 39.0 ps off the mean clock arrival (bar
45.45 ps), static IR drop is 2.27% on VDD and 1.43% on VSS, and leakage at
SS is 1.90 mW. The mutants check caught 29 of 30 of the whole-design draw
(bar 85%) and 18 of 20 of the control draw (bar 70%). Survivors 90 and 106
are the control draw's known pair, and survivor 18 is listed in
``doc/open_items.rst`` (Mutant 18 at the grade's period).

Own checks
----------

``make grade-own-checks``, run by the same call on sign-off's extraction,
passed every check:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - crossings, SS and FF
     - worst 338.1 ps (rx_clk2 to core_clk), Gray pointer spread at most
       18.0 ps
     - < 800 ps, < 200 ps
   * - clock trees, SS
     - core_clk skew 71.4 ps and insertion 299.1 ps over 21,140 sinks;
       rx_clk at most 11.0 and 144.8 ps; clock pin slew at most 76.8 ps
     - < 80 ps, < 350 ps
   * - SLVT share
     - 9.38% of 102,770 cells
     - <= 28%
   * - scan shift, reset X check
     - 21 chains shift; 1,098 samples, no unknown control output
     - pass
   * - census
     - 2,250 spare cells kept their cell and place since placement;
       6,381 hold-only cells
     -
   * - floorplan and scan check on the routed layout
     - 82 checks, 0 failed (125 clusters, 2,250 spare cells)
     - 0 failed
   * - timestamp runs at 909.09 ps
     - 7 of 7 pass, -0.550 to +0.409 ns
     - +/-2 ns
   * - routed lane spread
     - rx insertion 26.5 ps, Gray path 18.2 ps at SS (16.2 and 7.8 ps at
       FF)
     - measured
   * - crosstalk estimate
     - setup +9.5 ps at SS (tod_in), +119.2 ps at TT; hold +1.2 ps;
       input-port hold 8.6 ps at FF
     - >= 0, >= 6 ps

The CRC, FCS and scrambler cut proof on rel21r's routed netlist (the same
layout) passed 475 of 475 next-state bits (``runs/equiv_crc.rst``). A dry
run of ``.ci/run`` with an empty HOME on a clean clone of f97832b, which
differs from 7fc6a6e only in ``tools/README.rst``, passed in 626 s (run
ci24).

What was not run
----------------

The 1.0 GHz layout's sign-off and own checks at this commit (above). DRC
beyond 316 of the grade's 403 windows: besides seed 0 of the sign-off, the
draws of seeds 1, 2, 4, 7, 10, 17, 19 and 27 ran with ``signoff run
signoff/ctx_top_1100.toml --only drc --seed N -j 2`` (``-j 3`` for seeds 1
and 2), each with no marker outside the rules that stock blocks break too,
and ``scripts/drc_windows.py cover`` counts 316 windows between the nine.
Seeds 4, 27, 19, 7, 17 and 10 came from release 1.6's cover order. No single make call ran both sign-offs and all own
checks to exit 0.
