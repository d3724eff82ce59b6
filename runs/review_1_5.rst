Release 1.5 design review runs
==============================

These are the runs behind findings R23 to R37 of the design review. They
judge the RTL change in ``eco/rtl.patch`` and the metal-only ECO that
``eco/derive.py``, ``eco/connect.tcl`` and ``eco/finish.tcl`` built on release
1.4's routed layout. Most runs judge the first ECO build (``build/eco/pnr``,
written 14:43, from the working tree on top of 9508235). The ECO was built
again at 15:23 with the scripts of 4df07fc, and the last section repeats the
netlist, layout and path checks on a copy of that build. The ECO's start layout is
release 1.4's: ``build/ctx_top/pnr/final.def`` has sha256 0e1e0f21, the same
as the DEF of run rel15.

The scripts named below were written for this review and are kept outside
the repository. The netlist evaluator reads the routed Verilog and the kit's
TT Liberty functions and evaluates cones bit-parallel, with every register
output, port and memory output as a free input.

Patched RTL in the simulator
----------------------------

The bench of ``eco/tb.patch`` was run on the patched copy in
``build/eco/src`` and, as a bad input, on release 1.4's RTL. Each run is
``sim -f files.f --top ctx_tb --seed N --threads 1 +test=T +seed=N`` with the
kit's two memory models patched as ``timestamp-run`` patches them.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Result
   * - ``+test=ptp +seed=2``
     - patched
     - BENCH PASS, 378 frames good, 190 event messages checked
   * - ``+test=regs +seed=10``
     - patched
     - BENCH PASS, 619 frames good
   * - ``+test=fcs +seed=3``
     - patched
     - BENCH PASS, 472 frames good, 205 event messages checked
   * - ``+test=ptp +seed=2``
     - release 1.4
     - BENCH FAIL, 358 errors, 175 frames bad

The ptp run printed the cases of the change:

.. code-block:: text

   sdo_filter 1: 36 frames, 12 event messages edited, 24 left as they came
   sdo_filter 0: 36 frames, 36 event messages edited, 0 left as they came
   sdo_filter 0 to 1 in a frame: 10 frames, 6 event messages edited, 4 left as they came
   sdo_filter 1 to 0 in a frame: 10 frames, 7 event messages edited, 3 left as they came
   write from 15570.1 to 15662.1 ns, 312.4 ns before frame 1115 reached the pins

On release 1.4's RTL the first error is frame 745 (IPv6, sdo 1), which
"leaves corrupted with a good FCS", as an edited frame that the model expects
unedited. The simulator exits 0 on a failing bench, so the result is read
from the BENCH line.

ECO netlist against the RTL rules
---------------------------------

``check_cones.py start.v final.v`` compares the changed cones of the ECO
netlist with release 1.4's netlist and with the patched RTL's rules. It sets
the parser's rotation one-hot at each of the 16 positions (a quarter of the
vectors take a random rotation), the selected lane's high nibble to each of
the 16 values, and sdo_filter set and clear. The reference for field_event is
release 1.4's cone with bit 2 of the selected message byte set whenever the
filter applies, so a filtered event message must load exactly what a general
message loads. Because the load condition is rarely true on random state,
the term on the AO32's A1 pin (``_077837_``, the same net in both netlists) is
also pinned to 1.

Two rounds of 8,192 vectors gave 100 checks, all passed. Among them:

.. code-block:: text

   loaded vectors where the filter changes D: 741
   check loaded field_event D, one-hot rotation: pass (6144 vectors, 0 differ)
   check loaded field_event D is 0 for an event message, majorSdoId 15, filter set: pass (64 vectors, 0 differ)
   check loaded field_event D equals 1.4 with sdo_filter clear: pass (4096 vectors, 0 differ)
   check loaded field_event D, message byte in lane 15: pass (384 vectors, 0 differ)
   check sdo_filter register D (holds the inverse; scan selects the chain): pass (8192 vectors, 0 differ)
   check sdo_filter after a reset cycle is 1: pass (3573 vectors, 0 differ)
   check reg_rdata[1] D on a CONTROL read is sdo_filter: pass (1026 vectors, 0 differ)
   check reg_rdata[1] D on a CONTROL write is 0: pass (1012 vectors, 0 differ)
   check reg_rdata[2] SI is the new register's output: pass (eco_sdo)

The register's inputs were driven from the flip-flops of the register port
(``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata[1]``), the core reset
flip-flop ``u_core_reset.rst_q[1]`` and the ``scan_en`` port, so the nets
that ``derive.py`` chose by matching (one of 83 reset nets, one of 1,179 scan
enable nets) are shown to be those signals and not nets that only agreed on
its vectors. The register D is read in the same cycle as the parser takes
the message byte, so the ECO keeps the chosen timing rule.

