Why setup misses with the crosstalk estimate
============================================

Release 1.1 meets every sign-off target, but with the router's coupling
estimate its setup reads -234.5 ps at SS in func (``make crosstalk``, full6).
This record finds the cause before any fix. The fix and its runs are in
*Setup and hold margin with crosstalk, release 1.2* (``crosstalk_fix.rst``).

What was read
-------------

Run xd1 is a router session on the release 1.1 routed database
(``5_final.odb`` of full6's build, whose DEF equals rel12's byte for byte),
with full6's SS SPEF from sign-off. It loads the slow corner and both modes as
``make crosstalk`` does and reads every path twice: plain, as sign-off times
it, and with the coupling estimate. It listed every endpoint under +30 ps with
the estimate and every endpoint under +700 ps without it, the worst path in
both readings with slew, load and fan-out, and each net's routed length. Net
layers come from the routed DEF, coupling capacitance and neighbours from the
SPEF, and switching windows (earliest and latest arrival at a net's driver,
plain reading) from the same session. The session's scripts were scratch work
and are not in the repository. From release 1.2 on, ``make crosstalk`` writes the
same class listing on every run.

Every class under +30 ps
------------------------

With the estimate, 1,268 func endpoints read under +30 ps at SS and 792 of
them under zero. Shift has none under +30 ps, and FF none under zero. By
class (start register to end register, bits folded), with the ends under +30
ps, the ends under zero, the worst slack with the estimate and the worst plain
slack of the same ends:

.. code-block:: text

     ends    <0  estimate    plain  class
     153   149   -234.5    133.4 u_line_out.u_fcs_regen.fcs_q[*] -> u_line_out.u_transcoder.out_data[*]
      54    49   -176.5    155.6 u_line_out.u_fcs_regen.entry_position[*] -> u_line_out.u_transcoder.out_data[*]
      30    23   -136.1    209.6 u_line_out.u_fcs_regen.entry_sync[*] -> u_line_out.u_transcoder.out_data[*]
     271   176   -135.3    266.8 u_passthru.west_q[*] -> u_passthru.east_q[*]
      29    13   -130.4    168.5 u_line_out.u_transcoder.out_valid -> u_line_out.u_scrambler.state_q[*]
       1     1   -124.6    125.9 u_line_out.u_transcoder.out_valid -> u_line_out.u_scrambler.line_valid
       2     2   -103.8    193.7 u_line_out.u_scrambler.line_valid -> u_staging.tail_data[*]
       1     1    -92.7    153.4 u_line_out.u_scrambler.line_valid -> line_valid
      50    40    -84.9    149.3 u_staging.block_pick_q[*] -> u_line_out.u_fcs_regen.half_q[*]
     124    96    -82.5    124.5 u_staging.header_pick_q -> u_line_out.u_fcs_regen.upper_q[*]
     117    28    -78.0    117.1 u_deskew.g_lane[*].u_write.write_vl[*] -> u_deskew.g_lane[*].u_ring.u_macro/wdata_in[*]
      94    62    -69.1    177.1 u_line_out.u_transcoder.out_valid -> u_line_out.u_scrambler.line_data[*]
      32    29    -61.9    181.8 u_line_out.u_scrambler.line_valid -> u_line_out.u_fcs_regen.held_data[*]
      24     6    -54.8    136.0 u_parse.u_write_queue.wq_data[*] -> u_staging.holding_data[*]
      28    19    -54.1    163.2 u_staging.header_pick_q -> u_line_out.u_fcs_regen.half_q[*]
       2     2    -48.8    279.5 u_line_out.u_fcs_regen.entry_fcs_here -> u_line_out.u_transcoder.out_data[*]
      13     6    -48.1    167.2 u_deskew.u_control.ref_select[*] -> u_deskew.u_time.snapshot_time[*]
       1     1    -47.0    164.2 u_staging.header_pick_q -> u_line_out.u_fcs_regen.open_q
      18     9    -46.3    151.5 u_deskew.u_time.last_time[*] -> u_deskew.u_output.queue[*][*]
       9     5    -33.5     97.4 u_deskew.g_lane[*].u_write.write_vl[*] -> u_deskew.g_lane[*].u_write.best_vl[*]
      26    20    -33.1     47.9 u_line_out.u_fcs_regen.raw_crc[*] -> u_line_out.u_fcs_regen.fcs_q[*]
      34    31    -32.7     98.5 u_deskew.g_lane[*].u_write.write_vl[*] -> u_deskew.g_lane[*].u_write.best_time[*]
       5     2    -31.7    165.7 u_staging.occupancy_q[*] -> u_staging.holding_data[*]
      10     5    -30.9     99.9 u_deskew.g_lane[*].u_write.write_vl[*] -> u_deskew.g_lane[*].u_write.best_id[*]
      18     4    -30.5    195.0 u_line_out.u_scrambler.line_valid -> u_line_out.u_fcs_regen.entry_data[*]
       4     2    -28.6    198.0 u_staging.tail_data[*] -> u_line_out.u_fcs_regen.half_q[*]
       4     2    -20.9    108.4 u_parse.u_write_queue.wq_data[*] -> u_staging.occupancy_q[*]
       3     3    -19.6    203.7 u_line_out.u_scrambler.line_valid -> u_line_out.u_fcs_regen.entry_position[*]
       1     1    -11.2    162.5 g_lane[*].u_lane_align.g_vlane[*].u_vlane.am_state[*] -> u_regs.reg_rdata[*]
       1     1    -10.9    229.7 g_lane[*].u_lane_align.g_vlane[*].u_vlane.vl_valid -> u_deskew.g_lane[*].u_write.overrun
      11     1     -9.4     99.8 u_line_out.u_fcs_regen.half_q[*] -> u_line_out.u_fcs_regen.raw_crc[*]
       5     3     -5.4     59.0 u_line_out.u_fcs_regen.raw_zeros[*] -> u_line_out.u_fcs_regen.fcs_q[*]
      ... 27 more classes from +0.4 to +27.2 ps, 93 ends, none under zero

