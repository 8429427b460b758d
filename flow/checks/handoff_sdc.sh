#!/bin/bash
# Hand-off views and SDCs against the project's constraints on the final layouts

project=${PROJECT_DIR:-$(cd "$(dirname "$0")/../.." && pwd)}
export PROJECT_DIR=$project
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
reports=$(realpath -ms "${1:-$project/build/checks/handoff_sdc}")
handoff=$(realpath -ms "${HANDOFF_DIR:-$project/build/handoff}")
levels=${CHECK_LEVELS:-tbc_slice tbc_extract tbc_top}
modes=${CHECK_MODES:-func shift}
corners=${CHECK_CORNERS:-SS TT FF}
# One corner a session: the flow's CORNERS would load several.
unset CORNERS
# The hand-off SDC gives its delays to 1 fs, so each endpoint's slack may
# move by 0.0005 ps from rounding alone, and a total by that much for each
# failing endpoint.
tolerance=0.1
mkdir -p "$reports"
echo "hand-off SDCs from $handoff, reports in $reports"

# The project's side reads the final database, the hand-off side (with SDC
# set) the hand-off folder alone
session() {
    if [ -n "$SDC" ]; then
        LEVEL=$1 MODE=$2 CORNER=$3 FIGURES=$4 HANDOFF_DIR=$handoff sta -no_init -no_splash -threads 4 -exit \
            "$project/flow/checks/handoff_timing.tcl" > "${4%.txt}.log" 2>&1
    else
        LEVEL=$1 MODE=$2 CORNER=$3 FIGURES=$4 openroad -threads 4 -no_init -exit \
            -log "${4%.txt}.log" "$project/flow/checks/handoff_timing.tcl" > /dev/null 2>&1
    fi && [ -s "$4" ]
}

# Each figure as project, then hand-off
printf "%-11s %-5s %-6s  %21s  %21s  %21s  %21s  %13s  %13s  %s\n" level mode corner \
    "setup WNS (ps)" "setup TNS (ps)" "hold WNS (ps)" "hold TNS (ps)" "failing s/h" "sinks, gated" "ports, largest difference"
