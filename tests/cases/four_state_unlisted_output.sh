#!/usr/bin/env bash
# Four-state check on an RTL copy whose partition has an output missing from the output table
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/scan_sim/cases/four_state_unlisted_output
rm -rf "$out"
mkdir -p "$out/rtl"
cp -r rtl/. "$out/rtl/"

# Add an output port behind credits_loaded
sed -i 's/^\(\s*\)output wire\(\s*\)credits_loaded,/&\n\1output wire\2debug_flag,/' "$out/rtl/kamenz_port.v"
[ "$(diff rtl/kamenz_port.v "$out/rtl/kamenz_port.v" | grep -c '^>')" -eq 1 ] \
    || { echo "case: the edit did not add one line"; exit 1; }

OUT=$out/run scripts/four_state.sh "$out/rtl" | tee "$out/run.log"
if grep -q "^four_state: FAIL" "$out/run.log" && grep -q "output debug_flag is not in the table" "$out/run.log"; then
    echo "case four_state_unlisted_output: the check failed as expected"
    exit 0
fi
echo "case four_state_unlisted_output: ERROR the check did not report the unlisted output"
exit 1