All 792 ends under zero are in the 32 classes shown. The miss is not one path: it is
every class whose nets are long, and most of them are in the line output and
on the pass-through bus.

The worst path in both readings
-------------------------------

``fcs_q[3]`` to ``out_data[124]``, stage by stage (times in ps, load in fF).
For this start and end the plain reading is +185.8 ps; the end's worst plain
path, from another CRC bit, reads +174.4 ps.

.. code-block:: text

   stage                          cell        fan-out  load  slew   plain  estimate  gain
   fcs_q[3]/QN                    SDFHx1         3      9.2  151.7  146.0   251.8   +105.8
   rebuffer4648/Y                 INVx2 (LVT)    2     23.6  142.5   83.4   219.6   +136.2
     wire to remap8559/A2                                         26.8    34.7     +7.9
   remap8559/Y                    AO22x1         4      3.8   51.3   87.8   103.0    +15.2
   _112769_/Y                     AO32x1         3      1.8   30.5   61.2    63.6     +2.4
   _112770_/Y                     INVx1          7      5.8   91.2   54.6    74.7    +20.1
   _135963_/Y                     AO32x1         2     11.6  182.4  128.3   239.7   +111.4
   _136246_/Y                     AO221x1        1      5.9   98.9  114.7   131.3    +16.6
   _143002_/Y                     OAI21x1        1      0.8   33.1   32.5    33.5     +1.0
   out_data[124]/D                arrival                        999.8  1420.1   +420.3
   slack                                                         +185.8  -234.5

Three stages take 353 of the 420 ps. Each drives a long net with a weak cell:

.. code-block:: text

   net        driver           length   layers (um)                       coupled     neighbours
   _018560_   fcs_q[3]/QN       41.5 um  M7 31.3, M5 6.0, M3 2.1, rest 2.1  3.69 of  6.93 fF (53%)   39
   net4648    rebuffer4648/Y   144.0 um  M6 78.8, M7 62.3, rest 2.9        12.44 of 22.81 fF (55%)  162
   _075232_   _135963_/Y        44.0 um  M7 30.3, M5 6.6, M6 3.5, rest 3.6  8.30 of 10.59 fF (78%)   68

The slews do not change between the readings: the estimate adds delay by each
net's coupled share and by the neighbours whose switching windows meet it, and
these nets have half to four fifths of their capacitance coupled.

Do the windows meet?
--------------------

Plain switching windows at the drivers (earliest to latest arrival, ps) of the
worst net and its largest neighbours:

