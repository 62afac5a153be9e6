#!/usr/bin/env python3
"""Partition port budgets against the SDC and sign-off"""

import argparse
import os
import re
import sys
import tomllib

# The SDC writes whole picoseconds, so 30% of 1,176 ps stands there as 353
TOLERANCE_PS = 0.5
CLOCK_PORTS = {"clk", "ring_clk"}


class Problems:
    def __init__(self):
        self.count = 0

    def __call__(self, text):
        self.count += 1
        print(f"check_budgets: FAIL {text}")


def say(text):
    print(f"check_budgets: {text}")


def read(path, problem):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        problem(f"cannot read {path}: {error.strerror}")
        return None


def matches(pattern, name):
    """SDC and sign-off names: * and ? are wildcards, brackets stand for themselves."""
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def number(text):
    return float(text.replace(",", ""))


# RTL ports

def rtl_ports(path, module, problem):
    """Every bit of the module's ports, as {bit name: direction}."""
    text = read(path, problem)
    if text is None:
        return None
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(rf"\bmodule\s+{module}\s*(?:#\s*\(.*?\)\s*)?\(\s*(.*?)\);", text, re.S)
    if not header:
        problem(f"{path}: no port list of module {module}")
        return None
    bits = {}
    for entry in header.group(1).split(","):
        entry = entry.strip()
        found = re.fullmatch(r"(input|output)\s+(?:wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", entry)
        if not found:
            problem(f"{path}: cannot read the port declaration '{entry}'")
            continue
        direction, high, low, name = found.groups()
        if high is None:
            bits[name] = direction
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bits[f"{name}[{index}]"] = direction
    return bits


# SDC

IGNORED = {"set_clock_uncertainty", "set_driving_cell", "set_load", "set_timing_derate", "set_false_path"}


class Sdc:
    """What one mode's SDC sets at each port: delays by direction, bounds, constants and clock periods."""

    def __init__(self, mode, path, variables, ports, problem):
        self.mode = mode
        self.periods = {}
        self.delays = {}
        self.bounds = {}
        self.constants = {}
        self.patterns = []
        self.ports = ports
        self.problem = problem
        self.variables = dict(variables)
        self.read(path)

    def read(self, path):
        text = read(path, self.problem)
        if text is None:
            return
        depth = []
        for number_, raw in enumerate(text.splitlines(), 1):
            line = raw.strip()
            where = f"{path}:{number_}"
            if not line or line.startswith("#"):
                continue
            if line == "}":
                if not depth:
                    self.problem(f"{where}: unbalanced brace")
                else:
                    depth.pop()
                continue
            found = re.fullmatch(r"if \{\[info exists ::(\w+)\]\} \{", line)
            if found:
                depth.append(found.group(1) in self.variables)
                continue
            if depth and not all(depth):
                continue
            self.command(line, where, path)
        if depth:
            self.problem(f"{path}: a block is not closed")

    def targets(self, text, where):
        """Port names from $variable or [get_ports ...]; None when the target is no port list."""
        text = text.strip()
        if text.startswith("$"):
            value = self.variables.get(text[1:])
            if not isinstance(value, list):
                self.problem(f"{where}: {text} is not a port list")
                return []
            return value
        found = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|(\S+))\]", text)
        if not found:
            return None
        patterns = (found.group(1) or found.group(2)).split()
        names = []
        for pattern in patterns:
            hits = [name for name in self.ports if matches(pattern, name)]
            if not hits:
                self.problem(f"{where}: {pattern} matches no port of the partition")
            self.patterns.append(pattern)
            names += hits
        return names

    def command(self, line, where, path):
        words = line.split(None, 1)
        verb = words[0]
        rest = words[1] if len(words) > 1 else ""
        if verb in IGNORED:
            return
        if verb == "source":
            if rest == "/opt/signoff/sdc.tcl":
                return
            found = re.fullmatch(r"\[file join \[file dirname \[info script\]\] (\S+)\]", rest)
            if not found:
                self.problem(f"{where}: cannot follow '{line}'")
                return
            self.read(os.path.join(os.path.dirname(path), found.group(1)))
            return
        if verb == "set":
            found = re.fullmatch(r"(\w+) (.*)", rest)
            if not found:
                self.problem(f"{where}: cannot read '{line}'")
                return
            name, value = found.groups()
            clock = re.fullmatch(r"\[at_mean_arrival (\w+)\]", value)
            if clock:
                self.variables[name] = ("clock", clock.group(1))
                return
            names = self.targets(value, where)
            if names is not None:
                self.variables[name] = names
            elif re.fullmatch(r"[\w.]+", value):
                self.variables[name] = value
            else:
                self.problem(f"{where}: cannot read '{line}'")
            return
        if verb == "create_clock":
            found = re.fullmatch(r"-name (\w+) -period ([\d.]+) \[get_ports \w+\]", rest)
            if not found:
                self.problem(f"{where}: cannot read '{line}'")
                return
            self.periods[found.group(1)] = float(found.group(2))
            return
        if verb in ("set_input_delay", "set_output_delay"):
            found = re.fullmatch(r"(?:\{\*\}\$(\w+)|-clock (\w+)) (?:-(max|min) )?([\d.]+) (.+)", rest)
            if not found:
                self.problem(f"{where}: cannot read '{line}'")
                return
            variable, clock, side, value, target = found.groups()
            if variable:
                reference = self.variables.get(variable)
                if not (isinstance(reference, tuple) and reference[0] == "clock"):
                    self.problem(f"{where}: ${variable} is no clock reference")
                    return
                clock = reference[1]
            names = self.targets(target, where)
            if names is None:
                self.problem(f"{where}: cannot read the ports of '{line}'")
                return
            direction = "in" if verb == "set_input_delay" else "out"
            for name in names:
                entry = self.delays.setdefault(name, {"direction": direction, "clock": clock})
                if entry["direction"] != direction or entry["clock"] != clock:
                    self.problem(f"{where}: {name} is given a second direction or clock")
                for key in ([side] if side else ["max", "min"]):
                    entry[key] = float(value)
            return
        if verb == "set_max_delay":
            found = re.fullmatch(r"([\d.]+) (?:-ignore_clock_latency )?-from (.+?)(?: -to .+)?", rest)
            if not found:
                self.problem(f"{where}: cannot read '{line}'")
                return
            if found.group(2).startswith("[get_clocks"):
                return
            names = self.targets(found.group(2), where)
            if names is None:
                self.problem(f"{where}: cannot read the ports of '{line}'")
                return
            for name in names:
                self.bounds[name] = float(found.group(1))
            return
        if verb == "set_case_analysis":
            found = re.fullmatch(r"(\$?\w+) (.+)", rest)
            if not found:
                self.problem(f"{where}: cannot read '{line}'")
                return
            value = found.group(1)
            if value.startswith("$"):
                value = self.variables.get(value[1:])
            names = self.targets(found.group(2), where)
            if value not in ("0", "1") or names is None:
                self.problem(f"{where}: cannot read '{line}'")
                return
            for name in names:
                self.constants[name] = int(value)
            return
        self.problem(f"{where}: unknown command '{verb}'")


