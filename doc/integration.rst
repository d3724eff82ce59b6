================================
Crabapple-CTX integration notes
================================

Crabapple-CTX is one 100GbE client slice of the transponder, and the chip
holds four of them. Each is a hard block, routed flat in ASAP7 with signals on
M1 to M7 and its supply straps on M8 and M9. These notes give what you need to
place one in the chip. Its ports and registers are in *Crabapple-CTX
interface*, and its function, floorplan and clocking in *Crabapple-CTX
specification*.

Release 1.8
===========

Release 1.8 has release 1.5's function with four defects mended, in two
layouts: release 1.7's layout with core_clk at 1.0 GHz, and a new 1.1 GHz
grade built from the same source (see The 1.1 GHz grade). What you see at
the ports of either layout differs from releases 1.4 to 1.6 only where the
old behaviour was wrong:

* A frame of only an FCS now leaves with the FCS of no bytes (00 00 00 00),
  or its complement if it came bad.
* Staging drains two blocks per core cycle whatever the frame lengths, so
  short frames no longer overflow staging while line_ready is high.
* A lane whose rx clock stops stays down, wherever its write pointer
  stopped, until words arrive again.
* FRAMES counts every frame end, also under long runs of start blocks.

CONTROL bit 1 (sdo_filter) is as in release 1.5. While it is set, the block
edits only the event messages whose majorSdoId is 0, and passes those of
other profiles as they came. CONTROL resets to 0x3, so the filter is on after
every core reset. Software written for release 1.4 that writes CONTROL with
0x1 or 0x0 also clears sdo_filter. Your software must therefore read CONTROL,
change the bit that it means to change and write the value back, or write
0x3 to keep both functions on.

Every mask of either layout differs from releases 1.4 and 1.5. The outline
(302.40 x 120.96 um), the pins, their positions and layers, and the pin
order are release 1.4's (*Crabapple-CTX pin order*), so either grade drops
into the place that release 1.4 took. The 125 spare clusters stand in
release 1.4's places, all idle. The hand-off views of the 1.0 GHz layout and
the tables under Port timing come from run rel20.

The 1.1 GHz grade
=================

The grade is a layout of the 1.0 GHz layout's function, for a chip that runs
core_clk and the line FEC's 544-bit bus at 1.1 GHz. Sign-off's frozen check
holds its outline, pins and pin order to the 1.0 GHz layout.

What changes for the chip:

* Constraints. Use the grade's hand-off SDC files, which come from
  ``constraints/func_1100.sdc``. core_clk has a period of 909 ps, and the
  port delays stay at the same nanoseconds as at 1.0 GHz, so each core_clk
  port has 91 ps less of the cycle: 379 ps for pt_out and line_ready, 429 ps
  for line_data and line_valid, 329 ps for tod_in and 364 ps for pt_in, each
  counted from the mean clock arrival. The scan ports' budgets on core_clk
  are 30% of the period (272.7 ps). The rx_clk, mgmt_clk and shift budgets
  and the 800 ps bound on every crossing are as before.
* Drain rate. Staging drains two blocks per core cycle, 2.2 G blocks/s at
  1.1 GHz, so line_ready must be high in about 71% of the cycles to keep up
  with the client, against 78% at 1.0 GHz.
* Timestamp. RESIDENCE keeps its 1.0 GHz value, so every ingress timestamp
  is about 45 ps early at 1.1 GHz. The error stays within +/-2 ns
  (*Crabapple-CTX specification*, Ingress timestamp).
* Power and IR drop. Sign-off of run rel21 read 87.4 mW at the sustained
  workload (the 1.0 GHz layout: 80.8 mW), 1.90 mW of it leakage at SS, and
  a static drop of 2.27% on VDD against 3%. The grade uses more SLVT cells
  (9.38% against 5.92%), spread over the line output (23% of them), deskew
  (22%), lane alignment (20%) and the pass-through bus (19%).
* Function. The grade is built from the 1.0 GHz layout's source and has
  the same function, the four mends of Release 1.8 included.
* Hand-off. The grade's views are built by ``make grade-handoff`` into
  ``build/ctx_top_1100/handoff``, with the same 21 files as the 1.0 GHz
  layout's. Its port tables are in ``doc/port_timing_1100.rst``. The pin
  order is the 1.0 GHz layout's (``doc/pin_order.rst``).

Hand-off views
==============

