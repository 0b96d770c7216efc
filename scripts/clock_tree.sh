#!/bin/bash
# Insertion delay and skew in both functional modes at the slow and fast corners
# Usage: scripts/clock_tree.sh DATABASE.odb [PARASITICS.spef]
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ ! -f "$1" ]; then
    echo "clock_tree: FAIL, no database given or found: ${1:-}"
    exit 1
fi
if ! command -v openroad >/dev/null; then
    echo "clock_tree: FAIL, openroad not found"
    exit 1
fi
export SDU_ODB=$1
export SDU_SPEF=${2:-}
if [ -n "$SDU_SPEF" ] && [ ! -f "$SDU_SPEF" ]; then
    echo "clock_tree: FAIL, no SPEF file $SDU_SPEF"
    exit 1
fi
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

out=${SDU_CHECK_OUT:-build/checks/clock_tree}
mkdir -p "$out"
failed=0
table=""
offsets=""

# one session for each mode and corner
for mode in func_a func_b; do
    for corner in slow fast; do
        log=$out/$mode.$corner.log
        SDU_MODE=$mode SDU_CORNER=$corner timeout 1800 \
            openroad -exit -no_splash -threads 4 scripts/clock_tree.tcl > "$log" 2>&1
        status=$?
        rows=$(grep '^ROW ' "$log" | grep -v ' verdict$' | sed 's/^ROW //')
        if [ $status -ne 0 ]; then
            failed=1
            grep -E '^clock_tree: FAIL|^\[ERROR' "$log" | sed "s/^/$mode $corner: /"
        fi
        if [ "$(printf '%s\n' "$rows" | grep -c .)" -ne 2 ]; then
            failed=1
            echo "$mode $corner: expected two rows, see $log"
        fi
        table+="$rows"$'\n'
        offsets+="$(grep '^OFFSET ' "$log" | sed 's/^OFFSET //')"$'\n'
    done
done

printf "%-7s %-5s %-9s %6s %10s %6s %8s %6s  %s\n" mode corner clock sinks "insert ps" limit "skew ps" limit verdict
printf '%s' "$table" | grep .
printf '%s' "$offsets" | grep .
if [ $failed -ne 0 ]; then
    echo "clock_tree: FAIL"
    exit 1
fi
echo "clock_tree: PASS"
exit 0
