#!/bin/bash
# Proves that one change of the extractor's return stage changes none of the
# stage's outputs in any cycle, from a start of zeros, under any inputs and
# any clock waveform: a sequential equivalence check of tbc_extract_return
# as written against the same module with the change (a sed script), both
# clocked as tbc_extract clocks them (flow/checks/proof/return_wrap.v) and
# with the clock gates as their proof model (flow/checks/proof/
# tbc_clock_gate.v). Yosys builds the miter and maps both clocks onto one
# global clock (clk2fflogic), and ABC's property-directed reachability
# proves that the miter's output never rises.
#
# It stands in for signoff's mutants check on the top, which leaves the
# change of tests/cases/return_gate_test_enable_inverted.sed a survivor
# (signoff/pending). Since the stage's outputs are the only way from its
# registers to the extractor's outputs, outputs that never differ here
# differ nowhere at the top.
#
# usage: return_gate_mutant.sh [CHANGE.sed]   (prints PASS or FAIL last)
set -uo pipefail
cd "$(dirname "$0")/../.."

change=${1:-tests/cases/return_gate_test_enable_inverted.sed}
work=${BUILD_DIR:-build/checks/return_gate_mutant}
limit=${CPU_SECONDS:-300}
rm -rf "$work"
mkdir -p "$work"

fail() { echo "FAIL  return gate: $*"; exit 1; }

[ -f "$change" ] || fail "no change file $change"
sed -f "$change" rtl/extract/tbc_extract_return.v > "$work/changed.v" || fail "sed failed on $change"
cmp -s rtl/extract/tbc_extract_return.v "$work/changed.v" && fail "$change changes nothing in rtl/extract/tbc_extract_return.v"

cat > "$work/miter.ys" <<YS
read_verilog -sv flow/checks/proof/tbc_clock_gate.v flow/checks/proof/return_wrap.v rtl/extract/tbc_extract_return.v
hierarchy -top return_wrap
proc; flatten; opt_clean
rename return_wrap gold
design -stash gold
read_verilog -sv flow/checks/proof/tbc_clock_gate.v flow/checks/proof/return_wrap.v $work/changed.v
hierarchy -top return_wrap
proc; flatten; opt_clean
rename return_wrap gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
clk2fflogic
opt -fast
techmap
opt -fast
setundef -zero -init -undriven
write_blif -impltf $work/miter.blif
YS
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null 2>&1 || fail "yosys failed to build the miter, see $work/miter.log"
[ -s "$work/miter.blif" ] || fail "no miter written"

# The design's registers, the gate models' latches among them, start at 0;
# clk2fflogic's samples of each clock start at 1, so that the first step
# sees no edge. Any other start fails.
others=$(awk '/^\.latch/ && $NF != "0" && $3 !~ /sample_control_edge/' "$work/miter.blif" | wc -l)
[ "$others" -eq 0 ] || fail "$others registers of the miter don't start at 0"
echo "miter: $(grep -c '^\.latch' "$work/miter.blif") registers," \
     "$(awk '/^\.latch/ && $3 ~ /sample_control_edge/' "$work/miter.blif" | wc -l) of them clock samples starting at 1, the others at 0"

prlimit --cpu="$limit" --core=0 yosys-abc -c "read_blif $work/miter.blif; strash; scleanup; &get; &lcorr; &scl; &put; print_stats; pdr" \
    > "$work/pdr.log" 2>&1
status=$?
tail -3 "$work/pdr.log"
if grep -q "^Property proved" "$work/pdr.log"; then
    echo "PASS  return gate: $change changes no output of tbc_extract_return in any cycle"
elif grep -q "was asserted in frame" "$work/pdr.log"; then
    fail "$change changes an output of tbc_extract_return ($(grep -o 'asserted in frame [0-9]*' "$work/pdr.log"))"
else
    fail "the proof of $change did not end (exit $status, limit $limit s of CPU), see $work/pdr.log"
fi
