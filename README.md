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

Release 1.0 is tagged `v1.0` at commit f69ed53. From a clean checkout of
that commit, `make signoff` built both levels to GDS and gave SIGNOFF PASS
at both, with every one of the project's own checks passing, and
`signoff run --release` passed at both levels (`runs/2026-12-22-release.rst`).
Since the release, every mutant that survived the benches has a directed
run, a proof or a bench watch, and the flat timing check also times scan
capture. The layouts are unchanged. A fresh clone of commit 7a759b2 ran
`make signoff` and `make signoff-release` again: both levels gave SIGNOFF
PASS in the whole and the release runs, every own check passed, and the
final DEFs equal the release's byte for byte
(`runs/2026-12-22-after-release.rst`). A dry run of CI on commit b3ba028
passed 22 steps of 22 in 37 minutes. `signoff/pending` lists nothing. What
was not checked, and what stays weak, is under [Status](#status).

## Targets and results

The figures come from the release run, the clean-checkout `make signoff`
of commit f69ed53 (`runs/2026-12-22-release.rst`): "lane sign-off" and "top
sign-off" are its whole sign-off runs, and "own check" figures come from the
project's checks in the same run. The mutant and coverage rows and the flat
timing in capture come from the clean-checkout `make signoff` of commit
7a759b2, after the benches' directed runs were added
(`runs/2026-12-22-after-release.rst`). Every other figure of that run equals
the release run's. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | Lane | Top | Run |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 27 checks; `--release` PASS, 28 | PASS, 29 checks; `--release` PASS, 30 | lane and top sign-off, whole and `--release` |
| Outline | 14,325 um2 lane, 83,166 um2 top | 14,325 um2 | 83,165 um2 | lane and top sign-off (goals) |
| Setup slack, every mode and corner | >= 0 | +27.8 ps | +31.6 ps (estimate) | lane and top sign-off |
| Hold slack, every mode and corner | >= 0 | +8.9 ps | +7.6 ps (estimate) | lane and top sign-off |
| Flat setup, top with four routed lanes | >= 0 | | func: +20.3 ps (SS), +172.7 ps (FF); shift and capture: +3,107.5 ps (SS), +3,536.0 ps (FF) | own check |
| Flat hold, top with four routed lanes | >= 0 | | func: +27.8 ps (SS), +8.9 ps (FF); shift and capture: +27.8 ps (SS), +8.9 ps (FF) | own check |
| Sustained rate | 8 samples per cycle | 2 per lane | 8.0 | benches, workload run |
| `core_clk` insertion | <= 650 ps | | 591.0 ps, port to register | own check |
| `cfg_clk` insertion, from the divider | <= 450 ps | | 349.9 ps | own check |
| `adc_clk` insertion | <= 380 ps | | 268.2 ps | own check |
| Skew within a partition | <= 60 ps | 19.6 ps | 54.8 ps (top's own `core_clk` registers) | own check |
| Skew across the block | <= 120 ps | | 68.9 ps (`core_clk`), 33.8 ps (`cfg_clk`) | own check |
| Scheduled offsets realized | within 15 ps | none scheduled | 4.2 ps (divider flop, -420 ps) | own check |
| Hold buffers | < 7% of cell area | 1.02% | 3.55% | own check |
| SLVT cells | <= 35% | 0% | 0% | own check |
| Starting utilization | 68% lane, 62% top | 67.8% | 62.4% | own check on the floorplans |
| Plain channels | <= 12 um | | 9.84 um in the SRAM row, 9.76 um between lanes | own check on the floorplan |
| Static IR drop | 0.75% lane, 1.75% top | 0.359% VDD, 0.349% VSS | 1.25% VDD, 1.17% VSS (estimate) | lane and top sign-off |
| Static IR drop, both levels | 2.5% per rail | | 1.61% (estimate) | own check on both runs |
| Idle power | <= 15% of full load | | 4.8% (4.41 of 92.86 mW of standard cells, TT) | own check on both windows of the workload |
| Line and branch coverage | | 100%, 100% | 99.6%, 99.3% | lane and top sign-off of 7a759b2 |
| Mutants caught (all, control) | sign-off's bars | 29 of 30, 20 of 20 | 30 of 30, 19 of 20 | lane and top sign-off of 7a759b2 |
| Surviving mutants answered | test, proof or watch | lane 4: proof | top 94: proof and bench watch | records below |
| Cells as placed | about 73,000 lane, 30,000 top | 62,912 | 14,338 | routed layouts |
| Power at the workload | | 29.0 mW (TT) | 240.6 mW with the four lanes and the SRAMs (estimate, TT) | lane and top sign-off |

The lane comes out at 62,912 cells with `TAPS` = 11, the largest accepted
value, because the 11-tap lane cannot reach the 73,000-cell estimate. The top
needs about 8,400 synthesized cells where the plan estimated 30,000, and no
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

## Status

RTL freeze is declared at commit 4a25c67, the last change of `rtl/`. The
outlines are 106.110 x 135.000 um for the lane and 457.002 x 181.980 um for
the top, derived in `doc/constraints.rst` and `doc/floorplan.rst`.

Closed:

- Specification, interface, frame-buffer, model, floorplan, constraints,
  skew schedule (with the named risk paths) and integration chapters, and
  the review table with the second review's cases.
- RTL of both levels at full size with `TAPS` = 11.
- Benches: the lane's ten runs and the top's twelve pass sign-off's bench
  check. The lane's converter run steps the converter's return across the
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

  `make bench-mutants` shows each mutated file failing its directed run.
  Sign-off still counts lane 4 and top 94 as survivors, because it takes no
  proof of the project's.
- Both levels: SIGNOFF PASS in every mode and corner, and under the release
  bars, from a clean checkout.
- Both routed netlists are proved equal to their RTL.
- The project's own checks, each also shown failing on a bad input by
  `make checks-selftest`: clock insertion, skew and the divider's offset,
  hold buffers, SLVT share, starting utilization and channels, the flat IR
  sum, idle power, scan shift through every chain, no unknown control
  output after reset, and flat timing in `func`, `shift` and scan capture
  at both corners with the worst path of each figure
  (`runs/2026-12-22-flat-timing.rst`, `runs/2026-12-22-after-release.rst`).
- The exceptions from `u_clk_rst.cfg_hold_n`, paths inside one clock, are
  proved by a formal model of the top (`make proof-cfg-hold`, in CI, with
  its bad inputs).
- The hand-off set of both levels (`make handoff`, with its bad inputs).

Open: nothing is listed in `signoff/pending`.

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
- The top's `align` run loses some of its converter phase shifts, because
  a shift set while a converter's clock is low is dropped, so it covers
  fewer phase steps than its comment says.
- A core reset shorter than 4 core cycles can miss a lane whose clock gate
  is closed. The interface now asks for 8 cycles. This was found by
  reading the RTL and was not simulated.
- The lanes' shift views agree with flat timing but are not read by the
  top's flow or sign-off. The router's timer keeps one set of delays for a
  cell in a corner, and sign-off takes one view of a block a corner. Flat
  timing in `shift` stands in (`runs/2026-12-22-shift-views.rst`).
- Sign-off's DRC deck runs on 175 of the top's 874 windows a run. Fourteen
  draws (the default and seeds 2 to 14) all passed on this layout and cover
  626 windows together (`$PYTHON_EXE scripts/drc_windows.py` on the runs'
  folders), so 248 windows have not been checked.
- Sign-off has no scan capture mode. The flat timing check times capture
  (`constraints/rxfe_top.capture.sdc`), and its worst paths are those of
  `shift`, because the timer checks both inputs of the kit's scan flop in
  either mode.
- The lane bench accepts either history within 48 cycles of a converter's
  return. It was written while the specification left the synchronizer
  delay open, and it was not narrowed when the specification came to give
  that delay to within one edge. Sign-off's seed of that run does not reach
  the zero-history case.
- The top's `cfg_hold_n` exceptions bound the path to one cfg period while
  the first capturing `cfg_clk` edge comes one core period after launch.
  The proof shows that the rise changes no timed endpoint except the
  synchronizers' first stages, which take it asynchronously.
- The lane has 62,912 cells against the plan's 73,000 and the top 14,338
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
| `make risk-paths`, `make integration-figures` | the named risk paths and the integration notes' figures, from the routed layouts |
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