``make handoff`` builds every view from the final routed database of the
1.0 GHz layout in ``build/ctx_top/pnr`` into ``build/ctx_top/handoff``,
reads each one back, and lists them with their
sizes. It fails when a view is missing, empty or does not read back cleanly.
The views are build output. Only the pin order (*Crabapple-CTX pin order*)
and the timing tables below are kept in the repository, and ``make pin-order``
and ``make port-timing`` refresh them from the last hand-off.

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
       in a session of its own with the hand-off SPEF, with propagated clocks
       and without port drivers
   * - Netlist
     - ``ctx_top.v``, ``ctx_top_physical.v``
     - the routed netlist without fill and taps, and with them and the
       supply connections
   * - SPEF
     - ``ctx_top_SS.spef``, ``ctx_top_TT.spef``, ``ctx_top_FF.spef``
     - sign-off's own extraction of the layout, with the same wires in all
       three files
   * - SDC
     - ``ctx_top_func_SS.sdc``, ``ctx_top_func_TT.sdc``,
       ``ctx_top_func_FF.sdc``, ``ctx_top_shift_SS.sdc``,
       ``ctx_top_shift_TT.sdc``, ``ctx_top_shift_FF.sdc``
     - the project's constraints written out flat for one mode and corner,
       with the port budgets resolved against that corner's clock arrivals
       and every exception under its reason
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
router with the kit's technology, the physical netlist with the fast SPEF, and
the database. Each SDC file is read in a session of its own against the netlist
and the SPEF and Liberty of its corner, and its worst setup and hold slack are
printed next to sign-off's figures for the same mode and corner. A warning in
any of these sessions fails the build, and so does a slack that differs from
sign-off's by more than 1 ps. The only note that is let through is the linker's
remark that the fill cells have no timing view.

The SPEF files are sign-off's own extraction, which ``make handoff`` copies
from ``build/signoff/ctx_top_eco/parasitics`` when sign-off's report names
the DEF of this layout. Otherwise the build carries the router's extraction, says
so in its log and in the tables below, and compares nothing with sign-off.
The router's extraction has no via resistance. On the rel11 layout it reads
the clock tree 10 to 12 ps faster at SS than sign-off's extraction does, and
the worst functional setup slack 9.0 ps lower (41.8 against 50.8 ps on
``u_line_out.u_fcs_regen.fcs_q[17]``). Use the hand-off SPEF, not an
extraction of your own, when you compare the block with its sign-off figures.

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

The project's constraints count each port budget from the clock arrival at
one register of the block, the reference register, which sign-off's helper
picks as the register nearest the mean arrival of its clock at that corner.
The helper is not part of the hand-off, so each stand-alone file holds the
budgets resolved against its own corner's reference arrival. The timer takes
the reference register's late arrival for every ``-max`` delay and its early
arrival for every ``-min`` delay, outputs included. Each input delay is
therefore the budget plus that arrival, and each output delay the budget
minus it. Read each file only with the Liberty and SPEF of its own corner.

Every file reads sign-off's worst setup and hold slack of its mode and corner
to within 0.1 ps, as the table below shows. For the func SS and FF files all
93,835 setup and hold endpoints were also compared one by one with sign-off's
report of the rel11 layout, and none differed by more than 0.001 ps. The
endpoints of the TT and shift files were compared only through their worst
slack.

.. include:: port_timing.rst
   :end-before: .. end of the arrival tables

In scan shift, note that the kit's ICG cells pass their clock under a
condition on ENA and SE, and OpenSTA passes no rising edge through a gate
whose SE is held at 1. With the kit's Liberty as it is, every register behind
a clock gate is then untimed in shift. Read that way on the rel11 layout, the
shift files gave 13 to 21 ps more setup slack than sign-off (517.3 against
495.9 ps at SS). Sign-off times the clock arc without that condition. The
hand-off does the same with copies of the kit's SEQ Liberty files whose ICG
clock arcs have no ``when``, written to ``build/ctx_top/handoff/work/liberty``.
You must read the shift files with such copies too.

Margin with crosstalk
=====================

