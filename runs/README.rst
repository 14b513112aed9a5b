Runs
====

Every run that decided something is in the table, failed ones too. Slack is
the flow's own figure at the slow corner (SS) unless the run is a sign-off
run. Hold is the worst over every scene of the run. Area is standard-cell
area. The records beside this file give the cause and fix of each decisive
run.

.. list-table::
   :header-rows: 1
   :widths: 12 8 14 9 7 8 8 7 9 18

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - TAPS 10 synthesis
     - lane
     - synthesis
     - -44 (est.)
     -
     -
     -
     -
     - 50,498
     - ``2026-12-21-lane-taps-sizing.rst``
   * - TAPS 11 trial placement
     - lane
     - placement
     - +10.6
     - 0
     -
     -
     -
     - 61,517
     - ``2026-12-21-lane-taps-sizing.rst``
   * - Booth datapath placement
     - lane
     - placement
     - +32.1
     - 0
     -
     -
     -
     - 60,479
     - ``2026-12-21-lane-taps-sizing.rst``
   * - Top placement, stand-in lane
     - top
     - placement
     - -232
     -
     -
     -
     -
     - 12,963
     -
   * - Top placement, real lane views
     - top
     - placement
     - -34.9
     - -4.35
     -
     -
     -
     - 12,963
     - ``2026-12-21-top-uplink-timing.rst``
   * - Top placement, uplink fix
     - top
     - placement
     - +23.2
     - 0
     -
     -
     -
     - 12,167
     - ``2026-12-21-top-uplink-timing.rst``
   * - First routed lane, func repair only
     - lane
     - GDS
     - +17.2
     - 0
     - -116 (shift, sign-off)
     - 0
     - 0
     - 62,601
     - ``2026-12-21-lane-route.rst``
   * - Routed lane, both modes repaired
     - lane
     - GDS
     - +21.7
     - 0
     - +10.3
     - 0
     - 0
     - 61,972
     - ``2026-12-21-lane-route.rst``
   * - First routed top
     - top
     - GDS
     - +21.2
     - 0
     - +9.6
     - 0
     - 0
     - 16,141
     - ``2026-12-21-top-route.rst``
   * - Routed top, routed lane views
     - top
     - GDS
     - +13.5
     - 0
     - +11.8
     - 0
     - 0
     - 14,682
     - ``2026-12-21-top-route.rst``
   * - Lane sign-off, whole run
     - lane
     - sign-off
     - +22.4
     - 0
     - +9.9
     - 0
     - 0
     - 63,158
     - ``2026-12-21-lane-signoff-1.rst``
   * - Lane rebuild, denser grid
     - lane
     - GDS
     - +23.2
     - 0
     - +8.9
     - 0
     - 0
     - 62,912
     - ``2026-12-21-lane-ir-drop.rst``
   * - Lane sign-off, whole run 2
     - lane
     - SIGNOFF PASS
     - +27.8
     - 0
     - +8.9
     - 0
     - 0
     - 62,912
     - ``2026-12-21-lane-signoff-2.rst``
   * - Top rebuild on the routed lane views
     - top
     - GDS
     - +11.4
     - 0
     - +11.0
     - 0
     - 0
     - 14,602
     - ``2026-12-21-top-skew.rst``
   * - Top sign-off, whole run 1
     - top
     - sign-off
     - not timed
     -
     -
     -
     - 802 opens
     - 14,682
     - ``2026-12-21-top-signoff-2.rst``
   * - Top sign-off, whole run 2
     - top
     - FAIL on ir, drc
     - +18.4
     - 0
     - +7.4
     - 0
     - 2
     - 14,442
     - ``2026-12-21-top-signoff-2.rst``
   * - Top sign-off, whole run 3
     - top
     - FAIL on routing, slack, electrical, drc
     - +16.9
     - 0
     - -0.2
     - 0
     - 740
     -
     - ``2026-12-21-top-signoff-3.rst``
   * - Top sign-off, whole run 4
     - top
     - FAIL on a stale pending row, drc
     - +22.3
     - 0
     - +5.0
     - 0
     - 170
     -
     - ``2026-12-21-top-signoff-3.rst``
   * - Top sign-off, whole run 5
     - top
     - SIGNOFF PASS
     - +31.6
     - 0
     - +7.6
     - 0
     - 0
     - 14,360
     - ``2026-12-21-top-signoff-3.rst``
   * - Lane rebuild on a new build folder
     - lane
     - GDS
     - +23.2
     - 0
     - +8.9
     - 0
     - 0
     - 62,912
     - ``2026-12-21-chain-heads.rst``
   * - Top with the lanes' shift views
     - top
     - global route, stopped
     - -323.1
     -
     - -254.8 before repair
     -
     -
     - 14,688
     - ``2026-12-21-chain-heads.rst``
   * - Top sign-off, whole run 6
     - top
     - FAIL on levels (no lane run yet)
     - +31.6
     - 0
     - +7.6
     - 0
     - 0
     -
     - ``2026-12-21-chain-heads.rst``
   * - Lane sign-off, whole run 3
     - lane
     - SIGNOFF PASS
     - +27.8
     - 0
     - +8.9
     - 0
     - 0
     - 62,912
     - ``2026-12-21-chain-heads.rst``
   * - Top sign-off, whole run 7
     - top
     - SIGNOFF PASS
     - +31.6
     - 0
     - +7.6
     - 0
     - 0
     - 14,338
     - ``2026-12-21-chain-heads.rst``
   * - Lane sign-off, whole run 4
     - lane
     - SIGNOFF PASS
     - +27.8
     - 0
     - +8.9
     - 0
     - 0
     - 62,912
     - ``2026-12-21-mutants.rst``
   * - Top sign-off, whole run 8
     - top
     - SIGNOFF PASS
     - +31.6
     - 0
     - +7.6
     - 0
     - 0
     - 14,338
     - ``2026-12-21-mutants.rst``
   * - Lane sign-off, release bars, on the build of run 4
     - lane
     - SIGNOFF PASS (``--release``)
     - +27.8
     - 0
     - +8.9
     - 0
     - 0
     - 62,912
     - ``2026-12-22-release.rst``
   * - Top sign-off, release bars, on the build of run 8
     - top
     - SIGNOFF PASS (``--release``)
     - +31.6
     - 0
     - +7.6
     - 0
     - 0
     - 14,338
     - ``2026-12-22-release.rst``
   * - Top with the lanes' shift views, second attempt
     - top
     - global route, stopped
     - -170.2
     -
     - +10.4
     -
     -
     - 14,062
     - ``2026-12-22-shift-views.rst``
   * - Clean checkout of 306c6e5, lane and top whole runs and ``--release``
     - both
     - SIGNOFF PASS, all four
     - +27.8 / +31.6
     - 0
     - +8.9 / +7.6
     - 0
     - 0
     - 62,912 / 14,338
     - ``2026-12-22-release.rst``
   * - Release 1.0, clean checkout of f69ed53, lane and top whole runs
     - both
     - SIGNOFF PASS
     - +27.8 / +31.6
     - 0
     - +8.9 / +7.6
     - 0
     - 0
     - 62,912 / 14,338
     - ``2026-12-22-release.rst``
   * - Release 1.0, lane and top ``--release``
     - both
     - SIGNOFF PASS
     - +27.8 / +31.6
     - 0
     - +8.9 / +7.6
     - 0
     - 0
     - 62,912 / 14,338
     - ``2026-12-22-release.rst``
   * - Lane and top whole runs after the directed mutant runs
     - both
     - SIGNOFF PASS
     - +27.8 / +31.6
     - 0
     - +8.9 / +7.6
     - 0
     - 0
     - 62,912 / 14,338
     - ``2026-12-22-after-release.rst``
   * - Directed runs for lane 2 and top 18 and 109, lane and top ``--only bench,coverage,mutants``
     - both
     - bench, coverage and mutants pass
     -
     -
     -
     -
     -
     -
     - ``2026-12-22-directed-mutants.rst``
   * - Lane 4 clear and reset proof and two-copy comparison
     - lane
     - proved
     -
     -
     -
     -
     -
     -
     - ``2026-12-22-lane4-proof.rst``
   * - Top 94 slot table and frame proofs, bench watch
     - top
     - proved, watch held in 12 runs
     -
     -
     -
     -
     -
     -
     - ``2026-12-22-copy-proof.rst``
   * - Clean checkout of 7a759b2, lane and top whole runs and ``--release``
     - both
     - SIGNOFF PASS, all four
     - +27.8 / +31.6
     - 0
     - +8.9 / +7.6
     - 0
     - 0
     - 62,912 / 14,338
     - ``2026-12-22-after-release.rst``
   * - cfg_clk attempt 1: core_clk pin on the north edge
     - top
     - GDS, cfg_clk 537.8 ps flat
     -
     -
     -
     -
     -
     -
     - ``2026-12-22-release-1.1.rst``
   * - cfg_clk attempt 2: divider at its own lead
     - top
     - GDS, cfg_clk 508.8 ps flat
     - +17.5
     -
     - +11.0
     -
     -
     -
     - ``2026-12-22-release-1.1.rst``
   * - cfg_clk attempt 3: one-level lane cfg_clk tree
     - lane
     - clock tree synthesis, 185 to 198 ps, dropped
     -
     -
     -
     -
     -
     -
     - ``2026-12-22-release-1.1.rst``
   * - cfg_clk attempt 4: divider ahead of the root mux, lane port root buffer off
     - both
     - GDS, cfg_clk 481.1 ps, kept
     - +2.9
     - 0
     - +7.3
     - 0
     - 0
     - 62,355 / 14,506
     - ``2026-12-22-release-1.1.rst``
   * - cfg_clk attempt 5: top's balancing buffers trimmed
     - top
     - GDS, top cfg_clk skew 64.7 ps, dropped
     - +15.2
     - 0
     - +3.5
     - 0
     - 0
     -
     - ``2026-12-22-release-1.1.rst``
   * - Release 1.1 whole runs on the working build
     - both
     - lane PASS; top FAIL on sdc (core_clk in shift), then mended
     - +15.3 / +10.0
     - 0
     - +10.8 / +4.7
     - 0
     - 0
     - 62,355 / 14,506
     - ``2026-12-22-release-1.1.rst``
   * - Clean checkout of 822d7ce, whole runs and ``--release``
     - both
     - SIGNOFF PASS, all four; cfg_clk insertion open
     - +15.3 / +10.0
     - 0
     - +10.8 / +4.7
     - 0
     - 0
     - 62,355 / 14,506
     - ``2026-12-22-release-1.1.rst``
   * - cfg_clk 1.2 step 1: lanes' gates ahead of the mux, no inverter
     - top
     - GDS, flat cfg_clk 394.2 ps (top), 379.4 to 390.2 ps (lanes)
     - +16.8
     - 0
     - +3.9
     - 0
     - 0
     -
     - ``2026-12-22-release-1.2.rst``
   * - cfg_clk 1.2 step 2: balancing buffers off the divider's output
     - top
     - GDS, flat cfg_clk 340.7 / 315.6 to 385.7 ps; lane 2 crossings -2.1 ps setup, -8.4 ps FF hold
     - +16.0
     - 0
     - +10.3
     - 0
     - 0
     -
     - ``2026-12-22-release-1.2.rst``
   * - cfg_clk 1.2 step 3: lanes' cfg_clk pins balanced
     - top
     - GDS, flat cfg_clk 340.6 / 397.0 to 412.3 ps; flat shift hold -28.6 ps
     - +13.0
     - 0
     - +6.8
     - 0
     - 0
     -
     - ``2026-12-22-release-1.2.rst``
   * - Flat shift pads on the lanes' register and reset inputs
     - top
     - GDS, flat shift hold +16.1 ps (SS), +6.6 ps (FF)
     - +13.0
     - 0
     - +6.8
     - 0
     - 0
     - 14,330
     - ``2026-12-22-release-1.2.rst``
   * - Release 1.2 top whole run on the working build
     - top
     - sign-off: all pass but record (synthesized cells 8,296 against 8,487 recorded)
     - +18.6
     - 0
     - +4.1
     - 0
     - 0
     - 14,330
     - ``2026-12-22-release-1.2.rst``
   * - Clean checkout of 98de079, whole runs and ``--release``
     - both
     - SIGNOFF PASS, all four; every own check passing
     - +15.3 / +18.6
     - 0
     - +10.8 / +4.1
     - 0
     - 0
     - 62,355 / 14,330
     - ``2026-12-22-release-1.2.rst``
   * - Release 1.3 ECO, edit and route in one session
     - top
     - ECO, 421 start nets moved by the router; setup -95.3 ps, then -36.3 and -18.9 ps as the taps moved
     - -95.3
     - -0.2
     - +6.8
     - 0
     - 0
     - 14,392
     - ``2026-12-23-release-1.3.rst``
   * - Release 1.3 ECO, held wires, nets over new cells freed (0.1 um of the cell)
     - top
     - ECO, 183 nets routed, 171 rerouted; sign-off all pass but record
     - +17.9
     - 0
     - +6.2
     - 0
     - 0
     - 14,368
     - ``2026-12-23-release-1.3.rst``
   * - Release 1.3 ECO, nets over new cells' pins freed (0.05 um of the pin)
     - top
     - ECO, 125 nets routed, 120 rerouted; 102 changed DRC windows
     - +18.0
     - 0
     - +6.2
     - 0
     - 0
     - 14,368
     - ``2026-12-23-release-1.3.rst``
   * - Clean checkout of fb3da3b, whole runs and ``--release``
     - all three
     - SIGNOFF PASS lane, release 1.2 top and ECO top; every own check passing
     - +15.3 / +18.6 / +18.0
     - 0
     - +10.8 / +4.1 / +6.2
     - 0
     - 0
     - 62,355 / 14,330 / 14,368
     - ``2026-12-23-release-1.3.rst``
   * - Release 1.4 ECO, chains aimed at the force gates
     - top
     - ECO; the QN of ``cfg_wait_n`` across 75 um to the new NOR2: 5 slew misses
     - -19.8
     - -0.027
     - +5.7
     - 0
     -
     -
     - ``2026-12-23-release-1.4.rst``
   * - Release 1.4 ECO, chains beside the synchronizers, plain register names
     - top
     - ECO, flow +13.6 ps; sign-off parasitics fail (21 nets of the new flops' pins)
     - +13.6
     - 0
     - +6.0
     - 0
     -
     -
     - ``2026-12-23-release-1.4.rst``
   * - Release 1.4 ECO, escaped register names
     - top
     - ECO, 59 nets routed, 55 rerouted; SIGNOFF PASS whole with ``--record``; 45 changed DRC windows drawn
     - +17.6
     - 0
     - +6.0
     - 0
     - 0
     - 14,390
     - ``2026-12-23-release-1.4.rst``
   * - Clean checkout of dba8711, ``make signoff``
     - lane, top
     - SIGNOFF PASS lane and release 1.4's top; rc 2 in the own checks (release 1.2's IR sum read a whole run no longer made)
     - +15.3 / +17.6
     - 0
     - +10.8 / +6.0
     - 0
     - 0
     - 62,355 / 14,390
     - ``2026-12-23-release-1.4.rst``
   * - Clean checkout of 21b97cd, whole runs and ``--release``
     - lane, top
     - SIGNOFF PASS lane and release 1.4's top; every own check passing; releases 1.2 and 1.3 byte for byte
     - +15.3 / +17.6
     - 0
     - +10.8 / +6.0
     - 0
     - 0
     - 62,355 / 14,390
     - ``2026-12-23-release-1.4.rst``
   * - Release 1.5 lane, 16-entry FIFO, sixth read
     - lane
     - ECO; starting utilization 71.1% against 68%
     - +13.3
     - 0
     - +5.4
     - 0
     -
     - 60,335 (synth.)
     - ``2026-12-24-release-1.5.rst``
   * - Release 1.5 lane, 10 entries, fifth read
     - lane
     - ECO; flat func setup -29.2 ps at lane 3's register bus
     - +12.3
     - 0
     - +9.8
     - 0
     -
     - 57,849 (synth.)
     - ``2026-12-24-release-1.5.rst``
   * - Release 1.5 lane, register bus at 45% in repair
     - lane
     - ECO; top routing check: M5 short with release 1.4's top vias at the lanes' edge
     - +13.5
     - 0
     - +9.8
     - 0
     -
     - 57,849 (synth.)
     - ``2026-12-24-release-1.5.rst``
   * - Release 1.5 lane, 0.3 um keep-outs
     - lane
     - detailed route, 20 violations on M4 after 130 iterations; stopped
     -
     -
     -
     - 0
     - 20
     -
     - ``2026-12-24-release-1.5.rst``
   * - Release 1.5 lane, keep-outs of the top's metal
     - lane
     - ECO; top routing 6 of 6; own equivalence undecided (x past the FIFO's ten entries)
     - +13.5
     - 0
     - +9.8
     - 0
     - 0
     - 57,849 (synth.)
     - ``2026-12-24-release-1.5.rst``
   * - Release 1.5 lane, head read defined
     - lane
     - ECO; equivalence proved; top electrical: slew at u_lane1/reg_wdata[0] 257.2 ps against 251.3 ps
     - +22.7
     - 0
     - +9.3
     - 0
     - 0
     - 58,426 (synth.)
     - ``2026-12-24-release-1.5.rst``
   * - Release 1.5 lane, input buffers at their pins
     - lane
     - ECO; top shift hold at FF -0.4 ps at lane 0's scan_in[4]
     - +14.8
     - 0
     - +8.2
     - 0
     - 0
     - 58,426 (synth.)
     - ``2026-12-24-release-1.5.rst``
   * - Clean checkout of f726d81, ``make signoff``
     - lane, top
     - SIGNOFF PASS lane, whole and ``--release``; top FAIL on gatesim alone (status_edges on the zero-delay netlists)
     - +23.1 / +3.4
     - 0
     - +8.9 / +6.0
     - 0
     - 0
     - 62,605 / 14,390
     - ``2026-12-24-release-1.5.rst``
   * - Release 1.6 lane, first substituted word after the fifth read
     - lane
     - ECO, flow +14.5 / +7.5 ps; whole lane sign-off 27 checks passed before its first ``--record``
     - +17.6
     - 0
     - +9.7
     - 0
     - 0
     - 57,590 (synth.)
     - ``2026-12-24-release-1.6.rst``
   * - Clean checkout of d9813a7, ``make signoff``
     - lane, top
     - SIGNOFF PASS lane; top OPEN on gatesim alone (pending ``tool:`` rows)
     - +17.6 / +17.2
     - 0
     - +9.7 / +6.0
     - 0
     - 0
     - 63,703 / 14,390
     - ``2026-12-24-release-1.6.rst``
