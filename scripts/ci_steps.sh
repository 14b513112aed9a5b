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

# Run the benches and mutants of the lane and of the released top, release
# 1.4's ECO, whose bench and RTL are patched copies
step lane_function signoff run signoff/rxfe_lane.toml --only lock,design,bench,coverage,mutants --out "$out/lane_function"
step eco_sources make eco-sources eco14-sources
step top_function signoff run signoff/rxfe_top_eco14.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"
step bench_directed_runs_fail_on_mutants make bench-mutants bench-eco-on-release bench-eco14-on-release13

# Build both levels at full size through detailed routing, and both ECOs on
# the routed top, after the crossing check on release 1.4's synthesis
step lane_flow make gds-lane views-lane
step top_flow make gds-top
step crossings_eco14_synthesis make crossings-eco14-synth
step eco_flow make slverr-gds force-gds

# Check constraints and taps on the placed layouts
step lane_early signoff run signoff/rxfe_lane.toml --early build/lane/place.def --out "$out/lane_early"
step top_early signoff run signoff/rxfe_top.toml --early build/top/place.def --out "$out/top_early"

# Judge slack and routing of the routed lane and of release 1.4's top, with
# its frozen check, against the pending list
step lane_routed signoff run signoff/rxfe_lane.toml --only slack,routing --out "$out/lane_routed"
step top_routed signoff run signoff/rxfe_top_eco14.toml --only slack,routing,frozen --out "$out/top_routed"

# Prove each level's last netlist equal to its RTL, and both ECOs' to their
# patched RTL
step equivalence make equiv equiv-eco equiv-eco14
step equivalence_fails_on_bad_netlist make equiv-selftest

# Hold the placed layouts and the ECO's to the floorplan and scan targets
step layout_check make check-layout check-layout-eco14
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
step own_checks make checks-now check-reset-eco check-reset-eco14
step own_checks_fail_on_bad_inputs make checks-selftest

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
