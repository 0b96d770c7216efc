#!/bin/bash
# Slack at the sixteen result D pins before and after the ECO, with slew and
# load at the tapped drivers and spare gates
# Usage: SDU_LIBS_SS="..." SDU_LIBS_FF="..." scripts/eco_timing.sh \
#        BEFORE.odb BEFORE.spef AFTER.odb AFTER.spef EDIT_DIR OUT_DIR
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 6 ]; then
    echo "eco_timing: FAIL, usage: $0 BEFORE.odb BEFORE.spef AFTER.odb AFTER.spef EDIT_DIR OUT_DIR"
    exit 1
fi
for file in "$1" "$2" "$3" "$4" "$5/edit.rpt"; do
    if [ ! -f "$file" ]; then
        echo "eco_timing: FAIL, missing $file"
        exit 1
    fi
done
out=$6
mkdir -p "$out"

# one session for each database, mode and corner
pids=()
for stage in before after; do
    if [ $stage = before ]; then odb=$1; spef=$2; else odb=$3; spef=$4; fi
    for mode in func_a func_b; do
        for corner in ss ff; do
            libs=SDU_LIBS_${corner^^}
            SDU_ODB=$odb SDU_SPEF=$spef SDU_MODE=$mode SDU_CORNER=$corner SDU_LIBS="${!libs}" \
                SDU_ECO_OUT=$5 timeout 1200 openroad -exit -no_splash -threads 1 flow/eco_timing.tcl \
                > "$out/$stage.$mode.$corner.log" 2>&1 &
            pids+=($!)
        done
    done
done
failed=0
for pid in "${pids[@]}"; do
    wait "$pid" || failed=1
done
for log in "$out"/*.log; do
    name=$(basename "$log" .log)
    read -r stage mode corner <<< "${name//./ }"
    if ! grep -q "^eco_timing: $mode $corner done" "$log"; then
        echo "eco_timing: $name did not finish, see $log"
        grep -E '^eco_timing: FAIL|^\[ERROR|^Error' "$log" | head -3
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    echo "eco_timing: FAIL"
    exit 1
fi

# slack table: setup at SS, hold at FF, in ps
printf "%-6s %-4s %-3s %13s %13s %13s %13s %13s %13s\n" part bit "" \
    "a ss before" "a ss after" "b ss before" "b ss after" "a ff before" "a ff after"
for part in 0 1 2 3; do
    for bit in 0 1 2 3; do
        row=""
        for column in before.func_a.ss after.func_a.ss before.func_b.ss after.func_b.ss \
                before.func_a.ff after.func_a.ff; do
            value=$(awk -v part=$part -v bit=$bit '$1 == "PIN" && $5 == part && $7 == bit {print $9}' \
                "$out/$column.log")
            if [ -z "$value" ]; then
                echo "eco_timing: FAIL, no slack for part $part bit $bit in $column"
                exit 1
            fi
            row+=$(printf " %13s" "$value")
            if [[ $column == after.* ]] && awk -v value="$value" 'BEGIN {exit !(value < 0)}'; then
                failed=1
            fi
        done
        printf "%-6s %-4s %-3s%s\n" $part $bit "" "$row"
    done
done

# fast corner func_b after, and the electrical figures after the ECO
grep -h '^PIN func_b ff' "$out/after.func_b.ff.log" | awk '{print $9}' | sort -n | head -1 \
    | sed 's/^/worst hold after in func_b at FF: /'
grep -h -E '^(DRIVER|GATE) ' "$out"/after.*.ss.log
grep -h '^LIMITS ' "$out"/*.log | sort
if grep -h '^LIMITS ' "$out"/after.*.log | grep -v 'slew violations 0 capacitance violations 0$' | grep -q .; then
    echo "eco_timing: slew or capacitance limits broken after the ECO"
    failed=1
fi
if [ $failed -ne 0 ]; then
    echo "eco_timing: FAIL"
    exit 1
fi
echo "eco_timing: PASS"
