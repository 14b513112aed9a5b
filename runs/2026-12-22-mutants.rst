Surviving mutants and the configuration hold exceptions
=======================================================

The benches of both levels leave six mutants alive: 2, 4 and 110 in the
lane's draw and 18, 94 and 109 in the top's. This pass repeated the mutants
runs to confirm those numbers, proved the top's exceptions on
``u_clk_rst.cfg_hold_n`` with a formal model, reached lane 2 in an
experimental run, and tried a proof for top 94. The RTL, the benches and the
draw are unchanged, so no survivor is caught yet. Each one still needs the
test or proof named in the table below.

Configuration hold
------------------

``cfg_hold_n`` is a ``core_clk`` register of the clock unit. It holds the
configuration domain in reset for 4 cfg cycles after the divider restarts,
and it joins the two reset inputs ahead of the lanes' ``cfg_rst_n`` pins and
the gates of the five AXI4-Lite handshake outputs. The constraints bound its
paths through those pins and into those outputs to one cfg period with no
hold check, as for the reset inputs. Because ``cfg_clk`` is divided from
``core_clk`` on the block, those are paths inside one clock, and they need a
proof.

The bench cannot check the register because the sign-off rules keep a bench
out of the design's hierarchy. The proof therefore runs on the whole top in
a formal model (``make proof-cfg-hold``). The model takes every input as
free, in functional mode, with a core reset at power-up, and the property
check finishes in about 8 seconds. The cover run reaches a fall and a later
rise of ``cfg_hold_n``.

.. list-table::
   :header-rows: 1

   * - Property
     - Statement
     - Result
   * - ``rose_handshakes_low``
     - At every rise the five handshake outputs are 0
     - proved
   * - ``rose_cfg_reset_held``
     - At every rise the top's synchronized cfg reset is still asserted, so
       the outputs stay forced
     - proved
   * - ``rose_lane_acks_low``
     - From the second rise on, every lane's ``reg_ack`` is 0
     - proved
   * - ``fell_in_core_reset``
     - A fall comes only on an edge at which the divider is held by the
       core reset
     - proved
   * - ``rose_with_cfg_fall``
     - Every rise comes on a core edge at which ``cfg_clk`` falls
     - proved
   * - ``rose_lane_resets_held``
     - At every later rise each lane's own synchronized cfg reset is still
       asserted
     - fails at step 107
   * - ``rose_with_cfg_clk``
     - Every rise comes on a core edge at which ``cfg_clk`` rises
     - fails at step 57

The rise therefore changes no timed endpoint except the first stages of
the reset synchronizers. The top's stage is timed as an ordinary
``core_clk`` to ``cfg_clk`` path, and each lane's stage is reached through
the bounded path. Each lane's handshake stays low for another reason than
the one that was expected. A lane whose cfg clock gate was closed when the
core reset came keeps its own synchronizer released through the whole reset,
because the cfg clock stops before the gate reopens. Its forced
acknowledge then rises with ``cfg_hold_n``, but the acknowledge register is
already 0, so ``reg_ack`` does not change. At power-up that register holds a
random value until its first cfg edge, so the lanes are judged only from the
second rise on. At the first rise the top's own cfg domain is still in
reset, so it takes no acknowledge.

The rise never meets a rising ``cfg_clk`` edge. The first ``cfg_clk`` edge
that can capture it, in a lane's synchronizer, comes one core period
(740.7 ps) after the launch, not one cfg period. The bound of one cfg period
is kept because the first stage takes the release asynchronously. A late
arrival releases that lane one cfg cycle later, and a request that is held
through a lane's reset is acknowledged after the reset ends. The
constraints document still describes both paths as reset assertions, which
holds only for the fall. Its text has not been changed here.

Each proved property fails on a copy of the clock unit in tests/cases
(``make proof-cfg-hold-selftest``), checked one property at a time.

.. list-table::
   :header-rows: 1

   * - Clock unit copy
     - Property that fails
     - Step
   * - Hold released after 2 core cycles instead of 8
     - ``rose_handshakes_low``, ``rose_cfg_reset_held``,
       ``rose_lane_acks_low``
     - 27, 27, 33
   * - Hold also cleared by ``cfg_rst_n``
     - ``fell_in_core_reset``
     - 41
   * - Hold released after 7 core cycles instead of 8
     - ``rose_with_cfg_fall``
     - 37

