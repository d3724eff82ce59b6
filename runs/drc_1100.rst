DRC draws on the 1.1 GHz grade
==============================

These draws extend DRC coverage of the 1.1 GHz grade's release layout (grade
attempt 3) beyond the 81 windows that sign-off's drc check judges. The layout
is ``build/ctx_top_1100/pnr/final.gds`` with its DEF ``final.def`` (MD5
ce5d85017477719f9a51ef1eea330d0f, GDS MD5 e9126f1dbd296bf8c800229b76f6edea).
Both MD5s were the same before the first probe and after the last draw, and
every draw's report gives the same DEF and GDS digests.

Every run was started from the root of a checkout at commit 61a0ea2, each
with a folder of its own outside the repository::

    signoff run signoff/ctx_top_1100.toml --only drc --seed N -j 3 --out DIR

The default draw (seed 0) is the one that the release run rel19 judged on the
same DEF. Its GDS was merged in rel19's own clone and differs from this one in
digest. Its 81 window files were placed on the grid by
``scripts/drc_windows.py windows`` and give exactly the windows that a probe of
seed 0 gives on this GDS.

Probes
------

The windows of a seed were read from the first two and a half minutes of a
run at ``-j 2``, which writes every window file before the deck starts. The
run was then stopped and its window files placed with
``scripts/drc_windows.py windows --expect 81``. Fifteen seeds were probed (0,
3, 5, 8, 14, 16, 22, 30, 32, 33, 37, 38, 41, 43 and 63). The windows of every
draw were placed again from its own window files as soon as its deck started.

Attempt 3 changed only the hold cells near the pt_in pins at the west edge and
the nets that its ECO rerouted, and the draws follow that. Of the 21 seeds
placed on this layout, 18 drew exactly the windows they drew on attempt 2.
Each of the other three traded one window for one in column 0 or 1, at the
west edge:

.. list-table::
   :header-rows: 1

   * - Seed
     - Window on attempt 2 (column, row)
     - Window on attempt 3 (column, row)
   * - 17
     - 3,6
     - 0,11
   * - 30
     - 23,0
     - 1,7
   * - 37
     - 10,7
     - 0,7

The order was taken again from ``drc_windows.py cover`` over the lists of this
layout. It is attempt 2's order, and seeds 4, 27, 19, 10, 7, 17, 8, 32, 22,
14, 38, 3 and 30 reach 367 windows with seed 0. Seed 43 was queued after them
to leave a margin.

Draws
-----

Fourteen draws finished, two at a time beside the release run and other
sign-off runs. A draw was started only with 16 GB of memory available, and
none had to be stopped for memory. All fourteen passed with no marker outside
the stock rules. Every marker of a draw lies in one of its 81 windows or the
next cell of the grid.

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
   * - rel19
     - 0
     - PASS
     - 0
     - 36,623
     - 16
     - in the whole run
     - 81
   * - seed4
     - 4
     - PASS
     - 0
     - 40,016
     - 18
     - 969
     - 68
   * - seed27
     - 27
     - PASS
     - 0
     - 38,108
     - 18
     - 989
     - 53
   * - seed19
     - 19
     - PASS
     - 0
     - 33,258
     - 15
     - 929
     - 41
   * - seed10
     - 10
     - PASS
     - 0
     - 37,680
     - 16
     - 949
     - 30
   * - seed7
     - 7
     - PASS
     - 0
     - 37,092
     - 15
     - 950
     - 22
   * - seed17
     - 17
     - PASS
     - 0
     - 37,715
     - 16
     - 906
     - 17
   * - seed8
     - 8
     - PASS
     - 0
     - 36,605
     - 18
     - 886
     - 12
   * - seed32
     - 32
     - PASS
     - 0
     - 36,338
     - 16
     - 964
     - 11
   * - seed22
     - 22
     - PASS
     - 0
     - 38,058
     - 16
     - 980
     - 9
   * - seed14
     - 14
     - PASS
     - 0
     - 38,372
     - 18
     - 980
     - 7
   * - seed38
     - 38
     - PASS
     - 0
     - 36,206
     - 17
     - 983
     - 6
   * - seed3
     - 3
     - PASS
     - 0
     - 37,661
     - 18
     - 976
     - 5
   * - seed30
     - 30
     - PASS
     - 0
     - 37,147
     - 16
     - 975
     - 5
   * - seed43
     - 43
     - PASS
     - 0
     - 38,149
     - 16
     - 997
     - 4

Each draw ran the deck on 81 windows. The new windows are counted in the
order of the table. The markers that the check does not judge lie in these
18 rules, all of them named in ``runs/drc_seeds.rst``: GATE.S.1,
LIG.LISD.S.7, LIG.S.4-5, LIG.SDT.S.8, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5,
M8.W.2, NSELECT.W.1, PSELECT.W.1, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2,
V5.M6.AUX.2 and V7.M8.AUX.2.

Coverage
--------

``scripts/drc_windows.py cover`` over seed 0's list and the fourteen draws'
own lists counts 371 of the 403 windows (92%). That passes the 364 windows
that release 1.4 reached.

No other seed was drawn. The probed seeds 37, 5, 16, 33, 41 and 63 would
take the count to 384, and 19 windows were drawn by no probed seed.

The 32 windows that no draw reached are listed below by column and
row. A window is counted as over a memory when its grid cell overlaps the
memory's LEF outline, and as beside one within one cell of it.

.. list-table::
   :header-rows: 1

   * - Where
     - Windows
     - Cells
   * - over a memory
     - 18
     - 4,0 4,1 4,2 5,3 14,0 14,3 19,1 19,2 19,3 25,5 25,8 27,1 27,4 27,5 27,6
       28,1 28,2 28,4
   * - beside a memory
     - 7
     - 19,4 26,0 26,2 26,4 26,5 26,6 28,10
   * - elsewhere
     - 7
     - 2,11 17,12 19,10 20,12 28,12 30,11 30,12

Most of them lie over the payload memories in columns 24 to 28 and between
them, or over the register files of lanes 0, 2 and 3 at the south edge. Four
lie in the north row. These windows were not run. The memories have no
layout and are taken as their LEF pins, as in every drc run.

Earlier layouts
---------------

Two earlier layouts of the grade were drawn before each was replaced by the
next attempt, with the same command and seeds.

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF MD5
     - Seeds passed
     - Windows with seed 0
   * - attempt 1
     - 1b70f683
     - 4, 19, 27, 10, 7 and 17
     - 310
   * - attempt 2
     - 787a593f
     - 4, 19, 27, 10, 7 and 17
     - 311

No draw on either layout had a marker outside the stock rules. On both
layouts the draws of seeds 8 and 32 were stopped without a verdict, and on
attempt 1 those of seeds 22 and 14 as well. Neither layout counts for the
release layout, because each later ECO added cells and rerouted nets.
