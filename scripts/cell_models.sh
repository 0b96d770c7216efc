#!/bin/bash
# Verilog models of the kit's cells, from their Liberty files at one corner
# Usage: scripts/cell_models.sh SS|TT|FF OUT.v
set -uo pipefail

if [ $# -ne 2 ]; then
    echo "cell_models: FAIL, usage: $0 SS|TT|FF OUT.v"
    exit 1
fi
corner=$1
out=$2
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
liberty=()
for flavour in LVT SLVT RVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        file=$(ls "$libs"/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib* 2>/dev/null | head -1)
        if [ -z "$file" ]; then
            echo "cell_models: FAIL, no $group $flavour $corner Liberty file in $libs"
            exit 1
        fi
        liberty+=("$file")
    done
done

# Yosys leaves out the clock gate's latch, so its model is the project's own (sim/models).
if ! yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir ${liberty[*]}; opt_clean -purge; opt; opt_clean -purge; write_verilog -noattr $out" \
        > "$out.log" 2>&1 || [ ! -s "$out" ]; then
    tail -5 "$out.log"
    echo "cell_models: FAIL, yosys could not write the cell models"
    exit 1
fi
