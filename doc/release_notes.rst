Release notes
=============

Amid-RXFE, the digital receive path of a 3-D ultrasound probe ASIC, is
built as four placements of the lane partition ``rxfe_lane`` in the top
``rxfe_top``. It is delivered as commits of one repository. Tags are not
delivered, so each release is named by its commit, and every release builds
both levels from its own checkout. The
run record of each release, in ``runs/``, gives its sign-off lines and a
before-and-after table.

Release 1.6
-----------

Release 1.6 is commit d9813a7. It mends one fault of release 1.5's lane. A
lane whose converter goes into reset after its fifth read after
``win_start``, before it reads its marked word, now stays on the other
lanes' time index, where release 1.5 took its thirteenth read as time 0 and
sent every sample one frame off for the rest of the window. Its lane is
signed off; its top passes every sign-off check but ``gatesim``, whose miss
stands as a ``tool:`` row of the pending list, as in release 1.5.

Change
~~~~~~

- **A lane that loses its converter after its fifth read stays on the time
  index.** A lane that has not found time 0 takes the first substituted
  word that it reads at or after its fifth read after ``win_start`` as time
  0 (release 1.5: only the fifth, or after a wrap of the read count the
  thirteenth). A converter lost before the fifth read still gives the fifth.
  One lost later gives a word read no later than the marked word would have
  been, 6 to 12 cycles after the leading lane's time 0, so the returning
  converter is read from 4 words before to 2 words after the lane's frame
  boundaries and moved onto them, and its halves complete with the other
  lanes'. The read count stops at 7.

The specification's sections "Window start in the lane" and "Converter
reset" and the interface's section "Converter return at a window start"
give the rule.

How it was made
~~~~~~~~~~~~~~~

Release 1.6 changes the lane only, as release 1.5 did, so its lane is a new
run of the lane's flow and its top is release 1.4's routed top, unchanged,
with the new lane in its four places.

- **Patched sources.** ``eco/rtl_1.6.patch`` and ``eco/bench_1.6.patch``
  apply after release 1.5's patches to a copy under ``build/r16/src``, with
  design files of their own. ``mk/lane_release.mk`` defines the targets of
  each lane release, release 1.5's with unchanged commands.
- **Lane run.** The lane's flow runs on the patched RTL in ``build/r16/lane``
  with release 1.5's settings (``flow/lane16/settings.tcl``), which keep
  release 1.2's core and pins, the input buffers at their pins, the repair
  budgets and the router keep-outs under release 1.4's top. Starting
  utilization is 68.4% in the frozen outline.
- **Fit, sign-off and equivalence.** ``make check-lane-swap-r16`` passes its
  four items and fails on its two bad inputs. ``signoff/rxfe_lane_r16.toml``
  and ``signoff/rxfe_top_r16.toml`` read the release's files with the
  locked limits. ``make equiv-r16`` proves the routed lane equal to its
  patched RTL and release 1.4's routed top equal to the patched top RTL.
- **Bench.** A new run ``reset_before_mark`` in both benches, folded into
  sign-off's existing run lines. At the top, converter 0 lags the others by
  5 to 12 core cycles at the pins, so that lane 0 reads its marked word at
  its sixth or seventh read (checked against a control window), and goes
  into reset at every edge from the lane's fifth read to its marked word (64
  windows). In the lane the reset is first seen at reads 5 to 7 with the
  mark at read 6 or 7 (16 windows). ``make bench-r16`` passes on release
  1.6, with the top at ``TAPS`` = 5, and ``make bench-r16-on-release15``
  sees both runs fail on release 1.5's RTL, which takes read 13.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Lane configuration, whole run and ``--release``
     - PASS, 27 and 28 checks
     - PASS, 27 and 28 checks (``signoff/rxfe_lane_r16.toml``)
   * - Top configuration, whole run
     - FAIL on ``gatesim`` alone, 28 of 29 checks
     - OPEN on ``gatesim`` alone, 28 of 29 checks, the miss pending (``signoff/rxfe_top_r16.toml``)
   * - Lane synthesized and placed cells
     - 58,426 and 62,605
     - 57,590 and 63,703
   * - Lane starting utilization
     - 69.0%
     - 68.4%
   * - Lane setup and hold slack, sign-off
     - +23.1, +8.9 ps
     - +17.6, +9.7 ps
   * - Top setup and hold slack, sign-off
     - +3.4, +6.0 ps (estimates)
     - +17.2, +6.0 ps (estimates)
   * - Flat func setup at SS and hold at FF
     - +2.6, +9.4 ps
     - +1.2, +9.4 ps
   * - Flat shift and capture hold, SS and FF
     - +8.5, +9.4 ps
     - +16.9, +9.4 ps
   * - ``core_clk``, ``cfg_clk`` and ``adc_clk`` insertion
     - 516.7, 425.2, 286.6 ps
     - 522.4, 408.5, 273.9 ps
   * - Scheduled offsets realized, worst
     - 6.3 ps off
     - 11.4 ps off (limit 15 ps)
   * - Static IR drop, both levels
     - 1.944% (estimate)
     - 1.966% (estimate)
   * - Lane coverage, lines and branches
     - 99.8%, 99.5%
     - 99.8%, 99.5%
   * - Converter lost after lane 0's fifth read, before its mark (top bench)
     - time 0 at read 13, one frame off
     - on the other lanes' time index
   * - Idle power, share of full load
     - 5.2% (estimate)
     - 4.8% (estimate)
   * - ``make signoff``, elapsed
     - 3,076 s, stopped at the top's whole run
     - 5,397 s, beside CI dry runs and DRC draws; ``signoff-release`` 2,046 s
   * - CI dry run from an empty build folder, elapsed
     - 3,458 s, steps one after another (commit 8195859)
     - 1,437 s, steps side by side on 15 cores (commit e7b7886)

The run record "Release 1.6" gives the cause, the bench's sweep and the
clean run's lines.

Known weaknesses at release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's ``gatesim`` runs the netlists with no cell delay. ``cfg_clk``
  comes from the divider's flop, so there it rises after every core flop of
  the same edge, and the bench's ``status_edges`` run reads the lanes'
  ``STATUS`` one core edge late on both netlists. The miss stands in
  ``signoff/pending`` as a ``tool:`` row, so the top is not signed off and
  its release bars fail. The RTL bench and flat timing of the ``cfg_clk``
  captures stand in.
