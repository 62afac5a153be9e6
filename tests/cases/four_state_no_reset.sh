#!/usr/bin/env bash
# Four-state check on an RTL copy whose partition ready register has no reset
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/scan_sim/cases/four_state_no_reset
rm -rf "$out"
mkdir -p "$out/rtl"
cp -r rtl/. "$out/rtl/"

# Remove the reset assignment of req_ready
sed -i '/^\s*req_ready <= 1.b0;/d' "$out/rtl/kamenz_port.v"
[ "$(diff rtl/kamenz_port.v "$out/rtl/kamenz_port.v" | grep -c '^<')" -eq 1 ] \
    || { echo "case: the edit did not remove one line"; exit 1; }

OUT=$out/run scripts/four_state.sh "$out/rtl" | tee "$out/run.log"
named=$(grep -c "ERROR u_port[0-3].req_ready unknown" "$out/run.log")
if grep -q "^four_state: FAIL" "$out/run.log" && [ "$named" -eq 4 ]; then
    echo "case four_state_no_reset: the check failed as expected"
    exit 0
fi
echo "case four_state_no_reset: ERROR the check did not name req_ready of all four partitions"
exit 1
