===========================
Crabapple-CTX design review
===========================

The plan was reviewed against the requirements alone, by working concrete
cases through it. Each row below is a case that failed under the plan, with
the fix that the specification now carries and the test or run that covers
it. R1 to R4 come from the review of the architecture, R5 to R7 from a second
review of the plan, and R8 to R19 from the writing of the specification. R20
to R22 were found once the RTL ran. R23 to R37 come from the review of
release 1.5, and R38 onward from the plan review of the 1.1 GHz grade.
Testbench runs are named by their plusargs.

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
     - The lane comes up only once a word has arrived since its pointer read
       zero, so the timeout can run from the come-up.
     - +test=resets +seed=7, +test=reset_sweep +seed=8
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
     - A frame takes edit_enable once for both edits. The RTL reads it when
       the parser completes the correctionField, not at the start block that
       this row first gave (R33).
     - +test=regs +seed=10, with writes between frames only
   * - R18
     - The pass-through is in scan chains 0 and 15, so pt_out toggles during
       shift. (This row first said those chains are 544 flops longer; the
       stitching splits the registers into equal counts, and every core chain
       holds 1,315 or 1,316.)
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

Release 1.5
-----------

Release 1.5 adds CONTROL bit 1, sdo_filter, as a change to the RTL
(``eco/rtl.patch``) and as a metal-only ECO from spare cells on release 1.4's
routed layout. The review worked the change through frames, register writes
and paths of the ECO's netlist and layout. The RTL change itself showed no
failing case: the reset value, the read back of CONTROL, majorSdoId 0, 1 and
15 over L2, IPv4 and IPv6 with the filter set and clear, writes during a
frame, general messages and a message byte in lanes 14 and 15 behave as the
change asks, and in the ECO's netlist field_event reads sdo_filter in the same
cycle as the RTL does.

