#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${OUT:-build/scan_sim/four_state}
timeout_s=${TIMEOUT:-600}
started=$SECONDS

fail() {
    echo "four_state: $*"
    echo "four_state: FAIL"
    exit 1
}

for tool in python3 iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
ls "$rtl"/*.v > /dev/null 2>&1 || fail "no RTL in $rtl"
ls "$rtl"/macros/*.v > /dev/null 2>&1 || fail "no macro models in $rtl/macros"
mkdir -p "$out" || fail "cannot make $out"

# Write the output checks from the table, held to the RTL's port lists
echo "four_state: RTL from $rtl"
python3 -B tb/four_state/make_checks.py --table tb/four_state/outputs.txt --rtl "$rtl" --out "$out" \
    || fail "the output table does not match the RTL"

# Compile the top with the partitions as RTL
iverilog -g2012 -o "$out/four_state.vvp" -I "$out" -s four_state_tb \
    tb/four_state/four_state_tb.v "$rtl"/*.v "$rtl"/macros/*.v > "$out/compile.log" 2>&1 \
    || { head -n 20 "$out/compile.log"; fail "iverilog failed, see $out/compile.log"; }
echo "four_state: compiled with iverilog -g2012, $(wc -l < "$out/compile.log") lines in $out/compile.log"

# Run the resets and the checks
options=()
[ -n "${CYCLES:-}" ] && options+=("+cycles=$CYCLES")
[ -n "${RING_PHASE:-}" ] && options+=("+ring_phase=$RING_PHASE")
timeout "$timeout_s" vvp -n "$out/four_state.vvp" "${options[@]}" 2>&1 | tee "$out/simulate.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation timed out after $timeout_s s"
[ "$status" -eq 0 ] || fail "vvp exited with $status"
grep -q "ERROR" "$out/simulate.log" && fail "unknown outputs, listed above"
grep -q "^FOUR_STATE PASS" "$out/simulate.log" || fail "the testbench did not pass, see $out/simulate.log"

echo "four_state: PASS in $((SECONDS - started)) s"
