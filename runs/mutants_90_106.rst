Mutants 90 and 106
==================

Mutants 90 and 106 of the control draw survive the bench, and both stay open.
Mutant 90 holds ``~broken`` at 1 in the deskew control's launch decision
(``rtl/ctx_deskew_control.sv`` line 137). Mutant 106 holds ``reading`` at 1 in
``assign issue = reading`` (``rtl/ctx_deskew_output.sv`` line 55).

For mutant 106, the resets and reset_sweep runs now reach its case on both of
their seeds, but it still passes them. When no pair has left since the
alignment, its line port shows what the design shows for a loss one cycle
later, and after a later pair what the design shows for a loss in the same
cycle. Two unbounded proofs at the pair output unit show that the deskew
unit's own ports do tell the mutant apart, but the bench cannot see them. For mutant 90, the upstream facts
that rule out its three conditions are proved without a depth bound, but three
attempts at the unbounded proof through the deskew unit did not end. The
formal runs use z3 throughout, since the installed Yices can pass a false
property on the 64-bit times.

Mutant 106
----------

Why the unit's ports show it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading the RTL shows that the unit's ports differ for mutant 106, so the
proof at these ports cannot pass. The bench runs below confirm it in
simulation.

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
  original outputs nothing. The parse unit then completes the half entry
  with error blocks. The original sends the same entry when the loss comes
  one cycle later.

The second case needs the last READ cycle to be exactly the cycle before the
first pair can issue. In the runs below the first pair issued 19 to 22 core
cycles after the start pulse, not 9 to 13 as estimated from the RTL, because
the data row after the marker row reaches every ring only then.

Bench runs
~~~~~~~~~~

Stimulus
^^^^^^^^

The resets run (``+test=resets +seed=7``) and the reset_sweep run
(``+test=reset_sweep +seed=8``) now end with eight early alignment losses. A
lane reset starts the series. For each loss the testbench then reads AM_LOCK
until all 20 marker locks are back, takes the next marker row that the sender
builds, which is the row the unit aligns on, and notes the pin time of the
first bit of its latest marker. It then asserts rx_rst_nN of a random lane
0.3 ns after a core_clk edge, at a set time after that pin time:

.. list-table::
   :header-rows: 1

   * - Loss
     - Lane reset after the latest marker's first bit
     - Where the loss falls
   * - 1
     - 18 ns, then the next core edge
     - inside the alignment attempt (MERGE), so the attempt is abandoned
   * - 2 to 8
     - 37 to 43 ns in 1 ns steps, then the next core edge
     - about one core cycle later in each step, across the first pair

The pin time moves a little from row to row, so one step can move the loss by
zero or two cycles. Each lane reset also starts the next realignment. The
marker row and its pin time come from the sender, so the stimulus uses the
ports alone. The loss pulse follows the reset edge by 7 core cycles in every
attempt.

Check
^^^^^

From the pin time on, the line checker watches the line port until 300 ns
after the reset. Every data or control block must be the next block of the
sender's stream after the aligning marker row (the first payload is not
compared, since the descrambler cannot know it). Error blocks may follow only
after whole pairs of that alignment, and nothing but error blocks may follow
them. Error blocks with no pair of the alignment before them fail the run,
which is the specification's rule that no error pair is output after a loss
before the first pair (see Alignment loss).

The check was seen to fail on a bad input. With ``error1 <= loss`` in place of
``error1 <= loss & sent`` in a copy of ``rtl/ctx_deskew_output.sv``, the
resets run failed five times, once for each loss before the first pair:

.. code-block:: text

   [49580.600 ns] ERROR line word 2296 has error blocks of an alignment loss, but no pair of that alignment came before them
   [49859.900 ns]   error blocks alone reached the line port
   BENCH FAIL: 5 errors

Commands
^^^^^^^^

