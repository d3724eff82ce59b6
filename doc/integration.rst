================================
Crabapple-CTX integration notes
================================

Crabapple-CTX is one 100GbE client slice of the transponder, and the chip
holds four of them. Each is a hard block, routed flat in ASAP7 with signals on
M1 to M7 and its supply straps on M8 and M9. These notes give what you need to
place one in the chip. Its ports and registers are in *Crabapple-CTX
interface*, and its function, floorplan and clocking in *Crabapple-CTX
specification*.

Hand-off views
==============

``make handoff`` builds every view from the final routed database into
``build/ctx_top/handoff``, reads each one back, and lists them with their
sizes. It fails when a view is missing, empty or does not read back cleanly.
The views are build output. Only the pin order is kept in the repository, as
*Crabapple-CTX pin order*.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - How it is made
   * - Routed database
     - ``ctx_top.odb``
     - the final stage of the layout, copied
   * - GDS
     - ``ctx_top.gds``
     - the routed layout with the kit's cell layouts merged in
   * - LEF abstract
     - ``ctx_top.lef``
     - written by the router from the database, with the signal pins on M4
       to M7, VDD and VSS on every M8 and M9 shape of the grid, and an
       obstruction over the whole block on M1 to M7 only
   * - Liberty
     - ``ctx_top_SS.lib``, ``ctx_top_FF.lib``
     - one timing model for each corner in the functional mode, each written
       in a session of its own from the extracted layout, with propagated
       clocks and without port drivers
   * - Netlist
     - ``ctx_top.v``, ``ctx_top_physical.v``
     - the routed netlist without fill and taps, and with them and the
       supply connections
   * - SPEF
     - ``ctx_top_SS.spef``, ``ctx_top_FF.spef``
     - extracted from the database with the kit's rules and the M8 and M9
       resistance that the platform leaves out
   * - SDC
     - ``ctx_top_func.sdc``, ``ctx_top_shift.sdc``
     - the project's constraints written out flat, with the port budgets
       resolved to numbers and every exception under its reason
   * - Pin order
     - ``pin_order.rst``
     - every pin with its edge, layer and position, from the database
   * - Crossings
     - ``crossings.rpt``, ``crossings_SS.txt``, ``crossings_FF.txt``
     - the crossing and Gray pointer check run on the routed database at SS
       and FF, with the full list of crossing paths
   * - Timestamp errors
     - ``timestamp_error.rpt``
     - the timestamp-error run

The read-back loads the LEF and each Liberty model into a fresh session of the
router with the kit's technology, each SDC and the slow SPEF against the
netlist, the physical netlist with the fast SPEF, and the database. A warning
in any of these fails the build. The only note that is let through is the
linker's remark that the fill cells have no timing view.

What rests on estimates
-----------------------

The kit gives the seven SRAM macros a typical view only, derated by 10% in
both modes. Every arc of the Liberty models that passes through a memory is
therefore an estimate, and so is any slack that you measure through one. The
kit also has one set of extraction rules, so the SS and FF SPEF carry the same
wires and only the cells' views differ between the corners.

The models contain the block's own derates (5% on cells and wires, 10% on the
memories). Exclude the block's arcs from your own derates to avoid counting
them twice. Note that the router's model writer leaves out exceptions that
end on pins, so the models are slightly tighter than the block. Hold inside
the block is 4 to 6 ps worse in flat timing than from the models.

Port budgets in the SDC
-----------------------

The project's constraints count each port budget from the mean clock arrival
at the block's registers, through a helper that is not part of the hand-off.
The stand-alone SDC adds that mean to each input delay and takes it off each
output delay. Of the SS and FF means, each side uses the one that makes its
check harder, so one file serves both corners. The means were measured on the
routed layout with propagated clocks:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - SS (ps)
     - FF (ps)
     - Sign-off SS (ps)
   * - core_clk
     - 208.7
     - 132.7
     - 227.2
   * - rx_clk0
     - 101.7
     - 62.2
     - 114.3
   * - rx_clk1
     - 99.2
     - 60.3
     - 113.4
   * - rx_clk2
     - 94.3
     - 57.5
     - 107.9
   * - rx_clk3
     - 100.3
     - 62.3
     - 125.3
   * - mgmt_clk
     - 39.4
     - 26.3
     - 51.2

