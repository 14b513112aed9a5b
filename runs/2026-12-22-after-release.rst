Sign-off after the release: mutants answered, scan capture timed
================================================================

After release 1.0 the benches gained directed runs for lane mutant 2 and
top mutants 18 and 109, and lane 4 and top 94 were given proofs
(``2026-12-22-directed-mutants.rst``, ``2026-12-22-lane4-proof.rst``,
``2026-12-22-copy-proof.rst``). The RTL, the constraints that the flow reads
and the layouts are unchanged, so the final DEFs of the release are still
the ones judged. Both levels were run whole again with ``--record`` on the
working tree of commit 7651679 (benches, specification and make files as
committed there), and the flat timing check gained a scan capture mode.
Two more DRC draws were run on the top.

Whole sign-off runs
-------------------

Lane, ``signoff run signoff/rxfe_lane.toml -j 6 --record``::

    PASS  bench        16 of 16 items passed, 412 s
    PASS  gatesim      20 of 20 items passed, 903 s
    PASS  mutants      2 of 2 items passed, 999 s
            note: survivor 4 (all): rtl/lane/gain_mul.v:95: '!rst_n || clear' stuck at 0 ...
    SIGNOFF PASS rxfe_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Top, ``signoff run signoff/rxfe_top.toml -j 8 --record``::

    PASS  bench        20 of 20 items passed, 206 s
    PASS  gatesim      24 of 24 items passed, 221 s
    PASS  drc          3 of 3 items passed, 781 s
    PASS  mutants      2 of 2 items passed, 860 s
            note: survivor 94 (control): rtl/top/fb_xbar.v:68: 'plan_valid & (plan_column == COLUMN)' stuck at 0 ...
    SIGNOFF PASS rxfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` left ``runs/signoff.csv`` unchanged. The gate-level runs of
both levels passed with the new stimuli.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
     - This run
   * - Lane mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Top mutants, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 19 of 20
   * - Top lines and branches
     - 98.9%, 98.8%
     - 99.6% (977 of 981), 99.3% (403 of 406)
   * - Lane and top setup slack
     - +27.8 ps, +31.6 ps (estimate)
     - +27.8 ps, +31.6 ps (estimate)
   * - Lane and top hold slack
     - +8.9 ps, +7.6 ps (estimate)
     - +8.9 ps, +7.6 ps (estimate)
   * - Simulation of the lane's and the top's runs
     - 0.955 s, 3.04 s
     - 1.07 s, 3.02 s

Flat timing in scan capture
---------------------------

Sign-off has no scan capture mode (``scan_mode`` high, ``scan_en`` low).
``constraints/rxfe_top.capture.sdc`` reads the shift constraints and holds
``scan_en`` at 0, and ``make check-flat-timing`` now runs six sessions.
On the release layouts every figure passes::

    PASS capture slow setup: worst slack 3107.5 ps, total negative 0.0 ps, limit 0 ps
    PASS capture slow hold: worst slack 27.8 ps, total negative 0.0 ps, limit 0 ps
    PASS capture fast setup: worst slack 3536.0 ps, total negative 0.0 ps, limit 0 ps
    PASS capture fast hold: worst slack 8.9 ps, total negative 0.0 ps, limit 0 ps

The worst paths equal those of ``shift``, because the timer keeps the check
arcs of both the functional and the scan input of the kit's scan flop in
either mode. A probe session at FF in capture reported the worst hold at a
functional input (``u_lane1/u_dp.u_dlms.desired[3][9]``, +14.5 ps) and at a
clock gate's enable (+143.0 ps). The func and shift figures are unchanged.

DRC draws
---------

``signoff run signoff/rxfe_top.toml --only drc --seed N`` passed with seeds
9 to 14 (1,648 to 2,154 s each, two at a time beside other work, on 2 or 3
threads). ``scripts/drc_windows.py`` over the default draw and seeds 2 to
14 counts 626 windows told apart out of 874, against about 483 for the first
eight draws, so 248 windows are still unchecked.

Clean-checkout run
------------------

A fresh clone of commit 7a759b2 with a new, empty build folder ran
``make signoff`` (3,126 s) and ``make signoff-release`` (1,555 s):

.. list-table::
   :header-rows: 1

   * - Run
     - Lane
     - Top
   * - Whole, ``--record``
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 29 checks
   * - ``--release``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - Lines and branches
     - 100%, 100%
     - 99.6%, 99.3%
   * - Setup and hold slack
     - +27.8 ps, +8.9 ps
     - +31.6 ps, +7.6 ps (estimates)

Every own check passed, flat timing in capture included, and the hand-off
set's checks failed on their two bad inputs as they must. The final DEFs
equal the release's byte for byte (md5 ``2185f923`` for the top and
``edc87094`` for the lane), and the other figures of the README equal the
release run's. The clone's ``runs/signoff.csv`` was left unchanged by
``--record``. A dry run of CI (``.ci/run`` in a clean clone of b3ba028)
passed 22 steps of 22 in 2,228 s.

Not done
--------

- The capture figures come from the flat check only. The lanes' own
  sign-off runs time ``func`` and ``shift`` and have no capture mode either.
