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

The Makefile builds every view from a clean checkout of the repository with
the installed tools. You receive:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Content
   * - Routed database
     - the final layout as DEF, with the database of the router
   * - GDS
     - the block's layout, with the kit's cells and macros merged
   * - LEF
     - the abstract, with the pins, the M9 supply straps as power pins, and
       obstructions on M1 to M7
   * - Liberty
     - timing views of the block at the slow and fast corners, made from the
       routed layout
   * - Netlist
     - the routed Verilog netlist with the scan chains stitched
   * - SPEF
     - parasitics of the routed layout
   * - SDC
     - one file for the functional mode and one for scan shift
   * - Pin order
     - the placed pins, and the pin list of the specification's floorplan
   * - Reports
     - the sign-off report, the Gray-pointer spread and crossing delay
       report, the timestamp-error run, the static IR drop, and the scan
       chain list with the length of each chain

Timing of the seven SRAM macros rests on a typical view with a 10% derate, so
figures that depend on them are estimates.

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
rx_clkN, with skew under 80 ps, at the slow corner. The core_clk port
budgets count from the mean clock arrival at the block's registers, so you
must balance the chip's tree to that mean. In scan shift the tester drives
every clock port at 100 MHz.

Power and IR drop
=================

The block's supply pins are its M9 straps (VDD and VSS, 1.6 um wide, in pairs
no more than 20 um apart). Connect your grid to every strap. The block holds
its own static drop under 3% of the supply, 18.9 mV at 0.63 V, measured from
its M9 straps at the slow corner, with each single-port SRAM taken at 3 mW and
each two-port SRAM at 2 mW. The drop of the chip grid down to these straps
adds to it, so your share of the chip's IR budget must not count on the
block's 3%. The block's total power at the sustained workload is in the
sign-off report.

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

Shift runs at 100 MHz with every clock port driven from the tester and scan_en
high. Hold every reset pin high during shift. Synchronizer flops are not in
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
