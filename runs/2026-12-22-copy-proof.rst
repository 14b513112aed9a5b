Top mutant 94: proof and bench watch
====================================

Mutant 94 holds ``u_xbar2.reader_here`` at 0, so a copy in column 2 no longer
waits while the reader plans a read of the same column and slot. It can
change the design only in a cycle in which, in ``u_xbar2``, ``copy_active``,
``slot_valid``, ``slot_keep`` and ``~slot_wait | column_pass[2]`` are high
together with ``reader_here``. The earlier proof on the whole top with the
lanes cut to free outputs (``make proof-copy``) ran 25 minutes undecided.
This pass proves on two smaller models that this condition never arises in
any column, and adds a bench watch that asserts it in the top bench's twelve
runs. The RTL, the benches and the mutant draw are unchanged, so sign-off
still counts 94 as a survivor.

Why the condition cannot arise
------------------------------

The condition uses only the read sequencer's slot table and plan, and the
slice's ``copy_active`` and ``copy_parity``. It is therefore enough to show
that for both entries and every column no entry that may be copied (valid,
kept, and either not waiting or passed) has its slot under the reader's plan
in that column. A placement that settles takes a slot that is neither
written nor queued, and a placement into the slot under its last reads
waits for its verdict with every column held back until the reader has
issued its last read of that column. The verdict keeps a half only once the
slot is released.

This rests on the completions arriving as the frame buffer chapter states
them (sections Reading a half, Slots and verdicts, Predicting overruns and
Window end): within a window halves complete in order from half 0, far apart,
and none after the window's last half. The read sequencer alone does not
hold the property when completions are free. A completion of an entry
that is no longer placed pushes its slot a second time, and a completion
during a verdict moves the verdict to another entry. The first model
(``fb_rdseq`` with every input free) therefore gave a counterexample to
induction at once, and PDR climbed past 260 frames in 20 minutes without an
answer.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Model
     - Contents
     - Assumptions
   * - Slot table (``formal/copy_slots.sby``)
     - ``fb_rdseq`` with every input free
     - Reset at power-up. Completions follow the frame buffer chapter: none
       before a clear, the first of parity 0, each later one of the other
       parity and at least 64 cycles after the last, none after a
       completion that placed no next half
   * - Frame (``formal/copy_frame.sby``)
     - ``fb_rdseq`` and the four ``fb_xbar`` slices, with the sample data,
       the corner-turn read data and the bank read data free, and a stream
       generator for the lanes' ``smp_valid``, ``smp_elem`` and
       ``smp_time``
     - Reset at power-up. Each lane delivers one pair a cycle from its time
       0, tagged with the cycles since then, starting 0 to 12 cycles after
       a common reference and stopping after the same half. A clear comes
       only between windows, after the lanes have stopped and the sequencer
       is idle. The sequencer places a next half at every completion but
       the window's last

The frame model asserts the slot table model's completion rules, so those
are proved there and not assumed. It also asserts the distinguishing
condition itself on each slice's own signals (``reader_apart``), beside the
slot table form (``column0_apart`` to ``column3_apart``).

The lane stream rules are those of the frame buffer chapter (sections
Corner turn, Arbitration and Resets) and of the specification (sections
Window start in the lane, Window stop in the lane and Window). A lane whose converter is in reset delivers zeros in the usual
slots, so its stream keeps the same timing. Cutting a signal to a free value
can only add behaviour, so the proofs hold for the design under these rules.
Three points are argued and not proved:

- The model runs the lane capture and the frame buffer on one clock. The
  lane gates open with the frame-buffer gate at a window start and close
  before it, at least 5 cycles after the last sample, so no capture
  register changes while the frame-buffer clock is stopped.
- The lanes are reset by ``core_rst_n`` up to two edges before the frame
  buffer sees its synchronized reset, and deliver nothing in those edges.
  The model resets both together. In those edges no buffer fills, so a copy
  that is active is the one that the model has, and the sequencer, which
  takes no lane input, moves as in the model.
- The rule that the sequencer places no next half only after the window's
  last half stands for ``win_ctrl`` (``stop_seen`` and ``last_half``), which
  is not in the model. The bench watch below checks in every run that no
  half completes after such a completion.

