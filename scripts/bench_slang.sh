#!/usr/bin/env bash
# Bench on the read_slang netlist
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${OUT:-build/bench_slang}
threads=${THREADS:-4}
limit=${TIMEOUT:-120}
runs=${RUNS:-decode basic}
netlist=$out/kamenz_sched_slang.v
misses=()
started=$SECONDS

for tool in yosys verilator timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "bench_slang: FAIL, $tool is not on PATH"
        exit 1
    fi
done
mkdir -p "$out/logs"

# Elaborate and flatten with read_slang
# Keep the SRAM models and the clock gate as modules, so that the bench runs their own models.
# Split the cells, because after a driver conflict a flop output holds a constant, which
# write_verilog turns into an assignment to a constant that Verilator rejects.
echo "bench_slang: reading $rtl/kamenz_*.v with read_slang into $netlist"
if ! yosys -q -l "$out/yosys.log" -p "read_slang --blackboxed-module fakeram7_256x256 --blackboxed-module fakeregfile_128x64 \
        --blackboxed-module kamenz_clock_gate $rtl/kamenz_*.v rtl/macros/*.v; hierarchy -top kamenz_sched; proc; flatten; \
        opt_clean; splitcells; opt_clean; write_verilog -noattr $netlist" > /dev/null 2>&1; then
    grep -m 5 -i "error" "$out/yosys.log"
    echo "bench_slang: FAIL, yosys did not write the netlist (see $out/yosys.log)"
    exit 1
fi
conflicts=$(grep -c "Driver-driver conflict" "$out/yosys.log")
echo "bench_slang: netlist written in $((SECONDS - started)) s, $conflicts driver conflicts"
if [ "$conflicts" -gt 0 ]; then
    grep "Driver-driver conflict" "$out/yosys.log" | head -n 12 | cut -c 1-160
    misses+=("yosys resolved $conflicts driver conflicts with constants (see $out/yosys.log)")
fi

# Build the bench on the netlist
# Compile at -O0, because the flat netlist takes about an hour at the default optimisation.
echo "bench_slang: building the bench on the netlist in $out/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
        -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module kamenz_sched_tb --Mdir "$out/obj" -o sim \
        tb/kamenz_sched_tb.sv "$netlist" "$rtl"/kamenz_clock_gate.v rtl/macros/*.v > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "bench_slang: FAIL, the bench does not build on the netlist (see $out/build.log)"
    exit 1
fi
echo "bench_slang: built in $((SECONDS - started)) s"

# Run and judge each run
for run in $runs; do
    log=$out/logs/$run.log
    echo "bench_slang: running $run, at most $limit s"
    timeout "$limit" "$out/obj/sim" +test="$run" +period_ns=1.176 > "$log" 2>&1
    code=$?
    grep -E '^\[[0-9]+\] [a-z]+:|BENCH' "$log" | head -n 20
    if [ "$code" -eq 124 ]; then
        misses+=("$run still running after $limit s (see $log)")
    elif grep -q "BENCH FAIL" "$log"; then
        misses+=("$run: $(grep -m 1 'BENCH FAIL' "$log")")
    elif ! grep -q "^BENCH PASS" "$log"; then
        misses+=("$run ended without a verdict (exit code $code, see $log)")
    fi
done

if [ ${#misses[@]} -gt 0 ]; then
    printf 'bench_slang: %s\n' "${misses[@]}"
    echo "bench_slang: FAIL, ${#misses[@]} misses in $((SECONDS - started)) s"
    exit 1
fi
echo "bench_slang: PASS, $runs on the read_slang netlist in $((SECONDS - started)) s"
