Setup and hold margin with crosstalk, release 1.2
=================================================

Release 1.1 read -234.5 ps of setup at SS with the router's coupling estimate
and +3.8 ps of hold at FF. *Why setup misses with the crosstalk estimate*
(``crosstalk_diagnosis.rst``) found the cause: weak drivers on long nets whose
capacitance is half or more coupled to nets that switch in the same window,
across the staging memories in the line output and along the pass-through
bus, left so because every repair timed them without the coupling. This record
gives the fix, the runs that decided it and its cost.

The fix
-------

All of it is in one run, x4, and in the flow from commit 0121842 on:

- **Setup repair with the estimate on the global routes.** ``flow/route.tcl``
  repairs setup as before, then again with the coupling estimate on
  (``hook_crosstalk_setup``) and with the repair allowed 20% of area for 1% of
  the period. Only the ends that miss with the estimate take part, 1,253 of
  them in x4, so the repair sizes and buffers the drivers of exactly the long
  coupled nets that the diagnosis found, and leaves the rest of the block as
  plain timing left it. The estimate then goes off again for hold repair.
- **Setup repair with the estimate in the routed ECO.** The estimate on the
  global routes reads the line output about 70 to 85 ps better than the routed
  extraction does (x1: +13.0 ps by the repair's estimate, -71.3 ps routed), so
  the ECO stage (``flow/eco.tcl``) now repairs setup against the estimate on
  the extracted routes, to a margin of 10 ps, before its hold repair. New
  cells are placed with every other cell held, and the touched nets are routed
  again, as for hold.
- **Hold at the input ports.** After its hold repair to 2 ps, the ECO puts a
  delay cell in front of every register input behind an input port whose hold
  with the estimate at FF reads under 8 ps, the 6 ps flat-timing loss plus the
  2 ps margin of the hold repair, and times again, up to three rounds.
- **The check.** ``make crosstalk`` now fails on setup under zero at SS in
  func and shift, on hold under zero, and on hold from the input ports under
  6 ps at FF. It lists every setup end under +30 ps by class.

The candidates that the runs did not need stay out: the line output's halves
were not moved together, the CRC register was not copied, and no net got a
wider spacing. Run x1 had the repair's own rule for long late nets turned on
(``wide_late_nets``), and it gave no net a rule, so it was left out of x4.

The runs that decided it
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Setup with the estimate, func SS (ps)
     - Plain setup, func SS (ps)
     - Result
   * - xd1
     - release 1.1, read only
     - -234.3 (-234.5 on sign-off's SPEF, 792 ends under zero)
     - +37.0
     - the diagnosis
   * - x1
     - setup repair with the estimate on the global routes; hold ECO as in 1.1
     - -71.3 (8 ends: 5 CRC to transcoder, one each on the pass-through bus,
       the deskew write to ring and the entry sync)
     - +82.0
     - failed; the global-route estimate reads the CRC class too well
   * - x2
     - release 1.1's routed design, setup repair with the estimate (10 ps
       margin) in a scratch copy of the ECO script only, 4 threads
     - -102.2
     - +38.4
     - failed; on routed wires the repair only resizes (418 cells) and stops at
       -60 ps by its own reading
   * - x3
     - x1's routed design with x2's ECO script, 4 threads
     - +8.9
     - +81.8
     - passed; 28 cells resized for 10 ends
   * - x4
     - x3 in the flow, with the input-port hold cells (commit 0121842, 8
       threads)
     - +22.3
     - +78.5
     - passed, the release layout

Every row reads the flow's own extraction after the ECO, and the plain column
is the router's timer, which reads func SS setup up to 20 ps under sign-off.
x4 reads hold +2.9 ps with the estimate at FF and +8.5 ps from the input ports
(func +10.6, shift +8.5); 26 register inputs behind input ports took a delay
cell. The clean clone rel13r rebuilt x4's layout byte for byte (the ECO's DEF
has the same MD5).

Path classes before and after
-----------------------------

Each class of the diagnosis that read under zero with the estimate, before
(xd1, release 1.1) and after (rel13r, the release 1.2 layout), both with the
estimate at SS in func on sign-off's SPEF. The after column is the worst end
of the class among the ends whose worst path is from that class; "over" means
that no end's worst path from that class reads under +300 ps any more.

