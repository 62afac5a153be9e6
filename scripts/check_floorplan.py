#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import subprocess
import sys
import tempfile

DUMP_TCL = r"""
set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} { return [format %.4f [expr {$value / $::dbu}]] }
proc box {rect} { return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]" }

proc is_flop {master} { return [regexp {^(DFF|SDF)} [$master getName]] }
proc is_gate {master} { return [regexp {^ICG} [$master getName]] }

# Follow a net back through buffers and clock gates to a port or a flop
proc source_of {net stop_at_flop} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$net eq "NULL"} { return "undriven" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm; break }
        }
        if {$driver eq ""} { return "undriven" }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {$stop_at_flop && [is_flop $master]} { return [$inst getName] }
        if {[is_gate $master]} {
            set net [[$inst findITerm CLK] getNet]
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { return "logic:[$master getName]" }
        set net [[lindex $inputs 0] getNet]
    }
    return "deep"
}

puts "LEVEL $level"
puts "DIE [box [$block getDieArea]]"
puts "CORE [box [$block getCoreArea]]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind block
    } elseif {[string match *TAP* $type] || [string match ENDCAP* $type] || [string match TAPCELL* [$master getName]]} {
        set kind tap
    } elseif {[string match CORE* $type]} {
        set kind core
    } else {
        set kind other
    }
    puts "INST [$inst getName] [$master getName] $kind [$inst getPlacementStatus] [box [$inst getBBox]] [$inst getOrient]"
    if {[$master isBlock]} {
        set count 0
        set x 0.0
        set y 0.0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found px py
            if {!$found} continue
            set x [expr {$x + $px}]
            set y [expr {$y + $py}]
            incr count
        }
        if {$count} { puts "MPIN [$inst getName] [um [expr {$x / $count}]] [um [expr {$y / $count}]]" }
    }
    if {[is_flop $master]} {
        set clock [source_of [[$inst findITerm CLK] getNet] 0]
        set scan_in [$inst findITerm SI]
        set previous [expr {$scan_in eq "NULL" ? "-" : [source_of [$scan_in getNet] 1]}]
        puts "FLOP [$inst getName] [$master getName] $clock $previous"
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach rect [$pin getBoxes] {
            set x [um [expr {([$rect xMin] + [$rect xMax]) / 2}]]
            set y [um [expr {([$rect yMin] + [$rect yMax]) / 2}]]
            puts "PIN [$bterm getName] [[$rect getTechLayer] getName] $x $y"
        }
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        puts "SCANOUT [$bterm getName] [source_of [$bterm getNet] 1]"
    }
}

foreach blockage [$block getBlockages] {
    puts "PBLOCK [box [$blockage getBBox]] [$blockage isSoft]"
}
foreach obstruction [$block getObstructions] {
    set rect [$obstruction getBBox]
    puts "OBS [[$rect getTechLayer] getName] [box $rect]"
}
puts "END"
"""

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.04
KEEPOUT = 40.0
KEEPOUT_TOLERANCE = 0.5
TOP_LAYERS = {"kamenz_port": "M6", "kamenz_sched": "M7"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

RECORDS = {
    "LEVEL": (1, None), "DIE": (4, None), "CORE": (4, None), "END": (0, None),
    "INST": (9, None), "MPIN": (3, None), "FLOP": (4, None), "PIN": (4, None),
    "SCANOUT": (2, None), "PBLOCK": (5, None), "OBS": (5, None),
}


class Layout:
    def __init__(self):
        self.level = None
        self.die = self.core = None
        self.insts, self.macro_pins, self.flops, self.pins = [], {}, [], {}
        self.scan_outs, self.blockages, self.obstructions = {}, [], []
        self.ended = False


def parse(lines, source):
    """Read a dump. Any line that is not a known record is an error."""
    layout, errors = Layout(), []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or line.startswith("#") or line.startswith("[INFO") or line.startswith("OpenROAD") or re.match(r"^(Features|This program|Components|\[WARNING)", line):
            continue
        kind, rest = words[0], words[1:]
        if kind not in RECORDS or len(rest) != RECORDS[kind][0]:
            errors.append(f"{source}:{number}: unparsed line: {line.strip()[:100]}")
            continue
        try:
            if kind == "LEVEL":
                layout.level = rest[0]
            elif kind == "DIE":
                layout.die = tuple(map(float, rest))
            elif kind == "CORE":
                layout.core = tuple(map(float, rest))
            elif kind == "INST":
                name, master, category, status = rest[:4]
                layout.insts.append((name, master, category, status, tuple(map(float, rest[4:8])), rest[8]))
            elif kind == "MPIN":
                layout.macro_pins[rest[0]] = (float(rest[1]), float(rest[2]))
            elif kind == "FLOP":
                layout.flops.append(tuple(rest))
            elif kind == "PIN":
                layout.pins.setdefault(rest[0], []).append((rest[1], float(rest[2]), float(rest[3])))
            elif kind == "SCANOUT":
                layout.scan_outs[rest[0]] = rest[1]
            elif kind == "PBLOCK":
                layout.blockages.append((tuple(map(float, rest[:4])), rest[4] in ("1", "true")))
            elif kind == "OBS":
                layout.obstructions.append((rest[0], tuple(map(float, rest[1:5]))))
            elif kind == "END":
                layout.ended = True
        except ValueError:
            errors.append(f"{source}:{number}: unparsed line: {line.strip()[:100]}")
    if not layout.ended:
        errors.append(f"{source}: the dump has no END line")
    if layout.level not in TOP_LAYERS:
        errors.append(f"{source}: unknown level {layout.level}")
    return layout, errors


def dump(level, database):
    """Dump a database with openroad and return its lines."""
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP_TCL)
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_DB=database)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script.name],
                            env=environment, capture_output=True, text=True)
    os.unlink(script.name)
    if result.returncode != 0:
        return None, f"openroad failed on {database}: {result.stderr.strip()[-400:]}"
    return result.stdout.splitlines(), None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width > 1e-3 and height > 1e-3


