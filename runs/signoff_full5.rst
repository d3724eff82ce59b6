Fifth whole sign-off: SIGNOFF PASS with the outline goal
========================================================

full5 took commit 2444616 from a clean clone beside the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``. Synthesis and
the flow took 7 minutes and the sign-off command about 55. It ended in SIGNOFF PASS with 28 checks passed, the lock check and both
goals among them (the die area of 36,578 um2 against at most 36,600, and the
drain rate).

What changed since full4: the locked limits' outline goal (df26992), the
router's timing aim set to sign-off's reading and hold repaired to 8 ps
(a8beb91, 2444616, ``timer_correlation.rst``). The RTL is frozen at 32e8e2d
and unchanged, and synthesis gave the same 83,281 cells.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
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
   PASS  electrical   13 of 13 items passed
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed
           note: paths that touch fakeram7_256x32, fakeram_256x128, fakeregfile_128x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed
           note: one set of RC rules serves the slow and the fast corner
   PASS  coverage     3 of 3 items passed
           note: 36 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        8 of 8 items passed
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x128, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  bench        20 of 20 items passed
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 24 pin shapes on M9
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mgmt_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2 and 1 more
   PASS  clocks       40 of 40 items passed
   PASS  sdc          27 of 27 items passed
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 81 of the die's 403 windows; --seed draws others
           note: 35614 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 16 more
           note: not a full proof: 145 of 69760 compare points rest on 20000 random cycles (u_line_out.u_fcs_regen.crc_q[0], u_line_out.u_fcs_regen.crc_q[10], u_line_out.u_fcs_regen.crc_q[11] and 142 mor
   PASS  mutants      2 of 2 items passed
           note: survivor 90 (control): rtl/ctx_deskew_control.sv:137: '~broken' stuck at 1, in the logic of u_deskew.u_control.decide
           note: survivor 106 (control): rtl/ctx_deskew_output.sv:55: u_deskew.u_control.reading stuck at 1 in 'assign issue = reading', in the logic of u_deskew.u_output.issue
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctx_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures written to ``runs/signoff.csv`` by this run, against full4:

.. list-table::
   :header-rows: 1

   * - Figure
     - full4 (7bc2ead)
     - full5 (2444616)
   * - Setup slack, worst mode and corner (ps)
     - +134.7
     - +50.8
   * - Hold slack, worst mode and corner (ps)
     - +8.7
     - +8.9
   * - Placed cells
     - 100,883
     - 97,757
   * - Cell area (um2)
     - 15,988
     - 15,612
   * - Wire length (um)
     - 855,085
     - 814,194
   * - Power (mW)
     - 83.2
     - 82.8
   * - Static drop VDD, VSS
     - 2.45 %, 1.35 %
     - 1.99 %, 1.10 %
   * - DRC markers outside the stock rules
     - 0
     - 0

The bench figures in ``runs/signoff.csv`` were renewed afterwards with
``signoff run ... --only bench --record`` at commit dd1fb12 and later, once the
skew runs moved to exactly 180 ns (timestamp deviation -0.57 to +0.425 ns).
The tb changes after 2444616 (0e6dc98, 0db813f, dd1fb12) change no layout
input. The rtl check's note lists 145 undecided points, which
``equiv_crc.rst`` proves on this run's routed netlist.

Own checks
----------

``make own-checks`` ran after the sign-off command in the same clone, on the
same layout with the sign-off command's extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``crossings.tcl``
     - PASS at SS and FF. Worst crossing 304.1 ps (rx_clk2 to core_clk, SS),
       worst Gray write pointer spread 28.3 ps (lane 2, SS).
   * - ``clock_tree.tcl``
     - PASS. core_clk 275.0 ps insertion and 40.8 ps skew over 21,107 sinks,
       the memories included. rx_clk0 to rx_clk3 at most 156.5 ps insertion
       (rx_clk3) and 27.6 ps skew (rx_clk0). Worst clock slew 71.6 ps.
   * - ``vt_share.py``
     - PASS. 3.11% SLVT.
   * - ``scan_shift.py``
     - PASS. 21 chains traced against the flow's chain list and shifted
       through, 1,572 cycles, no mismatch.
   * - ``xprop.py``
     - PASS. 1,098 samples after the resets, none with an unknown control
       output.
   * - ``tests/run_own_checks_fail.sh``
     - Every check failed on its bad input.

The whole ``make signoff`` took 80 minutes 48 seconds and exited 0. The
timestamp run's fail test joined the own checks after 2444616 and is recorded
in ``timestamp_error.rst``.
