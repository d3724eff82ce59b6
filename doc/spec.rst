===========================
Crabapple-CTX specification
===========================

The design
==========

Crabapple-CTX is one 100GbE client slice of a 400G OTN transponder. It
receives a 100GBASE-R client on four SerDes lanes, aligns and deskews the 20
PCS lanes, and finds the PTP event messages in the frame stream. From the
correctionField of each event message that CONTROL selects it subtracts the
ingress timestamp, the time at which the frame's start block crossed the
SerDes pins. It then updates the UDP checksum, regenerates the FCS, and hands
a 256b/257b transcoded and scrambled stream to the line-side mapper. A 544-bit bus from
the line FEC passes through the block on its way east.

The block is one flat level in ASAP7, clocked at 1.0 GHz, with seven SRAM
macros. The plan estimated about 50,000 placed instances, and the synthesized
design is larger (see Floorplan). Its ports, registers and the outcome
of every request that can meet another are given in *Crabapple-CTX interface*.
What the chip's top level needs is in *Crabapple-CTX integration notes*.

The client brings 1.5625 G blocks per second. From the deskew read onward the
data path carries two 66-bit blocks per core cycle (2.0 G blocks per second),
so the staging buffer drains after a gap of the mapper.

.. list-table:: Main figures
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Value
     - Derived in
   * - Elastic buffer (EB_DEPTH)
     - 8 entries of 40 bits per lane
     - Lane receive
   * - Deskew ring
     - 25 blocks per virtual lane
     - Deskew and reorder
   * - Write queue (WQ_DEPTH)
     - 4 entries of four blocks
     - Edit and write queue
   * - Staging
     - 256 entries, 1,024 blocks, 655 ns
     - Staging
   * - Drain ceiling
     - 2.0 blocks per core cycle
     - Staging
   * - Ingress timestamp error
     - -1.57 to +0.57 ns against +/-2 ns
     - Ingress timestamp

Normal operation
================

The units are described in the order in which the data passes them. Bit 0 of
every bus is the first bit on the wire. A 66-bit block is held as
{payload[63:0], sync[1:0]}, with sync 2'b10 for a data block and 2'b01 for a
control block. Payload byte n is
payload[8n+7:8n], and a control block's type is payload[7:0]. Times are in
units of 2^-16 ns, the unit of the time of day and of correctionField.

Lane receive and elastic buffer
-------------------------------

Each lane has its own recovered clock rx_clkN (644.53125 MHz, a period of
1.5515 ns, +/-100 ppm). The 40-bit word on rx_dataN is captured at the pins in
a port register on rx_clkN. At the next rx_clkN edge it is written into the
entry of the elastic buffer at the write pointer, and the write pointer
advances. The buffer has EB_DEPTH entries (8, a power of two from 8 to 16).
Its pointers have log2(EB_DEPTH)+1 bits, and the write pointer is kept in
binary and in Gray code. Storage and write pointer are in the rx_clkN domain.

The Gray write pointer crosses to core_clk through a two-stage synchronizer.
The core side reads one word as soon as the synchronized write pointer differs
from its read pointer, at most one word per core cycle and never ahead of the
synchronized pointer. The word goes to the lane's demux together with its
arrival time (see Ingress timestamp). The core side checks the occupancy that
it sees (synchronized write pointer minus read pointer). If that is ever above
EB_DEPTH-1 while the lane is up, it counts an elastic buffer error
(EB_ERRORS). In normal operation the seen occupancy is 0 or 1.

The depth follows from the residence of a word. The pointer path is at most
0.8 ns (the crossing budget). The first synchronizer stage samples at the next
core edge, or at the one after if its sample resolves to the old value. The
second stage and the read take one core cycle each. A word is therefore read
between 2.0 and 0.8 + 2 + 1 + 1 = 4.8 ns after it was written. Words are
written every 1.5514 to 1.5517 ns (+100 to -100 ppm), so between 1 and
floor(4.8 / 1.5514) + 1 = 4 entries are written and not yet read at any
instant. The read side follows the write pointer rather than a rate of its
own, so the +/-100 ppm offset does not accumulate and the range is 1 to 4 at
both ends of the tolerance. With 8 entries, the writer comes back to an entry
8 x 1.5514 = 12.4 ns after writing it, which leaves 7.6 ns (four entries)
above the longest residence. The same figures qualify the data crossing. An
entry is stable for at least 2 ns (two core cycles) before it is read and for
12.4 ns in all.

Demux and block lock
--------------------

Bit i of a word belongs to virtual lane (i mod 5) of its lane, so virtual lane
v receives bits v, v+5, ..., v+35 of each word, 8 bits per word, oldest first.
The 20 virtual lanes are numbered 5N+v in receive order. Each has a 66-bit
gearbox with sync-header block lock, in the manner of IEEE 802.3 clause 82. A
sync header is valid when it is 2'b01 or 2'b10.

* While unlocked, an invalid header slips the gearbox by one bit and restarts
  the count. Block lock is gained after BLOCK_LOCK_GOOD (64) consecutive valid
  headers. The block right after a slip is not counted toward block lock,
  because it spans the slip.
* While locked, headers are counted in windows of BLOCK_LOCK_WINDOW (64).
  Block lock is lost when BLOCK_LOCK_BAD (16) headers of one window are
  invalid, and the gearbox then slips by one bit.

Marker lock and BIP
-------------------

An alignment marker of PCS lane p (0 to 19) is a control block whose payload
bytes 0 to 2 equal am_code(p) (payload[23:0], as listed in ctx_pkg for
the 20 lanes of IEEE 802.3 table 82-2) and whose bytes 4 to 6 are their
complement. Byte 3 is BIP3 and byte 7 is BIP7.

* While a virtual lane has block lock and no marker lock, a marker of any
  lane p starts a search. At the start of a search the lane takes the value
  of the AM_PERIOD register and keeps it until it next loses marker lock.
  If the block AM_PERIOD blocks later is a marker of the same p, the lane
  gains marker lock with PCS lane number p. Otherwise the search restarts at
  the next marker found.
* While locked, the block every AM_PERIOD blocks is the expected marker. A
  marker of p there clears the miss count. Any other block there counts a
  miss, and AM_MISS_LOSS (4) consecutive misses lose marker lock.
* Loss of block lock or of the lane (lane down) clears marker lock.

While a virtual lane has marker lock, its block at each expected position is
marked as a marker for the deskew, whether it matches or not. A single
corrupted marker is therefore removed like the others and does not end the
alignment. Blocks of a virtual lane without marker lock are not passed on.

BIP3 is the even parity over the lane's blocks from the previous expected
marker position (included) to this one (excluded). BIP3 bit j covers the block
bits k from 2 to 65 with (k - 2) mod 8 = j, and the sync bits 0 and 1 are
added to BIP3 bits 3 and 4, as in IEEE 802.3 table 82-3. The parity starts at
the marker that starts a search. Every matching marker at an expected
position, including the one that completes the lock, is checked against it,
and a mismatch in any bit counts one BIP error for the virtual lane.

