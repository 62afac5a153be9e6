#!/bin/sh
# Murphi model runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work="${MODEL_BUILD:-$root/build/model}"
limit=300
status=0
mkdir -p "$work"

# Build one model and run it, then report whether it found the error that was expected
check() {
    name=$1
    source=$2
    expect=$3
    reason=${4:-}
    echo "run_models: building $name"
    if ! rumur --threads 1 --deadlock-detection off --output "$work/$name.c" "$source" > "$work/$name.rumur.log" 2>&1; then
        echo "run_models: FAIL $name, rumur could not translate it (see $work/$name.rumur.log)"
        return 1
    fi
    if ! gcc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.gcc.log" 2>&1; then
        echo "run_models: FAIL $name, gcc could not build it (see $work/$name.gcc.log)"
        return 1
    fi

    echo "run_models: running $name (limit ${limit} s)"
    start=$(date +%s)
    timeout "$limit" "$work/$name" > "$work/$name.log" 2>&1
    code=$?
    took=$(( $(date +%s) - start ))
    states=$(grep -a -o '[0-9]* states, [0-9]* rules fired' "$work/$name.log" | tail -1)

    if [ "$code" -eq 124 ]; then
        echo "run_models: FAIL $name did not finish in ${limit} s"
        return 1
    fi
    if grep -a -q "No error found" "$work/$name.log"; then
        found=clean
    elif grep -a -q "error(s) found" "$work/$name.log"; then
        found=error
    else
        echo "run_models: FAIL $name ended without a verdict (exit $code)"
        return 1
    fi
    failed=$(grep -a -A2 "error trace for" "$work/$name.log" | tail -1 | sed 's/^[[:space:]]*//')

    if [ "$found" != "$expect" ]; then
        echo "run_models: FAIL $name, $found but $expect was expected ($work/$name.log)"
        [ -n "$failed" ] && echo "run_models:   $failed"
        return 1
    fi

    # Accept a counterexample only for the property that the broken rule should break
    if [ -n "$reason" ] && ! echo "$failed" | grep -q -F "$reason"; then
        echo "run_models: FAIL $name, the error is not \"$reason\" ($work/$name.log)"
        echo "run_models:   $failed"
        return 1
    fi
    echo "run_models: ok $name, $found as expected, $states in ${took} s"
    [ -n "$failed" ] && echo "run_models:   $failed"
    return 0
}

# Check both models as written
check kamenz_messages "$root/model/kamenz_messages.m" clean || status=1
check kamenz_pick "$root/model/kamenz_pick.m" clean || status=1

# Load the credit pools at every commit
sed 's/^      if !loaded then$/      if true then/' "$root/model/kamenz_messages.m" > "$work/broken_messages.m"
check broken_messages "$work/broken_messages.m" error "credits within the pool" || status=1

# Drop the write-head comparison from term (a)
sed 's/^  return ways\[way\]\.read_clear | (queues\[way\]\[WRITE\]\.fetched > 0 & head_older(head, head_of(way, WRITE)));$/  return ways[way].read_clear;/' \
    "$root/model/kamenz_pick.m" > "$work/broken_pick.m"
check broken_pick "$work/broken_pick.m" error "no read held by a younger write" || status=1

# Count the filter modulo 2, below the pending writes of one bucket
sed 's/^  COUNT_MODULUS: 4;$/  COUNT_MODULUS: 2;/' "$root/model/kamenz_pick.m" > "$work/broken_pick_modulus.m"
check broken_pick_modulus "$work/broken_pick_modulus.m" error "read passed an older write to its line" || status=1

if [ "$status" -eq 0 ]; then
    echo "run_models: PASS"
else
    echo "run_models: FAIL"
fi
exit "$status"
