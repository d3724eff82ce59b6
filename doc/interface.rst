=======================
Crabapple-CTX interface
=======================

This document gives what you see at the ports and registers of Crabapple-CTX,
and the outcome wherever two requests can meet on one address or resource. The
behaviour of the data path behind the ports is given in *Crabapple-CTX
specification*, together with the reset lengths and the ingress timestamp.

Ports
=====

Bit 0 of every bus is the first bit on the wire. The budgets are for the
functional mode. A budget against the mean counts from the mean clock arrival
at the block's registers. The rx data budget counts from rx_clkN at the pin.
In scan shift every clock port is driven at 100 MHz and every other port has
3 ns (30% of the period) of input or output delay. Every input is taken as
driven by a BUFx4_ASAP7_75t_R, and every output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 13 8 43

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget and use
   * - core_clk
     - 1
     - in
     -
     - north
     - core clock, 1.0 GHz, at the edge center
   * - core_rst_n
     - 1
     - in
     - async
     - north
     - core reset, active low, at least 50 ns
   * - rx_clk0 to rx_clk3
     - 1 each
     - in
     -
     - south
     - recovered clock of each lane, 644.53125 MHz +/-100 ppm
   * - rx_rst_n0 to rx_rst_n3
     - 1 each
     - in
     - async
     - south
     - lane reset, active low, at least 10 ns
   * - rx_data0 to rx_data3
     - 40 each
     - in
     - rx_clkN
     - south
     - valid 0.150 to 0.600 ns after rx_clkN at the pin
   * - mgmt_clk
     - 1
     - in
     -
     - west
     - register port clock, 100 MHz
   * - mgmt_rst_n
     - 1
     - in
     - async
     - west
     - register port reset, active low, at least 80 ns
   * - mgmt_req, mgmt_we
     - 1 each
     - in
     - mgmt_clk
     - west
     - 5 ns against the mean
   * - mgmt_addr
     - 12
     - in
     - mgmt_clk
     - west
     - byte address, 5 ns against the mean
   * - mgmt_wdata
     - 32
     - in
     - mgmt_clk
     - west
     - 5 ns against the mean
   * - mgmt_ack, mgmt_err
     - 1 each
     - out
     - mgmt_clk
     - west
     - 5 ns against the mean
   * - mgmt_rdata
     - 32
     - out
     - mgmt_clk
     - west
     - 5 ns against the mean
   * - pt_in
     - 544
     - in
     - core_clk
     - west
     - 0.500 ns input delay against the mean, northern half
   * - pt_out
     - 544
     - out
     - core_clk
     - east
     - 0.500 ns output delay against the mean, northern half
   * - tod_in
     - 64
     - in
     - core_clk
     - west
     - 0.550 ns input delay against the mean, time of day in 2^-16 ns
   * - line_data
     - 257
     - out
     - core_clk
     - east
     - 0.450 ns output delay against the mean, southern half
   * - line_valid
     - 1
     - out
     - core_clk
     - east
     - 0.450 ns output delay against the mean
   * - line_ready
     - 1
     - in
     - core_clk
     - east
     - 0.500 ns input delay against the mean
   * - scan_en
     - 1
     - in
     - shift
     - north
     - high during shift, low in the functional mode
   * - scan_in[15:0], scan_out[15:0]
     - 16 each
     - in, out
     - core_clk
     - north
     - core_clk chains 0 to 15
   * - scan_in[19:16], scan_out[19:16]
     - 4 each
     - in, out
     - rx_clkN
     - south
     - chain 16+N beside lane N
   * - scan_in[20], scan_out[20]
     - 1 each
     - in, out
     - mgmt_clk
     - west
     - mgmt_clk chain

The pin order is given in the floorplan section of the specification.

Registers
=========

The registers are 32 bits wide at byte addresses on mgmt_addr. Bits not listed
read as 0, and writes to them are ignored. RW registers read back what was
written. RO registers show live state as it was in the core cycle in which the
access was performed. RC registers are counters that saturate at all ones and
are cleared by a read, which returns the value before the clear.

