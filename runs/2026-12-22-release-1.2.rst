Release 1.2
===========

Release 1.2 is commit 98de079, tagged ``v1.2``. It brings the ``cfg_clk``
insertion delay within its limit and fixes the configuration reset of a
gated lane. Both levels were built and signed off from a fresh clone of that
commit, in a new and empty build folder, with::

    make signoff SIGNOFF_CORES=8
    make signoff-release SIGNOFF_CORES=8

``make signoff`` rebuilt both levels from synthesis to GDS and their views,
ran the sign-off command whole on each level with ``--record``, ran every one
of the project's own checks, and built the hand-off set with its bad inputs;
it took 3,126 s (22:58:25 to 23:50:31, beside the CI dry run and DRC draws).
``make signoff-release`` then took 1,547 s. Both levels passed in
both::

    SIGNOFF PASS rxfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rxfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed, the clock check with no open item. The final DEFs
equal those of the working build, byte for byte (top ``5fc58159...``,
lane ``07df79e7...``, the lane's as in release 1.1). A dry run of CI
(``.ci/run`` in a clean clone of 98de079, empty home) passed 22 steps of 22 in 1,961 s,
and a second one of 29144f1, which adds the README and records, passed
22 of 22 in 1,831 s.

Release 1.1 still builds from its tag: a fresh clone of ``v1.1`` built both
levels to GDS in 390 s with final DEFs equal, byte for byte, to release
1.1's (top ``8242259c...``, lane ``07df79e7...``).

``cfg_clk`` insertion
---------------------

Release 1.1 reached its latest ``cfg_clk`` register 481.1 ps after the
``core_clk`` pin at SS, at the top's own registers, with the lanes' at 439.6
to 462.2 ps (flat). A lane's clock passed the top's configuration root mux
and then its own, and the tree builder balanced every ``cfg_clk`` register
together, the top's 330 ps below the mux. Three steps were judged with
``make clock-parts`` on the finished layout:

1. The lanes' gates take the divider's output ahead of the top's mux, and
   the divider flop holds the inverse of the clock, so its inverting output
   drives the buffer with no inverter. The tree builder still put three
   buffers between the divider's buffer and the mux and lane 2's gate: top
   394.2 ps, lanes 379.4 to 390.2 ps.
2. The clock stage takes those buffers off. Top 340.7 ps, lanes 315.6 to
   385.7 ps, but lane 2's configuration registers then clocked 170 ps ahead
   of its core registers::

       core_clk to cfg_clk setup, lane to lane: slack -2.1 ps, u_lane2/u_dp.u_offset.estimate[95] to u_lane2/u_regs.reg_rdata[30]
       cfg_clk to core_clk hold, lane to lane: slack -8.4 ps, u_lane2/u_regs.mu[1] to u_lane2/u_dp.u_dlms.half[27]   (FF)

3. The route stage delays each lane's ``cfg_clk`` pin to the latest lane's
   plus one buffer (lane 0 one buffer, lane 1 three, lane 2 five, lane 3
   one). Top 340.6 ps, lanes 397.0 to 412.3 ps, every crossing closed.

The clock check on the final layout::

    PASS top cfg_clk insertion: 412.8 ps at u_lane2, limit 450 ps
    PASS block cfg_clk skew: 80.0 ps over the top's and the lanes' registers, limit 120 ps
    PASS cfg_clk offset from core_clk: -94.1 ps, scheduled -94.0 ps, limit 15 ps
    PASS top cfg_clk offset from the lanes: -68.8 ps, scheduled -67.0 ps, limit 15 ps

The schedule's divider line is now -441 ps and its domain line -94 ps, both
what the tree realizes, and a new line puts the top's own ``cfg_clk``
registers 67 ps ahead of the lanes'. The clock check reads that line
(``@cfg_clk:top``) and fails on a bad one in ``make checks-selftest``. The
pending row is removed.

Test modes (review U1)
----------------------

In ``shift`` and capture the lanes' gates and ``cfg_clk`` pins now carry the
divider's output. Release 1.1's shift constraints on the new layout fail
sign-off's constraint check (early run on the placed top)::

    FAIL  constrained  17 of 19 items passed
        fail clock/shift: 4 register clock pins have no clock: u_lane0/cfg_clk, u_lane1/cfg_clk, u_lane2/cfg_clk, u_lane3/cfg_clk
        fail endpoints/shift: 4 endpoints are unconstrained: u_lane0/scan_in[6], u_lane1/scan_in[6], u_lane2/scan_in[6], u_lane3/scan_in[6]

The shift constraints now generate ``cfg_clk`` on the divider's buffer, with
a sign-off entry of 20 ns, and the same run passes (``sdc``,
``constrained``, ``exceptions``, ``clocks``), as does CI's early run. Flat
timing in ``shift`` then found the lanes' register and reset inputs short of
hold, because the top's configuration registers run ahead on ``scan_clk``
too and the lanes' views refer those ports to the ``cfg_clk`` pin::

    FAIL shift slow hold: worst slack -28.6 ps   u_axil_regs.reg_req[0] to u_lane0/u_regs.ack_q
    FAIL shift slow hold: worst slack -18.2 ps   u_clk_rst.lane_cfg_hold_n to u_lane2/u_cfg_rst.stage1

The ECO's flat shift stage now times every lane register and reset input as
well as the chain heads, and pads those under 15 ps (lane 0's ``reg_req``
three buffers, ``reg_wdata[5]`` one, the ``cfg_rst_n`` pins one or two).
Flat timing passes in every mode, with 6 unconstrained endpoints, the first
stages of the reset synchronizers, as before.

Configuration reset (review U2)
-------------------------------

The top bench's ``reset_cfg`` run now ends with a one-edge ``cfg_rst_n``
and a one-edge ``core_rst_n`` for each lane while every gate is closed,
reads the bank back after each and checks that no access is accepted before
every lane's bank has left reset. On release 1.1's top (its RTL with this
bench, ``+seed=3``) it fails with 71 errors::

    ERROR ... lane 2 keeps 10 registers through a one-edge cfg_rst_n            (16 such lines)
    ERROR ... register 0x804 reads 0x00050700, expected 0x00010a01 (mask 0x000f0f01)   (44)
    ERROR ... register port accepts a read at edge N, before edge M at which every lane bank has left reset   (10)
    ERROR ... register port accepts a write at edge 5481, before edge 5487 at which every lane bank has left reset   (1)

The top now holds the lanes' ``cfg_rst_n`` until one ``cfg_clk`` edge after
its synchronizer releases, keeps the gates open 3 edges longer, and releases
its own configuration reset and the port's ready outputs at the edge at
which the lanes' banks leave reset. The run passes. On the plan's first form
(``tests/cases/cfg_port_early``: lanes held, port released at the top's own
release) it fails on 11 lines of the access check, the first::

    ERROR cycle 59: register port accepts a read at edge 59, before edge 65 at which every lane bank has left reset

After a one-edge ``cfg_rst_n`` the first access is accepted 14 core cycles
after the release (8 before), after a one-edge ``core_rst_n`` 25 (19). The
interface gives one minimum ``cfg_rst_n`` pulse, 1,548 ps (a ``cfg_clk``
period and the synchronizer flop's setup and hold). The ``cfg_hold`` proof
gains two properties, ready outputs low while a lane's synchronizer holds
its reset, and every lane reset since the top's synchronizer fell at the
top's release, each failing on ``cfg_port_early`` (``make
proof-cfg-hold-selftest``).

Tests
-----

The window-after-reset case now sweeps the window over every core cycle of
a word after the reset. On ``tests/cases/window_after_reset`` it fails in
all 13 seeds of ``reset_core`` (it failed in 7 before); the real RTL passes
all 13. Seed 13 had failed on the real RTL since release 1.0: lane 3 led
the window start, lanes 0 to 2 re-centred just after frame 17's marked word
and took frame 18 with a zero history word, as the specification says, and
the bench's time-0 search tried frame 18 only with a real word. The search
now accepts either, and seeds 1 to 30 of ``reset_core`` pass.

The top's mutants were drawn again on the new RTL: 29 of 30 and 19 of 20
caught, the survivors top 4 and top 94 as before, and none in the new reset
logic.

DRC draws
---------

Sign-off's DRC deck runs on 175 of the top's 874 windows a run. On the
release 1.2 top the default draw (the working build's whole run and the
clean run's whole and release runs) and seeds 17 to 24 (``--only drc
--seed N``, 4 threads each) all passed. ``$PYTHON_EXE
scripts/drc_windows.py`` on their eleven folders counts 489 windows told
apart, so 385 windows of the release 1.2 top have not been checked.

Before and after
----------------

"Release 1.1" is its clean run's figures and, for the parts and crossings,
``make clock-parts`` run on its layouts. "Release 1.2" is this run's, or the
same script on its layouts. Estimates rest on the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Latest ``cfg_clk`` register, SS, flat
     - 481.1 ps (top's own)
     - 412.3 ps (lane 2)
   * - Top's own ``cfg_clk`` registers, latest
     - 481.1 ps
     - 340.6 ps
   * - Lanes' ``cfg_clk`` registers, latest, flat
     - 439.6 to 462.2 ps
     - 397.0 to 412.3 ps
   * - Parts to lane 2: pin to divider, divider, gate, top's tree, lane's tree
     - 30.1, 88.0, 174.7, 2.5, 166.9 ps
     - 30.0, 82.9, 30.4, 105.2, 163.8 ps
   * - Parts to the top's latest: pin to divider, divider, mux, top's tree
     - 30.1, 88.0, 33.1, 330.0 ps
     - 30.0, 82.9, 34.5, 193.2 ps
   * - ``core_clk`` insertion
     - 508.4 ps
     - 509.1 ps
   * - Skew: top ``core_clk``, block ``core_clk``, block ``cfg_clk``
     - 42.2, 42.7, 47.6 ps
     - 53.5, 53.5, 80.0 ps
   * - Offsets: divider, ``cfg_clk`` domain, top against lanes
     - -456 (0.8 off), -40 (1.2 off), none
     - -441 (0.0 off), -94 (0.1 off), -67 (1.8 off)
   * - ``core_clk`` into ``cfg_clk`` setup at SS, lane / top
     - +97.2 / +135.9 ps
     - +67.2 / +74.0 ps
   * - ``cfg_clk`` into ``core_clk`` setup at SS, lane / top
     - +116.0 / +117.7 ps
     - +154.1 / +241.8 ps
   * - ``core_clk`` into ``cfg_clk`` hold at FF, lane / top
     - +58.2 / +44.1 ps
     - +76.4 / +96.4 ps
   * - ``cfg_clk`` into ``core_clk`` hold at FF, lane / top
     - +41.6 / +101.8 ps
     - +24.5 / +78.7 ps
   * - ``cfg_clk`` top into lanes, setup SS / hold FF
     - +152.4 / +130.3 ps
     - +167.4 / +72.1 ps
   * - ``cfg_clk`` lanes into top, setup SS / hold FF
     - +371.0 / +156.3 ps
     - +350.4 / +300.1 ps
   * - Top sign-off setup / hold (estimates)
     - +10.0 / +4.7 ps
     - +18.6 / +4.1 ps
   * - Flat func setup SS / hold FF
     - +5.7 / +7.2 ps
     - +6.1 / +6.6 ps
   * - Flat shift hold SS / FF
     - +31.6 / +7.2 ps
     - +16.1 / +6.6 ps
   * - Top hold buffers
     - 3.32%
     - 4.52% (1,199 buffers)
   * - Top cells as placed
     - 14,506
     - 14,330
   * - Top IR drop VDD / VSS, both levels (estimates)
     - 1.43% / 1.29%, 1.80%
     - 1.38% / 1.18%, 1.74%
   * - Idle power
     - 4.8%
     - 4.7%
   * - Top coverage, lines / branches
     - 99.6% / 99.3%
     - 99.6% / 99.3%
   * - Top mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

Unchecked or weak
-----------------

- A lane's own paths from ``cfg_clk`` into ``core_clk`` keep 24.5 ps of hold
  at FF (41.6 ps in release 1.1), since the lanes' ``cfg_clk`` now runs 94 ps
  ahead of ``core_clk`` on average.
- With ``scan_en`` released, as the integration figures are timed, lane 0's
  ``scan_in[12]`` shows -12.8 ps of hold at SS against the top's
  constraints; sign-off and the flat check, with ``scan_en`` at 1, find
  +24.7 ps and +16.1 ps. The tester's window, counted from the pin, is now
  654.4 ps to 9,789.2 ps after the edge (603.2 to 9,794.2 ps in release 1.1).
- The access check in ``reset_cfg`` is a lower bound from the interface's
  timing, not a look at the lanes' synchronizers, and the closed gates at
  each short pulse rest on the run's timing. The new hold and tail
  registers drew no mutant.
- 385 of the top's 874 DRC windows were in no draw.
