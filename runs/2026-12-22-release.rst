Release 1.0
===========

Release 1.0 is commit f69ed53, tagged ``v1.0``. It was built and signed off
from a fresh clone of that commit, in a new and empty build folder, with the
two commands that the README gives::

    make signoff SIGNOFF_CORES=8
    make signoff-release SIGNOFF_CORES=8

``make signoff`` rebuilt both levels from synthesis to GDS and their views,
ran the sign-off command whole on each level with ``--record``, ran every one
of the project's own checks, and built the hand-off set with its bad inputs.
``make signoff-release`` then ran the sign-off command with ``--release`` on
both levels. Both levels passed everything, in 4,945 s (82.4 minutes) in
all.

Runs
----

Before the clean runs, ``--release`` was run on the existing build of lane
sign-off 4 and top sign-off 8, with the outline goals copied in. Both passed
(28 and 30 checks, the top's in 21 minutes), so the release bars asked for
nothing that the whole runs had not already met.

A first clean run was made at commit 306c6e5. It passed in the same way
(``make signoff`` in 3,209 s, ``make signoff-release`` in 1,753 s, 82.7
minutes in all). The lane's stop run then gained its check of ``win_busy``
after a stop before time 0, which catches lane mutant 110, so the release
was run again at f69ed53, and the figures below come from that run.

.. list-table::
   :header-rows: 1

   * - Step
     - Elapsed
     - Verdict
   * - ``make signoff`` (both flows, both whole runs, own checks, hand-off)
     - 2,997 s (50.0 min)
     - exit 0
   * - Lane, whole run with ``--record``
     -
     - SIGNOFF PASS, 27 checks
   * - Top, whole run with ``--record``
     -
     - SIGNOFF PASS, 29 checks
   * - Own checks (``make checks``, four at a time)
     -
     - all pass
   * - Hand-off set and its two bad inputs
     -
     - built, both bad inputs fail
   * - ``make signoff-release``
     - 1,948 s (32.5 min)
     - exit 0
   * - Lane, ``--release``
     -
     - SIGNOFF PASS, 28 checks
   * - Top, ``--release``
     -
     - SIGNOFF PASS, 30 checks

From the whole runs::

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS rxfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS rxfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and from the release runs::

    SIGNOFF PASS rxfe_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rxfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release bars add the check of the recorded figures against
``runs/signoff.csv``. The whole runs rewrote that file with the same
figures, so the clone's copy did not change. The final DEF of each level is
the same, byte for byte, as in every build since lane sign-off 4 and top
sign-off 8, and so are every recorded figure and every own check's figure
but flat timing, whose check changed.

CI ran ``.ci/run`` on clean clones of both commits: 17 passed, 0 failed,
in 23 minutes at 306c6e5 and 17 minutes at f69ed53.

Before and after
----------------

The "before" column gives the README's figures before this release, from
lane sign-off 4 and top sign-off 8 and the own checks on the build of
commit 6b55627.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Release run
   * - Lane: setup, hold (ps)
     - +27.8, +8.9
     - +27.8, +8.9
   * - Top: setup, hold (ps, estimates)
     - +31.6, +7.6
     - +31.6, +7.6
   * - Outline goals (um2)
     - not judged
     - 14,325 lane (14,325 at most), 83,165 top (83,166 at most)
   * - Static IR drop, lane and top (VDD, VSS)
     - 0.359%, 0.349%; 1.25%, 1.17%
     - unchanged
   * - Power at the workload (mW, TT)
     - 29.0 lane, 240.56 top
     - unchanged
   * - Coverage, lines and branches
     - lane 100%, 100%; top 98.9%, 98.8%
     - unchanged
   * - Mutants caught, all and control
     - lane 28/30, 19/20; top 29/30, 18/20
     - lane 28/30, 20/20; top 29/30, 18/20
   * - Flat func SS setup / FF hold (ps)
     - +13.4 / +8.9
     - +20.3 / +8.9
   * - Flat func SS hold / FF setup (ps)
     - +27.8 / +161.2
     - +27.8 / +172.7
   * - Flat shift SS setup / SS hold (ps)
     - +3,009.1 / +19.7
     - +3,107.5 / +27.8
   * - Flat shift FF setup / FF hold (ps)
     - +3,527.5 / +8.9
     - +3,536.0 / +8.9
   * - Clock insertion core / cfg / adc (ps)
     - 591.0 / 349.9 / 268.2
     - unchanged
   * - Skew: top, block core / cfg, lane (ps)
     - 54.8; 68.9 / 33.8; 19.6
     - unchanged
   * - Divider offset off its schedule (ps)
     - 4.2
     - 4.2
   * - Hold buffers lane / top, SLVT
     - 1.02% / 3.55%, 0%
     - unchanged
   * - Utilization lane / top, widest channel
     - 67.8% / 62.4%, 9.84 um
     - unchanged
   * - Flat IR drop, idle power
     - 1.61%, 4.8%
     - 1.61%, 4.8%

The flat timing figures moved because the check now clocks the registers
behind clock gates in ``shift`` and chooses its port reference with the
wires read (``2026-12-22-flat-timing.rst``). The lane's control mutants rose
to 20 of 20 with the stop run's new check (``2026-12-22-mutants.rst``).

Not checked or still open
-------------------------

- Sign-off's DRC deck ran on 175 of the top's 874 windows in each run.
  After the release, ``--only drc`` with ``--seed 6``, ``7`` and ``8`` on the
  release build passed as well. With the default draw and the draws of
  seeds 2 to 5 on the same layout, the eight runs cover about 483 windows
  (``scripts/drc_windows.py``, which tells windows apart by the centre of
  their smallest layer, so a few may be merged). About 390 windows remain
  unchecked.
- Five mutants survive within the bars (lane 2 and 4, top 18, 94 and 109),
  as the mutants record gives.
- The top's figures that rest on the SRAMs' typical-only views are
  estimates.
