Timestamp error at 0, 180 and 280 ns of skew
=============================================

The skew test used to leave the marker skew to the sender's bit delays, with
178 ns asked for. The bench's first commit gives no reason for 178. At the
pins the three skew runs of the bench list reached 178.08 to 178.17 ns,
because the four rx lanes' random phases and the bit positions within a word
add up to about 1.7 ns on top of the bit delays. 178 therefore kept the marker
spread short of 180 ns, and a setting of 180 could have landed on either side
of the specification's figure.

With ``+skew_ns`` given, the skew test now sets the marker spread at the pins
exactly. It gives the latest lane whole words of delay and moves the phase of
the earliest lane's rx lane for the rest, puts a third lane less than 0.2 ns
before the latest, and keeps every other lane clear of both ends. The bench
measures the spread on the last marker row seen whole and writes its own
report line when ``+report`` names a file. A setting below 1 ns starts every
PCS lane at the same word edge, which leaves 4 UI (0.155 ns) between the
virtual lanes of a word.

Runs
----

``make -f tools/tools.mk timestamp-run TOP=ctx_top BUILD=...`` ran the seven
runs in the simulator at commit 4bdcf05 in 14 s. Every run passed, with 258
to 274 timestamps each and start blocks on all 20 PCS lanes.

.. code-block:: text

                run  seed   skew  at pins  last two   ppm  stamps     min    max    mean  result
      skew0_plus100    41    0.0    0.155     0.000   100     264  -0.500  0.495  -0.013    PASS
     skew0_minus100    42    0.0    0.155     0.000  -100     264  -0.495  0.488   0.008    PASS
         skew0_zero    43    0.0    0.155     0.000     0     260  -0.434  0.402  -0.024    PASS
    skew180_plus100    44  180.0  180.000     0.062   100     258  -0.561  0.435  -0.057    PASS
   skew180_minus100    45  180.0  180.000     0.123  -100     273  -0.497  0.487   0.024    PASS
       skew180_zero    46  180.0  180.000     0.011     0     274  -0.342  0.494   0.081    PASS
   skew280_minus100    47  280.0  280.000     0.125  -100     261  -0.495  0.502  -0.004    PASS

   TIMESTAMP PASS: 7 of 7 runs

Errors are in ns against the bench's ideal. The worst error is -0.561 ns, well
inside the RTL bound of -1.533 to +0.533 ns, and every mean is within 0.1 ns of
zero. The same seven runs in Verilator, with the bench binary of the sign-off
command's bench check, gave the same spreads and errors within 0.01 ns, with
up to 8 fewer timestamps.

The target copies the kit's two SRAM models with a plain write, because the
kit's models OR the new word into the old one, and the bench then never
aligns. It also lists the kit's cell models last, because that file ends on a
10 ps timescale that would otherwise round the bench's lane edges and move the
marker spread by up to 6 ps.

At 280 ns the rings still hold the skew. With seed 47 at -100 ppm, single runs
at 290 to 300 ns passed and runs at 310 and 320 ns never aligned, so the rings
take about 300 ns. That edge was tried on one seed only.

The sign-off command's bench check (``--only bench``) passed all 20 items with
the changed bench, and every plusargs line of ``design.json`` passed in the
simulator too. ``tests/timestamp_bad.sh`` shows the run failing when the ideal
is moved by 3 ns (error -3.561 to -2.565 ns, ``TIMESTAMP FAIL``), and the join
failing on a run without a report line and on a run that measured nothing.

Routed spread
-------------

``scripts/timestamp_spread.tcl`` first read the layout of sign-off run
release1 (commit 3fd1ca0). The layout then changed with the corrected timing
aim, so it was run again on the layout of commit 2444616 (the DEF of run
full5), with sign-off's SS and FF parasitics of that layout from the run
so_exp1. It took 6 minutes for both corners.

.. list-table:: Lane-to-lane spread in ps
   :header-rows: 1

   * - Figure
     - SS, 3fd1ca0
     - SS, 2444616
     - FF, 2444616
   * - rx_clkN insertion at the port, buffer and write pointer registers
     - 24.1
     - 47.5
     - 28.8
   * - write_gray clock pin to the first synchronizer stage
     - 21.3
     - 30.0
     - 13.1
   * - Arrival at the first stage less core_clk there, lane means
     - 22.2
     - 53.2
     - 30.9

The lanes at SS on 2444616, in ps:

.. code-block:: text

   lane   flops    ins min    ins max   ins mean   path min   path max  lead mean
   0        368      109.0      130.3      122.0      109.6      117.4      -28.0
   1        368      118.7      122.6      120.7      105.9      111.1      -23.9
   2        368      109.7      119.4      116.6      107.0      135.3      -16.8
   3        368      147.5      156.5      154.3      105.3      128.8       25.2

rx_clk3 reaches its registers about 33 ps later than the other three lanes'
clocks. The budget adds the two SS spreads (77.5 ps) and takes half of it,
+/-0.039 ns, for the term that the specification had held at +/-0.150 ns.

.. list-table:: Error budget
   :header-rows: 1

   * - Term
     - Before
     - After
   * - Routed lane spread
     - +/-0.150 ns (0.3 ns assumed)
     - +/-0.039 ns (77.5 ps measured)
   * - Total
     - -1.683 to +0.683 ns
     - -1.572 to +0.572 ns
   * - Margin to +/-2 ns
     - 0.32 ns
     - 0.43 ns

Routed spread of release 1.7
----------------------------

Release 1.7's 1.0 GHz layout is new, so ``make timestamp-spread`` (the same
script, now among the own checks) read it again, on the routed DEF of run
rel20r (MD5 4cd68567, the release layout) with that run's sign-off SS and FF
parasitics. It took about 9 minutes for both corners on a busy machine.

.. list-table:: Lane-to-lane spread in ps, release 1.7's 1.0 GHz layout
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - rx_clkN insertion at the port, buffer and write pointer registers,
       every register
     - 26.1
     - 14.6
   * - rx_clkN insertion, lane means
     - 18.6
     - 11.4
   * - write_gray clock pin to the first synchronizer stage, every bit
     - 28.6
     - 11.9
   * - Arrival at the first stage less core_clk there, lane means
     - 30.7
     - 25.5

.. code-block:: text

   lane   flops    ins min    ins max   ins mean   path min   path max  lead mean
   0        368      119.7      128.1      125.5      115.1      117.5      -47.9
   1        368      124.2      130.6      128.3      107.6      129.4      -41.7
   2        368      142.5      145.9      144.1      110.0      134.0      -17.2
   3        368      137.9      141.6      140.1      105.5      117.5      -21.5

The two SS spreads add to 54.7 ps, so the budget's term becomes +/-0.027 ns
(from +/-0.039 ns on full5's layout), and the total -1.560 to +0.560 ns, with
0.44 ns of margin to +/-2 ns. The grade's term is its own layout's, +/-0.038
ns (38.5 and 36.6 ps at SS, see ``runs/timestamp_1100.rst``); the
specification's grade table had labelled it release 1.4's.

Not checked
-----------

The runs are RTL simulation, so the routed delays enter only through the
budget. A new layout needs ``timestamp_spread.tcl`` again. The three skew runs in
``design.json`` now use ``+skew_ns=180`` too. The bench first wrote its report
line into a file, which the sign-off command's design check refuses; it now
prints the line and the target keeps it. The Verilator runs of the seven cases were made by hand and
are not part of the make target. Each case ran with one seed.