- A lane whose converter is lost after its fifth read takes its time 0 up
  to 12 cycles after the leading lane's, no later than its marked word would
  have come, where a lane blind from ``win_start`` takes its fifth read. A
  lane still hunting past its seventh read has a converter outside the
  allowed skew. If it then loses the converter, it takes that later read as
  time 0, off the other lanes' index, and no run covers that.
- RTL simulation never resolves a crossing late, so the top bench reaches a
  mark at the seventh read only with converter 0 9 to 12 core cycles behind
  at the pins, and a mark at the sixth with 5 to 8, beyond the 4 cycles
  allowed. The bench names the sweep's edges from a fixed delay of 1,092
  edges between lane 0's time-0 read and its first beat, which the
  specification's read delay confirms only at lags 5 and 9, and it assumes
  that the lane's read slots stay where the previous window left them (its
  first-beat check would see a move).
- Sign-off's DRC deck draws 36 of the lane's 154 windows and 175 of the
  top's 874 a run. After eight more draws of the new lane and four of the
  top, all passing, 12 of the lane's windows and 529 of the top's (497 of
  them over the lanes) are in no draw (run record "Release 1.6", "DRC
  draws").
- CI fits its 30-minute aim by 6 minutes on an idle machine. The chain of
  flows takes 1,290 s of the 1,437 s, and the steps beside it fill the
  cores that the flows leave, so a new step lengthens CI unless it can
  wait for the flows' end.
- The weaknesses of release 1.5 stand where its layout stays, among them
  the lane bench's estimate of each mark's offset, the 5-tap run outside
  sign-off's bench, ``clk_div2`` out of the mutants check, release 1.4's
  top laid out against release 1.2's lane views, and the lane's keep-outs
  taken from release 1.4's top. The force proof and the mutant proofs still
  run on release 1.4's and release 1.2's sources. The weaknesses of release
  1.4 and earlier stand, except the CI figure, which the table above
  replaces.

Release 1.5
-----------

Release 1.5 is commit f726d81. It mends three faults of release 1.4's RTL.
Its lane is signed off; its top passes every sign-off check but
``gatesim``, whose miss stands as a ``tool:`` row of the pending list (see
the weaknesses below).
A converter that returns after ``win_start`` now rejoins with its frames at
the same times as in the other lanes, where release 1.4 could lose it for
the whole window. The ``cfg_clk`` registers now sample the core registers
before the shared edge in RTL simulation, as on silicon. The top's ``TAPS``
now reaches the lanes. The documents also state the shortest reset pulse
with margin, the converters' skew at their pins, and several rules that
they had left open.

Change
~~~~~~

- **A returning converter rejoins on its own frames.** The lane's FIFO holds
  10 entries instead of 8, and its pointers count modulo 10, crossing as
  codes 3 to 12 of the 4-bit Gray code. After a re-centring a marked word
  read 1 or 2 words after a frame boundary moves the read pointer forward by
  that much, and one read 1 to 4 words before the next boundary holds it
  back by that much (release 1.4: 1 or 2 either way). A lane whose converter
  returns after ``win_start`` takes the fifth word read after ``win_start``
  as time 0 (release 1.4: the sixth). That read comes 2 to 5 cycles after
  the leading lane's time 0, so a returning converter within the allowed
  skew is read from 4 words before to 2 words after the lane's frame
  boundaries and moved onto them. The FIFO's head read gives zeros for the
  six spare pointer codes, which only power-up reaches. ``STATUS`` reads a
  distance of 2 to 8.
- **The divided clock is modelled as its flop behaves.** ``clk_div2``
  updates its flop with a blocking assignment, so that in simulation
  ``cfg_clk`` rises before the core registers take their new values. The
  netlist does not change. Lane and top register reads return the values
  that the interface gives, at the edges it gives.
- **The top's ``TAPS`` reaches the lanes.** ``rxfe_top`` passes ``TAPS`` to
  the four ``rxfe_lane`` instances. The delivered ``TAPS`` = 11 is the
  lanes' default, so the netlists do not change.
- **Documents.** The shortest ``cfg_rst_n`` and ``core_rst_n`` pulse is two
  ``cfg_clk`` periods, 2,963 ps (release 1.4 published 1,548 ps, which left
  0.6 ps for the clock uncertainty and variation and the pin path's rise and
  fall difference). The converters' marked words must reach the four lanes'
  pins within 4 core cycles of each other (the integration notes gave 12),
  which puts them within 12 cycles at the read sides. The interface now
  gives the handling of address bits 1:0 and unnamed bits, ``STATUS`` bits
  15:8 at a window's open and end, the sample edge of the top's registers
  and the fall of ``win_busy`` after a stop before any read. The
  specification gives the FIFO distance as 4 - s with s the read pointer's
  forward move, the frame-buffer chapter the clearing edge of ``up_half``
  and ``up_last`` with the gate closed, and the skew schedule the hold cost
  of the domain offset.

The interface's section "Converter return at a window start", the
specification's sections "FIFO and re-centring" and "Converter reset", and
the integration notes' section "Clocks" give the rules.

How it was made
~~~~~~~~~~~~~~~

Release 1.5 changes the lane only, so its lane is a new run of the lane's
flow and its top is release 1.4's routed top, unchanged, with the new lane
in its four places. Releases 1.2 to 1.4 stay as released, and ``make
signoff`` shows their final DEFs, release 1.4's top included, equal to the
released digests.

- **Patched sources.** ``eco/rtl_1.5.patch`` and ``eco/bench_1.5.patch``
  apply after release 1.4's patches to a copy under ``build/r15/src``, with
  design files of their own.
- **Lane run.** The lane's flow runs on the patched RTL in ``build/r15/lane``
  with ``flow/lane15/settings.tcl``: release 1.2's core (492 rows of 1,925
  sites) and every pin placed from release 1.2's floorplan, the input port
  buffers put at their pins after global placement, repair with
  ``reg_req``, ``reg_we`` and ``reg_addr`` taken at 45% of the ``cfg_clk``
  period (``constraints/rxfe_lane_r15.repair.sdc``), because the top's path
  to the east lanes' register decode is longer than the 40% budget, hold
  repair with the scan inputs 30 ps early
  (``constraints/rxfe_lane_r15.repair_shift.sdc``; both are read by repair
  only), and router keep-outs where release 1.4's top drops vias onto the
  lanes' north edge between their pins (``scripts/lane_keepouts.py``).
  Starting utilization is 69.0% in the frozen outline.