The check was seen to fail on a bad input: ``final_bad.v`` is ``final.v``
with the AO32's A3 pin put back on the event net ``_054480_``. 45 checks
failed, such as ``loaded field_event D, majorSdoId 15, filter set: FAIL (192
vectors, 64 differ)``.

``check_rest.py start.v final.v`` compares every input pin of the 91,150
registers, clock gates and memories outside the spares, and every output
port, on 2,048 random vectors. One pin differs, the intended
``u_regs.reg_rdata[2]/SI`` (``_001156_`` to ``eco_sdo``). field_event and
reg_rdata[1] do not show there because their changed terms are rare on
random state, which is why the structured check above exists.

No equivalence proof of ``final.v`` against the patched RTL was part of the
plan. Sign-off's own comparison was run on the ECO configuration and fails:

.. code-block:: text

   signoff run signoff/ctx_top_eco.toml --only rtl,structure,crossings,clocks --out <scratch>/signoff_b
   PASS  structure    6 of 6 items passed, 41 s
   PASS  crossings    9 of 9 items passed, 104 s
   FAIL  rtl          5 of 6 items passed, 494 s
           fail registers: 1 of 31064 registers' next states differ from the RTL: u_regs.reg_rdata[1]

Its list of compare points ends with ``only in the final netlist:
spare_grid_9_15`` and ``only in the RTL: sdo_filter``, and it leaves
``u_parse.u_ptp_parse.field_event`` among 6,260 undecided registers. The new
flip-flop is therefore compared as a register of its own. The cone check
above, which takes the flip-flop's QN as sdo_filter, finds the logic equal.
The run was stopped during the clocks check, to leave memory for a whole
sign-off run of the ECO configuration that had started beside it, so the
clocks check has no result here.

``check_chain.py final.v scan_chains.txt 0`` walks chain 0 of the ECO's
chain list and checks that each register's scan input comes from the QN of
the one before it, through hold and repair buffers, and for the new register
through its AO22. It reads 1,316 registers and 0 broken links. Given release
1.4's chain list, the same script fails with ``u_regs.reg_rdata[2]$_DFFE_PP_
is fed from eco_sdo, not u_regs.reg_rdata[3]$_DFFE_PP_'s QN _001156_``.

Layout
------

``defdiff.py`` compares release 1.4's ``final.def`` with the ECO's, net by
net, and ``segdiff.py`` lists the wire pieces of the nets that changed in
routing only.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - ECO
   * - Components (placement and cell)
     - 559,102
     - 559,102, none added, removed or changed
   * - Special nets
     - 
     - equal
   * - Nets
     - 103,039
     - 103,124 (85 added, 139 changed)
   * - Nets changed with other pins
     - 
     - 107
   * - Nets changed in routing only
     - 
     - 32, none in ``change_list.txt``
   * - Changed nets that lost M5
     - 
     - 22
   * - Nets without routing
     - 
     - 0
   * - Layers of the added nets
     - 
     - M1 to M4

The 32 nets outside the change list include the clock leaf
``clknet_leaf_402_core_clk``, whose M3, M4 and M5 pieces near (206.7, 101.2)
um were replaced by a detour, ``net6856`` beside it, and ``_053825_``, which
gained M5 wires. Their M6 pieces are unchanged. The clock leaf of the new
register, ``clknet_leaf_40_core_clk``, was routed again as a whole (pieces
on M1 to M4 went from 24, 45, 44 and 11 to 25, 59, 28 and 3).

Sign-off on the ECO configuration
---------------------------------

``signoff run signoff/ctx_top_eco.toml --only frozen,goals,slack --out
<scratch>/signoff_a`` ended in SIGNOFF FAIL because of two goals only.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 241 s
   PASS  slack        42 of 42 items passed, 609 s
   ERROR goals        4 of 6 items passed, 0 s

frozen reads ``nets_rerouted`` 224, against the 192 of the change list. The
four ECO goals (cells added, removed, moved and resized) are 0. The two goals
in error are bench_line_blocks_per_cycle and die_area_um2, which need the
bench and placement checks that ``--only`` left out. Setup slack is 49.97 ps
(func SS) and hold slack 15.35 ps (func FF), the same as release 1.4's record
(49.97 and 15.355 ps).

``make census``'s script with the change list passed on the ECO layout:

.. code-block:: text

   census: 2250 spare cells kept their cell and place since build/ctx_top/pnr/2_placed.def
   census: 85 spares in use, each named in build/eco/pnr/change_list.txt, untied and driving; every other spare is tied and idle

Paths of the new logic
----------------------

