Release 1.7 fixes and their bench cases
=======================================

Release 1.7 mends four defects of release 1.5's function, which releases 1.5
and 1.6 carried. ``fixes/tb.patch`` adds a bench case for each, applied after
release 1.5's bench patch, and ``fixes/rtl.patch`` mends the RTL, applied
after release 1.5's RTL patch. ``make source`` applies all four patches to
the copy in ``build/src`` that synthesis, the bench and sign-off read.

The cases go into existing runs, since the bench already has the twelve runs
that sign-off allows.

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Defect
     - Run
     - Case
   * - A frame of only an FCS
     - ``+test=fcs +seed=3``
     - /S/ then /T4/ with the FCS of no bytes (00 00 00 00) and with a bad
       one (01 00 00 00), the start block in each of slots 0 to 3, each
       followed by a frame of 36 to 68 bytes. The /T4/ block must leave as
       00 00 00 00 or FF FF FF FF, FRAMES must read 16 and FCS_ERRORS 8.
   * - Drain below two blocks per cycle
     - ``+test=workload +seed=1``
     - 560 frames of 18 to 23 bytes back to back, so that almost every
       entry holds a first FCS byte, many in blocks 2 and 3, held behind a
       line_ready gap of 300 to 500 cycles. The 250 transfers after the gap
       must each come two cycles after the one before, and OVERFLOWS must
       read 0. The run prints FIGURE short_frame_blocks_per_cycle.
   * - A lane stopped at pointer zero
     - ``+test=reset_sweep +seed=8``, ``+test=lanefaults +seed=11``
     - rx_rst_n0 for 10 ns, then rx_clk0 stopped after each of the 16
       pointer positions for 800 ns. STATUS bits 0 and 4 must read 0 at 300
       and 800 ns into each stop, LANE_DOWNS must count the reset and the
       stop once each, and the lane must come up after the clock runs again.
       The lane fault run now also fails a lane that is up while its clock
       is stopped.
   * - FRAMES misses ends
     - ``+test=regs +seed=10``
     - A run of 60 /S/ blocks, then 1.5 us of frames in which runs of 2 to
       60 /S/ blocks replace 30% of the frames, each run arriving as
       [/S/, /S/] pairs. FRAMES must equal the frames sent plus the /S/
       blocks of the runs.

Before the mend
---------------

Sign-off's bench check ran on a copy made by ``scripts/source.py`` with every
patch but ``fixes/rtl.patch`` (commit 1e28143), from a scratch configuration
that names that copy, ``signoff run ... --only lock,design,bench``. It ended
in SIGNOFF FAIL with bench 15 of 20:

.. code-block:: text

   fail run/test=workload,seed=1: BENCH FAIL: 5 errors, after: [11039.600 ns] ERROR short-frame drain: transfer 4 came 3 cycles after the one before, expected 2
   fail run/test=fcs,seed=3: BENCH FAIL: 4 errors, after: [11953.600 ns] ERROR mismatch in group 4565 (line word 2390) block 1: expected C:00000000000000cc got C:000000101b2f50cc
   fail run/test=reset_sweep,seed=8: BENCH FAIL: 2 errors, after: [35753.376 ns] ERROR STATUS reads 0000000f 300 ns after rx_clk0 stopped 20 edges after rx_rst_n0 rose, expected bits 0 and 4 clear
   fail run/test=regs,seed=10: BENCH FAIL: 1 errors, after: [17343.142 ns] ERROR FRAMES reads 264 after runs of start blocks, expected 333 (25 frames and 308 start blocks sent in runs)
   fail run/test=lanefaults,seed=11,ppm=-100,am_period=65: BENCH FAIL: 1 errors, after: [97201.595 ns] ERROR STATUS reads 0000000f while rx_clk0 is stopped

The drain case counted 199 of 250 transfers three cycles apart (FIGURE
short_frame_blocks_per_cycle 1.4322), and the bad four-byte frame left as
AF D0 E4 EF. Only the stop that leaves the pointer at zero (20 edges after
the reset) failed; the other 15 stop positions stayed down. The same cases
failed in the four-state simulator, and on further seeds in both.

Causes and mends
----------------

