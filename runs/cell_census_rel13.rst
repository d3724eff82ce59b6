Cell census of release 1.2
==========================

Release 1.2 places 102,791 standard cells with 16,065.7 um2 of cell area, and
21,347 of them (1,935.2 um2) were added by the layout after synthesis. Of the
added cells, 9,165 do nothing but delay a path for hold. That hold-only figure
is the one that a target of the next release is judged on.

The count was made by ``scripts/cell_census.py`` at commit 63c6f76 on the
routed DEF of runs rel13r and rel13 (``final.def``, MD5
466d4f8c5c11059f97a44dbdd9d34350), with the cell and memory LEFs of the ASAP7
kit read at run time. It was run from the repository on rel13's build folder
(REL13 below), writing to a scratch folder (OUT):

.. code-block:: text

   python3 scripts/cell_census.py --def REL13/ctx_top/pnr/final.def --out OUT \
       --power REL13/signoff/ctx_top/power/instances.tsv

It read 553,732 components, 1,708 pins and 106,162 nets in about 8 s and
exited 0. The placed standard cells and their area agree with sign-off's
``placed_cells`` and ``cell_area_um2`` figures of the same run.

By kind
-------

Each cell is given a kind by its instance name and master. Hold cells are
split by master into delay cells (HB1xp67 to HB4xp67) and plain buffers. Input
port buffers that hold repair resized to delay cells are counted apart. Power
is the instance power table of sign-off's power check (rel13, workload
test=workload seed 1, mode func, corner SS), summed by kind.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Area (um2)
     - Power (mW)
   * - Synthesis cells
     - 81,442
     - 14,130.4
     - 19.791
   * - Synthesis tie cells
     - 2
     - 0.1
     - 0.000
   * - Tie cell copies (design repair)
     - 286
     - 12.5
     - 0.000
   * - Setup repair buffers and inverters
     - 5,957
     - 431.6
     - 4.412
   * - Setup repair rebuilt gates
     - 1,802
     - 189.3
     - 0.100
   * - Hold delay cells
     - 5,685
     - 361.6
     - 0.330
   * - Hold buffers
     - 3,324
     - 283.6
     - 0.652
   * - Port hold cells (routed ECO)
     - 26
     - 1.5
     - 0.002
   * - Clock tree buffers
     - 1,972
     - 470.4
     - 10.856
   * - Memory clock buffers
     - 7
     - 1.6
     - 0.157
   * - Input port buffers
     - 690
     - 51.8
     - 0.221
   * - Input port delay cells
     - 130
     - 8.5
     - 0.017
   * - Output port buffers
     - 836
     - 60.9
     - 0.528
   * - Scan port buffers
     - 42
     - 3.2
     - 0.002
   * - Scan enable tree
     - 555
     - 54.6
     - 0.002
   * - Design repair buffers
     - 35
     - 4.1
     - 0.013
   * - Placed standard cells
     - 102,791
     - 16,065.7
     - 37.083
   * - Memories
     - 7
     - 4,283.7
     - 30.687
   * - Fill cells
     - 445,966
     - 12,605.1
     - 0.000
   * - Tap cells
     - 1,808
     - 52.7
     - 0.000
   * - Endcaps
     - 3,160
     - 92.1
     - 0.000

The layout made no cloned gates and placed no decap cells. The hold-only
cells are the hold delay cells, hold buffers, input port delay cells and port
hold cells: 9,165 cells, 655.2 um2 (4.1% of the cell area) and 1.001 mW.

A separate comparison of the stage DEFs' instance names (made once in a
scratch folder, not by the script) shows where the kinds came from. The
timing-driven global placement placed 5,501 setup repair buffers, and setup
repair after placement, clock tree and global routing added and removed
others. The tie copies come from design repair after placement, which split
the tie cells that held too many pins.

Hold endpoints
--------------

Each hold-only cell was followed forward through other hold-only cells, and
through plain buffers or inverters that feed nothing but hold cells (30 such
cells were passed), to the first register, memory, port or gate that it pads.
A cell that reaches several endpoints is counted at the first load in DEF
order. 122 cells reached more than one endpoint. The last column counts the distinct
endpoint pins.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Hold-only cells
     - Of them hold cells
     - Endpoint pins
   * - Deskew write holding registers
     - 1,777
     - 1,777
     - 1,396
   * - Pass-through west registers
     - 1,636
     - 1,579
     - 544
   * - Scan shift inputs (SI)
     - 1,413
     - 1,413
     - 1,050
   * - Register file inputs
     - 1,174
     - 1,174
     - 280
   * - Payload memory inputs
     - 639
     - 639
     - 258
   * - Lane receive registers
     - 424
     - 380
     - 178
   * - Pass-through east registers
     - 311
     - 311
     - 150
   * - Top-level registers (tod)
     - 205
     - 204
     - 64
   * - Parse registers
     - 175
     - 175
     - 144
   * - Line output registers
     - 160
     - 160
     - 68
   * - Lane align registers
     - 129
     - 129
     - 119
   * - Other deskew registers
     - 82
     - 82
     - 79
   * - Tag memory inputs
     - 57
     - 57
     - 16
   * - Management port registers
     - 38
     - 29
     - 38
   * - Register block and core reset
     - 3
     - 3
     - 3
   * - Logic gates
     - 942
     - 897
     - 520
   * - Output ports and clock gate enables
     - 0
     - 0
     - 0

