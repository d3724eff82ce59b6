Release run rel11: SIGNOFF PASS with --release
==============================================

rel11 is the release 1.0 run. It took commit 884e1dc from a clean clone beside
the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, then
``make handoff THREADS=8``. Synthesis and the flow rebuilt the layout in about
10 minutes (synthesis ran again because ``tools/`` had changed, and gave the
same netlist). The routed DEF has the same MD5 as full5's
(3da8720bc5c1db5405bb238b2ee1ec26), so the figures of full5 hold for it. The
sign-off command took about 54 minutes and ended in SIGNOFF PASS with 29
checks, the lock, both goals and the record comparison with
``runs/signoff.csv`` (18 of 18 figures within 2%) among them, and nothing
open.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 16 more
   PASS  crossings    9 of 9 items passed
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
           note: 36 points in constant functions, or in code that constants switch off, are not counted
   PASS  lvs          7 of 7 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeregfile_128x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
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
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 24 pin shapes on M9
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 16 more
           note: not a full proof: 145 of 69760 compare points rest on 20000 random cycles (u_line_out.u_fcs_regen.crc_q[0], u_line_out.u_fcs_regen.crc_q[10], u_line_out.u_fcs_regen.crc_q[11] and 142 mor
   PASS  drc          3 of 3 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 81 of the die's 403 windows; --seed draws others
           note: 35614 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mgmt_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2 and 1 more
   PASS  clocks       40 of 40 items passed
   PASS  sdc          27 of 27 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 90 (control): rtl/ctx_deskew_control.sv:137: '~broken' stuck at 1, in the logic of u_deskew.u_control.decide
           note: survivor 106 (control): rtl/ctx_deskew_output.sv:55: u_deskew.u_control.reading stuck at 1 in 'assign issue = reading', in the logic of u_deskew.u_output.issue
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ctx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks then ran in the same clone (``make own-checks``, part
of ``make signoff``), the crossing check now in the router on the routed
database. All passed, with the same figures as full5: worst crossing 304.1 ps,
Gray write pointer spread at most 28.3 ps, core_clk 275.0 ps insertion and
40.8 ps skew, 3.11% SLVT, 21 chains shifted through, no unknown control output
after the resets. Every check failed on its bad input, the timestamp run's fail
test included. ``make signoff`` exited 0 after 76 minutes.

``make handoff`` then built and read back the 16 views in 5 minutes and
exited 0:

.. code-block:: text

   View                         File                               Size
   routed database              ctx_top.odb                 300,116,035
   GDS                          ctx_top.gds                 161,470,610
   LEF abstract                 ctx_top.lef                     627,818
   Liberty SS                   ctx_top_SS.lib                4,429,247
   Liberty FF                   ctx_top_FF.lib                4,469,351
   netlist                      ctx_top.v                    13,383,397
   netlist with fill and taps   ctx_top_physical.v           46,122,685
   SPEF SS                      ctx_top_SS.spef             116,594,187
   SPEF FF                      ctx_top_FF.spef             116,594,187
   SDC func                     ctx_top_func.sdc                 10,789
   SDC shift                    ctx_top_shift.sdc                13,182
   pin order                    pin_order.rst                    58,913
   crossings SS                 crossings_SS.txt                 41,400
   crossings FF                 crossings_FF.txt                 41,400
   crossing and Gray report     crossings.rpt                    13,745
   timestamp errors             timestamp_error.rpt               1,094
   handoff check: GDS cell ctx_top 302.400 x 120.960 um
   handoff check: PASS, 16 views in build/ctx_top/handoff

Read back against the netlist with the hand-off SPEF, the stand-alone func SDC
gives a worst setup slack of +38.6 ps and hold of +11.1 ps, and the shift SDC
a hold of +1.5 ps. Sign-off reads +50.8 and +8.9 ps (func) on the same
layout. Each stand-alone file takes, for each side of a port delay, the harder
of the SS and FF mean arrivals, and the hand-off extraction gives earlier
clock arrivals than sign-off's. The shift figure was not traced further. The
pin order equals the committed ``doc/pin_order.rst``.

Not run in rel11: the drc draws with other seeds (``drc_seeds.rst``, on the
same DEF) and ``make equiv-crc`` (``equiv_crc.rst``, on full5's routed
netlist, which this run's equals).