The bench was built with Verilator exactly as sign-off builds it (its
``bench/build.log.cmd``), once on ``rtl/`` and once on a copy of ``rtl/``
whose line 55 reads ``assign issue = 1'b1``. A diagnostic module bound into
``ctx_deskew_output``, kept outside the repository, printed the start pulse,
the first issue and the loss pulse with their cycle counts. The bench itself
cannot print them, because sign-off allows no reference inside dut. Each run
was then started from the project's root as sign-off starts it:

.. code-block:: text

   obj/bench +verilator+seed+1 +test=resets +seed=7 +period_ns=1
   obj/bench +verilator+seed+1 +test=reset_sweep +seed=8 +period_ns=1

Sign-off ran on commit 8e0e104 with
``signoff run signoff/ctx_top.toml -j 4 --only lock,design,bench,mutants``
and an ``--out`` folder outside the repository.

Results
^^^^^^^

Losses 2 to 8 on both seeds, for the design and for mutant 106. The cycle of
the loss pulse is counted from the start pulse. The first pair's cycle is
known only where a pair issued. Loss 1 showed no block on the line port in
both runs, for the design and for the mutant.

.. list-table::
   :header-rows: 1

   * - Run
     - Reset after marker (ns)
     - Loss pulse (cycle)
     - First pair (cycle)
     - Blocks before the error blocks, design
     - Same, mutant 106
   * - resets, seed 7
     - 37.6, 38.9, 40.1, 40.4
     - 16, 18, 19, 19
     - not issued
     - none
     - none
   * - resets, seed 7
     - 41.6
     - 20
     - 20 (mutant, in the loss cycle)
     - none
     - 2
   * - resets, seed 7
     - 42.9, 44.0
     - 21, 23
     - 19, 20
     - 4, 6
     - 4, 6
   * - reset_sweep, seed 8
     - 37.4, 38.5, 39.7, 40.9, 42.1
     - 16, 17, 18, 20, 21
     - not issued
     - none
     - none
   * - reset_sweep, seed 8
     - 42.3
     - 21
     - 21 (mutant, in the loss cycle)
     - none
     - 2
   * - reset_sweep, seed 8
     - 43.6
     - 22
     - 21
     - 2
     - 2

On each seed one loss fell in the cycle in which the first pair could first
issue, so the case of mutant 106 was hit. The mutant then sent the first pair
with the loss and the line port carried two blocks of the aligning row and two
error blocks, where the design carried nothing. Both runs still passed on the
mutant. The mutant's entry is the one that the design sends for a loss one
cycle later (the first pair, then its error pair), with the same blocks. In a
probe of twelve swept losses on two more seeds, the design's entries left the
line port 22 to 24 core cycles after the loss pulse, and the mutant's entry 23
or 24 cycles after it, inside that spread. The line port therefore shows mutant
106 only to a testbench that knows the first pair's cycle exactly. From the
pins that cycle is known to about two cycles, because it depends on where the
rx words and the pointer crossings fall. The testbench would need a
cycle-exact model of the deskew to kill 106, or a check inside dut, which
sign-off does not allow.

Sign-off on commit 8e0e104 (lock, design, bench, mutants):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - bench
     - PASS, all 12 runs. resets 4.9 s and reset_sweep 5.7 s (87 and
       85 us simulated), was 2.2 and 2.1 s. All runs 28 s together
     - 106 s
   * - mutants
     - PASS, 30 of 30 of the whole draw and 18 of 20 of the control draw
       caught, as in release 1.0. Mutants 90 and 106 survive
     - 617 s

Sign-off's own build of mutant 106 (its ``bench0`` with
``+signoff_mutant=106``) printed the same lines as the mutant built here, for
example in the resets run:

.. code-block:: text

   [71160.900 ns]   2 blocks of the alignment reached the line port before the error blocks
   BENCH PASS

The simulator (one thread, the kit's memory models with a plain write, as for
the timestamp runs) passed both runs on the design and on the mutant, in 9.0
and 10.6 s on the design. Its event order gives other loss times than
Verilator's. In its reset_sweep run, loss 7 showed no block for the design and
two blocks for the mutant, so the case was hit there too. In its resets run
the design and the mutant printed the same counts, so the case was not shown.