Of the 942 cells at logic gates, 558 pad a synthesis gate and 383 a setup
repair buffer or inverter (one pads a scan port buffer). Most of those gates
are buffers and inverters that also feed a register. A one-off look beyond
them (scratch script, not in the project) found 374 of the 942 ahead of
pass-through east registers, 251 ahead of register file, payload or tag
memory inputs and 91 ahead of deskew registers. 146 pad gates proper (AO32,
OA331, OA332 and OR2 mostly), and the other 80 pad buffers and inverters that
lead on to other gates. If you count through those buffers, the
pass-through east registers take 685 hold-only cells rather than 311.

Cross-check with the logs
-------------------------

The hold repair counts in the router's logs of the same run add up to the
census:

.. list-table::
   :header-rows: 1

   * - Log
     - Hold repair passes
     - Cells
   * - cts.log
     - 75 + 1,750
     - 1,825
   * - route.log
     - 25 + 1 + 21 + 621 + 4 + 63 + 2,910 + 1,545
     - 5,190
   * - eco.log
     - 1,994
     - 1,994
   * - eco.log
     - port hold round 1 (26 register inputs padded)
     - 26

The 9,009 hold cells in the logs equal the census's 5,685 delay cells and
3,324 hold buffers, and the 26 port hold pads equal its port hold cells.
eco.log's "2020 cells added" is their sum. The other kinds agree too: 1,972
clock buffers created (cts.log), 821 input buffers inserted less one removed
by setup repair, 836 output buffers, 286 tie copies, 1,808 tap cells and
3,160 endcaps. The input port delay cells have no line of their own, because
hold repair resized existing port buffers rather than inserting cells.

Against the previous count
--------------------------

``added_cells.rst`` counted commit 2444616 (flow run exp1), which is another
layout, with a script that is not in the project. Where the kinds are the
same:

.. list-table::
   :header-rows: 1

   * - Kind
     - 2444616
     - Release 1.2
   * - Setup repair buffers and inverters
     - 5,824
     - 5,957
   * - Setup repair rebuilt gates
     - 1,799
     - 1,802
   * - Hold cells
     - 4,132
     - 9,009
   * - Input port delay cells
     - 562
     - 130
   * - Clock tree buffers
     - 1,972
     - 1,972
   * - Design repair
     - 31
     - 35
   * - Scan enable tree
     - 555
     - 555
   * - Placed standard cells
     - 97,764
     - 102,791
   * - Deskew write holding registers
     - 1,148
     - 1,777
   * - Pass-through west registers
     - 1,141
     - 1,579
   * - Scan shift inputs
     - 710
     - 1,413
   * - Register file inputs
     - 298
     - 1,174
   * - Payload memory inputs
     - 262
     - 639

The endpoint rows compare hold cells alone, as the old table did. The hold
cells more than doubled since that layout, and grew most at the register
file inputs and the scan shift inputs.

Power from sign-off
-------------------

Sign-off's power check of rel13 (``report.json``, check ``power``) gives these
groups at SS with the workload's activity:

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - Memories
     - 47.687
   * - Registers
     - 15.747
   * - Clock network
     - 11.107
   * - Combinational
     - 10.230
   * - Total
     - 84.771
   * - Of the total, leakage
     - 2.142

The instance table sums to 67.771 mW. The 17.000 mW between it and the total
lies in the memories. It is the allowance per memory that the limits file sets
(``macro_mw``: 3.0 mW for each payload and tag memory, 2.0 mW for each
register file), which sign-off adds to what the memories' Liberty gives.

Not checked
-----------

The kinds rest on the router's instance names (hold, rebuffer, remap,
clkbuf and the others). The script fails on a name that fits no kind, but a
new layout cell that borrows a hierarchical name would be taken for a
synthesis cell unless its master gives it away, as the tie copies' does. The
endpoint groups rest on the present RTL's instance names. The script does
not count the cells by stage, and the counts were not repeated on any other
layout.

The script was seen to fail on two bad inputs. Both exit 1:

.. code-block:: text

   $ python3 scripts/cell_census.py --def tests/cases/census_bad/dangling_hold.def --out /tmp/census
   census: FAIL hold chain from hold3 has no endpoint
   $ python3 scripts/cell_census.py --def tests/cases/census_bad/unknown_cell.def --out /tmp/census
   census: FAIL 1 cells fit no kind: mystery1 (BUFx2_ASAP7_75t_R)
