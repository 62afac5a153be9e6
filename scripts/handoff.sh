#!/usr/bin/env bash
# Hand-off assembly
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_ROOT:-build}
out=${HANDOFF_DIR:-$build/handoff}
top=$build/kamenz_sched
port=$build/kamenz_port
sources=$build/handoff_sources.tsv
started=$SECONDS

# Refuse views from anything but the final layouts
for stamp in $port/final_views_SS.stamp $port/final_views_TT.stamp $port/final_views_FF.stamp \
    $top/handoff_views_SS.stamp $top/handoff_views_TT.stamp $top/handoff_views_FF.stamp \
    $port/gds.stamp $top/gds.stamp $port/finish.stamp $top/finish.stamp; do
    if [ ! -f "$stamp" ]; then
        echo "handoff: FAIL $stamp is missing, so its stage has not run on the final layout"
        exit 1
    fi
done

rm -rf "$out"
mkdir -p "$out/pins"
: > "$sources"

# Copy one file into the hand-off and note its source stage and writer
take() {
    local from=$1 name=$2 source=$3 script=$4
    if [ ! -s "$from" ]; then
        echo "handoff: FAIL $from is missing or empty"
        exit 1
    fi
    cp "$from" "$out/$name"
    printf '%s\t%s\t%s\n' "$name" "$source" "$script" >> "$sources"
    echo "handoff: $name from $from"
}

# Write the top's GDS with one copy of each library and via cell, and check the four partition copies against the partition's own GDS
kit=$FLOW_HOME/platforms/asap7/gds
$PYTHON_EXE scripts/handoff_gds.py --top "$top/final.gds" --port "$port/final.gds" \
    --kit "$kit/asap7sc7p5t_28_L_220121a.gds" "$kit/asap7sc7p5t_28_R_220121a.gds" "$kit/asap7sc7p5t_28_SL_220121a.gds" \
    --out "$out/kamenz_sched.gds"
printf '%s\t%s\t%s\n' kamenz_sched.gds "$top/gds.stamp" "flow/gds.sh+flow/kamenz_sched/gds.sh+scripts/handoff_gds.py" >> "$sources"

# Layout and abstracts
take "$port/views/kamenz_port.lef" kamenz_port.lef "$port/final_views_SS.stamp" flow/final_views.tcl
take "$top/views/kamenz_sched.lef" kamenz_sched.lef "$top/handoff_views_SS.stamp" flow/handoff_views.tcl

# Liberty of each corner
for corner in SS TT FF; do
    take "$port/views/kamenz_port_$corner.lib" "kamenz_port_$corner.lib" "$port/final_views_$corner.stamp" flow/final_views.tcl
    take "$top/views/kamenz_sched_$corner.lib" "kamenz_sched_$corner.lib" "$top/handoff_views_$corner.stamp" flow/handoff_views.tcl
done

# Netlists and parasitics
# The flow extracts once with the platform's single rule set, so the three corners of a level hold the same SPEF.
take "$port/final.v" kamenz_port.v "$port/finish.stamp" flow/finish.tcl
take "$top/final.v" kamenz_sched.v "$top/finish.stamp" flow/finish.tcl
for corner in SS TT FF; do
    take "$port/final.spef" "kamenz_port_$corner.spef" "$port/finish.stamp" flow/finish.tcl
    take "$top/final.spef" "kamenz_sched_$corner.spef" "$top/finish.stamp" flow/finish.tcl
done

# Constraints of each mode
for level in kamenz_port kamenz_sched; do
    for mode in func shift capture; do
        take "$build/$level/views/${level}_$mode.sdc" "${level}_$mode.sdc" "$build/$level/handoff_sdc_$mode.stamp" flow/handoff_sdc.tcl
    done
done

# Pin orders from the final databases
python3 scripts/pin_order.py --level kamenz_sched --db "$top/final.odb" --out "$out/pins" 2>&1 | grep -a '^pin_order:'
python3 scripts/pin_order.py --level kamenz_port --db "$port/final.odb" --out "$out/pins" 2>&1 | grep -a '^pin_order:'
for name in kamenz_sched_north kamenz_sched_south kamenz_sched_west kamenz_sched_east; do
    printf '%s\t%s\t%s\n' "pins/$name.csv" "$top/finish.stamp" scripts/pin_order.py >> "$sources"
done
printf '%s\t%s\t%s\n' pins/kamenz_port.csv "$port/finish.stamp" scripts/pin_order.py >> "$sources"

python3 scripts/manifest.py --folder "$out" --sources "$sources" --out "$out/MANIFEST.txt"
echo "handoff: done in $((SECONDS - started)) s, $(du -sh "$out" | cut -f1) in $out"
