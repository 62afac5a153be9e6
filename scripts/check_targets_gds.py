#!/usr/bin/env python3
# GDS dump for check_targets.py

import sys

import klayout.db as kdb


def main():
    if len(sys.argv) != 10:
        print("usage: check_targets_gds.py GDS X0 Y0 X1 Y1 DIE_X0 DIE_Y0 DIE_X1 DIE_Y1 (um)", file=sys.stderr)
        return 2
    path = sys.argv[1]
    area = [float(value) for value in sys.argv[2:6]]
    die = [float(value) for value in sys.argv[6:10]]

    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"check_targets_gds: {path} has {len(tops)} top cells", file=sys.stderr)
        return 1
    top = tops[0]
    print(f"GDS {path} {top.name}")
    bounds = top.dbbox()
    print(f"LAYERS {len(layout.layer_indexes())} {bounds.left:.4f} {bounds.bottom:.4f} {bounds.right:.4f} {bounds.top:.4f}")

    # Shrink the box by one unit, so a shape that only touches its edge is not counted
    box = kdb.DBox(*area).to_itype(layout.dbu).enlarged(-1, -1)
    outline = kdb.DBox(*die).to_itype(layout.dbu)
    inside = kdb.Region(box)
    print(f"BOX {' '.join(f'{value:.4f}' for value in area)}")

    # Count shapes of every layer that reach into the box, at any depth
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = 0
        outlines = 0
        example = None
        shapes = top.begin_shapes_rec_touching(index, box)
        while not shapes.at_end():
            shape = shapes.shape()
            transform = shapes.trans()
            if shape.is_text():
                found = box.contains(shape.text.transformed(transform).position())
            else:
                polygon = shape.polygon
                found = polygon is not None and not (kdb.Region(polygon.transformed(transform)) & inside).is_empty()
            bounds = shape.bbox().transformed(transform)
            # Leave out the die outline, which covers the whole die and is no cell, wire or fill
            if found and bounds == outline:
                outlines += 1
            elif found:
                count += 1
                example = example or bounds.to_dtype(layout.dbu)
            shapes.next()
        if count or outlines:
            print(f"LAYER {info.layer}/{info.datatype} {count} {outlines}")
        if example is not None:
            print(f"EXAMPLE {info.layer}/{info.datatype} {example.left:.4f} {example.bottom:.4f} {example.right:.4f} {example.top:.4f}")
    print("END")
    return 0


if __name__ == "__main__":
    sys.exit(main())