Deskew and reorder
------------------

Each lane has one two-port SRAM of 128 x 64 bits on core_clk. The five
virtual lanes of lane N use five rings of 25 entries (rows 25v to 25v+24) for
their payloads, and the sync headers are kept in flops beside it. A holding
register per virtual lane and one round-robin writer per SRAM take the
blocks, since the five virtual lanes of a lane can finish blocks in the same
cycle. The writer serves them in at most five cycles, well within the 12.8 ns
between two blocks of one virtual lane. The average load is 5 / 12.8 = 0.39
writes per cycle per SRAM.

Alignment is attempted once all 20 virtual lanes have marker lock with 20
distinct PCS lane numbers. Each virtual lane then remembers the ring entry of
the next marker that it writes. When every virtual lane has written its
marker, the unit is aligned and reading starts at the marker row. The
reference virtual lane is the one whose marker has the latest arrival time
(the ties go to the lower PCS lane number). It is fixed at the alignment and
kept until the alignment is lost. An attempt is abandoned, without
an alignment loss, if any marker lock falls (the fall wins over a completion
in the same cycle), or if a ring would overwrite its remembered marker before
the last marker is written. A new attempt then takes the next marker of every
virtual lane, which puts the markers of one round together even if the first
attempt mixed two rounds.

Once aligned, all virtual lanes are read in lockstep. A head register per
virtual lane holds its next block and is refilled from the SRAM. A row is the
20 blocks of one round, one per PCS lane. A 20-to-2 mux selects the heads of
PCS lanes 2i and 2i+1 by the lane map, so each row leaves as ten pairs in PCS
lane order, two blocks per cycle while data is present. The output pair is
block0 (PCS lane 2i) and block1 (PCS lane 2i+1) with the ingress time of
block0 (see Ingress timestamp). The first pair after an alignment is the one
right after the marker row.

The ring depth covers 180 ns of lane skew, which is 14.1 blocks of 12.8 ns.
The earliest virtual lane holds at most 15 blocks of skew, one block while
the latest lane's block waits for its writer, and one more while the row is
read (ten cycles plus the SRAM read and the head refill). That is 17 of 25
entries, 8 blocks (102 ns) of margin, so the rings would take about 280 ns of
skew. Five rings use 125 of the 128 rows.

Marker removal and descrambling
-------------------------------

A row in which all 20 blocks are markers is dropped. The payloads are
descrambled with the self-synchronous descrambler of x^58 + x^39 + 1, 128 bits
per cycle, block0's payload first. Sync headers and markers are not
scrambled, and the descrambler state is kept across a dropped marker row. The
descrambler starts from zero at each alignment, so the first 58 descrambled
bits after it are defined but wrong. The testbench does not compare the first
line word after each alignment.

Frame delineation and PTP parse
-------------------------------

A frame is the bytes from the first byte of the destination address to the
last FCS byte. The start block /S/ (type 0x78) carries the preamble and SFD in
payload bytes 1 to 7, and frame byte k is payload byte (k mod 8) of block
s+1+floor(k/8), where s is the start block. A terminate block /Tk/ (types
0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF for k = 0 to 7) holds the last
k frame bytes in payload bytes 1 to k and ends the frame.

* /S/ starts a frame. An /S/ inside a frame ends the open frame as errored
  and starts a new one.
* An error block, any other control block, an invalid sync header or an
  alignment loss inside a frame ends it as errored. Such a frame gets no FCS
  check and no FCS regeneration.
* Data and control blocks outside a frame pass unchanged.

The parser reads the frame bytes as they pass. The EtherType is at byte 12. A
VLAN tag (0x8100 or 0x88A8) moves it by four bytes, up to two tags. Then:

* 0x88F7 puts the PTP header at the next byte.
* 0x0800 is IPv4 when the version is 4, IHL is 5 or more, the protocol is 17
  and the packet is not a fragment (MF clear, offset zero). The UDP header is
  at 14 + 4t + 4 IHL, for t tags.
* 0x86DD is IPv6 when the next header is 17. The UDP header is at 14 + 4t +
  40.
* A UDP destination port of 319 puts the PTP header 8 bytes after the UDP
  header.

The first byte of a PTP message holds majorSdoId in its high nibble
(transportSpecific in IEEE 1588-2008, clause 13.3) and messageType in its low
nibble. The message is an event message when messageType is 0 to 3. Its
correctionField is PTP bytes 8 to 15, a big-endian signed 64-bit value in
2^-16 ns.

The received FCS is checked with the CRC-32 of IEEE 802.3 clause 3 (reflected,
initial value all ones, complemented, sent least significant bit first in the
four bytes after the data), 128 bits per cycle with the loop closed in one
cycle. The verdict is known at the terminate block. A frame with fewer than
four bytes counts as an FCS error and is left as it is.

A pair can end up to three frames, one at each block and one by an alignment
loss. The parser passes the number of frames that each pair ends to FRAMES in
the next cycle, so every end is counted however close together the ends
fall.

Edit and write queue
--------------------

The pair stream is grouped into entries of four blocks (two pairs). Entry
boundaries fall on even pairs counted from the first pair after an alignment.
An entry carries its four payloads (256 bits, block 0 lowest), its four sync
headers (8 bits) and a 7-bit tag:

.. list-table:: Entry tag
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - [4:0]
     - Position of the frame's first FCS byte in the entry, 8j + b for payload
       byte b of block j
   * - [5]
     - The entry holds the first FCS byte of a frame
   * - [6]
     - That frame's received FCS failed

Each entry waits in a queue of flops before it is written to staging. The
queue moves one place each time a new entry is complete, so an entry leaves
exactly WQ_DEPTH entries after it entered, whatever gaps the input has. While
an entry waits, the edit writes into it:

* correctionField minus the ingress timestamp, modulo 2^64, when the message
  is an event message whose correctionField lies wholly within the frame,
  CONTROL bit 0 (edit_enable) is set, and either CONTROL bit 1 (sdo_filter)
  is clear or the message's majorSdoId is 0.
* The UDP checksum (two bytes at UDP offset 6), updated by the incremental
  rule of RFC 1624 (equation 3) over the four changed 16-bit words. A zero
  checksum is left zero, and a result of 0x0000 is sent as 0xFFFF.
* The tag of the entry that holds the frame's first FCS byte. If the first
  FCS bytes of two frames fall in one entry (frames under about 17 bytes),
  the later one wins.

A message that the rule leaves alone keeps its correctionField and UDP
checksum as they came, and PTP_EDITS does not count it. Its FCS follows the
rule for a frame without an edit (see FCS regeneration), so a good FCS also
leaves as it came. With sdo_filter set, only majorSdoId 0 is edited, and the
messages of other profiles, such as IEEE 802.1AS (majorSdoId 1), pass
unedited. With sdo_filter clear the slice behaves exactly as in release 1.4.

