Third whole sign-off and its fixes
==================================

Equivalence after the scan reorder
----------------------------------

The second whole run (full2, commit f420f2c) found 17 registers whose next
state in the routed netlist differed from synthesis and from the RTL:
``u_parse.u_frame_track.stamp_time[2]`` and the 16 bits of ``stamp_sum_low``.
Tracing the D input of ``stamp_time[2]`` through the saved databases showed
the fault first in ``3_2_chains``:

.. code-block:: text

   3_1_trees   _013319_ ( _104347_ A ) ( u_parse.input_time[2] QN )
   3_2_chains  _013445_ ( _118605_ C2 ) ( _102066_ A ) ( u_deskew.u_output.queue[0][0] QN ) ( _104347_ A ) ...

Timing repair at placement had merged the scan-out path of chain 11, whose
last register was ``u_parse.input_time[2]``, into the inverter that feeds
``stamp_time[2]`` (``scan_out_buffer11`` hung on ``rebuffer5737``, which hung
on ``_104347_``). The chain reorder after the clock tree moved the first cell
on the way from the old last register to the port, so it moved that shared
inverter, with its functional load, to the new last register. Commit df517c2
moves only the port buffer, which drives nothing but the port, or the port
itself.

The same commit narrows the M8 straps over the memories from 0.8 to 0.544 um.
Their M5 to M8 via stacks had left M6 pads 0.74 um tall, above the 0.64 um that
rule M6.W.2 allows (53 markers in full2). Commit 2fda58b writes the scan chain
list at the end of the flow, which the shift simulation needs.

The run
-------

full3 took commit 2fda58b from a clean clone through ``make signoff
THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``. The flow took 8 minutes and
gave the same timing as the working tree at the same commit (+35.1 ps setup
at SS, +4.3 ps hold at FF). The clone had no locked copy beside it, so lock
read N/A. The run was stopped after 59 minutes, during the mutant draw, once
the parse unit's RTL fix (below) made a new layout necessary.

.. code-block:: text

   PASS  size, placement, structure, design, grid
   PASS  crossings    9 of 9 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros, parasitics, electrical (13 of 13), slack (42 of 42), corners
   PASS  power        8 of 8 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 3.2706 % (at most 3), 20.6 mV at hold16814 (38.853, 33.75)
   PASS  exceptions, clocks (40 of 40), constrained, sdc
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   not reached: mutants, goals, faults, record

Equivalence, the RTL comparison and DRC passed for the first time. The drop
of 3.27% sat at the ends of the rows just west of the first deskew register
file. Those rails were fed from a VDD strap 15 um west, and from nothing on the
east, where the memory stands. full2 read 2.73% at the same place. Commit
18f30dd adds an M9 pair 6 um outside each memory edge unless another pair
stands within 9 um.

Parse unit fix
--------------

A bench probe for the mutant draw sent event messages cut off a few bytes after
correctionField. When the field reached the terminate block, the parse unit
left it unedited, against the specification's edit rule (40 errors in the fcs
run). Commit 32e8e2d holds each terminate block rotated down one byte in the
write queue, so the parser and the edit use the lanes of a data block, and
commit cc90926 sends those messages in every fcs run. Synthesis then gave
83,288 cells (81,888 before) and an estimated clock margin of +17 ps (+24 ps).
