===========================
Crabapple-CTX design review
===========================

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row below is a case that failed under the plan, with
the fix that the specification now carries and the test or run that covers
it. R1 to R4 come from the review of the architecture, and the later rows from
the writing of the specification.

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
       entry and byte of the first FCS byte and carries the verdict, and FCS
       regeneration works from the tag.
     - testbench runs with Ethernet, IPv4 and IPv6 event frames of 64, 72 and
       90 bytes at each start slot, with good and bad FCS
   * - R2
     - An 86-byte IPv4 Sync has its UDP checksum in entry k+1 and its
       correctionField across k+1 and k+2. The new values exist only after
       k+1 was written to single-port SRAMs with no free write slot.
     - serious
     - Entries wait in a write queue of flops and are edited there, so the
       SRAMs hold only finished entries (about 500 um² more cells).
     - back-to-back event frames with zero, one and two VLAN tags, IPv4 with
       and without options and with a zero checksum, IPv6, and a mapper gap
       that fills staging
   * - R3
     - An rx reset at pointer 6 (Gray 0101) zeroes two bits at once and the
       core reads 9 to 11 entries. A lane that stops leaves the lockstep read
       waiting and the other rings overrun. A core reset alone leaves the
       rx side writing.
     - serious
     - A lane goes down on its lane hold or a no-word timeout, its locks and
       the alignment are cleared, and its read pointer is held until the
       write pointer is zero. core_rst_n also resets every rx domain.
     - each rx reset alone in mid-traffic, a stopped rx_clkN mid-frame, and
       core_rst_n alone, at their minimum lengths in each cycle of a pointer
       transfer, then clean frames
   * - R4
     - Scan pin edges were given two ways, so the pin order and its check
       could not both hold.
     - minor
     - The port table gives each chain's edge.
     - the floorplan check in CI
   * - R5
     - Staging overflow was undefined, and FCS regeneration could turn a cut
       frame into a valid one.
     - serious
     - An entry with no room is dropped. The last free entry is reserved so
       that a cut frame is ended by an entry of four error blocks, input is
       discarded until a frame starts with room, and OVERFLOWS counts the
       events.
     - a mapper gap longer than 655 ns starting mid-frame, with the cut frame
       checked errored on the line and OVERFLOWS read
   * - R6
     - The ingress timestamp depended on which PCS lane carried the start
       block, by up to 180 ns.
     - serious
     - Every timestamp refers to the virtual lane whose marker arrived last
       at the alignment, plus 0.64 ns times the start block's PCS lane.
     - the timestamp-error run over 180 ns of skew and +/-100 ppm, with start
       blocks on every PCS lane
   * - R7
     - Asynchronously asserted resets fed synchronous-reset flops, whose
       inputs could then change at any time against their clock.
     - serious
     - In every domain the reset synchronizer feeds two ordinary flops, and
       the second drives all synchronous resets. The minimum lengths include
       these cycles.
     - resets at their minimum lengths, alone and together, from a random
       start state, and the four-state simulation after reset
   * - R8
     - AM_PERIOD is written while aligned. Each virtual lane takes the value
       at its own next marker, so with skew some lanes expect the next
       marker at the old period and some at the new one. The marker row is
       then partial and the alignment is lost, or the markers pass as data
       for four periods.
     - moderate
     - A virtual lane takes AM_PERIOD when it starts a marker search and
       keeps it while locked.
     - a write to AM_PERIOD while aligned, then a lane reset to relock at the
       new value
   * - R9
     - A lane reset during an alignment attempt, or an attempt that begins
       while one round of markers is passing, pairs remembered markers of one
       round with markers of the next. The rings would overrun after the
       alignment.
     - moderate
     - A falling marker lock, or a ring about to overwrite its remembered
       marker, abandons the attempt without an alignment loss. The next
       attempt takes every lane's next marker.
     - an rx reset during alignment, and AM_PERIOD of 64 with skew near the
       ring depth
   * - R10
     - One bit error in one marker makes the row partial, which ends the
       alignment although marker lock holds for three more misses.
     - moderate
     - The block at each expected marker position of a locked lane is marked
       as a marker whether it matches or not.
     - one corrupted marker byte, with no alignment loss and the frames
       intact
   * - R11
     - A correctionField straddles two entries and the dropped marker row
       falls between them, about 16 cycles without input. A queue with a
       latency fixed in cycles lets the first entry leave before the edit.
     - serious
     - The write queue moves one place per arriving entry, so its latency is
       fixed in entries. Four entries cover an edit pipeline of up to 5
       cycles.
     - IPv4 event frames with two tags and 40 bytes of options at each start
       slot, with AM_PERIOD of 64 so that marker rows fall inside them
   * - R12
     - The markers of two lanes reach the pins within 1 ns of each other or
       are written in the same cycle. The estimated times can order them
       wrongly, so the reference lane can be up to 1 ns early.
     - minor
     - None needed. The error budget carries the 1 ns, and the total of
       -1.68 to +0.68 ns stays within +/-2 ns.
     - the timestamp-error run with two lanes' markers set to arrive together
   * - R13
     - A core reset shorter than the register port's round trip lets the core
       side perform an acknowledged request again, and its late acknowledge
       answers the next request.
     - serious
     - core_rst_n lasts at least 50 ns and mgmt_rst_n at least 80 ns. The
       front end takes a request only with the core out of reset and the core
       acknowledge low.
     - each reset at its minimum length in each cycle of a register access,
       then an access in the first cycle after the reset
   * - R14
     - After a reset the core side comes up several ns before the rx side
       writes its first word, and an 8-cycle timeout can take the lane down
       again, so LANE_DOWNS cannot be predicted.
     - minor
     - The timeout runs only after the first word since the lane came up.
     - LANE_DOWNS checked exactly after every reset test
   * - R15
     - The entry that ends an overflow can hold the tail of the cut frame and
       its FCS mark, ahead of the new start block.
     - minor
     - Blocks ahead of the start block in that entry become error blocks, and
       an FCS mark ahead of it is cleared.
     - an overflow whose resuming entry holds a tail, checked on the line
   * - R16
     - A start block inside an open frame had no defined outcome.
     - minor
     - It ends the open frame as errored and starts a new one.
     - a start block injected mid-frame
   * - R17
     - edit_enable cleared between the correctionField and the UDP checksum
       update leaves a frame with a wrong checksum.
     - moderate
     - A frame uses the value set at its start block.
     - CONTROL written during event frames
   * - R18
     - The pass-through is in scan chains 0 and 15, so pt_out toggles during
       shift and those chains are 544 flops longer.
     - minor
     - None in the block. The line FEC ignores the bus during shift, and the
       integration notes say so. Shift time is set by the longest chain.
     - the scan shift simulation through every chain
   * - R19
     - The first 58 descrambled bits after an alignment are undefined, so a
       start block there can be lost.
     - minor
     - None. It happens only at an alignment, when the link has just come up,
       and the testbench does not compare that block.
     - every testbench run that aligns
