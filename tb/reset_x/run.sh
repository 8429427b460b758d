#!/bin/bash
# Four-state reset run of the top's RTL under Icarus

set -euo pipefail
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD_DIR=${BUILD_DIR:-build/reset_x}

fail() {
    echo "RESET_X FAIL $*"
    exit 1
}

# A --replace file holds a module that stands in for the RTL file of its name
replacement=""
while [ $# -gt 0 ]; do
    case $1 in
        --replace) replacement=${2:-}; shift 2 || fail "--replace needs a file" ;;
        *) fail "unknown option $1" ;;
    esac
done

sources=(rtl/*/*.v)
if [ -n "$replacement" ]; then
    [ -f "$replacement" ] || fail "no file $replacement"
    module=$(sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' "$replacement" | head -1)
    [ -n "$module" ] || fail "no module in $replacement"
    kept=()
    for file in "${sources[@]}"; do
        [ "$(basename "$file" .v)" = "$module" ] || kept+=("$file")
    done
    [ ${#kept[@]} -lt ${#sources[@]} ] || fail "no RTL file of module $module"
    sources=("${kept[@]}" "$replacement")
    echo "module $module taken from $replacement"
fi

mkdir -p "$BUILD_DIR"
log=$BUILD_DIR/run.log

# Icarus warns that it skips some specify paths of the kit's cell models,
# which carry no delay here anyway, so its log is shown only on an error
iverilog -g2012 -o "$BUILD_DIR/tbc_reset_x.vvp" -s tbc_reset_x_tb \
    tb/reset_x/tbc_reset_x_tb.v "${sources[@]}" model/macros/*.v \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    > "$BUILD_DIR/compile.log" 2>&1 || { cat "$BUILD_DIR/compile.log"; fail "compile"; }
vvp -n "$BUILD_DIR/tbc_reset_x.vvp" > "$log" 2>&1 || { tail -20 "$log"; fail "simulation"; }

# The design's assertions fire while its registers are still unknown, so
# only those after the release count
late_assertions=$(sed -n '/^reset released/,$p' "$log" | grep -c '^ERROR' || true)
grep -E '^(FAIL|reset released)' "$log" || true
[ "$late_assertions" -eq 0 ] || { grep -A1 '^ERROR' "$log" | tail -20; fail "$late_assertions assertions after the release"; }
grep '^RESET_X PASS' "$log" || fail "$(sed -n 's/^RESET_X FAIL //p' "$log" | grep . || echo 'no verdict in the log')"
