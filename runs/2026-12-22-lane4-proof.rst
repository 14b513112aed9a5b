Lane mutant 4: clear and reset proof
====================================

Lane mutant 4 drops the term ``!rst_n || clear`` from ``x2_valid`` in the
gain stage (``rtl/lane/gain_mul.v`` line 95), so ``x2_valid`` takes
``product_valid`` at every edge. The mutant differs from the RTL only after
an edge at which ``product_valid`` is high while the core reset or the
window clear is asserted. The two-copy comparison (``make
proof-mutant-lane4``, task ``lane4``) had not finished after 30 minutes.

This pass first proves on the unmodified lane alone
(``formal/lane_clear.sby``) that the clear never meets a product, and that
a reset can meet one only at its first edge. It also proves that the top
keeps the window rule that this needs. With the same environment, the
two-copy comparison then closes. The mutant changes no tagged issue (task
``tags4``) and no ``win_busy`` (task ``busy4``), so it changes no sample, no
update and no port of the lane. Lane 4 is still counted as a survivor by
sign-off's mutants check, which takes no proof of the project's.

Clear and reset proof
---------------------

The model holds the whole lane as built, in functional mode, on
``core_clk`` alone, with the core reset held for the first 4 edges. The
coefficient banks are cut away, and the register bank's outputs are free
values. The FIFO's converter side is cut as well (``rd_data``, ``rd_mark``,
``rd_real``, ``distance`` and ``conv_run`` are free in every cycle), but
``rd_valid`` stays the FIFO's own. The read rules that the earlier
comparison assumed (reads only after ``read_en`` and in a read slot)
therefore come from the RTL and are not assumptions. Checks start at the
first edge that the power-up reset reaches.

The only assumption is the window rule: ``win_open`` falls only after a
cycle with ``win_busy`` low, or within four samples of a low sample of
``core_rst_n``. ``win_open`` may rise at any edge, also for a single cycle.
The ``width`` task adds that ``core_rst_n`` is low for at least two samples.
A second model holds the top's window controller alone, with every input
free. The property engine proves each task in under half a second of engine
time, so no strengthening invariants were needed there.

.. list-table::
   :header-rows: 1

   * - Property
     - Statement
     - Task
     - Result
   * - ``clear_product_idle``
     - At every edge outside reset, ``clear`` and ``product_valid`` are
       never both high
     - ``prove``
     - proved
   * - ``reset_second_product_idle``
     - At the second and later edges of a reset, ``product_valid`` is 0
     - ``prove``
     - proved
   * - ``reset_until_clear_idle``
     - From a reset until the edge that takes the next clear, ``read_en``,
       ``rd_valid`` and every valid of the offset and gain stages are 0
     - ``prove``
     - proved
   * - ``busy_rises_at_open``
     - ``win_busy`` rises only after an edge that took a rise of
       ``win_open``
     - ``prove``
     - proved
   * - ``quiet_idle``
     - After 5 samples with ``win_open`` and ``win_busy`` low and no core
       reset, ``read_en``, ``rd_valid`` and the datapath's busy are 0
     - ``prove``
     - proved
   * - ``unreset_same``
     - ``x2_valid`` without its reset and clear equals ``x2_valid`` in every
       cycle except the one after the first edge of a reset
     - ``prove``
     - proved
   * - ``unreset_in_reset``
     - In that cycle the lane's synchronized core reset is still asserted
     - ``width``
     - proved
   * - ``reset_two_edges``
     - The synchronized core reset, once asserted, lasts at least two edges
     - ``width``
     - proved
   * - ``top_fall_after_idle``
     - Outside reset the top lowers ``win_open`` only when every lane's
       ``win_busy`` was low two cycles before the fall
     - ``top``
     - proved
   * - ``top_open_lasts``
     - Outside reset ``win_open`` falls only after at least 6 cycles high
     - ``top``
     - proved

