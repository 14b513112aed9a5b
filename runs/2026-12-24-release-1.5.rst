Release 1.5
===========

Release 1.5 mends three faults of release 1.4's RTL: a converter that
returns after ``win_start`` could be lost for the whole window, the
``cfg_clk`` registers sampled the core registers one edge late in RTL
simulation, and the top's ``TAPS`` did not reach the lanes. Only the lane's
logic changes, so the lane was laid out again and the top is release 1.4's
routed top with the new lane in its four places.

Cause and mend
--------------

A lane whose converter is in reset at ``win_start`` fixed its time index at
the sixth read after ``win_start``, and its FIFO then realigned a returning
converter's marks only 1 or 2 words either way. With the converters within
4 core cycles at their pins (one ``adc_clk`` cycle, the phase that the
requirements leave unknown) a read delay of 18 to 26 cycles puts every
lane's marked words within 12 cycles of the leading lane's at the read
sides, which spans 7 read slots. The sixth read lies 6 to 9 cycles after
the leading lane's time 0, so a returning converter could be read 3 to 5
words off its lane's frame boundaries, where nothing moved. An 8-entry FIFO
can move a pointer over 6 slots at most (distances 1 to 6), which cannot
cover 7.

The first mend laid out a 16-entry FIFO with moves of 2 forward and 5 back
and the sixth read. Its floorplan started at 71.1% in the frozen outline,
against the 68% target. The second kept 10 entries (pointers modulo 10,
crossing as codes 3 to 12 of the 4-bit Gray code), moves of 2 forward and
4 back, and the fifth read, which lies 2 to 5 cycles after the leading
lane's time 0, so marks within 12 cycles of the leader's are read from 4
words before to 2 words after the boundaries. It starts at 68.4%.

``clk_div2`` wrote its flop with a non-blocking assignment, so ``cfg_clk``
rose in simulation only after every core register had taken its new value
at that edge. A blocking assignment describes the same flop and gives the
documented edges. ``rxfe_top`` instantiated the lanes without ``TAPS``.

Runs of the lane
----------------

Each run is a new run of the lane's flow on the patched RTL, on release
1.2's core (492 rows of 1,925 sites) and with every pin placed from release
1.2's floorplan (``flow/lane15/settings.tcl``). Release 1.2's lane and
releases 1.2 to 1.4's tops rebuilt to their released digests after every
change of the shared flow scripts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Result and what followed
   * - 16 entries, sixth read
     - Starting utilization 71.1%, ECO stage +13.3 / +5.4 ps. Dropped for
       the utilization target.
   * - 10 entries, fifth read
     - 68.4%, ECO stage +12.3 / +9.8 ps. Flat func setup at SS -29.2 ps
       (total -353.7 ps), from the top's ``u_axil_regs.reg_we`` through
       830 ps of the top's wires to lane 3's ``reg_rdata``: the top's path
       to the east lane is longer than the lane's 40% input budget, which
       release 1.2's lane had covered. Repair then took the register bus
       at 45%.
   * - Register bus at 45% in repair
     - ECO stage +13.5 / +9.8 ps, flat func setup +3.5 ps. The sign-off
       bench's Verilator run of the lane's ``late_return`` took the next
       frame's marked word for a held-back read (27 errors); the bench
       then found marked words by their delay. Sign-off's routing check of
       the top (CI dry run of 372eeec) found a short and three end-of-line
       misses on M5 between the top's ``_04096_`` and lane 0: release 1.4's
       top drops ``VIA56`` and its patch 0.052 um into the lanes' north
       edge between two pins, where the new lane had a wire.
   * - Keep-outs of 0.3 um
     - Covered neighbouring pins; 20 router violations on M4 after 130
       iterations. Stopped.
   * - Keep-outs of the top's metal
     - 16 spots, routed clean, top routing 6 of 6. The project's
       equivalence job ended undecided twice (717 s, and 1,650 s from the
       resets): the RTL's read past the FIFO's ten entries is x in the
       reference.
   * - Head read defined for the spare codes
     - 69.0%, ECO stage +22.7 / +9.3 ps, equivalence proved in 25 s, flat
       func setup +8.1 ps. Sign-off of the top failed electrical at SS:
       ``u_lane1/reg_wdata[0]`` 257.2 ps against its limit of 251.3 ps,
       because placement had pulled the port buffer from its pin and the
       view counts the wire behind the pin (17.4 fF against 4.5 fF). With
       the write data out of the repair budget the miss moved to
       ``u_lane1/reg_wdata[11]`` (291.5 ps against 261.1 ps).
   * - Input buffers at their pins
     - Electrical passes; shift hold at FF -0.4 ps from the top's
       ``scan_in[12]`` into lane 0's ``scan_in[4]``.
   * - Scan inputs 30 ps early in hold repair
     - The release: ECO stage +16.5 / +6.8 ps, top electrical, slack and
       routing pass, flat timing passes every mode and corner.

The figures above are the flow's own at its ECO stage (setup / hold) and
the checks' at the time. Sign-off figures follow.