The two CONTROL bits are read at different points of a frame. The parser
reads sdo_filter in the core_clk cycle in which it takes the message's first
byte, where it loads field_event. The edit reads edit_enable once the parser
has completed the correctionField (field_done), in the next cycle in which the
parser advances after it takes the field's last byte (PTP byte 15). One
decision covers the correctionField and the UDP checksum. A write whose
register update comes after the point of its bit applies from the next frame.
A write of both bits whose update falls between the two points therefore
gives that frame the old sdo_filter and the new edit_enable. Up to release
1.4 this section gave the frame's start block as the point for edit_enable,
but the RTL has always read it at the later point given here.

If two frames start within three pairs, the later start's timestamp can
replace the earlier one's before it is used. The unit then makes no edit
rather than a wrong one. This cannot happen to a frame long enough to hold a
correctionField.

The depth follows from the deepest header that the parser accepts, two VLAN
tags and IPv4 with 40 bytes of options. The UDP checksum is then at frame
bytes 88 and 89 (block s+12) and correctionField at bytes 98 to 105 (blocks
s+13 and s+14). The last byte that the edit needs is two blocks after the
first that it changes, so it is at most one entry later. For IPv6 and for
Ethernet the distance is smaller. The first FCS byte and the terminate block
are at most one block apart, so the verdict also comes at most one entry
later. The result must reach the entry before it leaves. Entries complete at
most once every two cycles, so with WQ_DEPTH = 4 an entry stays at least
2 x (4 - 1) = 6 cycles after the entry that completes its data, and the edit
and verdict pipelines may take up to 5 cycles. Every frame that the parser
can recognize is therefore edited completely before it leaves.

After an alignment loss, the partial entry is completed with error blocks, and
every entry held leaves about 10 to 12 cycles after the align_loss pulse.

Staging
-------

Staging holds entries until the line port takes them. Two 256 x 128
single-port SRAMs addressed together hold the payloads of 256 entries (8 KB),
and one 256 x 32 single-port SRAM holds each entry's sync headers (bits 7:0)
and tag (bits 14:8). Every entry is complete when written, so a read never
waits on an edit.

Write and read slots alternate cycle by cycle. A write slot writes the entry
that waits for it (at most one waits, in a register). A read slot reads the
oldest entry when the line side has room for it. Staging is a first-in,
first-out buffer, and a normal entry is accepted only while at least two
entries are free. The last free entry is reserved for the error entry of the
overflow rule.

The line port register loads only when it is empty, so transfers are at
least two cycles apart. This sets the drain ceiling at one 257-bit word (four
blocks) every two cycles, exactly 2.0 blocks per cycle, against 1.5625 blocks
per cycle coming in. 256 entries hold 1,024 blocks, which is 655 ns of client
traffic at 1.5625 G blocks/s.
The reserved entry is made up by the entry held at the line port, so a mapper
gap of up to about 650 ns that starts with staging empty loses nothing. After
the gap, staging drains at 2.0 - 1.5625 = 0.4375 blocks per ns, so a full
staging empties in 2.34 us with line_ready high. Over any long interval
line_ready must be high in at least 78.1% of the cycles (1.5625 / 2.0).

The testbench measures the drain rate as FIGURE line_blocks_per_cycle V, where
V is 4 x transfers / cycles, counted over whole transfers from the first
transfer after a mapper gap to two cycles after the last transfer before
staging is empty. The goal is at least 2.0, so the read side and FCS
regeneration must deliver an entry every other cycle without a gap, wherever
the first FCS bytes lie. The testbench also drains frames of 18 to 23 bytes,
in which almost every entry holds a first FCS byte, prints the rate as FIGURE
short_frame_blocks_per_cycle, and fails if any transfer of that drain comes
more than two cycles after the one before.

FCS regeneration
----------------

As entries leave staging, the CRC-32 is computed over each frame, 128 bits
per cycle, after the edit. Where a tag marks a first FCS byte, the four FCS
bytes are replaced by the new FCS, even where they run into the next entry.
The new FCS is complemented (all 32 bits) when the tag says that the received
FCS failed. Frames without a mark (errored frames, and the earlier of two
frames whose first FCS bytes fall in one entry, which only frames under about
17 bytes can do) leave unchanged. With edit_enable clear, or where
sdo_filter leaves the message alone, a frame with a good FCS leaves unchanged
and a frame with a bad FCS leaves with the complement of its correct FCS.
This holds down to a frame of only an FCS (four bytes), whose correct FCS is
that of no bytes, 00 00 00 00.

Each entry takes two cycles, one for each half. The FCS is formed two cycles
after the step of the half that holds the first FCS byte, so an entry whose
first FCS byte lies in block 2 or 3 leaves one cycle later, which the
transcoder's register absorbs. The CRC never waits for the entry ahead, and
up to two formed FCS values wait for their entries, so FCS regeneration
passes one entry every two cycles whatever the frame lengths.

Transcoder and scrambler
------------------------

Each entry becomes one 257-bit block in the manner of IEEE 802.3 clause 91. A
block with an invalid sync header is first replaced by the error block (type
0x1E with eight /E/ characters).

* If all four blocks are data blocks, bit 0 is 1 and bits 256:1 hold the four
  payloads in order.
* Otherwise bit 0 is 0 and bits 4:1 are the block flags (1 for a data block,
  bit 1 for block 0). From bit 5 the blocks follow in order. A data block
  gives its 64 payload bits. The first control block gives {payload[63:8],
  type[7:4]} (60 bits, type[4] first), and any later control block gives its
  64 payload bits.

The 257-bit block is scrambled with the self-synchronous scrambler of x^58 +
x^39 + 1 over all 257 bits, bit 0 first. The scrambler state is set to all
ones by the core reset.

Line port
---------

The scrambled block is offered on line_data with line_valid and is held,
unchanged, until line_ready is high at a core_clk edge. The rule is given in
*Crabapple-CTX interface*. The port register loads only when it is empty, so
line_valid is low for at least one cycle after every transfer. Once staging
holds entries and line_ready stays high, a transfer takes place every other
cycle.

Pass-through
------------

pt_in reaches pt_out through exactly two flop stages on core_clk, the first at
the west pins and the second at the east pins. The flops have no reset and no
enable, and no other logic lies on the path. Both neighbours' schedules count
these two stages.

Register port
-------------

The register port is a four-phase request and acknowledge on mgmt_clk. The
request level and its held address, write flag and data cross to core_clk,
where the registers live. The acknowledge level and the held read data cross
back. The registers answer each access with reg_ack one cycle after reg_req.
The front end takes a new request only when its synchronized copy of the core
acknowledge is low and its synchronized copy of the core side's blocked flag
is low.

The core side sets the blocked flag at its reset and clears it only once it
sees the request level low. While the front end sees the flag, it withdraws
its request level, and it raises the level again once the flag clears, so a
request that meets a core reset is carried out after it. If the management
side is reset instead, the core side finishes an access that it has already
started and drops its answer once it sees the request level fall. The
register map and the protocol are in
*Crabapple-CTX interface*. CONTROL holds edit_enable in bit 0 and, from
release 1.5, sdo_filter in bit 1. Their use is given under Edit and write
queue.

