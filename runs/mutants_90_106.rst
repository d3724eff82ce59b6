Mutants 90 and 106
==================

Mutants 90 and 106 of the control draw survive the bench. Mutant 90 holds
``~broken`` at 1 in the deskew control's launch decision
(``rtl/ctx_deskew_control.sv`` line 137). Mutant 106 holds ``reading`` at 1 in
``assign issue = reading`` (``rtl/ctx_deskew_output.sv`` line 55). Neither is
proved equivalent, and no bench run kills either of them yet. Both stay open.

Set-up
------

``tests/formal/run.sh MUTANT TASK`` builds a miter of the original
``ctx_deskew`` and a copy with the one line changed (``mutate.sh``), and runs
``deskew.sby`` on it. The miter is built as follows:

* every input of the unit is free in every cycle and both copies get the same
  inputs, with test_en low,
* rst is high for the first four core cycles and free after that,
* registers without a reset and the ring memories start at zero in both
  copies (the bench's register file model, mapped to registers),
* the clock gate cell is a latch model, so the run is multiclock, and one core
  cycle is two solver steps.

The ``raw_bmc`` task compares every port in every cycle. The ``bmc`` and
``prove`` tasks compare ds_valid, aligned and align_loss in every cycle, and
ds_block0, ds_block1 and ds_time only while ds_valid is high, which is when
the parse unit uses them.

Results
-------

The runs were made on commit 4fb78bb, with the RTL frozen at 32e8e2d.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Task
     - Result
     - Time
   * - 17 (caught by the bench, ``lost3`` inverted)
     - raw_bmc, depth 40
     - FAIL, counterexample at step 9 (align_loss)
     - 30 s
   * - 90
     - bmc, depth 120
     - no failure in steps 0 to 42 (21 core cycles), stopped in step 43
     - 8 min
   * - 106
     - bmc, depth 120
     - no failure in steps 0 to 42 (21 core cycles), stopped in step 43
     - 8 min
   * - 90, 106, none
     - prove
     - not run
     -

.. code-block:: text

   [deskew_raw_bmc] summary: engine_0 (smtbmc yices) returned FAIL
   [deskew_raw_bmc] summary:   failed assertion ... at deskew_miter.v:96.7-96.44 step 9
   [deskew_raw_bmc] DONE (FAIL, rc=2)

The bounded runs for 90 and 106 show nothing. The unit needs about 30 core
cycles after reset to align, launch a row and lose the alignment, and the
solver had not finished step 43 after five minutes.

Why the unit's ports show mutant 106
------------------------------------

Reading the RTL shows that the unit's ports differ for mutant 106, so the
proof at these ports cannot pass. This was not confirmed by a trace.

In the first cycle after the control leaves READ, ``rows_waiting``,
``head_valid`` and ``need0``/``need1`` still hold their READ values, so the
mutant issues one more pair. That pair reaches stage 3 in the cycle of the
error pair.

* If a pair had been sent since the alignment, the error blocks win, but
  ds_time takes the extra pair's time instead of the last pair's time. The
  bench's lanefaults runs make this case often, and it passes because the
  parse unit reads ds_time only for a start block.
* If no pair had been sent, the mutant outputs a real pair (the first pair
  after the marker row) with ds_valid in the align_loss cycle, where the
  original outputs nothing. The parse unit would then complete a half entry
  with error blocks, so the line port would show an entry that the original
  never sends.

The second case needs the last READ cycle to be exactly the cycle before the
heads of pair 0 are all valid, which is 9 to 13 cycles after the control
enters READ. A marker lock that falls at that moment, for example from a
stopped rx clock swept in 1 ns steps across the alignment, would give it. A
test that kills 106 must check that no error block and no data block reaches
the line port after an alignment loss that came before the first pair.

What mutant 90 changes
----------------------

For mutant 90 the extra launch comes in the first WAIT cycle, where the idle
state wins in the write, fetch and time units. Two effects outlive it:

* ``marker_pending`` of a marker row head is cleared, which the next capture
  overwrites before READ,
* ``freed`` in the write unit is not gated by idle, so a marker row launch can
  hide a ring that is full in that cycle, and ``overrun`` stays low one cycle
  later.

The control is in ARM by then if the locks are up. The original returns to
WAIT on the overrun and drops any marker captured in the first two ARM
cycles, while the mutant keeps it and can align one marker period earlier.
That needs an all-marker row decided in the READ cycle of an overrun loss,
a second ring at 25 entries taking a block in the next cycle, and a marker in
the next two cycles. Whether the upstream units can produce all three was not
settled.

Not checked
-----------

The unbounded proof was not run, because the unit's ports show 106 by the
reasoning above. The zero start state covers one power-up state only. No
top-level simulation of either stimulus was made.
