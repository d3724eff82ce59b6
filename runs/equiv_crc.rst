CRC registers proved register by register
=========================================

The sign-off comparison of run full4 left 141 of its 69,760 compare points on
20,000 random cycles. They are the CRC and FCS registers of the line side and
of the parse unit, and two scrambler bits that they feed. Their next-state
logic is a wide XOR tree over 128 data bits and 32 state bits, which the
comparison's SAT sweep did not settle.

What the main equivalence step proves
-------------------------------------

``make equiv`` (``tools/equiv.sh``) was run at 2444616 on the synthesized
netlist of the release layout (``synth.v``, sha256 aba3f342). It passed in
25 s. It compares the whole design at its 836 outputs and 905 macro pins, with
the registers free rather than paired, and its certificate was replayed by the
checker's own proof checker. Asked for the points that stay open, the checker
reported none. That claim names no register, though, so the CRC registers are
covered only through what they do at the outputs.

When the same checker is asked to pair registers by name over the whole
design, it gives no answer (exit code 2). 28 RTL registers have no partner in
the netlist: ``u_fcs_regen.entry_carry_fcs[7:0]``, which nothing reads, and 20
in the virtual lane units.

The cut proof
-------------

``tools/equiv_crc.sh NETLIST`` cuts every register of both designs into a free
state input and a next-state output. Yosys cuts the reference and removes the
logic outside the kept cones. A netlist flip-flop becomes an inverter from its
state input onto its QN net, and a scan flip-flop's next state is its scan mux
with ``scan_en`` held at 0. The next-state outputs of the seven registers below
are kept, and the equivalence checker compares the two combinational cones.
An x of the RTL counts as a free input, which is stricter than the main step.
Registers are paired by name, and the script fails unless every kept bit was
compared.

.. code-block:: text

   equiv_crc: the golden cut reads 1032 inputs, 0 of them only there
   equiv_crc: the netlist cut reads 1032 inputs, 0 of them only there
   equiv_crc: checker exit code 0 after 3 s
   equiv_crc: 475 of 475 next-state bits proved, 1033 inputs free
   equiv_crc: PASS

The routed netlist of the release run (``layout/final.v``, sha256 f1aee6c2)
passed the same way. Its cut reads 33 more inputs, the scan inputs of the kept
flip-flops, and the proof holds for every value of them with ``scan_en`` at 0.
That netlist is release1's layout. The routed netlist of run full5 (commit
2444616, ``layout/final.v``, sha256 2c1ad49e) was proved the same way after
that run, in 25 s: 475 of 475 next-state bits, 1049 inputs free. full5's rtl
check left 145 points on simulation, all of them bits of the seven registers
in the table below (crc_q 32, raw_crc 32, fcs_q 12, line_data 4, state_q 1,
state 32, end_state 32).

The routed netlist of release 1.1, after the hold ECO (runs full6 and rel12,
``layout/final.v``, sha256 2b9235d2), was proved the same way in 23 s
(``make -f tools/tools.mk equiv-crc-run EQUIV_NETLIST=...``): 475 of 475
next-state bits, 1049 inputs free. Its rtl check again left 145 points on
simulation, all in the same seven registers.

The routed netlist of release 1.2 (run rel13r, ``layout/final.v``, sha256
7f677260), whose setup repair with the crosstalk estimate rebuilt 22 small
cones of logic, was proved the same way in 31 s: 475 of 475 next-state bits,
1049 inputs free. Its rtl check left 144 points on simulation, in the same
seven registers (line_data 3 bits where release 1.1 had 4).

Release 1.3's routed netlist (run rel14r, ``layout/final.v``, sha256
988896ff) was proved later the same way: 475 of 475 next-state bits, 1,050
inputs free. Its rtl check had left 139 points on simulation.

The routed netlist of release 1.4 (run rel15r, ``layout/final.v``, sha256
62be6945) holds 250 spare flip-flops whose outputs drive nothing, and the
proof first stopped on their open QN pins. It now drops such a flip-flop
before the cut (commit 9da15ab, ``tools/equiv_crc.sh``), and
``make equiv-crc THREADS=4 EQUIV_NETLIST=...`` proved 475 of 475 next-state
bits with 1,052 inputs free; the checker took 2 s. The rtl check of rel15r
left 147 points on simulation.

