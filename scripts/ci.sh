#!/bin/bash
# Continuous integration: every step runs, then a closing count
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_CORES:-8}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: PASS ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL ($((SECONDS - start)) s)"
    fi
}

# sign-off verdicts: PARTIAL is the best a partial run can give
signoff_step() {
    local log=$1
    shift
    signoff run signoff/sdu.toml "$@" 2>&1 | tee "$log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -qE "^SIGNOFF (PARTIAL|PASS|OPEN)" "$log"
}

mkdir -p build/ci

step cases make --no-print-directory check-cases
step xcheck make --no-print-directory check-xprop
step function signoff_step build/ci/function.log --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-function
step flow make --no-print-directory ci-flow
step vt make --no-print-directory check-vt
step early signoff_step build/ci/early.log --early build/flow/results/asap7/sdu/base/3_place.odb -j "$jobs" --out build/signoff/ci-early

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