# Sign-off configuration

def load_toml(path, problem):
    text = read(path, problem)
    if text is None:
        return None
    try:
        return tomllib.loads(text)
    except tomllib.TOMLDecodeError as error:
        problem(f"{path}: {error}")
        return None


def port_entries(configuration, root, problem):
    """[[timing.port]] entries in the order that binds: included files first."""
    entries = []
    for included in ([configuration.get("include")] if isinstance(configuration.get("include"), str) else configuration.get("include", [])):
        inner = load_toml(os.path.join(root, included), problem)
        if inner is not None:
            entries += inner.get("timing", {}).get("port", [])
    return entries + configuration.get("timing", {}).get("port", [])


def binding(entries, name, mode, direction):
    """The first entry that sets this direction's limit for the port in the mode."""
    for entry in entries:
        names = entry.get("name", [])
        names = [names] if isinstance(names, str) else names
        if not any(matches(pattern, name) for pattern in names):
            continue
        if "modes" in entry and mode not in entry["modes"]:
            continue
        for unit in ("ns", "pct"):
            key = f"{'input' if direction == 'in' else 'output'}_{unit}"
            if key in entry:
                return key, entry[key]
    return None


def entry_text(found):
    if found is None:
        return "none"
    key, (low, high) = found
    if key.endswith("_ns"):
        return f"{low:g} to {high:g} ns"
    return f"{low:g} to {high:g}%"


# Budget tables

def doc_rows(path, problem):
    """Rows of every list-table whose first header cell is Ports, as dictionaries by header."""
    text = read(path, problem)
    if text is None:
        return None
    rows = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if not lines[index].startswith(".. list-table::"):
            index += 1
            continue
        index += 1
        table = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith("   ")):
            line = lines[index]
            if line.startswith("   * - "):
                table.append([line[7:].strip()])
            elif line.startswith("     - ") and table:
                table[-1].append(line[7:].strip())
            elif line.strip() and not line.strip().startswith(":") and table:
                table[-1][-1] += " " + line.strip()
            index += 1
        if not table or table[0][0] != "Ports":
            continue
        header = table[0]
        for cells in table[1:]:
            if len(cells) != len(header):
                problem(f"{path}: row '{cells[0]}' has {len(cells)} cells, the header {len(header)}")
                continue
            rows.append(dict(zip(header, cells)))
    if not rows:
        problem(f"{path}: no budget table (a list-table whose first column is Ports)")
    return rows


