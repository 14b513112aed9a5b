Release 1.1
===========

Release 1.1 is commit 822d7ce, tagged ``v1.1``. It fixes the faults that a
review of release 1.0 found. Both levels were built and signed off from a
fresh clone of that commit, in a new and empty build folder, with::

    make signoff SIGNOFF_CORES=8
    make signoff-release SIGNOFF_CORES=8

``make signoff`` rebuilt both levels from synthesis to GDS and their views,
ran the sign-off command whole on each level with ``--record``, ran every one
of the project's own checks, and built the hand-off set with its bad inputs;
it took 3,371 s (19:01:47 to 19:57:58, beside the CI dry run and, from its top whole run on, the release runs). To keep within the session, ``make signoff-release`` was
started in the same clone as soon as the lane's whole run had passed and the
top was built, beside the top's whole run, and took 1,725 s. Both levels
passed in both::

    SIGNOFF PASS rxfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rxfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rxfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every own check passed but one item, which the clock check reports as open
because ``signoff/pending`` lists it::

    OPEN top cfg_clk insertion: 481.1 ps at the top's own registers, limit 450 ps

The final DEFs equal those of the working build, byte for byte (top
``8242259c...``, lane ``07df79e7...``). A dry run of CI (``.ci/run`` in a
clean clone of 822d7ce, empty home) passed 22 steps of 22 in 2,087 s.

A first clean run, at commit 76d6244, passed ``make signoff`` in the same
way (both whole runs SIGNOFF PASS, 27 and 29 checks, with the same figures
and final DEFs), but a dry run of CI on that commit failed one step of 22:
the layout check still planned ``core_clk`` on the west edge. Commit 822d7ce
moves the plan to the north edge and changes nothing that the build reads,
and the release was made again from it.

Release 1.0 still builds from its tag: a fresh clone of ``v1.0`` built both
levels to GDS with final DEFs equal, byte for byte, to the release's.

Cause and fix
-------------

``cfg_clk`` insertion. ``cfg_clk`` has no pin of its own, and release 1.0
counted its insertion delay from the divider's output (349.9 ps). Counted
from the ``core_clk`` pin, as sign-off counts it, the clock check now fails
release 1.0's layout::

    FAIL top cfg_clk insertion: 582.4 ps at u_lane0, limit 450 ps

``make clock-parts`` gives the parts of the way, flat, at SS. The pin sat on
the west edge and took 134.3 ps to the divider, the divider 98.1 ps, the
configuration root mux and gate 79.8 ps, the top's tree 85.2 ps and the
lane's tree 179.8 ps. Five changes were judged after clock tree synthesis or
global route (the table of parts and the attempts are in the skew schedule
document): the pin moved over the clock unit (537.8 ps), the divider kept at
its own lead (508.8 ps), a one-level lane tree (no faster, dropped), the
divider ahead of the root mux as a fast flop off the chains with the lane's
port root buffer removed (481.1 ps, kept), and trimming the top's balancing
buffers (skew miss, dropped). The target is missed by 31.1 ps and listed in
``signoff/pending``. The ``cfg_clk`` domain now runs 40 ps ahead of
``core_clk`` (realized -41.2 ps), which left +97.2 ps of setup at SS on the
register reads and cost about 10 ps of hold at FF on the configuration paths
into the datapath (+51.8 to +41.6 ps).

SRAM check derates. The SRAMs' setup and hold requirements now grow by 10%
(``set_timing_derate -cell_check``) in every mode and in the flat check. On
release 1.0's layout the worst SRAM-input hold at FF fell from +9.5 to
+4.5 ps and the worst SRAM-input setup at SS from +116.8 to +111.8 ps (the
top timed alone, estimates). The release 1.1 flow repairs with the derates
in, and gives +7.2 ps and +75.2 ps. No end missed, so no repair beyond the
flow's own was needed.

Short core reset. The top bench's ``reset_core`` run now ends with a core
reset seen by one ``core_clk`` edge while the lanes' gates are closed.
On release 1.0's top (``make bench-mutants``, ``tests/cases/short_reset_raw``)::

    ERROR cycle 8738: lane 0 keeps 85 offsets and coefficients through a one-edge core reset
    BENCH FAIL: 17 errors

The top now stretches its own reset by one edge, holds the lanes' reset pins
until each lane has sampled them on its opened gate, and holds the window
controller until the lanes leave reset. The run passes, and a window raised
during the reset opens only once every lane runs (caught on
``tests/cases/window_after_reset``). A short ``cfg_rst_n`` with a lane's
``cfg_clk`` gate closed has the same fault; its run fails and is kept as a
listed miss (``make bench-short-reset-cfg``), and the interface asks for
4 ``cfg_clk`` cycles.

