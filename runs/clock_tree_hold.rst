First clock tree and hold repair
================================

The first tree (BUFx12 SLVT, root BUFx16f, M5 wire values, skew bound 50 ps)
met its targets at the tree: core_clk 234 to 268 ps of insertion, rx_clk 110
to 135 ps, mgmt_clk 56 ps. Setup closed (+1.0 ps), but hold repair at FF
needed 9,430 buffers (+3.3% area) and first stopped at -81 ps because the rows
near 716 of the failing ends were full.

.. list-table:: Hold failures before hold repair, func at FF
   :header-rows: 1

   * - Endpoint kind
     - Failing
     - Worst (ps)
   * - scan SI
     - 3,048
     - -49.5
   * - D
     - 943
     - -37.0
   * - memory inputs
     - 621
     - -80.6

The memory clock pins (25 fF each) hung on the nearest leaf, 35 um away, so
the memories were clocked 37 ps late on wire alone while each memory input asks
for 50 ps of hold. Only 8,352 of 20,967 shift links joined registers of one
clock leaf, so the rest carried the leaf-to-leaf skew into a bare QN to SI
hold check. The hold margin of 5 ps and the barred HB delay cells added
buffers of their own.

Each memory now gets a clock buffer of its own at its pins, hung on the tree
where its arrival matches the registers of its nearest leaf. The scan chains
are reordered after the tree so that each leaf's registers are contiguous
(13,344 shifts between leaves became 2,336). The hold margin is 0, and the HB
delay cells are allowed during hold repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - With the fixes
   * - hold endpoints failing before repair, FF
     - 4,636
     - 1,386
   * - hold buffers
     - 9,430
     - 3,918
   * - setup WNS after the tree (ps)
     - +1.0
     - +16.1
   * - hold WNS after the tree, FF (ps)
     - -1.6
     - +4.4

A later layout of the same netlist, with every port buffered and scan_en left
free in the layout stages (commit 350e0bc), passed the sign-off command's
slack (42 of 42 items), electrical (13 of 13) and clocks (40 of 40) checks:
setup +142.1 ps at SS in func, hold +5.6 ps at FF, core_clk mean insertion
231 ps at SS, clock skew 56.8 ps, port skew 30.4 ps and clock slew 21.6 ps at
TT. DRC, LVS, routing, power and IR drop were not run on that layout.