Proof at the pair output unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 106 changes only ``ctx_deskew_output``, and the deskew unit's ports
are that unit's ds_valid, ds_block0, ds_block1, ds_time, aligned and
align_loss. The proof therefore takes the pair output unit alone. Its extra
consume falls in the first WAIT cycle, where ``idle`` clears every head in
the fetch units, and its extra select only changes the candidates that come
back into the same unit. The miter models that path from the heads.

Both proofs pass by k-induction, so they hold without a depth bound under
the assumptions below. At the unit's ports the mutant is not the original
with the loss one cycle later. Its pairs leave in that original's cycles and
carry its times, but its align_loss, aligned and error pair come one cycle
earlier, and after a first pair it sends no error pair at all. The mutant
also gives one port sequence that the original gives for no input, so a
check at the deskew unit's ports would kill it. At the block's pins the
parse unit stands between.

Set-up
^^^^^^

``tests/formal/shift106/shift106_miter.sv`` holds three copies of the unit:

* the original,
* the mutant, made by ``tests/formal/mutate.sh``,
* the original with the loss one cycle later (called the shifted original
  below). It reads ``reading`` held high for one more cycle and the loss
  pulse one cycle later, and every other input as the other two.

The inputs are driven as follows.

.. list-table::
   :header-rows: 1

   * - Input
     - Drive
   * - reading
     - free, low in the two reset cycles
   * - start, loss
     - the first cycle of READ and the first cycle after it, as the control
       sets them
   * - reading after a loss
     - stays low for six cycles (WAIT, ARM and four MERGE cycles)
   * - row_valid
     - only after two READ cycles, because a row needs a data launch decided
       in READ
   * - row_time, lane_id, head_valid
     - free in every cycle
   * - candidate0, candidate1
     - each copy's select0 and select1 applied to 20 free heads, registered
       as in ``ctx_deskew_fetch``

The ``prove`` task compares the mutant with the original, and the ``shift``
task compares it with the shifted original. Each has helper assertions on
the internal registers that make it inductive. The ``witness`` task covers
both cases of the extra pair. Registers without a reset start at zero in the
basecase. The induction step starts from any state that meets the
assertions.

Commands
^^^^^^^^

The runs used the files of commit 55e3bf7 with the RTL at 32e8e2d, sby 0.68
and z3 4.13.3, one job at a time or two side by side. Each was started from
the project's root with an output folder outside it:

.. code-block:: text

   tests/formal/shift106/run.sh 106 prove OUT
   tests/formal/shift106/run.sh 106 shift OUT
   tests/formal/shift106/run.sh 106 witness OUT
   tests/formal/shift106/run.sh none witness OUT
   tests/formal/shift106/run.sh 17 prove OUT
   tests/formal/shift106/run.sh 17 shift OUT

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Mutant
     - Task
     - Result
     - Time
   * - 106
     - prove, k-induction depth 10
     - PASS
     - 72 s
   * - 106
     - shift, k-induction depth 10
     - PASS
     - 99 s
   * - 106
     - witness, cover depth 40
     - all four covers reached, at steps 7 to 10
     - 1 s
   * - none
     - witness
     - FAIL, the three covers of the extra pair unreached
     - 3 s
   * - 17 (``lost3`` inverted)
     - prove
     - FAIL at step 3 (align_loss against the original)
     - 1 s
   * - 17
     - shift
     - FAIL at step 3 (align_loss helper)
     - 2 s

.. code-block:: text

   [shift106_prove] summary: engine_0 (smtbmc z3) returned pass for induction
   [shift106_prove] summary: successful proof by k-induction.
   [shift106_shift] summary: engine_0 (smtbmc z3) returned pass for induction
   [shift106_shift] summary: successful proof by k-induction.
   [shift106_witness] summary:   shift106_miter._witness_.check_1972 at shift106_miter.sv:350.7-350.52
   [shift106_witness] DONE (FAIL, rc=2)

The last two lines are from the run without a mutant. Its fourth cover is
reached, because the shifted original always moves align_loss.

What the proofs show
^^^^^^^^^^^^^^^^^^^^