``up_valid`` at a reset. ``core_rst_n`` to ``up_valid`` has a maximum delay
of its own, 500 ps from pin to pin, and either reset to the AXI4-Lite
handshake outputs 600 ps. The interface and the integration notes state
which outputs fall at once, within what time, and that the fall is
asynchronous to the receiver's clock.

The rebuilt top also needed two fixes that the whole runs found. The flat
check read the ``up_ready`` path 4 ps below the flow (-1.1 ps), so the ECO
keeps 8 ps of setup. In ``shift`` the divider's clock pin had no clock, so
``core_clk`` is declared there at the scan period, with its sign-off entry.
The top's mutant draw of the new RTL left mutant 4 (lane 3's row-0 bank
without its reset) alive: the DLMS pipeline reloads row 0 with the identity
from every start that sign-off uses. The ``registers`` run now reads every
lane's row 0 first, which catches it from an unknown start
(``tests/cases/mutant_top4``), and sign-off still counts it.

Before and after
----------------

"Release 1.0" is the README's figures of release 1.0. "Release 1.1" comes
from the clean run above; estimates rest on the SRAMs' typical-only views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Sign-off, whole and --release
     - PASS at both levels
     - PASS at both levels, whole and ``--release``; the clock check's one item open
   * - cfg_clk insertion, from the core_clk pin (ps)
     - 577.4 (flat), 582.4 (clock check)
     - 481.1, pending
   * - core_clk / adc_clk insertion (ps)
     - 591.0 / 268.2
     - 508.4 / 268.8
   * - Skew: lane, top's own core, block core / cfg (ps)
     - 19.6, 54.8, 68.9 / 33.8
     - 19.1, 42.2, 42.7 / 47.6
   * - Scheduled offsets off their schedule (ps)
     - divider 4.2
     - divider 0.8 (-456), cfg_clk domain 1.2 (-40)
   * - Lane: setup, hold (ps)
     - +27.8, +8.9
     - +15.3, +10.8
   * - Top: setup, hold (ps, estimates)
     - +31.6, +7.6
     - +10.0, +4.7
   * - Worst SRAM input: hold at FF, setup at SS (ps, estimates)
     - +9.5, +116.8 (checks not derated)
     - +7.2, +75.2 (checks derated)
   * - Flat func: SS setup / FF hold (ps)
     - +20.3 / +8.9
     - +5.7 / +7.2
   * - Flat shift and capture: SS setup / FF hold (ps)
     - +3,107.5 / +8.9
     - +2,965.1 / +7.2
   * - Static IR drop lane VDD, VSS; top VDD, VSS
     - 0.359%, 0.349%; 1.25%, 1.17%
     - 0.366%, 0.349%; 1.43%, 1.29% (estimate)
   * - Static IR drop, both levels
     - 1.61% (estimate)
     - 1.80% (estimate)
   * - Power at the workload, lane / top (mW, TT)
     - 29.0 / 240.6
     - 28.9 / 240.2 (estimate)
   * - Idle power
     - 4.8% of full load
     - 4.8% (4.42 of 92.71 mW of standard cells, TT)
   * - Coverage lines, branches: lane; top
     - 100%, 100%; 99.6%, 99.3%
     - 100%, 100%; 99.6%, 99.3%
   * - Mutants caught, all and control: lane; top
     - 29/30, 20/20; 30/30, 19/20
     - 29/30, 20/20; 29/30, 19/20
   * - Hold buffers lane / top, SLVT
     - 1.02% / 3.55%, 0%
     - 1.07% / 3.32%, 0%
   * - Starting utilization lane / top
     - 67.8% / 62.4%
     - 67.8% / 62.5%
   * - Cells as placed lane / top
     - 62,912 / 14,338
     - 62,355 / 14,506
   * - Lane bench runs, top bench runs
     - 10, 12
     - 11, 12
   * - DRC windows checked on the release layout
     - 626 of 874
     - 315 of 874

DRC windows
-----------

Sign-off's deck checks 175 of the top's 874 windows a run. The release 1.1
layout was checked by the whole run's draw and by draws with seeds 15 and
16, at 4 threads, all passing. ``$PYTHON_EXE scripts/drc_windows.py`` on the
three folders counts 315 windows together, so 559 windows of the release 1.1
top have not been checked. The fourteen draws of release 1.0 were on the
older layout and are not counted.

Not run or still open
---------------------

- The ``cfg_clk`` insertion limit (481.1 ps against 450 ps), pending.
- A short ``cfg_rst_n`` with a lane's gate closed, a listed miss.
- 559 DRC windows of the top.
- Top mutants 4 and 94 survive sign-off's draw; 94 has its proof and bench
  watch, 4 a check that shows only from an unknown start.