Crossings, equivalence and fit
------------------------------

The raw-reset entries of the top's crossing configuration now name their
endpoints: the lanes' reset pins, and the register port's registers that
read the forced handshakes (``state``, ``bvalid_q``, ``rvalid_q``,
``rdata_q``, ``reg_req``, ``linger``, ``linger_lane``). The core reset's
entry also names the cfg synchronizer's first stage, which is then
verified as a reset chain. In the whole run of release 1.5's top, sign-off's
``crossings`` passes 7 of 7 items: ``reset/core_rst_n`` 8 crossings,
``reset/cfg_rst_n`` 4, the lanes' pins 12, the register port's registers
90, the converter resets 4, and no unlisted crossing in ``func``.

``make equiv-r15`` proves release 1.5's routed lane equal to its patched
RTL (25 s) and release 1.4's routed top equal to release 1.5's patched top
RTL (2 s). Sign-off's ``equiv`` and ``rtl`` pass at both levels; ``rtl``
rests 2,240 of 33,308 of the lane's compare points on random runs.
``make check-lane-swap`` passes its four items in the clean run: the
abstract's size and pins and the power grid equal release 1.2's lane's, no
top wire on M1 to M5 deeper than 0.064 um inside a lane, and no top wire
on the new lane's obstructions. Release 1.2's lane and releases 1.2 to
1.4's tops rebuild to their released digests.

Release run
-----------

