Pass-through bus and the staging memories
=========================================

At the first global route the pass-through paths read -547 ps. The two
stages had been placed in the middle of the die, since a register between two
pins gives the placer no reason to keep it at its edge. Each stage is now held
in a 10.8 um strip beside its own pins by a placement region.

With the stages at the edges the bus itself failed (west_q[94] to east_q[94]
at -444.7 ps). One net across the staging memories was routed over 300 um,
690 ps of wire. Global route showed 1,820 gcell edges over the adjusted
capacity, nearly all on M6 over the staging memories: the memories block M1
to M4, so only M6 carried horizontal traffic across them, shared between the
bus and the memories' own data. The staging memories moved from the north to
the south edge of the east third, and the band above them carries the bus on
M2, M4 and M6 with repeaters.

.. list-table::
   :header-rows: 1

   * - Global route
     - Memories north
     - Memories south
   * - edges over adjusted capacity
     - 1,820
     - 1,278
   * - M6 overflow tracks
     - 1,798
     - 755
   * - real overflow
     - 0
     - 0
   * - core_clk WNS after repair, SS (ps)
     - -381.8
     - +26.2
   * - hold WNS, FF (ps)
     - -7.7
     - +2.3

Detailed routing then stopped with 1,328 violations, all but 40 at the four
register files' pin edges (734 M4 spacing, 312 M4 shorts to the supplies, 206
M4 end-of-line keep-outs). The register file's LEF leaves M4 free in a 0.1 um
strip between its pins and its obstruction, and the router dropped V4 vias
there whose M4 enclosures landed on the supply pins behind the signal pins. A
V4 obstruction over that strip of each register file cleared all of them: the
same routing ended with 0 violations in 175 s.
