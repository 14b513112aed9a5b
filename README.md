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

Both levels give SIGNOFF PASS in their last whole runs, and every one of the
project's own checks passes on the same layouts, flat timing across the
hierarchy included. `signoff/pending` lists nothing. What was not checked is
under [Status](#status).

## Targets and results

Figures come from the runs named in the last column, whose records are in
`runs/`. "Lane sign-off 4" and "top sign-off 8" are the whole runs that gave
SIGNOFF PASS on both levels as built by commit 6b55627. "Own check" figures
come from the project's scripts on those same layouts. Figures that rest on
the SRAMs' typical-only views are estimates.

| Target | Limit | Lane | Top | Run |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 26 checks | PASS, 29 checks | lane sign-off 4, top sign-off 8 |
| Setup slack, every mode and corner | >= 0 | +27.8 ps | +31.6 ps (estimate) | lane sign-off 4, top sign-off 8 |
| Hold slack, every mode and corner | >= 0 | +8.9 ps | +7.6 ps (estimate) | lane sign-off 4, top sign-off 8 |
| Flat setup and hold across the hierarchy | >= 0 | | func: setup +13.4 ps (SS), hold +8.9 ps (FF); shift: setup +3,009 ps (SS), hold +8.9 ps (FF) | own check |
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
| Static IR drop | 0.75% lane, 1.75% top | 0.359% VDD, 0.349% VSS | 1.25% VDD, 1.17% VSS (estimate) | lane sign-off 4, top sign-off 8 |
| Static IR drop, both levels | 2.5% per rail | | 1.61% (estimate) | own check on both runs |
| Idle power | <= 15% of full load | | 4.8% (4.41 of 92.86 mW of standard cells, TT) | own check on both windows of the workload |
| Cells as placed | about 73,000 lane, 30,000 top | 62,912 | 14,338 | routed layouts |
| Power at the workload | | 29.0 mW (TT) | 240.6 mW with the four lanes and the SRAMs (estimate, TT) | lane sign-off 4, top sign-off 8 |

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

The figures above come from both levels as built by commit 6b55627, whose
lane layout is unchanged since commit 378f1ad and whose top layout comes
from the flow as of commit d59ef93. Later commits change comments and
documents only. Both were built from a clean checkout
as well, to the same DEF byte for byte. RTL freeze is declared at commit
4a25c67, the last change of `rtl/`. The outlines are 106.110 x 135.000 um
for the lane and 457.002 x 181.980 um for the top, derived in
`doc/constraints.rst` and `doc/floorplan.rst`.

Closed:

- Specification, interface, frame-buffer, model, floorplan, constraints,
  skew schedule and integration chapters, and the review table with the
  second review's cases.
- RTL of both levels at full size with `TAPS` = 11, set from the trial
  placement (61,517 placed cells at 11).
- Benches: the lane's ten runs and the top's twelve pass sign-off's bench
  check. Coverage is 100% of lines and branches at the lane and 98.9% and
  98.8% at the top. Mutants: lane 28 of 30 and 19 of 20, top 29 of 30 and
  18 of 20.
- The lane: SIGNOFF PASS in every mode and corner (whole run 4, recorded in
  `runs/signoff.csv`).
- The top: SIGNOFF PASS in every mode and corner (whole run 8, recorded in
  `runs/signoff.csv`). Sign-off's deck runs on 175 of the die's 874
  windows. Four more DRC runs on the same layout, with `--seed 2` to
  `--seed 5`, each drew 175 windows and passed. The draws overlap, and how
  many of the 874 windows they cover together was not counted, so some
  windows may be unchecked.
- Both routed netlists are proved equal to their RTL.
- The project's own checks on these layouts: clock insertion, skew and the
  divider's scheduled offset, hold buffers, SLVT share, starting
  utilization and channels, the flat IR sum (1.61%), idle power (4.8% of
  full load, from the simulator's activity of both windows of the workload
  on the five final netlists with their parasitics), scan shift through
  every chain, no unknown control output after reset, and flat timing in
  both modes at both corners. Each is also shown failing on a bad input by
  `make checks-selftest`.
- Flat hold in shift at the lanes' chain heads, which the top's flow cannot
  see through the lanes' functional views, is now timed flat ahead of the
  top's ECO, which pads the inputs that need it (two buffers, lane 0). Shift
  hold at SS went from -14.3 ps to +19.7 ps (`runs/2026-12-21-chain-heads.rst`).

Open: nothing is listed in `signoff/pending`.

Also noted:

- Six mutants survive within sign-off's bars (lane 2, 4 and 110, top 18, 94
  and 109). For each, no test follows from the specification: either no
  output can change, or what changes is timing that the specification leaves
  open. Each is explained in `runs/2026-12-21-mutants.rst`.
- The lane's shift-mode views are built and handed off, but the top's flow
  times shift with the functional views, for the reason given in
  `doc/constraints.rst`.
- The lane has 62,912 cells against the plan's 73,000 and the top 14,338
  against 30,000, as explained under the results table.
