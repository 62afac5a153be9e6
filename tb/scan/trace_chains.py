#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys
import time

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.#=])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

CELL_MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
CELL_PORTS = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.MULTILINE)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
FALLING = re.compile(r"^(SDFL|DFFL|DLL)")


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r}")
        yield kind, match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.source}: unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected '{expected}' but found '{value}' at token {self.position}")
        self.position += 1
        return value

    def identifier(self):
        value = self.take()
        if value.startswith("\\"):
            return value
        if not re.match(r"^[A-Za-z_]", value):
            raise NetlistError(f"{self.source}: expected a name but found '{value}'")
        return value

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"{self.source}: expected 'module' but found '{word}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    self.declaration(module, self.take(), ansi=True)
                    continue
                module.port_order.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout"):
                self.take()
                self.declaration(module, word, ansi=False)
            elif word in ("wire", "reg", "tri"):
                self.take()
                self.wires(module)
            elif word in ("supply0", "supply1"):
                self.take()
                self.skip_statement()
            elif word == "assign":
                self.take()
                self.assignment(module)
            else:
                self.instance(module)

    def declaration(self, module, direction, ansi):
        if self.peek() in ("wire", "reg"):
            self.take()
        bits = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            module.directions[name] = direction
            if bits:
                module.ranges[name] = bits
            if ansi:
                module.port_order.append(name)
            if self.peek() == ",":
                self.take(",")
                if ansi and self.peek() in ("input", "output", "inout"):
                    return
                continue
            break
        if not ansi:
            self.take(";")

    def wires(self, module):
        bits = self.range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bits:
                module.ranges[name] = bits
            if self.take() == ";":
                return

    def skip_statement(self):
        while self.take() != ";":
            pass

    def assignment(self, module):
        target = self.expression()
        self.take("=")
        value = self.expression()
        self.take(";")
        module.assigns.append((target, value))

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.identifier()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            parts = [self.expression()]
            while self.peek() == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        word = self.take()
        if "'" in word:
            return ("const", word)
        if not (word.startswith("\\") or re.match(r"^[A-Za-z_]", word)):
            raise NetlistError(f"{self.source}: cannot read connection '{word}'")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                return ("slice", word, msb, lsb)
            self.take("]")
            return ("bit", word, msb)
        return ("net", word)


