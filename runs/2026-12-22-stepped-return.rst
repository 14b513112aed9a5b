Lane bench: converter return stepped across the window opening
================================================================

The ``adc_start`` run of the lane bench now also steps the converter's
return one core cycle at a time across the window opening. Each of 24
windows releases ``adc_rst_n`` 12 to 35 cycles before ``win_open`` rises,
with the lane's clock gate kept open, and then runs one half. With seed 1 the
eleventh of these windows (window 21, released 22 cycles before the open)
failed at pair 0 and left the run with 179 errors. Seeds 2 to 11 passed.
The fault was in the bench's model, not in the lane, and the model is now
corrected.

Failure
-------

::

    ERROR cycle 28343: window 21 cycle 27312 pair 0 phase 1: samples 7496 7947, expected 7733 7947
    ERROR cycle 28343: window 21 cycle 27313 pair 0 phase 2: samples 7426 7913, expected 7748 7913
    ERROR cycle 28343: window 21 cycle 27314 pair 0 phase 3: samples 7191 8032, expected 7701 8032
    ERROR cycle 28343: window 21 cycle 27315 pair 0 phase 4: samples 7380 8274, expected 7740 8274
    ERROR cycle 28343: window 21 cycle 27328 pair 2 phase 1: samples 7685 -2091, expected 7691 -2093
    [28343] window 21 checked: 1024 tagged cycles, 479 mismatching, first sample 25 cycles after time 0, win_busy fell 4 after the last
    BENCH FAIL: 179 errors

Only sample A of phases 1 to 4 differs in pair 0. With 11 taps these are the
only rows whose taps reach word -1, the history word before time 0, and
phase 0 keeps the identity row. Pair 2 then differs on the same phases
because the model had applied an update from pair 0. Every later window of
the run (22 to 34) also mismatches, with smaller differences, because the
lane's and the model's coefficients had drifted apart.

Cause
-----

A scratch copy of the bench printed the lane's ports and FIFO read side at
every core cycle of window 21. Cycle numbers are the bench's.

.. list-table::
   :header-rows: 1
   :widths: 10 60

   * - Edge
     - Lane
   * - 27249
     - The first edge that samples ``win_open`` high clears the window.
   * - 27253
     - The read side re-centres at the first read slot 3 edges after the
       open. The converter's running flag is first seen at the same edge.
       The read lands on converter word 6804, which is marked, so the hunt
       ends and ``win_sync`` pulses at 27254.
   * - 27257
     - The read side re-centres again, at the first read slot 3 edges
       after the converter's return. The hunt restarts, and words 6805 to
       6811 are read as substituted zeros.
   * - 27273
     - ``win_start``, which the bench raised 18 cycles after the first
       ``win_sync``, is sampled.
   * - 27285
     - Marked word 6812 is read and locks the hunt. It is the first marked
       word after ``win_start``, so it is time 0.
   * - 27303
     - Pair 0 is loaded with word -1 (6811) marked as substituted. Its taps
       of that word are 0, and the pair makes no update.

This is what the specification asks for. Its section on FIFO and
re-centring re-centres the read side after the converter's return as well
as after the window opening, and its section on the window start in the
lane has the read side substitute zeros after every re-centring until a
marked word is read. A lane that re-centres just after the frame's marked
word takes its first marked word as time 0 and starts with a zero history
word, so by the update qualification it adapts nothing from pair 0. The
model took word -1 as converter data in every window whose ``win_start``
was not early, so it used word 6811 and applied the update of pair 0.

Fix
---

The specification does not give the delay of the converter's return through
the synchronizers to a cycle, so the bench cannot tell from the ports which
of the two re-centrings comes first. When the window's first ``win_sync``
comes within 48 core cycles of the converter's release and ``win_start``
was not early, the model is now run with word -1 taken both ways, and the
bench keeps the history whose samples match. It reports the choice::

    [28343] window 21: converter back 27 cycles before the first win_sync, word -1 taken as substituted (479 and 0 mismatching)

Every other window is judged as before. The stepped stimulus is in the
``adc_start`` run.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 25 25

   * - Run
     - Before
     - After
   * - ``adc_start``, seed 1, with the stepped return
     - BENCH FAIL, 179 errors
     - BENCH PASS
   * - ``adc_start``, seeds 2 to 11, with the stepped return
     - BENCH PASS
     - BENCH PASS
   * - ``adc_start``, seeds 1 to 40
     -
     - 40 BENCH PASS
   * - All ten tests, seeds 1 to 12 each
     -
     - 120 BENCH PASS
   * - ``adc_start``, seed 9, simulated time
     - 11 us
     - 33 us
   * - ``signoff run signoff/rxfe_lane.toml --only bench,coverage -j 2``
     -
     - bench 16 of 16, coverage 3 of 3, lines and branches 100%,
       ``rtl_simulation_s`` 1.13 s against a limit of 40 s

In the 40 seeds, 536 windows fell inside the 48-cycle span, with their
first ``win_sync`` 26 to 48 cycles after the release. In each of them
exactly one history matched. Word -1 was converter data in 535 and
substituted in one (seed 1, window 21).

Open points
-----------

- Inside the 48-cycle span the bench accepts either history, so a lane that
  got the order of the two re-centrings wrong there would still pass.
- Sign-off runs ``adc_start`` with seed 9, and none of its stepped windows
  reaches a substituted word -1. Of seeds 1 to 40 only seed 1 does, because
  the running flag must rise on the re-centring edge while the re-centred
  read lands on a marked word. The new path is therefore not exercised by
  sign-off.
- The specification's sentence that the leading lane always has a full
  frame of converter data ahead of time 0 does not hold in this case. Here
  time 0 is the lane's second marked word and word -1 is still
  substituted.
- Mutants and the gate-level runs were not repeated for this change.
