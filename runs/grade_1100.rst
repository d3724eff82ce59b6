============================
Closure of the 1.1 GHz grade
============================

The grade is release 1.5's function laid out anew with core_clk at 909 ps
in release 1.4's outline and pins (``doc/grade_1100.rst``). Each attempt was
built by ``make grade`` (synthesis, floorplan, placement, clock trees,
routing, the routed ECO and the GDS, each stage saving a database in
``build/ctx_top_1100/pnr``). Attempt 1 (commit 749d633, DEF MD5 1b70f683,
rebuilt by run rel17r from c746dab with the same MD5) met every timing
target but placed 115 spare clusters instead of release 1.4's 125. Attempt 2
(commit 902e82d, DEF MD5 787a593f) keeps the spare plan, but its input-port
hold with the crosstalk estimate read 5.8 ps against 6 ps on sign-off's
extraction. Attempt 3 pads the input ports further in the routed ECO and was
release 1.6's layout, built from release 1.5's source. Attempt 4 builds the
grade from release 1.7's mended source, with the ECO reading the port
budgets again after each extraction, and is release 1.8's layout.

Worst classes before any fix
============================

Synthesis at 909 ps read -59.5 ps at its worst, with ideal clocks and wires
by fanout. At 1.0 GHz the same synthesis of the patched copy read -44.0 ps,
and that layout closed with +50.0 ps at sign-off, so synthesis's estimate is
pessimistic by more than the 91 ps that the period lost. Its worst ends were
``u_parse.u_ptp_parse.stage3_fold`` from ``u_frame_track.stamp_block``,
``u_ptp_edit.first_sum`` from ``u_ptp_parse.field_checksum`` and the register
counters.

On the first placement, with ideal clocks and the placement's wire estimate
(``make grade-classes``, file ``classes/placed.tsv``), 52 ends lay under
100 ps, none under zero, in 10 classes:

.. code-block:: text

    ends    <0    slack  start -> end
      31     0     47.6  u_line_out.u_fcs_regen.raw_crc[*] -> u_line_out.u_fcs_regen.fcs_q[*]
       1     0     52.1  u_line_out.u_fcs_regen.raw_zeros[*] -> u_line_out.u_fcs_regen.fcs_q[*]
       6     0     63.3  u_parse.u_ptp_edit.first_correction_high[*] -> u_parse.u_ptp_edit.second_checksum[*]
       3     0     85.9  u_parse.u_ptp_edit.first_low[*] -> u_parse.u_ptp_edit.second_checksum[*]
       1     0     87.5  u_parse.u_frame_track.track_shift_high -> u_parse.u_fcs_check.state[*]
       4     0     89.0  u_parse.u_frame_track.track_shift_low -> u_parse.u_fcs_check.state[*]
       1     0     93.9  g_lane[*].u_lane_align.g_vlane[*].u_vlane.vl_block[*] -> ...u_vlane.vl_am
       2     0     94.7  u_parse.u_ptp_edit.ptp_edited -> u_regs.counter[*][*]
       1     0     95.0  u_line_out.u_fcs_regen.half_q[*] -> u_line_out.u_fcs_regen.raw_crc[*]
       2     0     98.1  u_line_out.u_fcs_regen.crc_q[*] -> u_line_out.u_fcs_regen.raw_crc[*]

Release 1.4's placement read +111.4 ps at 1.0 GHz at the same point, so the
placement lost 64 ps of the 91 ps and its repair took back the rest.

Attempt 1: the flow at the target
=================================

The first layout used every repair that the flow already has, each now
aimed at 909 ps: synthesis against the grade's constraints, the placement's
setup repair and the clock tree's repair, which swap cells to a lower
threshold voltage where a path needs it, the early clock branches of release
1.4 as useful skew (west registers, memories and holding registers within
the skew limit), release 1.2's setup repair against the crosstalk estimate on
the global routes, and the routed ECO against the estimate for setup, hold
and input-port hold. The pass-through stages stayed in release 1.4's strips
at the west and east edges.