def span(bits):
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def constant_bits(word):
    match = re.match(r"^(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$", word)
    if not match:
        raise NetlistError(f"cannot read constant {word}")
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ?" else digit * 4 for digit in digits)
    else:
        text = format(int(digits, 8 if base == "o" else 10), "b")
    text = text.rjust(width, "0")[-width:]
    return ["1'b" + character.lower() for character in text]


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.instances = []

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first

    def bits(self, module, prefix, expression):
        kind = expression[0]
        if kind == "concat":
            result = []
            for part in expression[1]:
                result.extend(self.bits(module, prefix, part))
            return result
        if kind == "const":
            return constant_bits(expression[1])
        if kind == "bit":
            return [f"{prefix}{expression[1]}[{expression[2]}]"]
        if kind == "slice":
            return [f"{prefix}{expression[1]}[{index}]" for index in span((expression[2], expression[3]))]
        name = expression[1]
        if name in module.ranges:
            return [f"{prefix}{name}[{index}]" for index in span(module.ranges[name])]
        return [prefix + name]

    def port_bits(self, module, port):
        if port in module.ranges:
            return [f"{port}[{index}]" for index in span(module.ranges[port])]
        return [port]

    def elaborate(self, module_name, prefix=""):
        module = self.modules[module_name]
        for target, value in module.assigns:
            targets = self.bits(module, prefix, target)
            values = self.bits(module, prefix, value)
            if len(targets) != len(values):
                raise NetlistError(f"{module_name}: assign of {len(values)} bits to {len(targets)}")
            for target_bit, value_bit in zip(targets, values):
                self.instances.append((prefix + "assign", "assign", {"A": value_bit, "Y": target_bit}))
        for master, name, pins in module.instances:
            if master in self.modules:
                child = self.modules[master]
                child_prefix = f"{prefix}{name}/"
                for pin, expression in pins.items():
                    if expression is None:
                        continue
                    outer = self.bits(module, prefix, expression)
                    inner = [child_prefix + bit for bit in self.port_bits(child, pin)]
                    if len(outer) != len(inner):
                        raise NetlistError(f"{prefix}{name}: pin {pin} has {len(inner)} bits but {len(outer)} are connected")
                    for outer_bit, inner_bit in zip(outer, inner):
                        self.join(outer_bit, inner_bit)
                self.elaborate(master, child_prefix)
                continue
            if master not in self.cells:
                raise NetlistError(f"{prefix}{name}: no model of {master}")
            connections = {}
            for pin, expression in pins.items():
                if expression is None:
                    continue
                connection = self.bits(module, prefix, expression)
                if len(connection) == 1:
                    connections[pin] = connection[0]
                else:
                    for index, bit in enumerate(connection):
                        connections[f"{pin}[{len(connection) - 1 - index}]"] = bit
            self.instances.append((prefix + name, master, connections))

    def connect(self, top):
        module = self.modules[top]
        self.top_ports = {}
        for port in module.port_order:
            for bit in self.port_bits(module, port):
                self.top_ports[bit] = module.directions[port]
        self.loads = {}
        self.driver = {}
        self.pin_net = []
        for index, (name, master, connections) in enumerate(self.instances):
            nets = {}
            for pin, bit in connections.items():
                net = self.find(bit)
                nets[pin] = net
                direction = self.pin_direction(master, pin)
                if direction == "output":
                    if net in self.driver and not bit.startswith("1'b"):
                        other = self.instances[self.driver[net][0]][0]
                        raise NetlistError(f"net {bit} is driven by {other} and {name}")
                    self.driver[net] = (index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
            self.pin_net.append(nets)
        self.port_of_net = {}
        for bit, direction in self.top_ports.items():
            self.port_of_net.setdefault(self.find(bit), []).append(bit)

    def pin_direction(self, master, pin):
        if master == "assign":
            return "output" if pin == "Y" else "input"
        base = pin.split("[")[0]
        if base not in self.cells[master]:
            raise NetlistError(f"{master} has no pin {base} in its model")
        return self.cells[master][base]


def read_cells(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in CELL_MODULE.finditer(text):
            name = match.group(1)
            header = match.group(2) or ""
            body = match.group(3)
            ports = {}
            for port_match in CELL_PORTS.finditer(body):
                direction = port_match.group(1)
                for item in port_match.group(2).split(","):
                    item = re.sub(r"\[.*?\]|\b(wire|reg)\b", "", item).strip()
                    if item:
                        ports[item] = direction
            for port_match in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_]\w*)", header):
                ports[port_match.group(2)] = port_match.group(1)
            cells[name] = ports
    return cells


def kind_of(master):
    if master == "assign" or BUFFER.match(master):
        return "buffer"
    if INVERTER.match(master):
        return "inverter"
    if SCAN_FLOP.match(master):
        return "scan"
    if PLAIN_FLOP.match(master):
        return "plain"
    if CLOCK_GATE.match(master):
        return "gate"
    return "other"


