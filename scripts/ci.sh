#!/bin/bash
# Continuous integration: every step runs, then a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

# The flow keeps the Makefile's 8 threads, and the function tests share the
# other cores meanwhile. The early run times every mode and
# corner side by side, so it keeps 8 jobs after the flow (185 s against 384 s
# at 4).
cores=${CI_CORES:-15}
flow_cores=8
test_jobs=$((cores - flow_cores - 1 > 2 ? cores - flow_cores - 1 : 2))
early_jobs=$((cores > 8 ? 8 : cores))

passed=0
failed=0
failures=()
declare -A pids

run_step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
        return 1
    fi
}

count() {
    if [ "$1" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("$2")
    fi
}

step() {
    run_step "$@"
    local status=$?
    count $status "$1"
    return $status
}

# Steps that run beside others keep their output until they are collected,
# in a fixed order.
start_step() {
    local name=$1
    run_step "$@" > "build/ci/$name.out" 2>&1 &
    pids[$name]=$!
}

collect() {
    local name status
    for name in "$@"; do
        wait "${pids[$name]}"
        status=$?
        cat "build/ci/$name.out"
        count $status "$name"
    done
}

not_run() {
    local name=$1
    shift
    echo "=== $name: FAIL (not run: $*)"
    count 1 "$name"
}

# sign-off verdicts: PARTIAL is the best a partial run can give
signoff_step() {
    local config=$1
    local log=$2
    shift 2
    signoff run "$config" "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -qE "^SIGNOFF (PARTIAL|PASS|OPEN)" "$log"
}

mkdir -p build/ci

# function tests beside the flow
start_step cases make --no-print-directory check-cases
start_step xcheck make --no-print-directory check-xprop
start_step function signoff_step signoff/sdu.toml build/ci/function.log --only lock,design,bench,coverage,mutants -j "$test_jobs" --out build/signoff/ci-function

# Synthesis through placement. The reports that ORFS writes at each stage
# are left out: nothing in CI reads them, and the placed database is the
# same without them.
step flow make --no-print-directory place ORFS_ARGS=SKIP_REPORT_METRICS=1
flow_status=$?

collect cases xcheck function

# Checks of the placed design, side by side. With -o place none of them
# goes back into the flow, where three makes at once would each rewrite the
# floorplan settings file.
placed=build/flow/results/asap7/sdu/base/3_place.odb
if [ "$flow_status" -eq 0 ]; then
    start_step sdc make --no-print-directory -o place check-sdc
    start_step placed make --no-print-directory -o place check-placed
    start_step vt make --no-print-directory -o place check-vt
    start_step scan make --no-print-directory -o place check-scan-placed
    start_step early signoff_step signoff/sdu.toml build/ci/early.log --early "$placed" -j "$early_jobs" --out build/signoff/ci-early
    collect sdc placed vt scan early
else
    for name in sdc placed vt scan early; do
        not_run "$name" "no placed database"
    done
fi

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