- **Fit.** ``make check-lane-swap`` shows the new lane's abstract equal to
  release 1.2's in size and pins, its power grid equal, no top wire on M1
  to M5 deeper than 0.064 um inside a lane, and no top wire on the new
  lane's obstructions. It fails on a moved pin and on a top wire across a
  lane (``make check-lane-swap-selftest``).
- **Sign-off.** ``signoff/rxfe_lane_r15.toml`` and
  ``signoff/rxfe_top_r15.toml`` have the locked limits of each level. The
  top's configuration reads release 1.5's lane views, GDS and verdict.
  Sign-off refuses a frozen table whose start is the final layout itself,
  so release 1.4's digest holds the top's DEF instead.
- **Equivalence.** ``make equiv-r15`` proves release 1.5's routed lane
  equal to its patched RTL and release 1.4's routed top equal to release
  1.5's patched top RTL, with the lanes as black boxes.
- **Bench.** New top runs ``late_return`` (converter 2 a word ahead or
  behind, back after ``win_start`` at four points, and short converter
  resets between the open and time 0), ``status_edges`` (lane and top
  ``STATUS`` read at the edges around a window's open) and ``taps`` (the top
  elaborated at ``TAPS`` = 5 against a 5-tap model case), and a lane run
  ``late_return`` with the marks at all 8 positions of the frame grid.
  ``make bench-r15`` passes on release 1.5, ``make bench-r15-on-release14``
  sees each new run fail on its own message on release 1.4's RTL, and
  ``make bench-r15-status-mutants`` sees the ``STATUS`` checks fail on three
  bad RTL copies.

Figures
~~~~~~~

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
   * - Idle power, share of full load
     - 4.7% (estimate)
     - 5.2% (estimate)
   * - ``make signoff``, elapsed
     - 3,668 s
     - 3,076 s, stopped at the top's whole run

The run record "Release 1.5" gives the causes, the runs that led to this
layout, and the before-and-after table against release 1.4.

Known weaknesses at release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's ``gatesim`` runs the netlists with no cell delay. ``cfg_clk``
  comes from the divider's flop, so there it rises after every core flop of
  the same edge, and the bench's ``status_edges`` run reads the lanes'
  ``STATUS`` one core edge late on both netlists. No netlist can order a
  flop-made clock ahead of its source clock's flops in a zero-delay run. The
  miss stands in ``signoff/pending`` as a ``tool:`` row, so the top is not
  signed off and its release bars fail. The RTL bench and flat timing of
  the ``cfg_clk`` captures stand in.
- A lane whose converter is in reset at ``win_start`` rejoins on its
  converter's frames only for converter skews of up to 5 core cycles at the
  pins (4 allowed). Beyond that a mark can fall 3 words after a boundary,
  where nothing moves, or on the other side of the frame.
- The lane bench places ``win_start`` freely and estimates each mark's
  offset to within a word, so it requires a rejoin only for marks up to 3
  words early or 1 word late, and it does not check that a mark 3 words
  late stays at zero. The top's ``late_return`` run covers converter 2 a
  word and 3 to 3.5 core cycles ahead and behind at one seed, not every
  phase within the allowed skew.
- The lane bench identifies the marked word behind each ``win_sync`` from
  read delays of 12 to 42 core cycles, as seen in its runs. The first
  ``win_sync`` after a re-centring takes the latest marked word presented at
  least 10 cycles before; a delay outside that range would be mistaken.
- Sign-off's bench runs the top at ``TAPS`` = 11 only. The 5-tap run
  (``make bench-r15-taps``) uses a generated copy of the bench whose design
  instance passes ``TAPS``, and it passes only as a run of its own.
- ``clk_div2`` is kept out of the mutants check, which reads the RTL through
  synthesis and would lose the blocking assignment's order.
- Release 1.4's top was laid out against release 1.2's lane views. It is
  timed against release 1.5's views and flat, and not optimized again.
- The lane's router keep-outs come from release 1.4's top. A new top layout
  needs them made again, and ``make check-lane-swap`` checks the fit only
  against release 1.4's top.
- The lane's starting utilization, 69.0%, lies 0.04 points inside the 68%
  target's tolerance of one point.
- The force proof and the mutant proofs run on release 1.4's and release
  1.2's sources, which release 1.5 changes only in the lane's FIFO and
  window control and in the divider's assignment.
- In a CI dry run beside the clean run, the lane mutant proof's self-test
  saw its bad ``case_tags`` copy fail on ``issue_flags_same`` instead of
  ``tagged_issue_same`` (30 of 31 steps passed, 3,916 s), because the
  solver's trace broke several properties and varied with the machine's
  load. Commit 2803e5d, after the release, proves each bad copy against its
  one named assertion alone.
- Sign-off's DRC deck draws 36 of the lane's 154 windows and 175 of the
  top's 874 a run. After the release, eight more draws at each level
  passed; together with the clean run's they leave 16 of the lane's windows
  and 377 of the top's (365 over the lanes) in no draw (run record "Release
  1.5", "DRC draws after the release").
- The weaknesses of release 1.4 and earlier stand, and the shortest reset
  pulse of release 1.4's notes is now 2,963 ps (the bench still sweeps from
  1,548 ps).

Release 1.4
-----------

Release 1.4 is commit 21b97cd. Every output that a reset forces low at once
now stays low, once a reset has forced it low, until the register behind it
has taken the reset, for every pulse of at least the shortest length, and
the shortest ``core_rst_n`` is 1,548 ps. Release 1.3 listed the gap as a
miss (``reset_pending``). Nothing else changes, and the lanes are not
touched.

Change
~~~~~~

