#!/usr/bin/env python3
# Top layout dumps for the channel check

import argparse
import os

HEADER = """LEVEL kamenz_sched final
DATABASE {name}
DIE 0 0 390 260
CORE 1.08 1.08 388.92 258.92
INST u_port0 kamenz_port block FIRM 10 3 82 125
INST u_port1 kamenz_port block FIRM 91 3 163 125
INST u_port2 kamenz_port block FIRM 215 3 287 125
INST u_port3 kamenz_port block FIRM 296 3 368 125
"""
FOOTER = """BLOCKAGE 169 0 209 40 0
REGION gap_region 164 41 214 125
ROUTED 0
AREA 169 0 209 40
END
"""


def cells(x_low, x_high, y_low, y_high, step_x, step_y):
    """A grid of 1 um cells on a pitch."""
    lines, index = [], 0
    y = y_low
    while y + 0.27 <= y_high:
        x = x_low
        while x + 1.0 <= x_high:
            lines.append(f"INST fill_{index} NAND2xp33_ASAP7_75t_R core PLACED {x:.3f} {y:.3f} {x + 1.0:.3f} {y + 0.27:.3f}")
            index += 1
            x += step_x
        y += step_y
    return lines


def write(path, body):
    with open(path, "w") as file:
        file.write(HEADER.format(name=path))
        file.write("".join(line + "\n" for line in body))
        file.write(FOOTER)
    print(f"targets_channel_dumps: wrote {path} with {len(body)} cells")


def main():
    parser = argparse.ArgumentParser(description="Write a gap with a region and no cells, one half filled, and one filled.")
    parser.add_argument("out")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Region over the gap, no cell in it
    write(os.path.join(arguments.out, "channel_region_empty.dump"), [])

    # Cells over the upper half only, 44 um above the keep-out left empty
    write(os.path.join(arguments.out, "channel_half_filled.dump"), cells(164, 214, 84, 125, 2.0, 1.08))

    # Cells from the keep-out's top up, on a 2 um by 1.08 um pitch
    write(os.path.join(arguments.out, "channel_filled.dump"), cells(164, 214, 40.5, 125, 2.0, 1.08))


if __name__ == "__main__":
    main()
