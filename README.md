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

![Routed top of release 1.4: the four lanes along the south edge, the SRAM row above them, the top's cells in blue, the ECO cells of releases 1.3 and 1.4 marked](doc/images/rxfe_top_eco14.png)

The picture shows release 1.4's routed top without its wires: the four
lanes (red) along the south edge, the row of 20 SRAMs (green) above them,
and the top's own cells (blue) in the channels of the SRAM row. Orange discs
mark the 40 cells that release 1.3's ECO added, and magenta rings the 22
that release 1.4's added. `make readme-picture-eco14` draws it.

Release 1.4 is commit 21b97cd. Every output that a reset forces low at once
stays low, once forced, until the register behind it has taken the reset,
for every pulse of at least the shortest length, which is now 1,548 ps for
`core_rst_n` as for `cfg_rst_n`. It is made as a second functional ECO, on
the routed top of release 1.3 (commit fb3da3b), which answers an unmapped
register access with SLVERR and is itself an ECO on release 1.2's routed top
(commit 98de079). Releases 1.2 and 1.3 build unchanged, byte for byte, and
the lanes are unchanged. Releases 1.1 (commit 822d7ce) and 1.0 (commit
f69ed53) also build from their commits. `doc/release_notes.rst` gives what
each release changed, and how releases 1.3 and 1.4 were made.

## Targets and results

The figures come from the clean-checkout `make signoff` of commit 21b97cd
(`runs/2026-12-23-release-1.4.rst`). The top's are release 1.4's, from its
sign-off configuration (`signoff/rxfe_top_eco14.toml`) and the project's
checks on its layout. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Limit | Lane | Top (release 1.4) |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, whole and `--release` | PASS, whole and `--release` |
| Outline | 14,325 um2 lane, 83,166 um2 top | 14,325 um2 | 83,165 um2 |
| Setup slack, every mode and corner | >= 0 | +15.3 ps | +17.6 ps (estimate) |
| Hold slack, every mode and corner | >= 0 | +10.8 ps | +6.0 ps (estimate) |
| Flat setup, top with four routed lanes | >= 0 | | func +4.4 ps (SS), +158.7 ps (FF); shift and capture +3,089.3 ps (SS) |
| Flat hold, top with four routed lanes | >= 0 | | func +31.9 ps (SS), +9.4 ps (FF, estimate); shift and capture +21.4 ps (SS), +9.4 ps (FF) |
| Sustained rate | 8 samples per cycle | 2 per lane | 8.0 |
| `core_clk` insertion | <= 650 ps | | 513.8 ps, pin to register |
| `cfg_clk` insertion, from the `core_clk` pin | <= 450 ps | | 415.8 ps |
| `adc_clk` insertion | <= 380 ps | | 275.5 ps |
| Skew within a partition | <= 60 ps | 19.1 ps | 50.5 ps |
| Skew across the block | <= 120 ps | | 56.3 ps (`core_clk`), 77.9 ps (`cfg_clk`) |
| Scheduled offsets realized | within 15 ps | none scheduled | 2.5, 0.8 and 3.8 ps off |
| Hold buffers | < 7% of cell area | 1.07% | 4.51% |
| SLVT cells | <= 35% | 0% | 0% |
| Static IR drop | 0.75% lane, 1.75% top | 0.366% | 1.385% (estimate) |
| Static IR drop, both levels | 2.5% per rail | | 1.750% (estimate) |
| Idle power | <= 15% of full load | | 4.7% (estimate) |
| Line and branch coverage | | 100%, 100% | 99.6%, 99.3% |
| Mutants caught (all, control) | sign-off's bars | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 |
| Cells as placed | about 73,000 lane, 30,000 top | 62,355 | 14,390 |

The lane is smaller than planned because `TAPS` = 11, the largest accepted
value, cannot reach the 73,000-cell estimate. The top needs about 8,300
synthesized cells where the plan estimated 30,000. No logic was added to
reach either estimate.

## Status

Closed at release 1.4 (commit 21b97cd):

- Specification, interface, frame-buffer, model, floorplan, constraints,
  skew schedule and integration chapters, and the review table with W1 to
  W6.
- RTL of both levels at full size, release 1.2's as locked, and the changes
  of releases 1.3 and 1.4 as patches with their benches.
- SIGNOFF PASS for the lane and release 1.4's top, whole and under the
  release bars, from a clean checkout. The lane and releases 1.2 and 1.3's
  tops rebuild byte for byte.
- Every routed netlist proved equal to its RTL, each ECO's to its patched
  RTL, and the force proof on release 1.4, also shown failing on release
  1.3's force terms.
- The project's own checks on the lane and on release 1.4's layout, each
  also shown failing on a bad input, and the hand-off set from release 1.4.
- `signoff/pending` is empty.

Open, in the release notes:

- The weaknesses of releases 1.2 to 1.4 that the release notes list, among
  them the force proof's zero-delay model, the proofs for lane mutant 4 and
  top mutant 94 on argued assumptions, the lanes' shift views not read at
  the top, and DRC windows of the top's layout in no draw.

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
| `doc/release_notes.rst` | what each release changed, and how releases 1.3 and 1.4 were made |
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
| `make signoff` | the lane and releases 1.2 to 1.4 of the top from a clean checkout to GDS, the released DEFs of 1.2 and 1.3 compared, the hand-off set, a whole sign-off run of the lane and of release 1.4 with `--record`, and the project's own checks |
| `make signoff-release` | the sign-off command with the release bars on every built level |
| `make handoff` | the integrator's views, with manifests |
| `make equiv` | equivalence of each routed netlist with its RTL |
| `make checks`, `make checks-selftest` | the project's own checks, and each one failing on its bad input |
| `make bench-mutants` | each directed bench run failing on the mutated file that it answers |
| `make proof-cfg-hold` | the formal proof of the `cfg_hold_n` exceptions |
| `make proof-force`, `make proof-force-refuted` | the proof that no forced output returns after a short reset, and its failure on release 1.3 |
| `make proof-lane-clear`, `make proof-mutant-lane4`, `make proof-copy-slots proof-copy-frame`, `make watch-copy` | the proofs that lane mutant 4 and top mutant 94 change no output, and the top bench's runs with top mutant 94's condition watched |
| `make risk-paths risk-path-tables`, `make integration-figures`, `make clock-parts`, `make outline-table` | the generated tables and figures of the skew schedule, the integration notes and the constraints, from the layouts |
| `make model` | the model's adaptation experiments |
| `make readme-picture-eco14` | the picture above, from release 1.4's routed top |

`make ci` runs, on both levels, sign-off's lock, design, bench, coverage and
mutants checks (the top's on release 1.4's configuration), the flow at full
size through detailed routing and then both ECOs, early and routed sign-off
checks, equivalence, the layout check, the `cfg_hold_n` and force proofs,
the directed mutant runs, the mutant proofs and the bench watch, and the
project's own checks.
It prints `N passed, N failed` at the end.

## Tools

`tools/README.rst` lists the tools with their versions and which tool runs
each step. Everything that names them is kept in `tools/`.