def side_of(layout, x, y):
    x0, y0, x1, y1 = layout.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_pins(layout, rules, misses):
    for name, shapes in sorted(layout.pins.items()):
        wanted = next((sides for pattern, sides in rules if re.fullmatch(pattern, name)), None)
        if wanted is None:
            misses.append(f"pin {name} has no side in the plan")
            continue
        for _, x, y in shapes:
            side = side_of(layout, x, y)
            if side not in wanted:
                misses.append(f"pin {name} is on the {side} edge, expected {' or '.join(wanted)}")


def check_layers(layout, misses):
    top = LAYER_ORDER.index(TOP_LAYERS[layout.level])
    for name, shapes in sorted(layout.pins.items()):
        for layer, _, _ in shapes:
            if layer in LAYER_ORDER and LAYER_ORDER.index(layer) > top:
                misses.append(f"pin {name} is on {layer}, above {TOP_LAYERS[layout.level]}")


def check_settings(settings, misses):
    """The flow's own routing layers must match the plan at each level."""
    try:
        text = open(settings).read()
    except OSError:
        misses.append(f"missing flow settings {settings}")
        return
    match = re.search(r'set\s+top_layer\s+\[expr\s+\{\$level\s+eq\s+"kamenz_port"\s+\?\s+"(M\d)"\s+:\s+"(M\d)"\}\]', text)
    if not match:
        misses.append(f"{settings}: no top_layer setting in the form the check reads")
        return
    found = {"kamenz_port": match[1], "kamenz_sched": match[2]}
    for level, layer in TOP_LAYERS.items():
        if found[level] != layer:
            misses.append(f"flow routes {level} up to {found[level]}, the plan says M1 to {layer}")
    if not re.search(r"set_routing_layers\s+-signal\s+M\d-\$::top_layer", text) and not re.search(r"set_routing_layers\s+-signal\s+M\d-\$top_layer", text):
        misses.append(f"{settings}: set_routing_layers does not use top_layer")


def check_utilization(layout, misses, report):
    core = area(layout.core)
    used = sum(area(box) for _, _, category, _, box, _ in layout.insts if category in ("core", "tap", "block"))
    utilization = used / core
    report.append(f"utilization {100 * utilization:.1f}% of a {layout.core[2] - layout.core[0]:.2f} x {layout.core[3] - layout.core[1]:.2f} um core")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        misses.append(f"utilization {100 * utilization:.1f}%, target {100 * UTILIZATION:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f} points")