In the tables, t is a cycle in which the mutant issues a pair and the
original does not. The ``prove`` task shows that t is always the first
cycle after READ, with rows waiting, and that this pair reaches the ports in
t+4.

.. list-table:: Mutant against the original (``prove``)
   :header-rows: 1

   * - Port
     - Relation
   * - aligned, align_loss
     - equal in every cycle
   * - ds_valid
     - equal, except in t+4 after a first pair, where only the mutant has it
   * - ds_block0, ds_block1
     - equal whenever both have ds_valid
   * - ds_time
     - equal whenever both have ds_valid, except in t+4 after a later pair,
       where the mutant's error pair carries the time of the extra pair
   * - in t+4
     - the mutant has ds_valid with align_loss high and aligned low

.. list-table:: Mutant against the shifted original (``shift``)
   :header-rows: 1

   * - Port
     - Relation
   * - ds_time
     - equal in every cycle
   * - align_loss
     - the shifted original's is the mutant's one cycle later
   * - aligned
     - the shifted original's is high when the mutant's is high in that
       cycle or the one before
   * - error pairs
     - the shifted original's are the mutant's one cycle later, plus one in
       t+5 after a first pair
   * - issued pairs
     - reach the ports in the same cycles, with equal blocks when neither
       copy sends an error pair. In t+4 after a later pair the mutant's error
       pair takes the place of the shifted original's pair

The original never sends a pair other than the error pair while align_loss
is high or aligned is low (``prove``). After a first pair the mutant does
exactly that, so no input sequence and no shift of the loss makes the
original's ports match. After a later pair the mutant's ports are the
original's except for the error pair's ds_time, which the parse unit does
not read.

Kill candidate
^^^^^^^^^^^^^^

The case that shows at the unit's ports is the one the bench reached. The
control leaves READ in the cycle t in which the first pair of the alignment
could first issue (rows waiting, and the heads of PCS lanes 0 and 1 valid),
and no pair has been sent since the start pulse. For a lock loss this means
that some virtual lane's vl_am_lock is low in t-2 and every lock was high
in t-3. The mutant then sends the first pair in t+4 with align_loss high and
aligned low. A check at the deskew unit's ports that fails on a data pair
with align_loss high would kill mutant 106. The bench can't make it, since
sign-off allows no reference inside dut.

At the pins the pair passes through the parse unit. Its input stage and
frame tracking were read, not proved. The drain after every loss closes any
half entry, so the first pair opens one. The mutant's pair and loss in one
cycle make the parse unit step the pair and then fill the half entry with
error blocks in the first drain cycle. The shifted original's pair and
error pair give it the same two pairs in the same two cycles, with the loss
and the drain one cycle later. This agrees with the bench, which saw the
same blocks at the line port.

After a later pair the mutant is not the shifted original at the pins
either. The shifted original sends the extra pair as data, while the mutant
sends the error pair in its place, as the original does for a loss in the
same cycle. A bounded run in a scratch folder (not kept) fed two copies of
``ctx_parse`` from the mutant and the shifted original of this miter, and
compared their write queue entries in order and their frame_done counts. It
failed at step 27 (13 core cycles) in that case. Behind the shifted
original's extra pair and its error pair, frame_done was high for two
cycles, where the mutant's parse unit did not raise it. A comparison of the
mutant with the original for later pairs, and with the shifted original for
first pairs, was not run.

Not checked
^^^^^^^^^^^

* That the fetch units ignore the extra consume, and the control's timing
  in the table above, come from reading the RTL. They are not proved.
* The shifted original is a model. In the real unit a lock lost one cycle
  later also lets the control decide one more launch in that READ cycle.
  That row's row_valid is not given to the shifted copy.
* The parse unit and the line port are not in the proof. Whether the pins
  can show mutant 106 still rests on the bench runs above. The next step is
  a check of the parse unit's entries behind the mutant against the
  original for later pairs and against the shifted original for first
  pairs. The scratch run above took three minutes for 27 steps, so it needs
  the pair streams of the tables above as its inputs rather than the pair
  output units.
