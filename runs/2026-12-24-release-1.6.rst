Release 1.6
===========

Release 1.6 mends one fault of release 1.5's lane: a lane whose converter
went into reset after its fifth read after ``win_start``, before it read its
marked word, took its thirteenth read as time 0, and its data was then one
frame off for the whole window. Only the lane's logic changes, so the lane
was laid out again and the top is release 1.4's routed top with the new lane
in its four places, as in release 1.5.

Cause and mend
--------------

``win_ctl`` sets ``blind`` one edge after it first sees its converter in
reset while it waits for time 0, and release 1.5 then took a substituted
word as time 0 only at ``armed_reads == 4``, the fifth read. ``armed_reads``
has 3 bits and kept counting, so a lane that became blind after its fifth
read matched 4 again only at its thirteenth read, 32 cycles later. The
FIFO's realignment then held the returning converter to that index: every
sample of the lane carried the converter word that belongs one frame later
on the other lanes' index, and its halves completed 32 cycles after theirs.
A lane reads its marked word at its sixth or seventh read when its marks
reach the read side 5 to 12 cycles after the leading lane's, which the
integration notes allow once a pointer crossing resolves late.

Release 1.6 takes the first substituted word read at or after the fifth
read as time 0, and ``armed_reads`` stops at 7. A lane that loses its
converter before its fifth read still takes the fifth. One that loses it
later takes a word that comes no later than its marked word would have, 6
to 12 cycles after the leading lane's time 0, so the returning converter's
marks are read from 3 words before to 2 words after its frame boundaries
and moved onto them. A lane cannot send the words it read before it knew
its time 0, so a time 0 at the fifth read with the index carried forward
would have left the first words of the window unwritten in the corner-turn
buffer; the first substituted word avoids that and stays within the spread
of the other lanes' time 0.

Bench
-----

``reset_before_mark`` runs in both benches, folded into sign-off's existing
run lines (``+test=converter,late_return,reset_before_mark +seed=4`` at the
top, ``+test=late_return,reset_before_mark +seed=13`` in the lane).

At the top, converters 1 to 3 are level and converter 0 lags them by 5 to
12 core cycles at the pins. A control window with converter 0 in reset at
``win_start`` against one with it running gives the read at which lane 0
reads its marked word, which must be the sixth (lags 5 to 8) or the
seventh (lags 9 to 12). RTL simulation never resolves a crossing late, so
these lags stand for a late crossing within the allowed skew. Converter 0
then goes into reset, for 3 to 6 converter cycles, at every core edge that
makes lane 0 first see the reset between its fifth read and its marked
word, and at one edge on either side: 64 windows of 2 halves, opened from
idle with ``up_ready`` high. The scoreboard checks every lane against the
window's time index, the zeros from time 0 and the rejoin on a frame
boundary, and the bench checks lane 0's time-0 read from its first beat.
In the lane bench the mark is read at read 6 or 7 and the reset is first
seen at reads 5, 6 or 7, at each of the 4 edges before the read (16
windows). The lane bench's bound on a blind lane's nominal time 0 widens
from 16 to 26 cycles after ``win_start`` to 16 to 28, the seventh read's
latest, and one window reaches 28.

On release 1.5's RTL (``make bench-r16-on-release15``) both runs fail::

    ERROR cycle 64036: window 22: lane 0 takes its read 13 after win_start as time 0, not its read 6 (first beat 1182 cycles after the open, expected 1154)
    ERROR cycle 16476: window 13: the lane takes its read 13 after win_start as time 0, 32 cycles after its fifth read; it first saw its converter in reset at its read 6, and its marked word was its read 6

All 48 windows in the failing range fail there and the boundary windows
pass. On release 1.6 both pass (``make bench-r16``: 99 windows at the top,
28 in the lane), as do every one of the 12 runs of each level with the new
bench, ten more seeds of each new run and the top's run at ``TAPS`` = 5.