failed=0
cases=0
for level in $levels; do
    for mode in $modes; do
        for corner in $corners; do
            cases=$((cases + 1))
            name=$level.$mode.${corner,,}
            sdc=$handoff/$name.sdc
            if [ ! -s "$sdc" ]; then
                echo "FAIL  $level $mode $corner: no hand-off SDC $sdc"
                failed=$((failed + 1))
                continue
            fi
            if [ -n "$EDIT" ]; then
                sed -f "$EDIT" "$sdc" > "$reports/$name.edited.sdc"
                sdc=$reports/$name.edited.sdc
            fi
            project_figures=$reports/$name.project.txt
            handoff_figures=$reports/$name.handoff.txt
            rm -f "$project_figures" "$handoff_figures"
            if ! session $level $mode $corner "$project_figures"; then
                echo "FAIL  $level $mode $corner: the session with the project's constraints failed, see ${project_figures%.txt}.log"
                failed=$((failed + 1))
                continue
            fi
            if ! SDC=$sdc session $level $mode $corner "$handoff_figures"; then
                echo "FAIL  $level $mode $corner: the session with $sdc failed, see ${handoff_figures%.txt}.log"
                failed=$((failed + 1))
                continue
            fi

            # Every figure must agree within the tolerance, and every count exactly
            case_failed=0
            awk -v level=$level -v mode=$mode -v corner=$corner -v tolerance=$tolerance '
                function differ(a, b, limit) {
                    if (a == "none" || b == "none") return a != b
                    if (limit == "") limit = tolerance
                    return (a - b > limit || b - a > limit)
                }
                function gap(a, b) { return (a == "none" || b == "none") ? 0 : (a > b ? a - b : b - a) }
                FNR == NR {
                    if ($2 == "setup") { port[$1] = $3 " " $5; ports++ } else value[$1] = $2
                    next
                }
                {
                    if ($2 == "setup") {
                        if (!($1 in port)) { bad = bad " " $1 " (missing)"; next }
                        split(port[$1], own)
                        for (i = 1; i <= 2; i++) {
                            other = i == 1 ? $3 : $5
                            if (gap(own[i], other) > largest) largest = gap(own[i], other)
                            if (differ(own[i], other)) bad = bad " " $1 " " (i == 1 ? "setup " : "hold ") own[i] " against " other
                        }
                        delete port[$1]
                    } else {
                        handoff[$1] = $2
                        limit = tolerance
                        if ($1 ~ /_tns$/) {
                            failing = value[substr($1, 1, length($1) - 4) "_failing"]
                            if (0.001 * failing > limit) limit = 0.001 * failing
                        }
                        if (differ(value[$1], $2, limit)) bad = bad " " $1 " " value[$1] " against " $2
                    }
                }
                END {
                    for (name in port) bad = bad " " name " (missing)"
                    for (name in value) if (!(name in handoff)) bad = bad " " name " (missing)"
                    printf "%-11s %-5s %-6s  %10s %10s  %10s %10s  %10s %10s  %10s %10s  %6s %6s  %13s  %5d, %.4f ps\n",
                        level, mode, corner, value["setup_wns"], handoff["setup_wns"], value["setup_tns"], handoff["setup_tns"],
                        value["hold_wns"], handoff["hold_wns"], value["hold_tns"], handoff["hold_tns"],
                        value["setup_failing"] "/" value["hold_failing"], handoff["setup_failing"] "/" handoff["hold_failing"],
                        handoff["clock_sinks"] ", " handoff["gated_sinks"], ports, largest
                    if (bad != "") {
                        print "FAIL  " level " " mode " " corner ": the hand-off SDC times differently:" substr(bad, 1, 300)
                        exit 1
                    }
                }
            ' "$project_figures" "$handoff_figures" || case_failed=1

            # Registers and memories on the hand-off side
            # Each must see its clock edge and each register its setup and
            # hold check, and where the level has clock gates, some must be
            # found behind them.
            awk -v name="$level $mode $corner" -v problems="${handoff_figures%.txt}.registers.txt" '
                { figure[$1] = $2 }
                END {
                    split("clock_gates clock_sinks gated_sinks edgeless_sinks registers setup_unchecked hold_unchecked", counts)
                    for (i in counts) {
                        if (figure[counts[i]] !~ /^[0-9]+$/) {
                            print "FAIL  " name ": no count of " counts[i] " from the hand-off side"
                            exit 1
                        }
                    }
                    if (figure["edgeless_sinks"] + figure["setup_unchecked"] + figure["hold_unchecked"] > 0) {
                        for (i = 0; i < 3 && (getline line < problems) > 0; i++) first = first " " line ";"
                        printf "FAIL  %s: %d of %d clock pins of registers and memories (%d behind %d clock gates) without their clock edge, %d and %d of %d registers and memories without setup and hold checks:%s\n",
                            name, figure["edgeless_sinks"], figure["clock_sinks"], figure["gated_sinks"], figure["clock_gates"],
                            figure["setup_unchecked"], figure["hold_unchecked"], figure["registers"], first
                        exit 1
                    }
                    if (figure["clock_gates"] > 0 && figure["gated_sinks"] == 0) {
                        print "FAIL  " name ": no register or memory found behind " figure["clock_gates"] " clock gates"
                        exit 1
                    }
                }
            ' "$handoff_figures" || case_failed=1
            failed=$((failed + case_failed))
        done
    done
done

if [ $failed -gt 0 ]; then
    echo "FAIL  hand-off SDCs: $failed of $cases cases differ from the project's constraints or lose a clock edge"
    exit 1
fi
echo "PASS  hand-off SDCs: $cases cases time as the project's constraints within $tolerance ps, every register and memory with its clock edge"
