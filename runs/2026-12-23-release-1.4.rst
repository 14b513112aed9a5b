Release 1.4
===========

Release 1.4 keeps every output that a reset forces low at once low until
the register behind it has taken the reset, for every pulse of at least the
shortest length, and raises the shortest ``core_rst_n`` to 1,548 ps. It is
made as a second functional ECO, on release 1.3's routed top (commit
fb3da3b), with the RTL and bench changes as one further patch each in
``eco/``, applied after release 1.3's to a copy of its own. The lanes are
not touched, and releases 1.2 and 1.3 build as released.

The ECO's plan
--------------

The plan was set down from the patched RTL and release 1.3's routed
database. Its cell list is what ``flow/eco14/force.tcl`` was written to
add, and its bounds became the goals of ``signoff/rxfe_top_eco14.toml``.
The first runs of the stage changed it in three places, marked below.

The patch adds two register chains (``rst_force``) and changes three start
cells' inputs. Each chain's flops are the kit's asynchronous set and reset
flop with the set tied off, named as synthesis names them, and they keep the
RTL's polarity, so an inverter joins each flop's QN to the next D.

.. list-table:: Cells
   :header-rows: 1
   :widths: 50 10 40

   * - Cells
     - Count
     - Where
   * - Configuration chain flops (``u_clk_rst.u_cfg_force.chain[0:2]``)
     - 3
     - beside the configuration synchronizer, on its ``cfg_clk`` leaf
   * - Uplink chain flops (``u_up_force.chain[0:1]``), the last one LVT
     - 2
     - beside the uplink's force gate, on fb_clk leaves
   * - Inverters between stages
     - 3
     - beside their flops
   * - Tie cells of the flops' D and set pins
     - 7
     - beside their flops (first planned as one tie cell per chain; the
       repair then cloned tie cells named after the flops, so each pin got
       its own)
   * - Clear gates (OR2 of ``cfg_in_n`` and ``scan_mode``, NAND2 of the
       inverted ``core_rst_n`` and ``scan_mode``)
     - 2
     - beside the chains (first planned beside the force gates, whose rows
       have no free site; moved beside the synchronizer)
   * - The configuration force's NOR2 of the chain and ``cfg_wait_n``, and
       a BUFx12f for its 75 um to the force gate
     - 2
     - beside the synchronizer (the buffer was added when the QN of
       ``cfg_wait_n`` across 75 um missed the slew limit in the first run)
   * - NAND2 forming ``stage2 | scan_mode`` of the uplink's synchronizer, and
       the AND2 (LVT) that clears ``up_valid_q``'s next state with it
     - 2
     - beside the synchronizer, and beside ``up_valid_q``
   * - Repair buffers on new nets
     - up to 8
     - bound
   * - **Added, bound**
     - **30**
     -
   * - Start cells removed
     - 0
     - the chains replace no start cell
   * - Start cells moved
     - 0
     - every start cell is locked while the new cells are legalized

Three start cells keep their place and master and take a new net on one
pin. The register port's force gate ``_09928_`` (AO21) takes the new NOR2 on
A2 in place of the NOR2 that forms ``stage2 & cfg_wait_n`` for
``cfg_reset_n`` too, which keeps its other load. The uplink's force gate
``_09921_`` (AO221) takes the last flop's QN on A2 in place of the uplink
synchronizer's stage2. ``up_valid_q`` takes its next state through the new
AND2. Equivalence with the patched RTL proves the three edits.

.. list-table:: Nets
   :header-rows: 1
   :widths: 60 10

   * - Nets
     - Count
   * - New: one for each new cell's output
     - about 22
   * - Start nets whose loads change: the three clock leaves, ``cfg_in_n``
       at the synchronizer, ``scan_mode`` there and its inverse at the
       uplink, the inverted ``core_rst_n``, ``cfg_wait_n``'s and the uplink
       stage2's QN, the NOR2 net that the force gate leaves, ``up_valid_q``'s
       next state
     - 11
   * - Start nets with M1 or M2 wire over a new cell's pins, freed for the
       router as in release 1.3
     - up to 65
   * - **Rerouted, bound**
     - **100**

