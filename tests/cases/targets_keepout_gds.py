#!/usr/bin/env python3
# Keep-out GDS for check_targets.py
#
# Writes a GDS with the die and keep-out of a layout dump. By default a cell
# instance with an M1 shape and a pin label lie inside the keep-out, and
# check_targets.py must fail on it; with --clean only the die outline and a
# wire beside the keep-out remain, and it must pass:
#
#   python3 tests/cases/targets_keepout_gds.py tests/cases/targets_keepout_filled.dump build/targets/keepout_bad.gds
#   python3 scripts/check_targets.py --level kamenz_sched --only keepout_gds \
#       --dump tests/cases/targets_keepout_filled.dump --gds build/targets/keepout_bad.gds

import argparse

import klayout.db as kdb

M1 = (19, 0)
M2 = (20, 0)
DIE_AREA = (235, 0)


def read_dump(path):
    die, keepout = None, None
    for line in open(path):
        words = line.split()
        if words and words[0] == "DIE":
            die = [float(value) for value in words[1:5]]
        elif words and words[0] == "BLOCKAGE" and words[5] == "0":
            keepout = [float(value) for value in words[1:5]]
    return die, keepout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("gds")
    parser.add_argument("--clean", action="store_true")
    arguments = parser.parse_args()
    die, keepout = read_dump(arguments.dump)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("kamenz_sched")
    outline = layout.layer(*DIE_AREA)
    metal1 = layout.layer(*M1)
    metal2 = layout.layer(*M2)

    # Draw the die outline and a wire just west of the keep-out
    top.shapes(outline).insert(kdb.DBox(*die))
    top.shapes(metal2).insert(kdb.DBox(keepout[0] - 2.0, keepout[1] + 5.0, keepout[0], keepout[1] + 5.5))

    # Put a cell with an M1 shape and a pin label inside
    if not arguments.clean:
        cell = layout.create_cell("BUFx2_ASAP7_75t_R")
        cell.shapes(metal1).insert(kdb.DBox(0.0, 0.0, 0.2, 0.27))
        x = (keepout[0] + keepout[2]) / 2
        y = (keepout[1] + keepout[3]) / 2
        top.insert(kdb.DCellInstArray(cell.cell_index(), kdb.DTrans(x, y)))
        top.shapes(metal2).insert(kdb.DText("sensor_in", kdb.DTrans(x + 5.0, y)))

    layout.write(arguments.gds)
    print(f"targets_keepout_gds: wrote {arguments.gds} ({'clean' if arguments.clean else 'with a cell and a label in the keep-out'})")


if __name__ == "__main__":
    main()
