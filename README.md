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

**The design is not signed off as a whole.** Both levels give SIGNOFF PASS
in their last whole runs, but one of the project's own checks is open: flat
timing misses hold by 14.3 ps on one scan path in shift at the slow corner.
It is listed in `signoff/pending` (see [Status](#status)).

## Targets and results

Figures come from the runs named in the last column, whose records are in
`runs/`. "Lane sign-off 2" is the whole run that gave SIGNOFF PASS on the
lane of commit 378f1ad, and "top sign-off 5" the whole run that gave
SIGNOFF PASS on the top of commit 129db95 with that lane. "Own check"
figures come from the project's scripts on those same layouts. Figures that
rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Lane | Top | Run |
| --- | --- | --- | --- | --- |
| Sign-off verdict | SIGNOFF PASS | PASS, 26 checks | PASS, 29 checks | lane sign-off 2, top sign-off 5 |
| Setup slack, every mode and corner | >= 0 | +27.8 ps | +31.6 ps (estimate) | lane sign-off 2, top sign-off 5 |
| Hold slack, every mode and corner | >= 0 | +8.9 ps | +7.6 ps (estimate) | lane sign-off 2, top sign-off 5 |
| Flat setup and hold across the hierarchy | >= 0 | | func: setup +13.4 ps (SS), hold +8.9 ps (FF); shift: hold -14.3 ps (SS) on one path | own check |
| Sustained rate | 8 samples per cycle | 2 per lane | 8.0 | benches, workload run |
| `core_clk` insertion | <= 650 ps | | 591.0 ps, port to register | own check |
| `cfg_clk` insertion, from the divider | <= 450 ps | | 349.9 ps | own check |
| `adc_clk` insertion | <= 380 ps | | 268.2 ps | own check |
| Skew within a partition | <= 60 ps | 19.6 ps | 54.8 ps (top's own `core_clk` registers) | own check |
| Skew across the block | <= 120 ps | | 69.0 ps (`core_clk`), 33.8 ps (`cfg_clk`) | own check |
| Scheduled offsets realized | within 15 ps | none scheduled | 4.2 ps (divider flop, -420 ps) | own check |
| Hold buffers | < 7% of cell area | 1.02% | 3.55% | own check |
| SLVT cells | <= 35% | 0% | 0% | own check |
| Starting utilization | 68% lane, 62% top | 67.8% | 62.4% | own check on the floorplans |
| Plain channels | <= 12 um | | 9.76 um | own check on the floorplan |
| Static IR drop | 0.75% lane, 1.75% top | 0.359% VDD, 0.349% VSS | 1.25% VDD, 1.17% VSS (estimate) | lane sign-off 2, top sign-off 5 |
| Static IR drop, both levels | 2.5% per rail | | 1.61% (estimate) | own check on both runs |
| Idle power | <= 15% of full load | | 4.8% (4.41 of 92.86 mW of standard cells, TT) | own check on both windows of the workload |
| Cells as placed | about 73,000 lane, 30,000 top | 62,912 | 14,336 | routed layouts |
| Power at the workload | | 29.0 mW (TT) | 240.6 mW with the four lanes and the SRAMs (estimate, TT) | lane sign-off 2, top sign-off 5 |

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

The figures above come from commits 378f1ad (lane) and 129db95 (top, whose
flow and views are unchanged in later commits). RTL freeze is declared at
commit 4a25c67, the last change of `rtl/`. The outlines are 106.110 x
135.000 um for the lane and 457.002 x 181.980 um for the top, derived in
`doc/constraints.rst` and `doc/floorplan.rst`.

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
- The top: SIGNOFF PASS in every mode and corner (whole run 5, recorded in
  `runs/signoff.csv`), after an SRAM grid that took the static drop from
  7.23% to 1.25%, a lane view that keeps the lane's own wires blocked near
  its pins, and via stacks that keep the deck's M6 and V7 rules. Sign-off's
  deck runs on 175 of the die's 874 windows. A second DRC run on the same
  top with `--seed 2` drew 175 others and also passed; the remaining
  windows were not checked.
- Both routed netlists are proved equal to their RTL.
- The project's own checks on these layouts: clock insertion, skew and the
  divider's scheduled offset, hold buffers, SLVT share, starting
  utilization and channels, the flat IR sum (1.61%), idle power (4.8% of
  full load, from the simulator's activity of both windows of the workload
  on the five final netlists with their parasitics), scan shift through
  every chain and no unknown control output after reset pass. Flat timing
  passes in func at both corners, in shift setup and in shift hold at FF.

Open (each in `signoff/pending` with its figure):

- Flat timing in shift: hold misses by 14.3 ps at SS on one path, from
  `scan_in` into the first flop of a lane 0 chain. The flat reference for
  the scan ports is the mean scan clock arrival over all the block's
  registers, which lane 0's chain head reaches about 170 ps later, and the
  top's flow cannot see that path, because the lane's views are written in
  func. Hold padding on the lanes' scan inputs at the top, or lane views of
  the shift mode, would close it.

Also noted: the top's new per-clock skew item of the clock check has not
been shown failing on a bad input of its own (the check's bad input is a
lane); `flow/top/7_eco.tcl` repeats the lane's ECO body; mutants 18, 90, 94
and 109 survive at the top, within sign-off's bar.