The flow read the stages as follows (worst func setup at SS in ps, by the
flow's own timer):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.4 at 1.0 GHz
     - Grade at 909 ps
   * - placement, ideal clocks
     - +111.4
     - +47.6
   * - clock trees, after repair
     - +36.7
     - +17.3
   * - global route, after the crosstalk repair
     - +86.3
     - +51.6
   * - routed ECO, with the estimate, before and after
     - 
     - -20.9 (9 ends) and +2.8
   * - routed ECO, hold at FF with the estimate, before and after
     - 
     - -5.2 (39 ends) and +2.5
   * - final
     - +44.1
     - +36.6

The routed ECO put 2,065 hold cells in its first round and 231 in its
second. Sign-off's timer read the layout a little better than the flow, as in
release 1.4 (``runs/timer_correlation.rst``).

Classes on the routed layout
----------------------------

The crosstalk check on the grade's layout with the extraction of a sign-off
run of the same layout (run t0, ``signoff run signoff/ctx_top_1100.toml
--only slack,electrical,frozen``) passed at every corner:

.. code-block:: text

    crosstalk: PASS worst setup at SS with the estimate 2.5 ps, limit 0.0 ps
    crosstalk: PASS worst setup at TT with the estimate 114.4 ps, limit 0.0 ps
    crosstalk: PASS worst hold with the estimate 0.7 ps, limit 0.0 ps
    crosstalk: PASS worst hold from the input ports at FF with the estimate 10.6 ps, limit 6.0 ps

    79 ends under 30 ps with the estimate, 0 under zero, in 9 classes
     ends    <0  estimate    plain  start -> end
       63     0       2.5     36.3  tod_in[*] -> tod[*]
        1     0       5.3    170.8  u_line_out.u_scrambler.line_data[*] -> line_data[*]
        2     0      14.5    342.0  u_passthru.west_q[*] -> u_passthru.east_q[*]
        3     0      15.0    126.3  u_passthru.east_q[*] -> pt_out[*]
        2     0      20.3     93.5  pt_in[*] -> u_passthru.west_q[*]
        1     0      20.7    190.5  scan_in[*] -> u_line_out.u_fcs_regen.entry_data[*]
        5     0      23.6     88.6  u_deskew.g_lane[*].u_write.write_vl[*] -> u_deskew.g_lane[*].u_write.best_time[*]
        1     0      28.3     83.9  u_parse.input_valid -> u_parse.u_frame_track.frame_done
        1     0      29.4     88.0  g_lane[*].u_lane_align.g_vlane[*].u_vlane.vl_block[*] -> ...u_vlane.vl_am

The tightest class is tod_in, whose registers sit in the west tree, clocked
33 ps before the mean, and whose paths are mostly hold cells that keep the
8 ps port hold margin at FF. The worst hold with the estimate is a payload
memory's write data input, the same class as in release 1.4 (+3.5 ps there).
The review's line_ready case (R38) did not appear among the ends under 30 ps.

The pass-through
----------------

The two stages stay in their strips beside their own pins, so the bus
crosses the die in the middle segment. All three segments pass with the
estimate: pt_in to the west register +20.3 ps, west to east +14.5 ps and the
east register to pt_out +15.0 ps. The west registers arrive 33.3 ps before
the mean arrival of the other registers at SS, inside sign-off's 45.45 ps
port register bar. Moving the strips inward would take time from the two
port segments, which are as tight as the middle one, so they were left in
place.

Attempt 1 was signed off in run rel17r (a clean clone of c746dab through
``make grade-signoff`` with ``--record``): SIGNOFF PASS with 29 checks,
setup +37.5 ps, hold +13.8 ps, power 85.5 mW, leakage 1.74 mW at SS, IR drop
2.21%, port skew 27.8 ps. Its own checks passed, and ``runs/signoff.csv``
holds its figures as the grade's record rows.

Attempt 2: release 1.4's spare plan
===================================

Cause. The spare clusters are placed after the timing-driven placement, on a
20 um grid over the core and on a denser grid over the areas of five units
that fixes are likely to touch. Those areas come from the units' placed
cells, so attempt 1's placement gave other areas than release 1.4's. The
PTP edit unit spanned 193.5 to 248.4 um instead of 123.9 to 234.7 um, and
the dense grids got 3 clusters over it instead of 19 (115 clusters and 2,070
cells in all, against 125 and 2,250). The floorplan and scan check did not
count the clusters then.

Fix. The grade's settings (``grade/flow.patch``) fix the five unit areas at
release 1.4's, read in database units from release 1.4's timing-driven
placement, and the spare script takes them from the settings. The grade
then places the same 125 clusters with the same 2,250 cells under the same
names, within 0.3 um of release 1.4's places at the median after
legalization (3.2 um at most). The floorplan and scan check now counts the
clusters and cells against the plan, and fails on attempt 1's layout:

.. code-block:: text

    FAIL  spares: 115 spare clusters and 2070 spare cells (125 and 2250 planned), 0 of them renamed in use
    ok    spares: 125 spare clusters and 2250 spare cells (125 and 2250 planned), 0 of them renamed in use

The extra clusters changed the placement around them, and the flow read the
new layout better at every stage:

.. list-table::
   :header-rows: 1

   * - Stage (worst func setup at SS, ps)
     - Attempt 1
     - Attempt 2
   * - placement, ideal clocks
     - +47.6
     - +62.8
   * - clock trees, after repair
     - +17.3
     - +24.3
   * - global route, after the crosstalk repair
     - +51.6
     - +89.3
   * - routed ECO with the estimate, before
     - -20.9 (9 ends)
     - -57.3 (37 ends)
   * - routed ECO with the estimate, after
     - +2.8
     - +10.0
   * - routed ECO hold at FF with the estimate, after
     - +2.5
     - +3.4
   * - final, plain setup and hold
     - +36.6 and +13.9
     - +44.2 and +14.6
   * - hold cells added by the routed ECO
     - 2,300
     - 3,407
   * - SLVT share
     - 7.44%
     - 8.07%

Where SLVT went
===============

Repair swapped cells to SLVT only where a path needed it.
``scripts/vt_units.py`` reads attempt 2's routed DEF by unit (unnamed cells
take the unit of the nearest named cell):

