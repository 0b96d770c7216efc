#!/bin/bash
# The ECO's splice read-back seen failing on a bad input (make eco-splice-bad).
# From the work folder of a finished ECO run, the splice step of
# flow/eco_saturation.tcl runs twice in a folder of its own: on the router's
# DEF as it came out, where it must end with 'splice done', and on a copy in
# which tests/eco/corrupt_route.py has rewritten one point, where it must stop
# with the read-back's message for that net. Any other outcome fails.
# usage: splice_bad.sh ECO_WORK OUT
set -uo pipefail
work=$1
out=$2
for file in eco_edit.odb touched_nets.txt edit.rpt eco_route.def; do
    if [ ! -s "$work/$file" ]; then
        echo "splice-bad: FAIL, $work/$file missing"
        exit 1
    fi
done
rm -rf "$out"
status=0
for run in good bad; do
    dir=$out/$run
    mkdir -p "$dir"
    cp "$work/eco_edit.odb" "$work/touched_nets.txt" "$work/edit.rpt" "$dir/"
    if [ $run = good ]; then
        cp "$work/eco_route.def" "$dir/"
    else
        python3 tests/eco/corrupt_route.py "$work/eco_route.def" "$work/touched_nets.txt" \
            "$dir/eco_route.def" | tee "$dir/corrupt.txt"
        if [ "${PIPESTATUS[0]}" -ne 0 ]; then
            echo "splice-bad: FAIL, no bad input written"
            exit 1
        fi
    fi
    SDU_ECO_OUT=$dir SDU_ECO_STEP=splice SDU_ECO_DB=$dir/splice.odb SDU_ECO_THREADS=1 \
        timeout 1800 openroad -exit -no_splash -threads 1 flow/eco_saturation.tcl > "$dir/splice.log" 2>&1
    code=$?
    if [ $run = good ]; then
        if [ $code -eq 0 ] && grep -q '^eco_saturation: splice done' "$dir/splice.log"; then
            echo "splice-bad: the router's DEF as it came out: splice done"
        else
            echo "splice-bad: FAIL, the router's own DEF did not splice (exit $code, see $dir/splice.log)"
            status=1
        fi
    else
        net=$(sed -n 's/^corrupt_route: net \([^,]*\),.*/\1/p' "$dir/corrupt.txt")
        if [ $code -ne 0 ] && grep -qF "eco_saturation: FAIL net $net differs from its route after the copy" "$dir/splice.log" \
                && ! grep -q '^eco_saturation: splice done' "$dir/splice.log"; then
            echo "splice-bad: the bad input stopped the splice: $(grep '^eco_saturation: FAIL' "$dir/splice.log")"
        else
            echo "splice-bad: FAIL, the bad input was not reported (exit $code, see $dir/splice.log)"
            status=1
        fi
    fi
done
if [ $status -eq 0 ]; then
    echo "splice-bad: PASS"
fi
exit $status