.. list-table::
   :header-rows: 1
   :widths: 13 16 8 12 51

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x43545801
     - design identifier
   * - 0x004
     - SCRATCH
     - RW
     - 0
     - [31:0] free for software
   * - 0x008
     - CONTROL
     - RW
     - 0x3
     - [0] edit_enable, subtract the ingress timestamp from correctionField.
       [1] sdo_filter, edit only event messages whose majorSdoId is 0.
   * - 0x00C
     - AM_PERIOD
     - RW
     - 16384
     - [15:0] blocks per PCS lane from one alignment marker to the next. A
       write of a value below 64 stores 64.
   * - 0x010
     - STATUS
     - RO
     -
     - [3:0] lane N is up, [4] aligned
   * - 0x014
     - BLOCK_LOCK
     - RO
     -
     - [19:0] block lock of each receive virtual lane (5N+v)
   * - 0x018
     - AM_LOCK
     - RO
     -
     - [19:0] marker lock of each receive virtual lane
   * - 0x020
     - FRAMES
     - RC
     - 0
     - [31:0] frames ended, at a terminate block or as errored
   * - 0x024
     - FCS_ERRORS
     - RC
     - 0
     - [31:0] frames ended at a terminate block whose received FCS failed
   * - 0x028
     - PTP_EDITS
     - RC
     - 0
     - [31:0] event messages whose correctionField was rewritten
   * - 0x02C
     - OVERFLOWS
     - RC
     - 0
     - [31:0] staging overflow events
   * - 0x030
     - LANE_DOWNS
     - RC
     - 0
     - [31:0] times a lane went down, each lane counted
   * - 0x034
     - ALIGN_LOSSES
     - RC
     - 0
     - [31:0] alignment losses
   * - 0x038
     - EB_ERRORS
     - RC
     - 0
     - [31:0] elastic buffer errors, each lane counted
   * - 0x040 + 4v
     - BIP_ERRORS v (v = 0 to 19)
     - RC
     - 0
     - [15:0] markers of receive virtual lane v whose BIP3 failed
   * - 0x0A0 + 4v
     - VL_STATUS v (v = 0 to 19)
     - RO
     -
     - [4:0] PCS lane number (meaningful only while [9] is 1), [8] block lock,
       [9] marker lock

Any other address, an address whose bits 1:0 are not zero, or a write to an
RO or RC register, is answered with mgmt_err = 1 and mgmt_rdata = 0, and has
no effect. A core reset clears the RC counters and
returns the RW registers to their reset values.

Register protocol
=================

The register port uses a four-phase handshake on mgmt_clk.

1. You raise mgmt_req with mgmt_we, mgmt_addr and, for a write, mgmt_wdata.
   You hold all four unchanged until mgmt_ack rises.
2. The block performs the access and raises mgmt_ack. mgmt_err and
   mgmt_rdata are valid while mgmt_ack is high. For a write mgmt_rdata is 0.
3. You drop mgmt_req.
4. The block drops mgmt_ack. You may raise mgmt_req for the next access from
   the first mgmt_clk edge at which mgmt_ack is low.

mgmt_ack never rises without a request, and one request gets exactly one
acknowledge, except across a reset of mgmt_clk's domain (see Resets at the
ports). With both domains out of reset, mgmt_ack rises within 8
mgmt_clk cycles of mgmt_req. Accesses are performed one at a time in the
order given, so a read that follows a write to the same register returns the
written value.

Line port
=========

line_data carries one scrambled 257-bit block, bit 0 first, as described in
the specification (Transcoder and scrambler).

* A transfer takes place at every rising edge of core_clk at which line_valid
  and line_ready are both 1.
* Once line_valid is 1, line_valid and line_data stay unchanged until a
  transfer. Only a core reset withdraws an offer, and its block is lost.
* line_valid does not wait for line_ready. line_ready may change in any
  cycle, and the block uses it in the cycle in which it is presented, without
  a skid register.
* The port register loads only when it is empty, so line_valid is low for at
  least one cycle after every transfer, and two transfers are at least two
  cycles apart. While staging drains with line_ready high, a transfer takes
  place every two cycles.
* line_valid is 0 during a core reset and until the first entry has passed
  staging.

Pass-through
============

pt_out shows pt_in delayed by exactly two core_clk cycles, bit for bit. The
path has no reset, no enable and no other logic, and no reset or register
affects it. pt_out is unknown until two core_clk edges after pt_in is known.
During scan shift pt_out carries the data of scan chain 15 and must be
ignored.

Other inputs
============

* rx_dataN carries the SerDes word launched at each rx_clkN edge. Bit 0 is the
  first bit received.
* tod_in is the time of day in units of 2^-16 ns (nanoseconds in bits
  63:16). It must change right after each core_clk rising edge to the time of
  that edge, so the block samples at each edge the time of the previous edge,
  one core cycle old. The timestamp arithmetic is calibrated to this.
