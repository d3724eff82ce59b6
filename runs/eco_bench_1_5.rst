Release 1.5 testbench for sdo_filter
====================================

Release 1.5 adds CONTROL bit 1, ``sdo_filter`` (reset 1). While it is set, an
event message whose majorSdoId (the high nibble of the message's first byte)
is not zero leaves with its correctionField, UDP checksum and FCS as they
came, and PTP_EDITS does not count it. ``eco/tb.patch`` brings the testbench
and its reference model to that rule. Like the RTL patch, it is applied by
``make eco-source`` to the copy under ``build/eco/src``, so ``tb/`` stays as
released. ``eco/design.json.patch`` is now empty, so the bench keeps its
twelve runs with their seeds and plusargs.

Reference model
---------------

The sender holds ``sdo_filter`` beside ``edit_enable``, set at start as the
register resets. A frame is edited when it is an event message, edit_enable
is set, and sdo_filter is clear or majorSdoId is 0. Every check that depends
on the edit follows from this: the masked bytes of the line check,
``events_sent`` and so PTP_EDITS, and the FCS rule. A frame that is not
edited must leave byte for byte as sent. A frame request can fix its own
majorSdoId and the sdo_filter value that it is judged by. Without them,
majorSdoId is drawn as 0 or 1 at the same place in the sender's random
stream as in release 1.4, so the existing traffic keeps its frames, and about
half of its event messages are left alone at the reset value of CONTROL.

New cases
---------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Run
     - Case
     - Checked
   * - ``+test=ptp +seed=2``
     - After the release 1.4 traffic, 72 event messages with sdo_filter set
       and 72 with it clear: majorSdoId 0, 1, 2, 4, 8 and 15, messageType 0
       to 3, over L2, IPv4 and IPv6, with 0 to 2 VLAN tags, IPv4 options,
       zero UDP checksums, padding and 10% bad FCS drawn at random
     - Each frame left as the model expects, every edited one was checked on
       the line (correctionField, UDP checksum, FCS), PTP_EDITS equals the
       edits (12 with the filter set, 72 with it clear)
   * - ``+test=ptp +seed=2``
     - sdo_filter written from 0 to 1 and from 1 to 0 inside a 6000-byte
       event frame (majorSdoId 15), with three short frames before it and six
       after it
     - The frames up to the long one keep the old value, the later ones take
       the new one, PTP_EDITS counts them so, and the write fell between the
       two frames
   * - ``+test=regs +seed=10``
     - CONTROL after reset, then writes of 0x0, 0x1, 0x2, 0x3, 0xFFFFFFFC,
       0x5A5AA5A5, 0xFFFFFFFF and 0xFFFFFFFE, each read back. The run then
       goes on with CONTROL at 0x1
     - Reads 0x3 after reset and the written value's bits 1 and 0 with the
       other bits 0. The edit-disabled phase and the rest of the run (mixed
       traffic with the filter clear) are checked as before
   * - ``+test=resets +seed=7``
     - CONTROL after core_rst_n alone
     - Reads 0x3
   * - ``+test=fields +seed=12``
     - The field sweeps send majorSdoId 0 only
     - All 624 messages of the four sweeps are edited and checked, as in
       release 1.4

The fields run's sweeps exist to check the edit at every field offset across
carries of the time of day. With majorSdoId drawn at random, half of their
messages went unedited at the reset value, and mutant 16 of the draw
(``group_dec[63]`` bit 43 stuck at 0 in ``ctx_lane_align.sv``, which the
fields run catches in release 1.4) survived a first mutants run. Fixing
majorSdoId 0 there restores every offset, and the final mutants run catches
mutant 16 again.

The write in a frame has to fall between two frames without depending on
the register port's crossing. The long frame is about 480 ns at the pins.
The bench starts the write only after the line port has sent 17 data blocks
of that frame, so the parser took the frame's first message byte before the
write began. It then requires the acknowledge to come at least 20 ns before
the next frame's start row reaches the pins, and fails the run otherwise.
Both margins are measured in the run and printed:

.. code-block:: text

   [14032.146 ns] sdo_filter written from 0 to 1 during a long frame
   [15432.146 ns]   write from 14288.1 to 14382.1 ns, 325.3 ns before frame 1177 reached the pins
   [15432.146 ns] sdo_filter 0 to 1 in a frame: 10 frames, 6 event messages edited, 4 left as they came
   [16112.146 ns] sdo_filter written from 1 to 0 during a long frame
   [17512.146 ns]   write from 16362.1 to 16462.1 ns, 305.9 ns before frame 1187 reached the pins
   [17512.146 ns] sdo_filter 1 to 0 in a frame: 10 frames, 7 event messages edited, 3 left as they came

A scratch copy of an earlier version of this run (the sweep with majorSdoId
0, 1 and 15 only) had probes on the parser. There the long frame's message
byte was taken at 13458.6 ns, the write started at 13482.1 ns, the register
changed at 13515.6 ns and the next frame's message byte was taken at
13949.6 ns. The probes are not part of the bench, which reaches nothing
inside the design.

The values 2, 4 and 8 are there because 1 and 15 both have bit 0 of
majorSdoId set, so they cannot tell a filter that reads only that bit from
the right one. A scratch copy of the patched RTL with such a filter fails the
ptp run of the final bench on 2, 4 and 8 (36 frames not as the model
expects, PTP_EDITS 0x30 for 0x0C).

The model self-test (``tb/ctx_model_tb.sv``) gains ``+inject=6``, which
edits a message that the filter leaves alone. It fails as it must (seed 3:
``frame 283 leaves corrupted with a good FCS``), and seed 3 without an
injection still passes.

Results on the patched RTL
--------------------------

Runs ``so_bench`` (``--only lock,design,bench,coverage -j 4``) and
``so_mutants`` (``--only mutants -j 4``) took a clone of commit 9508235 with
``eco/tb.patch`` as committed beside this record (sha256 63b276e0) and an
empty ``eco/design.json.patch``, after ``make eco-source``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Check
     - Result
     - Figure
   * - lock
     - N/A
     - no lock file to compare in a clone
   * - design
     - PASS
     - 14 of 14 items, twelve runs
   * - bench
     - PASS
     - 12 of 12 runs, BENCH PASS each
   * - coverage
     - PASS
     - lines 99.357% (1545 of 1555), branches 99.007% (598 of 604)
   * - mutants
     - PASS
     - all 30 of 30 caught (85% needed), control 18 of 20 (70% needed)

The control draw's survivors are mutants 90 and 106, the two that release
1.4 leaves open (see mutants_90_106.rst), and the draw is the same as
release 1.4's. None of the 50 drawn mutants falls on the new lines for
sdo_filter, so this figure says nothing about them. The run on release 1.4's
RTL below stands in for that.

The simulator's own times for the twelve runs add up to 20.4 s, within the
40 s of design.json. The ptp run went from 9 us of simulated time to 18 us
(0.83 s) and regs from 27 to 28 us (1.28 s). The twelve runs of release
1.4's sign-off run rel15 added up to 27.8 s.

Release 1.4 RTL under the new bench
-----------------------------------

The same bench was built on ``rtl/`` of release 1.4 (a copy of
``build/eco/src/design.json`` whose design files point at ``rtl/``) and run
once with each of the twelve plusargs. Every run ends in BENCH FAIL, since
release 1.4 edits every event message and the reset value of the filter
leaves half of the drawn ones alone.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Run
     - Errors
     - New checks that fail
   * - ptp, seed 2
     - 459
     - CONTROL reads 0x1 for 0x3, then 49 frames of the sweep with the
       filter set not as the model expects, where printing stops
   * - regs, seed 10
     - 139
     - CONTROL (5), PTP_EDITS (1)
   * - resets, seed 7
     - 22
     - CONTROL after core_rst_n (1)
   * - fields, seed 12
     - 2
     - none, one frame of the mixed traffic before the sweeps leaves edited
   * - other eight runs
     - 8 to 380
     - none, frames of the existing traffic leave edited with a good FCS

The bench prints at most 50 errors besides data errors, so the ptp run's
count holds more than it shows. In the same run with the earlier sweep
(majorSdoId 0, 1 and 15 only), which stays under that limit, the 31 frames
reported were exactly those that the filter should have left alone: 24 of
the sweep with the filter set, 4 after the write from 0 to 1 and 3 up to the
write from 1 to 0. PTP_EDITS read 0x24 for 0x0C there, and 0x0A for 0x06 and
0x07 in the two writes in a frame. Its sweep with the filter clear passed on
release 1.4, as it should. Lines from the ptp run of the final bench:

.. code-block:: text

   [9332.146 ns] ERROR register 008 reads 00000001, expected 00000003
   [11082.146 ns] ERROR sdo_filter 1: frame 1058 did not leave as the model expects (edit 0; L2 vlans 2 type 0 ... sdo 1, 70 bytes, correctionField at 30, ...)
   [11082.146 ns] sdo_filter 1: 72 frames, 12 event messages edited, 60 left as they came
   [13612.146 ns] sdo_filter 0: 72 frames, 72 event messages edited, 0 left as they came
   BENCH FAIL: 459 errors

Not covered
-----------

* The bench was not run on the synthesized or routed netlist (gatesim), and
  the locked bench was not run on the frozen design here.
* The write in a frame proves only that a frame whose header passed before
  the write keeps the old value and that a frame starting after the
  acknowledge takes the new one. A write landing in the few cycles around a
  message byte is not aimed at.
* The model self-test is not one of the sign-off runs.
* The traffic of the other runs draws majorSdoId 0 or 1 only. The values
  2, 4, 8 and 15 appear in the ptp run alone, and no other value is sent.
