Placement with setup repair
===========================

The first placed slice had no timing repair after repair_design, and core_clk
read -467 ps at 4 threads (-521.5 ps at 8). The worst path,
u_parse.u_write_queue.wq_data[195] to u_staging.holding_data[242], lost most
of its time on two x1 cells driving long nets::

    285.5  wq_data[195]/QN (SDFHx1)       11.4 fF
    321.5  _085412_/Y (INVx1)   fanout 5  13.2 fF, slew 217 ps
    235.1  rebuffer5656/Y (INVx1) fanout 6 14.1 fF, slew 224 ps

Legalization moved cells up to 47.5 um after timing-driven placement, and the
slack fell from -88 ps before legalization to -538 ps after it. The cause was
sizing, not logic depth. The placement stage now runs detailed placement,
setup repair, and detailed placement and improve_placement again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - core_clk WNS (ps)
     - -521.5
     - +56.9
   * - core_clk TNS (ps)
     - -42,379
     - 0
   * - failing endpoints
     - 296
     - 0
   * - cells resized, buffers added
     -
     - 22,917, 678

On the RTL of commit e1afae5, placement reads +65.4 ps setup on core_clk with
ideal clocks, so the placed timing is within 5% of every period. Hold before
the tree reads -10.1 ps, which the clock tree stage repairs.