``make proof-cfg-hold-refuted`` runs the two statements that do not hold
and expects each to fail on its own assertion.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer needed
     - Done in this pass
     - Caught
   * - Lane 2
     - ``u_fifo.primed`` is set at every edge outside reset and clear
     - directed run, converter back in the 1 or 2 cycles after the window
       start
     - case reached 32 times in an experimental run, every output equal
     - no
   * - Lane 4
     - ``u_dp.u_gain.x2_valid`` is not cleared by reset or clear
     - proof or bench assertion
     - none
     - no
   * - Lane 110
     - ``u_dp.u_seq.start`` ignores ``held_opener[0]``
     - proof or bench assertion
     - none
     - no
   * - Top 18
     - lane 1's ``busy`` ignores the offset and gain stages
     - directed run, window stopped before time 0 with lane 1 last to drain
     - none
     - no
   * - Top 94
     - ``u_xbar2.reader_here`` is 0
     - proof that the term decides no copy
     - formal run with the lanes cut to free outputs, undecided
     - no
   * - Top 109
     - lane 0 counts as blind at every ``win_start``
     - directed run, converter 0 back a few cycles before ``win_start``
       and 12 cycles late
     - case reached in an experimental run, outputs differ, bench passes
       both
     - no

Lane 2 was tried with an experimental copy of the lane bench. In a run of
its own, the converter's reset is released 14 to 33 cycles before the window
opens, one cycle earlier in each of 20 windows, with the lane clock kept
running between windows. Over 24 seeds the running flag rose 32 times
between the clear and the first re-centring, the only place where the mutant
acts. A second copy printed every lane output in every core cycle. With and
without the mutant, the printouts were identical for all 24 seeds. The extra
read takes a substituted word before ``win_start``, so it adds only one zero
history word to a history that is already zero. No run can catch the mutant
there, so it needs a proof rather than a test.

A variant appended to the converter start run, with a 20-cycle reset
released 12 to 35 cycles before the window opens in 24 windows, fails with
seed 1 on the unmutated RTL. From the window whose release comes 22 cycles
before the opening, pair 0 differs from the bench's model (``pair 0 phase 1:
samples 7496 7947, expected 7733 7947``), and every later window differs
too. Seeds 2 to 11 pass. At first only sample A of phases 1 to 4 of pair 0
differs, and its taps reach into the word before time 0. The specification
gives a lane that re-centres just after a frame's marked word a zero history
word before time 0, and the bench's model takes that word as converter data
except after an early start. The model is therefore the likely fault, but
this was not confirmed. For that reason the stimulus was not added to the
bench, and the failure is listed below.

Top 109 was tried the same way with a copy of the top bench. Converter 0 is
held one to three words late, and in each of 20 windows its reset ends 0 to
38 cycles after the window opens, with lane 1 leading. Lane 0 was still
hunting at the sixth read after ``win_start`` in 1 to 3 windows of 3 of 6
seeds at two words late and of all 6 seeds at three words, and never at one
word. In each of the 5 runs compared that reached the case, the mutant
changed the ports. With three words and seed 4, lane 0 sends zeros for the
first frame of window 0 and rejoins at word 8, where the RTL sends converter
data from time 0, and every half of the run reaches the uplink 4 cycles
earlier. The bench passes both, because a lane whose converter was in reset
when the window opened may send zeros from word 0.

Top 18 and top 109 each depend on a timing that the specification does not
give to the cycle. For top 109 that is the delay from ``adc_rst_n`` to the
lane's running flag, through the converter's reset synchronizer, four
written words and the two-flop crossing, and the cycle of ``win_start``,
which the bench does not see. For top 18 it is the fall of
``win_busy`` after a window that stopped before time 0. The top bench also
sees lane 1's ``win_busy`` only through ``STATUS`` reads, which are much
coarser than the 8 cycles that the mutant changes. Each test needs that
timing settled in the interface and in the bench's own prediction of time 0
first. The top bench already has its twelve runs, so each top test must join
an existing run.

For top 94 the invariant is that no copy in column 2 is active, valid, kept
and passed while the reader plans a read of the same column and slot. The
lanes were cut to free outputs, which can only add behaviour. The property
engine ran 25 minutes without a counterexample or a proof
(``make proof-copy`` repeats it and fails at its time limit). Induction
over 24 steps found no counterexample from reset, but the property is not
inductive at that depth. Neither result is a proof, and the mutant stays a
survivor.

Lane mutant proofs
------------------

Lanes 4 and 110 were then given a formal comparison
(``formal/lane_mutants.sby``). The model holds the whole lane as built and a
second copy of the gain stage, the sequencer, the filter's valid chain and
the window control. A configuration block gives the second copy the mutated
module from tests/cases, and both copies start from one power-up state. The
copy takes every input from the lane, so only the mutation can make the two
differ. The model runs on ``core_clk`` alone, in functional mode, with the
core reset held for the first 4 edges. Checks start at the first edge that
the power-up reset reaches.

