Timer correlation between the flow and sign-off
===============================================

On the layout of commit 7bc2ead the flow's final report read +33.2 ps of setup
at SS in func, and sign-off read +134.7 ps. Hold at FF read +3.7 ps in the flow
and +8.7 ps in sign-off. This record pairs the ten worst core_clk paths of each
timer, finds the cause of the gap, and gives the margin that the block has
after the fix.

How it was measured
-------------------

The routed database of 7bc2ead (5_final) was loaded in the router as the
flow's finish stage loads it, with both modes, both corners and the flow's own
extracted SPEF. The worst endpoints were then read again with the timing aim
changed in the same session, and once more with sign-off's extracted SPEF of
the release1 run read for each corner (``read_spef -corner``). Sign-off's
figures come from the release1 run on the same layout.

The cause
---------

The router's hook set the default timing aim, which adds two things that
sign-off does not do. Late data get a factor of 1.04 on top of the Liberty
tables and the 5% derate, and a coupling estimate delays late edges and
hastens early ones by the switching of neighbouring wires. Sign-off times by
the tables alone, with one extracted reading and no crosstalk. The flow was
therefore pessimistic, and most on the long CRC nets of the line output, which
carry the largest coupling share.

The ten worst setup paths of sign-off (func, SS), with the flow's slack at the
same endpoint:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Sign-off (ps)
     - Flow, default aim
     - Flow, sign-off's aim
     - Flow, sign-off's aim and SPEF
   * - u_parse.u_ptp_edit.second_correction[51]
     - 134.7
     - 64.4
     - 130.5
     - 134.7
   * - u_parse.u_ptp_edit.second_checksum[6]
     - 139.5
     - 60.0
     - 133.2
     - 139.4
   * - u_line_out.u_fcs_regen.fcs_q[27]
     - 140.4
     - 40.8
     - 132.7
     - 139.5
   * - u_line_out.u_fcs_regen.fcs_q[20]
     - 140.6
     - 45.2
     - 132.0
     - 140.1
   * - u_deskew.u_output.ds_time[17]
     - 141.4
     - 61.9
     - 135.4
     - 140.3
   * - u_parse.u_fcs_check.state[5]
     - 142.5
     - 63.4
     - 135.9
     - 141.8
   * - u_parse.u_fcs_check.state[7]
     - 143.9
     - 59.0
     - 137.3
     - 143.8
   * - u_deskew.u_control.merged_select[16]
     - 145.3
     - 65.8
     - 137.9
     - 145.1
   * - u_deskew.u_control.merged_select[19]
     - 145.4
     - 66.1
     - 138.1
     - 145.1
   * - u_line_out.u_fcs_regen.fcs_q[19]
     - 145.4
     - 48.7
     - 138.9
     - 145.0

The flow's own ten worst were all in u_line_out.u_fcs_regen (raw_crc[30] at
+33.2, then fcs_q[17], fcs_q[27], raw_crc[1], fcs_q[20], raw_crc[22],
fcs_q[24], raw_crc[29], raw_crc[0], fcs_q[19] up to +48.7 ps). Sign-off reads
the same endpoints at +140.4 to +195.2 ps. Each of the twenty pairs differs by
more than 10 ps, and every difference goes away with sign-off's aim. Taken one
at a time on the worst endpoint, the late-data factor alone cost 31 ps, the
gate-stacking term alone 9.5 ps, and the coupling term with it up to 122 ps on
the CRC paths (raw_crc[30] read +67.2 ps with coupling alone).

Hold at FF paired the same way. Sign-off's ten worst (all scan shift inputs or
deskew write registers, +8.7 to +12.6 ps) read +4.5 to +6.9 ps with the
default aim, +9.3 to +13.2 ps with sign-off's aim, and within 0.7 ps of
sign-off with its SPEF. The flow's own worst hold endpoints
(u_deskew.g_lane[3].u_write.g_vl[3].held_time[4] at +3.7 ps and nine more
under +5.2 ps) read +14.0 to +15.9 ps in sign-off. The coupling term's early
push made those 10 to 12 ps apart.

With sign-off's aim and the flow's own SPEF, the setup gap left was 4 to 8 ps
(flow pessimistic) and the hold gap under 0.7 ps (flow optimistic), both from
the two extractions.

The fix
-------

The router hook now sets the aim that matches sign-off (tables on one
extracted reading, no coupling, gate-stacking or port-growth terms), in commit
a8beb91. The repairs then stop where sign-off would. Because the flow may read
hold up to 0.7 ps better than sign-off, and flat timing at the top reads a
block's hold 4 to 6 ps worse than the block alone, hold is now repaired to
8 ps (commit 2444616).

On the rebuilt layout (commit 2444616, flow run exp1, sign-off run so_exp1 of
slack, electrical, corners, clocks and constrained on the same DEF as full5):

.. list-table::
   :header-rows: 1

   * - Figure
     - 7bc2ead
     - 2444616
   * - Flow setup, func SS (ps)
     - +33.2
     - +36.9
   * - Sign-off setup, func SS (ps)
     - +134.7
     - +50.8
   * - Flow hold, func FF (ps)
     - +3.7
     - +9.7
   * - Sign-off hold, func FF (ps)
     - +8.7
     - +8.9
   * - Placed standard cells
     - 100,890
     - 97,764

The flow's worst endpoint is now u_line_out.u_fcs_regen.fcs_q[4] at +36.9 ps,
which sign-off reads at +56.7 ps. With sign-off's SPEF the flow reads it at
+47.7 ps, so 10.8 ps come from the flow's extraction and 9.0 ps from the two
timers on the same SPEF. The flow stays pessimistic there by 20 ps, which
costs repair cells but no margin. Sign-off's worst endpoint, fcs_q[17], reads
+50.8 ps in sign-off and +49.4 ps in the flow with sign-off's SPEF. Hold at FF
reads +9.7 ps in the flow and +8.9 ps in sign-off, so the flow is 0.8 ps
optimistic there, inside the 8 ps margin.

Margin of the block
-------------------

Sign-off's worst slack on the layout of 2444616 (run so_exp1, the DEF equal to
full5's):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +50.8
     - +31.6
   * - func
     - TT
     - +222.3
     - +15.8
   * - func
     - FF
     - +277.2
     - +8.9
   * - shift
     - SS
     - +495.9
     - +31.6
   * - shift
     - TT
     - +602.3
     - +15.8
   * - shift
     - FF
     - +657.4
     - +8.9

The setup margin fell from 134.7 to 50.8 ps because the repairs no longer
work against the coupling estimate. The memory paths rest on typical-only
views with a 10% derate, as before.

Not done: the two extractions were not reconciled, so the flow keeps its 4 to
20 ps of setup pessimism from the SPEF. The TT corner and the shift mode were
not paired path by path.
