Release run rel16: SIGNOFF PASS with --release on both configurations
=====================================================================

rel16 is the release 1.5 run. It took commit c4d2174 from a clean clone
beside the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, then
``make handoff THREADS=8 HANDOFF_RUN=rel16``. The flow rebuilt release 1.4's
layout, whose routed DEF has release 1.4's MD5
(6baf844641a5cafe09aa641cc3e1d12a, checked by ``make eco-derive`` before the
ECO starts), and the ECO on it, whose DEF (MD5
e3349c2a7144152675d3a3dedddf74ad) equals the main checkout's build of the same
commit. The sign-off command ran on ``signoff/ctx_top.toml`` and then on
``signoff/ctx_top_eco.toml``.

Release 1.4's layout, ctx_top
-----------------------------

SIGNOFF PASS with 29 checks, nothing open, the figures equal to rel15's and
the record comparison 18 of 18. The locked testbench passed unchanged (bench
20 of 20).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    6 of 6 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  bench        20 of 20 items passed, 237 s
   PASS  slack        42 of 42 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 2369 s
           note: not a full proof: 147 of 69760 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2380 s
   PASS  gatesim      24 of 24 items passed, 2455 s
   PASS  mutants      2 of 2 items passed, 2592 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=83281 die_area_um2=36578 cell_area_um2=15902 power_mw=78.909
            setup_slack_ns=0.04997 hold_slack_ns=0.015355 timed_endpoints=93874
   SIGNOFF PASS ctx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other checks (size, placement, design, grid, crossings, coverage, lvs,
electrical, parasitics, corners, macros, power, routing, exceptions, clocks,
constrained, sdc, ir) passed as well.

Release 1.5's ECO, ctx_top_eco
------------------------------

SIGNOFF PASS with 30 checks and nothing open. The frozen figures count the
spare flip-flop renamed as the RTL's register as one cell removed and one
added, which the ECO's goals allow; the base layers show no change.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  frozen       12 of 12 items passed, 254 s
   PASS  bench        20 of 20 items passed, 384 s
   PASS  slack        42 of 42 items passed, 497 s
   PASS  rtl          7 of 7 items passed, 2122 s
           note: not a full proof: 143 of 69763 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 2261 s
           note: the deck ran on 81 of the die's 403 windows; --seed draws others
           note: 38549 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 2533 s
   PASS  mutants      2 of 2 items passed, 2537 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   frozen figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=194
   figures: synth_cells=83180 cell_area_um2=15902 wire_length_um=8.6292e+05 power_mw=78.929
            setup_slack_ns=0.049967 hold_slack_ns=0.015355 timed_endpoints=93876
   SIGNOFF PASS ctx_top_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks (size, placement, structure, grid, design, crossings, lvs,
coverage, parasitics, electrical, corners, power, macros, ir, routing,
exceptions, constrained, clocks, sdc) passed as well.

Own checks and hand-off
-----------------------

``make signoff`` ended with
``signoff: ctx_top exit 0, ctx_top_eco exit 0, own checks exit 0, ECO own
checks exit 0``. Release 1.4's own checks passed as in rel15, each of their
bad inputs failing as it must (release 1.3's layout for the clock tree check
included). The ECO's are listed in `eco_1_5.rst <eco_1_5.rst>`__.
``make handoff THREADS=8 HANDOFF_RUN=rel16`` built the views from the ECO
layout, read back all 21 (``handoff check: PASS, 21 views in
build/eco/handoff``), and found each stand-alone SDC equal to sign-off's
worst setup and hold at the printed 0.1 ps:

.. code-block:: text

   View           Setup  Sign-off      Hold  Sign-off   (ps)
   func_SS         50.0      50.0      46.8      46.8
   func_TT        216.0     216.0      28.3      28.3
   func_FF        278.3     278.3      15.4      15.4
   shift_SS       479.7     479.7      46.8      46.8
   shift_TT       590.7     590.7      28.3      28.3
   shift_FF       648.6     648.6      15.4      15.4
   handoff timing: PASS, 6 views within 1.0 ps of sign-off

The pin order is unchanged from release 1.4, and ``doc/port_timing.rst`` was
copied from this hand-off (``make port-timing``).
