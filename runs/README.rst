Runs
====

Each row is a run that decided something. Timing is the flow's own report at
SS for setup and FF for hold unless the row says sign-off. Figures that rest
on the memories' typical-only views are estimates.

``signoff.csv`` is generated: the sign-off command's ``--record`` option wrote
it in run full4, and a later whole run is held to within 2% of it.
``layout.png`` is drawn by ``flow/image.tcl`` (``make image``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit or netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - 0d50a4b flow, RTL of 22:34
     - synthesis
     - -79.9 (ideal)
     - -5,636
     -
     -
     -
     - 12,270
     - synthesis_first.rst
   * - P1 placement repair
     - netlist of 22:34
     - placement
     - +56.9
     - 0
     -
     -
     -
     - 18,827
     - placement_repair.rst
   * - C1 first tree
     - netlist of 22:34
     - clock tree
     - +1.0
     - 0
     - -1.6
     -
     -
     -
     - clock_tree_hold.rst
   * - R2 memories north
     - netlist of 22:34
     - global route
     - -381.8
     -
     - -7.7
     - 0 (1,820 edges over adjusted capacity)
     -
     -
     - routing_bus_memories.rst
   * - R2b register file pins
     - netlist of 22:34
     - detailed route
     -
     -
     -
     - 0
     - 1,328, then 0
     -
     - routing_bus_memories.rst
   * - F1 full flow
     - netlist of 22:34
     - GDS, sign-off slack
     - +41.0 (sign-off +128.9)
     - 0
     - +5.2 (sign-off +9.5)
     - 0
     - 0
     - 19,300
     - routing_bus_memories.rst
   * - slack1
     - netlist of 22:34, flow of 350e0bc
     - GDS, sign-off slack, electrical and clocks
     - +142.1 (sign-off)
     - 0
     - +5.6 (sign-off, FF)
     - 0
     - 0 (router)
     -
     - clock_tree_hold.rst
   * - CI placement
     - e1afae5
     - placement
     - +65.4
     - 0
     - -10.1
     -
     -
     - 19,338
     - placement_repair.rst
   * - full1
     - e1afae5
     - GDS, whole sign-off (stopped in DRC)
     - +47.4
     - 0
     - +6.9
     - 0
     - 0 (router)
     - 19,500
     - signoff_full1.rst
   * - final
     - f420f2c
     - GDS
     - +26.0
     - 0
     - +5.8
     - 0
     - 0 (router)
     - 20,175
     - signoff_full1.rst
   * - full3
     - 2fda58b
     - GDS, whole sign-off (stopped in the mutant draw)
     - +35.1 (sign-off slack passed)
     - 0
     - +4.3
     - 0
     - 0 (sign-off drc passed)
     -
     - signoff_full3.rst
   * - full4
     - 7bc2ead, RTL frozen at 32e8e2d
     - GDS, whole sign-off, SIGNOFF PASS
     - +33.2 (sign-off +134.7)
     - 0
     - +3.7 (sign-off +8.7)
     - 0
     - 0 (sign-off drc passed)
     - 20,417
     - signoff_full4.rst
   * - release1
     - 3fd1ca0, the layout of full4's files
     - sign-off with --release, SIGNOFF PASS
     - sign-off +134.7
     - 0
     - sign-off +8.7
     - 0
     - 0 (sign-off drc passed)
     - 20,417
     - signoff_full4.rst