The rows below are what the review found in the ECO, its plan and the
documents. They were found on the first ECO build (14:43). The ECO scripts
were then reworked in 4df07fc, and the review ran its netlist, layout and
path checks again on the build of 15:23 that those scripts made. The last
column names both. The runs are recorded in ``runs/review_1_5.rst``, and
simulator runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Finding
     - Severity
     - Resolution, or open
     - Shown by
   * - R23
     - The detailed router routed 32 nets again that are not in the change,
       although every other net was held with dont_touch. They include the
       clock leaf ``clknet_leaf_402_core_clk`` (M3 to M5 pieces replaced by
       a detour) and ``_053825_``, which gained M5 wires. ``change_list.txt``
       named 192 nets, and the layout differed from release 1.4 in 224. M6 to
       M9 were unchanged.
     - moderate
     - Resolved in 4df07fc. Every other net is fixed while the router works,
       and the change list counts the nets that differ from the start.
     - 14:43, review DEF comparison (32 nets in routing only) and sign-off
       frozen (nets_rerouted 224). 15:23, 88 nets added and 107 changed,
       none in routing only, as the change list's 195
   * - R24
     - The read term of bit 1 entered at pin C of the AND3 ``_144978_``,
       behind the read decode, through an OAI21 and an inverter placed 20 um
       apart. The read-back path from reg_addr to reg_rdata[1] lost 103.7 ps
       and came within 0.3 ps of the flow's worst path.
     - moderate
     - Resolved in 4df07fc. The term now joins the AND tree at the factor
       with the fewest gates behind it.
     - OpenSTA at SS with the flow's SPEF. Release 1.4 137.9 ps, 14:43
       34.2 ps, 15:23 137.3 ps
   * - R25
     - ``derive.py`` finds its attach nets by function on 4,096 random
       vectors (one of 83 reset nets, one of 1,179 scan enable nets) and
       checks the new gates against its own formula of the RTL on the same
       vectors. The change's terms are rare on random state (a CONTROL read,
       a loaded field_event), so random vectors test them weakly, and the
       plan has no proof of the ECO netlist against the patched RTL.
     - moderate
     - Resolved in 64c1da5 and c4d2174. Each attach net is now proved over
       every value of the registers and ports it reads (four reset nets that
       matched on the drawn vectors failed that proof), and sign-off's equiv
       proves the ECO netlist against the synthesis of the patched RTL and
       its rtl check against the patched RTL.
     - review cone check, 100 checks on 2 x 8,192 vectors passed on both
       builds, and 45 failed on a netlist with A3 back on the event net.
       Non-regression over 91,150 pins (14:43), 1 differs (the intended SI).
       rel16: equiv 22,674 of 22,674 registers, rtl 7 of 7 items
   * - R26
     - The ECO's start was not tied to release 1.4. ``eco-derive`` depends
       on ``finish``, and the frozen table's start is
       ``build/ctx_top/pnr/final.def`` as make rebuilds it.
     - minor
     - Resolved in 4df07fc. ``eco-derive`` stops unless the start DEF is
       release 1.4's.
     - sha256 0e1e0f21 for both the build's DEF and run rel15's
   * - R27
     - The new register's clock leaf ``clknet_leaf_40_core_clk`` is routed
       again as a whole, so every sink on it has a new arrival. It is the
       only clock net that the ECO changes. The project's clock tree check
       was not run on the ECO layout.
     - minor
     - Resolved: the ECO's own checks run the clock tree check on the ECO
       layout.
     - flow report, 89.2 ps at SS before and after (14:43). Sign-off hold
       15.35 ps as in release 1.4 (14:43). rel16: core_clk skew 55.3 ps and
       insertion 288.9 ps at SS over 21,108 sinks, as in release 1.4
   * - R28
     - Nets that the change touched move between M4 and M5. At 14:43, 22
       lost their M5 wires and 23 gained M4. At 15:23, which routes on M2 to
       M5, 42 gained M5 and 2 lost it.
     - minor
     - None needed. M5 is not frozen, and the timing is from the ECO's own
       extraction.
     - review DEF comparison of both builds
   * - R29
     - ``eco/eco.mk`` said the ECO routes on M2 to M5, while
       ``eco/connect.tcl`` routed on M2 to M4.
     - minor
     - Resolved in 4df07fc. Both now say M2 to M5.
     - reading
   * - R30
     - The new register joins scan chain 0 between reg_rdata[3] and
       reg_rdata[2] through its own AO22 multiplexer, and the chain list
       grows from 1,315 to 1,316. Each link still inverts once, as every QN
       link does.
     - minor
     - Resolved. The scan shift simulation passes on the ECO netlist
       (b5449f6, and rel16), and sign-off's gatesim runs the bench on it.
     - review chain walk (chain 0, 1,316 registers, 0 broken links on both
       builds), hold 75.7 ps at FF in shift on the new SI link (14:43).
       rel16: scan shift PASS on 21 chains, gatesim 24 of 24
   * - R31
     - The register has no reset pin and holds sdo_filter inverted. It
       is X from power-up until the first core reset cycle, as the RTL's
       synchronous reset is, and it takes the chain during that cycle if
       scan_en is high.
     - minor
     - None needed. One reset cycle with scan_en low gives sdo_filter 1.
     - review cone check, "sdo_filter after a reset cycle is 1" passed. No
       gate-level run from X was made
   * - R32
     - The interface table gave CONTROL a reset value of 0x1 and bit 0 only,
       and the specification's edit rule had no majorSdoId condition.
     - minor
     - Resolved in 96ec75d.
     - reading of ``doc/interface.rst`` and ``doc/spec.rst``
   * - R33
     - Both bits of CONTROL are taken at different points. sdo_filter is
       taken with the message's first byte, and edit_enable when the fields
       are complete, later than the start block that the specification gave
       (R17). A write of both bits between those points gives a frame the old
       sdo_filter and the new edit_enable.
     - minor
     - Not changed in the RTL, since release 1.5 leaves edit_enable as in
       release 1.4. The specification gives both points since 96ec75d.
     - reading of ``ctx_ptp_parse`` and ``ctx_ptp_edit``. No bench case
   * - R34
     - Software of release 1.4 that writes CONTROL with 0x1 or 0x0 also
       clears sdo_filter, so after a write of 0x1 the slice edits every
       majorSdoId again.
     - minor
     - Resolved in 211f0cd. The integration notes ask for a
       read-modify-write of CONTROL.
     - +test=regs +seed=10 (writes of 0 to 3 read back)
   * - R35
     - The bench writes sdo_filter during a frame only after the frame's
       header has passed the parser. No case lands the write between a
       frame's start block and the take of its message byte, where the chosen
       rule differs from a rule taken at the start block.
     - minor
     - Open. Add a case, most easily in a unit test of the parser.
     - +test=ptp +seed=2 (writes 312.4 ns before the next frame). The cone
       check shows the ECO reads the register in the same cycle as the RTL
   * - R36
     - Sign-off's rtl check fails on the ECO. The new flip-flop
       ``spare_grid_9_15`` has no partner in the RTL and the RTL's
       ``u_regs.sdo_filter`` none in the netlist, so the two are compared as
       unrelated registers. The next state of reg_rdata[1], which reads the
       register, then differs, and field_event is among the 6,260 registers
       left undecided. The flip-flop also holds the inverse of sdo_filter, so
       pairing it by name alone would not be enough.
     - serious
     - Resolved in 64c1da5 without ``[[retimed]]``, which did not change
       equiv's result in a trial. The spare flip-flop holds sdo_filter itself
       and takes the name that synthesis gives the register,
       ``u_regs.sdo_filter$_SDFFE_PP1P_``, so both checks pair the two. The
       frozen figures count the rename as one cell removed and one added.
     - sign-off rtl on ``ctx_top_eco.toml``, FAIL with 5 of 6 items on both
       builds (445 s at 15:23), "1 of 31064 registers' next states differ
       from the RTL: u_regs.reg_rdata[1]". rel16: equiv 22,674 of 22,674
       registers, rtl 7 of 7 items
   * - R37
     - The new flip-flop, a DFFHQNx1, drove ``eco_sdo`` alone over the 80 um
       to the buffer that stood halfway to the parser (24.0 fF, 22.0 fF of
       it wire). Its slew at SS was 379.3 ps at the flip-flop and 388.1 ps at
       the buffer, above the Liberty limit of 320 ps.
     - serious
     - Resolved in 4df07fc. The net goes through four repeaters, the first
       beside the register.
     - OpenSTA ``report_check_types -max_slew -max_capacitance -max_fanout
       -violators`` at SS with the flow's SPEF. 14:43, 5 pins over the
       limit, all on ``eco_sdo``. 15:23, none, and ``eco_sdo`` at 126.2 ps

