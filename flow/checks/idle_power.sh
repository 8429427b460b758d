#!/bin/bash
# Idle against full-load standard-cell power, from the workload on the netlist

set -euo pipefail
cd "$(dirname "$0")/../.."
export PROJECT_DIR=$PWD
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD_DIR=${BUILD_DIR:-build/power}
limit=0.15

fail() {
    echo "IDLE_POWER FAIL $*"
    exit 1
}

top=build/tbc_top/6_final.v
slice=build/tbc_slice/6_final.v
extract=build/tbc_extract/6_final.v
top_spef=build/tbc_top/6_final.spef
slice_spef=build/tbc_slice/6_final.spef
extract_spef=build/tbc_extract/6_final.spef
parasitics=spef

# A --windows file holds the workload's FIGURE lines for the windows, which
# then stand in for those of the netlist's own run. --breakdown shares each
# window's power out by level and class as well.
windows=""
breakdown=0
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || [ "$1" = --no-parasitics ] || [ "$1" = --breakdown ] || fail "$1 needs a value"
    case $1 in
        --breakdown) breakdown=1; shift ;;
        --top) top=$2; shift 2 ;;
        --slice) slice=$2; shift 2 ;;
        --extract) extract=$2; shift 2 ;;
        --top-spef) top_spef=$2; shift 2 ;;
        --slice-spef) slice_spef=$2; shift 2 ;;
        --extract-spef) extract_spef=$2; shift 2 ;;
        --no-parasitics) parasitics=none; shift ;;
        --windows) windows=$2; shift 2 ;;
        *) fail "unknown option $1" ;;
    esac
done
for file in "$top" "$slice" "$extract"; do
    [ -f "$file" ] || fail "no netlist $file"
done
if [ $parasitics = spef ]; then
    for file in "$top_spef" "$slice_spef" "$extract_spef"; do
        [ -f "$file" ] || fail "no parasitics $file"
    done
fi
mkdir -p "$BUILD_DIR"
BUILD_DIR=$(cd "$BUILD_DIR" && pwd)

# Cell models from the typical Liberty
# Yosys models every cell but the clock gate, whose state table it skips.
platform=$FLOW_HOME/platforms/asap7
read_libraries=""
for library in $(ls "$platform"/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_{211120,220122,220123}.lib* 2>/dev/null); do
    case $library in
        *.gz) gunzip -c "$library" > "$BUILD_DIR/$(basename "$library" .gz)" ;;
        *) cp "$library" "$BUILD_DIR/" ;;
    esac
    read_libraries+="read_liberty -ignore_miss_func -ignore_miss_dir $BUILD_DIR/$(basename "$library" .gz); "
done
yosys -q -l "$BUILD_DIR/models.log" -p "$read_libraries write_verilog -noattr $BUILD_DIR/cells.v" \
    || fail "cell models from Liberty"
rm -f "$BUILD_DIR"/asap7sc7p5t_*.lib
for gate in $(grep -ohE '\bICGx[0-9A-Za-z]+_ASAP7_75t_[A-Z]+\b' "$top" "$slice" "$extract" | sort -u); do
    cat >> "$BUILD_DIR/cells.v" <<MODEL

