#!/usr/bin/env python3
# Pin orders for the neighbours

import argparse
import csv
import os
import re
import sys
from pathlib import Path

# Neighbour of each top-level pin, and the edge that the floorplan gives it
NEIGHBOURS = [
    (r"ha_", "home agent", "north"),
    (r"ll([0-3])_", "link layer of port {0}", "south"),
    (r"ring_in_", "ring west", "west"),
    (r"ring_out_", "ring east", "east"),
    (r"(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode|scan_in|scan_out)\b", "test/clock/reset", None),
]
EDGES = ["north", "south", "west", "east"]


def say(text):
    print(f"pin_order: {text}", flush=True)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the pins of a level in order along each edge.")
    parser.add_argument("--level", required=True, choices=["kamenz_sched", "kamenz_port"])
    parser.add_argument("--db", help="final database of the level")
    parser.add_argument("--def", dest="def_file", help="a DEF in place of the database, read with --lef")
    parser.add_argument("--lef", action="append", default=[], help="LEF to read before the DEF")
    parser.add_argument("--out", required=True, help="folder for the CSV files")
    return parser.parse_args()


def load_block(arguments):
    """Read the database, or the LEFs and a DEF, and return the top block."""
    import odb

    database = odb.dbDatabase.create()
    if arguments.db:
        if not Path(arguments.db).exists():
            raise RuntimeError(f"{arguments.db} does not exist")
        odb.read_db(database, arguments.db)
        source = arguments.db
    elif arguments.def_file:
        for path in arguments.lef + [arguments.def_file]:
            if not Path(path).exists():
                raise RuntimeError(f"{path} does not exist")
        for lef in arguments.lef:
            odb.read_lef(database, lef)
        if database.getTech() is None:
            raise RuntimeError("no technology LEF was read")
        odb.read_def(database.getTech(), arguments.def_file)
        source = arguments.def_file
    else:
        raise RuntimeError("give --db or --def")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{source} holds no block")
    return chip.getBlock(), source


def neighbour_of(name):
    for pattern, label, edge in NEIGHBOURS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups()), edge
    return None, None


def main():
    arguments = parse_arguments()
    try:
        block, source = load_block(arguments)
    except RuntimeError as error:
        say(f"FAIL {error}")
        return 1
    if block.getName() != arguments.level:
        say(f"FAIL {source} holds {block.getName()}, not {arguments.level}")
        return 1

    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    say(f"{arguments.level} from {source}, die {die.dx() / dbu:.3f} x {die.dy() / dbu:.3f} um")

    # Find the edge of each signal pin shape
    rows = []
    failures = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            failures.append(f"{name} has no pin shape")
            continue
        for box in boxes:
            touching = [edge for edge, touches in (("north", box.yMax() >= die.yMax()), ("south", box.yMin() <= die.yMin()),
                                                   ("west", box.xMin() <= die.xMin()), ("east", box.xMax() >= die.xMax())) if touches]
            if len(touching) != 1:
                where = f"({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) to ({box.xMax() / dbu:.3f}, {box.yMax() / dbu:.3f}) um"
                reason = "is on no edge" if not touching else f"sits on the corner of {' and '.join(touching)}"
                failures.append(f"{name} {reason}, shape {where}")
                continue
            edge = touching[0]
            along = box.xMax() - box.xMin() if edge in ("north", "south") else box.yMax() - box.yMin()
            row = {"pin": name, "edge": edge, "layer": box.getTechLayer().getName(),
                   "x_um": f"{(box.xMin() + box.xMax()) / 2 / dbu:.3f}", "y_um": f"{(box.yMin() + box.yMax()) / 2 / dbu:.3f}",
                   "width_um": f"{along / dbu:.3f}"}

            # Name the neighbour at the top and hold it to its edge
            if arguments.level == "kamenz_sched":
                label, expected = neighbour_of(name)
                if label is None:
                    failures.append(f"{name} belongs to no known neighbour")
                    continue
                if expected and expected != edge:
                    failures.append(f"{name} ({label}) is on the {edge} edge, not the {expected}")
                row["neighbour"] = label
            rows.append(row)

    for failure in failures:
        say(f"FAIL {failure}")
    if failures:
        say(f"FAIL {len(failures)} pin shapes could not be placed in an order, no file written")
        return 1

    # Sort west to east along north and south, south to north along west and east
    def position(row):
        return (float(row["x_um"]) if row["edge"] in ("north", "south") else float(row["y_um"]), row["pin"])

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    columns = ["pin", "edge", "layer", "x_um", "y_um", "width_um"]
    if arguments.level == "kamenz_sched":
        files = {edge: out / f"kamenz_sched_{edge}.csv" for edge in EDGES}
        columns.append("neighbour")
    else:
        files = {edge: out / "kamenz_port.csv" for edge in EDGES}
    written = {}
    for edge in EDGES:
        path = files[edge]
        ordered = sorted((row for row in rows if row["edge"] == edge), key=position)
        written.setdefault(path, []).extend(ordered)
    for path, ordered in written.items():
        with open(path, "w", newline="") as file:
            writer = csv.DictWriter(file, fieldnames=columns, lineterminator="\n")
            writer.writeheader()
            writer.writerows(ordered)
        counts = ", ".join(f"{sum(1 for row in ordered if row['edge'] == edge)} {edge}" for edge in EDGES
                           if any(row["edge"] == edge for row in ordered))
        say(f"wrote {path}, {len(ordered)} pins ({counts})")
    return 0


if __name__ == "__main__":
    # Run again inside OpenROAD's Python, which has the odb module
    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__)] + sys.argv[1:]
        os.execvp(command[0], command)
    sys.exit(main())
