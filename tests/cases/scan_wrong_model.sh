#!/usr/bin/env bash
# Scan shift check with a scan flop model whose scan mux is reversed
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/kamenz_port/final.v}
out=build/scan_sim/cases/scan_wrong_model
rm -rf "$out"
mkdir -p "$out"

# Swap D and SI in the scan flop models
sed 's/(SE ? SI : D)/(SE ? D : SI)/' tb/scan/asap7_sequential.v > "$out/asap7_sequential.v"
[ "$(diff tb/scan/asap7_sequential.v "$out/asap7_sequential.v" | grep -c '^>')" -eq 1 ] \
    || { echo "case: the swap did not change one line"; exit 1; }

SEQUENTIAL_MODELS=$out/asap7_sequential.v OUT=$out/run scripts/scan_shift.sh kamenz_port "$netlist" | tee "$out/run.log"
if grep -q "^MODELS FAIL" "$out/run.log" && grep -q "^scan_shift: FAIL" "$out/run.log"; then
    echo "case scan_wrong_model: the check failed as expected"
    exit 0
fi
echo "case scan_wrong_model: ERROR the model comparison did not report the swap"
exit 1
