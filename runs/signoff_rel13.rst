Release run rel13: SIGNOFF PASS with --release
==============================================

rel13 is the release 1.2 run. It took commit 667cac1 from a clean clone beside
the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, then
``make handoff THREADS=8 HANDOFF_RUN=rel13``. Synthesis and the flow, with the
setup repair against the crosstalk estimate on the global routes and in the
ECO, rebuilt the layout in about 7 minutes. The routed DEF has the same MD5
as rel13r's (466d4f8c5c11059f97a44dbdd9d34350), so rel13r's figures hold for
it. The sign-off command ended in SIGNOFF PASS with 29 checks and nothing
open, the lock, both goals and the record comparison with ``runs/signoff.csv``
(18 of 18 figures within 2%, recorded by rel13r) among them.

Before it, rel13r took commit ce45705 from a clean clone through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``. It ended in
SIGNOFF PASS with 28 checks (the record is written, not compared), wrote
``runs/signoff.csv``, and its own checks passed; ``make signoff`` exited 0 after
about 80 minutes. In the same clone, ``make crosstalk-bad-release`` rebuilt
release 1.1's layout from d5c5713 and saw the crosstalk check fail on it.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    9 of 9 items passed
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 16 more
   PASS  lvs          7 of 7 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  coverage     3 of 3 items passed
           note: 36 points in constant functions, or in code that constants switch off, are not counted
   PASS  bench        20 of 20 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed
           note: paths that touch fakeram7_256x32, fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        8 of 8 items passed
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x128, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 24 pin shapes on M9
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mgmt_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2 and 1 more
   PASS  clocks       40 of 40 items passed
   PASS  sdc          27 of 27 items passed
   PASS  macros       15 of 15 items passed
   PASS  drc          3 of 3 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 81 of the die's 403 windows; --seed draws others
           note: 36237 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 16 more
           note: not a full proof: 144 of 69760 compare points rest on 20000 random cycles (u_line_out.u_fcs_regen.crc_q[0], u_line_out.u_fcs_regen.crc_q[10], u_line_out.u_fcs_regen.crc_q[11] and 141 more)
   PASS  mutants      2 of 2 items passed
           note: survivor 90 (control): rtl/ctx_deskew_control.sv:137: '~broken' stuck at 1, in the logic of u_deskew.u_control.decide
           note: survivor 106 (control): rtl/ctx_deskew_output.sv:55: u_deskew.u_control.reading stuck at 1 in 'assign issue = reading', in the logic of u_deskew.u_output.issue
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   figures: bench_line_blocks_per_cycle=2 bench_timestamp_deviation_min_ns=-0.57 bench_timestamp_deviation_max_ns=0.425 synth_cells=83281 die_area_um2=36578 core_area_um2=34768 cell_area_um2=16066 wire_length_um=8.2182e+05 power_mw=84.771 period_ns=1 setup_slack_ns=0.085217 hold_slack_ns=0.016339 timed_endpoints=93874 exceptions=18 excepted_endpoints=1172 max_delays_ns=0.8
   SIGNOFF PASS ctx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks then ran in the same clone and all passed: worst
crossing 309.6 ps and Gray write pointer spread at most 27.8 ps at SS,
core_clk 275.2 ps insertion and 41.6 ps skew at SS, 6.92% SLVT, 21 chains
shifted through, no unknown control output after the resets, every own
check failing on its bad input, and the crosstalk check:

.. code-block:: text

   crosstalk: PASS worst setup at SS with the estimate 30.0 ps, limit 0.0 ps
   crosstalk: PASS worst hold with the estimate 2.6 ps, limit 0.0 ps
   crosstalk: PASS worst hold from the input ports at FF with the estimate 8.6 ps, limit 6.0 ps
   crosstalk check on build/ctx_top/pnr/4_routed.odb, before the hold ECO, which must fail
   crosstalk: FAIL worst hold with the estimate -5.6 ps, limit 0.0 ps
   crosstalk: FAIL worst hold from the input ports at FF with the estimate 2.1 ps, limit 6.0 ps
   crosstalk check failed before the ECO as expected

``make signoff`` exited 0 after about 74 minutes. ``make handoff`` then built
the 21 views and read each back in about 17 minutes. Each stand-alone SDC
read sign-off's worst setup and hold against its corner's netlist, SPEF and
Liberty:

.. code-block:: text

   View           Setup  Sign-off      Hold  Sign-off   (ps)
   func_SS         85.2      85.2      46.2      46.2
   func_TT        221.2     221.2      29.4      29.4
   func_FF        276.9     276.9      16.3      16.3
   shift_SS       490.4     490.4      46.2      46.2
   shift_TT       598.5     598.5      29.4      29.4
   shift_FF       655.1     655.1      16.3      16.3
   handoff timing: PASS, 6 views within 1.0 ps of sign-off
   handoff check: PASS, 21 views in build/ctx_top/handoff

``doc/port_timing.rst`` was regenerated from this hand-off build
(``make port-timing``), and ``runs/layout.png`` was drawn by ``make image``
in the same clone.

The mutant draw caught 30 of 30 (one more proved equivalent) and 18 of 20 in
control; mutants 90 and 106 still survive (``mutants_90_106.rst``). Line
coverage is 99.36% and branch coverage 99.01%.

Not run in rel13: the DRC windows outside the default draw (two more seeds ran
on the same layout from rel13r's clone, ``drc_seeds.rst``), and
``make crosstalk-bad-release``, which ran in rel13r's clone.
