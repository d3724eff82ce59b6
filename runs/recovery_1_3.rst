Area and power recovery (release 1.3)
=====================================

Release 1.2 (commit 667cac1, runs rel13r and rel13) met every target with
much padding for hold. The cell census (``make census``,
``runs/cell_census_rel13.rst``) counted 9,165 cells whose only job is hold
in its routed DEF: 5,685 delay cells, 3,324 plain buffers placed by hold
repair, 130 delay cells at input ports and 26 port-hold cells of the routed
ECO. Sign-off read 16,065.7 um2 of standard cells, 84.77 mW at the
sustained workload and 2.14 mW of leakage at SS. This record gives the
cause of each group of cells, the runs that decided the fix, failed ones
included, and the result.

The trial runs were made in scratch worktrees with ``THREADS=8`` from
release 1.2's placement, and each was read with the census and the ECO's
slack report. Their power was estimated with sign-off's method on the
flow's own extraction and SS Liberty, with the activity that sign-off's
simulation of release 1.2 gave each pin; a new cell takes the activity that
the timer propagates to it. The method gives release 1.2's 84.77 mW exactly
on sign-off's extraction and 85.03 mW on the flow's. The release figures
further down are sign-off's own.

Causes and fixes
----------------

Plain hold buffers (3,324). The setup repair against the crosstalk estimate
on the global routes also mends the hold that it reads, and the estimate
hastens early edges, so it found up to 1,221 hold misses at once. The delay
cells were barred until the hold repair that follows, so it padded with
plain buffers, twice the count that delay cells need. A negative hold
margin on that call did not stop it (3,605 buffers in trial xs1). The fix
allows the delay cells during the call (xs3: 1,856 delay cells in place of
3,594 buffers). The release layout has 17 plain hold buffers. The crosstalk
and sign-off readings of the router's hooks now also set the repair's area
price back to its default, which the setup repair against the estimate had
left at 20% for every later repair.

Memory inputs (1,870 cells: register files 1,174, payload memories 639, tag
memory 57). Each memory input asks for 50 ps of hold, and the memories hung
on the register tree at the arrival of their nearest leaf. Each memory's
clock buffer is now hung 40 ps earlier (specification, clock section).
The memory inputs then took 1,263 cells, since 40 ps at SS is some 26 ps at
FF against the 50 ps that each input asks for.

Deskew holding registers (1,777). They capture the lane align registers'
outputs with no logic between, behind 20 clock gates that branch off the
tree early, so much of the capture clock path is not common to the launch
and the timer's derates split them. Each gate is now hung higher up the
tree, 25 ps before the mean arrival of the registers that launch into it.
The holding registers then need no hold cells, but the registers that
capture from them and from the early memories (``best_time``,
``candidate0`` and ``candidate1`` in the deskew) took more.

Scan shift inputs (1,413). Shifts between clock leaves carried the part of
the clock path that the two leaves do not share. The chains are now ordered
in the order of the tree, with the latest leaf first among the leaves of
one buffer (trial B: 427 cells, G: 338, the release layout 423).

Pass-through west registers (1,636, of them 130 delay-cell port buffers).
The pt_in ports have a minimum input delay of 0 from the mean arrival and a
port buffer and a short wire to the registers. The registers now have a
tree of their own, hung 40 ps early at SS, which sign-off's port skew bar
of 50 ps allows. At FF that lead shrinks to some 11 to 20 ps: the branch
hangs from the root buffer in the middle of the north edge, and the delay of
its long wire does not shrink with the cells' delays. No tree net within
40 um of the west strip arrives early enough to serve instead. The count
did not fall (G: 1,676, the release layout 1,849, of them 742 delay-cell
port buffers).

Power. The clock tree was built of BUFx12 super-low-threshold buffers at
every level. The leaf buffers alone took 2.21 mW, a quarter of it leakage.
The tree is now built of BUFx4 to BUFx12 buffers of the low threshold,
sized by load. On release 1.2's placement the tree builder's own estimate
put the clock network at 23.2 mW, 15.2 mW with sized super-low buffers and
13.7 mW with sized low-threshold ones, for 20 ps more insertion (trials
xcts).

Leakage. The routed ECO now gives the spare slack to power and area
(higher threshold voltages and smaller cells), repairs setup again, and
repeats its repair in rounds while setup with the estimate misses at SS. On release 1.2's routed design this resized 7,364 cells,
halved the super-low-threshold cells (7,117 to 3,582) and cut leakage from
2.05 to 1.85 mW in the router's estimate, but left setup with the estimate
at -13.8 ps until a second setup repair (+8.4 ps, xr1 and xr3). In trial C1
the same step resized 8,058 cells, and the rerouting of 7,413 nets left
setup with the estimate at -11.4 ps, which the rounds now repair. In trial
G and in the release layout the step resized 22 and 7 cells, so the
low-threshold clock tree alone took the leakage under the target.

Runs
----

