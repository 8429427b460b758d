#!/bin/bash
# Flat timing in both modes and the clock tree, at the slow and fast corners

project=$(cd "$(dirname "$0")/../.." && pwd)
export PROJECT_DIR=$project
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export REPORTS=$(realpath -ms "${1:-$project/build/flat}")
mkdir -p "$REPORTS"

# One corner and one mode per session, because a generated clock's
# latency mixes corners when several are loaded.
failed=0
sessions=0
for corner in SS FF; do
    for check in flat_timing.func flat_timing.shift clock_tree.func; do
        script=${check%.*}
        mode=${check#*.}
        log=$REPORTS/${script}_${mode}_${corner,,}.log
        CORNER=$corner MODE=$mode sta -no_init -no_splash -threads 4 -exit \
            "$project/flow/checks/$script.tcl" > "$log" 2>&1
        status=$?
        sessions=$((sessions + 1))
        if [ $status -ne 0 ]; then
            failed=$((failed + 1))
            grep "^FAIL" "$log" | tail -1 | grep . || echo "FAIL  $script $mode $corner: exit $status, see $log"
        else
            tail -1 "$log"
        fi
    done
done

if [ $failed -gt 0 ]; then
    echo "FAIL  flat timing and clock tree: $failed of $sessions sessions failed, reports in $REPORTS"
    exit 1
fi
echo "PASS  flat timing and clock tree: $sessions sessions, reports in $REPORTS"