The sequencer's outputs go only to the filter and the update engine. Both are
fixed pipelines, and the only state that they keep is the coefficient bank,
which an update writes. What a tagged issue produces therefore depends only
on the sequencer's outputs in its issue cycle (``row_select`` two cycles
earlier is the issue's ``issue_phase``). An untagged issue gives no sample,
and it has ``issue_update`` low, so it writes nothing. Equal tagged issues
and an equal ``win_busy`` therefore give equal lane outputs, and these are
the assertions.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Statement
   * - ``tagged_issue_same``
     - Both copies issue a tagged pair phase in the same cycles
   * - ``issue_phase_same``, ``issue_flags_same``, ``window_same``,
       ``reference_same``
     - At a tagged issue, the phase, flags, both tap windows and both
       references are equal
   * - ``win_busy_same``
     - ``win_busy`` is equal, with the copy's own busy terms

The model makes these assumptions:

- The top lowers ``win_open`` only after a cycle with ``win_busy`` low.
  ``win_start``, ``win_stop`` and the register bank's outputs are free.
- The FIFO's read side is cut to free outputs. A read comes only in a slot
  at least 4 cycles after the last, after a cycle with ``read_en`` high and
  the core reset released. It carries converter data only if ``conv_run``
  was high, a mark only with converter data, and after a window start an
  unmarked word with converter data only after a marked one. These rules
  were read from the FIFO's code and are not proved.
- The gain stage's data outputs are cut to one free value that both
  sequencers take. The mutations change no data register. Only bit 0 of
  each sample is kept, because the sequencer moves whole samples and never
  combines them, so every bit position is the same network.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Result
     - Run
   * - Lane 4
     - undecided, no counterexample within 66 cycles
     - ``make proof-mutant-lane4``
   * - Lane 110
     - refuted: ``win_busy`` falls later. Tagged issues proved equal under
       the frame rule
     - ``make proof-mutant-lane110``
   * - Lane 2
     - not modelled: it needs the FIFO's write side on its own clock and a
       second copy of everything after the FIFO
     -

Lane 110 changes ``win_busy``. The bounded search ``framed110`` adds the
converter's frame rule (a marked read at least 8 reads after the last, and
only at a frame boundary) and fails ``win_busy_same`` at step 27. In its
trace the window opens, and the FIFO reads a substituted word, a marked word
with converter data (the lock) and an unmarked word. Then ``win_stop`` is
sampled before any time 0, so the lane stops reading. The first two words
both open a pair. The mutant starts an untagged pair on the third word,
while the lane waits for a fourth word that never comes. The lane drops
``win_busy`` at step 27, while the mutant's extra pair is still in its
sequencer. Nothing is tagged in that trace, so no sample or update differs.
The lane bench does not reach this case. Whether the top can reach it was
not checked.

With the ``win_busy`` check left out and the frame rule added
(``tags110``), the property engine proved every tagged-issue assertion for
lane 110 in 217 s. Under these assumptions the mutant changes no sample and
no update, only the fall of ``win_busy``. Without the frame rule, or with
marks allowed off the frame boundary, the engine found tagged differences.
Each followed two marked words in a row, which the FIFO does not deliver
from a converter that keeps its frame.

The lane 4 proof did not finish. The property engine ran 26 minutes on the
full model and 20 minutes each with the data assertions left out
(``control4``) and with the frame rule added (``framed4``), with no
counterexample and no proof. A bounded run (``bmc4``) passes to depth 40,
and a longer one reached step 66 without a counterexample before its
7-minute limit. Neither is a proof, and the mutant stays a survivor.
``make proof-mutant-lane4`` stops at 30 minutes and then fails. Lane 2 was
not modelled, because it needs the FIFO's write side on its own clock and
a second copy of everything downstream of the FIFO.

The self-test (``make proof-mutant-lane-selftest``) runs the same model on a
gain stage whose ``x2_valid`` takes ``select_valid``, one stage early. It
fails ``win_busy_same`` at step 18.

Lane 110 caught by the stop run
-------------------------------

The interface now gives the fall of ``win_busy`` after a stop before time 0
(section "Stop before time 0"). It was settled from the frozen RTL with a
probe copy of the bench that printed the FIFO reads, the sequencer's pair
starts and ``win_busy`` in 40 early stops. ``win_busy`` falls 10 edges after
the last word read, or 25 edges after the last read that issued a pair if
that is later. The lane bench predicts that edge from the open, the first
``win_sync`` and the stop, using the ports only, and fails on any other
edge. Where no ``win_sync`` came before the stop it keeps the old 64-cycle
bound. The ``stops`` run ends with four windows that stop one word after
the first marked word, the second with one substituted word ahead of the
mark and the third with three, five or seven. That is the proof's
counterexample.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``stops``, seed 6
     - ``stops``, seeds 1 to 25
     - The other nine runs
   * - Frozen
     - pass, window 16 falls 10 edges after ``win_stop`` as predicted
     - 25 of 25 pass
     - pass with the bench's seeds, and 27 of 27 with seeds 11 to 13
   * - Mutant 110 (``tests/cases/mutant_lane110``)
     - fails, ``win_busy fell 25 cycles after win_stop before time 0,
       expected 10``
     - 25 of 25 fail
     - pass with the bench's seeds

