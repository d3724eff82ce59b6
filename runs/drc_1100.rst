DRC draws on the 1.1 GHz grade
==============================

These draws extend DRC coverage of the 1.1 GHz grade's layout (release 1.6)
beyond the 81 windows that sign-off's drc check judges. The layout is
``build/ctx_top_1100/pnr/final.gds`` with its DEF ``final.def`` (MD5
1b70f683143c3bd2fbbc07c8c28693f2, GDS MD5 c711e6723b703762e83fa15698e023c1).
Both MD5s were the same before the first probe and after the last draw, and
the six draws' reports give the same DEF and GDS digests.

Every run was started from the checkout's root, each with a folder of its own
outside the repository::

    signoff run signoff/ctx_top_1100.toml --only drc --seed N -j 3 --out DIR

The default draw (seed 0) is the one that sign-off run rel17r judged. Its GDS
was merged in rel17r's own clone from the same DEF and differs from this one
in digest. Its 81 window files were placed on the grid by
``scripts/drc_windows.py windows`` and give exactly the windows that a probe of
seed 0 gives on this GDS.

Probes
------

The windows of a seed were read from the first two and a half minutes of a
run at ``-j 2``, which writes every window file before the deck starts. The
run was then stopped and its window files placed with
``scripts/drc_windows.py windows --expect 81``. Sixty-three seeds were probed
(0 to 51, 53 to 57, 59 to 61, 63, 67 and 69), and each drew 81 windows. Seeds
52, 58, 62 and 65 were stopped before their window files were written and
have no list.

Release 1.4's seeds do not carry over. On this layout they reach 353 of the
403 windows, so the order was taken again from ``drc_windows.py cover`` over
all probed seeds. The 63 seeds together reach 393 windows.

Draws
-----

Six draws finished, two at a time beside other sign-off runs. All six
passed with no marker outside the stock rules. The windows of seeds 7 and 17
were placed again from the draw's own window files and equal their probes.
For the other four, each marker lies in or next to a window of the probe.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Verdict
     - Markers outside the stock rules
     - Markers in stock rules
     - Stock rules hit
     - Time (s)
     - New windows
   * - rel17r
     - 0
     - PASS
     - 0
     - 35,820
     - 16
     - in the whole run
     - 81
   * - seed4
     - 4
     - PASS
     - 0
     - 38,708
     - 18
     - 959
     - 68
   * - seed19
     - 19
     - PASS
     - 0
     - 32,860
     - 15
     - 949
     - 51
   * - seed27
     - 27
     - PASS
     - 0
     - 36,835
     - 18
     - 1,010
     - 42
   * - seed10
     - 10
     - PASS
     - 0
     - 36,683
     - 16
     - 1,018
     - 28
   * - seed7
     - 7
     - PASS
     - 0
     - 35,874
     - 14
     - 1,039
     - 23
   * - seed17
     - 17
     - PASS
     - 0
     - 36,419
     - 16
     - 1,005
     - 17

The markers that the check does not judge lie in these 18 rules, all of
them named in ``runs/drc_seeds.rst``: GATE.S.1, LIG.LISD.S.7, LIG.S.4-5,
LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, M8.W.2, NSELECT.W.1,
PSELECT.W.1, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and
V7.M8.AUX.2.

Coverage
--------

``scripts/drc_windows.py cover`` counts 310 of the 403 windows between the
seven draws (77%). That is short of the 364 windows that release 1.4 reached.

The draws of seeds 8 and 32 were stopped from outside the run with 67 and 48
of their windows done, and those of seeds 22 and 14 a few minutes later with
19 and 12 done. None of the four left a verdict, so none of their windows is
counted, and no further draw was started after that.

To reach 364 you can run seeds 8, 32, 22, 14, 38, 3 and 30, in that order,
which the probes put at 365 windows. Seeds 43, 37, 5, 16 and 33 would take it
to 378, and the whole cover over the probed seeds ends at 393 with 30 draws.
Ten windows were drawn by no probed seed (columns and rows 14,0 14,3 19,1 26,2
26,5 26,6 27,4 28,1 28,4 and 28,12).

The 93 windows that no finished draw reached are listed below by column and
row. A window is counted as over a memory when its grid cell overlaps the
memory's LEF outline, and as beside one within one cell of it.

.. list-table::
   :header-rows: 1

   * - Where
     - Windows
     - Cells
   * - over a memory
     - 42
     - 4,0 4,1 4,2 5,3 9,0 9,1 14,0 14,1 14,2 14,3 18,3 19,0 19,1 19,2 19,3
       24,0 24,1 24,4 24,6 24,7 24,8 25,0 25,2 25,4 25,5 25,6 25,7 25,8 27,1
       27,2 27,3 27,4 27,5 27,6 27,7 27,8 28,0 28,1 28,2 28,3 28,4 28,8
   * - beside a memory
     - 20
     - 8,0 10,0 10,2 10,3 10,4 12,0 14,4 19,4 22,5 23,6 23,7 26,0 26,2 26,3
       26,4 26,5 26,6 26,7 28,10 29,10
   * - elsewhere
     - 31
     - 0,4 2,11 2,12 3,8 4,8 5,6 6,6 6,12 9,12 12,12 13,5 13,12 14,10 16,1
       16,2 17,12 18,10 19,10 20,5 20,12 21,5 21,7 21,8 22,6 22,7 28,11 28,12
       29,11 30,8 30,11 30,12

Two thirds of them lie over or beside a memory, most over and between the
two payload memories in columns 24 to 28 and over the four register files at
the south edge. Nine more lie in the north row. These windows were not run.
The memories have no layout and are taken as their LEF pins, as in the other
drc runs.
