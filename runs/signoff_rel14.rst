Release run rel14: SIGNOFF PASS with --release
==============================================

rel14 is the release 1.3 run. It took commit 5c05c2a from a clean clone beside
the locked limits through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--release``, then
``make handoff THREADS=8 HANDOFF_RUN=rel14``. Synthesis and the flow rebuilt
the layout in about 10 minutes; the routed DEF has the same MD5 as rel14r's
(c48d1f0321032ef6fc432d5c4be2ee17), so rel14r's figures hold for it. The
sign-off command ended in SIGNOFF PASS with 29 checks and nothing open, the
lock, both goals and the record comparison with ``runs/signoff.csv`` (18 of 18
figures within 2%, recorded by rel14r) among them. The project's own
checks passed, the crosstalk check and its bad input included, and
``make handoff`` built and read back 21 views in about 17 minutes, each of
the six stand-alone SDC files equal to sign-off's worst setup and hold at the
printed 0.1 ps (func SS +58.8 and +42.9 ps, func FF +260.1 and +14.1 ps).

Before it, rel14r took commit a99ead2 from a clean clone through
``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``. It ended in
SIGNOFF PASS with 28 checks (the record is written, not compared), wrote
``runs/signoff.csv``, and its own checks passed, the crosstalk check and its
bad input included; ``make signoff`` exited 0 after about 60 minutes. An
earlier record run of commit bc3c261 was stopped when sign-off could not read
its netlist back, because a clock buffer and its output net had one name;
a99ead2 renames the nets.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        20 of 20 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    9 of 9 items passed
   PASS  coverage     3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  macros       15 of 15 items passed
   PASS  power        8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       40 of 40 items passed
   PASS  sdc          27 of 27 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 81 of the die's 403 windows; --seed draws others
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 139 of 69760 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed
           note: survivor 90 (control): rtl/ctx_deskew_control.sv:137: '~broken' stuck at 1
           note: survivor 106 (control): rtl/ctx_deskew_output.sv:55: u_deskew.u_control.reading stuck at 1
   PASS  goals        2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS ctx_top: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of rel14r (the same layout): setup +58.8 ps at SS and hold +14.1 ps at
FF, both modes; cell area 15,674.7 um2 over 100,397 placed cells; power at the
sustained workload 79.47 mW with 1.61 mW of leakage; static drop 1.95% on VDD
and 1.46% on VSS; core_clk insertion 320.4 ps and skew 52.5 ps at the intended
arrivals (raw spread 92.5 ps); port registers at most 42.6 ps off the mean
arrival at SS; SLVT share 6.26%; worst crossing 343.1 ps and Gray spread 45.0
ps at SS; with the crosstalk estimate, setup +19.8 ps at SS, hold +6.6 ps and
input-port hold +7.0 ps at FF. The comparison with release 1.2 is in
``recovery_1_3.rst``.