.. code-block:: text

    unit               cells    SLVT  % unit  % SLVT   leak mW
    lane receive        4913      58    1.18    0.70    0.0170
    lane align         28794    1294    4.49   15.59    0.1625
    deskew             27020    1302    4.82   15.69    0.1779
    parse              13104     850    6.49   10.24    0.1236
    staging             2066     224   10.84    2.70    0.0246
    line out           10837    2484   22.92   29.93    0.2669
    pass-through        6408    1485   23.17   17.89    0.1660
    management          3854     379    9.83    4.57    0.0397
    clock tree          2473     162    6.55    1.95    0.1625
    standard cells    102774    8299    8.07  100.00    1.1532
    memories               7                            0.9023

FCS regeneration in line out holds 2,074 of the 8,299 SLVT cells, which
matches the first placement's worst class (raw_crc to fcs_q). The
pass-through's share is its repeaters and hold cells on the 302 um bus. The
leakage column is the Liberty's default state and reads 1.45 mW on release
1.4's layout by the same method, against sign-off's 1.35 mW.

Attempt 3: input-port hold on sign-off's extraction
===================================================

Cause. The crosstalk check of attempt 2, on the extraction of the grade's
sign-off in run rel18, passed setup (+7.6 ps at SS, +118.2 ps at TT) and hold
(+1.7 ps) but read the first register behind pt_in[144] at 5.8 ps of hold
with the estimate at FF, against the 6 ps that flat timing at the top takes
from a block (pt_in[160] 6.0 ps). The routed ECO pads every input to 8 ps on
the flow's own extraction, where it read no input under 8.1 ps. The ECO
reads the constraints before its extraction, so its port budgets count from
another reference register than sign-off's, and on the grade that cost
2.3 ps.

