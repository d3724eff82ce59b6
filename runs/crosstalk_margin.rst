Setup and hold margin with crosstalk
====================================

This is release 1.1's record. Release 1.2 repairs setup and the input ports'
hold against the same estimate (*Setup and hold margin with crosstalk,
release 1.2*, ``crosstalk_fix.rst``).

Sign-off times the block with the Liberty tables, 5% OCV and one extracted
reading, without crosstalk. This record gives the block's margin when the
router's coupling estimate is added, repairs the hold misses that it shows,
and states the setup shortfall that stays.

How it was measured
-------------------

``make crosstalk`` loads the routed database in the router once per corner,
with both modes, the project's constraints and sign-off's extracted SPEF of
that corner when a sign-off run left one. It times every path twice. The
plain reading is sign-off's (tables only, no factor on late data). The
crosstalk reading turns the router's coupling estimate on, which delays late
edges and hastens early ones by each net's share of coupled wire and by the
neighbours whose switching windows meet it, and it keeps the late-data factor
at 1, since the extra 1.04 of the router's default aim is not the
specification's derate. The script lists the ten worst setup and hold ends in
each mode with their slack in both readings and the coupling share of the
path's nets and of the endpoint's net, taken from the SPEF as coupling
capacitance over total capacitance. It fails when hold with the estimate is
below zero.

Before the ECO
--------------

The routed database before the ECO, which is release 1.0's layout before
fill (its DEF is byte for byte that of commit 2444616), read as follows with
the flow's own extraction. ``make crosstalk-bad`` runs
this same check on that database in every ``make own-checks`` and must fail.

.. code-block:: text

   mode   corner check   no crosstalk  crosstalk  misses  worst endpoint
   func   SS     setup           36.9     -241.4    1029  u_line_out.u_transcoder.out_data[85]$_DFFE_PP_/D
   func   SS     hold            32.0       -1.9       1  u_line_out.u_scrambler.line_valid$_SDFF_PP0_/D
   func   FF     hold             8.7      -38.4     295  u_deskew.g_lane[1].u_ring.u_macro/raddr_in[1]
   shift  FF     hold             8.7      -38.4     337  u_deskew.g_lane[1].u_ring.u_macro/raddr_in[1]
   crosstalk: FAIL worst hold with the estimate -38.4 ps, limit 0.0 ps

Most hold misses end at the inputs of the deskew ring memories. Their pins sit
on the memories' left edge at the end of long M4 wires that run beside other
address and data bits, so 18 to 53% of each path's wire capacitance is
coupled. The estimate also delays the memories' own clock, which comes from
a separate buffer, so the worst end lost 64.5 ps against the plain reading.

The hold ECO
------------

Hold cannot be recovered by a slower clock, so the flow now has an ``eco``
stage between ``route`` and ``finish`` (``flow/eco.tcl``). It loads the
routed database with both modes and corners, extracts the wires, turns the
coupling estimate on, repairs hold to 2 ps with the delay cells, places only
the new cells with every other cell locked, takes the wires off every net
whose pins changed, and routes them again globally and in detail. It then
extracts again and prints both readings:

.. code-block:: text

   before   crosstalk    func_fast    setup    206.3 hold    -38.4 hold misses   295
   before   no_crosstalk func_slow    setup     36.9 hold     32.0 hold misses     0
   after    crosstalk    func_fast    setup    206.7 hold      3.9 hold misses     0
   after    crosstalk    shift_fast   setup    611.7 hold      3.9 hold misses     0
   after    no_crosstalk func_slow    setup     37.0 hold     38.8 hold misses     0
   after    no_crosstalk func_fast    setup    284.4 hold     12.3 hold misses     0

The ECO added 2,742 cells (2,331 HB1xp67, 185 HB2xp67, 142 HB3xp67, 76
HB4xp67 and 8 BUFx2) and resized 88, and 57 cells that were there before
changed place. The detailed router ended with no violation. The stage takes
about two minutes at eight threads, and the flow repeats it exactly.

After the ECO
-------------

Sign-off run full6 (``make signoff`` with ``--record`` on the ECO layout of
commit 9756862) ended in SIGNOFF PASS with 28 checks. ``make crosstalk`` on
that layout with full6's SPEF:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Sign-off reading (ps)
     - With crosstalk (ps)
     - Ends missed with crosstalk
   * - func
     - SS
     - setup
     - +47.9
     - -234.5
     - 794
   * - func
     - SS
     - hold
     - +38.4
     - +22.7
     - 0
   * - func
     - FF
     - setup
     - +286.7
     - +207.8
     - 0
   * - func
     - FF
     - hold
     - +12.2
     - +3.8
     - 0
   * - shift
     - SS
     - setup
     - +495.4
     - +399.7
     - 0
   * - shift
     - FF
     - hold
     - +12.2
     - +3.8
     - 0

The router's timer reads func SS setup 2.9 ps below sign-off's +50.8 ps on
the same SPEF (see the hand-off timing notes in *Crabapple-CTX integration
notes*). Sign-off's own figures moved as follows:

.. list-table::
   :header-rows: 1

   * - Figure
     - full5 (release 1.0)
     - full6 (after the ECO)
   * - Setup, func SS (ps)
     - +50.8
     - +50.8
   * - Hold, func FF (ps)
     - +8.9
     - +12.2
   * - Placed cells
     - 97,757
     - 100,499
   * - Cell area (um2)
     - 15,612
     - 15,782
   * - Power (mW)
     - 82.80
     - 82.87
   * - Wire length (um)
     - 814,194
     - 817,818