Lane, ``--only bench,coverage,mutants -j 4``::

    PASS  bench        16 of 16 items passed, 61 s
    PASS  coverage     3 of 3 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 188 s
            note: survivor 2 (all): rtl/lane/adc_fifo.v:157: u_fifo.recentre stuck at 1 ...
            note: survivor 4 (all): rtl/lane/gain_mul.v:95: '!rst_n || clear' stuck at 0 ...

.. list-table::
   :header-rows: 1

   * - Lane
     - Mutants caught, all
     - Control
     - Lines
     - Branches
     - ``stops`` run
   * - Before
     - 28 of 30
     - 19 of 20
     - 100% (496 of 496)
     - 100% (195 of 195)
     - 18,475 cycles, 14 windows
   * - After
     - 28 of 30
     - 20 of 20
     - 100% (496 of 496)
     - 100% (195 of 195)
     - 19,373 cycles, 18 windows

Mutant 110 is now caught by ``test=stops,seed=6``. The ten bench runs took
0.955 s of simulation together (``rtl_simulation_s``, beside the mutants
run), against a limit of 40 s. The prediction also takes the first read at
the first slot 2 edges after the edge that first samples ``win_open``. The
specification's FIFO section said at least 3 edges, one more than the RTL
shows for a window start, and now gives 2 for a window start and 3 after a
reset or a converter's return, as the FIFO's settle counter has them. The
netlist runs (gatesim) with the new stimulus ran in the release run's whole
lane sign-off and passed.

Sign-off runs
-------------

Lane, ``--only mutants``, ``--only bench,coverage``::

    PASS  mutants      2 of 2 items passed, 343 s
            note: survivor 2 (all): rtl/lane/adc_fifo.v:157: u_fifo.recentre stuck at 1 ...
            note: survivor 4 (all): rtl/lane/gain_mul.v:95: '!rst_n || clear' stuck at 0 ...
            note: survivor 110 (control): rtl/lane/phase_seq.v:104: '!held_opener[0]' stuck at 1 ...
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  bench        16 of 16 items passed, 112 s

Top, ``--only mutants``, ``--only bench,coverage``::

    PASS  mutants      2 of 2 items passed, 1064 s
            note: survivor 18 (all): rtl/lane/lane_dp.v:199: 'offset_busy | gain_busy' stuck at 0 ...
            note: survivor 94 (control): rtl/top/fb_xbar.v:68: 'plan_valid & (plan_column == COLUMN)' stuck at 0 ...
            note: survivor 109 (control): rtl/lane/win_ctl.v:89: '~conv_run' stuck at 1 ...
    PASS  bench        20 of 20 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 91 s

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all
     - Control
     - Survivors
     - Lines
     - Branches
   * - Lane
     - 28 of 30
     - 19 of 20
     - 2, 4, 110
     - 100% (496 of 496)
     - 100% (195 of 195)
   * - Top
     - 29 of 30
     - 18 of 20
     - 18, 94, 109
     - 98.9% (970 of 981)
     - 98.8% (401 of 406)

The figures equal those of the previous mutants record, as they must with
unchanged benches. Every mutant has the same number, change and verdict as
in the whole sign-off runs. Only the run named as the one that caught a
mutant differs, because runs finish in another order with other thread
counts. The top's mutants run took 1,064 s on two threads, beside the other
runs.

Not done
--------

- No directed run was added for lane 2, top 18 or top 109, and the
  interface and model were not changed. The experimental bench copies for
  lane 2 and top 109 read internal signals to find the case, which a
  sign-off bench must not do, and are not committed.
- The converter return stepped through the window opening fails with seed 1
  on the unmutated RTL (179 errors, from pair 0 of the eleventh stepped
  window on). The lane bench's model of the history word before time 0 is
  the likely fault, unconfirmed, and it must be settled before the stimulus
  can join the bench.
- No proof or assertion covers lane 4. It needs the lane's outputs
  compared between the mutated and the unmutated design under the
  interface's window rules, and a model of two whole lanes was not tried.
  Lane 110 is caught by the stop run described above.
- The top 94 proof did not finish.
- The cfg_hold proof assumes functional mode (``scan_mode`` and ``scan_en``
  low) and models the kit's clock gate, buffer, inverter and AO22 cells by
  their logic. It does not check the lanes at the first rise after
  power-up.