- **No forced output returns after a short reset.** Up to release 1.3 each
  force term was the register ANDed with the reset pin and the last stage of
  the domain's synchronizer. A pulse that only one edge samples is held, once
  the pin rises, in the first stage alone until the next edge, so the force
  let go while the register had not yet been cleared, and a held response or
  uplink beat showed again for up to one cycle. Each domain's force now comes
  from a register chain of its own (``rst_force``), cleared at once by the
  reset and released on the domain's clock: three ``cfg_clk`` flops beside
  the configuration synchronizer, cleared by the same combined reset that the
  synchronizer takes, and two frame-buffer clock flops beside the uplink's
  synchronizer. The force still lets go on the same edge as before, so the
  edges at which each domain leaves reset and the first transfer is accepted
  do not change.
- **``up_valid_q`` is also cleared by the uplink's own synchronizer**, beside
  the top's core reset, because the reset pins are bounded only to one
  configuration period and the clock unit's synchronizer may take a pulse at
  other edges (review W2).
- **The shortest ``core_rst_n`` is 1,548 ps** (807 ps up to release 1.3), as
  for ``cfg_rst_n``. A forced output must have fallen at its receiver before
  the pulse that forced it ends, and that takes up to the force bound plus
  the output budget, 600 + 800 ps on the register port and 500 + 330 ps on
  the uplink (review W1). A master no longer needs to be held in reset after
  the block's reset ends.

The interface's section "Outputs forced low at once" and the specification's
section "Reset force" give the rule and the logic behind it.

How it was made
~~~~~~~~~~~~~~~

Release 1.4 is a second functional ECO, on release 1.3's routed top.
Releases 1.2 and 1.3 stay as released, and ``make signoff`` shows both final
DEFs equal to their released digests (``make check-released-defs``).

- **Patched sources and synthesis.** The RTL and bench changes are
  ``eco/rtl_1.4.patch`` and ``eco/bench_1.4.patch``, applied after release
  1.3's patches to a copy of their own under ``build/eco14/src``, with their
  own synthesis, design file and build folder (review W4). The synthesis may
  map the chains to the kit's asynchronous set and reset flop, and sign-off's
  crossing check on it verifies every reset crossing, the chains' included,
  as a reset chain (``make crossings-eco14-synth``, review W3).
- **ECO stage.** ``flow/eco14/force.tcl`` reads release 1.3's routed top and
  adds 22 cells: the five chain flops, their inverters and tie cells, the
  clear gates, the configuration force's own NOR2 with ``cfg_wait_n`` and a
  buffer for its 75 um to the force gate, and the gates that clear
  ``up_valid_q``'s next state. It moves three start pins (the two force
  gates' and ``up_valid_q``'s D), locks every start cell while it legalizes,
  and drops the changed nets' wires. Release 1.3's route, splice and finish
  steps then route those nets with every other wire held (55 nets
  rerouted), fill, and write the database and views into ``build/eco14/top``.
  The rows beside the force gates are full, so the configuration chain sits
  beside its synchronizer, some 20 um from it.
- **Sign-off.** ``signoff/rxfe_top_eco14.toml`` has the top's locked limits,
  a ``[frozen]`` table on release 1.3's final DEF (the five flops are the
  only exceptions, as new clock sinks) and goals from the ECO's plan.
  ``constraints/rxfe_top_eco14.func.sdc`` bounds the raw resets into the
  chains' clears.
- **Proof.** ``make proof-force`` proves the rule on the clock and reset
  unit with the register port and the read sequencer, for every pulse of at
  least 1,574 ps at any phase, each reset alone and both together, with the
  two core synchronizers taking a pulse at different edges and the
  frame-buffer gate open or shut. ``make proof-force-refuted`` shows it
  failing on release 1.3's force terms.
- **Bench.** The sweep of short resets (360 pulses from 1,548 ps up, at 8
  phases over a ``cfg_clk`` cycle, with held responses and a held uplink
  beat) runs in every sign-off, folded into ``+test=reset_cfg,reset_pending
  +seed=3``. It fails on release 1.3's RTL (``make
  bench-eco14-on-release13``). The run that accesses the port in the first
  cycle after each reset now fails on an accept at any other edge than the
  interface gives (``tests/cases/cfg_port_late`` in ``make bench-mutants``).
  ``reset_pending`` has left the pending list, which is empty.
