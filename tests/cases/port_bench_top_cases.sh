#!/bin/sh
# Partition bench top check on a stale copy
set -u
cd "$(dirname "$0")/../.."

stale=$(mktemp)
trap 'rm -f "$stale"' EXIT

# Expect a copy that kept one override to be rejected
sed '0,/^    kamenz_port u_port2 ($/s//    kamenz_port #(\n        .WAYS (WAYS)\n    ) u_port2 (/' tb/kamenz_sched_port.v > "$stale"
if PORT_BENCH_TOP="$stale" scripts/port_bench_top.sh --check > /dev/null 2>&1; then
    echo "port_bench_top_cases: FAIL, a copy with an override passed"
    exit 1
fi
echo "port_bench_top_cases: a copy with an override is rejected"

# Expect the committed copy to pass
scripts/port_bench_top.sh --check