def parse_row(row, path, problem):
    """The row's ports, modes and figures, or None when a cell cannot be read."""
    try:
        ports = re.findall(r"``([^`]+)``", row["Ports"])
        modes = [mode.strip() for mode in row["Modes"].split(",")]
        clock = re.fullmatch(r"``(\w+)``", row["Clock"]).group(1)
        direction = row["Dir"]
        top = row["Top's part (ps)"]
        minimum = row["Top's minimum (ps)"]
        partition = row["Partition's part (ps)"]
        signoff = row["Sign-off entry"]
    except (KeyError, AttributeError):
        problem(f"{path}: cannot read the row '{row.get('Ports', '?')}'")
        return None
    parsed = {"ports": ports, "modes": modes, "clock": clock, "direction": direction, "signoff": signoff,
              "label": " ".join(ports) + " (" + ", ".join(modes) + ")"}
    if not ports or direction not in ("in", "out") or not all(modes):
        problem(f"{path}: cannot read the ports, modes or direction of '{row['Ports']}'")
        return None
    held = re.fullmatch(r"held at ([01])", top)
    bound = re.fullmatch(r"bound ([\d,]+)", top)
    if held:
        parsed["kind"], parsed["value"] = "held", int(held.group(1))
    elif bound:
        parsed["kind"], parsed["value"] = "bound", number(bound.group(1))
    elif re.fullmatch(r"[\d,]+", top):
        parsed["kind"], parsed["value"] = "delay", number(top)
    else:
        problem(f"{path}: cannot read the top's part '{top}' of {parsed['label']}")
        return None
    if parsed["kind"] != "held":
        if not re.fullmatch(r"[\d,]+", minimum):
            problem(f"{path}: cannot read the top's minimum '{minimum}' of {parsed['label']}")
            return None
        parsed["minimum"] = number(minimum)
        found = re.fullmatch(r"(bound )?([\d,]+)", partition)
        if not found or bool(found.group(1)) != (parsed["kind"] == "bound"):
            problem(f"{path}: cannot read the partition's part '{partition}' of {parsed['label']}")
            return None
        parsed["partition"] = number(found.group(2))
    if not re.fullmatch(r"none|[\d.]+ to [\d.]+ (ns|%)", signoff.replace("%", " %").replace("  ", " ")):
        problem(f"{path}: cannot read the sign-off entry '{signoff}' of {parsed['label']}")
        return None
    return parsed


# Comparison

