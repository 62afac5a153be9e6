#!/usr/bin/env python3
# Clock gates to flop enables
#
# Every flop clocked by a kamenz_clock_gate output is clocked by the gate's clock instead and
# loads only while the gate's enable is high. With scan_enable at 0 this is what the gate's
# latch does at each rising edge, and the model then needs one clock only.
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ungate.py GATED.il MODEL.il")
    lines = open(sys.argv[1]).read().split("\n")

    # Find every gate cell and its clock, enable and gated clock
    gates = {}
    cell = None
    for number, line in enumerate(lines):
        match = re.match(r"\s*cell \\kamenz_clock_gate (\S+)$", line)
        if match:
            cell = {"name": match.group(1), "first": number, "ports": {}}
            continue
        if cell is not None:
            match = re.match(r"\s*connect \\(\w+) (.+)$", line)
            if match:
                cell["ports"][match.group(1)] = match.group(2)
            elif line.strip() == "end":
                cell["last"] = number
                for port in ("clk", "enable", "scan_enable", "gated_clk"):
                    if port not in cell["ports"]:
                        sys.exit("ungate.py: gate %s has no %s connection" % (cell["name"], port))
                if cell["ports"]["scan_enable"] != "1'0":
                    sys.exit("ungate.py: gate %s has scan_enable %s, not 1'0" % (cell["name"], cell["ports"]["scan_enable"]))
                gates[cell["ports"]["gated_clk"]] = cell
                cell = None
            else:
                sys.exit("ungate.py: line %d of gate %s not understood: %s" % (number + 1, cell["name"], line))
    if not gates:
        sys.exit("ungate.py: no kamenz_clock_gate cell found")

    # Give each flop on a gated clock the gate's clock and enable
    moved = {gate["name"]: 0 for gate in gates.values()}
    output = []
    skip = set()
    for gate in gates.values():
        first = gate["first"]
        while lines[first - 1].strip().startswith("attribute "):
            first -= 1
        skip.update(range(first, gate["last"] + 1))
    number = 0
    while number < len(lines):
        line = lines[number]
        if number in skip:
            number += 1
            continue
        match = re.match(r"(\s*)cell (\$\w+) (\S+)$", line)
        if not match:
            output.append(line)
            number += 1
            continue
        end = number
        while lines[end].strip() != "end":
            end += 1
        body = lines[number:end + 1]
        clock = [entry for entry in body if re.match(r"\s*connect \\CLK ", entry)]
        gated = clock and clock[0].split(None, 2)[2] in gates
        if gated and match.group(2) != "$dff":
            sys.exit("ungate.py: %s %s is on a gated clock and is not a plain $dff" % (match.group(2), match.group(3)))
        if gated:
            gate = gates[clock[0].split(None, 2)[2]]
            indent = match.group(1)
            moved[gate["name"]] += 1
            output.append("%scell $dffe %s" % (indent, match.group(3)))
            for entry in body[1:-1]:
                if re.match(r"\s*connect \\CLK ", entry):
                    output.append("%s  connect \\CLK %s" % (indent, gate["ports"]["clk"]))
                else:
                    output.append(entry)
            output.append("%s  parameter \\EN_POLARITY 1'1" % indent)
            output.append("%s  connect \\EN %s" % (indent, gate["ports"]["enable"]))
            output.append(body[-1])
        else:
            output.extend(body)
        number = end + 1

    # Every gate must have had flops behind it
    for name, count in sorted(moved.items()):
        print("ungate.py: %s: %d flop cells" % (name, count))
        if count == 0:
            sys.exit("ungate.py: no flop found behind %s" % name)
    with open(sys.argv[2], "w") as handle:
        handle.write("\n".join(output))


main()