The ten worst hold ends with the estimate are all inputs of the register
port's holding registers from the mgmt pins, at +3.8 to +4.8 ps (func and
shift at FF alike):

.. code-block:: text

    crosstalk    plain   path    end  endpoint <- startpoint
          3.8     13.4  35.1%  75.8%  u_mgmt_port.held_wdata[20]$_DFFE_PP_/D <- mgmt_wdata[20]
          3.9     13.8  26.9%  27.1%  u_mgmt_port.held_wdata[17]$_DFFE_PP_/D <- mgmt_wdata[17]
          4.0     12.2  39.6%  41.4%  u_mgmt_port.request_q$_SDFF_PP0_/D <- mgmt_req
          4.2     12.8  44.4%  23.5%  u_mgmt_port.held_wdata[1]$_DFFE_PP_/D <- mgmt_wdata[1]
          4.4     14.2  51.8%  58.0%  u_mgmt_port.held_wdata[22]$_DFFE_PP_/D <- mgmt_wdata[22]
          4.4     14.6  39.3%   2.2%  u_mgmt_port.held_wdata[27]$_DFFE_PP_/D <- mgmt_wdata[27]
          4.6     14.2  29.1%  65.8%  u_mgmt_port.held_wdata[30]$_DFFE_PP_/D <- mgmt_wdata[30]
          4.7     13.3  32.1%  18.2%  u_mgmt_port.held_address[1]$_DFFE_PP_/D <- mgmt_addr[1]
          4.7     13.5  39.2%  59.4%  u_mgmt_port.held_address[7]$_DFFE_PP_/D <- mgmt_addr[7]
          4.8     14.2  30.3%  45.0%  u_mgmt_port.held_wdata[7]$_DFFE_PP_/D <- mgmt_wdata[7]

Setup with crosstalk
--------------------

Setup with the estimate misses by up to 234.5 ps at SS in func, on 794 ends.
It is not repaired in this release. The ten worst paths all run from the FCS
regenerator's CRC register into the transcoder's output register:

.. code-block:: text

    crosstalk    plain   path    end  endpoint <- startpoint
       -234.5    174.4  61.2%  54.9%  u_line_out.u_transcoder.out_data[124]$_DFFE_PP_/D <- u_line_out.u_fcs_regen.fcs_q[3]$_DFFE_PP_/QN
       -228.1    159.8  63.5%  56.4%  u_line_out.u_transcoder.out_data[22]$_DFFE_PP_/D <- u_line_out.u_fcs_regen.fcs_q[25]$_DFFE_PP_/QN
       -227.2    172.3  61.6%  47.9%  u_line_out.u_transcoder.out_data[86]$_DFFE_PP_/D <- u_line_out.u_fcs_regen.fcs_q[25]$_DFFE_PP_/QN
       -225.6    173.6  62.3%  47.6%  u_line_out.u_transcoder.out_data[68]$_DFFE_PP_/D <- u_line_out.u_fcs_regen.fcs_q[3]$_DFFE_PP_/QN
       -222.3    165.1  63.5%  52.1%  u_line_out.u_transcoder.out_data[18]$_DFFE_PP_/D <- u_line_out.u_fcs_regen.fcs_q[25]$_DFFE_PP_/QN
       -221.6    168.9  61.1%  62.0%  u_line_out.u_transcoder.out_data[72]$_DFFE_PP_/D <- u_line_out.u_fcs_regen.fcs_q[3]$_DFFE_PP_/QN
       -219.0    165.4  76.7%  36.1%  u_line_out.u_transcoder.out_data[146]$_DFFE_PP_/D <- u_line_out.u_fcs_regen.fcs_q[21]$_DFFE_PP_/QN
       -212.1    167.6  73.4%  72.1%  u_line_out.u_transcoder.out_data[106]$_DFFE_PP_/D <- u_line_out.u_fcs_regen.fcs_q[21]$_DFFE_PP_/QN
       -199.3    167.8  56.5%  75.4%  u_line_out.u_transcoder.out_data[48]$_DFFE_PP_/D <- u_line_out.u_fcs_regen.fcs_q[3]$_DFFE_PP_/QN
       -198.7    193.1  63.5%  74.3%  u_line_out.u_transcoder.out_data[66]$_DFFE_PP_/D <- u_line_out.u_fcs_regen.fcs_q[25]$_DFFE_PP_/QN

The CRC bits fan out to every lane of the transcoder across the line-side
half of the die, and 56 to 77% of these paths' wire capacitance is coupled.
In the worst path the CRC register's output edge takes 318 ps with a 192 ps
slew under the estimate, and the two AO332 stages 214 and 87 ps. With the
estimate, the block therefore closes at a period of about 1.24 ns at SS. The
integration notes give this as the block's speed margin with crosstalk.

Not checked
-----------

The estimate is the router's, not a sign-off crosstalk analysis, and no
timing window or noise check was run. Only SS and FF were timed with it, not
TT. The 2 ps repair margin covers the change from the repair's estimate to
the routed extraction (+3.9 ps in the flow, +3.8 ps on sign-off's SPEF), not
the 4 to 6 ps by which flat timing at the top reads hold inside a block worse
than the block alone, so a top that also times crosstalk may see hold misses
of up to 2 ps at the register port's inputs.