def check_row(row, bits, sdc, entries, problem):
    """Compare one row with the SDC and the sign-off entry of every bit that it covers, in one mode."""
    kind = row["kind"]
    period = sdc.periods.get(row["clock"])
    if period is None:
        problem(f"{row['label']}: the {sdc.mode} SDC creates no clock {row['clock']}")
        return
    if kind == "delay" and abs(row["partition"] - (period - row["value"])) > TOLERANCE_PS:
        problem(f"{row['label']}: the partition's part {row['partition']:g} ps is not the period {period:g} ps "
                f"less the top's part {row['value']:g} ps")
    if kind == "bound" and row["partition"] != row["value"]:
        problem(f"{row['label']}: the two levels' bounds differ, {row['value']:g} and {row['partition']:g} ps")
    seen = set()
    for name in bits:
        found = binding(entries, name, sdc.mode, row["direction"])
        text = entry_text(found)
        if text.replace(" ", "") != row["signoff"].replace(" ", ""):
            problem(f"{row['label']}: the sign-off configuration gives {name} '{text}' in {sdc.mode}, the table '{row['signoff']}'")
            continue
        if kind == "held":
            constant = sdc.constants.get(name)
            if constant != row["value"]:
                problem(f"{row['label']}: {sdc.mode} holds {name} at {constant}, the table at {row['value']}")
            continue
        delay = sdc.delays.get(name)
        if delay is None:
            problem(f"{row['label']}: the {sdc.mode} SDC sets no delay at {name}")
            continue
        if delay["direction"] != row["direction"] or delay["clock"] != row["clock"]:
            problem(f"{row['label']}: the {sdc.mode} SDC times {name} as {delay['direction']} on {delay['clock']}")
            continue
        high = row["value"] if kind == "delay" else 0.0
        if abs(delay.get("max", -1) - high) > TOLERANCE_PS or abs(delay.get("min", -1) - row["minimum"]) > TOLERANCE_PS:
            problem(f"{row['label']}: the {sdc.mode} SDC gives {name} {delay.get('max')}/{delay.get('min')} ps, "
                    f"the table {high:g}/{row['minimum']:g} ps")
        if kind == "bound" and abs(sdc.bounds.get(name, -1) - row["value"]) > TOLERANCE_PS:
            problem(f"{row['label']}: the {sdc.mode} SDC bounds {name} by {sdc.bounds.get(name)} ps, the table by {row['value']:g} ps")
        if found is not None and kind == "delay":
            key, (low, high) = found
            scale = 1000.0 if key.endswith("_ns") else period / 100.0
            if abs(high * scale - row["value"]) > TOLERANCE_PS or abs(low * scale - row["minimum"]) > TOLERANCE_PS:
                key_text = f"{low * scale:g} to {high * scale:g} ps"
                if key_text not in seen:
                    problem(f"{row['label']}: the sign-off entry '{text}' is {key_text} in {sdc.mode}, the table "
                            f"{row['minimum']:g} to {row['value']:g} ps")
                    seen.add(key_text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", default="doc/budgets.rst")
    parser.add_argument("--config", default="signoff/kamenz_port.toml")
    parser.add_argument("--rtl", default="rtl/kamenz_port.v")
    parser.add_argument("--module", default="kamenz_port")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read this file for the mode instead of the configuration's")
    parser.add_argument("--root", default=".", help="repository root, against which the configuration's paths count")
    arguments = parser.parse_args()
    problem = Problems()

    ports = rtl_ports(arguments.rtl, arguments.module, problem)
    configuration = load_toml(arguments.config, problem)
    rows = doc_rows(arguments.doc, problem)
    if ports is None or configuration is None or rows is None:
        print("BUDGETS FAIL")
        return 1
    say(f"{arguments.module}: {len(ports)} port bits in {arguments.rtl}")

    overrides = {}
    for item in arguments.sdc:
        mode, _, path = item.partition("=")
        overrides[mode] = path
    modes = configuration.get("mode", [])
    if not modes:
        problem(f"{arguments.config}: no [[mode]]")
    sdcs = {}
    for mode in modes:
        name = mode.get("name")
        files = [overrides[name]] if name in overrides else [os.path.join(arguments.root, path) for path in mode.get("sdc", [])]
        if not files:
            problem(f"{arguments.config}: mode {name} has no SDC")
            continue
        sdc = None
        for path in files:
            if sdc is None:
                sdc = Sdc(name, path, mode.get("vars", {}), ports, problem)
            else:
                sdc.read(path)
        sdcs[name] = sdc
        say(f"{name}: {len(sdc.delays)} port delays, {len(sdc.bounds)} bounds, {len(sdc.constants)} constants in {', '.join(files)}")

    entries = port_entries(configuration, arguments.root, problem)
    for entry in entries:
        names = entry.get("name", [])
        for pattern in [names] if isinstance(names, str) else names:
            if not any(matches(pattern, name) for name in ports):
                problem(f"{arguments.config}: the port entry {pattern} matches no port of the partition")

    covered = {mode: {} for mode in sdcs}
    checked = 0
    for raw in rows:
        row = parse_row(raw, arguments.doc, problem)
        if row is None:
            continue
        bits = []
        for pattern in row["ports"]:
            hits = [name for name in ports if matches(pattern, name)]
            if not hits:
                problem(f"{row['label']}: {pattern} matches no port of the partition")
            bits += hits
        for mode in row["modes"]:
            if mode not in sdcs:
                problem(f"{row['label']}: no mode {mode} in {arguments.config}")
                continue
            for name in bits:
                if name in covered[mode]:
                    problem(f"{row['label']}: {name} already has a budget in {mode}, in {covered[mode][name]}")
                covered[mode][name] = row["label"]
            before = problem.count
            check_row(row, bits, sdcs[mode], entries, problem)
            checked += 1
            if problem.count == before:
                say(f"{mode} {row['label']}: {len(bits)} bits agree, {row['kind']} {row['value']:g}")

    for mode, sdc in sdcs.items():
        missing = sorted(name for name in ports if name not in CLOCK_PORTS and name not in covered[mode])
        if missing:
            shown = ", ".join(missing[:6]) + (f" and {len(missing) - 6} more" if len(missing) > 6 else "")
            problem(f"{mode}: {len(missing)} port bits have no budget in {arguments.doc}: {shown}")
        unlisted = sorted(name for name in sdc.delays if name not in covered[mode])
        if unlisted:
            problem(f"{mode}: the SDC sets delays at {len(unlisted)} bits that no table lists, such as {unlisted[0]}")

    say(f"{checked} rows by mode compared, {problem.count} problems")
    print("BUDGETS PASS" if problem.count == 0 else "BUDGETS FAIL")
    return 0 if problem.count == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
