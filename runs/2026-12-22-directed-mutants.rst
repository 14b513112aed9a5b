Directed runs for lane mutant 2 and top mutants 18 and 109
==========================================================

Lane mutant 2 and top mutants 18 and 109 survived because each acts on a
timing that the specification did not give to the cycle. This pass settled
those timings from the frozen RTL, wrote them into the specification and the
interface, and added a directed stimulus to an existing run of each bench.
The lane bench keeps its ten runs and the top bench its twelve. The RTL and
the mutant draw are unchanged. Probe copies of both benches printed internal
events to settle the timings. They are not committed, because a sign-off
bench must not reach inside the design.

``make bench-mutants`` builds each bench with the one mutated file from
``tests/cases`` and expects its directed run to fail on the named message. It
runs in CI.

Lane mutant 2: a converter return just before the first read
------------------------------------------------------------

The mutant sets ``u_fifo.primed`` at every core edge outside reset and
window clear, where the FIFO sets it only at a re-centring. It adds a read in
one case only. If the read side sees the converter's return exactly 2 edges
before the first read slot of a window, the FIFO skips that slot and
re-centres at the next one. The mutant reads a stale, substituted word at the
skipped slot and re-centres at the same later slot. Its word stream is the
FIFO's own with one substituted word in front, before time 0.

A probe copy of the bench placed one converter return across the opening of
a window at 16 opening steps and 4 read-slot phases, in 14 seeds, and 42
placements gave the extra read. Each was run with the converter stream
slipped by 0 to 7 words and with 5 uses of the window, and every output port
was compared cycle by cycle with the FIFO and with copies whose running flag
crosses through 1, 2 or 3 more ``core_clk`` stages.

.. list-table::
   :header-rows: 1

   * - Window use
     - Cases
     - Mutant differs from the FIFO
     - Word under the centre pointer at the skipped slot
     - Mutant equals the FIFO with the flag later by
   * - Full window, ``win_start`` after the first ``win_sync``
     - 336
     - 0
     -
     -
   * - Stop one word after the first marked word
     - 336
     - 294
     - unmarked 252, marked 42
     - 1, 2 and 3 edges (unmarked), 2 and 3 edges (marked)
   * - ``win_start`` before the return
     - 1,008
     - 252
     - unmarked 168, marked 84
     - 1, 2 and 3 edges (unmarked), 2 and 3 edges (marked)

Pairs form again at every marked word, so the extra word changes only the
pairing of the substituted words ahead of the first marked word, which
decides the fall of ``win_busy`` after a stop before time 0. If the lane is
blind at ``win_start``, the extra read also counts toward the sixth read and
moves a substituted time 0 by one word. In each of the 546 cases that
differ, the mutant's ports equal those of a FIFO whose flag crosses 2 edges
later. While the specification left the flag's delay open, no check at the
ports could separate the mutant.

Where the word under the centre pointer at the skipped slot is the frame's
marked word, the mutant also differs from a flag 1 edge later, which locks on
that word at the slot. That leaves the synchronizer's own uncertainty of one
edge. The specification's section "FIFO and re-centring" now gives it: if
core edge k is the first that comes with or after the sixth ``adc_clk`` edge
after the release, the lane sees the return at edge k + 1, or at k + 2 when
the crossing resolves late. It also states that a return seen 2 edges before
the first read slot, later than the edge that first samples ``win_open``,
moves the re-centring to the next slot. The window start's clear takes
precedence over a return seen at that edge itself, which the bench's
prediction now also allows for. With the return known to that edge, the FIFO
reads 7 substituted words ahead of the marked word and the mutant 8, so
``win_busy`` falls 4 edges later after a stop one word behind the marked
word.

The bench now predicts that fall also after a converter return near the
open. It computes the return's edge from the release of ``adc_rst_n`` and
allows one more ``core_clk`` edge, and one more ``adc_clk`` cycle for a
release within half a core cycle of an ``adc_clk`` edge. Each return edge
that fits the first ``win_sync`` gives one allowed fall, and the run fails if
none fits. In 1,006 converter returns of 50 probe runs the computed edge
matched the FIFO's flag. The converter start run (``adc_start``) now ends
with three directed windows. The lane clock is stopped for 0 to 3 cycles to
bring a read slot 2 edges after a possible return, and the converter is
released so that the return comes 2 edges before a slot on the frame grid.
Each window opens 3 to 5 edges before that slot and stops one word after the
first marked word::

    [44602] window 37: no time 0, nothing tagged, win_busy fell 14 cycles after win_stop, predicted 14
    [44602] window 37: return placed 2 edges before the slot 3 cycles after the open, first marked word read 32 cycles after that slot
    [45051] first read slot skipped after a return in 3 of 3 windows

