#!/bin/sh
# Bad inputs of flat_timing.py
#
# Each bad input must make the flat run fail for its own reason, and the clean
# run of the same mode and corner must pass. They time the development export
# of the placed databases (build/flat/LEVEL). Run from the repository root:
#
#   sh tests/cases/flat_cases.sh
set -u
cd "$(dirname "$0")/../.."
out=build/flat/cases
mkdir -p "$out"
missed=0

# Run the flat timing and compare its exit status and reason with the expected ones
expect() {
    status=$1
    reason=$2
    name=$3
    shift 3
    python3 scripts/flat_timing.py --out "$out/$name" --corners SS --modes shift "$@" > "$out/$name.log" 2>&1
    found=$?
    if [ "$found" -eq "$status" ] && grep -q -- "$reason" "$out/$name.log"; then
        echo "flat_cases: $name: exit $found with '$reason', as it must"
    else
        echo "flat_cases: $name: exit $found, expected exit $status with '$reason'"
        missed=$((missed + 1))
    fi
    grep -E "^(FLAT TIMING|- )" "$out/$name.log" | head -n 4 | sed 's/^/    /'
}

# Clean run of the committed constraints
expect 0 "FLAT TIMING PASS" clean --development

# Core clock too fast for the scan paths
expect 1 "shift SS: negative setup slack" tight_clock --development --sdc shift=tests/cases/flat_tight_clock.sdc

# Partition netlist whose port no longer matches the top's pin, from the export of the clean run
sed -f tests/cases/flat_port_renamed.sed build/flat/kamenz_port/placed.v > "$out/port_renamed.v"
expect 1 "instance u_port0 port ll_crd_rwd not found" port_renamed --development --port-netlist "$out/port_renamed.v"

# Partition netlist whose module no longer matches the copies, which are left as black boxes
sed -f tests/cases/flat_module_renamed.sed build/flat/kamenz_port/placed.v > "$out/module_renamed.v"
expect 1 "unlinked instance u_port0 (kamenz_port)" module_renamed --development --port-netlist "$out/module_renamed.v"

# Partition budgets that name a port the partition lacks
expect 1 "no partition port matches ll_crd_rwx" budget_unmatched --development --port-sdc shift=tests/cases/flat_budget_unmatched.sdc

# Partition budgets that leave a port without a budget
expect 1 "partition port ll_crd_rwd has no budget" port_unbudgeted --development --port-sdc shift=tests/cases/flat_port_unbudgeted.sdc

# Partition false path to a pin that the partition lacks, which the copies cannot take
expect 1 "names pins that u_port0 lacks" false_path_unmatched --development --port-sdc shift=tests/cases/flat_false_path_unmatched.sdc

# Top constraints that cut every path through one partition pin, which then matches no path
expect 1 "no path matches u_port0/ll_crd_rwd" boundary_false_path --development --sdc shift=tests/cases/flat_boundary_false_path.sdc

# Top parasitics that are not there
expect 1 "do not exist" missing_spef --development --top-spef "$out/missing_CORNER.spef"

# Final run handed the placement estimates
expect 1 "is an estimate of estimate_parasitics" final_on_estimate \
    --top-netlist build/flat/kamenz_sched/placed.v --top-spef build/flat/kamenz_sched/estimate.spef \
    --port-netlist build/flat/kamenz_port/placed.v --port-spef build/flat/kamenz_port/estimate.spef

if [ "$missed" -gt 0 ]; then
    echo "flat_cases: $missed cases did not end as expected"
    exit 1
fi
echo "flat_cases: every case ended as expected"