The frame model's strengthening invariants tie every slice's copy to its
lane's position (a copy of unit u starts one cycle after the unit's buffer
fills, moves one word a cycle, and only the first unit of a half may slip,
by at most 22 cycles, while its half waits for the verdict), every done flag
to the cycle ``33 + d`` after a half end, every completion to the cycle
``34 + d_max``, the verdict count to the cycles since that completion, and
the slot table to the half being written. With them k-induction closes at
depth 6. The slot table model needs 18 invariants and closes at depth 8.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 18 30 18

   * - Run
     - Engine
     - Result
     - Time
   * - Slot table, ``induct``
     - k-induction, depth 8
     - proved, every column
     - 3 s
   * - Slot table, ``prove``
     - PDR, with the invariants
     - proved
     - 3 s
   * - Slot table, ``bare``
     - PDR, without the invariants
     - proved
     - 1,687 s
   * - Slot table, ``reach``
     - cover, depth 120
     - ``waits_for_reader`` at step 68, ``discards_half`` at step 107
     - 112 s
   * - Slot table, ``case_pass``
     - bounded, depth 80
     - ``column0_apart`` fails at step 69, as it must
     - 154 s
   * - Frame, ``induct``
     - k-induction, depth 6
     - proved: completion rules, ``reader_apart`` and the column properties
       in every column
     - 16 to 54 s
   * - Frame, ``prove``
     - PDR, with the invariants
     - undecided, about 300 frames
     - 40 min limit
   * - Frame, ``case_pass``
     - k-induction, depth 6
     - fails induction on ``column1_apart``, as it must
     - 7 s
   * - First frame model, free lane counters without invariants
     - PDR, column 2 and every column
     - undecided
     - 40 min limit each

The bad input ``tests/cases/copy_pass`` is a read sequencer that passes
every column as soon as no later half waits for the slot, without looking
at the reads still due in it. The slot table model's bounded run gives a real
trace: the second half is placed over the slot under its first reads, and in
step 69 the copy of column 0 may write while the reader plans column 0 of the
same slot.

A cover run of the frame model would need more than 2,000 steps to reach a
second completion, and the bounded engine took over a second a step at step
33, so it was stopped. The frame model is shown to be live by simulation
instead. ``formal/copy_frame_drive.sv`` drives it in the simulator, which
checks its assertions and its assumptions, through five windows of 1 to 4
halves with uplink stalls of 0, 41, 45 and 300 cycles.

.. list-table::
   :header-rows: 1

   * - Drive
     - Cycles
     - Completions
     - Waiting placements
     - Discards
     - Result
   * - Seeds 1 to 5 (Verilator)
     - 23,866 to 23,872
     - 19
     - 7
     - 3
     - every assertion holds
   * - Seeds 1 to 3 (``make proof-copy-frame``)
     - 23,868 to 23,875
     - 19
     - 7
     - 3
     - every assertion and assumption holds
   * - Seed 1 with ``tests/cases/copy_pass``
     - 8,300
     -
     -
     -
     - ``column3_apart`` fails in the window with 41-cycle stalls

Bench watch
-----------

``tests/watch/run_watch.py`` builds the top bench as it stands in the
simulator, adds the watch files, and runs the twelve plusargs entries of
``designs/rxfe_top.json`` from the project root with ``+period_ns`` last, as
sign-off does.
Each watch file holds a module and a ``bind`` line. Each bound instance
prints one ``WATCH`` line from a ``final`` block with the cycles that it
watched. A run passes only if it exits 0, its last bench line is
``BENCH PASS``, no ``BENCH FAIL``, ``%Error`` or ``WATCH FAIL`` appears, and
every expected instance reports ``held`` with a nonzero cycle count. The
runner prints one line per run and ends with ``N passed, N failed``. The
first version of the runner built the bench in Verilator, as sign-off does.
It now takes the team simulator's command from the make files, and every
figure below comes from that simulator, except where marked.

``tests/watch/copy_watch.sv`` is bound into every ``fb_xbar``. It rebuilds
the reader term from ``plan_valid``, ``plan_column``, ``plan_slot`` and the
slice's slot, not from the slice's own ``reader_here``, and fails on any
cycle in which the distinguishing condition holds.
``tests/watch/completion_watch.sv`` is bound into ``fb_rdseq``. It checks
every completion against the slot table model's completion rules and
against the two facts that the slot table relies on: the completing entry is
placed, and no verdict is pending.

To bind another watch, for example for a lane mutant, you write a module
that prints ``WATCH NAME %m held cycles N`` (or ``failed``) from ``final``
and ``WATCH FAIL NAME`` when it fires, add ``bind MODULE WATCH INSTANCE
(...)``, and run the runner with ``--watch FILE --expect NAME=COUNT``. COUNT
is the number of bound instances (4 for a module in every lane of the top).
``--design designs/rxfe_lane.json`` runs the lane bench the same way. A
probe bound into ``rxfe_lane`` ran with the lane bench's first run.
``--replace RTL=COPY`` swaps a design file for a bad copy, and ``--bench``
builds another version of the bench.

