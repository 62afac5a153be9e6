#!/usr/bin/env bash
# Landing checks
set -euo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
out=build/ci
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
    echo "ci: [$name] $*"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "ci: [$name] passed in $((SECONDS - begun)) s"
    else
        echo "ci: [$name] FAILED in $((SECONDS - begun)) s, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log" | sed 's/^/    /'
        failed+=("$name")
    fi
}

# Expect the floorplan check to reject its bad input
rejects_keepout_cell() {
    if python3 scripts/check_floorplan.py --dump tests/cases/floorplan_keepout_cell.dump; then
        echo "check_floorplan.py passed a cell inside the keep-out"
        return 1
    fi
}

# Function on RTL, both levels
step function_top signoff run signoff/kamenz_sched.toml -j "$threads" --only lock,design,bench,mutants,coverage --out "$out/function_top"
step function_port signoff run signoff/kamenz_port.toml -j "$threads" --only lock,design,bench,mutants --out "$out/function_port"

# Line rate and staging at seeds 0 to 30, which the bench runs of signoff take at one seed each
step bench_seeds env OUT="$out/bench_seeds" scripts/bench_seeds.sh

# The partition bench's copy of the top, and its check on a stale copy
step port_bench_top sh tests/cases/port_bench_top_cases.sh

# The bench at six ways, and on the netlist that read_slang elaborates
step bench_ways env OUT="$out/bench_ways" THREADS="$threads" scripts/bench_ways.sh
step bench_slang env OUT="$out/bench_slang" THREADS="$threads" scripts/bench_slang.sh

# Partition through global placement
# Each level's make names its SDC, since make ci exports the partition's default SDC to this script
step place_port make place-global LEVEL=kamenz_port SDC=constraints/kamenz_port/func.sdc THREADS="$threads"
step early_port signoff run signoff/kamenz_port.toml -j "$threads" --early build/kamenz_port/global.odb --out "$out/early_port"

# Top level netlist, on partition views from the placed partition, because CI does not route it
step synth_top make synth LEVEL=kamenz_sched SDC=constraints/kamenz_sched/func.sdc PORT_VIEW_SOURCE=placed THREADS="$threads"
step early_top signoff run signoff/kamenz_sched.toml -j "$threads" --early build/kamenz_sched/synth.v --out "$out/early_top"

# Top-level floorplan, on the partition views that the top synthesis built
step floorplan_top make floorplan LEVEL=kamenz_sched SDC=constraints/kamenz_sched/func.sdc PORT_VIEW_SOURCE=placed THREADS="$threads"

# Top-level power grid on the same views, whose supply pins are the routed partition's, and the IR
# feed points of both sign-off runs that it gives
step pdn_top make pdn LEVEL=kamenz_sched SDC=constraints/kamenz_sched/func.sdc PORT_VIEW_SOURCE=placed THREADS="$threads"
step ir_sources env OUT="$out/ir_sources_cases" sh tests/cases/ir_sources_cases.sh

# Floorplan and scan targets
step floorplan_bad_case rejects_keepout_cell
step floorplan python3 scripts/check_floorplan.py --partition build/kamenz_port/global.odb --top build/kamenz_sched/floorplan.odb
step budgets python3 scripts/check_budgets.py

# The partition views' check raise, on its good and bad inputs
step view_checks_cases env OUT="$out/view_checks_cases" sh tests/cases/view_checks_cases.sh

# The ECO route's marker check, on its bad inputs without a layout
step eco_route_check_cases env OUT="$out/eco_route_check_cases" sh tests/cases/eco_route_check_cases.sh

total=$((SECONDS - started))
echo "ci: $((steps - ${#failed[@]})) passed, ${#failed[@]} failed"
echo "ci: finished in $((total / 60)) min $((total % 60)) s"
if [ ${#failed[@]} -gt 0 ]; then
    echo "ci: failed steps: ${failed[*]}"
    exit 1
fi
