#!/usr/bin/env bash
# Line rate and staging over seeds
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${OUT:-build/bench_seeds}
jobs=${JOBS:-3}
first_seed=${FIRST_SEED:-0}
last_seed=${LAST_SEED:-30}
limit=990
started=$SECONDS

# Build the bench once
mkdir -p "$out/logs"
echo "bench_seeds: building the bench on $rtl/ in $out/obj"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" --top-module kamenz_sched_tb \
        --Mdir "$out/obj" -o sim tb/kamenz_sched_tb.sv "$rtl"/*.v rtl/macros/*.v > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    echo "bench_seeds: FAIL, the bench does not build (see $out/build.log)"
    exit 1
fi
echo "bench_seeds: built in $((SECONDS - started)) s"

# Run both runs at every seed, three at a time
rm -f "$out"/logs/*.log
for seed in $(seq "$first_seed" "$last_seed"); do
    echo "workload $seed"
    echo "one_group $seed"
done | xargs -P "$jobs" -L 1 sh -c \
    'timeout 120 "$0/obj/sim" +test=$1 +seed=$2 +period_ns=1.176 > "$0/logs/$1_$2.log" 2>&1; echo "bench_seeds: $1 seed $2 finished"' "$out"

# Judge every log by its verdict and figure
misses=()
lowest=""
printf '%-6s %-10s %-10s %s\n' seed workload one_group lines_per_kcycle
for seed in $(seq "$first_seed" "$last_seed"); do
    row=()
    for run in workload one_group; do
        log=$out/logs/${run}_${seed}.log
        if grep -q "BENCH FAIL" "$log"; then
            row+=(FAIL)
            misses+=("$run seed $seed: $(grep -m 1 'BENCH FAIL' "$log")")
        elif grep -q "^BENCH PASS" "$log"; then
            row+=(pass)
        else
            row+=(no-verdict)
            misses+=("$run seed $seed ended without a verdict, see $log")
        fi
    done
    lines=$(sed -n 's/^FIGURE lines_per_kcycle \([0-9][0-9]*\)$/\1/p' "$out/logs/workload_${seed}.log")
    if [ -z "$lines" ]; then
        lines=missing
        misses+=("workload seed $seed printed no lines_per_kcycle figure")
    else
        if [ "$lines" -lt "$limit" ]; then
            misses+=("workload seed $seed gives $lines lines per 1,000 cycles, under $limit")
        fi
        if [ -z "$lowest" ] || [ "$lines" -lt "$lowest" ]; then
            lowest=$lines
        fi
    fi
    printf '%-6s %-10s %-10s %s\n' "$seed" "${row[0]}" "${row[1]}" "$lines"
done

echo "bench_seeds: lowest lines_per_kcycle ${lowest:-none} over seeds $first_seed to $last_seed, in $((SECONDS - started)) s"
if [ ${#misses[@]} -gt 0 ]; then
    printf 'bench_seeds: %s\n' "${misses[@]}"
    echo "bench_seeds: FAIL, ${#misses[@]} misses"
    exit 1
fi
echo "bench_seeds: PASS"
