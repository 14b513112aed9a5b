Surviving mutants at both levels
================================

Sign-off's mutants check drew eight survivors in the whole runs of this
build: 2, 4, 21 and 110 in the lane's bench and 18, 90, 94 and 109 in the
top's. Both levels were above the bars (26 of 30 and 14 of 20). Each was
traced to the behaviour that it changes, and two now fail a new test. The
RTL and the draw are unchanged, and the top's list of drawn mutants is the
same as before.

New tests
---------

Lane 21 makes the DLMS stage write a coefficient row in every cycle, not
only when an update is valid. The extra writes normally store the same
value, but after a core reset of four cycles or fewer an update still in
the pipeline lands on the identity coefficients that the reset restored.
The lane's core reset test now cuts an adapting window three times with a
two- or three-cycle reset and reads every offset and coefficient back. With
the mutant the readback fails (``COEF[6][0] reads 0x51, model 0``).

Top 90 lets any marked word lock lane 3's FIFO to the frame. After a
converter reset, a marked word read off the frame boundary must only move
the read pointer, and the lane must rejoin on the next boundary. The
existing case never reached this, because the FIFO's re-centring absorbed
the converter coming back a word later. The top's converter run now brings
converter 3's frame back one word early, and puts it back in line during the
lane's later reset. With the mutant the run fails on ``up_valid`` against
the frame buffer's schedule, a discarded half and the offset readback.

.. list-table::
   :header-rows: 1

   * - Level
     - Caught before
     - Caught after
     - Survivors after
   * - Lane
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 2, 4, 110
   * - Top
     - 29 of 30, 17 of 20
     - 29 of 30, 18 of 20
     - 18, 94, 109

The columns come from the mutants runs of the two levels before and after
the new tests, the second set repeated in whole runs 4 (lane) and 8 (top).
The lane's ten runs take about 0.9 s together and the top's twelve about
2.8 s in the simulator, within sign-off's 40 s. Lines and branches reach
100% at the lane (99.2% and 99.5% before) and 98.9% and 98.8% at the top.

Whole runs 4 and 8, with the new tests::

    PASS  coverage     3 of 3 items passed
    PASS  slack        30 of 30 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS rxfe_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

    PASS  slack        36 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS rxfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Survivors without a test
------------------------

For these six no check follows from the specification. Either no output can
change, or what changes is timing that the specification leaves open.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no test sees it
   * - Top 18
     - lane 1's ``busy`` ignores the offset and gain stages
     - It matters only after a window is stopped before time 0, with untagged
       history still in those stages. The four lanes run in step and the top
       waits for every lane's ``win_busy``, so only lane 1's ``STATUS[9]``
       changes for about 8 cycles, and the specification times the fall of
       ``win_busy`` only against the last tagged sample. No top run reached
       the case.
   * - Top 94
     - frame-buffer column 2 ignores the reader's read in the same cycle
     - The column pass rule already keeps copy 2 out of a slot until two
       cycles after the reader's last column-2 read, and any other copy
       waits for the slot to be free. The term decided no copy in any top
       run, nor in extra runs with ``up_ready`` at 85% and 60%, and is taken
       as unreachable.
   * - Top 109
     - lane 0 counts as blind at every ``win_start``
     - It shows only when the converter returns within about 4 cycles before
       ``win_start``, lags by the full 12-cycle skew, and is still searching
       for its frame at the sixth read. The output then equals the specified
       output for a converter that returns a few cycles later, and the
       specification does not time the synchronizer and crossing delays to
       the cycle.
   * - Lane 2
     - the FIFO counts as primed straight after a window start
     - The converter's return must land in the one or two cycles after the
       window start, and the lane then reads one more zero history word
       before re-centring. That moves time 0 by one word only in the same
       way as a return one or two cycles earlier, which the specification
       does not time. No lane run reached the case.
   * - Lane 4
     - the gain stage's valid is not cleared by reset or window start
     - Under the interface rules a window start finds the datapath empty,
       because ``win_busy`` has fallen. After a reset the one stale valid
       only refills history, which the next window start clears before the
       first word is read. No output can change.
   * - Lane 110
     - a pair starts even when its second word opens a pair
     - Two pair-opening words in a row occur only before time 0, so the
       extra pair always starts on an untagged history word. It gives no
       sample and no update, and the real pair restarts four cycles later.
       Nine of the ten lane runs had 2 to 5 such starts, all untagged.