* The covers reach both cases at steps 7 to 10 with free inputs, which shows
  that the proved relations are not vacuous. It does not give the cycle of
  the first pair in the design, which was 19 to 22 cycles after the start
  pulse in the bench runs.
* A reset after the first two cycles is not modelled.

What stays open for mutant 106
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The early losses run at 100 ppm and a marker period of 64 only, and the
testbench does not check ALIGN_LOSSES after them. Which cycle each loss fell
in was read from a diagnostic module, not from the bench's own output. The
proofs at the pair output unit stop at its ports, and the parse unit is in no
proof, so the claim that no test at the block's pins can kill mutant 106
rests on the bench runs and on reading the RTL.

Mutant 90
---------

Mutant 90 lets the control decide a launch in the READ cycle where the
alignment is lost. The extra launch lands in the first WAIT cycle, where only
two of its effects survive: ``marker_pending`` of a marker row head is
cleared, and a marker row launch hides a full ring from ``overrun`` for one
cycle. The second effect keeps the mutant in ARM for one cycle while the
original returns to WAIT, so the ports can differ only if a marker is captured
in the first two ARM cycles. Mutant 90 stays open: the upstream facts below
are proved, but the unbounded proof through the deskew did not end.

Why the ports should not show it
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three conditions that the mutant needs (an all-marker row decided in the
READ cycle of an overrun loss, a second ring at 25 entries taking a block in
the next cycle, and a marker captured in the two cycles after that) can't
occur together, by the following reasoning from the RTL.

* The launch that hides the overrun is an all-marker row, so in the cycle
  before the decision every virtual lane has its latest marker at the head of
  its ring. A ring holds at most 26 entries at that point, so no virtual lane
  has received more than 25 blocks since its latest marker.
* A virtual lane marks a block as a marker only every AM_PERIOD blocks while
  it stays locked, and the AM_PERIOD register never holds less than 64. A lock
  that falls stays down for more than one cycle.
* The capture that would make the difference must come two or three cycles
  after the decision, with every lock up since the first WAIT cycle. That is
  at most 28 blocks after the latest marker, which is 35 blocks too early.

The first two conditions need a ring of 25 entries while the heads are a
marker row, which takes about 24 blocks of lane skew, beyond the
specification's 180 ns. Whether the ports can give them was not tried in
simulation. They leave no trace at the ports without the third.

Set-up
~~~~~~

The proof is split in two parts, both by k-induction.

The first part proves the upstream facts as assertions on the units that
give them, from reset with every other register in an arbitrary state:

* ``ctx_regs`` holds AM_PERIOD at 64 or more after reset (``regs`` task of
  ``tests/formal/upstream.sby``),
* every virtual lane (``ctx_vlane`` with any words, times, clears and any
  period of 64 or more) asserts vl_valid only while am_lock is high and vl_am
  only with vl_valid, gives at least 63 blocks between two markers while its
  lock stays up, and never takes am_lock high, low and high again in three
  cycles (``vlane`` task). ``marker_monitor.sv`` counts the blocks.

The second part is the miter of ``deskew_miter.sv``. Its ``control`` and
``prove`` tasks take the same monitor as assumptions on each of the 20 lane
inputs, so the deskew sees only what the first part proves. Every other input
stays free. The miter asserts the ports as before and adds helper assertions
that make the proof inductive:

* every register of the two copies is equal, except for the extra launch and
  its effects, which are allowed exactly in the cycles where the mutant can
  make them (launch and hold-off in the first two WAIT cycles, overrun in the
  second, the state in the third, lane_id in the fourth, and marker_pending or
  row_marker only while the virtual lane is not tracking in WAIT or ARM),
* the original keeps its ring bookkeeping (indices below 25, read index plus
  stored equal to the accept index, at most 25 entries unless overrun is
  already raised, pending at most two),
* while a virtual lane tracks a pending marker under lock, the blocks from the
  read index to the marker plus the blocks counted since the marker equal the
  stored count, modulo 25 and as an upper bound. At an all-marker row this
  gives the bound of 25 blocks above.

