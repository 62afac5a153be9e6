#!/usr/bin/env bash
# Scan shift check on a partition netlist with one clock gate's test enable tied low
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/kamenz_port/final.v}
out=build/scan_sim/cases/scan_gate_closed
rm -rf "$out"
mkdir -p "$out"

# Write the netlist out of a database
if [[ $netlist == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/source.v" > "$out/write.tcl"
    openroad -no_init -exit "$out/write.tcl" > "$out/write.log" 2>&1 || { echo "case: cannot write $netlist"; exit 1; }
    netlist=$out/source.v
fi
[ -f "$netlist" ] || { echo "case: no netlist $netlist"; exit 1; }

# Tie SE of the first clock gate low, so that its flops stop whenever the enable is low
awk '/^ ICG/ { count++; if (count == 1) { tie = 1; print "case: tying SE of " $2 > "/dev/stderr" } }
     tie && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)"); tie = 0 }
     { print }' "$netlist" > "$out/kamenz_port.v"
[ "$(diff "$netlist" "$out/kamenz_port.v" | grep -c '^>')" -eq 1 ] || { echo "case: the tie did not change one line"; exit 1; }

OUT=$out/run scripts/scan_shift.sh kamenz_port "$out/kamenz_port.v" | tee "$out/run.log"
if grep -q "^trace: PASS" "$out/run.log" && grep -q "^SCAN FAIL" "$out/run.log" \
    && grep -q "^scan_shift: FAIL" "$out/run.log"; then
    echo "case scan_gate_closed: the check failed as expected"
    exit 0
fi
echo "case scan_gate_closed: ERROR the simulation did not report the closed gate"
exit 1
