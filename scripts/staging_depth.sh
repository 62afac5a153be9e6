#!/usr/bin/env bash
# Staging depth proof
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
task=${TASK:-prove}
mutant=${MUTANT:-}
out=${OUT:-build/staging_depth}
limit=${TIMEOUT:-3600}
started=$SECONDS

case $task in
    prove | bmc | induct) ;;
    *) echo "staging_depth: FAIL, unknown task $task (prove, bmc or induct)"; exit 1 ;;
esac
tools="yosys sby yosys-abc python3"
if [ "$task" = induct ]; then
    tools="$tools yosys-smtbmc yices-smt2"
fi
for tool in $tools; do
    if ! command -v "$tool" > /dev/null; then
        echo "staging_depth: FAIL, $tool is not on PATH"
        exit 1
    fi
done

# Copy the units under proof beside the harness
work=$out/$task${mutant:+_$mutant}
rm -rf "$work"
mkdir -p "$work"
for file in kamenz_cpl_buffer.v kamenz_stage_fifo.v kamenz_bank_arbiter.v; do
    if ! cp "$rtl/$file" "$work/"; then
        echo "staging_depth: FAIL, $rtl/$file is missing"
        exit 1
    fi
done
cp tb/staging_depth/staging_depth.sv tb/staging_depth/stubs.v tb/staging_depth/probes.ys "$work/"

# Change one line of the copy, for the bad inputs of the proof
case $mutant in
    "") ;;
    full_at_three)
        file=kamenz_stage_fifo.v
        edit="s/wire full = (used == 3'd4);/wire full = (used == 3'd3);/" ;;
    no_crowded_priority)
        file=kamenz_bank_arbiter.v
        edit="s/(|crowded_request) ? crowded_request : //" ;;
    *) echo "staging_depth: FAIL, unknown mutant $mutant (full_at_three or no_crowded_priority)"; exit 1 ;;
esac
if [ -n "$mutant" ]; then
    sed "$edit" "$rtl/$file" > "$work/$file"
    changed=$(diff "$rtl/$file" "$work/$file" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
        echo "staging_depth: FAIL, mutant $mutant changed $changed lines of $file instead of 1"
        exit 1
    fi
    echo "staging_depth: mutant $mutant applied to $file"
fi

# Set the depth of a bounded task
cp tb/staging_depth/staging_depth.sby "$work/staging_depth.sby"
if [ -n "${DEPTH:-}" ]; then
    sed -i "s/^$task: depth .*/$task: depth $DEPTH/" "$work/staging_depth.sby"
    if ! grep -q "^$task: depth $DEPTH\$" "$work/staging_depth.sby"; then
        echo "staging_depth: FAIL, task $task has no depth line to set"
        exit 1
    fi
fi
depth=$(sed -n "s/^$task: depth //p" "$work/staging_depth.sby")

# Elaborate, tie the probes, then turn the clock gates into flop enables. The other tasks read
# the invariants only with INVARIANTS=1, because they slow the bounded check by about 70%.
defines=""
if [ "$task" = induct ] || [ "${INVARIANTS:-0}" = 1 ]; then
    defines="-D INVARIANTS"
fi
echo "staging_depth: elaborating $rtl/${mutant:+ with mutant $mutant} in $work"
if ! (cd "$work" && yosys -q -w 'is used but has no driver' -l elaborate.log -p "read_verilog -formal kamenz_cpl_buffer.v kamenz_stage_fifo.v kamenz_bank_arbiter.v stubs.v; read_verilog -formal -sv $defines staging_depth.sv; prep -top staging_depth; flatten; script probes.ys; opt_clean; check -assert; write_rtlil gated.il"); then
    echo "staging_depth: FAIL, elaboration or a probe failed (see $work/elaborate.log)"
    exit 1
fi
if ! python3 tb/staging_depth/ungate.py "$work/gated.il" "$work/model.il" > "$work/ungate.log" 2>&1; then
    cat "$work/ungate.log"
    echo "staging_depth: FAIL, the clock gates could not be replaced"
    exit 1
fi
echo "staging_depth: $(grep -c 'flop cells' "$work/ungate.log") clock gates replaced by enables"

# Run the job, within the time limit
case $task in
    bmc) echo "staging_depth: running task bmc to $depth cycles from reset (limit $limit s)" ;;
    induct) echo "staging_depth: running task induct, $depth-step induction (limit $limit s)" ;;
    prove) echo "staging_depth: running task prove (limit $limit s)" ;;
esac
(cd "$work" && timeout "$limit" sby -f staging_depth.sby "$task" > sby.log 2>&1)
code=$?
verdict=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -n 1 | sed 's/DONE (//')
grep -E 'summary: (Elapsed clock|engine_0|failed assertion|counterexample)|Assert failed in' "$work/sby.log" | sed 's/^SBY [0-9:]* /    /'
if [ "$code" -eq 124 ]; then
    echo "staging_depth: FAIL, task $task timed out after $limit s, which decides nothing"
    exit 1
fi

# An induction passes only with both steps seen to pass
if [ "$task" = induct ] && [ "$verdict" = "PASS" ] && [ "$code" -eq 0 ]; then
    if ! grep -q 'returned pass for basecase' "$work/sby.log" || ! grep -q 'returned pass for induction' "$work/sby.log"; then
        echo "staging_depth: FAIL, task induct passed without both steps in its log (see $work/sby.log)"
        exit 1
    fi
fi
if [ "$verdict" = "PASS" ] && [ "$code" -eq 0 ]; then
    echo "staging_depth: PASS, task $task in $((SECONDS - started)) s"
    exit 0
fi
if grep -q 'returned FAIL for basecase' "$work/sby.log"; then
    echo "staging_depth: FAIL, task $task found a counterexample from reset (see $work/sby.log)"
elif grep -q 'returned FAIL for induction' "$work/sby.log"; then
    echo "staging_depth: FAIL, the induction step fails at depth $depth, so nothing is proved (see $work/sby.log)"
else
    echo "staging_depth: FAIL, task $task ended ${verdict:-without a verdict} (exit $code, see $work/sby.log)"
fi
exit 1
