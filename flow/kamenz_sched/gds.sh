#!/bin/sh
# Top-level GDS: the shared stream, then the placement blockages' marker layer taken out of the top cell
set -eu

sh "$FLOW_DIR/gds.sh"

# The platform's layer properties stream the DEF's placement blockages onto a layer named
# PLACEMENT_BLK, which is no layer of the kit's map and came out as 31/0 over the keep-out (S26).
# Shapes of the top cell on any layer outside the map are removed, and each removal is printed.
$PYTHON_EXE - "$OUT_DIR/final.gds" "$LEVEL" "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" <<'PYEOF'
import re
import sys
import klayout.db as db

path, top_name, tech = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(tech).read()
kit = set()
for mapping in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", text):
    for layer, datatype in re.findall(r":\s*(\d+)/(\d+)", mapping):
        kit.add((int(layer), int(datatype)))
if not kit:
    print(f"gds: FAIL no layer map found in {tech}")
    sys.exit(1)
layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
if top is None:
    print(f"gds: FAIL no top cell {top_name} in {path}")
    sys.exit(1)
removed = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in kit:
        continue
    shapes = top.shapes(index)
    count = shapes.size()
    if count:
        box = db.Box()
        for shape in shapes.each():
            box += shape.bbox()
        box = box.to_dtype(layout.dbu)
        print(f"gds: removed {count} shapes of layer {info.layer}/{info.datatype} from {top_name}, "
              f"box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
        shapes.clear()
        removed += count
layout.write(path)
print(f"gds: {removed} shapes outside the kit's layer map removed from {top_name}")
PYEOF