1.1 GHz grade plan review
-------------------------

Release 1.6 lays out release 1.5's function again with core_clk and the line
bus at 909 ps, in release 1.4's outline and pins (*The 1.1 GHz grade*). The
review read the plan and its build files at commit 749d633. No grade layout
exists yet, so the review worked the plan's budgets through release 1.5's
routed layout. Its ECO database and sign-off's SS extraction from run
rel16 were timed in OpenSTA with ``constraints/func_1100.sdc``, outside the
flow. At 909 ps that layout has 56 failing setup endpoints (worst
-41.0 ps, total -1,090 ps) in the deskew control's merged_select, the PTP
edit's checksum, FCS regeneration and frame tracking, and 993 endpoints under
100 ps. Figures with the router's coupling estimate come from ``make
crosstalk`` on release 1.4's layout in run rel16 and from
``runs/clock_skew_1_4.rst``, both at 1.0 GHz, and are carried to 909 ps by
taking off 91 ps. The fixes below are for the grade's plan to take, and
every run that covers them is still to be made.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R38
     - Input ports that are padded for hold keep little of their budget at
       909 ps. On release 1.5's layout, line_ready reaches
       ``u_line_out.u_scrambler.line_valid`` in 313.2 ps, 136.4 ps of it one
       HB4xp67 hold cell, and setup takes 23.2 ps, which leaves +1.5 ps of
       the 379 ps. The coupling estimate cost this path 79.2 ps at 1.0 GHz
       (93.9 to 14.7 ps), so it would read about -78 ps. tod_in[53] takes
       229.1 ps, 228.2 ps of it three hold cells, for +29.9 ps of its
       329 ps. The plan's table gives these budgets to wire and logic.
     - serious
     - The budget table shows for each input the hold padding that its 0 ps
       minimum input delay and the 8 ps port hold margin cost at SS, and
       what is left. line_ready and tod_in are read as classes of their own
       on the first route, with the estimate. Where they miss, the hold need
       at FF is cut first (one delay cell sized to it, the register beside
       its pin), and then the registers are clocked early as the west
       registers are, within the port register bar of 45.45 ps (5% of the
       period).
     - Resolved without a change: neither class missed. On the grade's
       release layout (attempt 3) the crosstalk check reads tod_in at
       +8.5 ps and line_ready to line_valid at +22.6 ps with the estimate
       at SS (``runs/grade_1100.rst``), and sign-off's setup at func SS
       passes (run rel19)
   * - R39
     - The middle segment of the pass-through is budgeted at 879 ps less
       skew and is to be read on the first placement, but most of its cost
       is coupling, which only a route shows. Release 1.4's layout read
       west_q to east_q at 310.7 ps of setup slack plain and 43.0 ps with
       the estimate, so about -48 ps at 909 ps. Release 1.5's layout has
       +219.9 ps plain at 909 ps on west_q[47] to east_q[47], whose path
       holds three hold cells of 257.4 ps at SS, put in for the estimate's
       early reading at FF. With the estimate, pt_in to west read 134.4 ps,
       so the middle segment no longer has the largest budget. The ten
       worst setup ends with the estimate (line_valid, fcs_error,
       merged_select, fcs_q) read 14.7 to 25.7 ps, about -76 to -65 ps at
       909 ps.
     - serious
     - Budget every class of the table with the estimate, and read the
       middle segment on the first global route with it. Repair the bus by
       upsizing its repeaters against the estimate, which cuts both the
       setup loss and the hold padding, and by spacing its bits where the
       parse region's tracks allow. Moving the strips inward comes last.
       Keep the west lead within the port register bar, which is 45.45 ps at
       909 ps, not the 50 ps of the plan's pt_in row (T - 45 ps - 500 ps is
       364 ps).
     - Resolved without moving the strips: on the release layout the
       middle segment reads +29.0 ps with the estimate at SS and the pt_in
       and pt_out segments more than +30 ps; the west registers lead the
       mean by 33 ps, inside the 45.45 ps bar (``runs/grade_1100.rst``,
       run rel19)
   * - R40
     - The grade's own checks have no recipes. At 749d633,
       ``grade/grade.mk`` declares grade-census, grade-crosstalk,
       grade-own-checks, grade-image and grade-equiv-crc as phony targets
       with no rule, and GNU make then
       prints "Nothing to be done" and exits 0 (shown on a two-target
       makefile). ``make signoff`` runs only ctx_top and ctx_top_eco, and
       grade-floorplan-check reads only the placed layout. The SLVT share,
       clock skew and insertion, crossings and Gray spread, scan shift,
       cell census and coupling would go unchecked on the grade, although
       the plan has ``make signoff`` sign off all three layouts and the
       floorplan and scan check read the routed layout too.
     - serious
     - Give each of these targets a recipe on ``build/ctx_top_1100`` that
       fails when its input is missing, run the floorplan and scan check on
       the routed layout as well, and have ``make signoff`` run
       ``signoff/ctx_top_1100.toml`` and the grade's own checks after the two
       released layouts.
     - Resolved in c746dab: each target has its recipe, the floorplan and
       scan check runs on the routed layout in ``make grade-own-checks``,
       and ``make signoff`` signs off the three layouts (run rel19)
   * - R41
     - Sign-off's power check compares the workload's clock with the
       signed-off period (rel16: "runs core_clk at 1 ns, and the mode func
       signs it off at 1 ns"). ``design.json`` gives core_clk 1.0 ns as
       period and target, no bench run passes ``+period_ns``, and the bench's
       default is 1.0 ns. With ``+period_ns=0.909`` the bench's half period of
       454.5 ps rounds to 455 ps at the 1 ps precision, so the simulator runs
       a 910 ps clock, as ``make grade-timestamp`` did in run ts1100
       (``runs/timestamp_1100.rst``).
     - serious
     - The grade's design description of the patched copy gives core_clk
       0.909 ns as period and target, and its workload and bench runs carry
       ``+period_ns=0.909`` at a time precision of 100 fs or finer, where the
       same bench gives 909.0 ps. The bench stays as it is. Since dd02d7e the
       timestamp runs take their precision as a setting.
     - Resolved in c746dab: ``grade/design.py`` writes the grade's design
       description with core_clk at 0.909 ns and the bench at 1ns/100fs.
       A clock written as the bench's runs at 910.0 ps at 1ns/1ps and
       909.0 ps at 1ns/100fs. Sign-off's bench, workload and power on
       ``ctx_top_1100.toml`` pass (runs rel17r and rel19)
   * - R42
     - At 909 ps the mean residence is 2 x 1.5515 + 0.5 x 0.909 = 3.5575 ns
       against RESIDENCE of 3.603 ns, so every timestamp is 45.5 ps early.
       The error budget becomes -1.572 to +0.481 ns, inside +/-2 ns, but the
       specification's statement that each timestamp-error run has its mean
       within 0.1 ns of zero fails. skew180_plus100 has a mean of -0.113 ns
       at 909.09 ps (run ts1100fs) against -0.045 ns at 1.0 ns (ts1000).
       The plan counts the bias only against the +/-2 ns. The routed spread
       term (+/-0.039 ns) was measured on the layout of run full5 (commit
       2444616), and the plan does not measure it again.
     - minor
     - The plan gives the grade's own error table and its expected mean
       (-0.045 ns), and judges each mean within 0.1 ns of that bias, as the
       seven cases of ts1100fs are. ``scripts/timestamp_spread.tcl`` runs on
       the grade's routed layout with its SS and FF extraction. The 0.3 ns
       spread assumed before any measurement would still keep the total at
       -1.683 ns.
     - Runs ts1100 and ts1100fs (``runs/timestamp_1100.rst``) and
       ``make grade-timestamp`` in the grade's own checks. The
       specification gives the grade's budget and expected mean, and
       ``timestamp_spread.tcl`` read 38.5 and 36.6 ps at SS on the grade's
       release layout
   * - R43
     - The plan gives every synchronizer about 800 ps to settle at 909 ps,
       from pairs that sit side by side, but no check reads it. On release
       1.5's layout at 909 ps the setup slack from sync_q[0] to sync_q[1]
       is 749.9 ps on the 16 Gray pointer pairs, 752.4 ps on the request
       pair, 741.4 ps on the core reset pair and 691.2 ps on the four lane
       hold pairs (782.2 ps at 1.0 GHz). Each pair loses 91 ps, which
       divides its MTBF by e^(91 ps / tau), and neither the plan nor the
       specification states tau or an MTBF.
     - minor
     - The plan takes the measured slacks as its figures and states the MTBF
       at 909 ps from the flip-flop's resolution time constant. The grade's
       crossing report lists the slack of every synchronizer pair, and the
       lane hold pairs are placed as close as the pointer pairs.
     - Open: the crossing report gives each crossing's delay and the Gray
       spread, not each pair's settling slack, and the kit states no
       resolution time constant, so no MTBF is given
       (``doc/open_items.rst``)

The other cases worked out. The arithmetic of the plan's port table is right
(359, 329, 379, 379 and 429 ps), and at 909 ps release 1.5's layout has
+131.6 ps on pt_out, +134.7 ps on line_data and +105.1 ps on pt_in plain.
Its worst port register sits 31.0 ps from sign-off's mean at SS, against
45.45 ps. Hold does not move with the period, and the crossings keep their
800 ps. The elastic buffer's residence becomes 1.8 to 4.4 ns, so 1 to 3
entries wait instead of 1 to 4. The rx reset needs about 6.1 ns of its 10 ns,
TIMEOUT spans 7.3 ns, and a running lane still reads a word at least every
three cycles. Staging drains at 2.2 G blocks/s, so line_ready must be high in
71.0% of the cycles rather than 78.1%. If every core_clk cost rises by 10%,
power is (78.9 - 1.35) x 1.1 + 1.35 = 86.7 mW. An SLVT cell leaks about 43
times an RVT cell at SS (6.4 times an LVT one), not ten times. By the
Liberty's mean over states, though, the cells leak only about 0.28 mW of the
1.35 mW and the seven memories 0.90 mW, so 28% SLVT adds about 1.2 mW, to
about 87.9 mW against 91 mW. With the memories held at
the specification's 17 mW, IR drop rises from 2.42% to about 2.64%, and to at
most 2.72% if the drop at the worst clock leaf rises with the clock and the
leakage. The spare grid keeps off the pass-through regions by query, so strips
moved inward take their keep-outs with them. The grade's sdo_filter register
is an ordinary scan register that the chains take by location, and all 125
clusters start idle. The floorplan check's placed utilization of 52 to 62%
leaves room for about 13% more cell area than release 1.4's placement
(56.3%).