.. code-block:: text

   before  ends<0  after   class (u_line_out. left off)
   -234.5   149    +39.7   u_fcs_regen.fcs_q -> u_transcoder.out_data
   -176.5    49    +40.5   u_fcs_regen.entry_position -> u_transcoder.out_data
   -136.1    23    +53.0   u_fcs_regen.entry_sync -> u_transcoder.out_data
   -135.3   176    +30.0   u_passthru.west_q -> u_passthru.east_q
   -130.4    13   +185.9   u_transcoder.out_valid -> u_scrambler.state_q
   -124.6     1     over   u_transcoder.out_valid -> u_scrambler.line_valid
   -103.8     2   +162.3   u_scrambler.line_valid -> u_staging.tail_data
    -92.7     1    +69.0   u_scrambler.line_valid -> line_valid (port)
    -84.9    40    +70.0   u_staging.block_pick_q -> u_fcs_regen.half_q
    -82.5    96    +73.0   u_staging.header_pick_q -> u_fcs_regen.upper_q
    -78.0    28    +41.4   u_deskew write_vl -> deskew ring memory wdata_in
    -69.1    62   +178.7   u_transcoder.out_valid -> u_scrambler.line_data
    -61.9    29   +172.1   u_scrambler.line_valid -> u_fcs_regen.held_data
    -54.8     6   +269.1   u_parse.u_write_queue.wq_data -> u_staging.holding_data
    -54.1    19    +53.6   u_staging.header_pick_q -> u_fcs_regen.half_q
    -48.8     2    +83.8   u_fcs_regen.entry_fcs_here -> u_transcoder.out_data
    -48.1     6   +154.0   u_deskew.u_control.ref_select -> u_deskew.u_time.snapshot_time
    -47.0     1   +149.2   u_staging.header_pick_q -> u_fcs_regen.open_q
    -46.3     9   +121.0   u_deskew.u_time.last_time -> u_deskew.u_output.queue
    -33.5     5    +66.7   u_deskew write_vl -> write best_vl
    -33.1    20    +55.1   u_fcs_regen.raw_crc -> u_fcs_regen.fcs_q
    -32.7    31    +67.8   u_deskew write_vl -> write best_time
    -31.7     2   +184.5   u_staging.occupancy_q -> u_staging.holding_data
    -30.9     5    +71.6   u_deskew write_vl -> write best_id
    -30.5     4     over   u_scrambler.line_valid -> u_fcs_regen.entry_data
    -28.6     2     over   u_staging.tail_data -> u_fcs_regen.half_q
    -20.9     2   +121.1   u_parse.u_write_queue.wq_data -> u_staging.occupancy_q
    -19.6     3     over   u_scrambler.line_valid -> u_fcs_regen.entry_position
    -11.2     1   +102.8   lane align am_state -> u_regs.reg_rdata
    -10.9     1   +214.7   lane align vl_valid -> deskew write overrun
     -9.4     1    +61.8   u_fcs_regen.half_q -> u_fcs_regen.raw_crc
     -5.4     3    +67.2   u_fcs_regen.raw_zeros -> u_fcs_regen.fcs_q

No class moved under zero, and none other moved under +30 ps: the worst end
with the estimate is a pass-through bit at +30.0 ps, and ``make crosstalk``
lists no other end under +30 ps in func and none in shift. Release 1.1's
worst plain path, from ``raw_crc`` into ``fcs_q`` (+50.8 ps at sign-off),
reads +55.1 ps with the estimate now. Sign-off's worst plain path is now in
the parse unit's FCS check, at +85.2 ps.

Cost on each class's worst path
-------------------------------

The repairs change the paths rather than add a block of logic, so the cost is
shown on the worst path with the estimate between each class's registers: the
cells that drive it, their area and the routed length of its nets, before
(xd1) and after (rel13r), read in one router session on each layout.

.. code-block:: text

   class                                slack (ps)         cells    cell area (um2)  wire (um)
                                        before   after    bef aft    before  after    before  after
   fcs_q -> transcoder out_data         -234.5   +39.7      8  11     1.093  1.356     283.6  223.3
   entry_position -> out_data           -183.4   +40.5     10  12     1.268  1.473     271.9  256.6
   entry_sync -> out_data               -136.1   +53.0     11  10     1.298  1.327     411.0  122.8
   pass-through west_q -> east_q        -135.3   +30.0      6   7     0.612  0.729     314.3  290.2
   out_valid -> scrambler state_q       -130.4  +181.6     11   9     1.108  1.181     408.0  400.6
   line_valid -> staging tail_data      -103.8  +162.3     10  11     1.152  1.371     510.3  361.5
   block_pick_q -> fcs_regen half_q      -84.9   +70.0     11  12     1.196  1.298     378.4  368.3
   header_pick_q -> fcs_regen upper_q    -82.5   +73.0     13  20     1.604  2.158     254.8  322.5
   deskew write_vl -> ring wdata_in      -78.0   +41.4      9  12     1.035  1.487     202.1  264.1
   out_valid -> scrambler line_data      -69.1  +170.2      9   9     1.035  0.977     336.9  279.1

The worst paths gained one to three stages or larger cells, and some nets
were routed shorter once their drivers were split.

