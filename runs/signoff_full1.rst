Whole sign-off on the routed slice
==================================

The run named full1 took commit e1afae5 from a clean checkout to GDS with
``make finish THREADS=8`` (9 minutes 26 seconds) and then ran the sign-off
command whole with ``-j 4``. It was stopped during DRC after 35 minutes to
make room for the run on the next commit.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        20 of 20 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners      11 of 11 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       15 of 15 items passed
   PASS  routing      6 of 6 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[16], ...
   FAIL  parasitics   0 of 3 items passed
           fail SS: 623 of 100941 loaded nets have no or partial parasitics: memory_clock_buffer_0, ...
   ERROR rtl, structure, crossings, equiv, power, ir, gatesim
           yosys: Cannot add cell `\memory_clock_buffer_0' because a signal with the same name was already created

The flow created each memory clock buffer, each scan enable buffer and each
scan port buffer with an output net of the same name as the buffer. The
netlist written from the layout then cannot be read as Verilog, which stopped
every check that reads it, and the same names left 623 nets without
parasitics. Commit 61c1027 and f420f2c give every such net a name of its own
(``_net``), and f420f2c also buffers both ends of every scan chain, which the
chain reorder had left without a port buffer on six scan_out ports.

The routed layout of f420f2c reads +26.0 ps setup at SS and +5.8 ps hold at FF
in the flow's own extracted report, with 99,028 standard cells (6.2% SLVT,
7.8% LVT) and 60% utilization. Its whole sign-off run, full2, was run the same
way with ``-j 6``. Its first twenty minutes:

.. code-block:: text

   PASS  size, placement, structure, design, grid, lvs
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners, macros
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 1413 crossings with no [[crossing]] entry
   FAIL  bench        19 of 20 items passed (the lanefaults run, listed open)
   ERROR coverage     the lanefaults run does not pass

The name fix cleared parasitics, electrical and structure. The crossings were
then listed in signoff/ctx_top.toml by scheme (synchroniser for the Gray
pointers and the register port's levels, reset for the four reset pins,
qualified for the held words behind them), and a run of the crossings check
alone on the same layout passed 9 of 9 items. The checks that come later in
the run (routing, DRC, equivalence, the RTL comparison, gate-level
simulation, power and IR drop) had not reported when this record was written.
