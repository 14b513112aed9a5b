#!/bin/bash
# CI steps
set -uo pipefail

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, log it and count it
step() {
    local name=$1
    shift
    echo "ci: $name"
    local start=$(date +%s)
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $(( $(date +%s) - start )) s, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log"
    fi
}

# Check the model's golden vectors
step model_vectors python3 model/vectors.py --check

# Run the benches and mutants of release 1.5's lane and top, whose bench and
# RTL are patched copies
step eco_sources make eco-sources eco14-sources r15-sources
step lane_function signoff run signoff/rxfe_lane_r15.toml --only lock,design,bench,coverage,mutants --out "$out/lane_function"
step top_function signoff run signoff/rxfe_top_r15.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"
step bench_release_1_5 make bench-r15
step bench_directed_runs_fail_on_mutants make bench-mutants bench-eco-on-release bench-eco14-on-release13 bench-r15-on-release14 bench-r15-status-mutants

# Build both levels at full size through detailed routing, and both ECOs on
# the routed top, after the crossing check on release 1.4's synthesis, then
# release 1.5's lane, and see it fit release 1.4's routed top
step lane_flow make gds-lane views-lane
step top_flow make gds-top
step crossings_eco14_synthesis make crossings-eco14-synth
step eco_flow make slverr-gds force-gds
step lane_flow_release_1_5 make gds-lane15 views-lane15 r15-gds synth-r15
step lane_swap make check-lane-swap
step lane_swap_fails_on_bad_input make check-lane-swap-selftest

# Check constraints and taps on the placed layouts
step lane_early signoff run signoff/rxfe_lane_r15.toml --early build/r15/lane/place.def --out "$out/lane_early"
step top_early signoff run signoff/rxfe_top.toml --early build/top/place.def --out "$out/top_early"

# Judge slack and routing of release 1.5's routed lane and top against the
# pending list
step lane_routed signoff run signoff/rxfe_lane_r15.toml --only slack,routing --out "$out/lane_routed"
step top_routed signoff run signoff/rxfe_top_r15.toml --only slack,routing --out "$out/top_routed"

# Prove each level's last netlist equal to its RTL, both ECOs' to their
# patched RTL, and release 1.5's lane and top to theirs
step equivalence make equiv equiv-eco equiv-eco14 equiv-r15
step equivalence_fails_on_bad_netlist make equiv-selftest

# Hold the placed layouts and the ECO's to the floorplan and scan targets
step layout_check make check-layout check-layout-eco14 check-layout-r15
step layout_check_fails_on_bad_input make check-layout-test

# Prove the configuration hold exceptions, and see the proof fail on bad clock units
step proof_cfg_hold make proof-cfg-hold
step proof_cfg_hold_fails_on_bad_input make proof-cfg-hold-selftest proof-cfg-hold-refuted

# Prove that no forced output returns after a short reset, and see the proof
# fail on release 1.3's force terms and on bad inputs
step proof_force make proof-force
step proof_force_fails_on_release_1_3_and_bad_input make proof-force-refuted proof-force-selftest

# Prove that lane mutant 4 changes no output, and see each proof fail on bad inputs
step proof_lane_clear make proof-lane-clear proof-lane-clear-selftest
step proof_mutant_lane4 make proof-mutant-lane4 proof-mutant-lane-selftest

# Prove that no frame-bank copy meets the reader, watch it in the top bench's runs, and see both fail on bad inputs
step proof_copy make proof-copy-slots proof-copy-frame proof-copy-selftest
step watch_copy make watch-copy watch-copy-selftest

# Run the project's own checks and show that each fails on its bad input
step own_checks make checks-now check-reset-eco check-reset-eco14 check-reset-r15
step own_checks_fail_on_bad_inputs make checks-selftest

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