The first two columns come from the hand-off build of the release1 layout, the
last from the sign-off run release1. Sign-off extracts with its own via
resistance, so its arrivals are 10 to 20% later. The arrivals are the same in
both modes in release1, so the shift SDC uses the functional means.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 25 20 40

   * - Clock
     - Source
     - Pin
     - What the chip must provide
   * - core_clk
     - chip PLL, 1.0 GHz
     - north edge center
     - the same clock as the line FEC, the mapper and the time block, since
       the pass-through, the line port and tod_in are timed against it
   * - rx_clk0 to rx_clk3
     - SerDes CDR, 644.53125 MHz +/-100 ppm
     - south, among lane N's pins
     - the clock that launches rx_dataN, with the data valid 150 to 600 ps
       after the clock edge at the pins. The skew between clock and data on
       the chip's wires counts against this window.
   * - mgmt_clk
     - chip management, 100 MHz
     - west, southern half
     - a free-running clock while the register port is used

The block's insertion delay is under 350 ps for core_clk and for each
rx_clkN, with skew under 80 ps, at the slow corner. The sign-off run full5
(commit 2444616, the release layout) measured:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - SS
     - TT
     - FF
   * - core_clk mean arrival (ps)
     - 235.5
     - 181.1
     - 152.4
   * - rx_clk0 to rx_clk2 mean arrival (ps)
     - 106.6 to 111.2
     - 79.0 to 82.7
     - 64.0 to 67.3
   * - rx_clk3 mean arrival (ps)
     - 142.8
     - 105.4
     - 85.6
   * - mgmt_clk mean arrival (ps)
     - 52.5
     - 39.6
     - 32.9
   * - Worst port register off the mean (ps)
     - 14.8
     - 12.0
     - 12.8

At SS rx_clk3 reaches its registers about 33 ps later than the other lane
clocks. Each rx_clkN has its own budget against its own pin, and the
timestamp budget in the specification takes the lane spread into account.

Balance your tree to the block's mean arrival at each corner. The core_clk port
budgets count from the mean clock arrival at the block's registers, so you
must balance the chip's tree to that mean. In scan shift the tester drives
every clock port at 100 MHz.

Power and IR drop
=================

The block's supply pins are its M9 straps, 21 for VDD and 24 for VSS, each
1.6 um wide and running the full height of the core in pairs no more than
20 um apart. Connect your grid to every strap. The abstract also offers the
M8 straps and pads of the grid as pin shapes. The block holds its own static
drop under 3% of the supply at the slow corner, measured from its M9 straps,
with each single-port SRAM taken at 3 mW and each two-port SRAM at 2 mW:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure (full5)
     - Value
     - Limit
   * - Static IR drop at SS, VDD
     - 12.5 mV (1.99%)
     - 18.9 mV (3%)
   * - Static IR drop at SS, VSS
     - 6.9 mV (1.10%)
     - 18.9 mV (3%)
   * - Total power at the sustained workload
     - 82.8 mW
     -
   * - Memories' share of the power
     - 47.7 mW
     -

The drop of the chip grid down to these straps adds to the block's, so your
share of the chip's IR budget must not count on the block's 3%.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 30 15 20 35

   * - Ports
     - Clock
     - Edge
     - Note
   * - scan_in[15:0], scan_out[15:0]
     - core_clk
     - north
     - chain k over strip k of the core, from the west
   * - scan_in[19:16], scan_out[19:16]
     - rx_clk0 to rx_clk3
     - south
     - chain 16+N at the two ends of lane N's pins
   * - scan_in[20], scan_out[20]
     - mgmt_clk
     - west
     - the register port's front end
   * - scan_en
     - all
     - north
     - high for shift, low in the functional mode

The chains have these lengths, the same in the layouts of release1 and full5:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Registers in each
   * - 0 to 15
     - core_clk
     - 1315 or 1316
   * - 16 to 19
     - rx_clk0 to rx_clk3
     - 370
   * - 20
     - mgmt_clk
     - 83

Shift runs at 100 MHz with every clock port driven from the tester and scan_en
high, so loading the longest chain takes 13.2 us. Hold every reset pin high during shift. Synchronizer flops are not in
the chains. The pass-through's two stages are in chains 0 and 15, so those
chains are the longest, and pt_out carries chain 15's data during shift. The
line FEC's schedule must ignore the pass-through during shift.