and with ``tests/cases/mutant_lane2``::

    ERROR cycle 44603: win_busy fell 18 cycles after win_stop before time 0, expected 14

.. list-table::
   :header-rows: 1

   * - Design
     - ``adc_start``, seeds 1 to 25
     - ``stops``, seeds 1 to 25
     - The other eight runs, bench seeds
   * - Frozen RTL
     - 25 of 25 pass, the slot skipped in 3 of 3 windows each
     - 25 of 25 pass
     - pass
   * - Mutant 2
     - 25 of 25 fail
     - 25 of 25 pass
     - pass
   * - Flag 1 edge later (probe copy)
     - 17 of 25 pass; the 8 failures are the previous bench's own
       (``win_sync while the converter is in reset``)
     -
     -
   * - Flag 2 edges later (probe copy)
     - 25 of 25 fail
     -
     -

Lane, ``signoff run --only bench,coverage,mutants -j 4`` before the
precedence fix above, which changes no figure here::

    PASS  bench        16 of 16 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 204 s
            note: survivor 4 (all): rtl/lane/gain_mul.v:95: '!rst_n || clear' stuck at 0 ...

Mutant 2 is caught by ``test=adc_start,seed=9``. The netlist runs
(``--only gatesim``) passed on the synthesized and the routed netlist from
three random starts and from all ones, 20 of 20.

Top mutant 18: lane 1's ``win_busy`` after a window closed before time 0
------------------------------------------------------------------------

The mutant drops the offset and gain stages from lane 1's ``busy``, so its
``win_busy`` can fall while the last words read are still in those stages.
That happens only when no pair is in the sequencer or the filter, after a stop
before time 0. At the top, a stop before time 0 comes only when
``rx_window`` falls before the top has sampled any ``win_sync``. The four
lanes then read in step and drop ``win_busy`` at the same edge, so lane 1's
early fall changes nothing that the top does. It shows at the ports only in
lane 1's own ``STATUS`` bit 9. In a probe the lanes read three words at edges
168, 172 and 176. The RTL dropped lane 1's ``win_busy`` after edge 201 (the
last pair's read plus 25), the mutant after edge 178, and a ``STATUS`` read
accepted at edge 180 returned ``0x302`` and ``0x102``.

The specification's section "Window" now gives the edges at which the lanes
first sample ``win_open`` (4 edges after the top first samples ``rx_window``
high) and ``win_stop`` (2 edges after it first samples ``rx_window`` low,
when no ``win_sync`` has come), and states that a prediction from the top
covers the four possible first read slots. The interface now gives the edge
at which a lane register is read (4 core cycles after the AXI4-Lite read is
accepted), and states that ``STATUS`` bits 8 and 3:0 hold between windows.

The ``close`` run now ends with four windows closed before time 0 with every
converter in reset, one for each lane, open for 15 to 18 cycles. The bench
works out the earliest and latest fall over the four read phases and reads
the lane's ``STATUS`` before the earliest fall (bits 9 and 8 set) and after
the latest (bit 9 clear)::

    window closes before time 0, lane 1 drops win_busy after edge 18224 to 18227
    lane 1 STATUS 0x00000301 during the drain and 0x00000101 after it

and with ``tests/cases/mutant_top18``::

    ERROR cycle 18212: lane 1 STATUS is 0x00000101 at edge 18208, before the drain ends

Top mutant 109: converter 0 back just before ``win_start``
----------------------------------------------------------

The mutant sets lane 0's ``blind`` at every ``win_start``. It differs from the
RTL only when lane 0 has seen its converter's return before the edge that
first samples ``win_start`` and is still hunting at its sixth read after it.
The RTL then waits for the marked word, and the mutant takes the substituted
sixth word as time 0. A converter that runs from before the window cannot
produce that case, because the lane re-centres at the open and reads a marked
word within 8 reads. The case needs a return within about 8 cycles before
``win_start``, with the converter's frame exactly 3 words (12 cycles) behind
the leading lane's, the largest skew that the specification allows.

The outcome is fixed when the latest edge at which the lane can see the
return comes before the earliest edge of ``win_start``. The specification
now gives both:

.. list-table::
   :header-rows: 1

   * - Event
     - Timing
   * - A word is read
     - 18 to 22 core cycles after the ``adc_clk`` edge that samples it, or up
       to 4 more if the pointer's crossing resolves late
   * - ``win_start`` first sampled by the lanes
     - 18 edges after the read of the window's first marked word
   * - Converter's return seen
     - 1 edge after the first core edge with or after the sixth ``adc_clk``
       edge that samples ``adc_rst_n`` high, or 2 if the crossing resolves
       late, and first sampled one edge later

