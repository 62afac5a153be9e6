#!/bin/sh
# Bad input of staging_depth.sh
#
# The staging rules before the staging change overflow a FIFO under legal traffic a few cycles
# after reset. The bounded check must find it and fail with a counterexample. Without the
# priority for a FIFO of three beats, the base case of the induction must find a head of three
# beats that is not written. Run from the
# repository root:
#
#   sh tests/cases/staging_depth_cases.sh
set -u
cd "$(dirname "$0")/../.."
out=build/staging_depth_cases
rm -rf "$out"
mkdir -p "$out/rtl"

# Copy the RTL with the former rules
cp rtl/*.v "$out/rtl/"
for file in kamenz_bank_arbiter.v kamenz_stage_fifo.v kamenz_cpl_buffer.v; do
    sed -f tests/cases/staging_depth_former_rules.sed "rtl/$file" > "$out/rtl/$file"
done
changed=$(for file in kamenz_bank_arbiter.v kamenz_stage_fifo.v kamenz_cpl_buffer.v; do
    diff "rtl/$file" "$out/rtl/$file"; done | grep -c '^>')
if [ "$changed" -ne 6 ]; then
    echo "staging_depth_cases: the former rules changed $changed lines instead of 6, so the case cannot run"
    exit 1
fi

# Run the bounded check and expect a counterexample
echo "staging_depth_cases: running the bounded check on the former rules"
OUT=$out/run TASK=bmc scripts/staging_depth.sh "$out/rtl" > "$out/run.log" 2>&1
found=$?
if [ "$found" -eq 1 ] && grep -q "returned FAIL" "$out/run.log" && grep -q "counterexample trace" "$out/run.log"; then
    echo "staging_depth_cases: exit 1 with a counterexample, as it must"
    grep "summary: Elapsed clock" "$out/run.log"
else
    echo "staging_depth_cases: exit $found, expected exit 1 with a counterexample"
    tail -n 20 "$out/run.log" | sed 's/^/    /'
    exit 1
fi

# Run the induction without the priority for three beats and expect a trace from reset
echo "staging_depth_cases: running the induction without the priority for three beats"
OUT=$out/run MUTANT=no_crowded_priority TASK=induct scripts/staging_depth.sh > "$out/induct.log" 2>&1
found=$?
if [ "$found" -eq 1 ] && grep -q "returned FAIL for basecase" "$out/induct.log" && grep -q "counterexample from reset" "$out/induct.log"; then
    echo "staging_depth_cases: exit 1 with a counterexample from reset, as it must"
    grep "summary: Elapsed clock" "$out/induct.log"
else
    echo "staging_depth_cases: exit $found, expected exit 1 with a counterexample from reset"
    tail -n 20 "$out/induct.log" | sed 's/^/    /'
    exit 1
fi