- **Hand-off.** ``make signoff`` builds the hand-off set from release 1.4's
  database before any run that records, so that the manifests name a clean
  commit (review W6).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Top configuration, whole run
     - PASS, 30 checks
     - PASS, 30 checks (``signoff/rxfe_top_eco14.toml``)
   * - Top configuration, ``--release``
     - PASS, 31 checks
     - PASS, 31 checks
   * - Cells added by the ECO (bound)
     - 40 (40)
     - 22 (30)
   * - Cells removed, moved (bound)
     - 2, 0 (2, 0)
     - 0, 0 (0, 0)
   * - Nets rerouted (bound)
     - 120 (125)
     - 55 (100)
   * - Setup slack, every mode and corner
     - +18.0 ps (estimate)
     - +17.6 ps (estimate)
   * - Hold slack, every mode and corner
     - +6.2 ps (estimate)
     - +6.0 ps (estimate)
   * - Flat setup and hold, func SS
     - +3.7, +31.9 ps
     - +4.4, +31.9 ps
   * - ``cfg_clk`` insertion from the ``core_clk`` pin
     - 414.0 ps
     - 415.8 ps
   * - Idle power, share of full load
     - not run (4.7% on release 1.2)
     - 4.7% (estimate)
   * - Short resets of the bench's sweep with a forced output high
     - 153 of 360
     - 0 of 360
   * - Force proof
     - fails (``port_arready_low``, ``uplink_valid_low``)
     - proved, 6 tasks, 10 covers reached
   * - Mutants caught, top (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``make signoff``, elapsed
     - 4,644 s
     - 3,668 s
   * - CI dry run, elapsed
     - 2,001 s, 24 of 24 steps
     - 2,326 s, 27 of 27 steps (idle machine; 2,220 s beside the clean run)

The run record "Release 1.4" gives the ECO's plan against what it did, the
crossing, frozen and equivalence results, the proof, the DRC draws and the
before-and-after table against release 1.3.

Known weaknesses at release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The proof is a zero-delay model: it checks the outputs at every step from
  the pin's fall rather than at the receiver's edges against the force
  bound, and takes no metastability into account. A configuration chain of
  two stages also passes its properties. The third stage gives one edge of
  margin against a release on the edge that clears the port's registers,
  which the model cannot show. The lane banks' forced responses and pulses
  that come before the design has settled are outside the proof.
- The proof's pulses are whole steps of 92.6 ps, at least 17 (1,574 ps). A
  pulse of 1,548 ps that holds 16 steps is taken as a 17-step pulse with no
  clock edge added, which is argued, not proved; the bench's sweep runs
  1,548 ps pulses.
- The bench cannot tell release 1.3's uplink from release 1.4's, because in
  simulation both synchronizers take a pulse at the same edges. Only the
  proof covers review W2.
- Sign-off's DRC checks release 1.4's layout in draws of 175 of its 874
  windows. Every window that holds an ECO cell or a rerouted net is in one of
  six draws; of eight draws in all, 377 of the 874 windows are in none.
- At release 1.4, CI took 2,326 s on an idle machine, some 9 minutes over
  the 30-minute aim, with the force proof (419 s) its largest step. Release
  1.6's notes give the present figure.
- The chain flops are the kit's only flop with asynchronous controls. Their
  clear-to-output arcs are not timed by the timer, so the constraints bound
  the path into the clear pins and leave the rest of the shortest pulse for
  that arc.
- The weaknesses of release 1.3 that concern its ECO, and release 1.2's,
  stand.

Release 1.3
-----------

Release 1.3 is commit fb3da3b. An AXI4-Lite access to an address
that the register map does not list now completes with SLVERR, where release
1.2 answered OKAY, so that system software sees a wrong driver address fail.
Nothing else changes, and the lanes are not touched.

Change
~~~~~~

- **Unmapped accesses answer SLVERR.** An access to a top offset from 0x014
  to 0x7FC, or to a lane offset from 0x010 to 0x03C in any lane's window,
  completes with ``bresp`` or ``rresp`` = 2'b10. A read of it returns 0, and
  a write changes nothing. Every other access answers OKAY as before,
  including a write to a read-only register, which is still ignored, and a
  read of ``COEF[p][j]`` for j of ``TAPS`` or more. An unmapped lane access
  still opens that lane's ``cfg_clk`` gate and reaches the lane, which
  ignores it, so the lane's ports and timing are unchanged.
- **Response held in a flop and gated at the pin.** The response is decided
  from ``s_axil_awaddr`` or ``s_axil_araddr`` in the cycle that accepts the
  access and held in ``slverr_q``, a new flop of the register unit on
  ``cfg_clk``. ``bresp[1]`` is ``slverr_q`` gated with ``bvalid`` as seen at
  the pin (``bvalid_q & force_n``), and ``rresp[1]`` likewise with
  ``rvalid``. Both are 0 whenever no response is offered and in every reset,
  including a ``core_rst_n`` that stops ``cfg_clk`` before the flop can be
  cleared. They join the outputs that a reset forces low at once, with the
  handshakes' bound of 600 ps from the reset pin, and the ECO's functional
  constraints bound them so. ``bresp[0]`` and ``rresp[0]`` stay 0.

The interface's sections "Responses" and "Outputs forced low at once" give
the rule, and the specification's section "Register port" gives the logic
behind it.

How it was made
~~~~~~~~~~~~~~~

Release 1.3 is a functional ECO on release 1.2's routed top. Release 1.2's
RTL, scripts and layouts stay as they are at commit 98de079, so ``make``
still builds release 1.2's top byte for byte.

- **Patched sources.** The RTL change is the patch ``eco/rtl.patch``, which
  ``make`` applies to a copy of the sources under ``build/eco/src``. The
  bench changes are a patch too, applied to the same copy.
- **Patched synthesis.** The patched RTL is synthesized (``make
  synth-eco``) to give the changed cones and the reference for equivalence.
- **ECO stage.** The stage reads release 1.2's routed top. It copies the
  patched synthesis's cone of the new flop (29 gates and the flop), gates
  each response pin with its valid at the valid's port buffer, adds a port
  buffer at each of ``bresp[1]`` and ``rresp[1]``, and removes the two tie
  cells that drove those pins. The five start registers that the cone reads
  each get an isolation buffer for the new loads. The 40 new cells sit in
  the nearest free sites, some 45 um from the register unit, with every
  start cell locked. The changed nets, and the start nets with wire on M1 or
  M2 over a new cell's pins, are routed with every other wire held as it
  lies (125 nets, of which 120 changed). The stage then mends two slew misses by
  threshold flavour on the same footprint, fills, and writes its database
  and views into a folder of its own, so that release 1.2's final files are
  never overwritten. Release 1.3's hand-off views come from the ECO's
  database.
- **Scan.** ``slverr_q`` is a scan flop on ``cfg_clk``, stitched into the
  top's chain 7, which holds the top's ``cfg_clk`` registers, at its nearest
  link. Chain 7 grows by one flop, and the shift simulation, the chain check
  and the hand-off's chain order follow it.
- **Sign-off.** The ECO has its own sign-off configuration with the top's
  locked limits. Its ``[frozen]`` table starts from release 1.2's routed top
  and keeps ports, pins, pin order, outline and placement, with the new flop
  listed as an exception for the clock tree and the two tie cells for
  placement. Its goals are that no start cell moves, that only the two tie
  cells are removed, and bounds on the cells added and the nets rerouted.
  Equivalence compares the ECO's netlist with the resynthesized patched RTL,
  and the RTL check reads the patched Verilog. ``make signoff`` still runs
  release 1.2's configurations on the rebuilt release 1.2 layouts.
- **CI.** The top's function checks (bench, coverage, mutants) run on the
  ECO's configuration, which is the released top from release 1.3 on, and
  the ECO stage runs after the top's routing.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Top sign-off, whole run
     - PASS, 29 checks
     - PASS, 29 checks (release 1.2's top, rebuilt byte for byte)
   * - ECO configuration, whole run
     -
     - PASS, 30 checks (this run writes the record)
   * - ECO configuration, ``--release``
     -
     - PASS, 31 checks
   * - Cells added by the ECO
     -
     - 40
   * - Cells removed by the ECO (bound 2)
     -
     - 2
   * - Start cells moved
     -
     - 0
   * - Nets rerouted
     -
     - 120 (bound 125)
   * - Flops in the top's chain 7
     - 173
     - 174
   * - Setup slack, every mode and corner
     - +18.6 ps (estimate)
     - +18.0 ps (estimate)
   * - Hold slack, every mode and corner
     - +4.1 ps (estimate)
     - +6.2 ps (estimate)
   * - ``bresp[1]``, ``rresp[1]`` from either reset pin (limit 600 ps)
     -
     - 497.8 ps, 484.6 ps (SS)
   * - Line and branch coverage, top
     - 99.6%, 99.3%
     - 99.6%, 99.3%
   * - Mutants caught, top (all, control)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - ``make signoff``, elapsed
     - 3,126 s
     - 4,644 s, with CI and DRC draws beside it; ``signoff-release`` 1,679 s
   * - CI dry run, elapsed
     - 1,831 to 1,961 s
     - 2,001 s, 24 of 24 steps

The run record "Release 1.3" gives the ECO's plan against what it did,
the frozen and equivalence results, the DRC draws and the before-and-after
table against release 1.2.

Known weaknesses at release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A response that waits for its ready when a reset of the shortest allowed
  length begins (``cfg_rst_n`` 1.6 ns, ``core_rst_n`` 0.85 ns) shows again
  for up to one ``cfg_clk`` cycle after the pin rises, before the
  configuration synchronizer's reset reaches the port. Release 1.2 does the
  same. ``make bench-reset-pending`` fails on it, 4 of 4 cases, and it stood
  in ``signoff/pending``. Release 1.4 mends it.
- The register unit's channels have no free site, so the ECO's cells sit
  some 45 um away. The valids' flops keep their loads, but five start
  registers gained an isolation buffer's branch, and one of them
  (``state[1]``) took the LVT flavour for a 0.3 ps slew miss.
- The route rerouted 54 unchanged start nets whose M1 or M2 wire lies over a
  new cell's pins. The new wires changed the coupling of many unchanged
  nets, so the clock insertions grew by up to 5 ps and the flat
  ``up_ready`` setup fell from +6.1 to +3.7 ps at SS.
- Sign-off's DRC checks the ECO's layout in draws of 175 of its 874
  windows. Every window that holds an ECO cell or a rerouted net is in one
  of eight draws, but the windows that hold none are checked only as far as
  those draws reach (the run record gives the count).
- Idle power was not measured again on the ECO's layout (release 1.4
  measures it on its own).
- The bench's check of the access raised in the first cycle after a reset
  reports the edge at which it is accepted, and fails only on a wrong
  response, not on a later edge (it fails from release 1.4 on).
- The four-state reset check makes no register access, so for the response
  pins it finds unknowns only.
- The draw of top mutants put none in the new logic. Twenty hand-made
  mutants of it were run against the design's runs: 18 fail a run, and the
  other two change only the reset value of ``slverr_q``, which every accept
  overwrites before a valid can rise.

Release 1.2
-----------

Release 1.2 is commit 98de079. A fresh clone of that commit ran ``make
signoff`` and ``make signoff-release``, both levels passed both, and a dry
run of CI on the same commit passed 22 steps of 22. The before-and-after
table against release 1.1 is in the run record "Release 1.2". The commits
after it change only the README, the documents and the run records. The
changes, each with its reason:

- **``cfg_clk`` within 450 ps of the ``core_clk`` pin.** A lane's
  configuration clock passed two clock muxes, the top's configuration root
  mux and the lane's own, and the top's own ``cfg_clk`` registers were
  balanced 20 to 30 ps after the lanes'. The lanes' configuration gates now
  take the divider's output ahead of the top's mux (every lane selects
  ``scan_clk`` at its own mux in test), the divider flop drives its buffer
  from its inverting output, the clock stage takes the tree builder's
  balancing buffers off the divider's output, and the top's own ``cfg_clk``
  registers run 67 ps ahead of the lanes' as a scheduled offset. The route
  stage delays each lane's ``cfg_clk`` pin to the latest lane's plus one
  buffer, so that every lane's own paths between ``cfg_clk`` and
  ``core_clk`` keep their hold at FF. The latest ``cfg_clk`` register is now
  412.8 ps after the ``core_clk`` pin (481.1 ps in release 1.1), and the
  pending row is gone. The parts table and the three steps are in the skew
  schedule.
- **``cfg_clk`` is declared in test modes (review U1).** In ``shift`` and
  capture the lanes' gates and ``cfg_clk`` pins now carry the divider's
  output, so the shift constraints generate ``cfg_clk`` there too. With
  release 1.1's shift constraints on the new layout, sign-off's constrained
  check finds the four lanes' ``cfg_clk`` pins unclocked and their chain 6
  heads unconstrained. With the new ones it passes. The top's ECO stage also
  pads the lanes' register and reset inputs that flat ``shift`` timing finds
  short of hold.
- **A short configuration reset resets every lane (review U2).** A
  ``cfg_rst_n`` pulse seen by one edge while a lane's gate was closed left
  that lane's ``CTRL``, ``ADAPT_EN`` and ``GAIN``. The top now holds the
  lanes' ``cfg_rst_n`` until each lane has sampled it on its opened gate,
  and releases its own configuration reset, with ``awready``, ``wready`` and
  ``arready``, only with the lanes' banks. The top bench's ``reset_cfg`` run
  ends with one-edge ``cfg_rst_n`` and ``core_rst_n`` pulses while every
  gate is closed, reads every lane's bank back and checks that an access in
  the first cycle after the reset is accepted only once every bank has left
  reset. It fails on release 1.1's top (71 errors) and passes now, and
  ``make bench-mutants`` shows it failing on the plan's first form, in which
  the port opened at the top's own release. The interface gives one minimum
  ``cfg_rst_n`` pulse, 1,548 ps.
- **Tests.** The window-after-reset case sweeps the window over every core
  cycle of a word and now catches its bad input in all 13 seeds. The top
  bench's time-0 search accepts the zero history word that a lane which
  re-centred after the window's first marked word starts with, as the
  specification says. Seed 13 of ``reset_core`` had failed on it on the
  real RTL since release 1.0. The top's mutants were drawn again on the new
  RTL: 29 of 30 and 19 of 20 caught, with the same two survivors as before
  (top 4 and top 94).
- **DRC coverage.** Further DRC draws ran on the release 1.2 top. The
  windows still unchecked are counted under `Known weaknesses at release
  1.2`_.

The lane's RTL and layout are unchanged from release 1.1. The top's RTL
changed in its clock unit alone, and the top was rebuilt from its scripts.
Release 1.1 still builds from its commit: a fresh clone of 822d7ce built
both levels to GDS with final DEFs equal, byte for byte, to its release's.

State at release 1.2
~~~~~~~~~~~~~~~~~~~~

RTL freeze was declared at commit 4a25c67. The lane's RTL has not changed
since. The top's clock unit changed in commit 8264fb9, for the short-reset
run that release 1.1 answers, and in commit c709d98, for the configuration
clock and reset of release 1.2. The outlines are 106.110 x 135.000 um for the
lane and 457.002 x 181.980 um for the top, derived in the constraints and
floorplan chapters.

The lane's eleven bench runs and the top's twelve pass sign-off's bench
check. The lane bench expects only the history that the specification's
one-edge synchronizer uncertainty allows, and its ``history`` run returns
the converter during a clock stop. The top's ``reset_core`` run ends with a
core reset seen by one edge while the lanes' gates are closed, and with
windows raised during a reset and at every core cycle of a word after it.
Its ``reset_cfg`` run ends with one-edge configuration and core resets while
the lanes' configuration gates are closed, and checks every lane's bank and
the port's first accepted access after each. The lane's converter run steps
the converter's return across the window opening (run record "Lane bench:
converter return stepped across the window opening"), and its stop run
checks the fall of ``win_busy`` after a stop before time 0 to the cycle.

Every mutant that survived the benches is answered (run records "Directed
runs for lane mutant 2 and top mutants 18 and 109", "Lane mutant 4: clear
and reset proof" and "Top mutant 94: proof and bench watch"):

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Mutant
     - Change
     - Answer
   * - lane 2
     - the FIFO's ``primed`` set at every edge
     - test: the lane's converter start run, with a return 2 edges before
       the first read slot
   * - lane 4
     - the gain stage's ``x2_valid`` not cleared
     - proof: no output changes (``make proof-lane-clear``, ``make
       proof-mutant-lane4``)
   * - lane 110
     - the sequencer ignores the held opener
     - test: the lane's stop run
   * - top 18
     - lane 1's ``busy`` ignores two stages
     - test: the top's close run reads lane 1's ``STATUS`` around a drain
   * - top 94
     - column 2's copy ignores the reader
     - proof that the condition never arises (``make proof-copy-slots
       proof-copy-frame``), and a bench watch of it in all twelve top runs
       (``make watch-copy``)
   * - top 109
     - lane 0 blind at every ``win_start``
     - test: the top's converter run, converter 0 back just before
       ``win_start``
   * - top 4 (release 1.1's draw)
     - lane 3's row-0 bank without its reset to identity
     - test: the top's registers run reads every lane's row 0 after
       power-on, which fails on the mutant from an unknown start in the
       four-state simulator. From the starts that sign-off uses the DLMS
       pipeline reloads the identity, so sign-off still counts it

The numbers but top 4 are those of release 1.0's draw. The top's RTL changed
in releases 1.1 and 1.2, which redrew its mutants, and 4 and 94 are the two
survivors of release 1.2's draw. ``make bench-mutants`` shows each mutated
file failing its directed run. Sign-off still counts lane 4, top 94 and top 4
as survivors, because it takes no proof of the project's and starts its runs
from known states.

Both routed netlists are proved equal to their RTL. The project's own checks
pass, each also shown failing on a bad input by ``make checks-selftest``:
clock insertion, skew, the divider's offset and the top's ``cfg_clk`` offset
against the lanes', hold buffers, SLVT share, starting utilization and
channels, the flat IR sum, idle power, scan shift through every chain, no
unknown control output after reset, and flat timing in ``func``, ``shift``
and scan capture at both corners with the worst path of each figure (run
records "Flat timing with the worst path of each figure" and "Sign-off after
the release: mutants answered, scan capture timed"). The exceptions from
``u_clk_rst.cfg_hold_n``, paths inside one clock, are proved by a formal
model of the top (``make proof-cfg-hold``, in CI, with its bad inputs). The
hand-off set of both levels is built by ``make handoff``, with its bad
inputs. ``signoff/pending`` is empty.

Known weaknesses at release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The proofs for lane 4 and top 94 rest on assumptions that are argued and
  not proved: the window rule's reset part and the lane's view of
  ``win_open`` through its clock gate for lane 4, and the lanes' sample
  timing, one clock for capture and copy, and the window controller's last
  half for top 94. The lane and the top are proved in separate models.
  ``make proof-copy``, the earlier whole-top attempt, still fails at its
  time limit and is kept as a listed miss.
- Lane 2 is caught only where the word under the centre pointer is the
  frame's marked word. Elsewhere it equals a FIFO whose running flag crosses
  1 or 2 edges later, which no check at the ports separates. The catch rests
  on the specification's statement of the crossing's timing, which a
  zero-delay simulation never shows late.
- The top bench's check that no access is accepted while a lane's bank is
  in reset is a lower bound on the accepting edge, taken from the
  interface's timing, not a look at the lanes' own synchronizers. It does
  not check that a waiting request is accepted exactly at the first edge
  allowed. That the lanes' gates are closed at each short pulse rests on the
  run's timing (20 cycles after the last access), not on a check. The new
  reset hold and gate tail registers drew no mutant in sign-off's draw, so
  only the directed run and the ``cfg_hold`` proof test them.
- The top bench's window-after-reset case catches a window controller left
  on the top's reset with a time-0 bound of 4 edges, which was measured. For
  a window opened from idle the bench allows time 0 in either of two frames,
  so a lane that ignored ``win_start`` passes windows opened from idle and
  is caught by the windows raised during a reset and by the ``align``,
  ``converter``, ``random`` and ``close`` runs. The time-0 search accepts a
  zero history word ahead of time 0 for any lane, so a fault that dropped
  the leading lane's history could pass it unless another check sees it.
- The top's own ``cfg_clk`` registers run 67 ps ahead of the lanes', a
  scheduled offset, and each lane's ``cfg_clk`` pin is delayed to the latest
  lane's. A lane's own paths from ``cfg_clk`` into ``core_clk`` keep 24.5 ps
  of hold at FF in flat timing, against 41.6 ps in release 1.1.
- The lanes' shift views agree with flat timing but are not read by the
  top's flow or sign-off. The router's timer keeps one set of delays for a
  cell in a corner, and sign-off takes one view of a block a corner. Flat
  timing in ``shift`` stands in (run record "Lanes' shift views at the
  top").
- Sign-off's DRC deck runs on 175 of the top's 874 windows a run. On the
  release 1.2 layout the whole runs' draw and seeds 17 to 24 all passed and
  cover 489 windows together (``$PYTHON_EXE scripts/drc_windows.py`` on the
  runs' folders), so 385 windows have not been checked.
- The tester's window for the chain inputs, counted from the ``scan_clk``
  pin, is 654.4 ps to 9,789.2 ps after the edge (603.2 ps to 9,794.2 ps in
  release 1.1). Timed against the top's constraints with ``scan_en``
  released, as the integration figures are, lane 0's ``scan_in[12]`` shows
  -12.8 ps of hold at SS. Sign-off and the flat check, with ``scan_en`` held
  at 1, find +24.7 ps and +16.1 ps.
- Sign-off has no scan capture mode. The flat timing check times capture
  (``constraints/rxfe_top.capture.sdc``), and its worst paths are those of
  ``shift``, because the timer checks both inputs of the kit's scan flop in
  either mode.
- The lane bench allows the late edge of the synchronizer while the clock
  runs, as the specification does, so a late flag is caught only in the
  windows that return the converter during a clock stop. A return within 8
  cycles of a core reset's end has no prediction, and no run reaches it.
- The top's ``cfg_hold_n`` exceptions bound the path to one cfg period
  while the first capturing ``cfg_clk`` edge comes one core period after
  launch. The proof shows that the rise changes no timed endpoint except the
  synchronizers' first stages, which take it asynchronously.
- The lane has 62,355 cells against the plan's 73,000 and the top 14,330
  against 30,000. The 11-tap lane, the largest accepted ``TAPS``, cannot
  reach the estimate, and the top needs about 8,300 synthesized cells. No
  logic was added to reach the estimates.

Release 1.1
-----------

Release 1.1 is commit 822d7ce. A fresh clone of that commit ran ``make
signoff`` and ``make signoff-release``, both levels passed both, and a dry
run of CI on the same commit passed 22 steps of 22. The before-and-after
table against release 1.0 is in the run record "Release 1.1". The commits
after it change only the README and the run records. The changes, each with
its reason:

- **``cfg_clk`` insertion counted from the ``core_clk`` pin.** ``cfg_clk``
  has no pin of its own, so its insertion delay now counts from the
  ``core_clk`` pin, as sign-off and an integrator count it, in the
  specification, the clock check, the skew schedule and the integration
  notes. Counted so, release 1.0 reached 577.4 ps against 450 ps.
  ``core_clk`` now enters on the north edge over the clock unit, the
  divider takes ``core_clk`` ahead of the root mux (off the scan chains),
  and the lane's ``cfg_clk`` port lost a root buffer: 481.1 ps. The target
  is still missed and stays pending. The parts of the way and the five
  attempts are in the skew schedule. The ``cfg_clk`` domain now runs 40 ps
  ahead of ``core_clk``, a scheduled offset with its cost timed there.
  ``core_clk`` insertion fell from 591.0 to 508.4 ps.
- **SRAM timing checks derated.** The SRAMs' setup and hold requirements now
  grow by 10% with their delays, in every mode and in the flat check. The
  worst hold at an SRAM input at FF is +7.2 ps (estimate).
- **A short core reset resets every lane.** A core reset seen by one edge
  left a lane whose clock gate was closed unreset, with its offsets and
  coefficients kept. The top now stretches its own reset by one edge, holds
  the lanes' core reset until each lane has sampled it on its opened gate,
  and holds the window controller until the lanes leave reset. The top
  bench's ``reset_core`` run ends with such a pulse. It fails on release
  1.0's top and passes now. The interface gives one minimum pulse, 807 ps.
- **``up_valid`` at a reset.** The interface and the integration notes name
  the outputs that a reset forces low at once, asynchronously to the
  receiver's clock, with their bounds from the reset pin (``up_valid``
  500 ps, the AXI4-Lite handshakes 600 ps), and the constraints bound
  exactly that.
- **Documents agree with the build.** The lane outline table is generated
  from the floorplan stage of the signed-off synthesis (57,594 cells, a die
  of 106.110 x 135.000 um), and the risk-path tables name the commit and
  stage runs that they come from. The review table has the review's rows T1
  to T8.
- **Tests check what the specification says.** The lane bench expects only
  the history that the synchronizer's one-edge uncertainty allows, and its
  new ``history`` run reaches the zero-history case. The top's ``align`` run
  drives and checks every phase step that it names.
- **DRC coverage.** Further DRC draws ran on the release 1.1 top. The
  windows still unchecked then are counted in the run record "Release 1.1".

The lane's RTL is unchanged and its layout was rebuilt from clock tree
synthesis only (the ``cfg_clk`` root buffer). The top's RTL changed for the
short-reset run alone. The top was rebuilt from its scripts.

Release 1.0
-----------

Release 1.0 is commit f69ed53. A fresh clone of that commit ran ``make
signoff`` (both levels rebuilt to GDS, a whole sign-off run of each with
``--record``, every own check, the hand-off set and its bad inputs) and
``make signoff-release`` (``signoff run --release`` on each level). Both
levels gave SIGNOFF PASS in both. The final DEF of each level equals the one
of the earlier builds byte for byte. The run, its elapsed time and a
before-and-after table are in the run record "Release 1.0". A dry run of CI
(``.ci/run`` in a clean clone) passed on the same commit, 17 steps of 17.

``make handoff`` writes the integrator's set of each level into
``build/handoff/rxfe_top/`` and ``build/handoff/rxfe_lane/``: merged GDS,
abstract, Liberty at SS, TT and FF in ``func`` and ``shift``, the routed
netlist and one with supplies, SPEF and resolved constraints, with a
manifest that marks the estimates. The integration notes are the
integrator's guide.
