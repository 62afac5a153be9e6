#!/bin/sh
# Bad inputs of check_budgets.py
set -u
cd "$(dirname "$0")/../.."
out=build/budgets_cases
mkdir -p "$out"
missed=0

# Run the check and compare its exit status and reason with the expected ones
expect() {
    status=$1
    reason=$2
    name=$3
    shift 3
    python3 scripts/check_budgets.py "$@" > "$out/$name.log" 2>&1
    found=$?
    if [ "$found" -eq "$status" ] && grep -q -F -- "$reason" "$out/$name.log"; then
        echo "budgets_cases: $name: exit $found with '$reason', as it must"
    else
        echo "budgets_cases: $name: exit $found, expected exit $status with '$reason'"
        missed=$((missed + 1))
    fi
    grep -E "FAIL" "$out/$name.log" | head -n 3 | sed 's/^/    /'
}

# Check the committed files
expect 0 "BUDGETS PASS" clean

# Change the credit budget in the table alone
sed 's/0 to 0.45 ns/0 to 0.46 ns/' doc/budgets.rst > "$out/crd_table.rst"
expect 1 "the sign-off configuration gives ll_crd_req '0 to 0.45 ns' in func, the table '0 to 0.46 ns'" crd_table --doc "$out/crd_table.rst"

# Change the credit budget in the sign-off configuration alone
sed 's/input_ns = \[0.0, 0.45\]/input_ns = [0.0, 0.46]/' signoff/kamenz_port.toml > "$out/crd_config.toml"
expect 1 "the sign-off configuration gives ll_crd_req '0 to 0.46 ns' in func" crd_config --config "$out/crd_config.toml"

# Change the response budget in the functional SDC alone
sed 's/-max 490 \$ll_responses/-max 500 $ll_responses/' constraints/kamenz_port/func.sdc > "$out/rsp_func.sdc"
expect 1 "the func SDC gives ll_rsp_valid 500.0/0.0 ps, the table 490/0 ps" rsp_sdc --sdc func="$out/rsp_func.sdc"

# Give the partition a port that no table lists
sed 's/^    input  wire         ll_crd_rwd,$/&\n    input  wire         ll_crd_spare,/' rtl/kamenz_port.v > "$out/spare_port.v"
expect 1 "func: 1 port bits have no budget in doc/budgets.rst: ll_crd_spare" spare_port --rtl "$out/spare_port.v"

# Write a top's part that the check cannot read
sed '0,/     - 500$/s//     - about 500/' doc/budgets.rst > "$out/unread_row.rst"
expect 1 "cannot read the top's part 'about 500'" unread_row --doc "$out/unread_row.rst"

# Point at a configuration that is not there
expect 1 "cannot read $out/missing.toml" missing_config --config "$out/missing.toml"

if [ "$missed" -gt 0 ]; then
    echo "budgets_cases: $missed cases did not end as expected"
    exit 1
fi
echo "budgets_cases: every case ended as expected"