**Four-byte frame.** A half that holds the first FCS byte and no frame byte
ahead of it takes the CRC state ahead of the half as its raw CRC. Where the
half starts with the start block, that state is the initial value, but the
RTL took the value eight zero bytes earlier (``SEED``), which is right only
for the data path of a frame that starts in the half's second block. The
mend takes ``INITIAL`` there, and ``SEED`` is gone.

**Drain.** Each entry takes two cycles, one per half, and staging delivers
one every other cycle, so FCS regeneration had no slack. It lost a cycle
where the CRC step of a half with a first FCS byte waited while the output
stage held an entry with an FCS mark (including the cycle in which that entry
left), because one ``fcs_q`` served both. The entry whose FCS was still
being formed was also held one cycle. The CRC step now never waits: up to two
formed FCS values wait for their entries (``fcs_q``, ``fcs_older`` and a
two-bit count), and the bytes carried into the next entry come from the FCS
that the entry before wrote (``last_fcs``). An entry whose FCS is formed late
still leaves one cycle later, which the transcoder's register absorbs within
its two-cycle slot. This adds 34 flops.

**Stopped lane.** A down lane came up when the synchronized pointer read
zero, and its timeout was armed only after it had read a word. With the
clock stopped at pointer zero the lane came up at once with nothing to read
and never armed again. The lane now comes up only after the pointer has read
zero while the lane was down and has moved off it, and the timeout runs
whenever the lane is up.

**FRAMES.** The parser spread frame ends through a pending count that
saturated at 7, one end per cycle out, while a run of [/S/, /S/] pairs brings
about 1.56 ends per cycle. No finite count holds a run of any length, so
``frame_done`` now carries the number of frames each pair ends (0 to 3) to
the counter, whose adder already takes up to 3 a cycle.

After the mend
--------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Check on the copy with all four patches
     - Result
   * - Sign-off ``--only lock,design,bench,coverage``
     - bench 20 of 20; coverage passes (lines and branches above 99%)
   * - Figures
     - line_blocks_per_cycle 2, short_frame_blocks_per_cycle 2, timestamp
       deviation -0.569 to +0.425 ns (as in release 1.5)
   * - The twelve runs in the four-state simulator
     - 12 of 12 pass, also at 0.909 ns
   * - Further seeds (fcs 11, workload 6, reset_sweep, lanefaults and regs 3
       each)
     - all pass

The bench's twelve runs took 39 to 44 s in sign-off's bench check on a busy
machine, against sign-off's aim of 40 s for all of them; before the cases
they took 39 to 53 s under similar load. Sign-off notes a time over 40 s and
does not fail on it.

The whole sign-off, gate-level runs and mutants included, is recorded with
the release run.

At the grade's period
---------------------

Release 1.8 builds the 1.1 GHz grade from the same patched copy. The same
scratch bench check ran twice at commit 7006dad with the grade's design
description (``grade/design.py``: core_clk at 0.909 ns, bench at 1ns/100fs)
and the grade's limits, once on a copy with ``eco/`` and ``fixes/tb.patch``
but not ``fixes/rtl.patch`` (release 1.5's RTL) and once on the copy with
all four patches. Release 1.5's RTL failed the same five runs, 15 of 20:

.. code-block:: text

   fail run/test=workload,seed=1: ... ERROR short-frame drain: transfer 7 came 3 cycles after the one before, expected 2
   fail run/test=fcs,seed=3: ... ERROR mismatch in group 4575 (line word 2400) block 1: expected C:00000000000000cc got C:000000101b2f50cc
   fail run/test=reset_sweep,seed=8: ... ERROR STATUS reads 0000000f 300 ns after rx_clk0 stopped 20 edges after rx_rst_n0 rose, expected bits 0 and 4 clear
   fail run/test=regs,seed=10: ... ERROR FRAMES reads 278 after runs of start blocks, expected 333 (25 frames and 308 start blocks sent in runs)
   fail run/test=lanefaults,seed=11,ppm=-100,am_period=65: ... ERROR STATUS reads 0000000f while rx_clk0 is stopped

The mended copy passed 20 of 20, with line_blocks_per_cycle 2,
short_frame_blocks_per_cycle 2 and a timestamp deviation of -0.495 to
+0.378 ns. The grade's sign-off bench in runs rel21r and rel21 runs the same
cases on the grade's source.