Cost on the block
-----------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - full6, release 1.1
     - rel13r, release 1.2
     - Change
   * - Placed cells
     - 100,499
     - 102,791
     - +2,292
   * - Buffers and inverters
     - 28,351
     - 32,314
     - +3,963
   * - Delay cells (HB)
     - 7,541
     - 5,850
     - -1,691
   * - Cell area (um2)
     - 15,781.6
     - 16,065.7
     - +284.1 (+1.8%)
   * - SLVT share
     - 3.03%
     - 6.92%
     - +3.89 points
   * - Power at the workload, SS (mW)
     - 82.87
     - 84.77
     - +1.90 (+2.3%)
   * - Leakage (mW)
     - 1.90
     - 2.14
     - +0.24
   * - Wire length (um)
     - 817,818
     - 821,825
     - +4,007 (+0.5%)
   * - Static IR drop, VDD and VSS
     - 1.99% and 1.10%
     - 1.97% and 1.23%
     -
   * - Setup, func SS, no crosstalk (ps)
     - +50.8
     - +85.2
     - +34.4
   * - Hold, FF, no crosstalk (ps)
     - +12.2
     - +16.3
     - +4.1

The cell counts by kind come from the routed DEFs. On the global routes the
repair with the estimate resized 8,196 cells (2,868 larger, 909 smaller and
4,419 to another threshold voltage), added 147 buffers and took out 16, and
rebuilt 22 small cones of logic. The same call also repaired hold against the
estimate, with 3,598 plain buffers, since the delay cells are barred until the
hold repair that follows; that hold repair then added 1,545 delay cells where
release 1.1's added 2,307. The ECO added 1,994 hold cells and 26 input-port
delay cells and resized 32 cells, where release 1.1's added 2,742.

With the estimate
-----------------

``make crosstalk`` on the release 1.2 layout with sign-off's SPEF (rel13r, the
own checks of ``make signoff``):

.. code-block:: text

   mode   corner check   no crosstalk  crosstalk  misses  worst endpoint
   func   SS     setup           85.2       30.0       0  u_passthru.east_q[47]$_DFF_P_/D
   func   SS     hold            46.2       37.3       0  u_deskew.g_lane[0].u_fetch.g_head[1].head_block[59]$_DFF_P_/D
   func   FF     setup          286.2      249.1       0  u_line_out.u_scrambler.line_valid$_SDFF_PP0_/D
   func   FF     hold            16.3        2.6       0  u_staging.u_payload_low.u_macro/wd_in[36]
   shift  SS     setup          490.4      396.3       0  g_lane[3].u_lane_rx.word[35]$_DFF_P_/D
   shift  SS     hold            46.2       37.3       0  u_deskew.g_lane[0].u_fetch.g_head[1].head_block[59]$_DFF_P_/D
   shift  FF     setup          655.1      607.6       0  g_lane[3].u_lane_rx.word[35]$_DFF_P_/D
   shift  FF     hold            16.3        2.6       0  u_staging.u_payload_low.u_macro/wd_in[36]

   crosstalk: PASS worst setup at SS with the estimate 30.0 ps, limit 0.0 ps
   crosstalk: PASS worst hold with the estimate 2.6 ps, limit 0.0 ps
   crosstalk: PASS worst hold from the input ports at FF with the estimate 8.6 ps, limit 6.0 ps

The input-port hold reads +10.3 ps in func (``pt_in[445]``, then the mgmt
holding registers from +10.7 ps) and +8.6 ps in shift (``rx_data2[18]`` into
lane 2's receive register). The worst hold with the estimate is now at the
payload memories' write data, +2.6 ps, inside the block.

How the input-port hold is measured
-----------------------------------

The check and the ECO take every input port but the clocks and the scan
enable, find the hold paths from them with the estimate at FF in each mode,
and judge the worst, which ends at the first register (or memory pin) behind
the port. The limit is the upper end of the 4 to 6 ps by which flat timing at
a top read hold inside a block worse than the block alone (*Crabapple-CTX
integration notes*, Margin with crosstalk). The ECO aims 2 ps higher, as its
hold repair does, for the change from its estimate to the routed extraction.

The check fails on bad inputs
-----------------------------

- ``make crosstalk-bad`` (in the own checks) on the routed design before the
  ECO, rel13r: ``FAIL worst hold with the estimate -5.6 ps`` and ``FAIL worst
  hold from the input ports at FF with the estimate 2.1 ps``, as it must.
- ``make crosstalk-bad-release`` rebuilt release 1.1's layout from commit
  d5c5713 up to its ECO and ran the new check on it with the ECO's extraction
  (in rel13r's clone): ``FAIL worst setup at SS with the estimate -234.3 ps``
  and ``FAIL worst hold from the input ports at FF with the estimate 3.9 ps``,
  while hold anywhere passed at +3.9 ps. It takes about ten minutes, so it is
  not among the own checks.

Not checked
-----------

The estimate is still the router's, not a sign-off crosstalk analysis with
timing windows and noise. TT was not timed with it. The setup margin with it
is +30.0 ps on the pass-through bus and +39.7 ps in the line output, so a top
whose crosstalk analysis is harsher than the estimate by more than that would
still see misses there. Hold with the estimate inside the block is +2.6 ps,
at the payload memories' write data; the flat-timing loss was asked of the
input ports only.