What the ECO did
----------------

``make force-eco`` (``flow/eco14/force.tcl``, then release 1.3's route,
splice and finish steps) added 22 cells: the 21 of the plan and one repair
buffer on the uplink chain's clear. It removed none and moved none, resized
none, moved three start pins, and routed 59 nets (33 changed, 26 start
nets freed over the new cells' pins), of which sign-off counts 55 as
rerouted. The stage's own timing, with every SDC of release 1.4, ended at
+13.6 ps setup and +6.0 ps hold with no limit miss.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Plan
     - Bound (goal)
     - Done
   * - Cells added
     - 21 and repair buffers
     - 30
     - 22
   * - Cells removed
     - 0
     - 0
     - 0
   * - Start cells moved
     - 0
     - 0
     - 0
   * - Nets rerouted
     - 33 and freed nets
     - 100
     - 55

The configuration chain sits some 20 um from the synchronizer (203 to
229 um by 149 to 168 um), in the nearest free sites, and the uplink's last
flop in the one free site beside its force gate. The stage is
deterministic: run again with the constraints of an earlier state, it wrote
the same final DEF (``83d4fb0a...``).

Three first-run findings changed the script before the layout above: the
QN of ``cfg_wait_n`` driving the configuration force's new NOR2 across
75 um missed the slew limit (the NOR2 and a BUFx12f now sit beside the
synchronizer); one tie cell a chain was cloned by the repair under the
flops' names (each tie pin now has a tie cell of its own); and the new
registers were first named with plain brackets, with which sign-off's
extraction lost every pin of the five flops (21 nets with partial
parasitics), while every start register's name holds escaped brackets.

Crossings, frozen and equivalence
---------------------------------

``make crossings-eco14-synth`` runs sign-off's crossing check on the
patched synthesis, written out unplaced, before the ECO stage. In ``func``
every item passes: ``reset/core_rst_n`` 7 crossings (the two synchronizers'
first stages and the five chain flops' clears), ``reset/cfg_rst_n`` 4 (the
configuration synchronizer and its chain), ``other/cfg_rst_n`` 103, as in
release 1.3, and no unlisted crossing. The chains were added to the two
reset entries; with them left out, the same check put the eight chain
crossings under ``other``. Its ``shift`` item lists 950 unlisted crossings,
because synthesis has no scan chains; the layout's run judges ``shift``,
and passes.

On release 1.4's layout, sign-off's ``crossings`` (the same counts),
``frozen`` (ports, pins, pin order, outline, placement and clock tree kept;
the five flops the only exceptions), ``equiv`` (2,686 registers, 180
outputs) and ``rtl`` pass, and ``make equiv-eco14`` proves the netlist
equal to the patched RTL.

Proof
-----

``make proof-force`` (``formal/force.sby``) proves, on ``clk_rst``,
``axil_regs`` and the whole ``fb_rdseq``, wired as the top wires them:

- ``prove_port``: each of the seven register-port outputs is low from a
  reset pin's fall until its registers have been cleared (42 s);
- ``prove_uplink`` and ``prove_reader``: ``up_valid`` likewise, with the
  uplink's and the clock unit's copies of ``core_rst_n`` up to one
  configuration period apart;
- ``prove_release``: the force differs from release 1.3's formula on the
  same stages only while a register behind it has not been cleared, or its
  own reset still holds it at 0, so it lets go no later;
- ``prove_chains``: no chain lets go on the edge that clears a held register;
- ``prove_gate``: the frame-buffer gate rule that the uplink proof assumes
  (``up_valid_q`` is clear after each of the first two edges after the gate
  opens), with the real window controller.

Pulses are at least 17 steps of 92.6 ps (1,574 ps), at any step, each reset
alone or both. The ``reach`` task reaches all 10 covers (each reset alone at
its shortest with a response held, both together, a held uplink beat, the
two synchronizers one edge and the full skew apart, the gate shut, release
1.4's port force differing from 1.3's while a response is held). The whole
target took 7 min. ``make proof-force-refuted`` fails on release 1.3's force
terms (``port_arready_low`` and ``uplink_valid_low`` at step 198), and
``make proof-force-selftest`` fails on four bad inputs: the configuration
chain one stage short (``port_chain_held``), ``up_valid_q`` without the
uplink synchronizer's clear (``uplink_valid_low``), every chain one stage
long (``uplink_force_not_later``), and a gate woken without ``fb_clear``
(``gate_wake_empty``).

The model has zero delay and no metastability, so it checks the outputs at
every step rather than at the receiver's edges against the force bound. A
configuration chain of two stages passes ``prove_port`` and
``prove_release`` too: it lets go on the edge that clears the port's
registers, and the third stage gives that edge a margin that the model
cannot show. With the uplink synchronizer's clear in place, release 1.3's
uplink term passes the uplink check as well, so the clear is the part of
the uplink fix that matters (review W2).

Function
--------

The top's function checks ran on release 1.4's configuration: 12 of 12
bench runs, lines 99.6% and branches 99.3% covered, 29 of 30 mutants caught
and 19 of 20 in control logic, with the survivors of release 1.3 (top 4,
and top 94's mutant of ``fb_xbar.v``, numbered 93 in this draw); four
mutants fell in the new logic, and all four were caught.

- The ``reset_cfg,reset_pending`` run applies 360 short resets (1,548,
  1,850, 2,220, 2,960 and 4,440 ps at 8 phases 185 ps apart, each reset
  alone and both together, with held write and read responses, and again
  with a held uplink beat), 0 with errors.
- ``make bench-eco14-on-release13``: the same run on release 1.3's RTL fails
  153 of 360 pulses, every one a pulse that one ``cfg_clk`` edge samples::

      27362.8 ns ERROR cycle 36977: forced output s_axil_bvalid high at 27362.8 ns, 1549 ps after the reset fell, before the port runs again at edge 36989
      109704.0 ns cycle 148249: 360 short resets, 153 with errors

- ``make bench-mutants``: the port released one ``cfg_clk`` edge late
  (``tests/cases/cfg_port_late``) fails the first-transfer check::

      49.3 ns ERROR cycle 67: first transfer after the reset, a read raised at cycle 40, is accepted at edge 67, the interface gives edge 65

- ``make check-reset-eco14``: the four-state reset simulation passes on the
  patched RTL and its synthesized netlist, 14 items each.

In simulation both synchronizers take a pulse at the same edges, so the
bench cannot tell release 1.3's uplink from release 1.4's; the proof covers
it.

Checks on release 1.4's layout
------------------------------

``make checks-eco14 check-layout-eco14 check-power-eco14`` passed: scan
shift through all 40 chains (the chain flops have no scan input and are not
counted, as the divider), hold buffers 4.51%, the clock check, flat timing
in ``func``, ``shift`` and capture at both corners, the IR sum, the
floorplan and scan targets, and idle power 4.7% of full load (4.34 of 92.76 mW of standard cells, an
estimate, since the SRAMs have a typical view only), the first measure of
it since release 1.2 (4.7%).

Before and after
----------------

Sign-off figures are from the whole runs with ``--record``; the release
1.3 column is its release run's.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup slack, sign-off, func SS / TT / FF
     - +18.0 / +116.5 / +164.1 ps
     - +17.6 / +115.8 / +163.5 ps
   * - Hold slack, sign-off, func SS / TT / FF
     - +31.6 / +17.7 / +6.2 ps
     - +31.8 / +17.4 / +6.0 ps
   * - Setup slack, sign-off, shift SS / TT / FF
     - +3,409.3 / +3,567.4 / +3,638.3 ps
     - +3,409.5 / +3,572.1 / +3,638.9 ps
   * - Hold slack, sign-off, shift SS / TT / FF
     - +27.6 / +15.1 / +6.2 ps
     - +25.6 / +17.4 / +6.0 ps
   * - Recovery and removal at the chains, func SS (worst)
     -
     - +220.6 / +315.4 ps
   * - Flat setup, func SS / FF
     - +3.7 / +158.9 ps
     - +4.4 / +158.7 ps
   * - Flat hold, func SS / FF
     - +31.9 / +9.6 ps
     - +31.9 / +9.4 ps
   * - Flat setup, shift and capture SS / FF
     - +3,089.3 / +3,516.8 ps
     - +3,089.3 / +3,517.2 ps
   * - Flat hold, shift and capture SS / FF
     - +20.7 / +9.6 ps
     - +21.4 / +9.4 ps
   * - ``core_clk`` insertion
     - 514.2 ps
     - 513.8 ps
   * - ``cfg_clk`` insertion
     - 414.0 ps
     - 415.8 ps
   * - Skew: top ``core_clk``, block ``core_clk``, block ``cfg_clk``
     - 50.5, 56.8, 77.1 ps
     - 50.5, 56.3, 77.9 ps
   * - Top ``cfg_clk`` registers, skew
     - 20.8 ps over 174
     - 20.6 ps over 177
   * - Scheduled offsets off (divider, ``cfg_clk`` domain, top against lanes)
     - 1.6, 1.3, 2.4 ps
     - 2.5, 0.8, 3.8 ps
   * - Clock slew at registers, TT (limit 60 ps)
     - 50.4 ps (``slverr_q``)
     - 50.4 ps (``slverr_q``)
   * - Hold buffers
     - 4.52%
     - 4.51%
   * - Static IR drop, top VDD / VSS
     - 1.384% / 1.179%
     - 1.385% / 1.179%
   * - Static IR drop, both levels
     - 1.750%
     - 1.750%
   * - Power at the workload, TT (full load)
     - 240.22 mW
     - 240.23 mW
   * - Idle power, share of full load
     - 4.7% (release 1.2's layout; not run on 1.3's)
     - 4.7%
   * - Cells as placed, top
     - 14,368
     - 14,390

DRC draws
---------

Sign-off's deck checks 175 of the top's 874 windows a draw. The seeds were
picked from the windows that each seed drew on release 1.3's layout, so as
to hold every window with a new cell or a rerouted net, and on release
1.4's layout they did, as below. The whole
run's own draw and seeds 34, 36, 37, 47 and 48 all passed on the working
build, and ``scripts/drc_windows.py`` on their six folders gives::

    drc_windows: 874 windows of 10 um, 421 drawn, 453 not drawn
    drc_windows: 45 windows hold one of 22 changed cells or 59 rerouted nets, 45 of them drawn

so every window that holds an ECO cell or a rerouted net was checked on
release 1.4's layout. The working build's final DEF (``83d4fb0a...``)
equals the clean run's. On the clean run's build, the whole run's draw and
seeds 34, 36, 37, 47, 48, 55 and 59 (``signoff run
signoff/rxfe_top_eco14.toml --only drc --seed N``, two threads each) all
passed again, with ``PASS drc 3 of 3 items``, and the same six folders give
the same counts. All eight give::

    drc_windows: 874 windows of 10 um, 497 drawn, 377 not drawn
    drc_windows: 45 windows hold one of 22 changed cells or 59 rerouted nets, 45 of them drawn

so 377 of the top's 874 windows are in no draw of release 1.4's layout.

Release run
-----------

Release 1.4 is commit 21b97cd. A fresh clone of that commit, in a new and
empty build folder with an empty home, ran::

    make signoff
    make signoff-release

``make signoff`` rebuilt the lane and releases 1.2, 1.3 and 1.4 of the top
to GDS, ran the crossing check on release 1.4's synthesis before its ECO,
compared the final DEFs of the lane and of releases 1.2 and 1.3 with the
released ones, built the hand-off set from release 1.4's database with its
bad inputs, ran the sign-off command whole on the lane and on release 1.4's
top with ``--record``, and then the project's own checks. It took 3,668 s
(11:54 to 12:56 UTC), beside a CI dry run for its first 38 minutes, and
ended with rc 0::

    build/lane/final.def: OK
    build/top/final.def: OK
    build/eco/top/final.def: OK
    SIGNOFF PASS rxfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxfe_top_eco14: 30 passed; not applicable: antenna, rebuilt, faults, record

Releases 1.2 and 1.3 rebuild byte for byte: lane ``07df79e7...``, release
1.2's top ``5fc58159...`` and release 1.3's top ``04fe6391...``, as in
``runs/released_defs.md5``. Release 1.4's final DEF is ``83d4fb0a...``, the
working build's. The crossing check on release 1.4's synthesis passed every
``func`` item; its ``shift`` item fails there as on every synthesized
netlist, because synthesis has no scan chains yet, and passes on the routed
layout in the whole run. The hand-off step ran before the whole runs, and
both manifests name ``release,1.4,commit,21b97cd`` with no ``-dirty``
suffix (W6). The hand-off self-test's three bad inputs failed as they must.

The own checks after the whole runs: scan shift through all chains of the
lane and of release 1.4's top, the floorplan and scan targets, hold buffers
and SLVT share, the clock check of both levels (``core_clk`` 513.8 ps,
``cfg_clk`` 415.8 ps, ``adc_clk`` 275.5 ps), flat timing in ``func``,
``shift`` and capture at both corners, the IR sum (1.750%), idle power
(4.7%, 4.336 of 92.762 mW), the four-state reset simulation on the RTL and
netlists of release 1.2 and release 1.4, the patched bench failing on
release 1.3's RTL (153 of 360 short resets with errors), and the force
proof (7 tasks in 454 s) and its failure on release 1.3's force terms. All
passed, with the figures of the tables above.

``make signoff-release`` then took 1,570 s, beside DRC draws, rc 0::

    SIGNOFF PASS rxfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxfe_top_eco14: 31 passed; not applicable: antenna, rebuilt, faults

The first clean run, of commit dba8711, built the same DEFs and passed both
whole runs, but its ``make signoff`` ended with rc 2 in the own checks:
``make checks`` also judges release 1.2's top, and its flat IR sum reads
release 1.2's whole-run report, which ``make signoff`` no longer makes
since it signs off release 1.4's top instead. In the clean build of
21b97cd the same target gives::

    FAIL flat_ir: input build/signoff/rxfe_top/report.json is missing
    flat_ir: FAIL, the check could not run

Commit 21b97cd runs the lane's checks, the RTL's and release 1.4's top's
instead, and changes nothing else.

CI
--

A dry run of CI (``.ci/run`` in a clean clone, empty home, its own build
folder) of 21b97cd passed 27 steps of 27 in 2,220 s, beside the clean run
for most of its time. A second one, of 397b878, which adds the
documents and records to 21b97cd, passed 27 of 27 in 2,366 s, beside
DRC draws of eight threads. A third, of a5d51b7 (records only), on an
otherwise idle machine, passed 27 of 27 in 2,326 s, against 2,001 s for
release 1.3's: the force proof takes 419 s of it, the top's function checks
332 s and both ECO stages 162 s. CI is some 9 minutes over the 30-minute
aim, and the force proof is the largest step.

Open
----

- The proof is a zero-delay model: it judges the outputs at every step from
  the pin's fall, not at a receiver's edges against the force bound, and
  takes no metastability into account. A configuration chain of two stages
  passes its properties too; the third stage is one edge of margin that the
  model cannot show.
- The model's pulses are whole steps of 92.6 ps, at least 17 (1,574 ps). A
  pulse of 1,548 ps that holds only 16 of the model's steps is not in the
  proof; it sees the same clock edges as a 17-step pulse that starts or ends
  one step further out, because no two edges of ``core_clk`` are 17 steps
  apart, but that equivalence is argued, not proved. The bench's sweep runs
  1,548 ps pulses.
- In simulation both core synchronizers take a pulse at the same edges, so
  the bench cannot tell release 1.3's uplink from release 1.4's (W2); the
  proof covers it.
- The timer does not time the chain flops' clear-to-output arcs, so
  ``constraints/rxfe_top_eco14.func.sdc`` bounds the path into the clear
  pins at 1,300 ps and leaves the rest of the shortest pulse for that arc.
- 377 of the 874 windows of release 1.4's layout are in no DRC draw.
- CI takes 2,326 s on an idle machine, over the 30-minute aim; the force
  proof (419 s) is its largest step.
- The weaknesses of releases 1.2 and 1.3 that the release notes list stand.