The ``converter`` run now ends with one more window. The bench brings every
converter clock into phase with converter 1, puts converter 0 three words
behind the leading converter while it is in reset, opens the window, and
releases converter 0 about 10 cycles after the leading marked word is
sampled. It fails if the latest edge at which lane 0 can sample its converter
running comes after the earliest edge of ``win_start``, and expects lane 0 to
send converter data from time 0 with no zeros::

    lane 0 samples its converter running by edge 11854, win_start comes at edge 11855 or later
    window 3 time 0 is converter frame 370 (allowed 370..370, opened at cycle 11815)

and with ``tests/cases/mutant_top109``::

    ERROR cycle 13992: window 3 lane 0 time 0 element 0: got 0, expected 1913

In seeds 1 to 40 of the probe copy the lane saw its return one edge before
the bound, ``win_start`` came at the bound's earliest edge in 36 and 3 edges
later in 4, and lane 0 took its seventh read as time 0 in all 40, so every
seed reaches the case. The bound has no margin at its extremes.

.. list-table::
   :header-rows: 1

   * - Top RTL
     - The twelve runs, bench seeds
     - ``converter``, seeds 1 to 30
     - ``close``, seeds 1 to 30
     - Other runs, seeds 21 to 23
   * - Frozen
     - 12 of 12 pass
     - 30 of 30 pass
     - 30 of 30 pass
     - 27 of 27 pass
   * - Mutant 109
     - ``converter`` fails, 11 pass
     - 30 of 30 fail
     -
     -
   * - Mutant 18
     - ``close`` fails, 11 pass
     -
     - 30 of 30 fail
     -

The synthesized netlists passed ``converter`` (seeds 1, 4 and 7) and
``close`` (seeds 1, 6 and 9), and the bench's seeds of both runs passed from
two random start states and from all ones.

Top, ``signoff run --only bench,coverage,mutants -j 4`` (10 min 40 s)::

    PASS  bench        20 of 20 items passed, 75 s
    PASS  coverage     3 of 3 items passed, 80 s
    PASS  mutants      2 of 2 items passed, 638 s
            note: survivor 94 (control): rtl/top/fb_xbar.v:68: 'plan_valid & (plan_column == COLUMN)' stuck at 0, ...

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all
     - Control
     - Survivors
     - Lines
     - Branches
   * - Lane, before
     - 28 of 30
     - 20 of 20
     - 2, 4
     - 100% (496 of 496)
     - 100% (195 of 195)
   * - Lane, after
     - 29 of 30
     - 20 of 20
     - 4
     - 100% (496 of 496)
     - 100% (195 of 195)
   * - Top, before
     - 29 of 30
     - 18 of 20
     - 18, 94, 109
     - 98.9% (970 of 981)
     - 98.8% (401 of 406)
   * - Top, after
     - 30 of 30
     - 19 of 20
     - 94
     - 99.6% (977 of 981)
     - 99.3% (403 of 406)

The lane's ten runs took 1.056 s of simulation and the top's twelve 4.12 s,
against a limit of 40 s each.

Not done and weaknesses
-----------------------

- Lane 2 is caught only in its marked case. The unmarked case, and the blind
  case with ``win_start`` before the return, equal a FIFO whose flag crosses
  1 or 2 edges later, and no port check separates them.
- The directed lane windows print how often the slot was skipped but do not
  fail when it never is, because a FIFO whose flag resolves one edge late
  never skips it.
- A FIFO copy whose flag crosses through a third stage fails the lane
  bench's older check ``win_sync while the converter is in reset`` in 8 of
  25 seeds of ``adc_start``. In the one examined (seed 3, window 4) the
  converter's reset came while the lane clock was stopped between windows,
  and that copy's flag was still stale at the first re-centring, 2 edges
  after the clock restarted. The specification requires the flag refreshed
  by then and allows the late edge only for a flag that changes while the
  clock runs, so the check was kept. The other seven were not examined.
- ``now_ps()`` in the lane bench gives whole nanoseconds in the sign-off
  simulator. The new release time is taken from a real variable, and the
  other uses were not changed.
- The late ends of the crossings come from the RTL's structure. A zero-delay
  simulation has no metastability, so they were never seen.
- Top 109's stimulus holds lane 0 at the largest skew that the specification
  allows, because no smaller skew reaches the case.
- The top's ``align`` run sets converter phase shifts while a converter's
  clock may be low, and such a shift is lost (seen with seed 5), so that run
  covers fewer phase steps than its comment says. It was not changed.
- The mutated files in ``tests/cases`` select their lane by the bench's
  instance name and serve only these benches.
