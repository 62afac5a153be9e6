#!/bin/sh
# Bad input of bench_seeds.sh
#
# The line selector's round robin after the last group, which the patch restores on a copy of
# rtl/, gives 988 lines per 1,000 cycles at seed 18. The script must fail on it for that reason.
# Run from the repository root:
#
#   sh tests/cases/bench_seeds_cases.sh
set -u
cd "$(dirname "$0")/../.."
out=build/bench_seeds_cases
rm -rf "$out"
mkdir -p "$out"

# Copy the RTL and take the fix back out
cp -r rtl "$out/rtl"
if ! patch -s -R -p1 -d "$out" < tests/cases/bench_seeds_round_robin.patch; then
    echo "bench_seeds_cases: the patch no longer applies to rtl/, so the case cannot run"
    exit 1
fi

# Run seed 18 alone and expect the rate miss
echo "bench_seeds_cases: running bench_seeds.sh at seed 18 on the round robin"
OUT=$out/run FIRST_SEED=18 LAST_SEED=18 scripts/bench_seeds.sh "$out/rtl" > "$out/run.log" 2>&1
found=$?
reason="workload seed 18 gives 988 lines per 1,000 cycles, under 990"
if [ "$found" -eq 1 ] && grep -q "$reason" "$out/run.log"; then
    echo "bench_seeds_cases: exit 1 with '$reason', as it must"
else
    echo "bench_seeds_cases: exit $found, expected exit 1 with '$reason'"
    tail -n 20 "$out/run.log" | sed 's/^/    /'
    exit 1
fi
