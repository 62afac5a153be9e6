#!/bin/sh
# Bad inputs of the hand-off scripts
#
# Each bad input must make its script fail for its own reason, and the clean
# input beside it must pass. Run from the repository root:
#
#   sh tests/cases/handoff_cases.sh
set -u
cd "$(dirname "$0")/../.."
out=build/handoff_cases
rm -rf "$out"
mkdir -p "$out"
missed=0
tech=$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Run one case and compare its exit status and reason with the expected ones
expect() {
    status=$1
    reason=$2
    name=$3
    shift 3
    "$@" > "$out/$name.log" 2>&1
    found=$?
    if [ "$found" -eq "$status" ] && grep -q -- "$reason" "$out/$name.log"; then
        echo "handoff_cases: $name: exit $found with '$reason', as it must"
    else
        echo "handoff_cases: $name: exit $found, expected exit $status with '$reason'"
        missed=$((missed + 1))
    fi
    grep -E "FAIL|wrote" "$out/$name.log" | head -n 3 | sed 's/^/    /'
}

# Pin order of a DEF whose ring output sits inside the die, and of the same DEF with it on the east edge
sed 's/( 30000 10000 )/( 39800 10000 )/' tests/cases/pin_order_off_edge.def > "$out/pin_order_on_edge.def"
expect 0 "wrote $out/pins_clean/kamenz_sched_east.csv, 1 pins" pin_order_clean \
    python3 scripts/pin_order.py --level kamenz_sched --def "$out/pin_order_on_edge.def" --lef "$tech" --out "$out/pins_clean"
expect 1 "ring_out_valid is on no edge" pin_order_off_edge \
    python3 scripts/pin_order.py --level kamenz_sched --def tests/cases/pin_order_off_edge.def --lef "$tech" --out "$out/pins_bad"

# Manifest of a folder that holds both listed files, then one without the Liberty file, then one with a file too many
mkdir -p "$out/folder"
echo "VERSION 5.8 ;" > "$out/folder/kamenz_port.lef"
echo "library (kamenz_port_SS) { }" > "$out/folder/kamenz_port_SS.lib"
expect 0 "wrote $out/folder/MANIFEST.txt: 2 files" manifest_clean \
    python3 scripts/manifest.py --folder "$out/folder" --sources tests/cases/manifest_missing_file.tsv --out "$out/folder/MANIFEST.txt"
rm "$out/folder/kamenz_port_SS.lib"
expect 1 "kamenz_port_SS.lib is listed but" manifest_missing_file \
    python3 scripts/manifest.py --folder "$out/folder" --sources tests/cases/manifest_missing_file.tsv --out "$out/folder/MANIFEST.txt"
echo "library (kamenz_port_SS) { }" > "$out/folder/kamenz_port_SS.lib"
echo "library (kamenz_port_TT) { }" > "$out/folder/kamenz_port_TT.lib"
expect 1 "kamenz_port_TT.lib is in $out/folder but has no source line" manifest_unlisted_file \
    python3 scripts/manifest.py --folder "$out/folder" --sources tests/cases/manifest_missing_file.tsv --out "$out/folder/MANIFEST.txt"

# Hand-off GDS checked against a partition GDS that holds one rectangle, which the top's copies do not match
$PYTHON_EXE -c "
import klayout.db as db
layout = db.Layout()
layout.dbu = 0.00025
cell = layout.create_cell('kamenz_port')
cell.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 4000, 4000))
layout.write('$out/wrong_port.gds')
"
kit=$FLOW_HOME/platforms/asap7/gds
expect 1 "FAIL kamenz_port layer 19/0" handoff_gds_wrong_port \
    $PYTHON_EXE scripts/handoff_gds.py --top build/kamenz_sched/final.gds --port "$out/wrong_port.gds" \
    --kit "$kit/asap7sc7p5t_28_L_220121a.gds" "$kit/asap7sc7p5t_28_R_220121a.gds" "$kit/asap7sc7p5t_28_SL_220121a.gds" \
    --out "$out/wrong_port_top.gds"

if [ "$missed" -gt 0 ]; then
    echo "handoff_cases: $missed cases did not end as expected"
    exit 1
fi
echo "handoff_cases: every case ended as expected"
