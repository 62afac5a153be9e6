#!/usr/bin/env bash
# Full sign-off of both levels
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/signoff_steps
mkdir -p "$out"
started=$SECONDS
failed=()
steps=0

# Run one step, print its time and keep going, so one failure does not hide the others
step() {
    local name=$1
    shift
    local begun=$SECONDS
    steps=$((steps + 1))
    echo "signoff: [$name] $*"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "signoff: [$name] passed in $((SECONDS - begun)) s"
    else
        echo "signoff: [$name] FAILED in $((SECONDS - begun)) s, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
        failed+=("$name")
    fi
}

# Accept SIGNOFF PASS only, since OPEN and PARTIAL also exit 0
signoff_pass() {
    local log
    log=$(signoff run "$@" -j "$threads" 2>&1)
    local status=$?
    echo "$log"
    [ $status -eq 0 ] && echo "$log" | tail -n 1 | grep -q '^SIGNOFF PASS'
}

# Print the verdict of each sign-off run, so that OPEN is told apart from FAIL
verdicts() {
    local log
    for log in "$out"/port_signoff.log "$out"/top_signoff.log; do
        [ -f "$log" ] && echo "signoff: $(basename "$log" .log) verdict: $(grep -a '^SIGNOFF' "$log" | tail -n 1)"
    done
}

# Each level's make names its SDC: make signoff exports the partition's default SDC, which the
# Makefile's SDC ?= would otherwise keep for the top (the first release run placed the top on it)
# Partition to GDS and its views, then its sign-off and own checks
step port_layout make gds views LEVEL=kamenz_port SDC=constraints/kamenz_port/func.sdc THREADS="$threads"
step port_signoff signoff_pass signoff/kamenz_port.toml
step port_targets python3 scripts/check_targets.py --level kamenz_port
step port_scan_shift scripts/scan_shift.sh kamenz_port build/kamenz_port/final.v

# Top level to GDS on the final views, then its sign-off and own checks
# Both IR runs are fed at points taken from the top's power grid, so the committed points are checked against it.
# The top's ECO routes the nets of the first route's violations again, and its marker check fails on any
# that it leaves.
step top_layout make gds LEVEL=kamenz_sched SDC=constraints/kamenz_sched/func.sdc THREADS="$threads"
step top_signoff signoff_pass signoff/kamenz_sched.toml
step ir_sources sh tests/cases/ir_sources_cases.sh
step eco_route_check_cases env LAYOUT=1 sh tests/cases/eco_route_check_cases.sh
step top_targets python3 scripts/check_targets.py --level kamenz_sched
step top_scan_shift scripts/scan_shift.sh kamenz_sched build/kamenz_sched/final.v build/kamenz_port/final.v

# Checks on the RTL
step four_state scripts/four_state.sh
step rtl_mutants python3 scripts/rtl_mutants.py
step bench_builds_cases sh tests/cases/bench_builds_cases.sh

# Flat timing and hand-off views on the final layouts of both levels
# Skip both when a layout failed, since make would start that stage again and the top's route takes hours.
if [[ " ${failed[*]} " == *" port_layout "* || " ${failed[*]} " == *" top_layout "* ]]; then
    for name in flat_timing handoff; do
        steps=$((steps + 1))
        echo "signoff: [$name] FAILED, not run because a layout failed"
        failed+=("$name")
    done
else
    step flat_timing env ROUTE_DETAIL_VIOLATIONS_ALLOWED=1 make flat THREADS="$threads"
    step handoff env ROUTE_DETAIL_VIOLATIONS_ALLOWED=1 make handoff THREADS="$threads"
fi

total=$((SECONDS - started))
verdicts
echo "signoff: $((steps - ${#failed[@]})) passed, ${#failed[@]} failed"
echo "signoff: finished in $((total / 60)) min $((total % 60)) s"
if [ ${#failed[@]} -gt 0 ]; then
    echo "signoff: failed steps: ${failed[*]}"
    exit 1
fi
