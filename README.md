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

![Routed top: the four lanes along the south edge, the SRAM row above them](doc/images/rxfe_top_route.png)

The picture is made by `make readme-picture` from the routed top.

**The design is not signed off.** Both levels are routed to GDS, but the
sign-off command does not yet give SIGNOFF PASS at either level. What is open
is listed under [Status](#status) and in `signoff/pending`.

## Targets and results

Figures come from the runs named in the last column (the records are in
`runs/`). Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Lane | Top | Run |
| --- | --- | --- | --- | --- |
| Setup slack, every mode and corner | >= 0 | +22.4 ps | see Status | lane sign-off 1 |
| Hold slack, every mode and corner | >= 0 | +9.9 ps | see Status | lane sign-off 1 |
| Sustained rate | 8 samples per cycle | 2 per lane | 8.0 | benches, workload run |
| `core_clk` insertion | <= 650 ps | 231 to 253 ps in the lane | 633 ps, port to register | first routed top, own clock check |
| `cfg_clk` insertion, from the divider | <= 450 ps | 165 ps in the lane | 368 ps | first routed top, own clock check |
| `adc_clk` insertion | <= 380 ps | 155 ps in the lane | 266 ps | first routed top, own clock check |
| Skew within a partition | <= 60 ps | 23 ps | 61.6 ps (top's own registers) | first routed top |
| Skew across the block | <= 120 ps | | 72 ps | first routed top, own clock check |
| Scheduled offsets realized | within 15 ps | none scheduled | 12.8 ps (divider flop) | first routed top, own clock check |
| Hold buffers | < 7% of cell area | 1.0% | 6.4% (estimate) | routed layouts |
| SLVT cells | <= 35% | 0% | 0% | own check |
| Starting utilization | 68% lane, 62% top | 67.8% | 62.4% | own check on the floorplans |
| Plain channels | <= 12 um | | 9.76 um | own check on the floorplan |
| Static IR drop | 0.75% lane, 1.75% top, 2.5% summed | 3.85% VDD, 2.16% VSS | not yet measured | lane sign-off 1 |
| Cells as placed | about 73,000 lane, 30,000 top | 63,158 | 14,682 | routed layouts |
| Power at full load | | 30.1 mW (estimate, TT) | | lane sign-off 1 |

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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make model` | the model's adaptation experiments |
| `make equiv` | equivalence of each level's routed netlist with its RTL |
| `make checks`, `make checks-selftest` | the project's own checks, and each one failing on its bad input |

`make ci` runs, on both levels: the sign-off command's lock, design, bench,
coverage and mutants checks; the flow at full size through detailed routing;
an early sign-off run on each placed layout; sign-off's slack and routing
checks on each routed layout; equivalence; the layout check of the floorplan
and scan targets; and the project's own checks, each of which is also shown
failing on a bad input. It prints `N passed, N failed` at the end.

## Status

The figures above come from commit 1b490b2 and the runs named in the table.

Closed:

- Specification, interface, frame-buffer and model chapters, and the review
  table with the second review's cases.
- RTL of both levels at full size with `TAPS` = 11, set from the trial
  placement (61,517 placed cells at 11, against the estimate of 73,000).
- Benches: the lane's ten runs and the top's eleven pass sign-off's bench
  check, with lane coverage of 99.2% of lines and 99.5% of branches, and
  mutants within the bars at both levels.
- Both levels placed, clock trees built, routed with no overflow and no router
  DRC violation, and streamed to GDS. Both routed netlists are proved equal to
  the RTL.

Open:

- Static IR drop of the lane: 3.85% on VDD against 0.75%. The lane's grid is
  being redesigned.
- The top's whole sign-off run, and the flat checks across the hierarchy
  (flat timing, flat IR sum, idle power), which need both levels final.
- The top's own core_clk skew of 61.6 ps against 60 ps.