Every trial started from release 1.2's placement. Hold-only cells are the
census's figure; setup with the estimate is the ECO's reading at SS in func
on the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 44 12 12 12 12

   * - Run
     - Change
     - Hold-only cells
     - Cell area (um2)
     - Setup with the estimate (ps)
     - Power, estimated (mW)
   * - rel13r
     - release 1.2
     - 9,165
     - 16,065.7
     - +22.3
     - 85.03
   * - A
     - sized low-threshold clock tree; delay cells allowed in the setup
       repair against the estimate; memories 60 ps early, west and holding
       groups hung on nets above them; chains ordered by arrival in 10 ps
       steps
     - 6,974
     - 15,714.5
     - +28.5
     -
   * - B
     - taps within 30 um of each group's tree cell; chains in the order of
       the tree
     - 6,609
     - 15,648.0
     - +13.6
     - 80.42
   * - C1
     - west registers on a tree of their own; groups hung higher and then
       trimmed with clock buffers; power recovery in the routed ECO
     - 5,373
     - 15,468.0
     - -11.4
     - 78.58
   * - D
     - a buffer at each branch point; the memories climbed to the clock
       port's own net, which made the whole tree some 80 ps later
     - stopped
     -
     -
     -
   * - D2
     - no climb past the root buffer; power recovery on the global routes;
       the east registers 15 ps late
     - 6,663
     - 15,712.8
     - +12.2
     -
   * - E, G
     - C1 with the ECO in rounds, without the branch-point buffers and the
       east lag; G adds the search for a tap near the west strip, which
       found none, so its layout equals E's
     - 6,537
     - 15,602.6
     - +9.4
     - 79.71
   * - F
     - G with a west lead of 32 ps
     - 6,675
     - 15,620.2
     - +4.4
     -

Short experiments on release 1.2's databases decided the parts. On the
global routes, the setup repair against the estimate with a hold margin of
-1,000 ps still placed 3,605 hold buffers (xs1), and with the delay cells
allowed it placed 1,856 delay cells in place of 3,594 buffers (xs3). On the
placement, the tree builder's estimate of the clock network was 23.2 mW
with BUFx12 super-low-threshold buffers, 15.2 mW with sized ones and 13.7
mW with sized low-threshold ones, at 267.6, 273.0 and 292.8 ps mean
insertion (xcts). Asking the tree builder itself for the leads, as clock
latencies that it builds as skew, delayed the whole tree by 30 ps to a 337
ps insertion (xc2a). A tree of its own for the holding gates' clock pins
left the gated nets unbuffered, 995 ps late (xc4). Power recovery on the
global routes was taken back by the repair in D2, since it cost slack.

The hold-only count moved by some 1,300 cells between runs whose clock
groups arrived within a few ps of each other, and between G and the release
layout, whose only difference in the flow is the names of the nets behind
the trimming buffers. C1, whose ECO power recovery resized 8,058 cells
before the hold repair, had the fewest, but its setup with the estimate
failed. In E and G the recovery started with 3.9 ps of setup slack with the
estimate at the worst end, below the ECO's 10 ps margin, and kept no change.

Paths beyond the groups
-----------------------

The worst path of each class on the release layout (the layout of runs
rel14r and rel14), read by the router's timer on sign-off's SPEF, one corner
a session: setup at SS, hold at FF, without and with the crosstalk
estimate. The script that lists them ran from a scratch folder and is not
part of the project; sign-off and ``make crosstalk`` judge every path.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Path class, func
     - Setup, SS (ps)
     - with the estimate
     - Hold, FF (ps)
     - with the estimate
   * - pt_in to west registers
     - +177.1
     - +86.4
     - +21.1
     - +7.0
   * - west to east registers
     - +358.3
     - +43.1
     - +115.5
     - +13.8
   * - east registers to pt_out
     - +183.3
     - +59.0
     - +40.3
     - +24.3
   * - lane align to holding registers
     - +621.6
     - +480.7
     - +24.9
     - +16.9
   * - holding registers to register files
     - +336.6
     - +144.7
     - +51.1
     - +19.2
   * - holding registers to other registers
     - +169.3
     - +20.6
     - +19.2
     - +11.1
   * - into the memories
     - +166.7
     - +23.3
     - +31.5
     - +9.2
   * - out of the memories
     - +291.4
     - +204.5
     - +134.7
     - +130.4

In shift mode the same classes read the same hold and at least 6,493 ps of
setup at SS. The west registers sit 42.5 ps before the mean arrival of the
core_clk registers at SS and 19.4 ps at FF (midway between early and late
arrival), inside sign-off's 50 ps port-skew bar.

Release 1.3 against release 1.2
-------------------------------

Release 1.3's layout is the layout of runs rel14r (a99ead2, ``--record``) and
rel14 (``--release``), whose routed DEFs are equal (MD5
c48d1f0321032ef6fc432d5c4be2ee17). Against trial G it differs only in the
names of the nets behind the trimming buffers, and its ECO took two rounds:
the first left setup with the estimate at -7.2 ps, the second +10.5 ps. The
census ran on its routed DEF, and the power by kind comes from the census's
``--power`` option on sign-off's instance table of each run.

