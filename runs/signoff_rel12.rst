Release run rel12: SIGNOFF PASS with --release
==============================================

rel12 is the release 1.1 run. It took commit d5c5713 from a clean clone beside
the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, then
``make handoff THREADS=8 HANDOFF_RUN=rel12``. Synthesis and the flow, the new
hold ECO stage included, rebuilt the layout in about 6 minutes. The routed DEF
has the same MD5 as full6's (db1edeb53c26377bf998b6c022ead9c4), so full6's
figures hold for it. The sign-off command ended in SIGNOFF PASS with 29
checks and nothing open, the lock, both goals and the record comparison with
``runs/signoff.csv`` (18 of 18 figures within 2%, recorded by full6) among
them. ``make signoff`` with the own checks exited 0 after 70 minutes.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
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
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        42 of 42 items passed
           note: paths that touch fakeram7_256x32, fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed
           note: one set of RC rules serves the slow and the fast corner
   PASS  bench        20 of 20 items passed
   PASS  power        8 of 8 items passed
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x128, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 24 pin shapes on M9
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mgmt_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2 and 1 more
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       40 of 40 items passed
   PASS  sdc          27 of 27 items passed
   PASS  rtl          7 of 7 items passed
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 16 more
           note: not a full proof: 145 of 69760 compare points rest on 20000 random cycles (u_line_out.u_fcs_regen.crc_q[0], u_line_out.u_fcs_regen.crc_q[10], u_line_out.u_fcs_regen.crc_q[11] and 142 more)
   PASS  drc          3 of 3 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 81 of the die's 403 windows; --seed draws others
           note: 35709 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 90 (control): rtl/ctx_deskew_control.sv:137: '~broken' stuck at 1, in the logic of u_deskew.u_control.decide
           note: survivor 106 (control): rtl/ctx_deskew_output.sv:55: u_deskew.u_control.reading stuck at 1 in 'assign issue = reading', in the logic of u_deskew.u_output.issue
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ctx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks then ran in the same clone and all passed: worst
crossing 304.2 ps and Gray write pointer spread at most 28.3 ps at SS,
core_clk 275.0 ps insertion and 40.8 ps skew at SS, 3.03% SLVT, 21 chains
shifted through, and no unknown control output after the resets. The
crosstalk check read hold +3.8 ps with the router's estimate on sign-off's
SPEF and setup -234.5 ps at SS in func (``crosstalk_margin.rst``). Every
check failed on its bad input, the crosstalk check on the database before the
hold ECO (-38.4 ps) among them:

.. code-block:: text

   own checks: PASS, every check failed on its bad input
   timestamp_bad: PASS, every bad input failed
   crosstalk: PASS worst hold with the estimate 3.8 ps, limit 0.0 ps
   crosstalk: FAIL worst hold with the estimate -38.4 ps, limit 0.0 ps
   crosstalk check failed before the ECO as expected

``make handoff`` then built and read back the 21 views in 17 minutes and
exited 0. It carried sign-off's SPEF, since rel12's report names this DEF, and
each stand-alone SDC read back sign-off's worst setup and hold at the 0.1 ps
that it prints (the gate is 1 ps):

.. code-block:: text

   View           Setup  Sign-off      Hold  Sign-off   (ps)
   func_SS         50.8      50.8      38.4      38.4
   func_TT        224.0     224.0      19.8      19.8
   func_FF        277.5     277.5      12.2      12.2
   shift_SS       495.8     495.8      38.4      38.4
   shift_TT       602.2     602.2      19.8      19.8
   shift_FF       657.4     657.4      12.2      12.2
   handoff timing: PASS, 6 views within 1.0 ps of sign-off

.. code-block:: text

   View                         File                               Size
   routed database              ctx_top.odb                 301,886,546
   GDS                          ctx_top.gds                 162,609,850
   LEF abstract                 ctx_top.lef                     627,818
   Liberty SS                   ctx_top_SS.lib                4,451,845
   Liberty FF                   ctx_top_FF.lib                4,460,682
   netlist                      ctx_top.v                    13,605,660
   netlist with fill and taps   ctx_top_physical.v           46,065,415
   SPEF SS                      ctx_top_SS.spef             185,134,823
   SPEF TT                      ctx_top_TT.spef             185,134,823
   SPEF FF                      ctx_top_FF.spef             185,134,823
   SDC func SS                  ctx_top_func_SS.sdc              11,435
   SDC func TT                  ctx_top_func_TT.sdc              11,433
   SDC func FF                  ctx_top_func_FF.sdc              11,448
   SDC shift SS                 ctx_top_shift_SS.sdc             13,913
   SDC shift TT                 ctx_top_shift_TT.sdc             13,910
   SDC shift FF                 ctx_top_shift_FF.sdc             13,925
   pin order                    pin_order.rst                    58,913
   crossings SS                 crossings_SS.txt                 41,400
   crossings FF                 crossings_FF.txt                 41,400
   crossing and Gray report     crossings.rpt                    13,745
   timestamp errors             timestamp_error.rpt               1,094
   handoff check: GDS cell ctx_top 302.400 x 120.960 um
   handoff check: PASS, 21 views in build/ctx_top/handoff

The pin order equals the committed ``doc/pin_order.rst``, and
``doc/port_timing.rst`` is this build's table (``make port-timing``).

Not run in rel12 itself: two more drc draws (seeds 1 and 2, run afterwards on
the same DEF with ``--only drc``, both PASS, ``drc_seeds.rst``),
``make equiv-crc`` (run on full6's routed netlist, which equals this
run's, ``equiv_crc.rst``), and ``make mutant-proof``, which CI runs. A dry run
of ``.ci/run`` on a clean clone of 735759c with an empty HOME passed in 11
minutes.
