#!/usr/bin/env bash
# Scan shift check on a partition netlist with one chain link cut
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/kamenz_port/final.v}
out=build/scan_sim/cases/scan_cut_link
rm -rf "$out"
mkdir -p "$out"

# Write the netlist out of a database
if [[ $netlist == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/source.v" > "$out/write.tcl"
    openroad -no_init -exit "$out/write.tcl" > "$out/write.log" 2>&1 || { echo "case: cannot write $netlist"; exit 1; }
    netlist=$out/source.v
fi
[ -f "$netlist" ] || { echo "case: no netlist $netlist"; exit 1; }

# Tie the scan input of the hundredth scan flop low
awk '/^ SDF/ { count++; if (count == 100) { cut = 1; print "case: cutting SI of " $2 > "/dev/stderr" } }
     cut && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); cut = 0 }
     { print }' "$netlist" > "$out/kamenz_port.v"
[ "$(diff "$netlist" "$out/kamenz_port.v" | grep -c '^>')" -eq 1 ] || { echo "case: the cut did not change one line"; exit 1; }

OUT=$out/run scripts/scan_shift.sh kamenz_port "$out/kamenz_port.v" | tee "$out/run.log"
if grep -q "^scan_shift: FAIL" "$out/run.log" && grep -q "ERROR chain 0: broken after" "$out/run.log"; then
    echo "case scan_cut_link: the check failed as expected"
    exit 0
fi
echo "case scan_cut_link: ERROR the check did not report the cut chain"
exit 1
