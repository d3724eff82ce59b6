DRC over more of the die
========================

The sign-off command's drc check runs the kit's deck on 81 of the die's 403
windows, drawn by a seed. full5 judged one draw. Four more draws ran on the
same layout with ``signoff run signoff/ctx_top.toml --only drc --seed N -j 3``,
each with its own ``--out``, from a checkout whose DEF equals full5's (commit
2444616, flow run exp1, same MD5 as the DEF of full5 and of rel11). The GDS of
that checkout was merged from the same DEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - Verdict
     - Markers outside the stock rules
     - Markers in stock rules
     - Time (s)
   * - full5
     - default
     - 81
     - PASS
     - 0
     - 35,614
     - in the whole run
   * - drc_seed1
     - 1
     - 81
     - PASS
     - 0
     - 36,527
     - 1,579
   * - drc_seed2
     - 2
     - 81
     - PASS
     - 0
     - 36,785
     - 1,608
   * - drc_seed3
     - 3
     - 81
     - PASS
     - 0
     - 34,850
     - 1,316
   * - drc_seed4
     - 4
     - 81
     - PASS
     - 0
     - 36,976
     - 1,326

The windows were told apart by the centre of each window's clipped layout on a
31 x 13 grid of the die, in a scratch script that is not part of the project.
By that count the five draws covered 232 distinct windows of the 403 (58% of
the die). The count found 80 distinct windows in full5's draw, where the check
reports 81, so it may undercount by one.

No marker fell outside the rules that stock blocks break too, so nothing was
left to fix. The markers that the check does not judge lie in these rules,
summed over the five draws: V5.M6.AUX.2, M1.S.2, LIG.S.4-5, V7.M8.AUX.2,
V2.M3.AUX.2, M8.W.2, M4.S.5, V4.M5.AUX.2, M5.S.5, LIG.LISD.S.7, V0.S.1,
GATE.S.1, V1.S.4, M4.S.3, M4.S.4, NSELECT.W.1, LIG.SDT.S.8, PSELECT.W.1 and
GATE.ACTIVE.S.4.

Not run: the remaining 171 windows. The memories have no layout and are taken
as their LEF pins, as in every drc run.

Release 1.1
-----------

The hold ECO of release 1.1 added 2,742 cells and rerouted their nets, so two
more draws ran on the rel12 layout (DEF MD5 db1edeb5, the same as full6's),
with the same command at commit d46b673. Both passed with no marker outside
the stock rules:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - Verdict
     - Markers outside the stock rules
     - Markers in stock rules
     - Time (s)
   * - rel12
     - default
     - 81
     - PASS
     - 0
     - 35,709
     - in the whole run
   * - drc12_seed1
     - 1
     - 81
     - PASS
     - 0
     - 36,699
     - 1,166
   * - drc12_seed2
     - 2
     - 81
     - PASS
     - 0
     - 36,810
     - 1,176

By the same window count, the three draws on the rel12 layout covered 178
distinct windows of the 403. Every marker lies in a rule named above. The
other windows of the rel12 layout were not run.

Release 1.2
-----------

The crosstalk repairs of release 1.2 resized and added cells and rerouted
their nets, so two more draws ran on the rel13r layout (the same layout as
rel13), from the rel13r clone of commit ce45705 with the same command. Both
passed with no marker outside the stock rules:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Windows
     - Verdict
     - Markers outside the stock rules
     - Markers in stock rules
     - Time (s)
   * - rel13r
     - default
     - 81
     - PASS
     - 0
     - 36,237
     - in the whole run
   * - drc13_seed1
     - 1
     - 81
     - PASS
     - 0
     - 36,975
     - 1,174
   * - drc13_seed2
     - 2
     - 81
     - PASS
     - 0
     - 37,431
     - 1,172

By the same window count, the three draws on the release 1.2 layout covered
179 distinct windows of the 403. Every marker lies in a rule named above. The
other windows of the release 1.2 layout were not run.

Release 1.3 probes
------------------

On release 1.3's layout, the windows that a seed draws were read from the
first minutes of a run, which writes every window file before the deck
starts, and the run was then stopped. The same seed on the same layout draws
the same windows at any ``-j``, and a draw with no seed is seed 0. The draw
is not fixed by the seed and the die alone: on the layout before the ECO,
seed 1 drew 80 of the same 81 windows. It is weighted, and windows mostly
over a memory came up about a fifth as often as the rest. Seeds 0 to 50
together reach 393 of the 403 windows. One full draw there (seed 1, ``-j 4``)
passed with no marker outside the stock rules in 1,002 s.

``scripts/drc_windows.py`` places each window file of a draw on the die's
31 x 13 grid by the cell whose window leaves no shape beyond reach, where the
older centre count put a window over a memory on its neighbour (so the 80
windows counted for full5's draw above were 81). It fails on an unreadable or
truncated window file, two files on one cell and an empty folder.

Release 1.4
-----------

Thirteen more draws ran on the release 1.4 layout, from the scratch clone of
trial t5, whose routed DEF equals rel15r's and rel15's (MD5 6baf8446) and
whose GDS was merged from it by the same script. The three GDS files differ
in MD5, and their shapes were not compared. The draws ran with ``signoff run signoff/ctx_top.toml --only drc --seed N -j 4``
and an ``--out`` of their own. The seeds were taken in the greedy order that
the release 1.3 probes gave. Every draw passed with no marker outside the
stock rules, and every marker lies in a rule named above:

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Verdict
     - Markers outside the stock rules
     - Markers in stock rules
     - Time (s)
     - New windows
   * - rel15r
     - default (0)
     - PASS
     - 0
     - 38,523
     - in the whole run
     - 81
   * - drc15_seed4
     - 4
     - PASS
     - 0
     - 40,391
     - 949
     - 67
   * - drc15_seed27
     - 27
     - PASS
     - 0
     - 38,773
     - 919
     - 54
   * - drc15_seed19
     - 19
     - PASS
     - 0
     - 35,043
     - 980
     - 41
   * - drc15_seed11
     - 11
     - PASS
     - 0
     - 40,022
     - 973
     - 29
   * - drc15_seed32
     - 32
     - PASS
     - 0
     - 37,978
     - 994
     - 23
   * - drc15_seed15
     - 15
     - PASS
     - 0
     - 40,006
     - 967
     - 19
   * - drc15_seed47
     - 47
     - PASS
     - 0
     - 39,816
     - 940
     - 14
   * - drc15_seed26
     - 26
     - PASS
     - 0
     - 40,754
     - 1,091
     - 9
   * - drc15_seed35
     - 35
     - PASS
     - 0
     - 39,098
     - 914
     - 7
   * - drc15_seed14
     - 14
     - PASS
     - 0
     - 39,556
     - 927
     - 5
   * - drc15_seed30
     - 30
     - PASS
     - 0
     - 37,681
     - 1,050
     - 5
   * - drc15_seed37
     - 37
     - PASS
     - 0
     - 39,551
     - 853
     - 6
   * - drc15_seed39
     - 39
     - PASS
     - 0
     - 37,123
     - 808
     - 4

``scripts/drc_windows.py cover`` counts 364 of the 403 windows between the
fourteen draws (90%). The new windows in the table are in the order of that
count, which puts seed 37 before 14 and 30. The 39 windows that no draw
reached are listed by that script; most lie over or beside the memories.
They were not run. Each draw took 808 to 1,091 s at ``-j 4``, so the further
draws that release 1.3's probes call for would take some six hours, and ten
windows were drawn by no seed up to 50.
