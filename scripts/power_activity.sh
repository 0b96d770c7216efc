#!/bin/bash
# Switching activity of the workload on a final database, one SAIF file per functional mode
# Usage: scripts/power_activity.sh DATABASE.odb OUT_FOLDER MODE [MODE...]
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
    echo "power_activity: FAIL, usage: $0 DATABASE.odb OUT_FOLDER MODE [MODE...]"
    exit 1
fi
odb=$(realpath -e "$1" 2>/dev/null) || { echo "power_activity: FAIL, no file $1"; exit 1; }
mkdir -p "$2"
out=$(realpath "$2")
shift 2
for mode in "$@"; do
    case $mode in
        func_a|func_b) ;;
        *) echo "power_activity: FAIL, mode $mode has no workload; func_a and func_b have"; exit 1 ;;
    esac
done
for tool in openroad yosys verilator timeout sha256sum; do
    if ! command -v "$tool" >/dev/null; then
        echo "power_activity: FAIL, $tool not found"
        exit 1
    fi
done
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${RISK_THREADS:-2}
bench=$out/bench
mkdir -p "$bench"

# netlist of the database, without taps, fill and decap
cat > "$bench/netlist.tcl" <<'EOF'
read_db $::env(SDU_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(SDU_NETLIST)
EOF
if ! SDU_ODB=$odb SDU_NETLIST=$bench/netlist.v timeout 600 openroad -exit -no_splash -threads 1 \
        "$bench/netlist.tcl" > "$bench/netlist.log" 2>&1 || [ ! -s "$bench/netlist.v" ]; then
    tail -5 "$bench/netlist.log"
    echo "power_activity: FAIL, no netlist written from $odb"
    exit 1
fi

# Cell models come from the TT Liberty files, the clock gate's from sim/models.
if ! scripts/cell_models.sh TT "$bench/cells.v"; then
    echo "power_activity: FAIL, no cell models"
    exit 1
fi

# The testbench writes no files, so a wrapper above it opens the SAIF file.
cat > "$bench/activity_top.sv" <<'EOF'
`timescale 1ns/1ps
module power_activity;
    sdu_tb bench ();

    string file;
    initial begin
        if (!$value$plusargs("activity=%s", file))
            file = "activity.saif";
        $dumpfile(file);
        $dumpvars(0, bench.dut);
    end
endmodule
EOF
sources=("$bench/netlist.v" "$bench/cells.v" sim/models/ICG*.v sim/models/fake*.v tb/sdu_tb.sv "$bench/activity_top.sv")

# build, skipped when no source changed
# Netlist wires are named _NNN_, which Verilator leaves out of a trace without --trace-underscore.
stamp=$(cat "${sources[@]}" | sha256sum | cut -d' ' -f1)
if [ -x "$bench/obj/bench" ] && [ "$(cat "$bench/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "power_activity: bench of the same sources in $bench/obj, not built again"
else
    rm -rf "$bench/obj" "$bench/stamp"
    start=$SECONDS
    if ! timeout 3600 verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
            -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-TIMESCALEMOD \
            --top-module power_activity --Mdir "$bench/obj" -o bench -j "$threads" \
            --output-split 20000 --output-split-cfuncs 1000 \
            "${sources[@]}" > "$bench/build.log" 2>&1; then
        grep -m 10 "%Error" "$bench/build.log"
        echo "power_activity: FAIL, verilator could not build the bench, see $bench/build.log"
        exit 1
    fi
    echo "$stamp" > "$bench/stamp"
    echo "power_activity: bench built in $((SECONDS - start)) s"
fi

# One run for each mode, from a folder of its own that holds the workload's
# case. func_b runs the same case with the INIT event's clk_sel at 1 (clk_b),
# and the bench's checks are the same for both.
failed=0
for mode in "$@"; do
    run=$out/$mode
    rm -rf "$run"
    mkdir -p "$run/tests/cases/workload"
    cp tests/cases/workload/samples.hex tests/cases/workload/expect.hex "$run/tests/cases/workload/"
    select=0
    if [ "$mode" = func_b ]; then
        select=1
    fi
    awk -v select="$select" '
        !done && /^[0-9a-fA-F]{20}$/ && substr($0, 9, 2) == "01" { printf "%s%08x\n", substr($0, 1, 12), select; done = 1; next }
        { print }
        END { if (!done) exit 1 }' tests/cases/workload/events.hex > "$run/tests/cases/workload/events.hex" || {
        echo "power_activity: FAIL, no INIT event in tests/cases/workload/events.hex"
        exit 1
    }

    (cd "$run" && timeout 600 "$bench/obj/bench" +test=workload +activity="$run/activity.saif") > "$run/run.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$run/run.log" || grep -q "BENCH FAIL" "$run/run.log"; then
        grep -m 5 "MISMATCH\|BENCH FAIL\|Error" "$run/run.log"
        echo "power_activity: FAIL, $mode: the workload did not pass (status $status), see $run/run.log"
        failed=1
        continue
    fi
    if ! grep -q "^test workload: .*clk_sel $select$" "$run/run.log"; then
        echo "power_activity: FAIL, $mode: the workload did not run with clk_sel $select"
        failed=1
        continue
    fi
    if [ ! -s "$run/activity.saif" ]; then
        echo "power_activity: FAIL, $mode: no SAIF file written"
        failed=1
        continue
    fi
    echo "power_activity: $mode $(grep '^test workload' "$run/run.log"), $run/activity.saif"
done
exit $failed