Top bench of commit 7651679, column 2 and the completions (``waits`` counts
cycles in which a kept copy is held for its verdict; the same-column count
is a copy that may write while the reader plans the same column in the
other slot):

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles watched
     - Copy may write
     - Reader in column 2
     - Same column, other slot
     - Meetings
     - Completions
   * - ``test=workload,seed=1``
     - 5,273
     - 2,048
     - 1,024
     - 384
     - 0
     - 4
   * - ``test=golden``
     - 3,321
     - 1,024
     - 512
     - 128
     - 0
     - 2
   * - ``test=reset_core,seed=2``
     - 3,954
     - 1,312
     - 330
     - 32
     - 0
     - 2
   * - ``test=reset_cfg,seed=3``
     - 7,513
     - 2,570
     - 1,280
     - 384
     - 0
     - 6
   * - ``test=converter,seed=4``
     - 12,797
     - 4,096
     - 2,048
     - 512
     - 0
     - 8
   * - ``test=align,seed=5``
     - 17,385
     - 4,096
     - 2,048
     - 0
     - 0
     - 8
   * - ``test=close,seed=6``
     - 17,368
     - 5,120
     - 2,560
     - 512
     - 0
     - 10
   * - ``test=registers,seed=7``
     - 5,398
     - 1,536
     - 768
     - 128
     - 0
     - 3
   * - ``test=stall_inside,seed=8``
     - 10,603
     - 4,096
     - 2,048
     - 754
     - 0
     - 8
   * - ``test=stall_beyond,seed=9``
     - 8,561
     - 3,092
     - 1,536
     - 498
     - 0
     - 8
   * - ``test=random,seed=10``
     - 4,314
     - 1,550
     - 768
     - 251
     - 0
     - 4
   * - ``test=coefficients,seed=11``
     - 19,823
     - 7,548
     - 3,328
     - 1,152
     - 0
     - 15

All twelve runs passed with both watches, in 9 s, each run in 0.4 to 1.1 s
(Verilator, on the bench of commit 072289f, before the directed runs were
added: 103 s with a 101 s build, the same verdicts). Completions in one window came exactly 1,024
cycles apart. Column 2 never waited for a verdict in any run. Column 3 was
held for its verdict while the reader planned the same slot in 10 to 28
cycles of ``reset_cfg``, ``stall_inside``, ``stall_beyond``, ``random`` and
``coefficients``, which is the case that the wait rule covers.

The watch fails on both bad inputs, each in the ``workload`` run:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Read sequencer copy
     - First lines
     - Bench
   * - ``tests/cases/copy_meet``: the next half is kept without a verdict
       in the slot that the reader takes next
     - ``WATCH FAIL copy_reader rxfe_top_tb.dut.u_xbar2.u_copy_watch:
       column 2 copy into slot 1 meets the reader at 2121.9 ns``, and the
       same in columns 0, 1 and 3
     - fails, 21 errors
   * - ``tests/cases/copy_verdict``: the verdict timer never stops
     - ``WATCH FAIL completion rxfe_top_tb.dut.u_rdseq.u_completion_watch:
       half of parity 0 completes before the last verdict at 2480.8 ns``
     - passes

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it runs
   * - ``make proof-copy-slots``
     - slot table k-induction, PDR and cover
   * - ``make proof-copy-frame``
     - frame k-induction, and the drive with seeds 1 to 3
   * - ``make proof-copy-selftest``
     - the slot table bounded run and the drive on ``tests/cases/copy_pass``,
       each of which must fail on a column property
   * - ``make watch-copy``
     - the twelve bench runs with both watches
   * - ``make watch-copy-selftest``
     - the workload run on ``tests/cases/copy_meet`` and
       ``tests/cases/copy_verdict``, each of which must fail its watch

The five targets took 2 min 7 s together in one run through the make files.
They are CI steps, and ``make proof-copy`` is not.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Top 94
     - Before
     - After
   * - Proof
     - whole top, lanes cut, 25 min undecided
     - proved in every column on the frame model (k-induction, under a minute) and on
       the slot table model (k-induction and PDR, 3 s each)
   * - Bench
     - no watch, the sign-off bench may not look inside
     - condition watched in all four slices in the twelve runs, never met
   * - Sign-off mutants, top
     - 29 of 30, control 18 of 20
     - 30 of 30, control 19 of 20 after the directed runs of the same
       day. 94 stays a survivor in sign-off's count, because sign-off takes
       no proof from the project

Not done
--------

- The three argued points above are not proved. ``win_ctrl`` is not in the
  frame model, and neither are the lanes themselves, whose stream timing is
  taken from the frame buffer chapter and the specification.
- PDR did not decide the frame model, with or without the invariants. Only
  k-induction closes it. PDR proves the slot table model without help in
  28 minutes, and in 3 s with the invariants.
- No cover run reaches a completion in the frame model. The drive simulation
  stands in for it.
- The frame model's bad input fails only the induction step, not a
  reachable trace. The real traces come from the slot table model's bounded
  run and from the drive simulation.
- The bench watch runs outside sign-off, as a CI step. It watches only
  what the bench's twelve runs reach.
- The proofs start from a reset. Before the first reset after power-up the
  registers are random, and nothing is claimed there.
- Sign-off was not rerun. The RTL, the benches and the draw are unchanged.
- ``make proof-copy`` (``formal/copy.sby``) still runs the earlier whole-top
  proof and still fails at its limit. It is kept as a listed miss, and the
  new targets answer the mutant.
