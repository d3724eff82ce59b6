Release 1.5 ECO: sdo_filter from spare cells
============================================

Release 1.5 adds CONTROL bit 1, sdo_filter, which leaves event messages of
other PTP profiles (majorSdoId not zero) unedited. The RTL change is
``eco/rtl.patch``: a register in ``ctx_regs`` (reset 1, written with CONTROL,
read back as bit 1) and one more term in the load of ``field_event`` in
``ctx_ptp_parse``, taken in the cycle in which the parser takes the message's
first byte. The layout change is a metal-only ECO on release 1.4's routed
database, built by ``make eco-layout`` from the spare cells that release 1.4
placed. The release run rel16 (commit c4d2174) built it again from a clean
clone; its ECO DEF equals the main checkout's build of that commit (MD5
e3349c2a7144152675d3a3dedddf74ad), so figures from either hold for both.

Logic change
------------

``eco/derive.py`` reads the routed netlist that the start database writes,
and finds where the change attaches by function. It evaluates every net on
4,096 drawn states (addresses drawn near CONTROL's), takes the nets that
equal the RTL's signal there, and keeps a net only once it is proved over
every value of the registers and ports that it reads. Four nets that matched
the reset on the drawn states failed that proof and were not taken. The
attach points are:

.. list-table::
   :header-rows: 1

   * - RTL signal
     - Net
     - How it was found
   * - word == CONTROL
     - ``_065849_``
     - function over reg_addr[11:2], proved (10 inputs)
   * - aligned write, aligned read
     - ``_051091_``, ``net5757``
     - function over reg_req, reg_we, reg_addr[1:0], proved
   * - core reset, inverted
     - ``net11150``
     - function over rst_q[1], proved
   * - scan enable and its inverse
     - ``scan_enable_chain0_43_net``, ``net1964``
     - function over the scan_en port, proved
   * - reg_wdata[1], inverted
     - QN of ``u_mgmt_port.reg_wdata[1]``
     - register output
   * - messageType[7:4] of each lane, inverted
     - QN of ``stage_payload[3]``, two bits through inverted copies
     - register outputs; two nets reach M6 and were read from their copies
   * - lane select, inverted
     - the copy of each ``parse_rotation`` register nearest to its gate
     - register output and copies proved over the register
   * - field_event load term
     - pin A3 of AO32 ``_138456_``, which held the event net twice
     - cone checked against the RTL's messageType[3:2] test
   * - reg_rdata[1] read value
     - pin C1 of ``_136917_``, an AND factor ten gates deep
     - the factor with fewest gates behind it, on a net of M5 and below

The new logic is 87 gates and one flip-flop. The register's D is
``scan_en ? chain : (reset | (CONTROL write ? reg_wdata[1] : sdo_filter))``.
The read value of bit 1 gains ``CONTROL read & sdo_filter``. The edit term is
``!(sdo_filter & (majorSdoId != 0))``, with the nibble of each of the 16 lanes
tested and selected by the rotation, two lanes a cluster. The script checks
each against its RTL formula on the drawn states, and sign-off's equiv and
rtl checks prove the whole netlist.

The spare flip-flop holds sdo_filter itself and takes the name that synthesis
of the patched RTL gives the register, ``u_regs.sdo_filter$_SDFFE_PP1P_``. The
equivalence checks pair registers by name. With the spare's own name, or with
the inverse held, equiv and rtl failed on reg_rdata[1] and field_event (runs
eco_record and the review's, below).

Spares used
-----------

``eco/connect.tcl`` chooses by query. Two lanes of the nibble test and the
edit term each take the nearest cluster that can build all their gates, the
edit term first, beside field_event's gate. A function may be built from
another kind with pins tied together (a NAND2 from an OAI21, say). The other
gates take the nearest free spare of their kind to the cells that they join,
and the repeaters go at even steps between the register and the edit term.
The register is clocked from the nearest core_clk leaf whose wires stay on M5
and below (``clknet_leaf_40_core_clk``, 2.5 um away). ``make census`` counts
the spares in use:

.. list-table::
   :header-rows: 1

   * - Cell
     - In use
     - Left
   * - NAND2x1
     - 21
     - 229
   * - INVx1
     - 13
     - 362
   * - NOR2x1
     - 10
     - 240
   * - OAI21x1
     - 10
     - 115
   * - AOI21x1, AOI22x1
     - 9 each
     - 116 each
   * - OAI22x1
     - 8
     - 117
   * - BUFx2
     - 4
     - 121
   * - AO22x1
     - 3
     - 122
   * - DFFHQNx1
     - 1
     - 249
   * - XOR2x1, XNOR2x1
     - 0
     - 125 each

By region: 47 from the core grid, 33 over the PTP parser, 7 over the register
port and 1 over the PTP edit. The change list
(``build/eco/pnr/change_list.txt``) names each spare with its cell, place,
distance from its target and role, the rename, the three pins moved (A3 of
``_138456_``, C1 of ``_136917_``, SI of ``u_regs.reg_rdata[2]``), and the 194
nets routed again: 88 new and 106 changed. The router moves no other net.

Attempts
--------

Each attempt ran on release 1.4's routed database in a scratch folder. "Other
nets" are nets outside the change list whose wires changed, "M6+" those with
changed wires on M6 to M9. Slacks are the worst through the change's nets at
SS, on the flow's extraction.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Other nets
     - M6+
     - Setup plain / estimate (ps)
     - Outcome
   * - 1
     - detailed route held to M2 to M5
     - 8,752
     - all
     - not reached
     - stopped: the router routes again every net with wire above its top layer
   * - 2
     - global routes held to M2 to M5
     - 32
     - 64
     - not timed
     - the detailed router left the guides' layers
   * - 3
     - each ECO net held to M2 to M5 (hook)
     - 32
     - 1
     - not timed
     - a neighbour's via to M6 moved 96 nm
   * - 3b, 3c
     - other nets under dont_touch; other cell kinds for each function
     - 32
     - 1 and 2
     - not timed
     - dont_touch does not bind the router
   * - 4
     - ECO nets on M2 to M4
     - 32
     - 0
     - +33.9 / -84.1
     - frozen passed (12 of 12); the register's long net missed with the estimate
   * - 5
     - three repeaters, read term through one AO22
     - 26
     - 1
     - +93.8 / -11.2
     - read-back path missed
   * - 6
     - ECO nets on M2 and M3
     - 54
     - 0
     - +83.2 / -24.6
     - read-back path missed
   * - 7
     - read term deeper in the AND tree
     - 69
     - 2
     - +162.6 / -4.6
     - nibble path missed, M6 moved
   * - 8, 9
     - nets that reach M6 fixed; M2 to M3, then M2 to M5
     - 56, 28
     - 0
     - +163.2 / -7.1, +168.7 / -31.7
     - register net missed
   * - 10
     - lane pairs in one cluster
     - 19
     - 1
     - +162.7 / -29.2
     - a net without M6 wire was moved onto M6
   * - 11
     - every other net fixed
     - 0
     - 0
     - +160.3 / -36.2
     - clean layout, register net missed
   * - 12, 13
     - first repeater beside the register; edit term's cluster first
     - 0
     - 0
     - +160.8 / +2.1, +165.3 / +11.6
     - rotation[15]'s own path lost 97 ps to the tap on its output
   * - 14, 15
     - each select through an inverter beside its register, then beside any copy
     - 0
     - 0
     - +187.1 / -64.7, +155.1 / -74.6
     - the inverters took the clusters near the parser
   * - 16
     - each select read from its copy nearest to the gate
     - 0
     - 0
     - +187.1 / +46.5
     - passed; frozen held
   * - 17, 18
     - register holds sdo_filter itself; inverter beside it, then four repeaters
     - 0
     - 0
     - +187.7 / -12.2, +187.8 / +37.0
     - 18 is the release layout; equiv passed once the register took the RTL's name

Attempt 16 passed the equivalence of every register but sdo_filter's
fan-out: with the spare's name and the inverse held, the register had no
partner (run eco_record: 27 checks passed, equiv and rtl failed on
reg_rdata[1] and field_event). Attempt 18 keeps the layout rules of 16.

ECO paths
---------

``make eco-paths`` times the worst path through each of the 194 nets on both
layouts, each on the flow's own extraction, at SS for setup and FF for hold,
plain and with the router's crosstalk estimate. The whole table is
``runs/eco_paths_1_5.rst`` (main build of c4d2174, whose layout equals
rel16's). The worst of each group:

.. list-table::
   :header-rows: 1

   * - Paths through
     - Setup plain (ps)
     - Setup with estimate (ps)
     - Hold plain (ps)
     - Hold with estimate (ps)
   * - the 106 changed nets, release 1.4
     - +223.3
     - +108.5
     - +20.7
     - +14.2
   * - the 106 changed nets, release 1.5
     - +186.1
     - +79.7
     - +30.4
     - +22.1
   * - the 88 new nets, release 1.5
     - +186.1
     - +33.9
     - +29.5
     - +17.2

The least setup margin with the estimate is on the edit term's path from
the sdo_filter register through its repeaters to field_event. In shift mode
every path through the change has over 9 ns of setup margin, and hold is the
same as in func (the new link of chain 0 included).

Frozen layers and masks
-----------------------

Sign-off's frozen check compares the ECO's DEF with release 1.4's as make
rebuilt it (MD5 6baf8446...). The base layers, pins, pin order, outline, M6
to M9 and V5 to V8 show 0 changes. A scratch comparison of the two DEFs'
wiring finds changed shapes on M1 (via landings only), M2, M3, M4 and M5 and
on the vias V1 to V4, so those are the masks to remake.

DRC
---

The ECO's wiring lies in 50 of the die's 403 windows
(``scripts/drc_windows.py wiring`` on the ECO's DEF and change list). A draw
of sign-off's deck takes 81 windows by its seed, and the same seed drew the
same windows on release 1.4's layout and on the ECO's (seeds 0, 14 and 39
compared; seed 62's draw matched its probe on the ECO). Seed 0, the release
run's own draw, and seven more draws cover all 50 (``scripts/drc_windows.py cover --need``; with seed 0 alone it fails with
38 windows left). Each draw ran as ``signoff run signoff/ctx_top_eco.toml
--only drc --seed N -j 3`` with its own ``--out``, on the main checkout's
GDS of c4d2174, merged from a DEF equal to rel16's (the GDS files themselves
carry their write time and were not compared):

.. list-table::
   :header-rows: 1

   * - Seed
     - ECO windows added
     - Result
     - Time (s)
   * - 0 (rel16)
     - 12
     - PASS, 3 of 3 items
     - in the run
   * - 47
     - 15
     - PASS, 3 of 3 items
     - 963
   * - 19
     - 8
     - PASS, 3 of 3 items
     - 992
   * - 11
     - 6
     - PASS, 3 of 3 items
     - 1,030
   * - 14
     - 4
     - PASS, 3 of 3 items
     - 961
   * - 26
     - 3
     - PASS, 3 of 3 items
     - 1,035
   * - 15
     - 1
     - PASS, 3 of 3 items
     - 1,042
   * - 62
     - 1
     - PASS, 3 of 3 items
     - 958

Together the eight draws ran on 313 of the 403 windows of the ECO layout,
with no marker outside the rules that stock blocks break too.

Sign-off and own checks
-----------------------

In rel16, ``signoff/ctx_top_eco.toml`` ended in SIGNOFF PASS with 30 checks
and nothing open (`signoff_rel16.rst <signoff_rel16.rst>`__): frozen 12 of 12
(cells added 1, removed 1, moved 0, resized 0, nets routed again 194), equiv
22,674 of 22,674 registers, rtl 7 of 7 items, bench 20 of 20, gatesim 24 of
24, coverage (lines 99.36 %, branches 99.01 %), mutants (30 of 30, 18 of 20
in control, the survivors 90 and 106 as in release 1.4), slack 42 of 42
(setup +50.0 ps, hold +15.4 ps, as in release 1.4), goals 7 of 7 and the
record 18 of 18. The project's own checks on the ECO layout passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the ECO layout (rel16)
   * - clock tree, SS
     - core_clk 21,108 sinks, insertion 288.9 ps, skew 55.3 ps (FF 44.2 ps)
   * - crossings and Gray pointers, SS
     - worst 320.3 ps (limit 800), spread 30.8 ps (limit 200)
   * - crosstalk estimate
     - setup +13.3 ps at SS, +157.4 ps at TT; hold +3.5 ps; input-port hold +10.5 ps
   * - threshold voltage share
     - SLVT 2.02 %
   * - scan shift simulation
     - PASS on all 21 chains, chain 0 with 1,316 registers
   * - four-state run after reset
     - PASS
   * - census
     - 88 spares in use, each named in the change list; 2,250 spare cells in place; the rest tied and idle
   * - floorplan and scan check
     - 82 checks passed, 1 spare flip-flop in use on a chain, 249 idle and tied
   * - timestamp error, patched copy
     - -0.561 to +0.502 ns, 7 of 7 runs pass
   * - ECO paths
     - setup +186.1 ps plain and +33.9 ps with the estimate, hold +29.5 and +17.2 ps

Not run, or weak
----------------

* No whole ``--record`` run of the final ECO: its rows in
  ``runs/signoff.csv`` come from eco_record, one inverter and the register's
  name away from it. rel16's figures lie within 2% of them.
* ``make equiv-crc`` was not run on the ECO's netlist; sign-off's rtl check
  leaves 143 compare points of the CRC, FCS and scrambler registers on
  random cycles, as in release 1.4.
* The windows of seeds 11, 15, 19, 26 and 47 were read from earlier draws of
  the same seeds, since those draws' window files were deleted after each
  run. The windows of seeds 0, 14, 39 and 62 were read from draws on the
  ECO and match.
* The attach nets are proved over their inputs, but the new logic as a whole
  only by sign-off's equivalence checks, not by the derivation script.
* The bench has no case that writes sdo_filter between a frame's start block
  and its message byte.
