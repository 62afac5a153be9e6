#!/bin/sh
# The ECO route's marker check (flow/kamenz_sched/eco_route_check.tcl) on its bad inputs
#
# Without a layout: a marker against a macro, a report line that it cannot read and a missing report
# must each fail. With LAYOUT=1 and the top's routed_eco.odb in the build: a marker against a
# keep-out whose wire still breaks spacing, to an obstruction added beside it in a copy of the layout,
# must fail too.
set -u
cd "$(dirname "$0")/../.."

build=${BUILD_ROOT:-build}
out=${OUT:-$build/eco_route_check_cases}
rm -rf "$out"
mkdir -p "$out/reports"
failures=0

expect_fail() {
    name=$1
    shift
    if env "$@" openroad -no_init -exit flow/kamenz_sched/eco_route_check.tcl > "$out/$name.log" 2>&1; then
        echo "eco_route_check_cases: FAIL, $name passed"
        failures=$((failures + 1))
    elif grep -q '^eco_route_check: FAIL' "$out/$name.log"; then
        echo "eco_route_check_cases: $name is rejected"
    else
        echo "eco_route_check_cases: FAIL, $name stopped without the check's verdict"
        failures=$((failures + 1))
    fi
}

expect_fail macro_marker OUT_DIR="$out" ECO_DRC_REPORT=tests/cases/eco_drc_macro_marker.rpt ECO_KEEPOUTS=tests/cases/eco_keepouts_case.tsv
expect_fail unread_line OUT_DIR="$out" ECO_DRC_REPORT=tests/cases/eco_drc_unread.rpt ECO_KEEPOUTS=tests/cases/eco_keepouts_case.tsv
expect_fail missing_report OUT_DIR="$out" ECO_DRC_REPORT="$out/none.rpt" ECO_KEEPOUTS=tests/cases/eco_keepouts_case.tsv

if [ "${LAYOUT:-0}" = 1 ]; then
    if [ ! -f "$build/kamenz_sched/routed_eco.odb" ]; then
        echo "eco_route_check_cases: FAIL, $build/kamenz_sched/routed_eco.odb is missing"
        failures=$((failures + 1))
    else
        # An M3 obstruction 5 nm below the keep-out, beside the marker's wire
        cat > "$out/obstruct.tcl" <<TCL
read_db $build/kamenz_sched/routed_eco.odb
set block [ord::get_db_block]
odb::dbObstruction_create \$block [[[ord::get_db] getTech] findLayer M3] 144000 164945 149000 164990
write_db $out/routed_eco.odb
TCL
        if openroad -no_init -exit "$out/obstruct.tcl" > "$out/obstruct.log" 2>&1; then
            expect_fail obstructed OUT_DIR="$out" ECO_DRC_REPORT=tests/cases/eco_drc_keepout_marker.rpt ECO_KEEPOUTS=tests/cases/eco_keepouts_case.tsv
        else
            echo "eco_route_check_cases: FAIL, the obstructed copy of the layout was not written"
            failures=$((failures + 1))
        fi
    fi
fi

if [ "$failures" -gt 0 ]; then
    echo "eco_route_check_cases: FAIL, $failures cases"
    exit 1
fi
echo "eco_route_check_cases: PASS"
