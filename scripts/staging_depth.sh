#!/usr/bin/env bash
# Staging depth proof
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
task=${TASK:-prove}
out=${OUT:-build/staging_depth}
limit=${TIMEOUT:-3600}
depth=${DEPTH:-16}
started=$SECONDS

case $task in
    prove | bmc) ;;
    *) echo "staging_depth: FAIL, unknown task $task (prove or bmc)"; exit 1 ;;
esac
for tool in yosys sby yosys-abc python3; do
    if ! command -v "$tool" > /dev/null; then
        echo "staging_depth: FAIL, $tool is not on PATH"
        exit 1
    fi
done

# Copy the units under proof beside the harness
work=$out/$task
rm -rf "$work"
mkdir -p "$work"
for file in kamenz_cpl_buffer.v kamenz_stage_fifo.v kamenz_bank_arbiter.v; do
    if ! cp "$rtl/$file" "$work/"; then
        echo "staging_depth: FAIL, $rtl/$file is missing"
        exit 1
    fi
done
cp tb/staging_depth/staging_depth.sv tb/staging_depth/stubs.v "$work/"
sed "s/^bmc: depth .*/bmc: depth $depth/" tb/staging_depth/staging_depth.sby > "$work/staging_depth.sby"
if ! grep -q "^bmc: depth $depth\$" "$work/staging_depth.sby"; then
    echo "staging_depth: FAIL, the job has no bmc depth line to set"
    exit 1
fi

# Elaborate, then turn the clock gates into flop enables
echo "staging_depth: elaborating $rtl/ in $work"
if ! (cd "$work" && yosys -q -l elaborate.log -p "read_verilog -formal kamenz_cpl_buffer.v kamenz_stage_fifo.v kamenz_bank_arbiter.v stubs.v; read_verilog -formal -sv staging_depth.sv; prep -top staging_depth; flatten; opt_clean; write_rtlil gated.il"); then
    echo "staging_depth: FAIL, elaboration failed (see $work/elaborate.log)"
    exit 1
fi
if ! python3 tb/staging_depth/ungate.py "$work/gated.il" "$work/model.il" > "$work/ungate.log" 2>&1; then
    cat "$work/ungate.log"
    echo "staging_depth: FAIL, the clock gates could not be replaced"
    exit 1
fi
echo "staging_depth: $(grep -c 'flop cells' "$work/ungate.log") clock gates replaced by enables"

# Run the job, within the time limit
if [ "$task" = bmc ]; then
    echo "staging_depth: running task bmc to $depth cycles from reset (limit $limit s)"
else
    echo "staging_depth: running task prove (limit $limit s)"
fi
(cd "$work" && timeout "$limit" sby -f staging_depth.sby "$task" > sby.log 2>&1)
code=$?
verdict=$(grep -o 'DONE ([A-Z]*' "$work/sby.log" | tail -n 1 | sed 's/DONE (//')
grep -E 'summary: (Elapsed clock|engine_0|failed assertion|counterexample)' "$work/sby.log" | sed 's/^SBY [0-9:]* /    /'
if [ "$code" -eq 124 ]; then
    echo "staging_depth: FAIL, task $task timed out after $limit s, which decides nothing"
    exit 1
fi
if [ "$verdict" = "PASS" ] && [ "$code" -eq 0 ]; then
    echo "staging_depth: PASS, task $task in $((SECONDS - started)) s"
    exit 0
fi
echo "staging_depth: FAIL, task $task ended ${verdict:-without a verdict} (exit $code, see $work/sby.log)"
exit 1
