#!/usr/bin/env python3
# Targets outside sign-off

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION = "kamenz_port"
TOP = "kamenz_sched"
CHECKS = {
    PARTITION: ["utilization", "slvt", "clock_tree", "clock_slew"],
    TOP: ["channels", "keepout_layout", "keepout_gds", "slvt", "clock_tree", "clock_slew", "ir_share"],
}
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "ring_clk"]

# Targets
# The utilization target is stated to the whole percent, so it is held to half a point either way.
UTILIZATION_PCT = 54.0
UTILIZATION_PRECISION = 0.5
CHANNEL_MAX_UM = 12.0
KEEPOUT_UM = 40.0
KEEPOUT_TOLERANCE_UM = 0.5
SLVT_MAX_PCT = 35.0
IR_WHOLE_PCT = 3.0

# A clock net with more loads than this has no tree. The partition tree's largest net drives 21.
UNBUFFERED_LOADS = 100

# Budgets allows this much between the top's registers and the partitions' mean arrival
PARTITION_OFFSET_PS = 50.0
SESSION_SECONDS = 3600

# Fields after the keyword, by block
RECORDS = {
    "layout": {"LEVEL": 2, "DATABASE": 1, "DIE": 4, "CORE": 4, "INST": 8, "PIN": 6, "BLOCKAGE": 5,
               "REGION": 5, "ROUTED": 1, "AREA": 4, "SHAPE": 7, "END": 0},
    "clocks": {"SESSION": 4, "CLOCK": 2, "NET": 2, "PIN": 5, "SINK": 6, "END": 0},
    "gds": {"GDS": 2, "LAYERS": 5, "BOX": 4, "LAYER": 3, "EXAMPLE": 5, "END": 0},
}
STARTS = {"LEVEL": "layout", "SESSION": "clocks", "GDS": "gds"}


def say(text):
    print(f"check_targets: {text}", flush=True)


class Block:
    def __init__(self, kind, source):
        self.kind = kind
        self.source = source
        self.records = {}
        self.ended = False

    def get(self, key):
        return self.records.get(key, [])

    def first(self, key):
        values = self.records.get(key)
        return values[0] if values else None


def parse(lines, source, errors):
    """Split a dump into blocks. A line that is not a known record is an error."""
    blocks, block = [], None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#") or line.startswith("[INFO") or line.startswith("[WARNING"):
            continue
        key, fields = words[0], words[1:]
        if key in STARTS and (block is None or block.ended):
            block = Block(STARTS[key], source)
            blocks.append(block)
        if block is None or block.ended or key not in RECORDS[block.kind] or len(fields) != RECORDS[block.kind][key]:
            errors.append(f"{source}:{number}: unparsed line: {line.strip()[:120]}")
            continue
        block.records.setdefault(key, []).append(fields)
        if key == "END":
            block.ended = True
    for block in blocks:
        if not block.ended:
            errors.append(f"{source}: a {block.kind} block has no END line")
    return [block for block in blocks if block.ended]


def numbers(fields):
    return [float(value) for value in fields]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def reaches(box, other):
    return min(box[2], other[2]) - max(box[0], other[0]) > 1e-4 and min(box[3], other[3]) - max(box[1], other[1]) > 1e-4