Sign-off times the block with the Liberty tables, 5% OCV and one extracted
reading, and without crosstalk. The router's coupling estimate, which delays
late edges and hastens early ones by each net's coupled share and by the
switching windows of its neighbours, gives the block's margin against
crosstalk. ``make crosstalk`` reads it on sign-off's SPEF, one corner a session, with
the constraints read again on the extracted wires as sign-off reads them. It
fails on setup under zero at SS or TT, on hold under zero, and on hold under
6 ps at the first register behind any input port at FF. The flow repairs
setup and hold against the estimate, so the block meets 1.0 GHz with it:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode and corner
     - Check
     - Sign-off, no crosstalk (ps)
     - With the estimate (ps)
   * - func, SS
     - setup
     - +101.5
     - +28.5
   * - func, TT
     - setup
     - +228.5
     - +183.6
   * - func, TT
     - hold
     - +25.8
     - +19.9
   * - func, FF
     - hold
     - +14.1
     - +3.8
   * - func, FF
     - hold from the input ports
     -
     - +11.4
   * - func, FF
     - setup
     - +282.7
     - +248.9
   * - shift, SS
     - setup
     - +468.5
     - +376.9
   * - shift, FF
     - hold
     - +14.1
     - +3.8

The figures come from run rel20 on release 1.7's 1.0 GHz layout; the column
with the estimate is the router's timer on sign-off's SPEF. The least setup
margin with the estimate is +28.5 ps, into a pass-through east register.
Hold at the first register behind each input port is at least +11.4 ps with
the estimate, so a top that times crosstalk and
loses 4 to 6 ps of hold in flat timing keeps at least 5 ps there. The least
hold with the estimate inside the block is +3.8 ps, at a payload memory's
write data. The estimate is
not a sign-off crosstalk analysis: if your chip's analysis is harsher than
it by more than a few ps, expect hold misses first at the memory inputs
inside the block, which no top path reaches. On the grade, with sign-off's
extraction of run rel21r, the least setup margin with the estimate is
+9.5 ps at SS, on the tod_in inputs, the input-port hold at least +8.6 ps
and the least hold inside the block +1.2 ps, also at a payload memory's
write data.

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
rx_clkN, with skew under 80 ps, at the slow corner, counted at the real
arrivals of every register and memory clock pin. The memories, the
pass-through west registers and the deskew holding registers are clocked
early on purpose inside that spread (specification, clock section). Sign-off
of release 1.7's 1.0 GHz layout (runs rel20r and rel20, the same layout)
measured the figures below.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Figure
     - SS
     - TT
     - FF
   * - core_clk mean arrival (ps)
     - 255.0
     - 187.1
     - 149.8
   * - rx_clk0 to rx_clk3 mean arrival (ps)
     - 113.9 to 132.0
     - 82.7 to 96.3
     - 66.1 to 77.1
   * - mgmt_clk mean arrival (ps)
     - 56.3
     - 41.9
     - 34.4
   * - Worst port register off the mean (ps)
     - 41.6
     - 26.7
     - 18.6

At every corner the worst port register is a pass-through west register,
which sits early by design, and sign-off holds every port register within
50 ps of the mean at each corner. At SS the four lane clocks reach their
registers within 18 ps of each other. Each rx_clkN has its own budget
against its own pin, and the timestamp budget in the specification takes
the lane spread into account.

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

   * - Figure (rel20)
     - Value
     - Limit
   * - Static IR drop at SS, VDD
     - 12.3 mV (1.95%)
     - 18.9 mV (3%)
   * - Static IR drop at SS, VSS
     - 9.5 mV (1.51%)
     - 18.9 mV (3%)
   * - Total power at the sustained workload
     - 80.8 mW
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

The chains have these lengths in release 1.7's 1.0 GHz layout.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Clock
     - Registers in each
   * - 0, 5 and 10
     - core_clk
     - 1,317
   * - 1 to 4, 6 to 9, 11 to 15
     - core_clk
     - 1,318
   * - 16 to 19
     - rx_clk0 to rx_clk3
     - 370
   * - 20
     - mgmt_clk
     - 83

Shift runs at 100 MHz with every clock port driven from the tester and scan_en
high, so loading the longest chain takes 13.2 us. Hold every reset pin high during shift. Synchronizer flops are not in
the chains. The pass-through's two stages are in chains 0 and 15, and
pt_out carries chain 15's data during shift. The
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

The top sees every port that is not timed at its pin with a budget counted
from the block's reference arrival of its clock. An input budget is the time
after that arrival at which your data may reach the pin, and an output budget
is the time before the next arrival that the block leaves you. The tables
give each budget and the resolved delays of the stand-alone files, which
include the reference arrival of their corner. The rx_dataN inputs are timed
against rx_clkN at the pin (150 to 600 ps in the functional mode) and are not
resolved.

.. include:: port_timing.rst
   :start-after: .. end of the arrival tables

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
