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

The picture shows release 1.2's routed top without its wires: the four
lanes (red) along the south edge, the row of 20 SRAMs (green) above them,
and the top's own cells (blue) in the channels of the SRAM row. Release
1.3's 40 cells, in the channels of the SRAM row, do not show at this scale.
`make readme-picture` draws it from release 1.2's routed top.

Release 1.3 is commit fb3da3b. It answers an AXI4-Lite access to an
unmapped register address with SLVERR, where earlier releases answered
OKAY, and is made as a functional ECO on the routed top of release 1.2
(commit 98de079), whose RTL, scripts and layouts build unchanged. The lanes
are unchanged. Releases 1.1 (commit 822d7ce) and 1.0 (commit f69ed53) also
build from their commits. `doc/release_notes.rst` gives what each release
changed, and how release 1.3 was made.

## Targets and results

The figures come from the clean-checkout `make signoff` of commit fb3da3b
(`runs/2026-12-23-release-1.3.rst`). The top's are release 1.3's, from the
ECO's sign-off configuration (`signoff/rxfe_top_eco.toml`) and the
project's checks on the ECO's layout. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target | Limit | Lane | Top (release 1.3) |
| --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, whole and `--release` | PASS, whole and `--release` |
| Outline | 14,325 um2 lane, 83,166 um2 top | 14,325 um2 | 83,165 um2 |
| Setup slack, every mode and corner | >= 0 | +15.3 ps | +18.0 ps (estimate) |
| Hold slack, every mode and corner | >= 0 | +10.8 ps | +6.2 ps (estimate) |
| Flat setup, top with four routed lanes | >= 0 | | func +3.7 ps (SS), +158.9 ps (FF); shift and capture +3,089.3 ps (SS) |
| Flat hold, top with four routed lanes | >= 0 | | func +31.9 ps (SS), +9.6 ps (FF, estimate); shift and capture +20.7 ps (SS), +9.6 ps (FF) |
| Sustained rate | 8 samples per cycle | 2 per lane | 8.0 |
| `core_clk` insertion | <= 650 ps | | 514.2 ps, pin to register |
| `cfg_clk` insertion, from the `core_clk` pin | <= 450 ps | | 414.0 ps |
| `adc_clk` insertion | <= 380 ps | | 275.5 ps |
| Skew within a partition | <= 60 ps | 19.1 ps | 50.5 ps |
| Skew across the block | <= 120 ps | | 56.8 ps (`core_clk`), 77.1 ps (`cfg_clk`) |
| Scheduled offsets realized | within 15 ps | none scheduled | 1.6, 1.3 and 2.4 ps off |
| Hold buffers | < 7% of cell area | 1.07% | 4.52% |
| SLVT cells | <= 35% | 0% | 0% |
| Static IR drop | 0.75% lane, 1.75% top | 0.366% | 1.384% (estimate) |
| Static IR drop, both levels | 2.5% per rail | | 1.750% (estimate) |
| Idle power | <= 15% of full load | | 4.7% (release 1.2's layout; not rerun on the ECO) |
| Line and branch coverage | | 100%, 100% | 99.6%, 99.3% |
| Mutants caught (all, control) | sign-off's bars | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 |
| Cells as placed | about 73,000 lane, 30,000 top | 62,355 | 14,368 |

The lane is smaller than planned because `TAPS` = 11, the largest accepted
value, cannot reach the 73,000-cell estimate. The top needs about 8,300
synthesized cells where the plan estimated 30,000. No logic was added to
reach either estimate.

## Status

Closed at release 1.3 (commit fb3da3b):

- Specification, interface, frame-buffer, model, floorplan, constraints,
  skew schedule and integration chapters, and the review table with V1 to
  V4.
- RTL of both levels at full size, release 1.2's as locked, and release
  1.3's change as a patch with its bench.
- SIGNOFF PASS for the lane, release 1.2's top and the ECO's top, whole,
  and under the release bars for the lane and the ECO's top, from a clean
  checkout. Release 1.2's lane and top rebuild byte for byte.
- Every routed netlist proved equal to its RTL, the ECO's to the patched
  RTL.
- The project's own checks on both levels and on the ECO's layout, each
  also shown failing on a bad input, and the hand-off set from the ECO.

Open, in `signoff/pending` or the release notes:

- A response held at a reset of the shortest allowed length shows again for
  up to one `cfg_clk` cycle after the pin rises (`make bench-reset-pending`,
  in release 1.2 and 1.3 alike, outside release 1.3's change).
- The weaknesses of release 1.2 that the release notes list, among them the
  proofs for lane mutant 4 and top mutant 94 on argued assumptions, the
  lanes' shift views not read at the top, and DRC windows of release 1.2's
  layout in no draw.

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
| `doc/release_notes.rst` | what each release changed, and how release 1.3 was made |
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
| `make signoff` | both levels and the ECO from a clean checkout to GDS, a whole sign-off run of each with `--record`, the project's own checks and the hand-off set |
| `make signoff-release` | the sign-off command with the release bars on every built level |
| `make handoff` | the integrator's views, with manifests |
| `make equiv` | equivalence of each routed netlist with its RTL |
| `make checks`, `make checks-selftest` | the project's own checks, and each one failing on its bad input |
| `make bench-mutants` | each directed bench run failing on the mutated file that it answers |
| `make proof-cfg-hold` | the formal proof of the `cfg_hold_n` exceptions |
| `make proof-lane-clear`, `make proof-mutant-lane4`, `make proof-copy-slots proof-copy-frame`, `make watch-copy` | the proofs that lane mutant 4 and top mutant 94 change no output, and the top bench's runs with top mutant 94's condition watched |
| `make risk-paths risk-path-tables`, `make integration-figures`, `make clock-parts`, `make outline-table` | the generated tables and figures of the skew schedule, the integration notes and the constraints, from the layouts |
| `make model` | the model's adaptation experiments |
| `make readme-picture` | the picture above, from the routed top |

`make ci` runs, on both levels, sign-off's lock, design, bench, coverage and
mutants checks (the top's on the ECO's configuration), the flow at full size
through detailed routing and then the ECO, early and routed sign-off checks,
equivalence, the layout check, the `cfg_hold_n` proof, the directed mutant
runs, the mutant proofs and the bench watch, and the project's own checks.
It prints `N passed, N failed` at the end.

## Tools

`tools/README.rst` lists the tools with their versions and which tool runs
each step. Everything that names them is kept in `tools/`.