Clocks and resets
=================

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 15 25 15 45

   * - Clock
     - Source
     - Period (func)
     - Contents
   * - core_clk
     - chip PLL, north edge center
     - 1.000 ns
     - everything not listed below
   * - rx_clk0 to rx_clk3
     - SerDes CDR of each lane
     - 1.5513 ns
     - the lane's port register, elastic buffer storage, write pointer and
       reset chain
   * - mgmt_clk
     - chip management
     - 10 ns
     - the register port's front end

The rx period is that of 644.53125 MHz at +100 ppm, so every rx path is closed
at the fastest legal recovered clock. All six clocks are asynchronous to each
other. In scan shift the tester drives every clock port at 100 MHz.

Reset structure
---------------

Every domain has its own active-low reset pin, asserted asynchronously and
released through a reset synchronizer (two stages) in that domain. The
synchronizer's output passes through two ordinary flops on the same clock,
and the second of them drives every synchronous reset of the domain. The first
flop may go metastable when the synchronizer asserts asynchronously, and the
second gives it a cycle to resolve. The domain reset therefore asserts at the
second or third clock edge after the pin falls, and releases at the fourth or
fifth edge after the pin rises. Only the synchronizer flops have an
asynchronous reset.

Each rx domain takes the AND of rx_rst_nN and core_rst_n. The core side of
each lane has a chain of the same kind on core_clk, fed from the same AND,
that holds the lane down (the lane hold). This lets the core side see an rx
reset before the rx side zeroes its write pointer.

Each reset alone
----------------

The minimum lengths below are the time the pin must stay low while every clock
named runs. You must keep the clocks running for that time.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 50 14 22

   * - Pin
     - Effect
     - Minimum
     - Clocks that must run
   * - core_rst_n
     - Resets every core-side unit and register, clears every counter,
       takes every lane down, ends the alignment, empties the write queue and
       staging (their contents are lost), drops line_valid without a
       transfer, and resets every rx domain. A register request that is
       waiting is acknowledged exactly once, as *Crabapple-CTX interface*
       gives.
     - 50 ns
     - core_clk, rx_clk0 to rx_clk3, mgmt_clk
   * - rx_rst_nN
     - Holds lane N's write pointer at zero and drops its words. On the core
       side, lane N goes down as described under Lane loss. Other lanes and
       the registers are not affected.
     - 10 ns
     - rx_clkN, core_clk
   * - mgmt_rst_n
     - Resets the register port's front end. mgmt_ack falls at the third or
       fourth mgmt_clk edge after the pin falls, and a transfer not
       acknowledged before that edge is never acknowledged. An access that the
       core side had started is finished. The registers keep their values.
     - 80 ns
     - mgmt_clk, core_clk

The lengths are derived as follows.

* rx_rst_nN. The rx domain zeroes the write pointer at the third or fourth
  rx_clkN edge after the pin falls, which is at least 3.1 ns and at most
  4 x 1.5517 = 6.2 ns later. The core side uses a synchronized pointer at
  least two core edges after it arrives, so not before 5.1 ns, while the lane
  hold acts at the third or fourth core edge, by 4.0 ns. The jump from the
  old pointer to zero (several Gray steps at once) is therefore held off by at
  least one core cycle. The zero pointer is visible at the core side by 6.2 +
  0.8 + 2 = 9.0 ns after the pin falls, and the lane hold releases at least
  3 ns after the pin rises. The pin must stay low for 9.0 - 3 = 6 ns, and
  10 ns leaves 4 ns of margin.
* core_rst_n. The lanes need 6 ns as above. The register port sets no
  length, because its core side stays blocked after the reset until it sees
  the request level low. It therefore never performs an old request a second
  time, and its late acknowledge cannot answer the next request. 50 ns leaves
  wide margin.
* mgmt_rst_n. The front end clears its request level at the third or fourth
  mgmt_clk edge after the pin falls, by 40 ns. The core side sees this within
  4 ns, finishes an access that it had begun and drops its acknowledge within
  6 more core cycles, by 50 ns. The acknowledge synchronizer may still show
  that acknowledge for up to three mgmt_clk edges, until 80 ns. The front end
  leaves reset at least 30 ns after the pin rises, so the pin must stay low
  50 ns, and 80 ns leaves 30 ns of margin.

Resets may be asserted together and in any order. Each still needs its own
minimum length.

Ports in reset
--------------

No port accepts a transfer while the logic behind it is in reset.

* rx_dataN words are not written while lane N's rx domain is in reset, and are
  not read while lane N is down.
* The register port takes no request while mgmt_clk's domain is in reset or
  while it sees the core side blocked. A request that was already on its way
  is withdrawn while the core side is blocked and raised again after.
* line_valid is low while core_clk's domain is in reset, and line_ready is
  ignored.
* The pass-through has no reset and passes data in every mode.

Lane loss
---------

A lane goes down on the core side when its lane hold is set (rx_rst_nN or
core_rst_n), or when no word has been read for TIMEOUT (8) core cycles while
the lane is up. The timeout runs whenever the lane is up. A stopped rx_clkN is found by this timeout within 8 ns, and
at 0.645 words per cycle a running lane never reads fewer than one word in
three cycles. While a lane is down:

* its read pointer is held at zero and no word is read,
* its five virtual lanes lose block lock and marker lock,
* the alignment is lost if the unit was aligned (see Alignment loss), which
  ends the frame in flight as errored so that staging releases it,
* each rising edge of a lane's down state counts once in LANE_DOWNS.

A down lane comes up when its lane hold is released and the synchronized
write pointer, having read zero while the lane was down, has moved off zero.
Entry zero then holds a word written since that zero, and reading resumes
from entry zero. After an rx reset the pointer reads zero during the hold, so
the lane comes up with the first word written after the reset. After a
stopped clock that resumes without a reset, the pointer is still Gray-coded,
and the lane comes up one word after the pointer's next pass through zero.
While the clock stays stopped, the lane stays down wherever its pointer
stopped. The write pointer can change by more than one Gray step only while the rx
domain is in reset, and the lane hold is set by then.

Ingress timestamp
=================

Definition
----------

Word n of a lane is the word that the SerDes launches at rising edge E(n) of
rx_clkN at the pin. Bit b of that word crossed the pins at E(n) + b UI, where
one unit interval (UI) is 1/25.78125 GHz = 38.788 ps. The pin time of a block
is the pin time of its first bit.

The reference virtual lane is the virtual lane whose marker arrived last at
the alignment. The ingress timestamp of a frame is the pin time of the
reference virtual lane's block in the row that holds the frame's start block,
plus 0.64 ns times the PCS lane number of the start block. While the lane skew
is constant, the reference lane's block is the latest block of each row, so
the testbench's ideal is the latest pin time in the row plus 0.64 ns times the
start block's PCS lane. The timestamp therefore does not depend on which PCS
lane carried the start block, which would otherwise move it by up to 180 ns.

