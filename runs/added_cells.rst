Cells added by the layout
=========================

Synthesis gives 83,288 cell instances (83,281 counted by sign-off, which
leaves out the memories' tie cells). The flow adds port buffers, design and
timing repair, hold cells, the clock trees and the scan enable tree. This
record breaks the added cells down by kind, and the hold cells by the
endpoint that they pad, before and after the timing aim was corrected
(``timer_correlation.rst``).

The counts come from the routed databases (5_final) of commit 7bc2ead (full4's
layout) and commit 2444616 (flow run exp1, whose DEF equals full5's). Each
added cell was named by the step that made it, and each hold cell was traced
forward through buffers and hold cells to the first register, memory, port or
logic gate that it feeds. The tracing script was run from a scratch folder and
is not part of the project.

By kind
-------

.. list-table::
   :header-rows: 1

   * - Kind
     - 7bc2ead
     - 2444616
   * - Setup repair buffers and inverters
     - 7,623
     - 5,824
   * - Gates resized or remapped by setup repair
     - 734
     - 1,799
   * - Hold cells
     - 4,800
     - 4,132
   * - Clock tree buffers
     - 1,897
     - 1,972
   * - Design repair (slew, capacitance, long wires)
     - 1,051
     - 31
   * - Port buffers, inputs
     - 819
     - 820
   * - Port buffers, outputs
     - 836
     - 836
   * - Scan enable tree
     - 638
     - 555
   * - Scan port buffers
     - 42
     - 42
   * - Memory clock buffers
     - 7
     - 7
   * - Placed standard cells
     - 100,890
     - 97,764

Synthesis cells that repair removed or merged account for the rest of the
difference (1,131 before and 1,828 after). Of the input port buffers,
562 are HB2xp67 delay cells, because hold repair sized the buffers of the
pass-through inputs first.

The coupling estimate of the old aim had design repair sharpen slow late edges
and cut long nets, which took 1,051 buffers. With sign-off's aim that fell to
31. Setup repair fell by 1,800 buffers and resized more gates instead.

Hold cells by endpoint
----------------------

.. list-table::
   :header-rows: 1

   * - Endpoint
     - 7bc2ead
     - 2444616
   * - Deskew write holding registers (from lane align)
     - 979
     - 1,148
   * - Pass-through west registers (from the pt_in ports)
     - 689
     - 1,141
   * - Scan shift inputs (SI)
     - 818
     - 710
   * - Register file inputs (deskew)
     - 698
     - 298
   * - Payload memory inputs
     - 373
     - 262
   * - Tag memory inputs
     - 33
     - 21
   * - Lane receive registers
     - 169
     - 200
   * - Top-level registers (tod)
     - 118
     - 162
   * - Parse registers
     - 17
     - 94
   * - Lane align registers
     - 91
     - 42
   * - Logic gates ahead of a register (some shared with a scan input)
     - 699
     - 51
   * - Other (line output, deskew time and control, shared memory pins)
     - 116
     - 3

The hold margin rose from 0 to 8 ps in the same change, and the coupling
term no longer pads early paths, so the hold cells moved from logic gates to
the endpoints themselves.

Causes in the layout
--------------------

Pass-through inputs (1,141 hold cells and 562 delay-cell port buffers for 544
registers). The pt_in ports are timed with a minimum input delay of 0 from the
mean clock arrival at the registers, and the west registers stand in the
strips along the west edge, at the far end of the core_clk tree. Their clock
comes later than the mean, so every bit needs delay before its register. The
cause is the clock arrival at those registers, and the fix would be an earlier
clock branch for the west strip (its setup from pt_in has about 400 ps to
spare at SS). That fix was not made: it changes the clock tree and needs a new
layout and a whole sign-off run, and it did not fit this round. It stays open.

Deskew write holding registers (1,148). The lane align registers launch on the
lane side of the tree and the deskew holding registers, beside the register
files, capture later. The same earlier-branch fix applies. Open.

Memory inputs. The register files and payload memories fell from 1,104 to 581
hold cells once the aim stopped hastening early edges. The memories hang on
the register tree after the tree is built, as before.

Not done: no layout change was made for the two open causes above, and the
count by endpoint was not repeated at the placement stage.