def check_queue_srams(layout, misses, report):
    srams = [inst for inst in layout.insts if inst[1] == "fakeregfile_128x64"]
    if not srams:
        misses.append("no queue SRAM found")
    centre = (layout.core[0] + layout.core[2]) / 2
    for name, _, _, status, box, orient in srams:
        if name not in layout.macro_pins:
            misses.append(f"queue SRAM {name} has no signal pins in the dump")
            continue
        middle = (box[0] + box[2]) / 2
        pins_x = layout.macro_pins[name][0]
        inward = (pins_x - middle) * (centre - middle) > 0
        if not inward:
            misses.append(f"queue SRAM {name} ({orient}) has its pins facing outward")
        if status not in ("FIRM", "LOCKED", "COVER"):
            misses.append(f"queue SRAM {name} is {status}, not fixed")
    report.append(f"{len(srams)} queue SRAMs")


def check_cells_placed(layout, misses):
    loose = [name for name, _, category, status, _, _ in layout.insts if category == "core" and status not in ("PLACED", "FIRM", "LOCKED", "COVER")]
    if loose:
        misses.append(f"{len(loose)} cells are not placed, such as {loose[0]}")


def check_scan(layout, chain_clocks, misses, report):
    """Every flop but a reset synchronizer's is a scan flop, and each chain keeps to one clock."""
    plain = [name for name, master, _, _ in layout.flops if not master.startswith("SDF") and "reset_sync" not in name]
    if plain:
        misses.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    scan = {name: (clock, previous) for name, master, clock, previous in layout.flops if master.startswith("SDF")}
    following, forks = {}, []
    for name, (_, previous) in scan.items():
        if previous in following:
            forks.append(f"{following[previous]} and {name} both follow {previous}")
        following[previous] = name
    if forks:
        misses.append(f"{len(forks)} forks in the chains, such as {forks[0]}")
    reached = set()
    for index, clock in enumerate(chain_clocks):
        start, end = f"scan_in[{index}]", f"scan_out[{index}]"
        name, length, clocks = following.get(start), 0, set()
        while name is not None and name not in reached:
            reached.add(name)
            clocks.add(scan[name][0])
            length += 1
            if layout.scan_outs.get(end) == name:
                break
            name = following.get(name)
        if not length or layout.scan_outs.get(end) != name:
            misses.append(f"chain {index} does not run from {start} to {end}")
            continue
        if clocks != {clock}:
            misses.append(f"chain {index} mixes or misses its clock: {sorted(clocks)}, expected {clock}")
        report.append(f"chain {index}: {length} flops on {clock}")
    if len(reached) != len(scan):
        misses.append(f"{len(scan) - len(reached)} scan flops are on no chain")


def check_partition(layout, misses, report):
    check_utilization(layout, misses, report)
    check_queue_srams(layout, misses, report)
    check_cells_placed(layout, misses)
    check_pins(layout, [
        (r"(req_|cpl_|port_id|scan_|queues_empty|credits_loaded|clk|ring_clk|rst_n|ring_rst_n|test_mode).*", ["north"]),
        (r"ll_.*", ["south"]),
        (r"ring_in_.*", ["west"]),
        (r"ring_out_.*", ["east"]),
    ], misses)
    check_layers(layout, misses)
    check_scan(layout, ["clk", "ring_clk"], misses, report)


