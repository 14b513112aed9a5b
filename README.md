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

**The design is not signed off.** The lane partition gives SIGNOFF PASS.
The top is routed to GDS and passes every sign-off check but its static IR
drop and two DRC markers, which are listed in `signoff/pending` with the
misses of the project's own checks (see [Status](#status)).

## Targets and results

Figures come from the runs named in the last column, whose records are in
`runs/`. "Lane sign-off 2" is the whole run that gave SIGNOFF PASS on the
lane of commit 378f1ad, and "top sign-off 2" the whole run on the top of
commit dc3c835. "Own check" figures come from the project's scripts on
those same layouts. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target | Limit | Lane | Top | Run |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 26 checks | FAIL, 27 passed, ir and drc failed | lane sign-off 2, top sign-off 2 |
| Setup slack, every mode and corner | >= 0 | +27.8 ps | +18.4 ps (estimate) | lane sign-off 2, top sign-off 2 |
| Hold slack, every mode and corner | >= 0 | +8.9 ps | +7.4 ps (estimate) | lane sign-off 2, top sign-off 2 |
| Flat setup and hold across the hierarchy | >= 0 | | setup -5.3 ps, hold +10.8 ps (func, SS) | own check |
| Sustained rate | 8 samples per cycle | 2 per lane | 8.0 | benches, workload run |
| `core_clk` insertion | <= 650 ps | | 605.6 ps, port to register | own check |
| `cfg_clk` insertion, from the divider | <= 450 ps | | 351.5 ps | own check |
| `adc_clk` insertion | <= 380 ps | | 268.2 ps | own check |
| Skew within a partition | <= 60 ps | 19.6 ps | 51.2 ps (top's own registers) | own check |
| Skew across the block | <= 120 ps | | 68.7 ps (`core_clk`), 33.5 ps (`cfg_clk`) | own check |
| Scheduled offsets realized | within 15 ps | none scheduled | 27.6 ps (divider flop) | own check |
| Hold buffers | < 7% of cell area | 1.02% | 4.43% | own check |
| SLVT cells | <= 35% | 0% | 0% | own check |
| Starting utilization | 68% lane, 62% top | 67.8% | 62.4% | own check on the floorplans |
| Plain channels | <= 12 um | | 9.76 um | own check on the floorplan |
| Static IR drop | 0.75% lane, 1.75% top | 0.359% VDD, 0.349% VSS | 7.23% VDD (estimate) | lane sign-off 2, top sign-off 2 |
| Idle power | <= 15% of full load | | not measured | |
| Cells as placed | about 73,000 lane, 30,000 top | 62,912 | 14,442 | routed layouts |
| Power at the workload | | 29.0 mW (TT) | 240.5 mW with the four lanes and the SRAMs' estimated 54 mW (estimate, TT) | lane sign-off 2, top sign-off 2 |

The lane comes out at 62,912 cells with `TAPS` = 11, the largest accepted
value, because the 11-tap lane cannot reach the 73,000-cell estimate. The top
needs about 8,400 synthesized cells where the plan estimated 30,000, and no
logic was added to reach the estimate.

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

The figures above come from commits 378f1ad (lane) and dc3c835 (top). RTL
freeze is declared at commit 4a25c67, the last change of `rtl/`. The
outlines are 106.110 x 135.000 um for the lane and 457.002 x 181.980 um for
the top, derived in `doc/constraints.rst` and `doc/floorplan.rst`.

Closed:

- Specification, interface, frame-buffer, model, floorplan, constraints,
  skew schedule and integration chapters, and the review table with the
  second review's cases.
- RTL of both levels at full size with `TAPS` = 11, set from the trial
  placement (61,517 placed cells at 11).
- Benches: the lane's ten runs and the top's twelve pass sign-off's bench
  check. Coverage is 99.2% of lines and 99.5% of branches at the lane, and
  mutants pass at both levels (top 29 of 30 and 17 of 20).
- The lane: SIGNOFF PASS in every mode and corner, recorded in
  `runs/signoff.csv`.
- The top: routed with no overflow and no router DRC violation. Of its
  whole sign-off run, 27 checks pass, including slack in every mode and
  corner, clocks, routing, LVS, power and the levels check against the
  lane's passing run. Both routed netlists are proved equal to their RTL.

Open (each in `signoff/pending` with its figure):

- Two DRC markers of M5.S.2 (40 nm vertical M5 spacing) at lane 0's north
  edge in the top's GDS, which the router did not report.

- The top's static IR drop: 7.23% on VDD at the corner-turn SRAM of lane 0
  against 1.75%. The M8 and M9 mesh and the SRAM macro grid feed the SRAM
  row too weakly, and one feed point that the grid stage writes lies on no
  VSS wire. The flat IR sum therefore was not formed.
- The divider flop's scheduled offset: realized 27.6 ps from the schedule,
  against 15 ps.
- Flat timing across the hierarchy: setup -5.3 ps in func at SS. The shift
  mode and the fast corner of the flat check were not run.
- Idle power against full load: the workload on the final netlists did not
  build in Verilator within 14 GB, so there is no figure.