def run(command, environment, dump, log, what, timeout=SESSION_SECONDS):
    """Run one tool session, keep its output, and return its lines or an error."""
    say(f"measuring {what} into {dump}")
    try:
        result = subprocess.run(command, env=dict(os.environ, **environment), capture_output=True, text=True,
                                timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return None, f"{' '.join(command)} timed out after {timeout} s"
    except OSError as error:
        return None, f"{command[0]} could not start: {error}"
    with open(dump, "w") as file:
        file.write(result.stdout)
    with open(log, "w") as file:
        file.write(result.stderr)
    if result.returncode != 0:
        tail = " | ".join(result.stderr.strip().splitlines()[-3:])
        return None, f"{' '.join(command)} failed ({result.returncode}): {tail}"
    return result.stdout.splitlines(), None


def openroad(script):
    return ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", os.path.join("scripts", script)]


def flow_environment(level, arguments, corner="SS"):
    return {"LEVEL": level, "OUT_DIR": os.path.join("build", level), "FLOW_DIR": "flow", "THREADS": "1",
            "PORT_VIEW_DIR": arguments.views, "CORNER": corner,
            "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}


class Inputs:
    """Everything the checks read, from dumps or from fresh tool sessions."""

    def __init__(self, level, arguments):
        self.level = level
        self.arguments = arguments
        self.out = os.path.join(arguments.out, level)
        self.errors = {}
        self.layouts = {}
        self.sessions = {}
        self.gds = None
        self.spef = ""
        self.modes = []

    def fail(self, key, text):
        self.errors.setdefault(key, []).append(text)

    def load_dumps(self, paths):
        for path in paths:
            try:
                lines = open(path).read().splitlines()
            except OSError:
                self.fail("dump", f"missing file {path}")
                continue
            errors = []
            for block in parse(lines, path, errors):
                self.take(block, errors)
            for error in errors:
                self.fail("dump", error)

    def take(self, block, errors):
        if block.kind == "layout":
            level, role = block.first("LEVEL")
            if level != self.level:
                errors.append(f"{block.source}: layout of {level}, not {self.level}")
            self.layouts[role] = block
        elif block.kind == "clocks":
            level, corner, mode, _ = block.first("SESSION")
            if level != self.level:
                errors.append(f"{block.source}: clock session of {level}, not {self.level}")
            self.sessions[(corner, mode)] = block
        else:
            self.gds = block

    def read_modes(self):
        path = os.path.join("signoff", f"{self.level}.toml")
        try:
            with open(path, "rb") as file:
                configuration = tomllib.load(file)
        except (OSError, tomllib.TOMLDecodeError) as error:
            self.fail("clocks", f"cannot read the modes of {path}: {error}")
            return
        for mode in configuration.get("mode", []):
            variables = " ".join(f"{name} {value}" for name, value in mode.get("vars", {}).items())
            self.modes.append((mode["name"], mode["sdc"], variables))
        if not self.modes:
            self.fail("clocks", f"{path} names no mode")

    def measure_layout(self, role, database):
        if role in self.layouts:
            return
        if not os.path.exists(database):
            self.fail(role, f"missing database {database}")
            return
        name = f"layout_{role}"
        environment = {"CHECK_LEVEL": self.level, "CHECK_ROLE": role, "CHECK_DB": database}
        lines, error = run(openroad("check_targets_layout.tcl"), environment,
                           os.path.join(self.out, f"{name}.dump"), os.path.join(self.out, f"{name}.log"), database)
        if error:
            self.fail(role, error)
            return
        errors = []
        for block in parse(lines, database, errors):
            self.take(block, errors)
        for text in errors:
            self.fail(role, text)
        if role not in self.layouts:
            self.fail(role, f"no layout records from {database}")

    def extract(self, database):
        if not os.path.exists(database):
            self.fail("clocks", f"missing database {database}")
            return False
        spef = os.path.join(self.out, "extracted.spef")
        environment = {"CHECK_DB": database, "CHECK_SPEF": spef, "FLOW_HOME": os.environ.get("FLOW_HOME", "/opt/orfs/flow")}
        lines, error = run(openroad("check_targets_extract.tcl"), environment,
                           os.path.join(self.out, "extract.dump"), os.path.join(self.out, "extract.log"),
                           f"the routing of {database}")
        if error:
            self.fail("clocks", error)
            return False
        routed = [line.split()[1] for line in lines if line.startswith("ROUTED ")]
        if not routed or "END" not in lines:
            self.fail("clocks", f"no ROUTED or END line from the extraction of {database}")
            return False
        if int(routed[0]):
            if not os.path.exists(spef):
                self.fail("clocks", f"{database} is routed, but no {spef} was written")
                return False
            self.spef = spef
            say(f"{database} is routed: parasitics extracted into {spef}")
        else:
            say(f"{database} is not routed: the clock sessions use the placement estimate")
        return True

    def measure_clocks(self, database, every_mode):
        modes = self.modes if every_mode else self.modes[:1]
        wanted = [(corner, mode) for corner in CORNERS for mode, _, _ in modes if (corner, mode) not in self.sessions]
        if not wanted:
            return
        if not self.extract(database):
            return

        def session(key):
            corner, mode = key
            sdc, variables = next((sdc, variables) for name, sdc, variables in self.modes if name == mode)
            environment = flow_environment(self.level, self.arguments, corner)
            environment.update({"CHECK_LEVEL": self.level, "CHECK_DB": database, "CHECK_MODE": mode,
                                "CHECK_SDC": " ".join(sdc), "CHECK_VARS": variables, "CHECK_SPEF": self.spef})
            name = f"clocks_{corner}_{mode}"
            return key, run(openroad("check_targets_clocks.tcl"), environment,
                            os.path.join(self.out, f"{name}.dump"), os.path.join(self.out, f"{name}.log"),
                            f"the clocks of {database} at {corner} in {mode}")

        with concurrent.futures.ThreadPoolExecutor(max_workers=self.arguments.jobs) as pool:
            for key, (lines, error) in pool.map(session, wanted):
                if error:
                    self.fail("clocks", error)
                    continue
                errors = []
                for block in parse(lines, f"clock session {key[0]} {key[1]}", errors):
                    self.take(block, errors)
                for text in errors:
                    self.fail("clocks", text)

    def measure_gds(self, path, keepout, die):
        if self.gds is not None:
            return
        if not os.path.exists(path):
            self.fail("gds", f"missing GDS {path}")
            return
        python = os.environ.get("PYTHON_EXE", sys.executable)
        command = [python, os.path.join("scripts", "check_targets_gds.py"), path] + [f"{value:.4f}" for value in keepout + die]
        lines, error = run(command, {}, os.path.join(self.out, "gds.dump"), os.path.join(self.out, "gds.log"), path)
        if error:
            self.fail("gds", error)
            return
        errors = []
        for block in parse(lines, path, errors):
            self.take(block, errors)
        for text in errors:
            self.fail("gds", text)


# Layout checks

def instances(layout):
    for fields in layout.get("INST"):
        name, master, kind, status = fields[:4]
        yield name, master, kind, status, numbers(fields[4:8])


def check_utilization(inputs, report):
    layout = inputs.layouts.get("floorplan")
    if layout is None:
        return False
    core = numbers(layout.first("CORE"))
    used = {}
    for _, _, kind, _, box in instances(layout):
        used[kind] = used.get(kind, 0.0) + area(box)
    utilization = 100 * (used.get("core", 0.0) + used.get("tap", 0.0) + used.get("block", 0.0)) / area(core)
    report(f"floorplan {layout.first('DATABASE')[0]}: cells {used.get('core', 0.0):.1f}, taps {used.get('tap', 0.0):.1f} "
           f"and macros {used.get('block', 0.0):.1f} um2 in a {area(core):.1f} um2 core")
    report(f"utilization {utilization:.2f}%, target {UTILIZATION_PCT:.0f}% (held to {UTILIZATION_PCT - UTILIZATION_PRECISION:.1f} "
           f"to {UTILIZATION_PCT + UTILIZATION_PRECISION:.1f}%)")
    final = inputs.layouts.get("final")
    if final is not None:
        core = numbers(final.first("CORE"))
        placed = sum(area(box) for _, _, kind, _, box in instances(final) if kind in ("core", "tap", "block"))
        report(f"for comparison, {final.first('DATABASE')[0]} holds {100 * placed / area(core):.2f}% (not judged)")
    return abs(utilization - UTILIZATION_PCT) <= UTILIZATION_PRECISION


def check_slvt(inputs, report):
    layout = inputs.layouts.get("final")
    if layout is None:
        return False
    cells = [master for _, master, kind, _, _ in instances(layout) if kind == "core"]
    if not cells:
        report(f"{layout.first('DATABASE')[0]} holds no standard cell")
        return False
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = 100 * slvt / len(cells)
    report(f"{layout.first('DATABASE')[0]}: {slvt:,} SLVT of {len(cells):,} cells (taps, fill, decap and macros left out)")
    report(f"SLVT share {share:.1f}%, limit {SLVT_MAX_PCT:.0f}%")
    return share <= SLVT_MAX_PCT


def partitions_of(layout):
    found = {}
    for name, master, _, _, box in instances(layout):
        if master == PARTITION:
            found[name] = box
    return found


def free_spans(low, high, blocked):
    """The stretches of [low, high] that no interval in blocked covers."""
    spans, cursor = [], low
    for start, stop in sorted(blocked):
        if start > cursor + 1e-6:
            spans.append((cursor, start))
        cursor = max(cursor, stop)
    if cursor < high - 1e-6:
        spans.append((cursor, high))
    return spans


def overlap_spans(first, second):
    spans = []
    for a_low, a_high in first:
        for b_low, b_high in second:
            low, high = max(a_low, b_low), min(a_high, b_high)
            if high - low > 1e-6:
                spans.append((low, high))
    return spans


def widest_empty(gap, obstacles, length):
    """Widest empty stretch of the gap that runs at least length along it, as (width, y low, y high)."""
    x1, y1, x2, y2 = gap
    inside = [box for box in obstacles if box[0] < x2 and box[2] > x1 and box[1] < y2 and box[3] > y1]
    edges = sorted({y1, y2} | {min(max(box[1], y1), y2) for box in inside} | {min(max(box[3], y1), y2) for box in inside})
    slices = [(low, high) for low, high in zip(edges, edges[1:]) if high - low > 1e-6]
    free = []
    for low, high in slices:
        blocked = [(max(box[0], x1), min(box[2], x2)) for box in inside if box[1] < high - 1e-6 and box[3] > low + 1e-6]
        free.append(free_spans(x1, x2, blocked))
    best = (0.0, y1, y1)
    for first in range(len(slices)):
        common, last = free[first], first
        while common and slices[last][1] - slices[first][0] < length - 1e-6 and last + 1 < len(slices):
            last += 1
            common = overlap_spans(common, free[last])
        if slices[last][1] - slices[first][0] < length - 1e-6:
            break
        if common:
            width = max(high - low for low, high in common)
            if width > best[0]:
                best = (width, slices[first][0], slices[last][1])
    return best


def check_channels(inputs, report):
    """Partitions that stand further apart than the limit must have the space between them filled with cells.

    An empty stretch of the gap that is wider than the limit and at least as long as it is a plain channel.
    Hard blockages (the keep-out) count as filled, and taps and fill do not.
    """
    layout = inputs.layouts.get("final")
    if layout is None:
        return False
    found = partitions_of(layout)
    if len(found) != 4:
        report(f"expected four {PARTITION} placements, found {len(found)}: {sorted(found)}")
        return False
    hard = [numbers(fields[:4]) for fields in layout.get("BLOCKAGE") if fields[4] == "0"]
    cells = [box for _, _, kind, _, box in instances(layout) if kind == "core"]
    ordered = sorted(found.items(), key=lambda item: item[1][0])
    passed = True
    for (west, left), (east, right) in zip(ordered, ordered[1:]):
        if min(left[3], right[3]) <= max(left[1], right[1]):
            report(f"{west} and {east} do not stand in one row")
            passed = False
            continue
        gap = right[0] - left[2]
        if gap < 0:
            report(f"{west} and {east} overlap by {-gap:.2f} um")
            passed = False
            continue
        if gap <= CHANNEL_MAX_UM:
            report(f"channel between {west} and {east}: {gap:.2f} um, limit {CHANNEL_MAX_UM:.0f} um")
            continue
        box = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
        width, low, high = widest_empty(box, cells + hard, CHANNEL_MAX_UM)
        filled = sum(max(0.0, min(cell[2], box[2]) - max(cell[0], box[0])) * max(0.0, min(cell[3], box[3]) - max(cell[1], box[1]))
                     for cell in cells)
        report(f"gap between {west} and {east}: {gap:.2f} um, cells cover {filled:.0f} of {area(box):.0f} um2")
        if width > 0:
            report(f"channel between {west} and {east}: widest empty stretch {width:.2f} um over y = {low:.2f} to {high:.2f} um, "
                   f"limit {CHANNEL_MAX_UM:.0f} um")
        else:
            report(f"channel between {west} and {east}: no empty stretch {CHANNEL_MAX_UM:.0f} um long, limit {CHANNEL_MAX_UM:.0f} um")
        passed = passed and width <= CHANNEL_MAX_UM
    return passed


def find_keepout(layout, report):
    """The keep-out is the hard 40 x 40 um blockage on the south edge between the port 1 and port 2 pins."""
    die = numbers(layout.first("DIE"))
    port1 = [numbers(fields[2:6])[2] for fields in layout.get("PIN") if fields[0].startswith("ll1_")]
    port2 = [numbers(fields[2:6])[0] for fields in layout.get("PIN") if fields[0].startswith("ll2_")]
    if not port1 or not port2:
        report("no ll1_ or ll2_ pins to find the keep-out between")
        return None
    low, high = max(port1), min(port2)
    for fields in layout.get("BLOCKAGE"):
        box = numbers(fields[:4])
        if fields[4] == "0" and abs(box[1] - die[1]) < 1e-3 and low <= box[0] and box[2] <= high \
                and abs(box[2] - box[0] - KEEPOUT_UM) <= KEEPOUT_TOLERANCE_UM and abs(box[3] - box[1] - KEEPOUT_UM) <= KEEPOUT_TOLERANCE_UM:
            return box
    report(f"no hard {KEEPOUT_UM:.0f} x {KEEPOUT_UM:.0f} um blockage on the south edge between x = {low:.2f} and {high:.2f} um")
    return None


def check_keepout_layout(inputs, report):
    layout = inputs.layouts.get("final")
    if layout is None:
        return False
    box = find_keepout(layout, report)
    if box is None:
        return False
    report(f"keep-out ({box[0]:.3f}, {box[1]:.3f}) to ({box[2]:.3f}, {box[3]:.3f}) in {layout.first('DATABASE')[0]}")

    # Count what reaches into it
    found = {}
    words = {"core": "cells", "tap": "taps", "fill": "fill or decap cells", "block": "macros", "other": "other instances"}
    for name, _, kind, _, other in instances(layout):
        if reaches(box, other):
            found.setdefault(words[kind], []).append(name)
    for fields in layout.get("PIN"):
        if reaches(box, numbers(fields[2:6])):
            found.setdefault(f"pins on {fields[1]}", []).append(fields[0])
    listed = [numbers(fields) for fields in layout.get("AREA")]
    if not any(all(abs(a - b) < 1e-3 for a, b in zip(listed_box, box)) for listed_box in listed):
        report("the dump lists no shapes for this box")
        return False
    for kind, layer, net, *corners in layout.get("SHAPE"):
        if reaches(box, numbers(corners)):
            found.setdefault(f"{kind.replace('_', ' ')} shapes on {layer}", []).append(net)
    routed = int(layout.first("ROUTED")[0])
    if not routed:
        report("no signal net is routed in this database, so signal wires and vias cannot be there yet")
    for what, names in sorted(found.items()):
        example = f", such as {names[0]}" if names[0] != "-" else ""
        report(f"inside: {len(names)} {what}{example}")
    report(f"{sum(len(names) for names in found.values())} objects inside, limit 0")
    return not found


def check_keepout_gds(inputs, report):
    gds = inputs.gds
    if gds is None:
        return False
    name = gds.first("GDS")
    layers = gds.first("LAYERS")
    box = gds.first("BOX")
    report(f"{name[0]}, top cell {name[1]}, {layers[0]} layers, box ({box[0]}, {box[1]}) to ({box[2]}, {box[3]})")
    if int(layers[0]) == 0:
        report("the GDS has no layer")
        return False
    total = 0
    examples = {fields[0]: fields[1:] for fields in gds.get("EXAMPLE")}
    for layer, count, outlines in gds.get("LAYER"):
        total += int(count)
        if int(outlines):
            report(f"layer {layer}: the die outline crosses the box and is not counted")
        if int(count):
            where = examples.get(layer)
            report(f"layer {layer}: {count} shapes inside, such as ({where[0]}, {where[1]}) to ({where[2]}, {where[3]})")
    report(f"{total} shapes inside on any layer, limit 0")
    return total == 0


# Clock checks

def partition_latency(views, corner, report):
    """Internal clock latency of the partition view, as {(pin, edge): (early, late)} in ps."""
    path = os.path.join(views, f"{PARTITION}_{corner}.lib")
    try:
        text = open(path).read()
    except OSError:
        report(f"missing partition view {path}")
        return None
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        report(f"{path}: no time_unit of 1ps or 1ns")
        return None
    scale = 1000.0 if unit[1] == "ns" else 1.0
    found = {}
    for clock in CLOCKS:
        start = re.search(rf'\n\s*pin\s*\(\s*"?{clock}"?\s*\)', text)
        if not start:
            continue
        following = re.search(r'\n\s*pin\s*\(', text[start.end():])
        body = text[start.end():start.end() + following.start()] if following else text[start.end():]
        for side, rise, fall in re.findall(r'timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([-\d.eE+]+)"\);\s*\}\s*'
                                           r'cell_fall\(scalar\)\s*\{\s*values\("([-\d.eE+]+)"\);', body):
            for edge, value in (("rise", rise), ("fall", fall)):
                early, late = found.get((clock, edge), (None, None))
                if side == "min":
                    early = float(value) * scale
                else:
                    late = float(value) * scale
                found[(clock, edge)] = (early, late)
    return found


def sinks_of(session, clock, internal, report):
    """Each sink's early and late latency of one clock, with the partition's own tree added at its pins."""
    sinks = []
    for name, master, sink_clock, edge, early, late in session.get("SINK"):
        if sink_clock != clock:
            continue
        early, late = float(early), float(late)
        if master == PARTITION:
            pin = name.rsplit("/", 1)[-1]
            inside = internal.get((pin, edge), (None, None))
            if None in inside:
                report(f"no clock tree path for pin {pin} in the partition view")
                return None
            early, late = early + inside[0], late + inside[1]
        kind = "partitions" if master == PARTITION else "macro pins" if master.startswith("fake") else "registers"
        sinks.append((name, kind, early, late))
    return sinks


def unbuffered(session, report):
    _, corner, mode, _ = session.first("SESSION")
    large = [(int(loads), name) for name, loads in session.get("NET") if int(loads) > UNBUFFERED_LOADS]
    for loads, name in sorted(large, reverse=True)[:3]:
        report(f"{corner} {mode}: clock net {name} drives {loads:,} loads, more than {UNBUFFERED_LOADS}, so it has no tree")
    return bool(large)


def check_clock_tree(inputs, report):
    if not inputs.modes:
        return False
    mode = inputs.modes[0][0]
    passed = True
    report(f"mode {mode}, late latency of the active edge from the clock port, with the 5% OCV derate of the SDC")
    for corner in CORNERS:
        session = inputs.sessions.get((corner, mode))
        if session is None:
            report(f"{corner}: no clock session")
            passed = False
            continue
        if unbuffered(session, report):
            passed = False
            continue
        internal = partition_latency(inputs.arguments.views, corner, report) if inputs.level == TOP else {}
        if internal is None:
            passed = False
            continue
        for clock in CLOCKS:
            sinks = sinks_of(session, clock, internal, report)
            if sinks is None:
                passed = False
                continue
            if not sinks:
                report(f"{corner} {clock}: no sink found")
                passed = False
                continue
            late = [sink[3] for sink in sinks]
            kinds = {}
            for _, kind, _, _ in sinks:
                kinds[kind] = kinds.get(kind, 0) + 1
            counted = ", ".join(f"{count:,} {kind}" for kind, count in sorted(kinds.items()))
            report(f"{corner} {clock}: {len(sinks):,} sinks ({counted}), insertion {min(late):.1f} to {max(late):.1f} ps, "
                   f"mean {sum(late) / len(late):.1f} ps, skew {max(late) - min(late):.1f} ps ({session.first('SESSION')[3]} parasitics)")
            if inputs.level == TOP and clock == "clk":
                own = [sink[3] for sink in sinks if sink[1] == "registers"]
                ports = [sink[3] for sink in sinks if sink[1] == "partitions"]
                if own and ports:
                    offset = sum(ports) / len(ports) - sum(own) / len(own)
                    report(f"{corner} clk: the partitions' mean arrival is {offset:+.1f} ps from the top's registers' mean "
                           f"(Budgets assumes at most {PARTITION_OFFSET_PS:.0f} ps, not judged)")
    report("the specification states no skew or insertion figure, so these figures are reported and judged only for missing input")
    return passed


def slew_limits(inputs, report):
    """Clock-path slew limits by mode, in ps, from set_max_transition -clock_path in the SDC."""
    limits, problems = {}, []
    for mode, files, _ in inputs.modes:
        paths = list(inputs.arguments.sdc or files)
        for path in paths:
            try:
                text = open(path).read()
            except OSError:
                problems.append(f"missing SDC {path}")
                continue

            # Follow the files that a mode's SDC sources from its own folder
            for name in re.findall(r'^\s*source\s+.*?([\w.]+\.sdc)\W*$', text, re.MULTILINE):
                sourced = os.path.join(os.path.dirname(path), name)
                if sourced not in paths:
                    paths.append(sourced)

            for line in text.splitlines():
                line = line.split("#", 1)[0].strip()
                if not line.startswith("set_max_transition") or "-clock_path" not in line:
                    continue
                value = re.search(r'\s(\d+(?:\.\d+)?)\s', f" {line} ")
                everything = re.search(r'\[\s*all_clocks\s*\]', line)
                named = re.search(r'\[\s*get_clocks\s+\{?([\w\s*]+?)\}?\s*\]', line)
                if not value or not (everything or named) or "$" in line:
                    problems.append(f"{path}: unparsed clock-path limit: {line}")
                    continue
                for clock in ["*"] if everything else named[1].split():
                    known = limits.setdefault(mode, {}).get(clock, float("inf"))
                    limits[mode][clock] = min(float(value[1]), known)
    for problem in problems:
        report(problem)
    return limits, not problems


def check_clock_slew(inputs, report):
    if not inputs.modes:
        return False
    limits, passed = slew_limits(inputs, report)
    if not limits:
        report("no SDC of this level sets set_max_transition -clock_path, so the slew is reported and judged only for missing input")
    for corner in CORNERS:
        for mode, _, _ in inputs.modes:
            session = inputs.sessions.get((corner, mode))
            if session is None:
                report(f"{corner} {mode}: no clock session")
                passed = False
                continue
            if unbuffered(session, report):
                passed = False
            for clock in CLOCKS:
                pins = [(float(slew), name) for name, _, slew, _, clocks in session.get("PIN") if clock in clocks.split(",")]
                if not pins:
                    report(f"{corner} {mode} {clock}: no pin of the clock tree found")
                    passed = False
                    continue
                worst, name = max(pins)
                sinks = {fields[0] for fields in session.get("SINK") if fields[2] == clock}
                at_sinks = max((pin for pin in pins if pin[1] in sinks), default=(0.0, "-"))
                limit = next((value for key, value in limits.get(mode, {}).items() if re.fullmatch(key.replace("*", ".*"), clock)), None)
                text = (f"{corner} {mode} {clock}: {len(pins):,} pins, worst slew {worst:.1f} ps at {name}, "
                        f"{at_sinks[0]:.1f} ps at a register or macro clock pin ({at_sinks[1]}), "
                        f"{session.first('SESSION')[3]} parasitics")
                if limit is None:
                    report(f"{text}, no limit")
                    continue
                over = [pin for pin in pins if pin[0] > limit]
                report(f"{text}, limit {limit:.0f} ps, {len(over)} pins over")
                passed = passed and not over
            loose = [name for name, _, _, _, clocks in session.get("PIN") if clocks == "-"]
            if loose:
                report(f"{corner} {mode}: {len(loose)} pins on clock nets carry no clock, such as {loose[0]}")
    return passed


# IR drop shares

def check_ir_share(inputs, report):
    arguments = inputs.arguments
    drops, passed = {}, True
    for level, path in ((PARTITION, arguments.port_report), (TOP, arguments.top_report)):
        limits_path = os.path.join("signoff", f"{level}.limits.toml")
        try:
            with open(limits_path, "rb") as file:
                share = float(tomllib.load(file)["limits"]["ir_drop_pct"])
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            report(f"no ir_drop_pct under [limits] in {limits_path}: {error}")
            passed = False
            continue
        try:
            with open(path) as file:
                run_report = json.load(file)
            figure = float(run_report["figures"]["ir_drop_pct"])
        except (OSError, KeyError, TypeError, ValueError) as error:
            report(f"{level}: no ir_drop_pct figure in {path} ({type(error).__name__}: {error})")
            passed = False
            continue
        if run_report.get("name") != level:
            report(f"{path} is the report of {run_report.get('name')}, not {level}")
            passed = False
            continue
        status = run_report.get("checks", {}).get("ir", {}).get("status", "not run")
        report(f"{level}: drop {figure:.3f}%, share {share:.1f}% (sign-off ir check {status}, verdict {run_report.get('verdict')})")
        passed = passed and figure <= share
        drops[level] = (figure, share)
    if len(drops) != 2:
        return False
    total = sum(figure for figure, _ in drops.values())
    shares = sum(share for _, share in drops.values())
    report(f"shares {shares:.1f}% of the {IR_WHOLE_PCT:.0f}% limit")
    report(f"partition plus top {total:.3f}%, limit {IR_WHOLE_PCT:.0f}% per rail (the worst rail of each level)")
    return passed and shares <= IR_WHOLE_PCT and total <= IR_WHOLE_PCT


JUDGES = {
    "utilization": (check_utilization, ["floorplan"]),
    "channels": (check_channels, ["final"]),
    "keepout_layout": (check_keepout_layout, ["final"]),
    "keepout_gds": (check_keepout_gds, ["final", "gds"]),
    "slvt": (check_slvt, ["final"]),
    "clock_tree": (check_clock_tree, ["clocks"]),
    "clock_slew": (check_clock_slew, ["clocks"]),
    "ir_share": (check_ir_share, []),
}


def main():
    parser = argparse.ArgumentParser(
        description="Check the targets that sign-off does not measure, on one level.",
        epilog="The bad inputs under tests/cases/targets_* must each fail: run sh tests/cases/targets_cases.sh.")
    parser.add_argument("--level", required=True, choices=sorted(CHECKS))
    parser.add_argument("--only", help="comma-separated checks of the level")
    parser.add_argument("--odb", help="final database (default build/LEVEL/final.odb)")
    parser.add_argument("--floorplan-odb", default="build/kamenz_port/scan.odb",
                        help="partition floorplan with scan flops, for utilization")
    parser.add_argument("--clock-odb", help="database with the clock tree (default the final database)")
    parser.add_argument("--gds", help="final GDS (default build/LEVEL/final.gds)")
    parser.add_argument("--views", default="build/kamenz_port/views", help="partition views for the top")
    parser.add_argument("--sdc", action="append", default=[], help="read clock-path slew limits from this SDC instead")
    parser.add_argument("--port-report", default="build/signoff/kamenz_port/report.json")
    parser.add_argument("--top-report", default="build/signoff/kamenz_sched/report.json")
    parser.add_argument("--dump", action="append", default=[], help="judge saved records; what they lack is measured")
    parser.add_argument("--out", default="build/targets")
    parser.add_argument("--jobs", type=int, default=2, help="tool sessions at once, one thread each")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    level = arguments.level
    checks = CHECKS[level]
    if arguments.only:
        asked = [name.strip() for name in arguments.only.split(",")]
        unknown = [name for name in asked if name not in checks]
        if unknown:
            parser.error(f"{level} has no check {', '.join(unknown)}; its checks are {', '.join(checks)}")
        checks = [name for name in checks if name in asked]
    final = arguments.odb or f"build/{level}/final.odb"
    clock_db = arguments.clock_odb or final
    gds = arguments.gds or f"build/{level}/final.gds"

    inputs = Inputs(level, arguments)
    os.makedirs(inputs.out, exist_ok=True)
    inputs.load_dumps(arguments.dump)
    needs = {need for name in checks for need in JUDGES[name][1]}
    say(f"{level}: checks {', '.join(checks)}")

    # Measure what the dumps do not give
    if "floorplan" in needs:
        inputs.measure_layout("floorplan", arguments.floorplan_odb)
        if "final" not in inputs.layouts and os.path.exists(final):
            inputs.measure_layout("final", final)
    if "final" in needs:
        inputs.measure_layout("final", final)
    if "clocks" in needs:
        inputs.read_modes()
        if inputs.modes:
            inputs.measure_clocks(clock_db, "clock_slew" in checks)
    if "gds" in needs and "final" in inputs.layouts:
        layout = inputs.layouts["final"]
        keepout = find_keepout(layout, lambda text: inputs.fail("gds", text))
        if keepout is not None:
            inputs.measure_gds(gds, keepout, numbers(layout.first("DIE")))

    # Judge each check
    passed = []
    for name in checks:
        judge, wanted = JUDGES[name]
        lines = []
        problems = list(inputs.errors.get("dump", []))
        for need in wanted:
            problems += inputs.errors.get(need, [])
        try:
            verdict = judge(inputs, lines.append) and not problems
        except (IndexError, KeyError, TypeError, ValueError) as error:
            lines.append(f"could not judge the records: {type(error).__name__}: {error}")
            verdict = False
        for line in problems + lines:
            say(f"[{name}] {line}")
        say(f"[{name}] {'PASS' if verdict else 'FAIL'}")
        if verdict:
            passed.append(name)

    say(f"{level}: {'PASS' if len(passed) == len(checks) else 'FAIL'}, {len(passed)} of {len(checks)} checks passed")
    return 0 if len(passed) == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
