First synthesis at full size
============================

The first synthesis of the whole slice (commit 0d50a4b flow, RTL of 22:34)
gave 80,243 cells, 22,144 registers and 16,466 um2, of which 4,197 um2 are the
seven memories. The architecture's first estimate was 9,500 um2 of cells and
about 50,000 placed instances. The synthesized design is larger, mainly
because of the storage registers of deskew (holding, head and header
registers and the per-lane times, about 4,900 registers) and the twenty
66-bit gearboxes. EB_DEPTH stays at 8, the planned depth, because 16 moves the
count further from the planned size.

The ideal-clock report of synthesis had 196 failing core_clk endpoints in six
groups.

.. list-table::
   :header-rows: 1

   * - Worst slack (ps)
     - Endpoints
     - Path
     - Fix
   * - -79.9
     - 24
     - u_line_out.u_fcs_regen.second_half_q to raw_crc
     - entry decoded a cycle ahead into per-half registers (c10d5f6)
   * - -58.0
     - 122
     - u_vlane.time_index to vl_time, 64-bit carry chain
     - sum split into four 5-bit parts, carries applied a cycle later (91644ca)
   * - -19.8
     - 34
     - u_lane_align.time_base to vl_time
     - high bits decremented once per lane in 11-bit groups (91644ca)
   * - -20.5
     - 3
     - u_parse.u_frame_track.stamp_block to field_fold
     - ones' complement adder restructured (4f0dabc)

After these fixes, synthesis of commit e1afae5 gives 81,888 cells, 22,574
registers and 16,703 um2, with a worst ideal-clock slack of -52 ps before any
repair. Placement with repair reads +65.4 ps on core_clk (see the placement
record).