Computation
-----------

* Each word read from an elastic buffer gets an arrival time, the time of day
  at the read minus RESIDENCE, the mean time from E(n) to the read. tod_in
  changes right after each core_clk edge to the time of that edge, so the
  value sampled at an edge is one core cycle old. RESIDENCE is 236,128 units
  (3.603 ns), which is two rx cycles (the port register and the buffer write)
  plus 2.5 core cycles of synchronizer and read, less the two register stages
  of tod_in. With it, the mean error of the timestamp-error runs is within
  0.1 ns of zero.
* A virtual lane gives each block the arrival time of the word that completes
  the block, less 40 UI for each word back to the word that holds its first
  bit, plus (5p + v) UI for bit position p (0 to 7) of that bit within its
  virtual lane's 8 bits (UI_TIME, 2542 units).
* At the deskew read, the pin time of the reference virtual lane's block of a
  row is the time of its last written block, less 12.8 ns (BLOCK_TIME, 838,861
  units) for each block written after the row's block. Pair i of the row
  carries this time plus 2i x 0.64 ns (ROW_SLOT_TIME, 41,943 units).
* The parser adds 0.64 ns when the start block is block1 of its pair, and
  subtracts the result from correctionField.

No timestamp is stored per block. The arrival times are referred back to the
pins through the buffer and deskew depth by these subtractions.

Error budget
------------

.. list-table:: Timestamp error against the ideal
   :header-rows: 1
   :widths: 60 40

   * - Term
     - Bound
   * - Synchronizer phase, uniform over one core cycle after the mean is
       removed
     - +/-0.500 ns
   * - Choice of the reference lane when two lanes' markers reach the pins
       within 1 ns of each other (the estimated times can order them
       wrongly, so the reference can be up to 1 ns early)
     - 0 to -1.000 ns
   * - Lane-to-lane spread of rx insertion delay and pointer path delay in
       the routed design, with the mean taken into RESIDENCE (measured
       spreads 26.1 ps and 28.6 ps at SS, added)
     - +/-0.027 ns
   * - BLOCK_TIME at +/-100 ppm, 12.8 ns x 100 ppm x up to 25 blocks back
     - +/-0.032 ns
   * - Rounding of UI_TIME, BLOCK_TIME and ROW_SLOT_TIME, and UI at
       +/-100 ppm over the words back to a block's first bit
     - 0.0014 ns
   * - Total
     - -1.560 to +0.560 ns

The total stays within the +/-2 ns target with 0.44 ns of margin. The routed
spread was measured by ``scripts/timestamp_spread.tcl`` (``make
timestamp-spread``) on release 1.7's 1.0 GHz layout (routed DEF MD5
4cd68567) with sign-off's SS and FF parasitics of that layout from run
rel20r. At SS the rx_clkN insertion delay to the port, buffer and write
pointer registers spreads by 26.1 ps over the four lanes' registers, and the
path from the write_gray clock pin to the first synchronizer stage spreads
by 28.6 ps. Both spreads are smaller at FF (14.6 and 11.9 ps). The budget
adds the two, although the arrival at the first stage measured against
core_clk there spreads by 30.7 ps between the lanes' means. A new layout
needs a new measurement.

In RTL simulation the routed delays are absent and the bound is -1.533 to
+0.533 ns. The timestamp-error run (``make timestamp``) places the markers
at the pins exactly 180 ns apart, and as close together as the lanes allow
(4 UI, the five virtual lanes of one word), each at +100, -100 and 0 ppm. One
more run places them 280 ns apart at -100 ppm. Every run has start blocks on
every PCS lane and two lanes' markers together at the latest end.

The 1.1 GHz grade
-----------------

With core_clk at 909.09 ps the synchronizer phase spans one core cycle of
909.09 ps. RESIDENCE keeps its 1.0 GHz value, which is 45.5 ps more than the
mean residence at that clock, so every timestamp is 45.5 ps early. The
choice of the reference lane is bounded by one core cycle (0.909 ns), and
the table keeps the 1.000 ns of 1.0 GHz for it. The other terms are those
above.

.. list-table:: Timestamp error of the 1.1 GHz grade
   :header-rows: 1
   :widths: 60 40

   * - Term
     - Bound
   * - Synchronizer phase, uniform over one core cycle after the mean is
       removed
     - +/-0.455 ns
   * - RESIDENCE above the mean residence at 909.09 ps
     - -0.045 ns
   * - Choice of the reference lane
     - 0 to -1.000 ns
   * - Lane-to-lane spread in the grade's routed design (26.5 and 18.2 ps
       at SS, added)
     - +/-0.022 ns
   * - BLOCK_TIME at +/-100 ppm
     - +/-0.032 ns
   * - Rounding of the time constants and UI at +/-100 ppm
     - 0.0014 ns
   * - Total
     - -1.555 to +0.465 ns

The total stays within the +/-2 ns target with 0.44 ns of margin. In RTL
simulation the bound is -1.533 to +0.443 ns, and the mean error of each
timestamp-error run (``make grade-timestamp``, core_clk at 909.09 ps) lies
within 0.1 ns of -0.045 ns. The grade's spread was measured by
``make grade-timestamp-spread`` on its own layout (routed DEF MD5
50bc4b4f), with the extraction of its sign-off in run rel21: 26.5 ps in rx
insertion over the lanes' registers and 18.2 ps in the Gray path at SS
(16.2 and 7.8 ps at FF).

Special cases
=============

Staging overflow
----------------

When an entry arrives at a write slot and only the reserved entry is free, an
overflow event begins.

* The entry is dropped, and OVERFLOWS counts the event once.
* If the last entry written left a frame open, the reserved entry is written
  with four error blocks and no FCS mark. Where the FCS of the entry before
  runs into it, FCS regeneration writes those FCS bytes (up to three) into its
  first block from payload byte 1, and that block stays a control block. The
  frame cut by the drop therefore ends as errored, and FCS regeneration
  cannot make it valid. If no frame was open, nothing is written.
* Every following entry is dropped until one arrives that holds a start block
  while staging has room for it (two free entries). That entry is written
  with the blocks before its start block replaced by idle blocks, and its tag
  is cleared.
* Staging tracks the frame boundaries from the block types that it writes.

Alignment loss
--------------

Once aligned, the unit loses alignment when a row holds markers in some but
not all of its lanes, when a ring would overwrite a block that has not been
read (skew beyond the rings), or when any marker lock falls (which includes a
lane going down). Then:

* the aligned state falls and ALIGN_LOSSES counts one,
* one pair of error blocks is output if a pair had been output since the
  alignment,
* the parser ends the frame in flight as errored, completes the partial entry
  with error blocks, and lets every entry held leave about 10 to 12 cycles
  after the align_loss pulse,
* the unit waits for a new alignment, and the entry count starts again from
  the first pair after it.

