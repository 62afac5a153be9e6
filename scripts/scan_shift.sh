#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
out=${OUT:-build/scan_sim/$level}
seed=${SEED:-1}
timeout_s=${TIMEOUT:-3600}
sequential=${SEQUENTIAL_MODELS:-tb/scan/asap7_sequential.v}
started=$SECONDS

fail() {
    echo "scan_shift: $*"
    echo "scan_shift: FAIL $level"
    exit 1
}

case $level in
    kamenz_port)
        netlists=("${2:-build/kamenz_port/final.v}")
        names=(kamenz_port)
        ;;
    kamenz_sched)
        netlists=("${2:-build/kamenz_sched/final.v}" "${3:-build/kamenz_port/final.v}")
        names=(kamenz_sched kamenz_port)
        ;;
    *)
        echo "usage: scripts/scan_shift.sh kamenz_port|kamenz_sched [NETLIST [PORT_NETLIST]], NETLIST as .v or .odb"
        echo "scan_shift: FAIL"
        exit 1
        ;;
esac

for tool in python3 iverilog vvp verilator timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out/cells" || fail "cannot make $out"

# Write a netlist from each database that was given
sources=()
for index in "${!netlists[@]}"; do
    netlist=${netlists[$index]}
    name=${names[$index]}
    [ -f "$netlist" ] || fail "no netlist $netlist"
    if [[ $netlist == *.odb ]]; then
        command -v openroad > /dev/null || fail "openroad is not installed"
        echo "scan_shift: writing $out/$name.v from $netlist"
        printf 'read_db %s\nwrite_verilog %s\n' "$netlist" "$out/$name.v" > "$out/write_$name.tcl"
        openroad -no_init -exit "$out/write_$name.tcl" > "$out/write_$name.log" 2>&1 \
            || fail "write_verilog failed, see $out/write_$name.log"
        [ -s "$out/$name.v" ] || fail "write_verilog left $out/$name.v empty"
        netlist=$out/$name.v
    fi
    sources+=("$netlist")
done

# Copy the kit's combinational cell models once for each Vt
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
combinational=(
    "$kit/asap7sc7p5t_AO_RVT_TT_201020.v"
    "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    "$kit/asap7sc7p5t_OA_RVT_TT_201020.v"
    "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
    "$kit/empty.v"
)
for file in "${combinational[@]}" "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"; do
    [ -f "$file" ] || fail "no cell model $file"
done
cells=()
for vt in R L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "${combinational[@]}" > "$out/cells/asap7_combinational_$vt.v"
    cells+=("$out/cells/asap7_combinational_$vt.v")
done
[ -f "$sequential" ] || fail "no sequential models $sequential"
iverilog -E -o "$out/cells/asap7_sequential.v" "$sequential" || fail "cannot expand $sequential"
cells+=("$out/cells/asap7_sequential.v" rtl/macros/*.v)
echo "scan_shift: kit combinational models for LVT, RVT and SLVT, sequential models from $sequential"

# Compare the sequential models with the kit's own in Icarus
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_KIT/g' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    > "$out/cells/asap7_kit_sequential.v"
iverilog -g2012 -o "$out/sequential_models.vvp" -s sequential_models_tb tb/scan/sequential_models_tb.v \
    "$out/cells/asap7_sequential.v" "$out/cells/asap7_kit_sequential.v" > "$out/sequential_models.log" 2>&1 \
    || fail "cannot compile the model comparison, see $out/sequential_models.log"
timeout 300 vvp -n "$out/sequential_models.vvp" | tee -a "$out/sequential_models.log"
grep -q "^MODELS PASS" "$out/sequential_models.log" || fail "the sequential models differ from the kit's"

# Trace the chains in the netlist
echo "scan_shift: tracing the chains of ${names[0]} in ${sources[*]}"
trace_arguments=(--top "${names[0]}" --out "$out")
for model in "${cells[@]}"; do
    trace_arguments+=(--cells "$model")
done
for netlist in "${sources[@]}"; do
    trace_arguments+=(--netlist "$netlist")
done
python3 -B -u tb/scan/trace_chains.py "${trace_arguments[@]}" | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chain trace failed, see $out/trace.log"

# Build the simulation on two threads
echo "scan_shift: building with verilator"
built=$SECONDS
rm -rf "$out/verilator"
verilator --binary --timing -j 2 --timescale 1ns/10ps --x-initial unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-TIMESCALEMOD \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    --top-module scan_shift_tb -Mdir "$out/verilator" -I"$out" \
    tb/scan/scan_shift_tb.v "${cells[@]}" "${sources[@]}" > "$out/build.log" 2>&1 \
    || { grep "%Error" "$out/build.log" | head -n 20; fail "verilator failed, see $out/build.log"; }
warnings=$(grep -c "^%Warning" "$out/build.log")
echo "scan_shift: built in $((SECONDS - built)) s, $warnings warnings in $out/build.log"

# Shift every chain
simulated=$SECONDS
options=("+seed=$seed" "+verilator+seed+$seed" "+verilator+rand+reset+2")
[ -n "${PATTERN_BITS:-}" ] && options+=("+pattern=$PATTERN_BITS")
timeout "$timeout_s" "$out/verilator/Vscan_shift_tb" "${options[@]}" 2>&1 | tee "$out/simulate.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation timed out after $timeout_s s"
[ "$status" -eq 0 ] || fail "the simulation exited with $status"
echo "scan_shift: simulated in $((SECONDS - simulated)) s, $((SECONDS - started)) s in all"
grep -q "ERROR" "$out/simulate.log" && fail "the testbench reported errors, see $out/simulate.log"
grep -q "^SCAN PASS" "$out/simulate.log" || fail "the testbench did not pass, see $out/simulate.log"

echo "scan_shift: PASS $level"
