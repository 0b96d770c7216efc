#!/bin/bash
# Known-risk figures of a final database and of a sign-off run on it
# Usage: scripts/risk_report.sh DATABASE.odb PARASITICS.spef SIGNOFF_FOLDER [SIGNOFF_FOLDER...]
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
    echo "risk_report: FAIL, usage: $0 DATABASE.odb PARASITICS.spef SIGNOFF_FOLDER [SIGNOFF_FOLDER...]"
    exit 1
fi
for file in "$1" "$2"; do
    if [ ! -f "$file" ]; then
        echo "risk_report: FAIL, no file $file"
        exit 1
    fi
done
if ! command -v openroad >/dev/null; then
    echo "risk_report: FAIL, openroad not found"
    exit 1
fi
export SDU_ODB=$1
export SDU_SPEF=$2
shift 2
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${RISK_THREADS:-2}
sessions=${RISK_SESSIONS:-2}

out=${RISK_OUT:-build/risks/report}
mkdir -p "$out"
rm -f "$out"/*.log

# one openroad session for each mode and corner and each script
runs=(
    "power"
    "clock func_a slow"
    "clock func_a fast"
    "clock func_b slow"
    "clock func_b fast"
    "risk func_a slow branch fft phase"
    "risk func_a fast branch hold"
    "risk func_b slow branch"
    "risk func_b fast branch hold"
    "risk shift slow hold"
    "risk shift fast hold"
    "vt"
)

run_job() {
    set -- $1
    local kind=$1 mode=${2:-} corner=${3:-}
    shift $(( $# < 3 ? $# : 3 ))
    case $kind in
        clock)
            SDU_MODE=$mode SDU_CORNER=$corner SDU_CLOCK_DETAIL=1 timeout 1800 \
                openroad -exit -no_splash -threads "$threads" scripts/clock_tree.tcl \
                > "$out/clock.$mode.$corner.log" 2>&1 ;;
        risk)
            SDU_MODE=$mode SDU_CORNER=$corner SDU_BLOCKS="$*" timeout 1800 \
                openroad -exit -no_splash -threads "$threads" scripts/risk_report.tcl \
                > "$out/risk.$mode.$corner.log" 2>&1 ;;
        power)
            # The workload's activity comes from a gate-level run of the bench,
            # then each functional mode takes a TT session of its own.
            scripts/power_activity.sh "$SDU_ODB" "$out/activity" func_a func_b > "$out/activity.log" 2>&1 || return
            for mode in func_a func_b; do
                SDU_MODE=$mode SDU_CORNER=typical SDU_BLOCKS=power SDU_ACTIVITY=$out/activity/$mode/activity.saif \
                    SDU_ACTIVITY_SCOPE=power_activity/bench/dut timeout 1800 \
                    openroad -exit -no_splash -threads "$threads" scripts/risk_report.tcl \
                    > "$out/risk.$mode.typical.log" 2>&1
            done ;;
        vt)
            timeout 900 openroad -exit -no_splash -threads "$threads" scripts/vt_share.tcl \
                > "$out/vt_share.log" 2>&1 ;;
    esac
}

start=$SECONDS
running=0
for job in "${runs[@]}"; do
    if [ $running -ge "$sessions" ]; then
        wait -n
        running=$((running - 1))
    fi
    run_job "$job" &
    running=$((running + 1))
done
wait
echo "risk_report: $((SECONDS - start)) s in openroad, logs in $out"

# The sessions' exit codes are not read: clock_tree.tcl and vt_share.tcl
# exit 1 on a figure over its limit as well, so the summary judges each log.
python3 scripts/risk_report.py --logs "$out" --odb "$SDU_ODB" --signoff "$@"
