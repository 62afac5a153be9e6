#!/bin/sh
# Bad inputs of check_targets.py
#
# Each case must make its check fail, and the clean GDS must pass. Run it from
# the repository root with the tools of the flow on the path:
#
#   sh tests/cases/targets_cases.sh
#
# The database case doctors a copy of TOP_DB (default build/kamenz_sched/placed.odb).
set -u
cd "$(dirname "$0")/../.."
out=build/targets/cases
top_db=${TOP_DB:-build/kamenz_sched/placed.odb}
mkdir -p "$out"
missed=0

# Run one check and compare its verdict with the expected one
expect() {
    verdict=$1
    name=$2
    check=$3
    shift 3
    python3 scripts/check_targets.py --out "$out" --only "$check" "$@" > "$out/$name.log" 2>&1
    found=$(sed -n "s/^check_targets: \[$check\] \(PASS\|FAIL\)$/\1/p" "$out/$name.log")
    if [ "$found" = "$verdict" ]; then
        echo "targets_cases: $name: $check says $found, as it must"
    else
        echo "targets_cases: $name: $check says ${found:-nothing}, expected $verdict"
        missed=$((missed + 1))
    fi
    grep "^check_targets: \[$check\]" "$out/$name.log" | sed 's/^check_targets: /    /'
}

# Layout dumps
expect FAIL utilization_high utilization --level kamenz_port --dump tests/cases/targets_utilization_high.dump
expect FAIL slvt_high slvt --level kamenz_port --dump tests/cases/targets_slvt_high.dump
expect FAIL channel_wide channels --level kamenz_sched --dump tests/cases/targets_channel_wide.dump

# Gaps with a region and no cells, filled in their upper half, and filled from the keep-out up
python3 tests/cases/targets_channel_dumps.py "$out"
expect FAIL channel_region_empty channels --level kamenz_sched --dump "$out/channel_region_empty.dump"
expect FAIL channel_half_filled channels --level kamenz_sched --dump "$out/channel_half_filled.dump"
expect PASS channel_filled channels --level kamenz_sched --dump "$out/channel_filled.dump"
expect FAIL keepout_filled keepout_layout --level kamenz_sched --dump tests/cases/targets_keepout_filled.dump

# Clock dumps
expect FAIL clock_unbuffered clock_tree --level kamenz_port --dump tests/cases/targets_clock_unbuffered.dump
expect FAIL clock_slew clock_slew --level kamenz_port --dump tests/cases/targets_clock_slew.dump \
    --sdc tests/cases/targets_clock_slew.sdc

# Sign-off reports whose drops exceed the top's share and the whole
expect FAIL ir_over ir_share --level kamenz_sched \
    --port-report tests/cases/targets_ir_port.json --top-report tests/cases/targets_ir_top.json

# GDS with and without a cell in the keep-out, read by KLayout
python3 tests/cases/targets_keepout_gds.py tests/cases/targets_keepout_filled.dump "$out/keepout_bad.gds"
python3 tests/cases/targets_keepout_gds.py tests/cases/targets_keepout_filled.dump "$out/keepout_clean.gds" --clean
expect FAIL keepout_gds keepout_gds --level kamenz_sched --dump tests/cases/targets_keepout_filled.dump \
    --gds "$out/keepout_bad.gds"
expect PASS keepout_gds_clean keepout_gds --level kamenz_sched --dump tests/cases/targets_keepout_filled.dump \
    --gds "$out/keepout_clean.gds"

# Doctored copy of the top database, read by OpenROAD
if CHECK_DB="$top_db" CHECK_OUT="$out/keepout_bad.odb" \
    openroad -no_init -no_splash -exit -threads 1 tests/cases/targets_keepout_doctor.tcl > "$out/doctor.log" 2>&1; then
    expect FAIL keepout_odb keepout_layout --level kamenz_sched --odb "$out/keepout_bad.odb"
else
    echo "targets_cases: could not doctor $top_db, see $out/doctor.log"
    missed=$((missed + 1))
fi

if [ "$missed" -ne 0 ]; then
    echo "targets_cases: FAIL, $missed cases did not give their verdict"
    exit 1
fi
echo "targets_cases: PASS, every case gave its verdict"