* scan_en must be low in the functional mode. The reset pins must be held
  high during shift.

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - What you see
   * - core_rst_n
     - line_valid falls without a transfer and stays low until new traffic
       has passed staging. Every lane goes down and comes up again a few core
       cycles after the reset ends, and STATUS shows aligned (bit 4) at 0 until
       the next alignment. Counters read 0 and RW registers read their reset
       values. The register port takes no new request until the core domain
       is out of reset. A request already taken is acknowledged exactly once
       (see Where requests meet).
   * - rx_rst_nN
     - Lane N goes down and LANE_DOWNS counts once. If the unit was aligned,
       ALIGN_LOSSES counts once and the frame in flight leaves on the line
       port ended by error blocks. Other registers are not affected. The lane
       comes up when the reset ends, and alignment returns within three
       marker periods and the lane skew after block lock.
   * - mgmt_rst_n
     - mgmt_ack falls at the third or fourth mgmt_clk edge after mgmt_rst_n
       falls, and a transfer not acknowledged before that edge is never
       acknowledged. You may drop mgmt_req while mgmt_rst_n is low, and the
       access is then performed once or not at all. If you hold mgmt_req high
       across the reset, it is served as a new request after it. The data path
       and the registers are not affected.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A clearing read of an RC counter in the same core cycle as an event of
       that counter
     - The read returns the value before the event. The counter then holds 1,
       so no event is lost.
   * - Two events of one counter in one cycle (two lanes going down, or two
       lanes' elastic buffer errors)
     - Both are counted.
   * - An event of a counter at its maximum
     - The counter stays at its maximum.
   * - A write to AM_PERIOD while virtual lanes are searching or locked
     - A virtual lane takes AM_PERIOD at the marker that ends its search and
       keeps that value until it returns to the search, so locked lanes are
       not affected. AM_PERIOD must equal the client's marker spacing
       whenever a lane searches. With any other value, marker lock,
       alignment, ALIGN_LOSSES and the data that leaves are undefined, and a
       lane that locked on a multiple keeps that value after the right one is
       written. After you correct AM_PERIOD, reset the lanes (rx_rst_nN) that
       searched with the wrong value, so that they search with the new value.
   * - A write to CONTROL.edit_enable during a frame
     - A frame uses the value that edit_enable has when the parser has
       completed the message's correctionField, in the next cycle in which
       the parser advances after it takes the field's last byte. A write
       whose register update comes later applies from the next frame.
   * - A write to CONTROL.sdo_filter during a frame
     - A frame uses the value that sdo_filter has in the core_clk cycle in
       which the parser takes the message's first byte. A write whose
       register update comes later applies from the next frame. The two bits
       are taken at different points, so a write of both bits whose update
       falls between them gives the frame the old sdo_filter and the new
       edit_enable.
   * - A read of STATUS, BLOCK_LOCK, AM_LOCK or VL_STATUS in the cycle in
       which a bit changes
     - The value of the core cycle in which the access is performed. Which
       of the two values a read on the change returns is free.
   * - A request raised while mgmt_clk's domain is in reset
     - It is not taken until that reset and any core reset have ended. It is
       then performed normally.
   * - A request raised while core_clk's domain is in reset
     - It waits, and is performed and acknowledged after the core reset ends.
   * - A core reset while a request is taken but not acknowledged
     - The core side stays blocked from its reset until it sees the request
       level low. The front end sees the blocked flag, withdraws its internal
       request and raises it again once the core side is free. You get
       exactly one acknowledge, for an access carried out after the reset
       against the reset state. If the core side's answer crossed just before
       the front end saw the block, the acknowledge is instead for the access
       finished before the reset, whose effect on the registers was undone
       by the reset.
   * - An mgmt reset while a request is taken but not acknowledged
     - That transfer is never acknowledged. The core side finishes an access
       that it had already started (a write takes effect, and a clearing read
       clears its counter) and drops its answer once it sees the request level
       fall. A request still held high across the reset is served as a new
       one, so the access can then be performed twice.
   * - A staging write slot and read slot
     - They never share a cycle, since slots alternate. A read slot can read
       the entry written in the write slot just before it, and the room check
       of a write slot counts every earlier read. Which cycle is a write slot
       is not visible at the ports and is free.
   * - An entry arriving when only the reserved staging entry is free
     - The overflow rule of the specification applies. OVERFLOWS counts one
       per event, not per dropped entry.
   * - line_ready falling in the same cycle as a transfer
     - A transfer is decided by the values at the clock edge. If line_ready
       was 1 at the edge, the transfer stands, whatever line_ready does later
       in that cycle. The next offer is held until line_ready is 1 at an
       edge.
   * - line_ready high while line_valid is low
     - Nothing is transferred.
   * - A core reset while an offer waits on line_ready
     - The offer is withdrawn without a transfer.
   * - A lane reset, or a stopped rx_clkN, in the middle of a frame
     - The frame ends as errored on the line port. FRAMES counts it and
       FCS_ERRORS does not.
   * - Markers of two lanes written in the same cycle
     - Both are taken. The reference lane is chosen by arrival time, not by
       the order of writing.
   * - Loss of a marker lock in the cycle in which an alignment would
       complete
     - The loss wins. The unit stays unaligned and ALIGN_LOSSES does not
       count, because it was never aligned.
   * - pt_in against any other port or register
     - No interaction. The order is free.
