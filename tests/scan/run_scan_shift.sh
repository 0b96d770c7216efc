#!/bin/bash
# Scan shift simulation of a stitched sdu: run_scan_shift.sh <design.odb | netlist.v>
# SDU_SCAN_LENGTHS="L0 L1 L2 L3" sets the expected chain lengths, for example
# as the stitch printed them; without it they come from the traced netlist.
set -uo pipefail

if [ $# -ne 1 ]; then
    echo "usage: $0 <design.odb | netlist.v>"
    echo "SCAN FAIL: no design given"
    exit 1
fi
input=$(realpath -e "$1" 2>/dev/null) || { echo "SCAN FAIL: $1 not found"; exit 1; }
case "$input" in
    *.odb|*.v) ;;
    *) echo "SCAN FAIL: $1 is neither .odb nor .v"; exit 1 ;;
esac

cd "$(dirname "$0")/../.."
repo=$(pwd)
out=build/checks/scan/$(basename "${input%.*}")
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
SCAN_INPUT=$input SCAN_OUT=$out timeout 600 openroad -exit -no_splash tests/scan/scan_prepare.tcl \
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
SDU_ODB=$database timeout 600 openroad -exit -no_splash scripts/scan_chains.tcl > "$out/chains.log" 2>&1
grep "^chain\|^scan" "$out/chains.log"
if ! grep -qx "scan_chains: PASS" "$out/chains.log"; then
    failed=1
fi

# expected lengths and inversions
lengths=()
inversions=()
if [ -n "${SDU_SCAN_LENGTHS:-}" ]; then
    read -r -a lengths <<< "$SDU_SCAN_LENGTHS"
    if [ ${#lengths[@]} -ne 4 ]; then
        echo "SCAN FAIL: SDU_SCAN_LENGTHS needs four lengths"
        exit 1
    fi
    # Every scan flop inverts through QN, so the lengths give the inversions.
    for i in 0 1 2 3; do
        inversions+=("${lengths[$i]}")
    done
    echo "expected lengths from SDU_SCAN_LENGTHS: ${lengths[*]}"
elif [ $traced -eq 1 ]; then
    while read -r chain flops count; do
        lengths[$chain]=$flops
        inversions[$chain]=$count
    done < "$out/chains.txt"
else
    echo "SCAN FAIL: no chain lengths to expect"
    exit 1
fi

# Both traces must agree on each length.
if [ $traced -eq 1 ]; then
    for i in 0 1 2 3; do
        if ! grep -qx "chain $i: ${lengths[$i]} flops, scan_in\[$i\] to scan_out\[$i\]" "$out/chains.log"; then
            echo "chain $i: scan_chains.tcl does not trace ${lengths[$i]} flops"
            failed=1
        fi
    done
fi

# cell models from the Liberty files; the clock gate's is the project's own
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for vt in LVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        file=$(ls $libs/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -1)
        if [ -z "$file" ]; then
            echo "SCAN FAIL: no $group $vt Liberty file in $libs"
            exit 1
        fi
        liberty+=("$file")
    done
done
if ! yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir ${liberty[*]}; opt_clean -purge; opt; opt_clean -purge; write_verilog -noattr $out/cells.v" \
        > "$out/cells.log" 2>&1; then
    cat "$out/cells.log"
    echo "SCAN FAIL: yosys could not write the cell models"
    exit 1
fi

# build
if ! timeout 1200 iverilog -g2012 -o "$out/sdu_scan.vvp" -s sdu_scan_tb \
        "$netlist" "$out/cells.v" sim/models/ICGx1_ASAP7_75t_L.v sim/models/fake*.v \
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