The error pair leaves in the same cycle as the align_loss pulse, after any
pairs already in flight, and carries the last pair's ds_time. The aligned
flag falls in that cycle.

Whether a message whose correctionField was completed in the last pair before
the loss is edited, and counted in PTP_EDITS, is free. Its frame ends as
errored either way.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Name
     - Value
     - Use
   * - EB_DEPTH
     - 8
     - elastic buffer entries per lane (8 or 16)
   * - RESIDENCE
     - 236,128 units (3.603 ns)
     - mean time from the launch edge to the read, less the two register
       stages of tod_in
   * - TIMEOUT
     - 8 cycles
     - no-word timeout of a lane
   * - BLOCK_LOCK_GOOD
     - 64
     - valid headers for block lock
   * - BLOCK_LOCK_WINDOW, BLOCK_LOCK_BAD
     - 64, 16
     - invalid headers in one window that lose block lock
   * - AM_MISS_LOSS
     - 4
     - consecutive missed markers that lose marker lock
   * - WQ_DEPTH
     - 4
     - entries in the write queue, with an edit and verdict pipeline of at
       most 5 cycles

Floorplan
=========

Outline
-------

The die is a rectangle of 2.5:1 with its long side east to west. The core is
inset by 2.16 um on every side and its edges lie on a 2.16 um grid. At RTL
freeze the core is sized so that the synthesized cells, counted with their
scan flops, and the seven macros fill 54% of it. The staging SRAMs are 84 um
tall, so the core is never less than 95 um tall.

The macros take 2 x 1,404.5 + 351.1 + 4 x 280.9 = 4,283.7 um². The plan's
first estimate was 9,500 um² of cells and about 50,000 instances. The
synthesized design is larger. The first synthesis at full size has about
82,000 cells (22,500 of them registers) and 16,700 um² including the 4,284 um²
of macros. Most of the difference is the storage registers of the deskew (the
holding, head and header registers and the per-lane times) and the gearboxes
of the virtual lanes. EB_DEPTH stays at 8, because a larger depth would move
the count further from the planned size.

Release 1.4's synthesized netlist, with every register counted as its scan
flop, gave a core of 298.08 by 116.64 um in a die of 302.40 by 120.96 um. The
flow keeps that core for every later netlist (``core_fixed`` in the settings),
so that the block keeps its place in the chip and its pins.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Region
     - Place
     - Contents
   * - Lane strip
     - south, the western 64% of the core width, lanes 0 to 3 from the west
       (about 47 um each)
     - each lane's capture flops and elastic buffer at its pins, demux, five
       gearboxes, lock and BIP logic, holding registers, and its deskew SRAM
       at the east end of its slice
   * - Deskew read
     - above the lane strip, centered on the four SRAMs
     - head registers, 20-to-2 mux, marker removal, descrambler, timestamp
       arithmetic
   * - Parse and edit
     - die center
     - delineation, parser, FCS check, edit, write queue control
   * - Staging
     - south edge of the eastern part, against the east strip
     - the tag SRAM, and the two payload SRAMs facing a shared channel with
       the staging control in it
   * - Line output
     - south edge between the lane strip and the tag SRAM, and the southern
       half of the east strip
     - FCS regeneration, transcoder, scrambler, line port registers
   * - Pass-through
     - west and east edges, northern half
     - stage 1 at the west pins, stage 2 in the east strip at the east pins,
       and the 544 wires between them along the north side
   * - Register port
     - west edge, north of the lane strip
     - mgmt_clk front end and the core-side registers

The 544 wires run along the north side, over the parse region and the band
above the staging SRAMs, on the horizontal signal layers (M2, M4 and M6) with
repeaters. The SRAMs block M1 to M4, so they stand at the south edge, which
leaves that band free for the bus.

Macros
------

Every macro pin is on the macro's west edge (in R0) on M4, and the pin edge
faces a channel of at least 6 um that holds no other macro, for its hold
buffers. A 1.08 um halo surrounds every macro.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Macro
     - Size (um)
     - Placement
   * - fakeregfile_128x64, one per lane
     - 8.36 x 33.6
     - on the south core edge at the east end of its lane's slice, R0, so its
       pin edge faces the lane's logic to the west
   * - fakeram_256x128, east
     - 16.72 x 84.0
     - on the south core edge, 17.28 um (the east strip) from the east core
       edge, R0, pins to the west
   * - fakeram_256x128, west
     - 16.72 x 84.0
     - on the south core edge, 12.96 um west of the east one, MY, pins to the
       east, so both pin edges face the shared channel (two 6 um channels)
   * - fakeram7_256x32
     - 8.36 x 42.0
     - on the south core edge against the west payload SRAM, R0, pins to the
       west

The shared channel holds the staging control at a density of at most 50%. The
band over the staging SRAMs is about 30 um tall and carries the pass-through
bus and its repeaters. It must stay at least 14 um tall, so that its rows get
tap cells.

Pins
----

You can find each port's edge in *Crabapple-CTX interface*. The pin order
is:

* West, northern half, from the top down: pt_in[0] to pt_in[543].
* West, southern half, from the middle down: mgmt_clk, mgmt_rst_n, mgmt_req,
  mgmt_we, mgmt_addr[0..11], mgmt_wdata[0..31], mgmt_ack, mgmt_err,
  mgmt_rdata[0..31], scan_in[20], scan_out[20], tod_in[0..63].
* East, northern half: pt_out[k] at the height and on the layer of pt_in[k],
  so the bus runs straight.
* East, southern half, from the middle down: line_valid, line_ready,
  line_data[0..256].
* South, for each lane from the west, centered on the lane's logic at a pitch
  of 0.432 um: scan_in[16+N], rx_dataN[0..19], rx_clkN, rx_rst_nN,
  rx_dataN[20..39], scan_out[16+N].
* North: scan_en, core_clk and core_rst_n at the center, 0.864 um apart, and
  scan_in[k] and scan_out[k] over the middle of scan strip k (k = 0 to 15,
  from the west).

Pins on the west and east edges alternate between M4 and M6, and pins on the
north and south edges between M5 and M7.

Power grid
----------

The cell rails are on M1 and M2 (0.018 um wide) along every row. The block's
supply pins are its M9 straps. VDD and VSS straps of 1.6 um, 6.0 um apart
center to center, stand in pairs no more than 20 um apart. A pair stands over
every macro, because a macro narrower than the pitch could otherwise miss one
of its nets. Another pair stands 6 um outside each side of a macro, where the
rows end, unless a pair placed for a macro lies within 9 um, so that no rail
that ends at a macro is fed from one side only. The straps reach the rails
through via stacks from M2 to M9 with two columns of cuts, which leave most
signal tracks under a strap free. Over each macro, M5 straps of 0.12 um at a
pitch of 2.16 um join its M4 supply pins, and M8 straps of 0.544 um at a pitch
of 5.4 um join those to the M9 pair above. The M8 straps are that narrow
because their via stacks leave M6 pads as tall as the strap is wide, and the
rules allow M6 shapes at most 0.64 um tall. M8 and M9 carry nothing else.