.. code-block:: text

   net4648         rebuffer4648/Y   421 to 489    (the worst path's 144 um net)
   line_data[219]  output954/Y      371 to 441    1.00 fF
   net4806         rebuffer4806/Y   422 to 507    0.65 fF
   net10193        rebuffer11732/Y  419 to 620    0.56 fF (line_valid's tree)
   _050892_        remap8612/Y      376 to 595    0.48 fF
   line_data[115]  output839/Y      363 to 427    0.44 fF
   net5687         rebuffer5687/Y   426 to 657    0.38 fF

   _075232_        _135963_/Y       396 to 843    (the insert mux's 44 um net)
   _065487_        _126689_/Y       386 to 780    1.55 fF
   _075157_        _135888_/Y       429 to 842    1.48 fF
   _075151_        _135882_/Y       418 to 833    0.95 fF
   _075162_        _135893_/Y       434 to 865    0.85 fF

All of them are line output nets launched by the same core_clk edge, and every
neighbour's window overlaps the victim's. The coupling comes from many small
neighbours (39 to 162 per net), not from one aggressor, so no single net can
be moved away to cure it.

Why these nets are long
-----------------------

Register places in the routed layout (x and y in um; the core is 298 um wide):

.. code-block:: text

   u_fcs_regen.raw_crc        32 regs  x 194 to 208   y 33 to 44
   u_fcs_regen.fcs_q          32 regs  x 214 to 225   y 33 to 48
   u_fcs_regen.half_q        140 regs  x 195 to 219   y 11 to 31
   u_transcoder.out_valid      1 reg   x 221          y 16
   u_scrambler.line_valid      1 reg   x 223          y 2
   u_transcoder.out_data     257 regs  x 284 to 297   y 8 to 87
   u_scrambler.line_data     257 regs  x 284 to 298   y 24 to 88
   u_scrambler.state_q        58 regs  x 284 to 296   y 29 to 88
   u_passthru.west_q         544 regs  x 2 to 12      y 62 to 118
   u_passthru.east_q         544 regs  x 289 to 298   y 74 to 118

- The line output is split by the staging memories. The tag memory and the two
  payload memories fill the south of the east third, from x 225 to 282 and
  84 um up from the core's bottom edge. The FCS regenerator's registers and the
  transcoder's and scrambler's control registers sit west of them, next to the
  staging reads, and the transcoder's output register and the scrambler sit in
  the 17 um strip east of them, next to the line port. Every net between the
  two halves crosses about 60 um of memory on M5 to M7.
- The FCS insert sits at the cut. Each CRC bit can land in any of the 32 byte
  positions of an entry, and the transcoder places each byte at one of two bit
  offsets, so ``fcs_q[3]`` reaches 56 bits of the transcoder's output register
  (xd1, by path search from the register). ``entry_position`` reaches 256 of
  them, and ``out_valid`` and ``line_valid``, the line output's enables, each
  reach about 1,430 registers on both sides of the memories.
- The pass-through bus runs 290 um from the west strip to the east strip, 544
  bits abreast, mostly on M6, with five INVx1 or INVx2 repeaters a bit. Its
  neighbours are other bits of the same bus, launched on the same edge: the
  windows of ``net7012`` (728 to 851 ps) and its largest neighbour ``net3527``
  (704 to 816 ps) overlap.
- The router's layer choice is already the highest it may use. The long nets
  run on M6 and M7, the top signal layers; M8 and M9 carry the supply straps.
  No higher layer is left, and M6 and M7 over the memories carry the line
  output's, the pass-through bus's and the line data's wires side by side.
- Plain timing saw these paths as easy. The worst path had +185.8 ps without
  the estimate, and the pass-through bus +266.8 ps, so the repairs left an
  SDFHx1 output and an INVx2 to drive 41 and 144 um, and INVx1 repeaters on
  the bus. A stronger driver would have cut the coupled delay, since the
  estimate's added delay grows with the driver's resistance times the coupled
  capacitance.

Cause
-----

The setup miss with the estimate comes from weak drivers on long nets whose
capacitance is half or more coupled to nets that switch in the same window.
The nets are long because the line output straddles the staging memories at
its widest fan-out point (the FCS insert, the transcoder's word mux and the
line output's enables) and because the pass-through bus crosses the die. They
are weak because every repair timed them without the coupling, when they had
120 to 270 ps in hand. Upper layers are used already, and the coupling is
spread over dozens of same-cycle neighbours.

This points to a repair that sees the coupling on the classes that miss with
it, and only there: stronger drivers and buffers on those nets, sized on the
global routes and again on the routed, extracted database. Widening the
spacing of all of these nets, or moving the line output's halves together,
would also act on the cause; the fix record says which of these the runs
needed.

Hold with the estimate
----------------------

Hold with the estimate is +3.8 ps at FF (full6), at the register port's
holding registers behind the mgmt inputs (*Setup and hold margin with
crosstalk*, ``crosstalk_margin.rst``). Flat timing at a top reads hold inside a
block 4 to 6 ps worse than the block alone (*Crabapple-CTX integration
notes*), so the first register behind each input port needs at least 6 ps
with the estimate.
