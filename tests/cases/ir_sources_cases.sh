#!/bin/sh
# IR feed point check on its bad inputs
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_ROOT:-build}
out=${OUT:-$build/ir_sources_cases}
rm -rf "$out"
mkdir -p "$out/moved"
failures=0

# Expect a moved feed point to be found
cp signoff/kamenz_port.ir_sources.toml signoff/kamenz_sched.ir_sources.toml "$out/moved/"
sed -i '0,/"M6", /s/"M6", \([0-9]*\)\./"M6", 1\1./' "$out/moved/kamenz_port.ir_sources.toml"
if make -s ir-sources BUILD_ROOT="$build" IR_SOURCES_COMMITTED="$out/moved" > "$out/moved.log" 2>&1; then
    echo "ir_sources_cases: FAIL, a moved partition feed point passed"
    failures=$((failures + 1))
else
    echo "ir_sources_cases: a moved partition feed point is rejected"
fi

# Expect a missing power grid to fail
if make -s ir-sources BUILD_ROOT="$out/empty" > "$out/missing.log" 2>&1; then
    echo "ir_sources_cases: FAIL, the check passed without the top's power grid"
    failures=$((failures + 1))
else
    echo "ir_sources_cases: a missing power grid is rejected"
fi

# Expect the committed points to match the build
if make -s ir-sources BUILD_ROOT="$build" > "$out/committed.log" 2>&1; then
    echo "ir_sources_cases: the committed feed points match $build"
else
    echo "ir_sources_cases: FAIL, the committed feed points differ from $build (see $out/committed.log)"
    failures=$((failures + 1))
fi

[ "$failures" -eq 0 ]