The static drop must stay under 3% of 0.63 V, 18.9 mV, on each of VDD and
VSS at the slow corner. The macros are taken at 3 mW for each single-port
macro (4.8 mA) and 2 mW for each two-port macro (3.2 mA), 17 mW in all, and
the cells at the activity of the sustained workload. An estimate by hand
gives about 11 mV with strap pairs 40 um apart, and the 20 um pitch lowers the
straps' share of it. Most of the remaining drop is in the rails and via
stacks. Sign-off measures the drop with these macro powers rather than SRAM
models.

Routing layers
--------------

Signals stay within M1 to M7. The router uses M2 to M7, and M1 only inside
the cells and for their pins. Clock nets route on M4 to M7. M1 and M2 also
carry the rails, M3 to M8 carry the via stacks, and M5 over the macros
carries their straps.

Spare cells
-----------

Spare cells stand in the base layers from release 1.4 on, so that a later
functional fix can be made by changing metal and vias only. They are sized
for a fix of up to 30 gates and 4 registers inside one unit, with every
spare that the fix takes within about 20 um of the logic that it joins.

The spares come in clusters. Each cluster contains 15 gates, two flip-flops
and one tie cell, all from the kit's RVT cells. The kit has no two-input
multiplexer, so an AO22 together with one of the inverters serves as one.

.. list-table:: Cells of one cluster
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use in a fix
   * - INVx1_ASAP7_75t_R
     - 3
     - inversion, and the select of the multiplexer
   * - BUFx2_ASAP7_75t_R
     - 1
     - a buffer on a new or longer net
   * - NAND2x1_ASAP7_75t_R
     - 2
     - plain logic
   * - NOR2x1_ASAP7_75t_R
     - 2
     - plain logic
   * - AOI21x1_ASAP7_75t_R, OAI21x1_ASAP7_75t_R
     - 1 each
     - a gated term or a changed enable
   * - AOI22x1_ASAP7_75t_R, OAI22x1_ASAP7_75t_R
     - 1 each
     - two terms at once
   * - XOR2x1_ASAP7_75t_R, XNOR2x1_ASAP7_75t_R
     - 1 each
     - compares, parity and CRC terms
   * - AO22x1_ASAP7_75t_R
     - 1
     - a 2:1 multiplexer with one of the inverters
   * - DFFHQNx1_ASAP7_75t_R
     - 2
     - a new state bit or a pipeline stage
   * - TIELOx1_ASAP7_75t_R
     - 1
     - holds every input of the cluster low

One cluster takes 8.10 um of row, 2.19 um².

The clusters stand on a square grid of pitch 20 um over the whole core. Every
point of the core then lies within 10 um of a grid point in each axis, so a
route of at most 20 um reaches a cluster. Five units are the most likely to
change: the PTP parse and edit (u_parse.u_ptp_parse, u_parse.u_ptp_edit), the
register port and registers (u_mgmt_port, u_regs), and the deskew control
(u_deskew.u_control). Over each of these a second grid of the same pitch is
laid, offset by 10 um in both axes. It covers the bounding box of the unit's
placed cells grown by 10 um on every side. Every cell of such a unit then
has one cluster of each grid within 20 um, two clusters in all, which
together hold the 30 gates and 4 flip-flops of the fix. A unit's box is
found from its cells after global placement and is never given as fixed
coordinates.

A grid point that falls on a memory, a placement blockage or a pass-through
strip, or less than 2.5 um from one of these or from the core edge, is moved
to the nearest free point within 10 um. If no point is free, that cluster is
left out. The cells of a cluster are then placed in rows of 3 um around the
point.

In the release layout (run rel15r), 33 of the 99,544 logic cells lie
farther than 20 um from the centre of a cluster, the farthest 21.5 um, and
every cell of the five units has at least two clusters within 20 um. These
figures come from a scratch script on the routed DEF, not from a project
check.

.. list-table:: Spare cells of the release layout (run rel15r, ``make census``)
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Region
     - Clusters
     - Cells
     - Area (um²)
     - Leakage at SS (mW)
   * - core grid
     - 82
     - 1,476
     - 179.4
     - 0.00161
   * - over u_parse.u_ptp_parse
     - 9
     - 162
     - 19.7
     - 0.00018
   * - over u_parse.u_ptp_edit
     - 19
     - 342
     - 41.6
     - 0.00037
   * - over u_mgmt_port
     - 6
     - 108
     - 13.1
     - 0.00012
   * - over u_regs
     - 4
     - 72
     - 8.7
     - 0.00008
   * - over u_deskew.u_control
     - 5
     - 90
     - 10.9
     - 0.00010
   * - all
     - 125
     - 2,250
     - 273.4
     - 0.00245

Leakage is the SS Liberty's leakage in the state that the tie cell holds,
averaged over the two output states of a flip-flop.

The spares must obey these rules, which the flow and the cell census check:

* Spare cells are named spare_REGION_N_I, the cluster's tie cell
  spare_tie_REGION_N and its tie net spare_net_REGION_N, where REGION is
  grid or the unit (ptp_parse, ptp_edit, mgmt_port, regs, deskew_control).
* Every input, clock pins included, is tied low by the cluster's tie cell,
  and every output is left open.
* The gates, the tie cells and the tie nets are dont_touch, so no repair
  buffers, resizes or removes them.
* The flip-flops are not dont_touch, because the tree builder stops on a
  dont_touch flip-flop. Their clock and data are tied low, so no clock tree
  reaches them. They are created after the scan chains are stitched, so they
  stay off every chain.
* The spares are created after the timing-driven global placement, and are
  locked where the first legalization puts them. Every later stage (clock
  tree, routing, the ECO and fill) must leave each spare's cell and place as
  they are in 2_placed. The cell census compares the two layouts, and fails
  on any spare that was moved, changed, removed or added, that is not fixed
  in the final layout, or that has an input on no tie cell.

Sign-off needs no exception for the spares.

A metal-only fix takes a spare by disconnecting its inputs from the tie net
and joining them, and its output, to the changed logic. A spare flip-flop
must then be joined to its clock by metal too. It has no scan pin, so it
joins a chain only through a spare AO22 in front of its D pin that scan
enable switches between the data and the chain.

Release 1.5 used 88 spares for a metal-only change on release 1.4's layout
(see the releases page). The layouts of release 1.7 are new, and every spare
in them is idle.

Clocking
========

.. list-table:: Clock trees
   :header-rows: 1
   :widths: 15 35 25 25

   * - Clock
     - Root and sinks
     - Limit (insertion, skew)
     - Plan
   * - core_clk
     - pin at the north edge center, sinks over the whole die, the macros'
       clock pins on the register tree, clock gates as tree nodes
     - 350 ps, 80 ps
     - 300 ps, 60 ps
   * - rx_clkN
     - pin at the middle of lane N's pins, about 380 sinks in the lane's
       receive logic near the pins
     - 350 ps, 80 ps
     - 150 ps, 30 ps
   * - mgmt_clk
     - pin on the west edge, the front end beside it
     - sign-off slew only
     - 200 ps, 50 ps

