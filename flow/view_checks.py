#!/usr/bin/env python3
"""Raise a level's timing view's input setup and hold constraints to what the level's own paths ask.

Usage: view_checks.py MODEL.lib CHECKS.tsv OUT.lib

MODEL.lib is write_timing_model's view, CHECKS.tsv what flow/view_checks.tcl timed on the level.
Each scalar setup_rising or hold_rising constraint of an input becomes the larger of the model's value
and the timed one, for rise and fall. A constraint with no timed path (an input held by case analysis)
keeps the model's value. The script fails on a check that it cannot match or a constraint that it
cannot read, and prints how far it raised each kind of check.
"""

import re
import sys

TIMING = re.compile(r'\btiming\s*\(\s*\)\s*\{')
CONSTRAINT = re.compile(r'((rise|fall)_constraint\(scalar\)\s*\{\s*values\(")([-0-9.eE+]+)("\))')


def fail(text):
    print(f"view_checks: FAIL {text}", file=sys.stderr)
    sys.exit(1)


def read_checks(path):
    checks = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: expected 6 fields, read {len(fields)}")
            port, clock, check, transition, value, _endpoint = fields
            if check not in ("setup", "hold") or transition not in ("rise", "fall"):
                fail(f"{path}:{number}: unknown check {check} {transition}")
            checks[(port, clock, check, transition)] = float(value)
    if not checks:
        fail(f"{path} holds no checks")
    return checks


def group_end(text, start, what):
    """Return the index after the brace that closes the group opened just before start."""
    depth, index = 1, start
    while depth:
        if index >= len(text):
            fail(f"{what} has no closing brace")
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return index


def pin_blocks(text):
    """Yield (start, end, name) of each pin group, with its braces matched."""
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        yield match.end(), group_end(text, match.end(), f"pin {match.group(1)}"), match.group(1)


def mend_groups(body, port, mend):
    """Apply mend to the text of each timing group of a pin's body."""
    pieces, last = [], 0
    for match in TIMING.finditer(body):
        end = group_end(body, match.end(), f"a timing group of pin {port}")
        pieces.append(body[last:match.end()])
        pieces.append(mend(body[match.end():end]))
        last = end
    pieces.append(body[last:])
    return "".join(pieces)


def main():
    if len(sys.argv) != 4:
        fail("usage: view_checks.py MODEL.lib CHECKS.tsv OUT.lib")
    model, checks_path, output = sys.argv[1:]
    text = open(model).read()
    checks = read_checks(checks_path)
    used = set()
    raised = {"setup": [], "hold": []}
    kept = {"setup": 0, "hold": 0}
    pieces, last = [], 0
    for start, end, port in pin_blocks(text):
        body = text[start:end]

        def mend(group):
            kind = re.search(r'timing_type\s*:\s*(\w+)\s*;', group)
            if not kind or kind.group(1) not in ("setup_rising", "hold_rising"):
                return group
            check = kind.group(1).split("_")[0]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            if not related:
                fail(f"pin {port}: {kind.group(1)} without a related pin")
            found = CONSTRAINT.findall(group)
            if not found:
                fail(f"pin {port}: {kind.group(1)} has no scalar constraint to read")

            def value(constraint):
                transition = constraint.group(2)
                old = float(constraint.group(3))
                key = (port, related.group(1), check, transition)
                if key not in checks:
                    kept[check] += 1
                    return constraint.group(0)
                used.add(key)
                new = max(old, checks[key])
                raised[check].append((new - old, port, transition, old, new))
                return f"{constraint.group(1)}{new:.5f}{constraint.group(4)}"

            return CONSTRAINT.sub(value, group)

        pieces.append(text[last:start])
        pieces.append(mend_groups(body, port, mend))
        last = end
    pieces.append(text[last:])
    unmatched = sorted(set(checks) - used)
    if unmatched:
        fail(f"{len(unmatched)} timed checks have no constraint in the view, first {unmatched[0]}")
    with open(output, "w") as target:
        target.write("/* Input setup and hold constraints raised by flow/view_checks.py to the level's own paths */\n")
        target.write("".join(pieces))
    for check in ("hold", "setup"):
        items = sorted(raised[check])
        count = sum(1 for item in items if item[0] > 0.0)
        worst = items[-1] if items else (0.0, "-", "-", 0.0, 0.0)
        print(f"view_checks: {check}: {count} of {len(items)} constraints raised, by up to {worst[0]:.1f} ps "
              f"({worst[1]} {worst[2]}: {worst[3]:.1f} to {worst[4]:.1f} ps); {kept[check]} without a timed path kept")


if __name__ == "__main__":
    main()