Release 1.5's ECO netlist (run rel16, ``layout/final.v`` of
``ctx_top_eco``, sha256 61119baf) was proved against the patched copy's
synthesis with ``env DESIGN=build/eco/src/design.json make -f tools/tools.mk
equiv-crc-run BUILD=build/eco EQUIV_NETLIST=...`` at commit 893aa8b: 475 of
475 next-state bits, 1,052 inputs free, in 3 s.

The 1.1 GHz grade's routed netlist (run rel17r, ``layout/final.v`` of
``ctx_top_1100``, sha256 871f8272, the same file as run t0's) was proved by
``make grade-equiv-crc GRADE_EQUIV_NETLIST=...`` at commit 893aa8b: 475 of
475 next-state bits, 1,053 inputs free. The rtl check of rel17r left 138
points on simulation. The release layout of the grade (attempt 3, run
rel19, ``layout/final.v`` sha256 9073bc81) was proved the same way by
``make grade-equiv-crc THREADS=8`` in the rel19 clone of 61a0ea2: 475 of 475
next-state bits, 1,057 inputs free.

Release 1.7's 1.0 GHz layout (run rel20, ``layout/final.v`` of ``ctx_top``,
sha256 ac5b4749, routed DEF MD5 4cd68567) was proved by ``make equiv-crc
THREADS=8 EQUIV_NETLIST=...`` in the rel21 clone of eb05042, whose
synthesis of the patched copy is release 1.7's: 475 of 475 next-state bits,
1,062 inputs free, in 39 s. The rtl check of rel20 left 139 points on
simulation, all of them bits of the seven registers below (crc_q 32,
raw_crc 32, fcs_q 10, line_data 1, state 32, end_state 32). The registers
that release 1.7 added to FCS regeneration were proved by that check.

Release 1.8's grade (run rel21r, ``layout/final.v`` of ``ctx_top_1100``,
sha256 d5c989eb, routed DEF MD5 50bc4b4f) was proved by ``make
grade-equiv-crc THREADS=8`` in the rel21 clone at d128137: 475 of 475
next-state bits, 1,051 inputs free. The rtl check of rel21r and rel21 left
139 points on simulation.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Undecided in full4
     - Proved, synthesized
     - Proved, routed
   * - ``u_line_out.u_fcs_regen.crc_q``
     - 32
     - 32
     - 32
     - 32
   * - ``u_line_out.u_fcs_regen.raw_crc``
     - 32
     - 32
     - 32
     - 32
   * - ``u_line_out.u_fcs_regen.fcs_q``
     - 32
     - 11
     - 32
     - 32
   * - ``u_line_out.u_scrambler.state_q``
     - 58
     - 1
     - 58
     - 58
   * - ``u_line_out.u_scrambler.line_data``
     - 257
     - 1
     - 257
     - 257
   * - ``u_parse.u_fcs_check.state``
     - 32
     - 32
     - 32
     - 32
   * - ``u_parse.u_fcs_check.end_state``
     - 32
     - 32
     - 32
     - 32
   * - Total
     - 475
     - 141
     - 475
     - 475

All three runs used ``tools/equiv_crc.sh`` at d559f02 with two threads. Each
took about 30 s, most of it in writing and cutting the reference.

Bad input
---------

In a copy of ``synth.v`` (sha256 8e52d0e1), gate ``_135747_`` in the cone of
``crc_q[5]`` was changed from ``XOR2x2_ASAP7_75t_L`` to ``XNOR2x2_ASAP7_75t_L``.
The cut proof failed with exit code 1 in 2 s. It named the next state of
``crc_q[5]`` and ``raw_crc[5]`` as different. The main equivalence step failed
on the same copy, but only with no answer (exit code 2) after 848 s, and
without naming a difference.

What was not checked
--------------------

The cut proof assumes that the registers feeding the cones match by name.
These are ``half_q``, ``held_data`` and the transcoder's ``out_data``, for
example. That match comes from the main equivalence step, not from this run.
The clock pins of the kept flip-flops are not compared. The script only checks
that each one is on ``core_clk`` and has no asynchronous set or clear.
Scan mode itself is unchecked. The sign-off command's own comparison is
unchanged and still lists the 141 points as resting on simulation.
