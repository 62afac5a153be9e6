#!/usr/bin/env bash
# Bench run at six ways
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${OUT:-build/bench_ways}
threads=${THREADS:-4}
limit=${TIMEOUT:-120}
ways=6
run=six_ways
started=$SECONDS

for tool in verilator timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "bench_ways: FAIL, $tool is not on PATH"
        exit 1
    fi
done

# Copy the RTL with the top's default WAYS set to 6, since the bench instantiates the top without
# parameters. The bench's own WAYS parameter sizes its model.
mkdir -p "$out"
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
cp "$rtl"/*.v "$out/rtl/"
sed -i "s/^    parameter WAYS = 4\$/    parameter WAYS = $ways/" "$out/rtl/kamenz_sched.v"
if [ "$(grep -c "^    parameter WAYS = $ways\$" "$out/rtl/kamenz_sched.v")" -ne 1 ]; then
    echo "bench_ways: FAIL, $rtl/kamenz_sched.v has no single 'parameter WAYS = 4' line to change"
    exit 1
fi

# Build the bench on the copy
echo "bench_ways: building the bench with WAYS = $ways on a copy of $rtl/ in $out/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" -GWAYS="$ways" --top-module kamenz_sched_tb \
        --Mdir "$out/obj" -o sim tb/kamenz_sched_tb.sv "$out/rtl"/*.v rtl/macros/*.v > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "bench_ways: FAIL, the bench does not build (see $out/build.log)"
    exit 1
fi
echo "bench_ways: built in $((SECONDS - started)) s"

# Run it, showing its progress
log=$out/$run.log
echo "bench_ways: running $run, at most $limit s"
timeout "$limit" "$out/obj/sim" +test="$run" +period_ns=1.176 ${SEED:+"+seed=$SEED"} 2>&1 | tee "$log" | grep -v '^- '
code=${PIPESTATUS[0]}

# Judge by the verdict
if [ "$code" -eq 124 ]; then
    echo "bench_ways: FAIL, $run still running after $limit s (see $log)"
    exit 1
fi
if grep -q "BENCH FAIL" "$log"; then
    echo "bench_ways: FAIL, $(grep -m 1 'BENCH FAIL' "$log")"
    exit 1
fi
if ! grep -q "^BENCH PASS" "$log"; then
    echo "bench_ways: FAIL, $run ended without a verdict (exit code $code, see $log)"
    exit 1
fi
echo "bench_ways: PASS, $run at WAYS = $ways in $((SECONDS - started)) s"
