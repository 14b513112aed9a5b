#!/bin/bash
# CI steps
set -uo pipefail

out=build/ci
mkdir -p "$out"

# Step table
# Steps run side by side. Each starts, in table order, once the steps that it
# waits for have passed and its cores fit into the budget. Two makes must
# never build one stage at the same time, because the stage stamps are not
# locked, so of the steps that need a stage, one builds it and the others
# wait for that one and then find the stage up to date. A step also waits
# for the steps that write the files that it reads. Signoff is given its
# cores with -j, because it takes every core of the machine by default.
budget=15
names=()
declare -A cores waits commands state started ended

# Add a step: NAME CORES WAITS COMMAND..., where WAITS is a comma-separated
# list of steps, or -
step() {
    local name=$1 count=$2 prerequisites=$3
    shift 3
    if [ -n "${state[$name]:-}" ] || [ "$count" -lt 1 ] || [ "$count" -gt "$budget" ]; then
        echo "ci: step $name is repeated or wants $count cores, 1 to $budget allowed"
        exit 1
    fi
    [ "$prerequisites" = - ] && prerequisites=
    names+=("$name")
    cores[$name]=$count
    waits[$name]=${prerequisites//,/ }
    commands[$name]=$(printf '%q ' "$@")
    state[$name]=waiting
}

# Check the model's golden vectors, and patch the copies of releases 1.3 to 1.6
step model_vectors 1 - python3 model/vectors.py --check
step eco_sources 1 - make eco-sources eco14-sources r15-sources r16-sources

# Build both levels at full size through detailed routing, both ECOs on the
# routed top, and release 1.6's lane, whose keep-outs come from release 1.4's
# routed top
step lane_flow 8 - make gds-lane views-lane
step top_flow 8 lane_flow make gds-top
step eco_flow 8 eco_sources,top_flow make slverr-gds force-gds
step lane_flow_release_1_6 8 eco_flow make gds-lane16 views-lane16 r16-gds synth-r16

# Judge slack and routing of release 1.6's routed lane and top against the
# pending list, and constraints and taps on its placed lane
# These steps and the next ones wait for the last flow and end CI, so they
# come ahead of the steps that can run beside the flows.
step lane_routed 8 lane_flow_release_1_6 signoff run signoff/rxfe_lane_r16.toml --only slack,routing -j 8 --out "$out/lane_routed"
step lane_early 4 lane_flow_release_1_6 signoff run signoff/rxfe_lane_r16.toml --early build/r16/lane/place.def -j 4 --out "$out/lane_early"
step top_routed 3 lane_flow_release_1_6 signoff run signoff/rxfe_top_r16.toml --only slack,routing -j 3 --out "$out/top_routed"

# Prove each level's last netlist equal to its RTL, both ECOs' to their
# patched RTL, and release 1.6's lane and top to theirs
step equivalence 4 crossings_eco14_synthesis,lane_flow_release_1_6 make equiv equiv-eco equiv-eco14 equiv-r16

# Run the project's own checks
step own_checks 4 bench_release_1_6,crossings_eco14_synthesis,lane_flow_release_1_6 make checks-now check-reset-eco check-reset-eco14 check-reset-r16

# See release 1.6's lane fit release 1.4's routed top
step lane_swap 1 lane_flow_release_1_6 make check-lane-swap-r16
step lane_swap_fails_on_bad_input 1 lane_flow_release_1_6 make check-lane-swap-r16-selftest

# Hold the placed layouts and the ECO's to the floorplan and scan targets
step layout_check 1 lane_flow_release_1_6 make check-layout check-layout-eco14 check-layout-r16

# Check crossings on release 1.4's synthesis, and constraints and taps on the
# placed top
step crossings_eco14_synthesis 4 eco_sources,lane_flow make crossings-eco14-synth
step top_early 4 top_flow signoff run signoff/rxfe_top.toml --early build/top/place.def -j 4 --out "$out/top_early"

# See equivalence fail on a bad netlist, and the layout check on a moved pin
step equivalence_fails_on_bad_netlist 4 lane_flow make equiv-selftest
step layout_check_fails_on_bad_input 1 top_flow make check-layout-test

# Run the benches and mutants of release 1.6's lane and top, whose bench and
# RTL are patched copies
step top_function 6 eco_sources signoff run signoff/rxfe_top_r16.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/top_function"
step lane_function 4 eco_sources signoff run signoff/rxfe_lane_r16.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/lane_function"
step bench_release_1_6 4 eco_sources make bench-r16
step bench_directed_runs_fail_on_mutants 4 bench_release_1_6 make bench-mutants bench-eco-on-release bench-eco14-on-release13 bench-r15-on-release14 bench-r16-on-release15 bench-r15-status-mutants

# Prove that no forced output returns after a short reset, and see the proof
# fail on release 1.3's force terms and on bad inputs
step proof_force 1 eco_sources make proof-force
step proof_force_fails_on_release_1_3_and_bad_input 1 eco_sources make proof-force-refuted proof-force-selftest

# Prove that lane mutant 4 changes no output, and see each proof fail on bad inputs
step proof_mutant_lane4 1 - make proof-mutant-lane4 proof-mutant-lane-selftest
step proof_lane_clear 1 - make proof-lane-clear proof-lane-clear-selftest

# Prove that no frame-bank copy meets the reader, watch it in the top bench's runs, and see both fail on bad inputs
step proof_copy 4 - make proof-copy-slots proof-copy-frame proof-copy-selftest
step watch_copy 4 - make watch-copy watch-copy-selftest

# Prove the configuration hold exceptions, and see the proof fail on bad clock units
step proof_cfg_hold 1 - make proof-cfg-hold
step proof_cfg_hold_fails_on_bad_input 1 - make proof-cfg-hold-selftest proof-cfg-hold-refuted

# See each of the project's own checks fail on its bad input
step own_checks_fail_on_bad_inputs 4 bench_release_1_6 make checks-selftest

# Check that every step waited for is in the table
for name in "${names[@]}"; do
    for prerequisite in ${waits[$name]}; do
        if [ -z "${state[$prerequisite]:-}" ]; then
            echo "ci: step $name waits for $prerequisite, which is not in the table"
            exit 1
        fi
    done
done

# Give each step a process group of its own, and stop the running ones when
# CI is stopped
set -m
declare -A pids
stop_steps() {
    for pid in "${!pids[@]}"; do
        kill -- "-$pid" 2>/dev/null
    done
}
trap stop_steps EXIT
trap 'exit 130' INT TERM

# Start one step in the background
begin=$(date +%s)
used=0
start_step() {
    local name=$1
    state[$name]=running
    started[$name]=$(( $(date +%s) - begin ))
    used=$((used + cores[$name]))
    echo "ci: $name started at ${started[$name]} s on ${cores[$name]} cores"
    eval "${commands[$name]}" < /dev/null > "$out/$name.log" 2>&1 &
    pids[$!]=$name
}

# Count one finished step and show the end of its log if it failed
passed=0
failed=0
failures=()
finish_step() {
    local name=$1 status=$2
    ended[$name]=$(( $(date +%s) - begin ))
    used=$((used - cores[$name]))
    local seconds=$(( ended[$name] - started[$name] ))
    if [ "$status" -eq 0 ]; then
        state[$name]=passed
        passed=$((passed + 1))
        echo "ci: $name passed in $seconds s"
    else
        state[$name]=failed
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $seconds s, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log"
    fi
}

# Fail a step that will never run
fail_unrun() {
    local name=$1 reason=$2
    state[$name]=failed
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED, not run because $reason"
}

# Run every step
# A pass that fails a step goes round again, because the steps that wait
# for it may stand earlier in the table.
while :; do
    again=1
    while [ "$again" -eq 1 ]; do
        again=0
        for name in "${names[@]}"; do
            [ "${state[$name]}" = waiting ] || continue
            ready=1
            for prerequisite in ${waits[$name]}; do
                case ${state[$prerequisite]} in
                    passed) ;;
                    failed)
                        fail_unrun "$name" "$prerequisite failed"
                        again=1
                        continue 2
                        ;;
                    *) ready=0 ;;
                esac
            done
            if [ "$ready" -eq 1 ] && [ $((used + cores[$name])) -le "$budget" ]; then
                start_step "$name"
            fi
        done
    done

    # Fail the steps left waiting on each other
    if [ "${#pids[@]}" -eq 0 ]; then
        for name in "${names[@]}"; do
            [ "${state[$name]}" = waiting ] && fail_unrun "$name" "the steps that it waits for (${waits[$name]}) never ran"
        done
        break
    fi

    wait -n -p pid
    status=$?
    name=${pids[$pid]}
    unset "pids[$pid]"
    finish_step "$name" "$status"
done

# Print each step's start and end, in seconds from the start of CI
echo "ci: wall time $(( $(date +%s) - begin )) s"
printf 'ci: %-48s %5s %6s %6s %6s\n' step cores start end time
for name in "${names[@]}"; do
    if [ -n "${started[$name]:-}" ]; then
        printf 'ci: %-48s %5s %6s %6s %6s\n' "$name" "${cores[$name]}" "${started[$name]}" "${ended[$name]}" \
            $(( ended[$name] - started[$name] ))
    else
        printf 'ci: %-48s %5s %6s %6s %6s\n' "$name" "${cores[$name]}" - - -
    fi
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