.. code-block:: text

    Ten worst hold ends from the input ports, func at FF, with the estimate (ps)
           5.8  u_passthru.west_q[144]$_DFF_P_/D <- pt_in[144]
           6.0  u_passthru.west_q[160]$_DFF_P_/D <- pt_in[160]
           6.1  u_passthru.west_q[530]$_DFF_P_/D <- pt_in[530]
    crosstalk: FAIL worst hold from the input ports at FF with the estimate 5.8 ps, limit 6.0 ps

Fix. The grade's settings raise the ECO's input-port hold margin from 8 to
11 ps, which covers the 2.3 ps with room. Placement, clock trees and routing
are unchanged (the routed DEF before the ECO has the same MD5, 7769dfce, in
both attempts). The ECO padded 139 register inputs in its first round where
attempt 2 padded 23, and its setup repair took back what the extra delay
cost.

.. list-table::
   :header-rows: 1

   * - Routed ECO, flow's extraction (ps)
     - Attempt 2
     - Attempt 3
   * - setup at SS with the estimate
     - +10.0
     - +9.9
   * - hold at FF with the estimate
     - +3.4
     - +3.4
   * - input-port hold at FF with the estimate
     - +8.1
     - +11.0
   * - setup and hold, plain
     - +44.2 and +14.6
     - +44.3 and +14.6

Attempt 4: release 1.7's source
===============================

Release 1.8 builds the grade from the 1.0 GHz layout's patched copy, which
has release 1.7's four mends, so that no released configuration keeps a
known defect. Synthesis, placement, clock trees and routing are attempt 3's
scripts on the new source.

The first build of that source (the clone of run rel20r at 1e28143 with the
grade pointed at the patched copy, routed DEF MD5 bf7bc5a7) passed every
sign-off check that ran before the run was stopped, but the crosstalk check
on sign-off's extraction read 4.0 ps of input-port hold at tod_in[40] and
tod_in[57] against 6 ps. The routed ECO had read 11.0 ps at its worst input.

Diagnosis. The ECO reads the constraints when it loads the routed database,
before its extraction. The port budgets count from the register nearest the
mean clock arrival, and on the routed estimate that is another register than
on the extracted wires. On that ECO's result with sign-off's FF extraction
and both corners loaded, tod_in[40] read 11.8 ps with the constraints read
before the SPEF and 5.0 ps with them read again after it. The crosstalk
check, one corner at a time as sign-off, read 4.0 ps.

Fix 1. The grade's ECO reads the constraints again after each extraction
(``grade/flow.patch``), and pads to 10 ps. Run rel21 at a96f0be rebuilt the
grade from a clean clone. Its routed DEF before the ECO has the same MD5 as
the first build's (f9a7e18c), so only the ECO changed. The ECO padded 37
register inputs and stopped after one round with +4.2 ps of setup with the
estimate. The crosstalk check on the flow's extraction then read:

.. code-block:: text

    setup at SS with the estimate   +2.7 ps  tod[35] <- tod_in[35]
    input-port hold at FF           +8.5 ps  tod[20] <- tod_in[20]

The tod_in ports with the least setup (35, 42, 45, 46 and 57, +2.7 to
+4.9 ps) read 15.5 to 16.1 ps of hold at FF, 5.5 to 6.1 ps above the 10 ps
that the ECO pads to. Each had taken one HB1xp67 delay cell, 14.0 ps at FF
and 34.6 ps at SS:

.. code-block:: text

    tod_in[35] -> tod[35], func at FF, with the estimate
       15.08  155.93 v input786/Y (HB1xp67_ASAP7_75t_R)
       40.41  196.34 v hold12837/Y (HB4xp67_ASAP7_75t_R)
       13.96  210.29 v port_hold21393/Y (HB1xp67_ASAP7_75t_R)
       15.54   slack (MET)

