Equivalence of the placed netlists
==================================

CI's flow ends at global placement, and the equivalence check must prove the
last netlist of that flow. Until release 1.6, ``make equiv`` and
``make grade-equiv`` proved the synthesized netlists only. The flow then
swaps in the scan flops, buffers the ports, adds the 125 spare clusters and
repairs, and none of that was proved at landing.

``scripts/placed_netlist.tcl`` now writes ``2_placed.v`` from
``2_placed.odb``, without the cells that have no signal pin (the 4,968 tap
cells), and ``make equiv-placed`` and ``make grade-equiv-placed`` prove it
against the RTL with the same job as the synthesized netlist (scan_en held at
0, scan_out taken off both sides, registers free). CI runs these two in place
of the synthesized proofs, since the placed proof covers synthesis too. The
tool specifics are in ``tools/README.rst``.

Runs
----

The first runs were made on the source of release 1.6 (release 1.5's patched
copy) at ``THREADS=4`` in a scratch checkout:

.. list-table::
   :header-rows: 1
   :widths: 22 20 18 20 20

   * - Flow
     - Verdict
     - Time
     - Registers, RTL and netlist
     - Instances dropped
   * - 1.0 GHz (``build/ctx_top``)
     - equivalent, exit 0
     - 47 s
     - 22,862 and 23,084
     - 0
   * - Grade (``build/ctx_top_1100``)
     - equivalent, exit 0
     - 51 s
     - 22,863 and 23,085
     - 0

The netlist holds the synthesized registers plus 250, the two spare
flip-flops of each cluster, whose clock and data are tied. Nothing is
excluded by name, and the checker finds that no output depends on them.
Every register name of the synthesized netlist is still in the placed one.

Bad inputs
----------

* One gate of the placed netlist changed from AND2 to OR2 (``_113395_``, in
  the data cone of ``u_mgmt_port.mgmt_ack``): NOT-EQUIVALENT, exit 1, with
  the difference found at mgmt_ack and that cell named, after 460 s. This is
  too slow for CI, so it is recorded here and is not a make target.
* The placed netlist written with its tap cells: the checker dropped the
  4,968 taps without a failure until the job set ``no_guess``. With it, the
  netlist is refused in 1 s with the first tap named.

Not covered
-----------

The proof holds scan_en at 0, so shift and the chains themselves are left to
the floorplan and scan check and to ``scan_shift.py``. The spare cells are
shown to drive nothing, not to be tied and idle in place, which the census and
the floorplan check cover. The netlists after the clock trees, routing and the
ECO are proved by sign-off's equiv check at release, not in CI. Nothing proves
that the Verilog and the DEF written from the placed database agree. A fault
that the checker cannot settle fails only when its budget of 5,400 s runs
out.