Lane run
--------

The lane's flow ran once on the patched RTL, with release 1.5's settings
(``flow/lane16/settings.tcl`` reads ``flow/lane15/settings.tcl``): release
1.2's core and pins, the input buffers at their pins, the register bus at
45% and the scan inputs 30 ps early in repair, and the router keep-outs
under release 1.4's top. Synthesis gave 57,590 cells (release 1.5: 58,426),
the floorplan 68.4% (69.0%), placement +25.8 ps, and the ECO stage +14.5 ps
setup and +7.5 ps hold with no limit violation; the router left no
violation. The clean run rebuilt the same final DEF (``25891405...``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Lane synthesized and placed cells
     - 58,426 and 62,605
     - 57,590 and 63,703
   * - Lane starting utilization
     - 69.0%
     - 68.4%
   * - Lane setup and hold slack, sign-off
     - +23.1, +8.9 ps
     - +17.6, +9.7 ps
   * - Top setup and hold slack, sign-off (estimates)
     - +3.4, +6.0 ps
     - +17.2, +6.0 ps
   * - Flat func setup at SS and hold at FF
     - +2.6, +9.4 ps
     - +1.2, +9.4 ps
   * - Flat shift and capture hold, SS and FF
     - +8.5, +9.4 ps
     - +16.9, +9.4 ps
   * - ``core_clk``, ``cfg_clk``, ``adc_clk`` insertion
     - 516.7, 425.2, 286.6 ps
     - 522.4, 408.5, 273.9 ps
   * - Block skew, ``core_clk`` and ``cfg_clk``
     - 58.0, 87.3 ps
     - 64.0, 70.6 ps
   * - Scheduled offsets realized
     - 2.5, 5.6, 6.3 ps off
     - 2.5, 11.3, 11.4 ps off
   * - Hold buffers, lane and top
     - 1.00%, 4.51%
     - 1.10%, 4.51%
   * - Flat static IR drop (estimate)
     - 1.944%
     - 1.966% (lane 0.582%, top 1.384%)
   * - Idle power, share of full load (estimate)
     - 5.2%
     - 4.8%

The flat func setup at SS, +1.2 ps, is the smallest margin of the release.
Its path is release 1.5's worst (+2.6 ps), from ``up_ready`` into the read
sequencer's ``queue_count[3]`` inside the top. The input's budget is counted
from the clock's arrival at a register in lane 2, which the new lane's tree
delivers 1.3 ps later (822.9 against 821.6 ps at the pin).

Crossings, equivalence and fit
------------------------------

``make check-lane-swap-r16`` passes its four items (size and pins and the
power grid equal to release 1.2's lane, no top wire on M1 to M5 deeper than
0.064 um inside a lane, none on the lane's obstructions) and fails on its
moved pin and its deep wire. ``make equiv-r16`` proves the routed lane equal
to its patched RTL (24 s) and release 1.4's routed top equal to the patched
top RTL (3 s). Sign-off's ``equiv``, ``rtl`` and ``crossings`` pass at both
levels.

Release run
-----------

A fresh clone of d9813a7, in a new build folder, ran ``make signoff`` from
15:49 to 17:19 UTC (5,397 s, beside CI dry runs and DRC draws). Every
layout rebuilt, the released digests matched, the lane swap check and the
hand-off set (manifests ``release,1.6,commit,d9813a7``) passed, and the
whole runs gave::

    SIGNOFF PASS rxfe_lane_r16: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  gatesim      24 of 24 items passed, 833 s
    FAIL  gatesim      22 of 24 items passed
            fail synth/test=close,status_edges,seed=6: fails from seed1, seed2, seed3, ones: BENCH FAIL: 5 errors [open: tool: ...]
            fail final/test=close,status_edges,seed=6: fails from seed1, seed2, seed3, ones: BENCH FAIL: 5 errors [open: tool: ...]
    SIGNOFF OPEN rxfe_top_r16 (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

The first ``gatesim`` line is the lane's, the rest the top's. The top's
``gatesim`` miss is release 1.5's, tried again here with signoff 1.6d, and
stands in ``signoff/pending`` for ``rxfe_top_r16`` as it did for
``rxfe_top_r15``. Sign-off's mutants caught 29 of 30 and 20 of 20 in the
lane (survivor: lane 4, as before) and 29 of 30 and 19 of 20 at the top;
the top's survivors are numbered 5 and 93 in this draw and are the earlier
draws' top 4 (lane 3's row-0 bank without its reset) and top 94
(``u_xbar2.reader_here`` held at 0).

The project's own checks on release 1.6 then passed in the same run: the
reset check on release 1.6's RTL and netlists, the scan shift through every
chain of the lane and the top, the floorplan targets (lane 68.4%, top
62.7%), hold buffers and SLVT, the clock check, flat timing of every mode
at both corners, the flat IR sum, the layout check on the placed lane, the
idle power check (4.8%, estimate), ``make bench-r16`` and ``make
bench-r16-on-release15``, the ``STATUS`` mutants and the force proof with
its refutations.

``make signoff-release`` in the same clone then gave ``SIGNOFF PASS
rxfe_lane_r16: 28 passed`` and ``SIGNOFF FAIL rxfe_top_r16 (not signed off):
29 passed; failed: gatesim`` (2,046 s in all), the release bars failing on
the same two ``gatesim`` runs, as for release 1.5.

DRC draws
---------

Sign-off's deck checks 36 of the lane's 154 windows in a draw. Beside the
clean run, ``--only drc`` of ``signoff/rxfe_lane_r16.toml`` ran with
``--seed`` 1 to 8 on this checkout's layout (the same final DEF), two at a
time with 3 threads each, 530 to 577 s each. All 8 gave ``PASS drc 3 of 3
items passed``. ``$PYTHON_EXE scripts/drc_windows.py`` on these folders and
the clean run's gives::

    drc_windows: 142 windows told apart in 9 runs

so 12 of the lane's windows are in no draw. The top's windows over the
lanes now hold the new lane. ``--only drc`` of ``signoff/rxfe_top_r16.toml``
ran with ``--seed`` 0, 34, 36 and 37 (7 threads each, two at a time, 642
to 695 s), and all four gave ``PASS drc 3 of 3 items passed``. With the
clean run's draw, ``scripts/drc_windows.py`` (``--def
build/eco14/top/final.def``, ``--macros`` naming ``u_lane0`` to ``u_lane3``,
``--macro-def build/r16/lane/final.def``) gives::

    drc_windows: 874 windows of 10 um, 345 drawn, 529 not drawn
    drc_windows: 690 windows lie over 4 blocks, 193 of them drawn

so 529 of the top's windows, 497 of them over the lanes, are in no draw of
release 1.6's top.

CI
--

CI ran its 31 steps one after another and took 3,458 s in a dry run of
8195859, against the aim of 30 minutes. Its steps now run side by side on
up to 15 cores (``scripts/ci_steps.sh``, commit e7b7886), each once the
steps that build the stages it reads have passed. A dry run of e7b7886 (a
clean clone, an empty build folder and an empty home, on an otherwise idle
machine, from 18:01 UTC) passed 31 of 31 steps in 1,437 s. The commits
after it change only documents, records and the pending rows' reasons. The
flows set the length: lane 259 s, top 245 s, ECOs 236 s, release 1.6's lane
325 s and its slack and routing check 225 s end at 1,290 s. The longest
steps beside them are the top's function checks (603 s), the force proof
(580 s) and the lane mutant proof (469 s). The copy proof, which waits for
free cores, ends the run at 1,437 s.

Open
----

- The top's gatesim miss above, pending as a ``tool:`` row, so the top is
  not SIGNOFF PASS, whole or under the release bars.
- The weaknesses that the release notes list for release 1.6.