Fix 2. The ECO pads with a BUFx2 in L instead, which gave tod_in[35] about
the same hold (11.7 ps at FF in its place) and 10.3 ps more setup at SS.
On the same routed database the ECO padded 37 register inputs in its first
round and one in a second, and ended with +12.3 ps of setup with the
estimate.

.. list-table::
   :header-rows: 1

   * - Flow's extraction, one corner (ps)
     - Fix 1 (pad HB1xp67)
     - Fix 2 (pad BUFx2 in L)
   * - worst input setup at SS with the estimate
     - +2.7 (tod_in[35])
     - +12.2 (tod_in[6])
   * - tod_in[35] setup at SS, hold at FF
     - +2.7, 15.5
     - +13.0, 15.5
   * - input-port hold at FF with the estimate
     - 8.5 (tod_in[20])
     - 10.3 (pt_in[63])

Sign-off's extraction reads some of these nets differently from the flow's.
On fix 1's layout it read tod_in[35]'s setup with the estimate as +15.3 ps
where the flow read +2.7 ps, and tod_in[27]'s as +4.7 ps where the flow read
+5.5 ps, so the release figures below come from sign-off's extraction.

Final figures
=============

Run rel21 signed off the grade from commit 7fc6a6e with
``make grade-signoff THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
(``runs/signoff_rel21.rst``). Its layout is attempt 4 with fix 2 (routed DEF
MD5 50bc4b4f9d6c61061c380497566f1fb2), the layout of the record run rel21r.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (rel21)
     - Target
   * - sign-off
     - SIGNOFF PASS, 30 checks, record 19 of 19
     - PASS with --release
   * - setup and hold, 42 items
     - +53.6 ps (func SS), +14.3 ps (FF)
     - >= 0
   * - with the crosstalk estimate (rel21r's extraction)
     - setup +9.5 ps SS, +119.2 ps TT; hold +1.2 ps; input-port hold +8.6 ps
     - >= 0, >= 6 ps
   * - core_clk skew and insertion, SS
     - 71.4 and 299.1 ps
     - < 80, < 350 ps
   * - rx_clk skew and insertion, SS
     - at most 11.0 and 144.8 ps
     - < 80, < 350 ps
   * - port registers off the mean arrival
     - 39.0 ps
     - 45.45 ps (sign-off)
   * - worst crossing, Gray spread
     - 338.1 ps, 18.0 ps
     - < 800, < 200 ps
   * - SLVT share
     - 9.38% (9,635 cells)
     - <= 28%
   * - power, leakage at SS
     - 87.4 mW, 1.90 mW
     - <= 91 mW
   * - static IR drop
     - VDD 2.27%, VSS 1.43%
     - < 3%
   * - timestamp error at 909.09 ps
     - -0.550 to +0.409 ns at 909.09 ps, 7 of 7 pass
     - +/-2 ns
   * - throughput
     - 2.0 blocks per cycle on the workload and on short frames (2.2 G
       blocks/s)
     - 2.0
   * - CRC, FCS and scrambler proof
     - 475 of 475 bits (rel21r's routed netlist)
     - all
   * - cells placed, cell area
     - 102,770, 16,119.8 um2
     -
   * - hold-only cells
     - 6,381
     -
   * - spare clusters, cells
     - 2,250 spare cells unchanged since placement, in 125 clusters, tied and idle
     - 125, 2,250

The pass-through stages stay in their 10.8 um strips at the west and east
edges beside their pins, and the bus crosses the die between them. On the
release layout the west registers' clock leads the mean of the other
registers by 46.0 ps at SS.

Not run or not closed: a design-rule check of every window (316 of 403 windows in nine draws, no marker outside the stock rules); a
sign-off crosstalk analysis with timing windows (the figures above are the
router's estimate); an MTBF of the synchronizers at 909 ps, for want of the
flip-flops' resolution time constant; a test that kills mutant 18
(``doc/open_items.rst``).
