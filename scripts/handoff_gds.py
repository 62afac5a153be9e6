#!/usr/bin/env python3
# Assembled GDS for the hand-off

import argparse
import sys
from collections import Counter

import klayout.db as db


def say(text):
    print(f"handoff_gds: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the top's GDS with each library cell held once, and check the partition copies.")
    parser.add_argument("--top", required=True, help="the top's final GDS")
    parser.add_argument("--port", required=True, help="the partition's final GDS")
    parser.add_argument("--kit", nargs="+", required=True, help="the standard-cell GDS of the kit")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read(paths):
    layout = db.Layout()
    for path in paths:
        layout.read(path)
    return layout


def shapes_by_layer(layout, cell, recursive):
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if recursive:
            count = 0
            iterator = cell.begin_shapes_rec(index)
            while not iterator.at_end():
                count += 1
                iterator.next()
        else:
            count = cell.shapes(index).size()
        if count:
            counts[(info.layer, info.datatype)] = count
    return counts


def main():
    arguments = parse_arguments()
    failures = []
    say(f"reading {arguments.top}, {arguments.port} and the kit's {len(arguments.kit)} cell libraries")
    top_layout = read([arguments.top])
    port_layout = read([arguments.port])
    kit_layout = read(arguments.kit)
    kit_cells = {cell.name: cell for cell in kit_layout.each_cell()}

    # The stream merges the partition's GDS into the top's, so every library and via cell that both
    # levels use holds the shapes of both copies. Give each such cell the content of its reference,
    # the partition's GDS or else the kit, after checking that it holds exactly one or two copies.
    references = {cell.name: (kit_layout, cell) for cell in kit_layout.each_cell()}
    references.update({cell.name: (port_layout, cell) for cell in port_layout.each_cell() if cell.name != "kamenz_port"})
    for layout in (port_layout, kit_layout):
        if layout.dbu != top_layout.dbu:
            say(f"FAIL a database unit of {layout.dbu} um differs from the top's {top_layout.dbu} um")
            return 1
    doubled = 0
    for cell in top_layout.each_cell():
        if cell.name not in references:
            continue
        layout, reference = references[cell.name]
        reference_layers = {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}
        found = {}
        wanted = {}
        for index in top_layout.layer_indexes():
            info = top_layout.get_info(index)
            found[index] = Counter(str(shape) for shape in cell.shapes(index).each())
            source = reference_layers.get((info.layer, info.datatype))
            wanted[index] = Counter(str(shape) for shape in reference.shapes(source).each()) if source is not None else Counter()
        factors = set()
        for index in found:
            if set(found[index]) != set(wanted[index]):
                factors.add(None)
            factors |= {found[index][key] / wanted[index][key] for key in wanted[index]}
        if factors not in ({1}, {2}, set()):
            failures.append(f"{cell.name} does not hold its reference's shapes once or twice over")
            continue
        if factors != {2}:
            continue
        doubled += 1
        for index in found:
            shapes = cell.shapes(index)
            left = Counter(wanted[index])
            kept = db.Shapes()
            for shape in shapes.each():
                key = str(shape)
                if left[key]:
                    left[key] -= 1
                    kept.insert(shape)
            shapes.clear()
            shapes.insert(kept)
    say(f"{doubled} library and via cells held their shapes twice and now hold them once")

    # Compare the partition cell with the partition's own GDS, through every level of the hierarchy
    top = top_layout.cell("kamenz_sched")
    inside = top_layout.cell("kamenz_port")
    alone = port_layout.cell("kamenz_port")
    if top is None or inside is None or alone is None:
        say("FAIL the top cell kamenz_sched or a cell kamenz_port is missing")
        return 1
    copies = sum(1 for instance in top.each_inst() if instance.cell.name == "kamenz_port")
    merged = shapes_by_layer(top_layout, inside, True)
    own = shapes_by_layer(port_layout, alone, True)
    say(f"kamenz_sched places {copies} copies of kamenz_port, whose cell holds {sum(merged.values())} shapes "
        f"on {len(merged)} layers against {sum(own.values())} on {len(own)} in the partition's own GDS")
    if copies != 4:
        failures.append(f"{copies} copies of kamenz_port, not 4")
    for key in sorted(set(merged) | set(own)):
        if merged.get(key) != own.get(key):
            failures.append(f"kamenz_port layer {key[0]}/{key[1]}: {merged.get(key, 0)} shapes in the top, {own.get(key, 0)} in the partition")

    for failure in failures[:20]:
        say(f"FAIL {failure}")
    if len(failures) > 20:
        say(f"FAIL {len(failures) - 20} more")
    if failures:
        return 1
    # Leave the write time out of the library header, so that the same layout gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    top_layout.write(arguments.out, options)
    say(f"wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
