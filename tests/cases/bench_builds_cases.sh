#!/bin/sh
# Bad input of bench_ways.sh and bench_slang.sh
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/bench_builds_cases}
rm -rf "$out"
mkdir -p "$out/rtl"
failed=0

# Take the RTL of the commit before 7a34365, whose partitions ignore WAYS and whose decoder functions are static
if ! git archive 7a34365^ rtl | tar -x -C "$out/rtl" --strip-components=1; then
    echo "bench_builds_cases: the RTL of 7a34365^ cannot be read from git, so the cases cannot run"
    exit 1
fi

# Expect each script to fail for its own reason
expect_fail() {
    name=$1
    reason=$2
    shift 2
    echo "bench_builds_cases: running $name on the RTL of 7a34365^"
    OUT=$out/$name "$@" "$out/rtl" > "$out/$name.log" 2>&1
    found=$?
    if [ "$found" -eq 1 ] && grep -q "$reason" "$out/$name.log"; then
        echo "bench_builds_cases: $name exits with 1 and reports '$reason', as it must"
    else
        echo "bench_builds_cases: $name exits with $found, expected 1 with '$reason'"
        tail -n 20 "$out/$name.log" | sed 's/^/    /'
        failed=1
    fi
}

expect_fail bench_ways "node 3 WAY_LIMIT 4 reads 00000000 after a write of 0000003f" scripts/bench_ways.sh
expect_fail bench_slang "yosys resolved 12 driver conflicts" scripts/bench_slang.sh
if ! grep -q "bench_slang: decode: BENCH FAIL" "$out/bench_slang.log"; then
    echo "bench_builds_cases: bench_slang did not report a failing decode run on the netlist"
    failed=1
fi

if [ "$failed" -ne 0 ]; then
    echo "bench_builds_cases: FAIL"
    exit 1
fi
echo "bench_builds_cases: PASS"
