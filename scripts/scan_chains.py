#!/usr/bin/env python3
"""Trace the scan chains of a routed netlist and write their lengths and polarity for the scan testbench."""

import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []
        self.parent = {}

    # nets joined by assign statements
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction for bit in self.bits(port)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", "", text)
    return [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(text)]


def constant_bits(text):
    size, _, value = text.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join(format(int(d, 16), "04b") if d not in "xXzZ?" else d * 4 for d in digits)
    elif base == "o":
        binary = "".join(format(int(d, 8), "03b") for d in digits)
    else:
        binary = format(int(digits), "b")
    width = int(size) if size else len(binary)
    binary = binary.rjust(width, "0")[-width:]
    return [f"1'b{b}" for b in binary]


class Parser:
    def __init__(self, items):
        self.items = items
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if expected is not None and item != expected:
            raise NetlistError(f"expected '{expected}', found '{item}'")
        self.at += 1
        return item

    def range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            result = []
            while True:
                result += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return result
        if self.peek() == ")":
            return []
        name = self.take()
        if "'" in name:
            return constant_bits(name)
        if self.peek() == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return module.bits(name)

    def until(self, stop):
        while self.peek() != stop:
            self.take()
        self.take(stop)


def parse(path, modules):
    parser = Parser(tokens(Path(path).read_text()))
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        if parser.peek() == "(":
            parser.take("(")
            while parser.peek() != ")":
                item = parser.take()
                if item not in (",", "input", "output", "inout", "wire", "logic"):
                    module.ports.append(item)
            parser.take(")")
        parser.take(";")
        while parser.peek() != "endmodule":
            word = parser.take()
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = parser.range() if parser.peek() == "[" else None
                while True:
                    name = parser.take()
                    if width:
                        module.widths[name] = width
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if parser.take() == ";":
                        break
            elif word == "assign":
                left = parser.expression(module)
                parser.take("=")
                right = parser.expression(module)
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                module.aliases += list(zip(left, right))
            elif parser.peek() in ("(", "#"):
                raise NetlistError(f"{module.name}: unexpected statement at '{word}'")
            else:
                name = parser.take()
                pins = {}
                parser.take("(")
                while parser.peek() != ")":
                    if parser.take() == ",":
                        continue
                    pin = parser.take()
                    parser.take("(")
                    pins[pin] = parser.expression(module)
                    parser.take(")")
                parser.take(")")
                parser.take(";")
                module.instances[name] = (word, pins)
        parser.take("endmodule")
        for left, right in module.aliases:
            module.join(left, right)
        modules[module.name] = module


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.invert = 0
        self.clocks = set()
        self.flops = []


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.done = {}

    def connectivity(self, module):
        loads = {}
        drivers = {}
        for name, (master, pins) in module.instances.items():
            sub = self.modules.get(master)
            for pin, nets in pins.items():
                if sub:
                    sub_bits = sub.bits(pin)
                    direction = sub.directions.get(pin)
                else:
                    sub_bits = [pin] * len(nets)
                    direction = "output" if pin in OUTPUT_PINS else "input"
                for net, sub_bit in zip(nets, sub_bits):
                    if net.startswith("1'b"):
                        continue
                    net = module.find(net)
                    if direction == "output":
                        drivers[net] = (name, sub_bit)
                    else:
                        loads.setdefault(net, []).append((name, sub_bit))
        return loads, drivers

    def net_of(self, module, instance, pin):
        master, pins = module.instances[instance]
        sub = self.modules.get(master)
        if sub:
            for net, bit in zip(pins.get(pin.split("[")[0], []), sub.bits(pin.split("[")[0])):
                if bit == pin:
                    return module.find(net)
            return None
        nets = pins.get(pin)
        return module.find(nets[0]) if nets and not nets[0].startswith("1'b") else None

    def clock_root(self, module, drivers, net, depth=0):
        if net is None or depth > 64:
            return None
        for port in module.port_bits("input"):
            if module.find(port) == net:
                return port
        if net not in drivers:
            return None
        instance, _ = drivers[net]
        master = module.instances[instance][0]
        if BUFFER.match(master) or INVERTER.match(master):
            return self.clock_root(module, drivers, self.net_of(module, instance, "A"), depth + 1)
        if CLOCK_GATE.match(master):
            return self.clock_root(module, drivers, self.net_of(module, instance, "CLK"), depth + 1)
        return None

    def next_stops(self, module, loads, outputs, net, invert):
        """Scan flops, block chains and scan outputs that a net reaches through buffers and inverters."""
        stops = []
        seen = set()
        todo = [(net, invert)]
        while todo:
            net, invert = todo.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in outputs:
                stops.append(("out", outputs[net], invert))
            for instance, pin in loads.get(net, []):
                master = module.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    stops.append(("flop", instance, invert))
                elif master in self.modules and pin.startswith("scan_in["):
                    stops.append(("block", (instance, int(pin[8:-1])), invert))
                elif BUFFER.match(master) and pin == "A":
                    todo.append((self.net_of(module, instance, "X"), invert))
                elif INVERTER.match(master) and pin == "A":
                    todo.append((self.net_of(module, instance, "Y"), invert ^ 1))
        return stops

    def trace(self, name):
        if name in self.done:
            return self.done[name]
        module = self.modules[name]
        loads, drivers = self.connectivity(module)
        outputs = {}
        for bit in module.port_bits("output"):
            if bit.startswith("scan_out["):
                outputs[module.find(bit)] = int(bit[9:-1])
        scan_ins = [bit for bit in module.port_bits("input") if bit.startswith("scan_in[")]
        problems = []
        chains = []
        members = set()
        for bit in sorted(scan_ins, key=lambda b: int(b[8:-1])):
            chain = Chain(int(bit[8:-1]))
            chains.append(chain)
            stops = self.next_stops(module, loads, outputs, module.find(bit), 0)
            while True:
                steps = [s for s in stops if s[0] != "out"]
                ends = [s for s in stops if s[0] == "out"]
                if len(steps) > 1 or (steps and ends):
                    problems.append(f"chain {chain.index} forks after {chain.flops[-1] if chain.flops else bit}: "
                                    + ", ".join(str(s[1]) for s in stops))
                    break
                if not steps:
                    if not ends:
                        problems.append(f"chain {chain.index} stops after {chain.flops[-1] if chain.flops else bit}"
                                        " and reaches no scan output")
                    elif ends[0][1] != chain.index:
                        problems.append(f"chain {chain.index} ends on scan_out[{ends[0][1]}]")
                    else:
                        chain.invert = ends[0][2]
                    break
                kind, where, invert = steps[0]
                if where in members:
                    problems.append(f"chain {chain.index} loops back to {where}")
                    break
                members.add(where)
                if kind == "flop":
                    chain.flops.append(where)
                    chain.length += 1
                    chain.clocks.add(self.clock_root(module, drivers, self.net_of(module, where, "CLK")))
                    stops = self.next_stops(module, loads, outputs, self.net_of(module, where, "Q"), invert)
                    stops += self.next_stops(module, loads, outputs, self.net_of(module, where, "Q_N"), invert ^ 1)
                else:
                    instance, index = where
                    master = module.instances[instance][0]
                    inner = self.trace(master)[index]
                    chain.flops.append(f"{instance}.scan_in[{index}]")
                    chain.length += inner.length
                    for clock in inner.clocks:
                        chain.clocks.add(self.clock_root(module, drivers, self.net_of(module, instance, clock)))
                    stops = self.next_stops(module, loads, outputs,
                                            self.net_of(module, instance, f"scan_out[{index}]"),
                                            invert ^ inner.invert)
        for chain in chains:
            if len(chain.clocks) != 1 or None in chain.clocks:
                problems.append(f"chain {chain.index} clocks: {sorted(map(str, chain.clocks))}")
        loose = sorted(instance for instance, (master, _) in module.instances.items()
                       if SCAN_FLOP.match(master) and instance not in members and not instance.startswith("spare_"))
        if loose:
            problems.append(f"{len(loose)} scan flops in no chain, such as {loose[0]}")
        if problems:
            raise NetlistError(f"{name}: " + f"\n{name}: ".join(problems))
        self.done[name] = chains
        return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlist files, the level's own first")
    parser.add_argument("--top", help="module to trace (default: the first module of the first file)")
    parser.add_argument("-o", "--out", required=True, help="chain file for the testbench")
    args = parser.parse_args()

    modules = {}
    first = None
    try:
        for path in args.netlists:
            before = set(modules)
            parse(path, modules)
            if first is None:
                first = next((m for m in modules if m not in before), None)
        top = args.top or first
        chains = Tracer(modules).trace(top)
    except NetlistError as error:
        print(f"SCAN CHAINS FAIL {error}", file=sys.stderr)
        return 1

    lines = [f"chain {c.index} length {c.length} invert {c.invert} clock {next(iter(c.clocks))}" for c in chains]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    by_clock = {}
    for chain in chains:
        by_clock.setdefault(next(iter(chain.clocks)), []).append(chain.length)
    inverted = [str(c.index) for c in chains if c.invert]
    print(f"{top}: {len(chains)} chains, {sum(c.length for c in chains)} flops, longest "
          f"{max(c.length for c in chains)}; "
          + ", ".join(f"{clock} {len(v)} chains" for clock, v in sorted(by_clock.items()))
          + f"; inverting: {', '.join(inverted) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