The ``control`` task leaves out the data path (the block and time values and
the reference lane selection), because nothing of the control, ds_valid,
aligned or align_loss reads it. The ``prove`` task adds it, with the ring
contents compared row by row.

The upstream runs and the runs of mutant 17 were made with the files of
commit 93ac228, with the RTL frozen at 32e8e2d, on z3 4.13.3 in every task.
The attempts on mutant 90 below say which helper set they used. A run is
started with ``tests/formal/run.sh upstream regs``, ``tests/formal/run.sh upstream vlane``
or ``tests/formal/run.sh 90 control``.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Task
     - Result
     - Time
   * - AM_PERIOD floor
     - upstream regs, k-induction depth 4
     - PASS
     - 1 s
   * - AM_PERIOD floor on a copy with a floor of 32
     - upstream regs
     - FAIL at step 3
     - 1 s
   * - virtual lane markers and lock
     - upstream vlane, k-induction depth 40
     - PASS (inductive at 5 steps)
     - 11 s
   * - virtual lane on a copy that sets vl_valid without lock
     - upstream vlane
     - FAIL at step 23 (vl_valid without am_lock)
     - 2 s
   * - 17 (``lost3`` inverted)
     - raw_bmc, depth 40
     - FAIL at step 9 (align_loss)
     - 5 min 30 s
   * - 17
     - control, first helper set
     - FAIL in the basecase at step 9 (align_loss and its helper)
     - 19 s
   * - 90
     - control, depth 12 (commit 93ac228)
     - basecase passed, induction undecided at step 3 of 12
     - stopped after 67 min
   * - 90
     - prove, depth 10, first helper set
     - basecase passed, induction stopped after 20 minutes
     -

.. code-block:: text

   [upstream_vlane] summary: engine_0 (smtbmc z3) returned pass for induction
   [upstream_vlane] summary: successful proof by k-induction.
   [deskew_raw_bmc] summary:   failed assertion ... at deskew_miter.sv:107.7-107.45 step 9
   [deskew_raw_bmc] DONE (FAIL, rc=2)

Attempts
~~~~~~~~

Mutant 90 stays open. Three attempts were made, and none of them ended.

#. The ``control`` task at depth 16 with the first helper set. It still
   compared the reference lane selection, so the 64-bit marker times stayed in
   the proof, and each induction step took about five minutes. The basecase
   passed. It was stopped after 25 minutes at step 5, when the next attempt
   started.
#. The ``control`` task at depth 10 without the reference lane selection. The
   basecase passed in one minute. No window down to step 2 closed the
   induction, and it was stopped by its time limit after
   67 minutes at step 1.
#. The ``control`` task at depth 12 with four more helpers on the launch
   spacing (a launch has hold-off 2, a data launch comes only with launch, and
   only with every pending count at one or less, and a launch never takes from
   an empty ring). This is the helper set of commit 93ac228. The basecase
   passed. The induction reached step 3 in 36 minutes and was stopped by its
   time limit after 67 minutes.

A separate induction of depth 4 on the first helper set failed only on
``pending <= 2``, which needs three cycles of history. The counterexamples of
the longer windows were not read, because no run reached its end. A
counterexample at the end of a window would name the helper that is still
missing. The next step is to run attempt 3 without a time limit, or to cut
the miter into the control unit and the write units with the helpers as the
contract between them.

Not checked
~~~~~~~~~~~

The miter starts both copies with every register without a reset at zero, so
it covers one power-up state only. The upstream checks start from an
arbitrary state. The lanes' receive buffers, the gearboxes' times and the
parse unit were not part of any proof. No simulation was made of the first two
conditions, which a lane about 24 blocks late is expected to give.

Bounded runs of release 1.0
---------------------------

These runs were made on commit 4fb78bb with the first miter,
``deskew_miter.v`` on Yices, which ``tests/formal/deskew_miter.sv`` on z3 has
replaced since. They are kept as the record of the first attempt on both
mutants.

Miter set-up
~~~~~~~~~~~~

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
~~~~~~~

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