def trace(design, chains, clock_of_chain, exempt):
    kinds = [kind_of(master) for _, master, _ in design.instances]
    failures = []

    # Follow a net forward through buffers and inverters to the scan inputs and ports it reaches
    def scan_sinks(net):
        sinks = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            current, parity = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in design.port_of_net.get(current, []):
                if design.top_ports[port] == "output" and port.startswith("scan_out["):
                    sinks.append(("port", port, parity))
            for index, pin in design.loads.get(current, []):
                kind = kinds[index]
                if kind in ("buffer", "inverter") and pin == "A":
                    output = design.pin_net[index].get("Y")
                    if output is not None:
                        stack.append((output, parity ^ (kind == "inverter")))
                elif kind == "scan" and pin == "SI":
                    sinks.append(("flop", index, parity))
        return sinks

    # Follow a clock pin back to a port, through buffers, inverters and clock gates
    root_cache = {}

    def clock_root(net):
        path = []
        parity = 0
        result = None
        for _ in range(256):
            if net in root_cache:
                root, tail_parity = root_cache[net]
                result = (root, parity ^ tail_parity)
                break
            path.append((net, parity))
            ports = [port for port in design.port_of_net.get(net, []) if design.top_ports[port] == "input"]
            if ports:
                result = (ports[0], parity)
                break
            if net not in design.driver:
                result = ("undriven", parity)
                break
            index, pin = design.driver[net]
            kind = kinds[index]
            if kind in ("buffer", "inverter"):
                parity ^= kind == "inverter"
                net = design.pin_net[index].get("A")
            elif kind == "gate":
                net = design.pin_net[index].get("CLK")
            else:
                result = (f"{design.instances[index][1]} {design.instances[index][0]}", parity)
                break
            if net is None:
                result = ("undriven", parity)
                break
        if result is None:
            result = ("loop", parity)
        for visited, visited_parity in path:
            root_cache[visited] = (result[0], result[1] ^ visited_parity)
        return result

    on_chain = {}
    results = []
    for chain in range(chains):
        start = f"scan_in[{chain}]"
        if start not in design.top_ports:
            failures.append(f"chain {chain}: no port {start}")
            continue
        net = design.find(start)
        inversions = 0
        members = []
        clocks = {}
        end = None
        while True:
            sinks = scan_sinks(net)
            where = "scan_in" if not members else design.instances[members[-1]][0]
            if not sinks:
                failures.append(f"chain {chain}: broken after {where} ({len(members)} flops traced), "
                                f"which reaches no scan input and no scan_out")
                break
            if len(sinks) > 1:
                names = [sink[1] if sink[0] == "port" else design.instances[sink[1]][0] for sink in sinks]
                failures.append(f"chain {chain}: {where} fans out to {len(sinks)} scan inputs: {', '.join(names[:4])}")
                break
            sink_kind, target, parity = sinks[0]
            inversions += parity
            if sink_kind == "port":
                end = target
                break
            if target in on_chain:
                failures.append(f"chain {chain}: {design.instances[target][0]} is reached twice "
                                f"(already on chain {on_chain[target]})")
                break
            on_chain[target] = chain
            members.append(target)
            inversions += 1
            name, master, _ = design.instances[target]
            root, clock_parity = clock_root(design.pin_net[target].get("CLK"))
            edge = "fall" if (bool(FALLING.match(master)) ^ bool(clock_parity)) else "rise"
            clocks.setdefault((root, edge), []).append(name)
            net = design.pin_net[target].get("QN")
            if net is None:
                failures.append(f"chain {chain}: {name} has no QN net")
                break
        if end is not None and end != f"scan_out[{chain}]":
            failures.append(f"chain {chain}: ends at {end} instead of scan_out[{chain}]")
        expected = (clock_of_chain(chain), "rise")
        for key, names in clocks.items():
            if key != expected:
                failures.append(f"chain {chain}: {len(names)} flops on {key[0]} ({key[1]}), "
                                f"expected {expected[0]} (rise), first {names[0]}")
        if len(clocks) > 1:
            failures.append(f"chain {chain}: mixes {len(clocks)} clocks or edges: "
                            + ", ".join(f"{root} {edge} {len(names)}" for (root, edge), names in clocks.items()))
        blocks = sorted({design.instances[index][0].rsplit("/", 1)[0] for index in members if "/" in design.instances[index][0]})
        results.append({
            "chain": chain,
            "clock": expected[0],
            "length": len(members),
            "inverts": inversions % 2,
            "complete": end == f"scan_out[{chain}]",
            "blocks": blocks,
            "first": design.instances[members[0]][0] if members else "-",
            "last": design.instances[members[-1]][0] if members else "-",
        })

    # Find the flops that no chain reaches
    missing = []
    exempted = []
    for index, (name, master, _) in enumerate(design.instances):
        if kinds[index] not in ("scan", "plain") or index in on_chain:
            continue
        if kinds[index] == "plain" and exempt.search(name):
            exempted.append(name)
            continue
        missing.append(f"{name} ({master})")
    if missing:
        failures.append(f"{len(missing)} flops on no chain, first: {', '.join(missing[:5])}")
    return results, exempted, failures


