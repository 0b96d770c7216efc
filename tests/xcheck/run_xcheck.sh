#!/bin/bash
# Four-state check of sdu in Icarus; arguments replace the RTL files of the same name
set -uo pipefail
cd "$(dirname "$0")/../.."

out=${SDU_CHECK_OUT:-build/checks/xcheck}
mkdir -p "$out"

for tool in iverilog vvp timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "XCHECK FAIL: $tool not found"
        exit 1
    fi
done

# The bench needs Icarus 13; an older iverilog on the path can't elaborate the RTL.
version=$(iverilog -V 2>&1 | sed -n 1p)
if [[ "$version" != *"version 13."* ]]; then
    echo "XCHECK FAIL: $(command -v iverilog) is not Icarus 13: $version"
    exit 1
fi

# sources, with replacements
sources=()
for file in rtl/*.sv; do
    for replacement in "$@"; do
        if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
            file=$replacement
        fi
    done
    sources+=("$file")
done
for replacement in "$@"; do
    if [ ! -f "$replacement" ] || [ ! -f "rtl/$(basename "$replacement")" ]; then
        echo "XCHECK FAIL: $replacement replaces no file in rtl/"
        exit 1
    fi
    echo "replacing rtl/$(basename "$replacement") by $replacement"
done

# build
if ! iverilog -g2012 -o "$out/sdu_xcheck.vvp" -s sdu_xcheck_tb \
        "${sources[@]}" sim/models/*.v tests/xcheck/sdu_xcheck_tb.sv > "$out/build.log" 2>&1; then
    cat "$out/build.log"
    echo "XCHECK FAIL: iverilog could not build the bench"
    exit 1
fi

# run, with a wall-clock limit beside the bench's own watchdog
timeout 600 vvp -n "$out/sdu_xcheck.vvp" > "$out/run.log" 2>&1
status=$?
grep -v '^VCD' "$out/run.log"
if [ $status -ne 0 ]; then
    echo "XCHECK FAIL: vvp ended with status $status"
    exit 1
fi
if ! grep -qx "XCHECK PASS" "$out/run.log" || grep -q "XCHECK FAIL" "$out/run.log"; then
    echo "XCHECK FAIL: the bench did not pass"
    exit 1
fi
exit 0
