Timestamp error of the 1.1 GHz grade
====================================

The 1.1 GHz grade runs release 1.5's function with core_clk at 909.09 ps and
keeps RESIDENCE at its 1.0 GHz value of 236,128 units (3.603 ns). Half a core
cycle of RESIDENCE depends on the clock. At 909.09 ps the mean residence is
therefore 45.5 ps shorter than RESIDENCE, and every arrival time, and with it
every timestamp, is 45.5 ps early. The synchronizer phase narrows at the same
time from +/-0.500 ns to +/-0.455 ns. The two together span -0.500 to
+0.409 ns, so the low end of the budget does not move and only the high end
gains.

Runs
----

All runs used a clone of commit 749d633 and the patched copy that
``make eco-source`` writes (``rtl/`` with ``eco/rtl.patch``, ``tb/`` with
``eco/tb.patch``). Each case is the skew test with the seed, skew and clock
offset that ``make timestamp`` gives it.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Run
     - Command
     - core_clk in the simulator
   * - ts1100
     - ``make grade-timestamp`` (period_ns 0.90909)
     - 910.000 ps
   * - ts1100fs
     - the same seven cases by hand at 1 fs time precision
     - 909.090 ps
   * - ts1000
     - ``make eco-timestamp`` (period_ns 1)
     - 1000.000 ps
   * - ts1000fs
     - the same seven cases by hand at 1 fs time precision
     - 1000.000 ps
   * - sweep
     - seeds 101 to 124 at 180 ns of skew and -100, 0 and +100 ppm in turn,
       at 0.90909 and 1 ns, 1 fs time precision
     - 909.090 and 1000.000 ps

Every case of ts1100, ts1100fs, ts1000 and ts1000fs passed. The report of
ts1100 ends as follows.

.. code-block:: text

                run  seed   skew  at pins  last two   ppm  stamps     min    max    mean  result
    skew180_plus100    44  180.0  180.000     0.062   100     114  -0.551  0.341  -0.113    PASS
   skew280_minus100    47  280.0  280.000     0.125  -100     133  -0.477  0.405  -0.029    PASS

   TIMESTAMP PASS: 7 of 7 runs

Clock of the bench
------------------

The bench reads period_ns and toggles core_clk every half period. The
simulator rounds each delay to the time precision that the target sets
(1 ps), so a half period of 0.454545 ns becomes 0.455 ns and
``make grade-timestamp`` ran core_clk at 910.000 ps, not 909.09 ps. The bench
prints the period with three decimals (``core period 0.909 ns``), which hides
this. If you run ``make grade-timestamp`` as committed, you get 910 ps. A
probe module, kept outside the repository, was run beside the bench
in case skew180_zero. It counted the rising edges and read tod_in 50 ps after
each one.

.. code-block:: text

   1 ps:  8569 rising edges from 0.555000 to 7797.435000 ns, mean period 0.910000 ns, step 0.910000 to 0.910000 ns
          tod_in checked at 8568 edges, tod_in less edge time -0.000007 to 0.000007 ns
   1 fs:  8578 rising edges from 0.554545 to 7797.819475 ns, mean period 0.909090 ns, step 0.909090 to 0.909090 ns
          tod_in checked at 8577 edges, tod_in less edge time -0.000008 to 0.000008 ns

tod_in follows core_clk at both precisions and carries the time of the edge
that loaded it, to within one unit of 2^-16 ns. At 1 fs the same seven cases
were run by hand (ts1100fs), so that the figures at 909.09 ps exist as well.
At 1.0 ns the finer precision changed no extreme by more than 3 ps and no
mean by more than 15 ps (ts1000fs against ts1000).

Results
-------

Errors are in ns against the bench's ideal, from the joined reports of the
runs at commit 749d633.

.. code-block:: text

                            910 ps (ts1100)         909.09 ps (ts1100fs)         1.0 ns (ts1000)
   case              stamps   min   mean    max   stamps   min   mean    max   stamps   min   mean    max
   skew0_plus100       139 -0.494 -0.023 +0.407     139 -0.501 -0.059 +0.399     139 -0.500 -0.027 +0.495
   skew0_minus100      135 -0.497 -0.016 +0.405     135 -0.488 -0.076 +0.409     135 -0.489 +0.047 +0.488
   skew0_zero          132 -0.489 -0.073 +0.407     132 -0.492 +0.006 +0.406     132 -0.434 -0.015 +0.402
   skew180_plus100     114 -0.551 -0.113 +0.341     114 -0.550 -0.113 +0.310     114 -0.561 -0.045 +0.435
   skew180_minus100    132 -0.489 -0.048 +0.410     132 -0.493 -0.035 +0.399     134 -0.488 +0.025 +0.484
   skew180_zero        117 -0.495 -0.065 +0.403     117 -0.498 -0.066 +0.401     117 -0.342 +0.055 +0.494
   skew280_minus100    133 -0.477 -0.029 +0.405     133 -0.494 -0.046 +0.395     133 -0.495 -0.025 +0.502

.. list-table:: Summary of the seven cases
   :header-rows: 1

   * - Figure
     - ts1100
     - ts1100fs
     - ts1000
   * - Mean of the seven means
     - -0.052 ns
     - -0.056 ns
     - +0.002 ns
   * - Lowest error
     - -0.551 ns
     - -0.550 ns
     - -0.561 ns
   * - Highest error
     - +0.410 ns
     - +0.409 ns
     - +0.502 ns