Reset sequencing
================

Each of core_rst_n, rx_rst_n0 to rx_rst_n3 and mgmt_rst_n resets its own
domain, and you may assert each alone at any time or several together in any
order. Each must stay low for its minimum length while the clocks that it
reaches run.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Pin
     - Minimum low
     - Clocks that must run
   * - core_rst_n
     - 50 ns
     - core_clk, rx_clk0 to rx_clk3, mgmt_clk
   * - rx_rst_nN
     - 10 ns
     - rx_clkN, core_clk
   * - mgmt_rst_n
     - 80 ns
     - mgmt_clk, core_clk

At power-up, hold all resets low, start the clocks, wait for the longest
minimum, and release the resets in any order. Assert rx_rst_nN whenever the
SerDes has lost the lane, and keep rx_clkN running for the 10 ns. A lane whose
clock stops without a reset goes down by itself within 8 ns. The register port
answers a few mgmt_clk cycles after both its domain and the core domain are
out of reset. The client traffic returns after block lock and marker lock,
which take up to three marker periods (about 630 us at the standard period of
16384 blocks).

Port timing
===========

The top sees the line and pass-through ports with these budgets, counted from
the block's mean core_clk arrival. An input budget is the time after that
arrival at which your data may reach the pin, and an output budget is the
time before the next arrival that the block leaves you. The resolved numbers
in the stand-alone SDC include the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 20 20

   * - Ports
     - Direction
     - Budget (ps)
     - func SDC -max (ps)
     - func SDC -min (ps)
   * - pt_in
     - input
     - 500
     - 708.7
     - 132.7
   * - tod_in
     - input
     - 550
     - 758.7
     - 132.7
   * - line_ready
     - input
     - 500
     - 708.7
     - 132.7
   * - pt_out
     - output
     - 500
     - 367.3
     - -208.7
   * - line_data, line_valid
     - output
     - 450
     - 317.3
     - -208.7

The resolved numbers are from the hand-off build of the release1 layout. The
rx_dataN inputs are timed against rx_clkN at the pin (150 to 600 ps) and are
not resolved.

Line-side mapper
================

* A 257-bit block moves at each core_clk edge at which line_valid and
  line_ready are both 1. line_valid and line_data are held until then, and
  line_valid is low for at least one cycle after every transfer.
  line_ready is used in the cycle in which you present it, with 500 ps of
  input delay, and line_data and line_valid leave with 450 ps of output
  delay.
* Each block is four 66-bit blocks, transcoded in the manner of IEEE 802.3
  clause 91 and scrambled with x^58 + x^39 + 1 over all 257 bits, bit 0 first,
  from an all-ones state at the core reset.
* The block sends up to 2.0 66-bit blocks per cycle while its staging buffer
  drains, against 1.5625 coming in. Your ready may be low for up to about 650
  ns at a time when staging is empty, and must be high in at least 78.1% of
  the cycles over the long run. After a gap of 655 ns, staging needs 2.34 us
  of ready to empty.
* If staging overflows, a frame cut by the loss is ended by four error blocks,
  and the stream resumes at the next frame start. You may see error blocks
  there, never a cut frame with a valid FCS.
* After a core reset line_valid stays low until traffic has passed through
  the block.

Line FEC neighbour
==================

* pt_in (west) reaches pt_out (east) through exactly two core_clk flop
  stages, bit for bit, with no reset and no other logic. Count the two
  stages in your schedule.
* pt_in has 500 ps of input delay and pt_out 500 ps of output delay,
  against the mean core_clk arrival at the block's registers.
* The pins take the northern halves of the west and east edges, pt_in[0] and
  pt_out[0] at the top, each pt_out bit at the height and layer of its pt_in
  bit. The pins alternate between M4 and M6.
* pt_out is unknown until two core_clk edges after pt_in is known, and no
  reset affects it.

Time of day
===========

tod_in is the chip time of day in units of 2^-16 ns, sampled at every
core_clk edge with 550 ps of input delay. It must change right after each
core_clk rising edge to the time of that edge, so the value that the block
samples at an edge is the time of the previous edge. The block's timestamp
arithmetic is calibrated to this. Any offset of the time block appears in
every correctionField that the block edits.
