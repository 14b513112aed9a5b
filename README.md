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

![Routed top of release 1.4, the layout of release 1.6's top: the four lanes along the south edge, the SRAM row above them, the top's cells in blue, the ECO cells of releases 1.3 and 1.4 marked](doc/images/rxfe_top_eco14.png)

The picture shows the routed top without its wires: the four lanes (red)
along the south edge, the row of 20 SRAMs (green) above them, and the top's
own cells (blue) in the channels of the SRAM row. Orange discs mark the 40
cells that release 1.3's ECO added, and magenta rings the 22 that release
1.4's added. `make readme-picture-eco14` draws it. Releases 1.5 and 1.6 keep
this layout and place their new lane in it.

![Routed lane of release 1.6, its window control's cells marked](doc/images/rxfe_lane_r16.png)

Release 1.6's lane (`make readme-picture-lane16`), with the registers of its
window control, which the release changes, marked in magenta.

Release 1.6 is commit d9813a7. A lane whose converter goes into reset after
its fifth read after `win_start`, before it reads its marked word, takes
its first substituted word as time 0 and stays on the other lanes' time
index, where release 1.5 took its thirteenth read and sent its samples one
frame off for the whole window. A lane that loses its converter before its
fifth read, or is in reset at `win_start`, still takes the fifth read. The
shortest `cfg_rst_n` and `core_rst_n` pulse is 2,963 ps (two `cfg_clk`
periods), and the converters' marked words must reach the four lanes' pins
within 4 core cycles of each other.

Only the lane's logic changes. Release 1.6's lane is a new run of the
lane's flow on release 1.2's outline, pins and power grid with release
1.5's settings, and release 1.6's top is release 1.4's routed top (commit
21b97cd), unchanged, with the new lane in its four places. Release 1.4's
top is itself a second ECO on release 1.3's (commit fb3da3b), which is an
ECO on release 1.2's (commit 98de079). Release 1.2's lane and releases 1.2
to 1.4's tops still build byte for byte. Release 1.5's lane targets
(`make gds-lane15 views-lane15`, `make r15-gds`) stay in the tree, outside
CI and `make signoff`, and run as released at release 1.5's commit
f726d81. Releases 1.1 (commit 822d7ce) and 1.0 (commit f69ed53) build from
their commits. `doc/release_notes.rst`
gives what each release changed and how it was made.

## Targets and results

The figures come from the clean-checkout `make signoff` of commit d9813a7
(`runs/2026-12-24-release-1.6.rst`), from the sign-off configurations
`signoff/rxfe_lane_r16.toml` and `signoff/rxfe_top_r16.toml` and the
project's checks on release 1.6's layouts. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | Lane | Top |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, whole and `--release` | OPEN on `gatesim` alone (28 of 29 checks pass), pending as a `tool:` row, so `--release` fails (29 of 30 pass) |
| Outline | 14,325 um2 lane, 83,166 um2 top | 14,325 um2 | 83,165 um2 |
| Starting utilization | 68% lane, 62% top | 68.4% | 62.7%, as release 1.2 |
| Setup slack, every mode and corner | >= 0 | +17.6 ps | +17.2 ps (estimate) |
| Hold slack, every mode and corner | >= 0 | +9.7 ps | +6.0 ps (estimate) |
| Flat setup, top with four routed lanes | >= 0 | | func +1.2 ps (SS), +157.5 ps (FF); shift and capture +3,086.1 ps (SS) |
| Flat hold, top with four routed lanes | >= 0 | | func +31.5 ps (SS), +9.4 ps (FF, estimate); shift and capture +16.9 ps (SS), +9.4 ps (FF) |
| Sustained rate | 8 samples per cycle | 2 per lane | 8.0 |
| `core_clk` insertion | <= 650 ps | | 522.4 ps, pin to register |
| `cfg_clk` insertion, from the `core_clk` pin | <= 450 ps | | 408.5 ps |
| `adc_clk` insertion | <= 380 ps | | 273.9 ps |
| Skew within a partition | <= 60 ps | 26.8 ps | 50.5 ps |
| Skew across the block | <= 120 ps | | 64.0 ps (`core_clk`), 70.6 ps (`cfg_clk`) |
| Scheduled offsets realized | within 15 ps | none scheduled | 2.5, 11.3 and 11.4 ps off |
| Hold buffers | < 7% of cell area | 1.10% | 4.51% |
| SLVT cells | <= 35% | 0% | 0% |
| Static IR drop, both levels | 2.5% per rail | | 1.966% (lane 0.582%, top 1.384%) (estimate) |
| Idle power | <= 15% of full load | | 4.8% (estimate) |
| Line and branch coverage | | 99.8%, 99.5% | 99.5%, 99.1% |
| Mutants caught (all, control) | sign-off's bars | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 |
| Cells as placed | about 73,000 lane, 30,000 top | 63,703 | 14,390 |
| CI, dry run from an empty build folder, both levels | aims at 30 minutes | 1,437 s, 31 of 31 steps, idle machine (commit e7b7886) | |

The lane is smaller than planned because `TAPS` = 11, the largest accepted
value, cannot reach the 73,000-cell estimate. The top needs about 8,500
synthesized cells where the plan estimated 30,000. No logic was added to
reach either estimate.

## Status

Closed at release 1.6 (commit d9813a7):

- Specification, interface, frame-buffer, model, floorplan, constraints,
  skew schedule and integration chapters, and the review table.
- RTL of both levels at full size, release 1.2's as locked, and the changes
  of releases 1.3 to 1.6 as patches with their benches. Release 1.6's new
  runs fail on release 1.5's RTL (`make bench-r16-on-release15`).