OpenSTA on ``final.v`` with the flow's SPEF (``eco_3_final.spef``) and
``constraints/func.sdc``, and for release 1.4 on ``start.v`` with
``5_final.spef``. Slack in ps.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Release 1.4
     - ECO
   * - reg_addr[10] to reg_rdata[1] (read back)
     - setup SS
     - 137.9
     - 34.2
   * - stage_payload[3] to field_event (message nibble)
     - setup SS
     - 377.8
     - 280.8
   * - sdo_filter register to field_event (about 200 um, one buffer)
     - setup SS
     - 
     - 359.6
   * - stage_payload[3] to field_event
     - hold FF
     - 
     - 130.9
   * - reg_wdata[1] to sdo_filter register
     - hold FF
     - 
     - 104.4
   * - sdo_filter register to reg_rdata[2] SI
     - hold FF, shift
     - 
     - 75.7

The read-back path gained an OAI21 and an inverter 20 um apart (42.9 and
51.8 ps at SS) in front of the AND3 ``_144978_``.

``report_check_types -max_slew -max_capacitance -max_fanout -violators`` at
SS over the whole ECO netlist, with the same SPEF, lists five pins, all on the
new register's output net ``eco_sdo``:

.. code-block:: text

   Pin                                   Limit   Slew  Slack
   spare_grid_34_3/A                     320.0  388.1  -68.1 (VIOLATED)
   u_regs.reg_rdata[2]$_DFFE_PP_/SI      320.0  379.3  -59.3 (VIOLATED)
   spare_grid_9_2/A                      320.0  379.3  -59.3 (VIOLATED)
   spare_grid_9_14/B2                    320.0  379.3  -59.3 (VIOLATED)
   spare_grid_9_15/QN                    320.0  379.3  -59.3 (VIOLATED)

The net carries 24.0 fF, 22.0 fF of it wire, because the buffer
``spare_grid_34_3`` that takes sdo_filter to the parser stands 80 um from the
flip-flop. The buffer's own net ``eco_sdo_far`` has a slew of 166.2 ps.

Second build
------------

The build of 15:23 (``final.def`` sha256 c0d4af87, ``final.v`` sha256
90672d7f) was copied out of the build folder before these runs.

.. list-table::
   :header-rows: 1

   * - Run
     - 14:43
     - 15:23
   * - ``check_cones.py``, 100 checks
     - pass
     - pass
   * - ``check_chain.py``, chain 0
     - 1,316 registers, 0 broken links
     - 1,316 registers, 0 broken links
   * - ``defdiff.py``, nets added and changed
     - 85 and 139
     - 88 and 107
   * - ``defdiff.py``, nets changed in routing only
     - 32
     - 0
   * - ``defdiff.py``, changed nets that gained or lost M5
     - 0 gained, 22 lost
     - 42 gained, 2 lost
   * - Clock nets changed
     - ``clknet_leaf_40_core_clk``, ``clknet_leaf_402_core_clk``
     - ``clknet_leaf_40_core_clk``
   * - reg_addr[10] to reg_rdata[1], setup SS (ps)
     - 34.2
     - 137.3
   * - sdo_filter register to field_event, setup SS (ps)
     - 359.6
     - 294.3
   * - Message nibble to field_event, setup SS (ps)
     - 280.8
     - 236.3
   * - Pins over a slew, capacitance or fanout limit at SS
     - 5, all on ``eco_sdo``
     - 0 (``eco_sdo`` at 126.2 ps)

The change list of 15:23 reads ``# nets that differ from the start database:
195``, which the DEF comparison confirms (88 plus 107). The read term now
enters at pin C1 of ``_136917_`` through an AO22, and the long net goes
through four BUFx2 repeaters, the first at (31.45, 51.70) um beside the
register.

Sign-off's rtl check was run again on this build (``--only rtl --out
<scratch>/signoff_c``, its copy of ``final.def`` has sha256 c0d4af87) and
fails as before, with the same two unpaired registers and field_event
undecided:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 445 s
           fail registers: 1 of 31064 registers' next states differ from the RTL: u_regs.reg_rdata[1]

What was not run
----------------

* The bench on the ECO netlist (the sign-off ``gatesim`` check), and so any
  four-state start of the new register in a gate-level run.
* The scan shift simulation, which the review did not run itself. b5449f6
  records it passing on the ECO netlist.
* The project's clock tree check on either ECO layout. The flow's report of
  14:43 reads the same core_clk skew as release 1.4 (89.2 ps at SS, same end
  pins).
* Sign-off's ``drc``, ``lvs``, ``routing``, ``antenna``, ``electrical`` and
  ``equiv`` checks on the ECO configuration. The router reported 0
  violations after its third iteration. The slew limits were read with
  OpenSTA only, as shown above.
