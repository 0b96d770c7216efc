#!/bin/bash
# Scan shift simulation of a stitched sdu: run_scan_shift.sh <design.odb | netlist.v> <clock tree log>
# The clock tree log is the one in which the stitch printed its chain lengths
# (FLW-0911); SDU_SCAN_OUT moves the work folder.
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "usage: $0 <design.odb | netlist.v> <clock tree log>"
    echo "SCAN FAIL: no design or no stitch log given"
    exit 1
fi
input=$(realpath -e "$1" 2>/dev/null) || { echo "SCAN FAIL: $1 not found"; exit 1; }
case "$input" in
    *.odb|*.v) ;;
    *) echo "SCAN FAIL: $1 is neither .odb nor .v"; exit 1 ;;
esac
stitch_log=$(realpath -e "$2" 2>/dev/null) || { echo "SCAN FAIL: stitch log $2 not found"; exit 1; }

# chain lengths as the stitch printed them
lengths=()
while read -r chain flops; do
    if [ -n "${lengths[$chain]:-}" ]; then
        echo "SCAN FAIL: the stitch log gives chain $chain twice"
        exit 1
    fi
    lengths[$chain]=$flops
done < <(sed -n 's/^\[INFO FLW-0911\] Scan chain \([0-9][0-9]*\): \([0-9][0-9]*\) flops,.*/\1 \2/p' "$stitch_log")
for i in 0 1 2 3; do
    if [ ${#lengths[@]} -ne 4 ] || [ -z "${lengths[$i]:-}" ]; then
        echo "SCAN FAIL: $2 does not give the lengths of chains 0 to 3 (FLW-0911)"
        exit 1
    fi
done
echo "stitch lengths from $(basename "$stitch_log"): ${lengths[*]}"

cd "$(dirname "$0")/../.."
repo=$(pwd)
out=${SDU_SCAN_OUT:-build/checks/scan/$(basename "${input%.*}")}
rm -rf "$out"
mkdir -p "$out"

for tool in openroad yosys iverilog vvp timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "SCAN FAIL: $tool not found"
        exit 1
    fi
done
if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$FLOW_HOME/platforms/asap7" ]; then
    echo "SCAN FAIL: FLOW_HOME names no ASAP7 platform"
    exit 1
fi
version=$(iverilog -V 2>&1 | sed -n 1p)
if [[ "$version" != *"version 13."* ]]; then
    echo "SCAN FAIL: $(command -v iverilog) is not Icarus 13: $version"
    exit 1
fi
start=$SECONDS
failed=0

# netlist, database and traced chains
SCAN_INPUT=$input SCAN_OUT=$out timeout 600 openroad -exit -no_splash -threads 1 tests/scan/scan_prepare.tcl \
    > "$out/prepare.log" 2>&1
status=$?
grep "^chain\|ERROR\|Error" "$out/prepare.log"
traced=1
if [ $status -ne 0 ] || [ "$(wc -l < "$out/chains.txt" 2>/dev/null)" != "4" ]; then
    echo "scan trace: FAIL"
    traced=0
    failed=1
fi
netlist=$out/netlist.v
database=$input
if [[ "$input" == *.v ]]; then
    database=$out/netlist.odb
fi
if [ ! -s "$netlist" ] || [ ! -s "$database" ]; then
    echo "SCAN FAIL: no netlist or database to check"
    exit 1
fi

# structural check of the chains
SDU_ODB=$database timeout 600 openroad -exit -no_splash -threads 1 scripts/scan_chains.tcl > "$out/chains.log" 2>&1
grep "^chain\|^scan\|^plain" "$out/chains.log"
if ! grep -qx "scan_chains: PASS" "$out/chains.log"; then
    failed=1
fi

# Inversions come from the trace, which counts inverters on the chain as
# well. Without it every scan flop inverts once through QN.
inversions=("${lengths[@]}")
if [ $traced -eq 1 ]; then
    while read -r chain flops count; do
        inversions[$chain]=$count
    done < "$out/chains.txt"
fi

# Both traces must give the stitch's lengths. A chain of another length
# would fail the simulation too, so we stop here.
for i in 0 1 2 3; do
    if ! grep -qx "chain $i: ${lengths[$i]} flops, scan_in\[$i\] to scan_out\[$i\]" "$out/chains.log"; then
        echo "chain $i: scan_chains.tcl does not trace the stitch's ${lengths[$i]} flops"
        failed=1
    fi
    if [ $traced -eq 1 ] && ! grep -qx "$i ${lengths[$i]} [0-9]*" "$out/chains.txt"; then
        echo "chain $i: scan_prepare.tcl does not trace the stitch's ${lengths[$i]} flops"
        failed=1
    fi
done
if [ $failed -ne 0 ]; then
    echo "SCAN FAIL: the chains differ from the stitch's, or their check failed"
    exit 1
fi

# cell models from the Liberty files; the clock gate's is the project's own
if ! scripts/cell_models.sh SS "$out/cells.v"; then
    echo "SCAN FAIL: no cell models"
    exit 1
fi

# build
if ! timeout 1200 iverilog -g2012 -o "$out/sdu_scan.vvp" -s sdu_scan_tb \
        "$netlist" "$out/cells.v" sim/models/ICG*.v sim/models/fake*.v \
        tests/scan/sdu_scan_tb.sv > "$out/build.log" 2>&1; then
    grep -v "warning" "$out/build.log" | head -20
    echo "SCAN FAIL: iverilog could not build the bench"
    exit 1
fi

# run
arguments=()
for i in 0 1 2 3; do
    arguments+=("+length$i=${lengths[$i]}" "+inversions$i=${inversions[$i]}")
done
timeout 3600 vvp -n "$out/sdu_scan.vvp" "${arguments[@]}" > "$out/run.log" 2>&1
status=$?
grep -v '^VCD' "$out/run.log"
if [ $status -ne 0 ]; then
    echo "SCAN FAIL: vvp ended with status $status"
    exit 1
fi
if ! grep -qx "SCAN PASS" "$out/run.log" || grep -q "SCAN FAIL" "$out/run.log"; then
    failed=1
fi

echo "run time $((SECONDS - start)) s"
if [ $failed -ne 0 ]; then
    echo "SCAN FAIL"
    exit 1
fi
echo "SCAN PASS"
