===========================
Crabapple-CTX design review
===========================

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row below is a case that failed under the plan, with
the fix that the specification now carries and the test or run that covers
it. R1 to R4 come from the review of the architecture, R5 to R7 from a second
review of the plan, and R8 to R19 from the writing of the specification. R20
to R22 were found once the RTL ran. Testbench runs are named by their
plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A 64-byte Sync with its start block in slot 3 of an entry has all four
       FCS bytes in the entry two later and its /T0/ in the next. That entry
       left staging before the end was known, so a bad received FCS could not
       be forced bad.
     - serious
     - The write queue gives every entry a look-ahead. The tag marks the
       first FCS byte and carries the verdict, and FCS regeneration works
       from the tag.
     - +test=fcs +seed=3
   * - R2
     - An 86-byte IPv4 Sync has its UDP checksum in entry k+1 and its
       correctionField across k+1 and k+2. The new values exist only after
       k+1 was written to single-port SRAMs with no free write slot.
     - serious
     - Entries wait in a write queue of flops and are edited there, so the
       SRAMs hold only finished entries (about 500 um² more cells).
     - +test=ptp +seed=2, +test=ptp +seed=12 +ppm=0 +am_period=80
   * - R3
     - An rx reset at pointer 6 (Gray 0101) zeroes two bits at once and the
       core reads 9 to 11 entries. A lane that stops leaves the lockstep read
       waiting while the other rings overrun. A core reset alone leaves the
       rx side writing.
     - serious
     - A lane goes down on its lane hold or a no-word timeout, its locks and
       the alignment are cleared, and its read pointer is held until the
       write pointer is zero. core_rst_n also resets every rx domain.
     - +test=resets +seed=7, +test=reset_sweep +seed=8
   * - R4
     - Scan pin edges were given two ways, so the pin order and its check
       could not both hold.
     - minor
     - The port table gives each chain's edge.
     - the floorplan check in CI
   * - R5
     - A mapper gap longer than staging drops entries in mid-frame. FCS
       regeneration over what remains then sends the cut frame out with a
       valid FCS.
     - serious
     - A normal entry needs two free entries, so the last one is kept for an
       entry of four error blocks that ends the cut frame. Input is then
       discarded until a frame starts with room, and OVERFLOWS counts the
       event.
     - +test=overflow +seed=9
   * - R6
     - The ingress timestamp was taken from the start block's own PCS lane,
       so with 180 ns of lane skew it moved by up to 180 ns with the lane
       that carried the start block.
     - serious
     - Every timestamp refers to the reference lane, whose marker arrived
       last at the alignment, plus 0.64 ns per PCS lane of the start block.
     - +test=skew +ppm=100 +seed=4, +test=skew +ppm=-100 +seed=5,
       +test=skew +ppm=0 +seed=6
   * - R7
     - Resets asserted asynchronously fed flops with a synchronous reset,
       whose inputs could then change at any time against their clock.
     - serious
     - After each reset synchronizer come two ordinary flops on the same
       clock, and the second drives every synchronous reset of the domain.
     - +test=resets +seed=7, +test=reset_sweep +seed=8
   * - R8
     - AM_PERIOD is written while aligned. Each virtual lane takes it at its
       own next marker, so with skew some expect the next marker at the old
       period and some at the new one, and the alignment is lost or markers
       pass as data.
     - moderate
     - A virtual lane takes AM_PERIOD when it starts a marker search and
       keeps it while locked.
     - +test=regs +seed=10, and the runs with +am_period=100 and
       +am_period=80
   * - R9
     - A lane reset during an alignment attempt, or an attempt that begins
       while a round of markers passes, pairs markers of two rounds, and the
       rings overrun after the alignment.
     - moderate
     - A falling marker lock, or a ring about to overwrite its remembered
       marker, abandons the attempt without an alignment loss. The next
       attempt takes every lane's next marker.
     - the bring-up of every run, at a random marker phase, and the first
       early loss of +test=resets +seed=7 and +test=reset_sweep +seed=8, a
       lane reset that reaches the control in the attempt's merge cycles
   * - R10
     - One bit error in one marker makes the row partial and ends the
       alignment, although marker lock holds for three more misses.
     - moderate
     - The block at each expected marker position of a locked lane is marked
       as a marker whether it matches or not.
     - not yet in the testbench
   * - R11
     - A correctionField straddles two entries with the dropped marker row
       between them, about 16 cycles without input. A queue with a latency
       fixed in cycles lets the first entry leave before the edit.
     - serious
     - The write queue moves one place per arriving entry, so its latency is
       fixed in entries.
     - +test=ptp +seed=2, +test=ptp +seed=12 +ppm=0 +am_period=80
   * - R12
     - Two lanes' markers reach the pins within 1 ns of each other, and the
       estimated times can order them wrongly, so the reference lane can be
       up to 1 ns early.
     - minor
     - None needed. The error budget carries the 1 ns, and the total stays
       within +/-2 ns.
     - the three +test=skew runs
   * - R13
     - A core reset shorter than the register port's round trip lets the
       core side perform an acknowledged request again, and its late
       acknowledge answers the next request.
     - serious
     - After its reset the core side stays blocked until it sees the request
       level low. The front end withdraws its request while it sees the
       block and raises it again after, so the requester gets one
       acknowledge.
     - +test=reset_sweep +seed=8, +test=resets +seed=7
   * - R14
     - After a reset the core side comes up before the rx side writes its
       first word, and the 8-cycle timeout can take the lane down again.
     - minor
     - The timeout runs only after the first word since the lane came up.
     - +test=resets +seed=7
   * - R15
     - The entry that ends an overflow can hold the tail of the cut frame and
       its FCS mark ahead of the new start block.
     - minor
     - Blocks ahead of the start block in that entry become idle blocks, and
       its tag is cleared.
     - +test=overflow +seed=9
   * - R16
     - A start block inside an open frame had no defined outcome.
     - minor
     - It ends the open frame as errored and starts a new one.
     - not yet in the testbench
   * - R17
     - edit_enable cleared between the correctionField and the UDP checksum
       update leaves a frame with a wrong checksum.
     - moderate
     - A frame uses the value set at its start block.
     - +test=regs +seed=10, with writes between frames only
   * - R18
     - The pass-through is in scan chains 0 and 15, so pt_out toggles during
       shift and those chains are 544 flops longer.
     - minor
     - None in the block. The line FEC ignores the bus during shift, and the
       integration notes say so.
     - the scan shift simulation through every chain
   * - R19
     - The descrambler starts from zero at an alignment, so the first 58
       descrambled bits are wrong and a start block there can be lost.
     - minor
     - None. It happens only when the link has just aligned, and the
       testbench does not compare the first line word after an alignment.
     - every run
   * - R20
     - A runt frame (a start block and then a terminate block with fewer than
       four bytes) was counted in FRAMES but not in FCS_ERRORS. Found by
       +test=regs +seed=10.
     - minor
     - The FCS check counts such a frame as an FCS error.
     - +test=regs +seed=10
   * - R21
     - Two short frames with FCS marks in the second halves of consecutive
       entries left with a stale FCS, because an entry was passed on before
       its second half had gone through the CRC. Found by a unit test of the
       line output.
     - moderate
     - FCS regeneration lets an entry go only once both halves have passed
       the CRC, and holds back the second frame's FCS until the first is
       written.
     - not yet in the testbench, since no run sends frames that short
   * - R22
     - An event message cut off so that its correctionField reached the
       terminate block was left unedited, although the field lay wholly
       within the frame. The parser took field bytes from data blocks only.
       Found by a testbench probe written for the mutant draw.
     - minor
     - The write queue holds a terminate block rotated down one byte while
       it is parsed and edited, so the parser and the edit use the lanes of
       a data block, and rotates it back before staging.
     - +test=fcs +seed=3 (message tails at every slot and length)