- SIGNOFF PASS for release 1.6's lane, whole and under the release bars,
  from a clean checkout. Release 1.6's top passes every check of its whole
  run but `gatesim`. Release 1.2's lane and releases 1.2 to 1.4's tops
  rebuild byte for byte, and release 1.6's lane fits release 1.4's routed
  top (`make check-lane-swap-r16`).
- Every routed netlist proved equal to its RTL, each ECO's and release
  1.6's to their patched RTL.
- The project's own checks on release 1.6's layouts, each also shown
  failing on a bad input, and the hand-off set from release 1.6.
- CI runs its steps side by side and fits its 30-minute aim, 1,437 s in a
  dry run of commit e7b7886, the last commit that changes what it runs.

Open:

- Release 1.6's top is not signed off. Sign-off's `gatesim` runs the
  netlists with no cell delay, where `cfg_clk`, made by the divider's flop,
  rises after the core flops of the same edge, so the bench's
  `status_edges` run reads the lanes' `STATUS` one core edge late on both
  netlists. The RTL and the layout order the edges as the interface gives.
  The miss stands in `signoff/pending` as a `tool:` row, so the top's
  verdict is OPEN, and the release bars fail on it. It is the same miss as
  release 1.5's, and tried again with signoff 1.6d in release 1.6's clean
  run, it gave the same 22 of 24 items.
- The weaknesses of releases 1.2 to 1.6 that the release notes list, among
  them the force proof's zero-delay model, the proofs for lane mutant 4 and
  top mutant 94 on argued assumptions, the lanes' shift views not read at
  the top, and DRC windows of the layouts in no draw.

## Documents

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | the specification: sample stream, arithmetic, lane pipeline, window, register port, clocks |
| `doc/interface.rst` | ports, uplink format, register map and responses, resets |
| `doc/frame_buffer.rst` | bank map, arbitration, overrun rule and stall tolerance |
| `doc/model.rst` | the reference model and the adaptation experiments |
| `doc/floorplan.rst` | outline, macro and pin placement, power grid of the top |
| `doc/constraints.rst` | clocks, port budgets and exceptions of both levels |
| `doc/integration.rst` | views, clocks, power and programming for chip integration |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/release_notes.rst` | what each release changed, and how releases 1.3 to 1.6 were made |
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
| `make top` | release 1.2's top to GDS against the lane's views |
| `make slverr-eco`, `make slverr-gds` | release 1.3's ECO layout on release 1.2's routed top, or its GDS |
| `make force-eco`, `make force-gds` | release 1.4's ECO layout on release 1.3's routed top, or its GDS |
| `make gds-lane16 views-lane16`, `make r16-gds` | release 1.6's lane to GDS with its views, and release 1.6's top GDS (`gds-lane15`, `r15-gds` and the other targets of release 1.5 stay) |
| `make check-lane-swap-r16`, `make check-lane-swap-r16-selftest` | release 1.6's lane against release 1.4's routed top, and the check failing on its bad inputs |
| `make signoff` | release 1.2's lane, releases 1.2 to 1.4 of the top and release 1.6's lane from a clean checkout to GDS, the released DEFs compared, the lane swap check, the hand-off set, whole sign-off runs of release 1.6's lane and top with `--record`, and the project's own checks |
| `make signoff-release` | the sign-off command with the release bars on release 1.6's lane and top |
| `make handoff` | the integrator's views, with manifests |
| `make equiv`, `make equiv-r16` | equivalence of each routed netlist with its RTL, and of release 1.6's lane and top with their patched RTL |
| `make checks`, `make checks-selftest` | the project's own checks, and each one failing on its bad input |
| `make bench-mutants` | each directed bench run failing on the mutated file that it answers |
| `make bench-r16`, `make bench-r16-on-release15` | release 1.6's new runs and the top at `TAPS` = 5, and the new runs' failure on release 1.5's RTL |
| `make bench-r15-on-release14`, `make bench-r15-status-mutants` | release 1.5's runs failing on release 1.4's RTL, and the `STATUS` checks failing on bad RTL copies |
| `make checks-r16` | the project's own checks on release 1.6's layouts |
| `make proof-cfg-hold` | the formal proof of the `cfg_hold_n` exceptions |
| `make proof-force`, `make proof-force-refuted` | the proof that no forced output returns after a short reset, and its failure on release 1.3 |
| `make proof-lane-clear`, `make proof-mutant-lane4`, `make proof-copy-slots proof-copy-frame`, `make watch-copy` | the proofs that lane mutant 4 and top mutant 94 change no output, and the top bench's runs with top mutant 94's condition watched |
| `make risk-paths risk-path-tables`, `make integration-figures`, `make clock-parts`, `make outline-table` | the generated tables and figures of the skew schedule, the integration notes and the constraints, from the layouts |
| `make model` | the model's adaptation experiments |
| `make readme-picture-eco14`, `make readme-picture-lane16` | the pictures above |

`make ci` runs, on release 1.6's lane and top, sign-off's lock, design,
bench, coverage and mutants checks, release 1.6's bench runs and their
failure on release 1.5, the flow at full size through detailed routing,
both ECOs and release 1.6's lane, the lane swap check, early and routed
sign-off checks, equivalence, the layout check, the `cfg_hold_n` and force
proofs, the directed mutant runs, the mutant proofs and the bench watch,
and the project's own checks. Its steps run side by side on up to 15 cores,
each once the steps that build what it reads have passed
(`scripts/ci_steps.sh`), and the end gives each step's start and end.
It prints `N passed, N failed` at the end.

## Tools

`tools/README.rst` lists the tools with their versions and which tool runs
each step. Everything that names them is kept in `tools/`.
