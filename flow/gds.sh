#!/bin/sh
# GDS from the final DEF
set -eu

platform=$FLOW_HOME/platforms/asap7
def=$OUT_DIR/final.def
gds=$OUT_DIR/final.gds
for file in "$def" "$platform/KLayout/asap7.lyt" "$FLOW_HOME/util/def2stream.py" "$FLOW_HOME/util/generate_klayout_tech.py"; do
    if [ ! -f "$file" ]; then
        echo "gds: FAIL $file is missing"
        exit 1
    fi
done

# Collect the LEFs of the DEF and the GDS of its cells
lefs="$platform/lef/asap7_tech_1x_201209.lef"
streams=""
for vt in L R SL; do
    lefs="$lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
    streams="$streams $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds"
done
lefs="$lefs $platform/lef/fakeregfile_128x64.lef"
if [ "$LEVEL" = "kamenz_sched" ]; then
    port_gds=$BUILD_ROOT/kamenz_port/final.gds
    if [ ! -f "$port_gds" ]; then
        echo "gds: FAIL the partition's $port_gds is missing"
        exit 1
    fi
    lefs="$lefs $platform/lef/fakeram7_256x256.lef $PORT_VIEW_DIR/kamenz_port.lef"
    streams="$streams $port_gds"
fi

# Write the technology with LEF paths relative to the DEF's folder, where the stream script looks for them
$PYTHON_EXE "$FLOW_HOME/util/generate_klayout_tech.py" \
    --template "$platform/KLayout/asap7.lyt" \
    --output "$OUT_DIR/klayout.lyt" \
    --lef-files $lefs \
    --reference-dir "$(dirname "$def")"

# Stream with the platform's merge script
# The kit ships no layout for the fakeram and fakeregfile macros, so their cells stay empty.
rm -f "$gds"
GDS_ALLOW_EMPTY='fake.*' klayout -zz \
    -rd design_name="$LEVEL" \
    -rd in_def="$def" \
    -rd in_files="$streams" \
    -rd seal_file="" \
    -rd out_file="$gds" \
    -rd tech_file="$OUT_DIR/klayout.lyt" \
    -rd layer_map="" \
    -r "$FLOW_HOME/util/def2stream.py"

# Check the result for cells without layout and for the vias of the routing
$PYTHON_EXE - "$gds" "$LEVEL" <<'EOF'
import sys
import klayout.db as db

path, top_name = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
if top is None:
    print(f"gds: FAIL no top cell {top_name} in {path}")
    sys.exit(1)
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
failures = [name for name in empty if not name.startswith("fake")]
vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA_"))
box = top.dbbox()
print(f"gds: {path}, top cell {top_name}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
print(f"gds: {vias} via cells, empty cells allowed: {' '.join(name for name in empty if name.startswith('fake')) or 'none'}")
if vias == 0:
    failures.append("no via cells, so the routing or the LEF vias were not read")
for failure in failures:
    print(f"gds: FAIL {failure}")
sys.exit(1 if failures else 0)
EOF
