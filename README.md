# Amid-RXFE

Amid-RXFE is the 256-channel time-interleaved receive front end of a 3-D
ultrasound probe ASIC, built on ASAP7 for 1.35 GHz. Four converters each
deliver eight 12-bit sub-converter words per `adc_clk` cycle. Four lane
partitions (`rxfe_lane`, one hardened layout placed as `u_lane0` to
`u_lane3`) remove offset, gain and sampling-skew mismatch with an 11-tap
delayed-LMS adaptive filter per phase and tag every sample with its element.
The top (`rxfe_top`) corner-turns the samples, buffers 64 samples of every
channel in 16 frame banks and sends 8 corrected 16-bit samples per core cycle
over a 128-bit valid/ready uplink.

![Routed top: the four lanes along the south edge, the SRAM row above them, the top's cells in blue](doc/images/rxfe_top.png)

The picture shows the routed top without its wires: the four lanes (red)
along the south edge, the row of 20 SRAMs (green) above them, and the top's
own cells (blue) in the channels of the SRAM row. `make readme-picture`
draws it from the routed top.

Release 1.2 is tagged `v1.2` at commit 98de079. Releases 1.1 (`v1.1`,
commit 822d7ce) and 1.0 (`v1.0`, commit f69ed53) stay tagged and build from
their tags. From a clean checkout of 98de079, `make signoff` built both
levels to GDS and gave SIGNOFF PASS at both, with every one of the project's
own checks passing, and `make signoff-release` passed at both levels
(`runs/2026-12-22-release-1.2.rst`). Release 1.2 brings the `cfg_clk`
insertion delay within its 450 ps limit, which release 1.1 missed, and
fixes the configuration reset of a gated lane, as listed under
[Release 1.2](#release-12). Nothing is pending. What was not checked, and
what stays weak, is under [Status](#status).

## Targets and results

The figures come from the release 1.2 run, the clean-checkout `make signoff`
of commit 98de079 (`runs/2026-12-22-release-1.2.rst`): "lane sign-off" and
"top sign-off" are its whole sign-off runs, and "own check" figures come from
the project's checks in the same run. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | Lane | Top | Run |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 27 checks; `--release` PASS, 28 | PASS, 29 checks; `--release` PASS, 30 | lane and top sign-off, whole and `--release` |
| Outline | 14,325 um2 lane, 83,166 um2 top | 14,325 um2 | 83,165 um2 | lane and top sign-off (goals) |
| Setup slack, every mode and corner | >= 0 | +15.3 ps | +18.6 ps (estimate) | lane and top sign-off |
| Hold slack, every mode and corner | >= 0 | +10.8 ps | +4.1 ps (estimate) | lane and top sign-off |
| Flat setup, top with four routed lanes | >= 0 | | func: +6.1 ps (SS), +160.3 ps (FF); shift and capture: +3,086.8 ps (SS), +3,516.2 ps (FF) | own check |
| Flat hold, top with four routed lanes | >= 0 | | func: +31.9 ps (SS), +6.6 ps (FF, estimate); shift and capture: +16.1 ps (SS), +6.6 ps (FF) | own check |
| Sustained rate | 8 samples per cycle | 2 per lane | 8.0 | benches, workload run |
| `core_clk` insertion | <= 650 ps | | 509.1 ps, pin to register | own check |
| `cfg_clk` insertion, from the `core_clk` pin | <= 450 ps | | 412.8 ps at lane 2 (top's own registers 340.5 ps) | own check |
| `adc_clk` insertion | <= 380 ps | | 275.5 ps | own check |
| Skew within a partition | <= 60 ps | 19.1 ps | 53.5 ps (top's own `core_clk` registers) | own check |
| Skew across the block | <= 120 ps | | 53.5 ps (`core_clk`), 80.0 ps (`cfg_clk`) | own check |
| Scheduled offsets realized | within 15 ps | none scheduled | 0.0 ps (divider, -441 ps), 0.1 ps (`cfg_clk` domain, -94 ps), 1.8 ps (top's `cfg_clk` registers against the lanes', -67 ps) | own check |
| Hold buffers | < 7% of cell area | 1.07% | 4.52% | own check |
| SLVT cells | <= 35% | 0% | 0% | own check |
| Starting utilization | 68% lane, 62% top | 67.8% | 62.7% | own check on the floorplans |
| Plain channels | <= 12 um | | 9.90 um in the SRAM row, 9.76 um between lanes | own check on the floorplan |
| Static IR drop | 0.75% lane, 1.75% top | 0.366% VDD, 0.349% VSS | 1.38% VDD, 1.18% VSS (estimate) | lane and top sign-off |
| Static IR drop, both levels | 2.5% per rail | | 1.74% (estimate) | own check on both runs |
| Idle power | <= 15% of full load | | 4.7% (4.32 of 92.72 mW of standard cells, TT) | own check on both windows of the workload |
| Line and branch coverage | | 100%, 100% | 99.6%, 99.3% | lane and top sign-off |
| Mutants caught (all, control) | sign-off's bars | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 | lane and top sign-off |
| Surviving mutants answered | test, proof or watch | lane 4: proof | top 94: proof and bench watch; top 4: a check that fails from an unknown start | records below |
| Cells as placed | about 73,000 lane, 30,000 top | 62,355 | 14,330 | routed layouts |
| Power at the workload | | 28.9 mW (TT) | 240.2 mW with the four lanes and the SRAMs (estimate, TT) | lane and top sign-off |

The lane comes out at 62,355 cells with `TAPS` = 11, the largest accepted
value, because the 11-tap lane cannot reach the 73,000-cell estimate. The top
needs about 8,300 synthesized cells where the plan estimated 30,000, and no
logic was added to reach the estimate.

## Release 1.0

Release 1.0 is the tag `v1.0` on commit f69ed53. A fresh clone of that
commit ran `make signoff` (both levels rebuilt to GDS, a whole sign-off run
of each with `--record`, every own check, the hand-off set and its bad
inputs) and `make signoff-release` (`signoff run --release` on each level).
Both levels gave SIGNOFF PASS in both. The final DEF of each level equals
the one of the earlier builds byte for byte. The run, its elapsed time and a
before-and-after table are in `runs/2026-12-22-release.rst`. A dry run of
CI (`.ci/run` in a clean clone) passed on the same commit, 17 steps of 17.

`make handoff` writes the integrator's set of each level into
`build/handoff/rxfe_top/` and `build/handoff/rxfe_lane/`: merged GDS,
abstract, Liberty at SS, TT and FF in `func` and `shift`, the routed netlist
and one with supplies, SPEF and resolved constraints, with a manifest that
marks the estimates. `doc/integration.rst` is the integrator's guide.

## Release 1.1

Release 1.1 is the tag `v1.1` on commit 822d7ce. A fresh clone of that commit
ran `make signoff` and `make signoff-release`, both levels passed both, and
a dry run of CI on the same commit passed 22 steps of 22. The
before-and-after table against release 1.0 is in
`runs/2026-12-22-release-1.1.rst`. The commits after the tag change only
the README and the run records. The changes,
each with its reason:

- **`cfg_clk` insertion counted from the `core_clk` pin.** `cfg_clk` has no
  pin of its own, so its insertion delay now counts from the `core_clk`
  pin, as sign-off and an integrator count it, in the specification, the
  clock check, the skew schedule and the integration notes. Counted so,
  release 1.0 reached 577.4 ps against 450 ps. `core_clk` now enters on the
  north edge over the clock unit, the divider takes `core_clk` ahead of the
  root mux (off the scan chains), and the lane's `cfg_clk` port lost a root
  buffer: 481.1 ps. The target is still missed and stays pending; the
  parts of the way and the five attempts are in `doc/skew_schedule.rst`.
  The `cfg_clk` domain now runs 40 ps ahead of `core_clk`, a scheduled
  offset with its cost timed there. `core_clk` insertion fell from 591.0 to
  508.4 ps.
- **SRAM timing checks derated.** The SRAMs' setup and hold requirements now
  grow by 10% with their delays, in every mode and in the flat check. The
  worst hold at an SRAM input at FF is +7.2 ps (estimate).
- **A short core reset resets every lane.** A core reset seen by one edge
  left a lane whose clock gate was closed unreset, with its offsets and
  coefficients kept. The top now stretches its own reset by one edge, holds
  the lanes' core reset until each lane has sampled it on its opened gate,
  and holds the window controller until the lanes leave reset. The top
  bench's `reset_core` run ends with such a pulse; it fails on release 1.0's
  top and passes now. The interface gives one minimum pulse, 807 ps.
- **`up_valid` at a reset.** The interface and the integration notes name
  the outputs that a reset forces low at once, asynchronously to the
  receiver's clock, with their bounds from the reset pin (`up_valid` 500 ps,
  the AXI4-Lite handshakes 600 ps), and the constraints bound exactly that.
- **Documents agree with the build.** The lane outline table is generated
  from the floorplan stage of the signed-off synthesis (57,594 cells, a die
  of 106.110 x 135.000 um), and the risk-path tables name the commit and
  stage runs that they come from. The review table has the review's rows
  T1 to T8.
- **Tests check what the specification says.** The lane bench expects only
  the history that the synchronizer's one-edge uncertainty allows, and its
  new `history` run reaches the zero-history case. The top's `align` run
  drives and checks every phase step that it names.
- **DRC coverage.** Further DRC draws ran on the release 1.1 top; the windows
  still unchecked then are counted in `runs/2026-12-22-release-1.1.rst`.

The lane's RTL is unchanged and its layout was rebuilt from clock tree
synthesis only (the `cfg_clk` root buffer). The top's RTL changed for the
short-reset run alone. The top was rebuilt from its scripts.

## Release 1.2

Release 1.2 is the tag `v1.2` on commit 98de079. A fresh clone of that
commit ran `make signoff` and `make signoff-release`, both levels passed
both, and a dry run of CI on the same commit passed 22 steps of 22. The
before-and-after table against release 1.1 is in
`runs/2026-12-22-release-1.2.rst`. The commits after the tag change only
the README, the documents and the run records. The changes, each with its
reason:

- **`cfg_clk` within 450 ps of the `core_clk` pin.** A lane's
  configuration clock passed two clock muxes, the top's configuration root
  mux and the lane's own, and the top's own `cfg_clk` registers were
  balanced 20 to 30 ps after the lanes'. The lanes' configuration gates now
  take the divider's output ahead of the top's mux (every lane selects
  `scan_clk` at its own mux in test), the divider flop drives its buffer
  from its inverting output, the clock stage takes the tree builder's
  balancing buffers off the divider's output, and the top's own `cfg_clk`
  registers run 67 ps ahead of the lanes' as a scheduled offset. The route
  stage delays each lane's `cfg_clk` pin to the latest lane's plus one
  buffer, so that every lane's own paths between `cfg_clk` and `core_clk`
  keep their hold at FF. The latest `cfg_clk` register is now 412.8 ps
  after the `core_clk` pin (481.1 ps in release 1.1), and the pending row
  is gone. The parts table and the three steps are in
  `doc/skew_schedule.rst`.
- **`cfg_clk` is declared in test modes (review U1).** In `shift` and
  capture the lanes' gates and `cfg_clk` pins now carry the divider's
  output, so the shift constraints generate `cfg_clk` there too. With
  release 1.1's shift constraints on the new layout, sign-off's
  constrained check finds the four lanes' `cfg_clk` pins unclocked and
  their chain 6 heads unconstrained; with the new ones it passes. The top's
  ECO also pads the lanes' register and reset inputs that flat `shift`
  timing finds short of hold.
- **A short configuration reset resets every lane (review U2).** A
  `cfg_rst_n` pulse seen by one edge while a lane's gate was closed left
  that lane's `CTRL`, `ADAPT_EN` and `GAIN`. The top now holds the lanes'
  `cfg_rst_n` until each lane has sampled it on its opened gate, and
  releases its own configuration reset, with `awready`, `wready` and
  `arready`, only with the lanes' banks. The top bench's `reset_cfg` run
  ends with one-edge `cfg_rst_n` and `core_rst_n` pulses while every gate
  is closed, reads every lane's bank back and checks that an access in the
  first cycle after the reset is accepted only once every bank has left
  reset. It fails on release 1.1's top (71 errors) and passes now, and
  `make bench-mutants` shows it failing on the plan's first form, in which
  the port opened at the top's own release. The interface gives one
  minimum `cfg_rst_n` pulse, 1,548 ps.
- **Tests.** The window-after-reset case sweeps the window over every core
  cycle of a word and now catches its bad input in all 13 seeds. The top
  bench's time-0 search accepts the zero history word that a lane which
  re-centred after the window's first marked word starts with, as the
  specification says; seed 13 of `reset_core` had failed on it on the real
  RTL since release 1.0. The top's mutants were drawn again on the new RTL:
  29 of 30 and 19 of 20 caught, with the same two survivors as before (top 4
  and top 94).

- **DRC coverage.** Further DRC draws ran on the release 1.2 top; the
  windows still unchecked are counted under [Status](#status).

The lane's RTL and layout are unchanged from release 1.1. The top's RTL
changed in its clock unit alone, and the top was rebuilt from its scripts.
Release 1.1 still builds from its tag: a fresh clone of `v1.1` built both
levels to GDS with final DEFs equal, byte for byte, to its release's.

## Status

RTL freeze was declared at commit 4a25c67. The lane's RTL has not changed
since. The top's clock unit changed in commit 8264fb9, for the short-reset
run that release 1.1 answers, and in commit c709d98, for the configuration
clock and reset of release 1.2. The
outlines are 106.110 x 135.000 um for the lane and 457.002 x 181.980 um for
the top, derived in `doc/constraints.rst` and `doc/floorplan.rst`.

Closed:

- Specification, interface, frame-buffer, model, floorplan, constraints,
  skew schedule (with the named risk paths) and integration chapters, and
  the review table with the second and third reviews' cases.
- RTL of both levels at full size with `TAPS` = 11.
- Benches: the lane's eleven runs and the top's twelve pass sign-off's
  bench check. The lane bench expects only the history that the
  specification's one-edge synchronizer uncertainty allows, and its
  `history` run returns the converter during a clock stop. The top's
  `reset_core` run ends with a core reset seen by one edge while the lanes'
  gates are closed, and with windows raised during a reset and at every
  core cycle of a word after it. Its `reset_cfg` run ends with one-edge
  configuration and core resets while the lanes' configuration gates are
  closed, and checks every lane's bank and the port's first accepted
  access after each. The lane's converter run steps the converter's return across the
  window opening (`runs/2026-12-22-stepped-return.rst`), and its stop run
  checks the fall of `win_busy` after a stop before time 0 to the cycle.
- Every mutant that survived the benches is answered
  (`runs/2026-12-22-directed-mutants.rst`, `runs/2026-12-22-lane4-proof.rst`,
  `runs/2026-12-22-copy-proof.rst`):

  | Mutant | Change | Answer |
  | --- | --- | --- |
  | lane 2 | the FIFO's `primed` set at every edge | test: the lane's converter start run, with a return 2 edges before the first read slot |
  | lane 4 | the gain stage's `x2_valid` not cleared | proof: no output changes (`make proof-lane-clear`, `make proof-mutant-lane4`) |
  | lane 110 | the sequencer ignores the held opener | test: the lane's stop run |
  | top 18 | lane 1's `busy` ignores two stages | test: the top's close run reads lane 1's `STATUS` around a drain |
  | top 94 | column 2's copy ignores the reader | proof that the condition never arises (`make proof-copy-slots proof-copy-frame`), and a bench watch of it in all twelve top runs (`make watch-copy`) |
  | top 109 | lane 0 blind at every `win_start` | test: the top's converter run, converter 0 back just before `win_start` |
  | top 4 (release 1.1's draw) | lane 3's row-0 bank without its reset to identity | test: the top's registers run reads every lane's row 0 after power-on, which fails on the mutant from an unknown start in the four-state simulator; from the starts that sign-off uses the DLMS pipeline reloads the identity, so sign-off still counts it |

  The numbers but top 4 are those of release 1.0's draw. The top's RTL
  changed in releases 1.1 and 1.2, which redrew its mutants, and 4 and 94
  are the two survivors of release 1.2's draw. `make bench-mutants` shows each mutated file failing its directed
  run. Sign-off still counts lane 4, top 94 and top 4 as survivors, because
  it takes no proof of the project's and starts its runs from known states.
- Both levels: SIGNOFF PASS in every mode and corner, and under the release
  bars, from a clean checkout.
- Both routed netlists are proved equal to their RTL.
- The project's own checks pass, each also shown failing on a bad input by
  `make checks-selftest`: clock insertion, skew, the divider's offset and
  the top's `cfg_clk` offset against the lanes',
  hold buffers, SLVT share, starting utilization and channels, the flat IR
  sum, idle power, scan shift through every chain, no unknown control
  output after reset, and flat timing in `func`, `shift` and scan capture
  at both corners with the worst path of each figure
  (`runs/2026-12-22-flat-timing.rst`, `runs/2026-12-22-after-release.rst`).
- The exceptions from `u_clk_rst.cfg_hold_n`, paths inside one clock, are
  proved by a formal model of the top (`make proof-cfg-hold`, in CI, with
  its bad inputs).
- The hand-off set of both levels (`make handoff`, with its bad inputs).

Open, in `signoff/pending`: nothing.

Known weaknesses, each written up in the record named:

- The proofs for lane 4 and top 94 rest on assumptions that are argued and
  not proved: the window rule's reset part and the lane's view of
  `win_open` through its clock gate for lane 4, and the lanes' sample
  timing, one clock for capture and copy, and the window controller's last
  half for top 94. The lane and the top are proved in separate models
  (`runs/2026-12-22-lane4-proof.rst`, `runs/2026-12-22-copy-proof.rst`).
  `make proof-copy`, the earlier whole-top attempt, still fails at its
  time limit and is kept as a listed miss.
- Lane 2 is caught only where the word under the centre pointer is the
  frame's marked word. Elsewhere it equals a FIFO whose running flag
  crosses 1 or 2 edges later, which no check at the ports separates. The
  catch rests on the specification's statement of the crossing's timing,
  which a zero-delay simulation never shows late
  (`runs/2026-12-22-directed-mutants.rst`).
- The top bench's check that no access is accepted while a lane's bank is
  in reset is a lower bound on the accepting edge, taken from the
  interface's timing, not a look at the lanes' own synchronizers; it does
  not check that a waiting request is accepted exactly at the first edge
  allowed. That the lanes' gates are closed at each short pulse rests on the
  run's timing (20 cycles after the last access), not on a check. The new
  reset hold and gate tail registers drew no mutant in sign-off's draw, so
  only the directed run and the `cfg_hold` proof test them.
- The top bench's window-after-reset case catches a window controller left
  on the top's reset with a time-0 bound of 4 edges, which was measured.
  For a window opened from idle the bench allows time 0 in either of two
  frames, so a lane that ignored `win_start` passes windows opened from
  idle and is caught by the windows raised during a reset and by the
  `align`, `converter`, `random` and `close` runs. The time-0 search
  accepts a zero history word ahead of time 0 for any lane, so a fault
  that dropped the leading lane's history could pass it unless another
  check sees it.
- The top's own `cfg_clk` registers run 67 ps ahead of the lanes', a
  scheduled offset, and each lane's `cfg_clk` pin is delayed to the latest
  lane's. A lane's own paths from `cfg_clk` into `core_clk` keep 24.5 ps of
  hold at FF in flat timing, against 41.6 ps in release 1.1.
- The lanes' shift views agree with flat timing but are not read by the
  top's flow or sign-off. The router's timer keeps one set of delays for a
  cell in a corner, and sign-off takes one view of a block a corner. Flat
  timing in `shift` stands in (`runs/2026-12-22-shift-views.rst`).
- Sign-off's DRC deck runs on 175 of the top's 874 windows a run. On the
  release 1.2 layout the whole runs' draw and seeds 17 to 24 all passed
  and cover 489 windows together (`$PYTHON_EXE scripts/drc_windows.py` on the
  runs' folders), so 385 windows have not been checked.
- The tester's window for the chain inputs, counted from the `scan_clk`
  pin, is 654.4 ps to 9,789.2 ps after the edge (603.2 ps to 9,794.2 ps in
  release 1.1). Timed against the top's constraints with `scan_en`
  released, as the integration figures are, lane 0's `scan_in[12]` shows
  -12.8 ps of hold at SS; sign-off and the flat check, with `scan_en` held
  at 1, find +24.7 ps and +16.1 ps.
- Sign-off has no scan capture mode. The flat timing check times capture
  (`constraints/rxfe_top.capture.sdc`), and its worst paths are those of
  `shift`, because the timer checks both inputs of the kit's scan flop in
  either mode.
- The lane bench allows the late edge of the synchronizer while the clock
  runs, as the specification does, so a late flag is caught only in the
  windows that return the converter during a clock stop. A return within 8
  cycles of a core reset's end has no prediction, and no run reaches it.
- The top's `cfg_hold_n` exceptions bound the path to one cfg period while
  the first capturing `cfg_clk` edge comes one core period after launch.
  The proof shows that the rise changes no timed endpoint except the
  synchronizers' first stages, which take it asynchronously.
- The lane has 62,355 cells against the plan's 73,000 and the top 14,330
  against 30,000, as explained under the results table.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | the specification: sample stream, arithmetic, lane pipeline, window, clocks |
| `doc/interface.rst` | ports, uplink format, register map, resets |
| `doc/frame_buffer.rst` | bank map, arbitration, overrun rule and stall tolerance |
| `doc/model.rst` | the reference model and the adaptation experiments |
| `doc/floorplan.rst` | outline, macro and pin placement, power grid of the top |
| `doc/constraints.rst` | clocks, port budgets and exceptions of both levels |
| `doc/integration.rst` | views, clocks, power and programming for chip integration |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `runs/README.rst` | the table of runs, with a record of each decisive run |
| `tools/README.rst` | tool versions and which tool runs each step |

## Running

You need the ASAP7 kit in `$PDK_ROOT` and `$FLOW_HOME/platforms/asap7`, the
tools listed in `tools/README.rst`, and the sign-off command `signoff`, which
judges every level and is the only judge of sign-off.

| Command | What it does |
| --- | --- |
| `make ci` | the test command that CI runs (`.ci/run` calls it) |
| `make lane`, `make gds-lane views-lane` | the lane to placement, or to GDS with its views |
| `make top` | the top to GDS against the lane's views |
| `make signoff` | both levels from a clean checkout to GDS, a whole sign-off run of each with `--record`, the project's own checks and the hand-off set |
| `make signoff-release` | the sign-off command with the release bars on both built levels |
| `make handoff` | the integrator's views of both levels, with manifests |
| `make risk-paths risk-path-tables`, `make integration-figures` | the named risk paths and their tables in the skew schedule, and the integration notes' figures, from the routed layouts |
| `make clock-parts` | the parts of the `cfg_clk` insertion delay and the paths between the two domains, flat |
| `make outline-table` | the lane outline table of the constraints document, from the floorplan stage |
| `make proof-cfg-hold` | the formal proof of the `cfg_hold_n` exceptions |
| `make proof-lane-clear`, `make proof-mutant-lane4` | the proofs that lane mutant 4 changes no output |
| `make proof-copy-slots proof-copy-frame`, `make watch-copy` | the proofs that no frame-bank copy meets the reader, and the top bench's runs with that watched |
| `make bench-mutants` | each directed bench run failing on the mutated file that it answers |
| `make model` | the model's adaptation experiments |
| `make equiv` | equivalence of each level's routed netlist with its RTL |
| `make checks`, `make checks-selftest` | the project's own checks, and each one failing on its bad input |

`make ci` runs, on both levels: the sign-off command's lock, design, bench,
coverage and mutants checks; the flow at full size through detailed routing;
an early sign-off run on each placed layout; sign-off's slack and routing
checks on each routed layout; equivalence; the layout check of the floorplan
and scan targets; the proof of the `cfg_hold_n` exceptions; the directed
mutant runs, the mutant proofs and the bench watch; and the project's own
checks, each of which is also shown failing on a bad input. It prints
`N passed, N failed` at the end.

## Tools

`tools/README.rst` lists the tools with their versions and which tool runs
each step. Everything that names them is kept in `tools/`.