The cover runs reach, from a released reset, a clear after a product has
passed the gain stage (step 23), a one-cycle ``win_open`` pulse that the
lane takes as a window start (step 7), a first reset edge that meets a
product (step 14), the cycle in which ``x2_valid`` without its reset differs
(step 15), and a fall of the top's ``win_open`` outside reset (step 11).

Without the window rule the proof fails (task ``free_fall``):
``clear_product_idle`` fails at step 14, where ``win_open`` falls and rises
again while a word is in the datapath. The one-cycle pulse needs no
exclusion. The rule allows it, the cover run reaches it, and the proof holds
with it. The top cannot drive such a pulse outside its core reset, because
``win_open`` stays high for at least 6 cycles (``top_open_lasts``). A first
version of the model also kept ``win_open`` low for four samples after a
reset. That rule was dropped once the clear was judged only outside reset,
because the one counterexample without it had its clear on the first edge
of the lane's own reset.

Two-copy comparison
-------------------

The comparison model (``formal/lane_mutants.sby``) is unchanged for its
earlier tasks. The new tasks define ``RTL_READS``. They take the window rule
above in place of the old one, and keep the FIFO's read slots in place of
the read rules. The FIFO's marks and converter state are then free,
without the old rule that a converter word after a window start is marked
first. Neither task assumes the reset width.

.. list-table::
   :header-rows: 1

   * - Task
     - Assertions
     - Result
     - Time
   * - ``lane4`` (before)
     - all, old environment
     - undecided at the 30-minute limit
     - 1,800 s
   * - ``tags4``
     - ``tagged_issue_same``, ``issue_phase_same``, ``issue_flags_same``,
       ``window_same``, ``reference_same``
     - proved
     - 183 s
   * - ``busy4``
     - ``tagged_issue_same``, ``issue_phase_same``, ``issue_flags_same``,
       ``win_busy_same``, with 9 strengthening assertions
     - proved
     - 88 s

``win_busy_same`` did not close by itself. Two runs of the full comparison
in the new environment, both with the reset width assumed, one with the
clear proof's properties added as assertions and one with them assumed,
proved every other assertion. Both stopped at their 20-minute limit with
``win_busy_same`` undecided.
``busy4`` adds assertions that the copies' control registers follow the
lane's: ``x2_valid`` may differ only after the first edge of a reset, the
sequencer's ``held_valid`` and ``held_real`` only from a reset to the next
clear, while no word is in flight, and its opener flags only where a copy
holds no word. With these the engine proves every assertion.

Why the mutant changes nothing
------------------------------

At a clear outside reset, ``product_valid`` is 0, so the RTL and the mutant
both load 0. At a reset edge other than the first, ``product_valid`` is 0
too. At the first edge of a reset the mutant can load 1, and one edge later
it loads 0 again, because ``product_valid`` was reset. The two therefore
differ in exactly one cycle.

In that cycle the lane is still in reset if the reset lasts two edges
(``unreset_in_reset``). The sequencer's ``held_valid``, ``held_real``,
``select_valid`` and ``row_select`` are then reset, and so is ``win_busy``.
The sequencer's ``assembly``, ``held``, ``held_opener`` and ``held_tag``
have no reset and may take the mutant's extra word. None of them is read
before it is rewritten. No word enters the datapath between a reset and the
next clear (``reset_until_clear_idle``), the clear zeroes ``held``,
``held_valid`` and ``held_real``, and ``held_opener`` and ``held_tag`` are
read only where ``held_valid`` marks them as words taken since the clear. A
reset of one edge sets ``held_valid[0]`` in the mutant alone, which cannot
start a pair and is cleared by the next clear. The comparison confirms this
argument for resets of any length.

A lane whose clock is stopped when a core reset comes sees the reset late,
because its gate opens one edge after the top's synchronizer asserts. The
top stops a lane's clock 5 lane edges after a regular fall of ``win_open``,
and ``quiet_idle`` shows the lane empty by then, so such a reset meets no
product.

Assumptions
-----------