.. list-table:: By kind of cell
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Kind
     - Release 1.2 cells
     - Release 1.3 cells
     - Area 1.2 / 1.3 (um2)
     - Power 1.2 / 1.3 (mW)
   * - Hold delay cells
     - 5,685
     - 6,524
     - 361.6 / 407.3
     - 0.330 / 0.591
   * - Hold buffers (plain)
     - 3,324
     - 17
     - 283.6 / 1.5
     - 0.652 / 0.003
   * - Input port delay cells
     - 130
     - 742
     - 8.5 / 50.9
     - 0.017 / 0.132
   * - Port-hold cells of the ECO
     - 26
     - 54
     - 1.5 / 3.1
     - 0.002 / 0.003
   * - Hold-only cells, total (target 4,582 or fewer)
     - 9,165
     - 7,337
     - 655.2 / 462.8
     - 1.001 / 0.729
   * - Setup repair buffers and inverters
     - 5,957
     - 5,655
     - 431.6 / 422.4
     - 4.412 / 4.171
   * - Setup repair rebuilt gates
     - 1,802
     - 1,593
     - 189.3 / 170.6
     - 0.100 / 0.102
   * - Clock tree buffers
     - 1,972
     - 2,444
     - 470.4 / 319.2
     - 10.856 / 6.206
   * - Input port buffers
     - 690
     - 79
     - 51.8 / 5.9
     - 0.221 / 0.020
   * - Scan enable tree
     - 555
     - 608
     - 54.6 / 66.1
     - 0.002 / 0.003
   * - Placed standard cells
     - 102,791
     - 100,397
     - 16,065.7 / 15,674.7
     - 67.77 / 62.47

.. list-table:: Hold-only cells by what they pad
   :header-rows: 1
   :widths: 50 25 25

   * - Endpoint group
     - Release 1.2
     - Release 1.3
   * - Pass-through west registers
     - 1,636
     - 1,849
   * - Pass-through east registers
     - 311
     - 328
   * - Deskew write holding registers
     - 1,777
     - 3
   * - Scan shift inputs
     - 1,413
     - 423
   * - Register file inputs
     - 1,174
     - 936
   * - Payload memory inputs
     - 639
     - 318
   * - Tag memory inputs
     - 57
     - 9
   * - Lane receive registers
     - 424
     - 542
   * - Lane align registers
     - 129
     - 453
   * - Parse, tod and line output registers
     - 540
     - 384
   * - Other deskew registers
     - 82
     - 952
   * - Other registers (management port, register block, resets)
     - 41
     - 73
   * - Logic gates and output ports
     - 942
     - 1,067

.. list-table:: Sign-off figures, rel13r against rel14r
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Standard-cell area (um2), target 15,744 or less
     - 16,065.7
     - 15,674.7 (-2.4%)
   * - Power at the sustained workload (mW), target 82.0 or less
     - 84.77
     - 79.47
   * - Leakage at SS (mW), target under 2.14
     - 2.14
     - 1.61
   * - Clock network power (mW)
     - 11.11
     - 6.46
   * - SLVT share of the standard cells
     - 6.92%
     - 6.26%
   * - Wire length (um)
     - 821,825
     - 847,887 (+3.2%)
   * - Setup, func SS (ps)
     - +85.2
     - +58.8
   * - Hold, FF (ps)
     - +16.3
     - +14.1
   * - Setup with the estimate, func SS (ps)
     - +30.0
     - +19.8
   * - Hold with the estimate, FF (ps)
     - +2.6
     - +6.6
   * - Hold with the estimate from the input ports, FF (ps)
     - +8.6
     - +7.0
   * - core_clk insertion, SS (ps)
     - 275.2
     - 320.4
   * - core_clk skew, SS, with the intended leads (raw spread) (ps)
     - 41.6
     - 52.5 (92.5)
   * - Port register skew, SS (ps), sign-off bar 50
     - 14.1
     - 42.6
   * - Worst crossing, SS (ps) and Gray spread (ps)
     - 309.6 and 27.8
     - 343.1 and 45.0
   * - Static IR drop, VDD and VSS
     - 1.97% and 1.23%
     - 1.95% and 1.46%

Setup, with and without the estimate, fell from release 1.2: the later
repairs now pay the default price of area, and the early groups take their
lead from the setup of the paths into them. Every figure stays inside its
limit. The hold-only target is not met: the three
approaches above (climbing the tree, taps within reach, a tree of its own
with trimming buffers) left the west registers and the captures behind the
early groups padded, and the best valid layout (trial G) had 6,537.

Not done: the TT corner was not timed with the estimate; DRC ran on rel14r's
draw of 81 windows only; the path classes above were read by a scratch
script.