All limits are at the slow corner. The clock pin slew is held to the sign-off
limit at every register and macro pin. Clock gates (an integrated clock gate
whose test enable is scan_en) serve register banks of 32 bits or more that
load rarely, such as the registers and the held crossing data.

Early clock branches
--------------------

Three groups of core_clk sinks are clocked early on purpose, because the
paths into them are short and would otherwise need delay cells for hold. The
clock tree script finds each group by query and hangs the highest tree cell
that serves only that group on a net higher up the tree. It does so through a
small clock buffer placed beside a sink of that net, so that the net itself
gains no long wire. The west registers get a tree of their own, whose root
sits beside the root buffer and drives the wire to the west edge. Small clock
buffers are then put in front of each group while they bring it nearer its
aim.

.. list-table:: Leads of core_clk branches at the slow corner
   :header-rows: 1
   :widths: 22 30 10 38

   * - Group
     - Found as
     - Aim
     - Against
   * - Memories (seven)
     - the macros' clock pins
     - 20 ps
     - the registers of the leaf nearest to each memory
   * - Pass-through west registers (544)
     - the registers that the pt_in ports reach through buffers
     - 40 ps
     - the mean arrival of the other core_clk registers
   * - Deskew holding registers (2,560)
     - the registers that take their data straight from a lane align
       register, through their 20 clock gates
     - 25 ps
     - the mean arrival of the lane align registers that launch their data

Each memory input asks for 50 ps of hold. The pt_in ports have a minimum
input delay of 0 from the mean arrival, and their path to the west registers
is a port buffer and a short wire. The holding registers capture the lane
align registers' outputs with no logic between, behind clock gates that
branch off the tree early, so much of their clock path is not common to
the launch.

Skew is the spread of the real arrival times at SS over every core_clk
register clock pin and memory clock pin, gated registers included, and it
must stay under 80 ps. The leads sit inside that spread. The register tree
alone spreads by about 25 ps at placement and by about 30 ps once routed.
The script keeps every early sink within 65 ps of the latest register, as
the tree stands after the leads, which leaves 15 ps for the routed wires,
and pads any group that would come earlier whatever its aim. Hanging a branch straight on a higher net
added its wire to that net, and in release 1.3 that made the latest
registers 17 to 29 ps later. The project's clock tree script reports the
spread with its earliest and latest pins, and beside it each group with its
arrivals and its lead on the mean of the other registers.

.. list-table:: core_clk arrivals as built (release 1.4, run rel15r, sign-off's extraction)
   :header-rows: 1
   :widths: 30 10 15 15 15 15

   * - Sinks
     - Count
     - SS (ps)
     - Lead at SS (ps)
     - FF (ps)
     - Lead at FF (ps)
   * - Registers outside the groups
     - 17,992
     - 257.2 to 288.9
     -
     - 161.1 to 187.1
     -
   * - Memories
     - 11
     - 234.6 to 257.1
     - 31.0
     - 150.0 to 168.3
     - 16.3
   * - Pass-through west registers
     - 544
     - 233.6 to 238.2
     - 37.6
     - 144.6 to 149.2
     - 25.9
   * - Deskew holding registers
     - 2,560
     - 235.1 to 267.0
     - 22.0
     - 142.9 to 165.2
     - 19.0

Each lead is taken from the mean arrival of the registers outside the
groups. The spread is 55.3 ps at SS, from a west register to a deskew head
register, with insertion 288.9 ps, and 44.2 ps at FF.

The pass-through west registers are port registers, so they must also stay
within 50 ps of the mean arrival at every corner, the sign-off bar for port
registers (5% of the period). The other port registers stay within 30 ps of
it.

The leads cost setup where the early sinks capture. From pt_in to the west
registers about 400 ps is spare at SS, and the west-to-east stage gains
setup and loses hold. The holding registers launch into the register files,
which are early too. The memory inputs lose their lead from setup. The
release record lists these paths in both modes at both corners.

Port budgets
------------

The budgets of the core_clk and mgmt_clk ports count from the mean clock
arrival at the registers, so each port register must sit near that mean:
within 30 ps for most of them (the plan keeps them on the tree's last level
near their pins), and within 50 ps for the pass-through west registers,
which are clocked early on purpose. A core_clk output then has T - 30 ps -
output delay for clock-to-output and wire, 470 ps for pt_out and 520 ps for
line_data and line_valid. An input has T - 30 ps - input delay for wire,
logic and setup, 470 ps for line_ready and 420 ps for tod_in, and T - 50 ps -
input delay, 450 ps, for pt_in. line_ready enables the 258 line port
registers in the same cycle, so its buffer tree stays within the line output
region.

rx_dataN is budgeted against rx_clkN at the pin. Data changes no earlier than
150 ps after the edge, so hold requires the data path to exceed the rx
insertion plus the flop's hold time plus 8 ps, less 150 ps. With the planned
150 ps insertion, the data path needs only the hold time plus 8 ps. Setup has
1.5513 ns + insertion - 0.6 ns - 30 ps for path and setup, about 1.0 ns,
which leaves room for hold buffers. This is why the rx trees stay small.

Every crossing between clocks, pointer or data, must take under 800 ps from
launch to capture, and each Gray pointer's bits must arrive within 200 ps of
each other. The project's crossing script reports both from the routed
database.

Scan
====

The block has 21 scan chains. No chain mixes clocks, so no lockup latch is
needed. Every flop except the synchronizer stages (data and reset) becomes a
scan flop. The clock gates take scan_en as their test enable, so every gated
clock runs during shift. In shift mode the tester drives every clock port at
100 MHz, and every port has 3 ns (30% of the period) for input and output.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 15 15 40 30

   * - Chain
     - Clock
     - Contents
     - Pins
   * - 0 to 15
     - core_clk
     - the core_clk flops, split west to east into sixteen equal counts
     - north edge, over the middle of sixteen strips of equal width
   * - 16 to 19
     - rx_clk0 to rx_clk3
     - the lane's rx domain flops
     - south edge, at the two ends of the lane's pins
   * - 20
     - mgmt_clk
     - the register port's front end
     - west edge, after the register port pins

The pass-through stages are scan flops at the west and east pins, on chains
0 and 15, which are no longer than the others. In release 1.7's 1.0 GHz
layout chains 0, 5 and 10 hold 1,317 registers and the other thirteen core
chains 1,318, each rx chain 370 and the mgmt_clk chain 83. Once the clock
tree stands, each chain is ordered by clock leaf in the order of the tree, so
that a shift between two leaves joins leaves of one branch, and among the
leaves of one buffer the latest comes first. A shift then launches no earlier
than it captures, save for the parted ends of the branches. During shift
pt_out carries chain 15's data. The project's scan script shifts a pattern
through every chain.