.. list-table::
   :header-rows: 1

   * - Assumption
     - Where it is stated
     - Status
   * - Functional mode, ``scan_mode`` and ``scan_en`` low
     - interface, ``scan_mode`` static
     - shift mode not modelled
   * - ``win_open`` falls only after a cycle with ``win_busy`` low
     - specification, Top, Window ("once every lane has dropped
       ``win_busy``"). The interface does not state it for the lane port.
     - The top's side is proved outside reset (``top_fall_after_idle``,
       ``top_open_lasts``). The top sees ``win_busy`` low two cycles before
       the fall, and after 6 cycles high no rise lies between, so by
       ``busy_rises_at_open`` ``win_busy`` is still low in the cycle before
       the fall. The two models are joined by this argument, not in one
       proof.
   * - ``win_open`` may also fall within four samples of a low sample of
       ``core_rst_n``
     - not stated. The top's ``win_open`` register is reset 3 edges after
       its synchronizer first samples the low input. The lane samples the
       same pin, but the two synchronizers may resolve one edge apart.
     - unproved assumption
   * - The lane samples every change of ``win_open``
     - not stated. The top opens the lane's gate two edges before it raises
       ``win_open`` and closes it 4 edges after the fall.
     - unproved, read from ``win_ctrl`` and ``clk_rst``
   * - ``core_rst_n`` is low for at least two lane samples (``width`` task
       only)
     - the interface asks for at least 8 core cycles, which a lane whose
       clock gate is closed samples from the third edge
     - assumed, and not modelled through the gate. No other task uses it.
   * - Both copies of the comparison start from one power-up state
     - model choice, as in the earlier comparison
     - not checked
   * - The comparison's gain data is one free value, and only bit 0 of each
       sample is kept
     - model choice, as in the earlier comparison
     - argued there

Self-test
---------

Each proved property fails on a bad copy of one module in ``tests/cases``.
The clear proof checks one property at a time.

.. list-table::
   :header-rows: 1

   * - Case
     - Change
     - Task
     - Property that fails
     - Step
   * - ``lane_clear_reads``
     - ``read_en`` ignores the stop, so reads go on after ``win_busy``
       falls
     - ``case_reads``
     - ``clear_product_idle``
     - 19
   * - ``lane_clear_drain``
     - the drain ignores the datapath's busy, so a clear can come with data
       in flight
     - ``case_drain``, ``case_drain_quiet``, ``case_drain_unreset``
     - ``clear_product_idle``, ``quiet_idle``, ``unreset_same``
     - 15, 18, 19
   * - ``lane_clear_product_reset``
     - ``product_valid`` is cleared by the clear only
     - ``case_product_reset``
     - ``reset_second_product_idle``
     - 1
   * - ``lane_clear_reset_read``
     - ``read_en`` is not reset
     - ``case_reset_read``
     - ``reset_until_clear_idle``
     - 1
   * - ``lane_clear_busy_start``
     - ``win_busy`` is also raised by ``win_start``
     - ``case_busy_start``
     - ``busy_rises_at_open``
     - 2
   * - ``lane_clear_sync``
     - the reset synchronizer releases with its input
     - ``case_sync_unreset``, ``case_sync``
     - ``unreset_in_reset``, ``reset_two_edges``
     - 15, 6
   * - ``lane_clear_top_busy``
     - the top closes the window without waiting for ``win_busy``
     - ``case_top_busy``
     - ``top_fall_after_idle``
     - 11
   * - ``lane_clear_top_short``
     - the top closes the window without the stop dwell
     - ``case_top_short``
     - ``top_open_lasts``
     - 7
   * - ``lane_clear_gain_flags``
     - the gain stage passes its flags one stage early
     - ``case_tags`` (comparison)
     - ``tagged_issue_same``
     - 29
   * - ``lane_clear_gain_busy``
     - the gain stage's busy leaves out ``x2_valid``
     - ``case_busy4`` (comparison)
     - ``win_busy_same``
     - 19

