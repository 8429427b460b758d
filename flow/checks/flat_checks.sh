#!/bin/bash
# Flat timing in both modes and the clock tree, at the slow and fast corners

project=$(cd "$(dirname "$0")/../.." && pwd)
export PROJECT_DIR=$project
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export REPORTS=$(realpath -ms "${1:-$project/build/flat}")
export FLAT_BUILD=$(realpath -ms "${FLAT_BUILD:-$project/build}")
mkdir -p "$REPORTS"
rm -f "$REPORTS"/*/ports.txt "$REPORTS/ports.rst"
echo "layouts from $FLAT_BUILD"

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

# Port slack of every partition instance, as a table for the specification
ports=$REPORTS/ports.rst
if [ -s "$REPORTS/func_ss/ports.txt" ] && [ -s "$REPORTS/func_ff/ports.txt" ]; then
    awk '
        FNR == 1 { corner = FILENAME ~ /func_ss/ ? 1 : 2; next }
        {
            key = $1 SUBSEP $2 SUBSEP $3
            if (!(key in seen)) { seen[key] = 1; keys[++rows] = key }
            slack[key, corner, 1] = $4 == "none" ? "no path" : $4
            slack[key, corner, 2] = $5 == "none" ? "no path" : $5
        }
        END {
            split("instance|group|direction|SS setup (ps)|SS hold (ps)|FF setup (ps)|FF hold (ps)", heading, "|")
            for (column = 1; column <= 7; column++)
                cell[0, column] = heading[column]
            for (row = 1; row <= rows; row++) {
                split(keys[row], name, SUBSEP)
                cell[row, 1] = name[1]
                cell[row, 2] = "``" name[2] "``"
                cell[row, 3] = name[3] == "input" ? "in" : "out"
                for (corner = 1; corner <= 2; corner++)
                    for (side = 1; side <= 2; side++)
                        cell[row, 2 + 2 * corner + side - 1] = (keys[row], corner, side) in slack ? slack[keys[row], corner, side] : "missing"
            }
            rule = ""
            for (column = 1; column <= 7; column++) {
                width[column] = 0
                for (row = 0; row <= rows; row++)
                    width[column] = length(cell[row, column]) > width[column] ? length(cell[row, column]) : width[column]
                line = sprintf("%" width[column] "s", "")
                gsub(/ /, "=", line)
                rule = rule (column > 1 ? " " : "") line
            }
            print rule
            for (row = 0; row <= rows; row++) {
                line = ""
                for (column = 1; column <= 7; column++)
                    line = line sprintf(column < 7 ? "%-" width[column] + 1 "s" : "%s", cell[row, column])
                print line
                if (row == 0) print rule
            }
            print rule
        }
    ' "$REPORTS/func_ss/ports.txt" "$REPORTS/func_ff/ports.txt" > "$ports"
    echo "port slack table in $ports"
else
    failed=$((failed + 1))
    echo "FAIL  port slack table: no port slack of func SS and FF in $REPORTS"
fi

if [ $failed -gt 0 ]; then
    echo "FAIL  flat timing and clock tree: $failed of $sessions sessions failed, reports in $REPORTS"
    exit 1
fi
echo "PASS  flat timing and clock tree: $sessions sessions, reports in $REPORTS"
