#!/bin/sh
# Good and bad inputs of flow/view_checks.py, which raises a partition view's input checks
#
# The good input must raise the hold rise and setup rise constraints of req_data[0] and keep the rest;
# the bad input times a pin that the view lacks, and the script must fail on it. Run from the
# repository root:
#
#   sh tests/cases/view_checks_cases.sh
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/view_checks_cases}
mkdir -p "$out"
missed=0

if python3 flow/view_checks.py tests/cases/view_checks_model.lib tests/cases/view_checks_good.tsv "$out/good.lib" > "$out/good.log" 2>&1; then
    # hold rise 100 -> 130, hold fall stays 90 (timed 80), setup rise 140 -> 145, setup fall stays 150
    values=$(grep -o 'values("[-0-9.]*")' "$out/good.lib" | tr -d 'values()"' | tr '\n' ' ')
    if [ "$values" = "130.00000 90.00000 145.00000 150.00000 -10.00000 -10.00000 " ]; then
        echo "view_checks_cases: good: raised as it must ($values)"
    else
        echo "view_checks_cases: good: constraints $values, expected 130 90 145 150 -10 -10"
        missed=$((missed + 1))
    fi
else
    echo "view_checks_cases: good: failed:"
    sed 's/^/    /' "$out/good.log"
    missed=$((missed + 1))
fi

if python3 flow/view_checks.py tests/cases/view_checks_model.lib tests/cases/view_checks_unknown_pin.tsv "$out/unknown_pin.lib" > "$out/unknown_pin.log" 2>&1; then
    echo "view_checks_cases: unknown_pin: passed a check on a pin that the view lacks"
    missed=$((missed + 1))
elif grep -q "have no constraint in the view" "$out/unknown_pin.log"; then
    echo "view_checks_cases: unknown_pin: failed on the pin that the view lacks, as it must"
else
    echo "view_checks_cases: unknown_pin: failed for another reason:"
    sed 's/^/    /' "$out/unknown_pin.log"
    missed=$((missed + 1))
fi

if [ "$missed" -gt 0 ]; then
    echo "view_checks_cases: $missed cases did not end as expected"
    exit 1
fi
echo "view_checks_cases: every case ended as expected"