The comparison's earlier self-test case, the gain stage whose ``x2_valid``
takes ``select_valid``, gave no counterexample within 125 frames in the new
environment. There the FIFO reads without gaps inside a window, and that
stage completes every word at the same edge except at the end of a half,
more than 1,000 cycles in. It was replaced by the flags case for
``case_tags``. It still serves ``case_gain`` in the old environment, which
fails ``win_busy_same`` at step 18 as before.

Runs
----

Every task ran with ``sby -f FILE TASK -d DIR`` on one thread. The clear
proof's 17 tasks ran four at a time in 15 s, and one after another through
the proposed targets ``proof-lane-clear`` (10.0 s) and
``proof-lane-clear-selftest`` (19.8 s). Every task of the clear proof has a
300 s limit, ``tags4`` and ``busy4`` have 900 s, and a task that reaches
its limit fails. ``proof-mutant-lane4`` with ``tags4`` and ``busy4`` took
5 min 43 s beside two other targets, and ``proof-mutant-lane110``, which is
unchanged, still passes (3 min 46 s).

Run again through the make targets after they were added,
``make proof-lane-clear proof-lane-clear-selftest`` passed in 29 s and
``make proof-mutant-lane4 proof-mutant-lane-selftest`` in 4 min 8 s. Both
are CI steps.

From the runs, with the work folders shortened::

    SBY  5:42:18 [lane_clear_prove] engine_0: Property proved.  Time =     0.22 sec
    SBY  5:42:18 [lane_clear_prove] DONE (PASS, rc=0)
    SBY  5:42:20 [lane_clear_width] engine_0: Property proved.  Time =     0.37 sec
    SBY  5:42:21 [lane_clear_top] DONE (PASS, rc=0)
    SBY  5:42:26 [lane_clear_reach] DONE (PASS, rc=0)
    proof-lane-clear-selftest: free_fall must fail on lane_clear_props.clear_product_idle
    SBY  5:42:49 [lane_clear_free_fall] summary:   failed assertion lane_clear_props.clear_product_idle at lane_clear_props.sv:180.17-180.81 step 14
    SBY  6:11:46 [lane_mutants_tags4] DONE (PASS, rc=0)
    SBY  6:13:04 [lane_mutants_busy4] DONE (PASS, rc=0)
    proof-mutant-lane-selftest: case_busy4 must fail on win_busy_same
    SBY  6:08:52 [lane_mutants_case_busy4] summary:   failed assertion lane_mutants_props.win_busy_same at lane_mutants_props.sv:490.13-490.63 step 19

.. list-table::
   :header-rows: 1

   * - Lane 4
     - Formal result
     - Time
     - Sign-off verdict
   * - Before
     - comparison undecided, no counterexample within 66 cycles
     - 30 min limit reached
     - survivor
   * - After
     - clear and reset proof, 10 properties, and the comparison's tagged
       issues and ``win_busy``, all proved. Each has a failing bad input.
     - 10 s and 4.5 min
     - survivor

Not done
--------

- Sign-off's mutants check still counts lane 4 as a survivor. No sign-off
  run was made, because no file that it reads was changed.
- The window rule's reset part, the lane's sampling of ``win_open`` through
  its clock gate, and the skew between the top's and the lane's
  synchronizers are argued, not proved. The lane and the top are proved in
  separate models.
- A weakness was found while checking the reset. A lane whose clock is
  stopped sees a core reset only from the third core edge after the top's
  synchronizer first samples it, so a ``core_rst_n`` pulse shorter than 4
  core cycles never reaches that lane's flops, and the lane keeps its
  offsets and coefficients. This was read from ``rtl/top/clk_rst.v`` and
  ``rtl/lane/rxfe_lane.v`` and was not simulated. The interface now asks
  for a ``core_rst_n`` pulse of at least 8 core cycles.
- The old comparison tasks ``lane4``, ``control4``, ``framed4`` and
  ``bmc4`` were not run again.
- Shift mode, and the power-up values before the first reset edge, are not
  modelled.