module $gate (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL
done

# Workload bench on the netlist
# Cell pins are traced by instance, which is how OpenSTA reads a SAIF file,
# and most instance names of the netlist begin with an underscore.
verilator --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MULTITOP --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -j 4 --output-split 20000 --output-split-cfuncs 1000 --top-module tbc_power_window \
    -Mdir "$BUILD_DIR/obj" -o simulation "$BUILD_DIR/cells.v" model/macros/*.v \
    "$slice" "$extract" "$top" model/tbc_model.sv tb/tbc_stimulus.sv tb/tbc_tb.sv \
    tb/power/tbc_power_window.sv > "$BUILD_DIR/build.log" 2>&1 \
    || { grep -m 20 '%Error' "$BUILD_DIR/build.log"; fail "netlist simulation build"; }
simulation="$BUILD_DIR/obj/simulation +test=workload +period_ns=1"

$simulation > "$BUILD_DIR/workload.log" 2>&1 || true
grep -q '^BENCH PASS' "$BUILD_DIR/workload.log" \
    || { grep -m 5 -E 'BENCH FAIL|Error' "$BUILD_DIR/workload.log"; fail "workload on the netlist"; }
grep -E '^FIGURE' "$BUILD_DIR/workload.log"

# Windows
figure() {
    local value
    value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "${windows:-$BUILD_DIR/workload.log}" | tail -1)
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no figure $1 in ${windows:-$BUILD_DIR/workload.log}"
    echo "$value"
}
declare -A from to
from[full]=$(figure full_start_ns)
to[full]=$(figure full_end_ns)
from[idle]=$(figure idle_start_ns)
to[idle]=$(figure idle_end_ns)
[ -z "$windows" ] || echo "windows from $windows"

# Activity of each window, and at its first instant
for window in full idle; do
    start_to=$(awk -v t="${from[$window]}" 'BEGIN { printf "%.3f", t + 0.001 }')
    $simulation +activity="$BUILD_DIR/$window.saif" +from_ns="${from[$window]}" \
        +to_ns="${to[$window]}" > "$BUILD_DIR/$window.log" 2>&1 &
    $simulation +activity="$BUILD_DIR/$window.start.saif" +from_ns="${from[$window]}" \
        +to_ns="$start_to" > "$BUILD_DIR/$window.start.log" 2>&1 &
    wait
    for log in "$BUILD_DIR/$window.log" "$BUILD_DIR/$window.start.log"; do
        if grep -q -E 'BENCH FAIL|POWER FAIL|%Error' "$log" || ! grep -q '^POWER window' "$log"; then
            grep -m 5 -E 'FAIL|Error' "$log" || true
            fail "trace of the $window window"
        fi
    done
done

# Cells of each level's routed database, to tell the ECO's cells
if [ $breakdown = 1 ]; then
    mkdir -p "$BUILD_DIR/routed"
    for netlist in "$top" "$slice" "$extract"; do
        database=$(dirname "$netlist")/5_3_route.odb
        [ -f "$database" ] || fail "no routed database $database"
        echo "read_db $database
            set file [open $BUILD_DIR/routed/[[ord::get_db_block] getName].txt w]
            foreach inst [[ord::get_db_block] getInsts] { puts \$file [\$inst getName] }
            close \$file" | openroad -no_init -no_splash -exit > "$BUILD_DIR/routed/read.log" 2>&1 \
            || fail "cells of $database"
    done
fi

# Power of each window
for window in full idle; do
    BREAKDOWN=$breakdown ROUTED_CELLS="$BUILD_DIR/routed" WINDOW=$window FROM_NS=${from[$window]} TO_NS=${to[$window]} \
    ACTIVITY="$BUILD_DIR/$window.saif" START_ACTIVITY="$BUILD_DIR/$window.start.saif" \
    SCOPE=tbc_power_window/bench/dut PARASITICS=$parasitics \
    TOP_NETLIST=$top SLICE_NETLIST=$slice EXTRACT_NETLIST=$extract \
    TOP_SPEF=$top_spef SLICE_SPEF=$slice_spef EXTRACT_SPEF=$extract_spef \
        sta -no_init -no_splash -threads 1 -exit flow/checks/idle_power.tcl \
        > "$BUILD_DIR/$window.sta.log" 2>&1 &
done
wait
for window in full idle; do
    grep -q "^POWER $window " "$BUILD_DIR/$window.sta.log" \
        || { grep -m 5 -E 'FAIL|Error' "$BUILD_DIR/$window.sta.log"; fail "power of the $window window"; }
done
grep -h -E '^POWER' "$BUILD_DIR/full.sta.log" "$BUILD_DIR/idle.sta.log"
if [ $breakdown = 1 ]; then
    for window in full idle; do
        grep -q "^BREAKDOWN $window " "$BUILD_DIR/$window.sta.log" \
            || { grep -m 5 -E 'FAIL|Error' "$BUILD_DIR/$window.sta.log"; fail "breakdown of the $window window"; }
        cat "$BUILD_DIR/$window.breakdown.txt"
        echo
    done
fi

# Idle against full load
full_mw=$(awk '$1 == "POWER" && $2 == "full" && $7 == "cells_mw" { print $8 }' "$BUILD_DIR/full.sta.log")
idle_mw=$(awk '$1 == "POWER" && $2 == "idle" && $7 == "cells_mw" { print $8 }' "$BUILD_DIR/idle.sta.log")
[[ $full_mw =~ ^[0-9]+\.[0-9]+$ && $idle_mw =~ ^[0-9]+\.[0-9]+$ ]] || fail "no standard-cell power in the reports"
awk -v full="$full_mw" -v idle="$idle_mw" -v limit="$limit" -v note="$parasitics" 'BEGIN {
    if (full <= 0) {
        print "IDLE_POWER FAIL no full-load power"
        exit 1
    }
    ratio = idle / full
    printf "standard cells, full load %.3f mW, idle %.3f mW, ratio %.4f, limit %.2f%s\n", full, idle, ratio, limit,
           note == "none" ? " (without parasitics)" : ""
    if (ratio <= limit) {
        print "IDLE_POWER PASS"
    } else {
        print "IDLE_POWER FAIL idle power above the limit"
        exit 1
    }
}'