def write_includes(folder, top, module, results):
    chains = len(results)
    lengths = ", ".join(f"32'd{result['length']}" for result in reversed(results))
    inverts = "".join(str(result["inverts"]) for result in reversed(results))
    clocks = "".join("1" if result["clock"] == "ring_clk" else "0" for result in reversed(results))
    header = f"// Generated by tb/scan/trace_chains.py from the {top} netlist\n\n"
    with open(f"{folder}/scan_chains.vh", "w") as handle:
        handle.write(header)
        handle.write(f"localparam CHAINS = {chains};\n")
        handle.write(f"localparam MAX_LENGTH = {max(result['length'] for result in results)};\n")
        handle.write(f"localparam [32*CHAINS-1:0] CHAIN_LENGTH = {{{lengths}}};\n")
        handle.write(f"localparam [CHAINS-1:0] CHAIN_INVERTS = {chains}'b{inverts};\n")
        handle.write(f"localparam [CHAINS-1:0] CHAIN_ON_RING = {chains}'b{clocks};\n")
    named = ("clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "test_mode", "scan_in", "scan_out")
    connections = []
    for port in module.port_order:
        if port in named:
            connections.append(f"    .{port}({port})")
        elif module.directions[port] == "input":
            connections.append(f"    .{port}('0)")
        else:
            connections.append(f"    .{port}()")
    with open(f"{folder}/scan_dut.vh", "w") as handle:
        handle.write(header)
        handle.write(f"{top} dut (\n" + ",\n".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist from scan_in to scan_out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="Verilog models that give the pin directions")
    parser.add_argument("--out", required=True, help="folder for the testbench includes")
    parser.add_argument("--exempt", default="reset_sync", help="pattern of plain flops that may stay off the chains")
    arguments = parser.parse_args()

    started = time.time()
    try:
        cells = read_cells(arguments.cells)
        modules = {}
        for path in arguments.netlist:
            with open(path) as handle:
                modules.update(Parser(handle.read(), path).modules())
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        top = modules[arguments.top]
        for port in ("scan_in", "scan_out", "clk", "ring_clk", "scan_en", "test_mode"):
            if port not in top.directions:
                raise NetlistError(f"{arguments.top} has no port {port}")
        chains = len(span(top.ranges.get("scan_in", (0, 0))))
        design = Design(modules, cells)
        design.elaborate(arguments.top)
        design.connect(arguments.top)
    except (NetlistError, OSError, ValueError) as error:
        print(f"trace: cannot read the netlist: {error}")
        return 1
    print(f"trace: {arguments.top} has {len(design.instances)} leaf cells and {chains} chains "
          f"(read in {time.time() - started:.1f} s)")

    results, exempted, failures = trace(design, chains,
                                        lambda chain: "ring_clk" if chain % 2 else "clk",
                                        re.compile(arguments.exempt))
    print("trace: chain  clock     length  inverts  partitions  first flop / last flop")
    for result in results:
        blocks = ",".join(result["blocks"]) or "-"
        print(f"trace: {result['chain']:5d}  {result['clock']:8s}  {result['length']:6d}  {result['inverts']:7d}  "
              f"{blocks:10s}  {result['first']} / {result['last']}")
    print(f"trace: {sum(result['length'] for result in results)} flops on chains, "
          f"{len(exempted)} reset synchronizer flops left off: {' '.join(exempted)}")
    for failure in failures:
        print(f"trace: ERROR {failure}")
    if failures or len(results) != chains:
        print("trace: FAIL")
        return 1
    write_includes(arguments.out, arguments.top, top, results)
    print(f"trace: wrote {arguments.out}/scan_chains.vh and scan_dut.vh")
    print("trace: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