The mean moves down by 0.055 ns at 910 ps and by 0.058 ns at 909.09 ps, against
the 0.045 ns expected from RESIDENCE. Between ts1000 and ts1100fs a single
case moves by +0.021 to -0.123 ns, since each mean rests on about 130 stamps
spread over a core cycle. Over the 31 pairs of ts1100fs, ts1000fs and the sweep, the mean
moves by -0.037 ns (standard error 0.011 ns, median -0.046 ns). The extremes
show the shift more plainly. The highest error falls from about +0.50 ns to
+0.41 ns, the upper end of the phase window less the bias
(0.455 - 0.045 ns), while the lowest stays near -0.50 ns wherever the reference
lane was chosen right. The lows below -0.52 ns, down to -0.683 ns in the
sweep, come from the choice of the reference lane and reach the same depth at
both periods.

The patched copy measures 114 to 139 stamps a case against 258 to 274 in
release 1.4's record. The bench gives about half the event messages a
majorSdoId of 1, and with sdo_filter set at reset these pass unedited and
unchecked. ``make timestamp`` on the unpatched source of the same clone
gave release 1.4's table again, figure for figure.

One case of the seven misses the specification's statement that every mean
lies within 0.1 ns of zero (skew180_plus100, -0.113 ns at both precisions).
All seven lie within 0.1 ns of the -0.045 ns bias.

Error budget at 909.09 ps
-------------------------

The synchronizer phase and the RESIDENCE bias change with the clock. The
RESIDENCE bias has one sign: the estimated times are early, so the error is
shifted by -0.045 ns. The other terms are the specification's. The choice of
the reference lane is bounded by one core cycle, which the budget keeps at
the specification's 1.000 ns. At 909.09 ps it is 0.909 ns, which would put
the low end at -1.481 ns.

.. list-table:: Timestamp error against the ideal
   :header-rows: 1
   :widths: 50 25 25

   * - Term
     - 1.0 GHz
     - 1.1 GHz grade
   * - Synchronizer phase, uniform over one core cycle
     - +/-0.500 ns
     - +/-0.455 ns
   * - RESIDENCE kept at 3.603 ns, 45.5 ps above the mean residence
     - 0
     - -0.045 ns
   * - Choice of the reference lane
     - 0 to -1.000 ns
     - 0 to -1.000 ns
   * - Routed lane spread (release 1.4's layout, commit 2444616)
     - +/-0.039 ns
     - +/-0.039 ns
   * - BLOCK_TIME at +/-100 ppm
     - +/-0.032 ns
     - +/-0.032 ns
   * - Rounding of the time constants and UI at +/-100 ppm
     - 0.0014 ns
     - 0.0014 ns
   * - Total
     - -1.572 to +0.572 ns
     - -1.572 to +0.482 ns
   * - Without the routed spread (RTL simulation)
     - -1.533 to +0.533 ns
     - -1.533 to +0.443 ns
   * - Margin to +/-2 ns
     - 0.43 ns
     - 0.43 ns

Every error measured at 909.09 ps (-0.683 to +0.410 ns, sweep included) lies
within the RTL bound of -1.533 to +0.443 ns.

RESIDENCE stays at 236,128 units. It is a constant of the RTL, which the
grade must not change, and the bias costs no margin against release 1.4
because the low end stays at -1.572 ns. A RESIDENCE centered for 909.09 ps
would be 233,149 units (3.558 ns) and would give -1.527 to +0.527 ns. The
0.045 ns that it would gain is not needed.

Not checked
-----------

* The routed lane spread of the grade's layout. That layout does not exist
  yet, so the term is release 1.4's. ``scripts/timestamp_spread.tcl`` must run
  on the grade's routed layout with its SS and FF parasitics before the
  budget is final.
* ``make grade-timestamp`` as committed runs core_clk at 910 ps. The figures
  at 909.09 ps come from ts1100fs, which was run by hand and is not a make
  target.
* The bench checks that every timestamp is a time of day less RESIDENCE and
  whole steps of UI_TIME, BLOCK_TIME and ROW_SLOT_TIME only when the period
  is a whole number of nanoseconds. That check ran in ts1000 and ts1000fs and
  was skipped in ts1100 and ts1100fs.
* In the sweep, seeds 106, 115 and 119 failed at both periods because no
  checked event message started on one or two PCS lanes (for example
  ``ERROR no checked event message started on PCS lane 9``). Their
  timestamps were all within -0.52 to +0.50 ns. The seven cases of
  ``make timestamp`` are not affected.
* The cases ran in the simulator only, with one seed each. The other
  simulator and a gate-level run were not made.

Runs at 909.09 ps in make
-------------------------

Since commit dd02d7e ``make grade-timestamp`` runs the seven cases at a time
precision of 1 fs (``TIMESTAMP_TIMESCALE=1ns/1fs``), so core_clk runs at
909.09 ps. In release run rel19 (commit 61a0ea2, the grade's own checks) all
seven passed, with errors from -0.550 to +0.409 ns and means from -0.113 to
+0.006 ns, each within 0.1 ns of the -0.045 ns bias. These are the figures
of the hand run at 1 fs above.