A fresh clone of f726d81, in a new build folder, ran ``make signoff`` from
04:09 to 05:00 UTC (3,076 s). Every layout rebuilt, the released digests
matched, the lane swap check and the hand-off set (manifests
``release,1.5,commit,f726d81``) passed, and the whole runs gave::

    SIGNOFF PASS rxfe_lane_r15: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  gatesim      22 of 24 items passed, 339 s
            fail synth/test=close,status_edges,seed=6: fails from seed1, seed2, seed3, ones: BENCH FAIL: 5 errors
            fail final/test=close,status_edges,seed=6: fails from seed1, seed2, seed3, ones: BENCH FAIL: 5 errors
    SIGNOFF FAIL rxfe_top_r15 (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

The lane's run with ``--release`` gave ``SIGNOFF PASS rxfe_lane_r15: 28
passed``. The top's, started beside the whole
runs' end, gave ``SIGNOFF FAIL rxfe_top_r15 (not signed off): 29 passed;
failed: gatesim`` (1,392 s), on the same two runs.

gatesim runs the netlists with no cell delay. ``cfg_clk`` comes from the
divider's flop, so in such a run it rises only after every core flop of the
same edge has taken its new value, and the lanes' ``STATUS`` read at the
window's open returns bit 9 = 1, the fault that the RTL's blocking
assignment mends. No netlist change can order a flop-made clock ahead of
the flops of its source clock in a zero-delay run, so the miss stands in
``signoff/pending`` as a ``tool:`` row. The RTL bench's ``status_edges``
run (in sign-off's bench and ``make bench-r15``) and flat timing of the
``cfg_clk`` captures on the layout stand in. Because ``make signoff`` stops
at a failing whole run, the project's own checks of release 1.5 ran after
it in the same clone: the reset check on release 1.5's RTL and
netlists (14 items), the scan shift through every chain of the lane and
the top, the floorplan targets (lane 69.0%), hold buffers and SLVT (lane
1.00%, top 4.51%), the clock check (``core_clk`` 516.7 ps, ``cfg_clk``
425.2 ps, ``adc_clk`` 286.6 ps, block skew 58.0 and 87.3 ps, scheduled
offsets 2.5, 5.6 and 6.3 ps off), flat timing of every mode at both corners
(func SS setup +2.6 ps, FF hold +9.4 ps, shift SS hold +8.5 ps) and the
flat IR sum (1.944%) passed, and the layout check on the placed lane
passed. The idle power check could not run there at first, because its
make variable for the bench shared a name with the bench targets' folder;
with that renamed (in the commit after f726d81) it ran in the same clone
together with ``make bench-r15 bench-r15-on-release14
bench-r15-status-mutants proof-force proof-force-refuted``: the idle power check passed (5.2% of
full load, estimate), the three bench targets passed, and the force proof's
six tasks were proved (prove_port 58 s, prove_uplink 9 s, prove_release
112 s, prove_chains 120 s, prove_reader 10 s, prove_gate 6 s) and its
covers reached, and ``make proof-force-refuted`` failed on release 1.3's
force terms (``port_arready_low``, ``uplink_valid_low``) as it must. The
make call ended with rc 0 at 05:40 UTC.

CI dry run
----------

A clean clone of f726d81 with an empty home ran ``.ci/run`` beside the
clean run: 30 of 31 steps passed in 3,916 s. ``proof_mutant_lane4`` failed
in its self-test, whose bad ``case_tags`` copy failed on
``issue_flags_same`` instead of ``tagged_issue_same``. Run alone
afterwards, ``make proof-mutant-lane-selftest`` passed, with ``case_tags``
failing on ``tagged_issue_same``. The dry run of 11ca2c9 before it had
failed sign-off's design check of the top (15 bench runs, and the bench
passing ``TAPS`` to the design), which 16da403 mended.

Before and after
----------------

Sign-off figures are from the whole runs with ``--record`` of the clean
runs of 21b97cd (release 1.4) and f726d81 (release 1.5); the top's are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Lane configuration, whole run and ``--release``
     - PASS, 27 and 28 checks
     - PASS, 27 and 28 checks (``signoff/rxfe_lane_r15.toml``)
   * - Top configuration, whole run
     - PASS, 30 checks
     - FAIL on ``gatesim`` alone, 28 of 29 checks (``signoff/rxfe_top_r15.toml``)
   * - Lane synthesized and placed cells
     - 57,594 and 62,355
     - 58,426 and 62,605
   * - Lane starting utilization
     - 67.8%
     - 69.0%
   * - Lane setup and hold slack, sign-off
     - +15.3, +10.8 ps
     - +23.1, +8.9 ps
   * - Top setup and hold slack, sign-off
     - +17.6, +6.0 ps (estimates)
     - +3.4, +6.0 ps (estimates)
   * - Flat func setup at SS and hold at FF
     - +4.4, +9.4 ps
     - +2.6, +9.4 ps
   * - Flat shift and capture hold, SS and FF
     - +21.4, +9.4 ps
     - +8.5, +9.4 ps
   * - ``core_clk``, ``cfg_clk`` and ``adc_clk`` insertion
     - 513.8, 415.8, 275.5 ps
     - 516.7, 425.2, 286.6 ps
   * - Static IR drop, both levels
     - 1.750% (estimate)
     - 1.944% (estimate)
   * - Lane coverage, lines and branches
     - 100%, 100%
     - 99.8%, 99.5% (the spare codes of the FIFO's head read)
   * - Converter back after ``win_start``, a word ahead (top bench)
     - lost for the window
     - rejoins on its own frames
   * - ``make signoff``, elapsed
     - 3,668 s
     - 3,076 s, stopped at the top's whole run

After the release
-----------------

On 2026-12-24, from 06:50 UTC, ``--only gatesim`` of
``signoff/rxfe_top_r15.toml`` ran again (signoff 1.6d, 8 cores, 85 s) on
layouts equal to the clean run's (lane final DEF 26e017f5..., top
83d4fb0a...): 22 of 24 items passed, and ``close,status_edges`` failed on both netlists from
every start with the same 5 errors. The flat netlist that gatesim builds
and simulates writes the divider as an ordinary flop with a non-blocking
update (``u_clk_rst.u_div.toggle_n``), whose output feeds ``cfg_clk``, so
the order does not depend on how the netlist is written. The two rows stay
in ``signoff/pending``.

Commit 2803e5d mends the self-test's dependence on the trace. Each of the
three bad copies is now proved against the one assertion that it must
break, with every other assertion removed before the proof, so the trace
that the solver finds cannot report another property. ``make
proof-mutant-lane-selftest`` failed each case on its named assertion
(``win_busy_same`` at step 18, ``tagged_issue_same`` at step 30,
``win_busy_same`` at step 19) in 45 s. Release 1.5's design and layout do
not change.

A CI dry run of f05d100 (the self-test fix and these records), in a clean
clone with an empty home on an otherwise idle machine, passed 31 of 31
steps in 3,305 s, ``proof_mutant_lane4`` with its self-test in 283 s.

DRC draws after the release
---------------------------

Sign-off's deck checks 36 of the lane's 154 windows and 175 of the top's 874
in a draw, and release 1.5's whole runs drew once at each level. On
layouts equal to the clean run's, ``--only drc`` ran again from 07:50 to
08:55 UTC with ``--seed`` 1 to 8 on ``signoff/rxfe_lane_r15.toml`` (3
threads each) and with ``--seed`` 0, 34, 36, 37, 47, 48, 55 and 59 on
``signoff/rxfe_top_r15.toml`` (7 threads each), two of each at a time. All
16 gave ``PASS drc 3 of 3 items passed`` (487 to 721 s). ``$PYTHON_EXE
scripts/drc_windows.py`` on these folders and the clean run's gives::

    lane: drc_windows: 138 windows told apart in 9 runs
    top:  drc_windows: 874 windows of 10 um, 497 drawn, 377 not drawn
    top:  drc_windows: 690 windows lie over 4 blocks, 325 of them drawn

(top with ``--def build/eco14/top/final.def``, empty changed-cell and net
lists, ``--macros`` naming ``u_lane0`` to ``u_lane3`` and ``--macro-def
build/r15/lane/final.def``). So 16 of the lane's windows and 377 of the
top's, 365 of them over the lanes, are in no draw of release 1.5.

Open
----

- The top's gatesim miss above, pending as a ``tool:`` row, so the top is
  not SIGNOFF PASS, whole or under the release bars.
- The weaknesses that the release notes list for release 1.5.
