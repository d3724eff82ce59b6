Release run rel15: SIGNOFF PASS with --release
==============================================

rel15 is the release 1.4 run. It took commit 13897f7 from a clean clone beside
the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, then
``make handoff THREADS=8 HANDOFF_RUN=rel15``. Synthesis and the flow rebuilt
the layout; the routed DEF has the same MD5 as rel15r's
(6baf844641a5cafe09aa641cc3e1d12a), so rel15r's figures hold for it. The
sign-off command ended in SIGNOFF PASS with 29 checks and nothing open, the
lock, both goals and the record comparison with ``runs/signoff.csv`` (18 of 18
figures within 2%, recorded by rel15r) among them. The project's own checks passed, the
clock tree check on release 1.3's layout (rebuilt by ``make release-1-3``,
95.2 ps, a miss as it must be) and the crosstalk check at SS, TT and FF
included. ``make handoff`` built and read back 21 views, each of the six
stand-alone SDC files equal to sign-off's worst setup and hold at the printed
0.1 ps (func SS +50.0 and +46.8 ps, func FF +278.4 and +15.4 ps).

Before it, rel15r took commit 3c625eb from a clean clone beside the locked
limits through ``make signoff THREADS=8 SIGNOFF_JOBS=6
SIGNOFF_FLAGS=--record``. It ended in SIGNOFF PASS with 28 checks (the record
is written, not compared), wrote ``runs/signoff.csv``, and its own checks
passed, the clock tree check on release 1.3's layout (95.2 ps, a miss as it must be) and the crosstalk check at SS, TT and FF included; ``make signoff`` exited 0. The routed DEF (MD5 6baf844641a5cafe09aa641cc3e1d12a)
equals that of trial t5 in ``clock_skew_1_4.rst``.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        20 of 20 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        8 of 8 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 147 of 69760 compare points rest on 20000 random cycles
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       40 of 40 items passed
   PASS  sdc          27 of 27 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 81 of the die's 403 windows; --seed draws others
           note: 38523 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 90 (control): rtl/ctx_deskew_control.sv:137: '~broken' stuck at 1
           note: survivor 106 (control): rtl/ctx_deskew_output.sv:55: u_deskew.u_control.reading stuck at 1
   PASS  goals        2 of 2 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ctx_top: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of rel15r:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (rel15r)
     - Release 1.3 (rel14r)
   * - Setup, func SS / TT / FF
     - +50.0 / +215.0 / +278.4 ps
     - +58.8 ps at SS
   * - Hold, func SS / TT / FF
     - +46.8 / +28.3 / +15.4 ps
     - +14.1 ps at FF
   * - Setup, shift SS
     - +479.7 ps
     -
   * - Cell area (placed cells)
     - 15,901.9 um2 (101,794), of which the spares 273.4 um2 (2,250)
     - 15,674.7 um2 (100,397)
   * - Power at the sustained workload, leakage at SS
     - 78.91 mW, 1.35 mW
     - 79.47 mW, 1.61 mW
   * - Clock tree power
     - 6.84 mW
     - 6.21 mW
   * - Static drop, VDD / VSS
     - 2.42 % / 1.70 %
     - 1.95 % / 1.46 %
   * - core_clk skew and insertion at SS, real arrivals (``clock_tree.tcl``)
     - 55.3 ps, 288.9 ps
     - 92.5 ps, 320.4 ps
   * - core_clk skew and insertion at FF
     - 44.2 ps, 187.1 ps
     - 56.9 ps, 193.5 ps
   * - rx_clk skew and insertion at SS, worst lane
     - 9.3 ps (rx_clk0), 154.5 ps (rx_clk3)
     - 12.4 ps, 173.8 ps
   * - Port registers off the mean arrival (sign-off), SS / TT / FF
     - 30.9 / 24.5 / 21.7 ps (a pass-through west register)
     - 42.6 ps at SS
   * - SLVT share
     - 2.02 %
     - 6.26 %
   * - Worst crossing, Gray spread at SS
     - 320.3 ps, 30.8 ps
     - 343.1 ps, 45.0 ps
   * - Wire length
     - 861,040 um
     - 847,887 um
   * - Hold-only cells (``make census``)
     - 5,844
     - 7,337

The SLVT share fell from 6.26 to 2.02 % and setup at SS from +58.8 to +50.0
ps (from ``u_parse.input_time`` to the frame tracker's stamp sum). Neither
change was traced to its cause.
