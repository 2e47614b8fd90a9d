#!/usr/bin/env bash
# ============================================================================
# four_state.sh
# Four-state Icarus simulation of reset, RTL or netlist
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

PDK_ROOT=${PDK_ROOT:-/opt/pdk}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
TIME_LIMIT=600

# Exit status 1 is an unknown output or a functional error seen in the run,
# 3 a run that could not be made, so that a failing case can tell them apart.
fail() {
    echo "FOUR-STATE FAIL: $*"
    exit 3
}

usage() {
    echo "usage: scripts/four_state.sh [--netlist FILE] [--case FILE] [--out DIR]" >&2
    exit 2
}

# ----------------------------------------------------------------------------
# Options
# ----------------------------------------------------------------------------

netlist=""
case_file=""
out_dir=""
while [ $# -gt 0 ]; do
    case "$1" in
        --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
        --case)    [ $# -ge 2 ] || usage; case_file=$2; shift 2 ;;
        --out)     [ $# -ge 2 ] || usage; out_dir=$2; shift 2 ;;
        *)         usage ;;
    esac
done

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

command -v iverilog >/dev/null 2>&1 || fail "iverilog not found"
command -v vvp >/dev/null 2>&1 || fail "vvp not found"

# The kit's SRAM models do not compile in Icarus, so tb/four_state_sram.v
# stands in for them with the same ports and read timing.
sources=(tb/four_state_tb.sv tb/four_state_sram.v "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v")
roots=(-s four_state_tb)

if [ -n "$netlist" ]; then
    design=$netlist
    sources+=("$netlist")
else
    design=rtl
    mapfile -t rtl_files < <(grep -o '"rtl/[^"]*\.sv"' design.json | tr -d '"')
    [ ${#rtl_files[@]} -gt 0 ] || fail "no RTL file listed in design.json"
    sources+=("${rtl_files[@]}")
fi

# A case file holds one module named after the file, elaborated as a second root
if [ -n "$case_file" ]; then
    sources+=("$case_file")
    roots+=(-s "$(basename "$case_file" .sv)")
fi

for file in "${sources[@]}"; do
    [ -f "$file" ] || fail "missing file $file"
done

name=$(basename "$design" .v)
[ -n "$case_file" ] && name=$name-$(basename "$case_file" .sv)
out_dir=${out_dir:-build/four_state/$name}
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------

# The kit's functional flop models take UNIT_DELAY as their clock-to-output
# delay. One nanosecond keeps a flop from sampling a value that another flop
# sets on the same clock edge, which zero-delay cells would allow.
start=$SECONDS
echo "four-state: $design${case_file:+ with $case_file}, logs in $out_dir"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 "${roots[@]}" -o "$out_dir/sim.vvp" "${sources[@]}" \
    > "$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q -E '(^|: )(error|Error)' "$out_dir/compile.log"; then
    grep -E 'error|Error' "$out_dir/compile.log" | head -20
    fail "iverilog exit status $status, see $out_dir/compile.log"
fi

timeout "$TIME_LIMIT" vvp -n "$out_dir/sim.vvp" > "$out_dir/sim.log" 2>&1
status=$?
grep -E '^(UNKNOWN|ERROR|NOTE|FOUR-STATE)' "$out_dir/sim.log"
[ $status -eq 124 ] && fail "vvp still running after $TIME_LIMIT s"
[ $status -eq 0 ] || fail "vvp exit status $status, see $out_dir/sim.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

seconds=$((SECONDS - start))
if grep -q '^FOUR-STATE FAIL' "$out_dir/sim.log"; then
    echo "four-state: $design failed in $seconds s"
    exit 1
fi
grep -q '^FOUR-STATE PASS' "$out_dir/sim.log" || fail "no verdict in $out_dir/sim.log"
echo "four-state: $design passed in $seconds s"