def check_top(layout, misses, report):
    partitions = {}
    for name, master, _, _, box, _ in layout.insts:
        match = re.fullmatch(r"u_port(\d)", name)
        if master == "kamenz_port" and match:
            partitions[int(match[1])] = box
    if sorted(partitions) != [0, 1, 2, 3]:
        misses.append(f"expected four kamenz_port instances, found {sorted(partitions)}")
    rules = [(r"ha_.*", ["north"]), (r"ring_in_.*", ["west"]), (r"ring_out_.*", ["east"]),
             (r"(clk|ring_clk|rst_n|ring_rst_n|scan_en|test_mode|scan_in.*|scan_out.*)", ["north", "west"])]
    rules += [(rf"ll{port}_.*", ["south"]) for port in range(4)]
    check_pins(layout, rules, misses)
    check_layers(layout, misses)

    # Link-layer pins under their partition
    for name, shapes in layout.pins.items():
        match = re.match(r"ll(\d)_", name)
        if match and int(match[1]) in partitions:
            box = partitions[int(match[1])]
            for _, x, _ in shapes:
                if not box[0] <= x <= box[2]:
                    misses.append(f"pin {name} at x = {x:.2f} is not under partition {match[1]}")

    # Keep-out between the port 1 and port 2 pin groups
    port1 = [x for name, shapes in layout.pins.items() if name.startswith("ll1_") for _, x, _ in shapes]
    port2 = [x for name, shapes in layout.pins.items() if name.startswith("ll2_") for _, x, _ in shapes]
    if not port1 or not port2:
        misses.append("no ll1_ or ll2_ pins to place the keep-out between")
        return
    low, high = max(port1), min(port2)
    south = layout.die[1]
    hard = [box for box, soft in layout.blockages if not soft and abs(box[1] - south) < KEEPOUT_TOLERANCE
            and abs(box[2] - box[0] - KEEPOUT) < KEEPOUT_TOLERANCE and abs(box[3] - box[1] - KEEPOUT) < KEEPOUT_TOLERANCE
            and low <= box[0] and box[2] <= high]
    if not hard:
        misses.append("keep-out: no hard 40 x 40 um placement blockage on the south edge between the port 1 and port 2 pins")
        return
    keepout = hard[0]
    report.append(f"keep-out at ({keepout[0]:.2f}, {keepout[1]:.2f}) to ({keepout[2]:.2f}, {keepout[3]:.2f})")
    for layer in LAYER_ORDER[:9]:
        covered = any(found == layer and box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3
                      and box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3 for found, box in layout.obstructions)
        if not covered:
            misses.append(f"keep-out: no routing blockage covers it on {layer}")
    inside = [name for name, _, category, _, box, _ in layout.insts if category != "other" and overlap(box, keepout)]
    if inside:
        misses.append(f"keep-out: {len(inside)} cells lie inside it, such as {inside[0]}")


def judge(lines, source, misses, report):
    layout, errors = parse(lines, source)
    misses += errors
    if errors or layout.die is None or layout.core is None:
        return
    print(f"check_floorplan: {layout.level} from {source}", flush=True)
    if layout.level == "kamenz_port":
        check_partition(layout, misses, report)
    else:
        check_top(layout, misses, report)


def main():
    parser = argparse.ArgumentParser(description="Hold the placed partition and the top's floorplan to the plan.")
    parser.add_argument("--partition", default="build/kamenz_port/placed.odb")
    parser.add_argument("--top", default="build/kamenz_sched/floorplan.odb")
    parser.add_argument("--settings", default="flow/setup.tcl")
    parser.add_argument("--dump", action="append", default=[], help="judge a dump file in place of the databases")
    arguments = parser.parse_args()

    misses, report = [], []
    if arguments.dump:
        for path in arguments.dump:
            try:
                lines = open(path).read().splitlines()
            except OSError:
                misses.append(f"missing file {path}")
                continue
            judge(lines, path, misses, report)
    else:
        check_settings(arguments.settings, misses)
        levels = [("kamenz_port", arguments.partition, True), ("kamenz_sched", arguments.top, True)]
        for level, database, needed in levels:
            if not os.path.exists(database):
                if needed:
                    misses.append(f"missing file {database}")
                else:
                    print(f"check_floorplan: no {database}, top level not checked", flush=True)
                continue
            print(f"check_floorplan: dumping {database}", flush=True)
            lines, error = dump(level, database)
            if error:
                misses.append(error)
                continue
            judge(lines, database, misses, report)

    for line in report:
        print(f"check_floorplan: {line}")
    for miss in misses:
        print(f"check_floorplan: MISS {miss}")
    print(f"check_floorplan: {'FAIL' if misses else 'PASS'}, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
