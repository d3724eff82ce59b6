Fourth whole sign-off: SIGNOFF PASS
===================================

full4 took commit 7bc2ead, with the RTL frozen at 32e8e2d, from a clean clone
through ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``. The
flow took 8 minutes, the sign-off command 57 and the project's own checks 26
(the scan shift simulation alone 8), 91 minutes in all. The clone had no locked
copy beside it, so lock read N/A (its line is left out of the excerpt below).
In the project's checkout the lock check passed 2 of 2 items on the same RTL,
bench and constraints, in the run mc2, which also passed design, bench,
coverage and mutants.

What changed since full3: the parse unit's terminate-block fix (32e8e2d), the
bench sending those messages in every fcs run (cc90926), the M9 strap pairs
beside each memory edge (18f30dd, 12d365b), and the freeze. Synthesis gave
83,288 cells, and the core grew to 298.08 x 116.64 um.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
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
   PASS  bench        20 of 20 items passed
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
   PASS  coverage     3 of 3 items passed
           note: 36 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        8 of 8 items passed
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeregfile_128x64, fakeram_256x128, fakeram7_256x32 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  macros       15 of 15 items passed
   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 24 pin shapes on M9
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       40 of 40 items passed
   PASS  constrained  19 of 19 items passed
           note: timed by set_max_delay alone, with no port budget: core_rst_n, mgmt_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2 and 1 more
   PASS  sdc          27 of 27 items passed
   PASS  rtl          7 of 7 items passed
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 16 more
           note: not a full proof: 141 of 69760 compare points rest on 20000 random cycles (u_line_out.u_fcs_regen.crc_q[0], u_line_out.u_fcs_regen.crc_q[10], u_line_out.u_fcs_regen.crc_q[11] and 138 mor
   PASS  routing      6 of 6 items passed
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128, fakeregfile_128x64
           note: the deck ran on 81 of the die's 403 windows; --seed draws others
           note: 41171 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed
           note: survivor 90 (control): rtl/ctx_deskew_control.sv:137: '~broken' stuck at 1, in the logic of u_deskew.u_control.decide
           note: survivor 106 (control): rtl/ctx_deskew_output.sv:55: u_deskew.u_control.reading stuck at 1 in 'assign issue = reading', in the logic of u_deskew.u_output.issue
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctx_top: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures written to ``runs/signoff.csv`` by this run include setup slack
+134.7 ps and hold slack +8.7 ps over every mode and corner, 83.2 mW, 83,281
synthesized cells and 855,085 um of wire. Static drop fell from 3.27% (full3)
to 2.45% on VDD and 1.35% on VSS with the new strap pairs.

The project's own checks, on the same layout with the sign-off command's
extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``crossings.tcl``
     - PASS at SS and FF. Worst crossing 320.4 ps (rx_clk3 to core_clk, SS),
       worst Gray write pointer spread 19.4 ps (lane 2).
   * - ``clock_tree.tcl``
     - PASS. core_clk 266.0 ps insertion and 31.3 ps skew over 21,107 sinks,
       the memories included. rx_clk0 to rx_clk3 at most 138.7 ps and 14.2 ps.
       Worst clock slew 69.8 ps.
   * - ``vt_share.py``
     - PASS. 100,883 standard cells, 5.33% SLVT, 6.87% LVT.
   * - ``scan_shift.py``
     - PASS. 21 chains traced against the flow's chain list and shifted
       through, 1,572 cycles.
   * - ``xprop.py``
     - PASS. 1,098 samples after the resets, none with an unknown control
       output.
   * - ``tests/run_own_checks_fail.sh``
     - Every check failed on its bad input.

Two mutants of the control draw survive, 90 and 106, both in the deskew's
handling of an alignment loss. The README gives the reasoning that finds no
port on which they show.

Release run
-----------

release1 ran ``signoff run signoff/ctx_top.toml --release -j 6`` in the
project's checkout at commit 3fd1ca0, on the layout that the flow rebuilt there
from the same files (the flow's reports equal full4's). It took 47 minutes.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ctx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in full4.
