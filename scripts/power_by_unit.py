#!/usr/bin/env python3
"""Total the sign-off power of one level by design unit and by class of cell."""

# A cell is given to a unit by the first of these rules that applies:
#   1. Fill, decap, antenna and tie cells (no input or no output pin) go to "physical cells".
#   2. clkbuf_* and clkload* cells, and buffers and inverters whose output reaches only clock pins
#      (through other such buffers), go to "clock network". Clock gates stay in their own unit
#      and show as the class "clock gate".
#   3. A cell whose name starts with a prefix of the units file goes to that unit (longest prefix wins).
#   4. Any other cell goes to the unit that owns most of the registers, macros, named cells and
#      output ports ("ports") found forward from its output through anonymous combinational cells.
#      A tie goes to the unit that wins the same search backward from its inputs, else "unattributed".

import argparse
import json
import math
import re
import sys
import time
from collections import Counter
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["sequential", "combinational", "clock gate", "macro", "physical"]
CLOCK_NAME = re.compile(r"^(clkbuf|clkload)")
PHYSICAL = "physical cells"
CLOCK = "clock network"
PORTS = "ports"
UNATTRIBUTED = "unattributed"
TOLERANCE_W = 1e-6

# The search gives up at this many levels or cells to bound the run time. Few cones of
# either level come near it, and those are judged by the endpoints found so far.
SEARCH_LEVELS = 50
SEARCH_CELLS = 20000

FIGURES = [
    ("power_mw", "total"),
    ("internal_power_mw", "internal"),
    ("switching_power_mw", "switching"),
    ("leakage_power_mw", "leakage"),
    ("clock_power_mw", "clock network and clock gates"),
    ("sequential_power_mw", "sequential"),
    ("combinational_power_mw", "combinational and physical, less the clock network"),
    ("macro_power_mw", "macro"),
]


class InputError(Exception):
    pass


class LibertyCell:
    def __init__(self):
        self.directions = {}
        self.clocks = set()
        self.functions = {}
        self.sequential = False
        self.clock_gate = False

    def pins(self, direction):
        return [pin for pin, found in self.directions.items() if found == direction]


# Liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')


def read_liberty(path, cells):
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    stack = []
    cell = pin = None
    found = 0
    for match in LIBERTY_TOKEN.finditer(text):
        group, name, close, key, value = match.groups()
        if group:
            name = name.strip().strip('"')
            if group == "cell" and len(stack) == 1:
                cell = cells.setdefault(name, LibertyCell())
                found += 1
            elif cell and len(stack) == 2 and group in ("pin", "bus"):
                pin = [re.sub(r"\[.*", "", part.strip().strip('"')) for part in name.split(",")]
            elif cell and len(stack) == 2 and group in ("ff", "latch", "ff_bank", "latch_bank"):
                cell.sequential = True
            stack.append(group)
        elif close:
            if not stack:
                raise InputError(f"{path}: unbalanced braces")
            stack.pop()
            if len(stack) == 2:
                pin = None
            elif len(stack) == 1:
                cell = None
        elif cell and len(stack) == 2 and key == "clock_gating_integrated_cell":
            cell.clock_gate = True
        elif cell and pin and len(stack) == 3:
            value = value.strip('"').strip()
            for name in pin:
                if key == "direction":
                    cell.directions[name] = value
                elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                    cell.clocks.add(name)
                elif key == "function":
                    cell.functions[name] = value
    if stack:
        raise InputError(f"{path}: unbalanced braces")
    if not found:
        raise InputError(f"{path}: no cell groups")


def cell_class(cell):
    if cell is None:
        return "macro"
    if cell.clock_gate:
        return "clock gate"
    if cell.sequential:
        return "sequential"
    inputs, outputs = cell.pins("input"), cell.pins("output")
    if not inputs or not outputs:
        return "physical"
    if not any(pin in cell.functions for pin in outputs):
        return "macro"
    return "combinational"


def is_buffer(cell):
    inputs, outputs = cell.pins("input"), cell.pins("output")
    if len(inputs) != 1 or len(outputs) != 1 or cell.sequential or cell.clock_gate:
        return False
    function = re.sub(r"[\s()]", "", cell.functions.get(outputs[0], ""))
    return function in (inputs[0], "!" + inputs[0], inputs[0] + "'")


# Verilog netlist

VERILOG_TOKEN = re.compile(r"\\(\S+)|(\d*'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "wand", "wor", "supply0", "supply1", "reg"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


def tokenize(path):
    try:
        text = path.read_text(errors="replace")
    except OSError as error:
        raise InputError(f"{path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for escaped, constant, identifier, number, mark in VERILOG_TOKEN.findall(text):
        if escaped:
            tokens.append(("name", escaped))
        elif identifier:
            tokens.append(("name", identifier))
        elif constant:
            tokens.append(("constant", constant))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("mark", mark))
    return tokens


def read_netlist(path):
    tokens = tokenize(path)
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take(kind=None, text=None):
        nonlocal position
        token = peek()
        if token[0] == "end" or (kind and token[0] != kind) or (text and token[1] != text):
            raise InputError(f"{path}: expected {text or kind}, found {token[1] or 'the end'} (token {position})")
        position += 1
        return token[1]

    def bits(name):
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)]
        return [name]

    def expression():
        kind, text = peek()
        if kind == "mark" and text == "{":
            take()
            nets = []
            while True:
                if peek()[0] == "number" and position + 1 < len(tokens) and tokens[position + 1][1] == "{":
                    count = int(take())
                    nets.extend(expression() * count)
                else:
                    nets.extend(expression())
                if peek()[1] == ",":
                    take()
                    continue
                take("mark", "}")
                return nets
        if kind in ("constant", "number"):
            take()
            return []
        if kind == "name":
            name = take()
            if peek()[1] != "[":
                return bits(name)
            take()
            high = int(take("number"))
            low = high
            if peek()[1] == ":":
                take()
                low = int(take("number"))
            take("mark", "]")
            step = 1 if high >= low else -1
            return [f"{name}[{index}]" for index in range(high, low - step, -step)]
        return []

    while position < len(tokens):
        kind, word = peek()
        if kind != "name":
            raise InputError(f"{path}: unexpected {word} (token {position})")
        if word == "module":
            take()
            if netlist.module:
                raise InputError(f"{path}: more than one module, and a flat netlist is expected")
            netlist.module = take("name")
            while take() != ";":
                pass
        elif word == "endmodule":
            take()
        elif word in DECLARATIONS:
            take()
            span = None
            if peek()[1] == "[":
                take()
                high = int(take("number"))
                take("mark", ":")
                low = int(take("number"))
                take("mark", "]")
                span = (high, low)
            while True:
                name = take("name")
                if span:
                    netlist.ranges[name] = span
                if word in ("input", "output", "inout"):
                    for bit in bits(name):
                        netlist.ports[bit] = word
                if peek()[1] == ",":
                    take()
                    continue
                take("mark", ";")
                break
        elif word == "assign":
            take()
            left = expression()
            take("mark", "=")
            right = expression()
            take("mark", ";")
            netlist.aliases.extend(zip(left, right))
        else:
            cell = take()
            if peek()[1] == "#":
                take()
                take("mark", "(")
                depth = 1
                while depth:
                    mark = take()
                    depth += {"(": 1, ")": -1}.get(mark, 0)
            name = take("name")
            take("mark", "(")
            connections = []
            while peek()[1] != ")":
                take("mark", ".")
                pin = take("name")
                take("mark", "(")
                nets = expression() if peek()[1] != ")" else []
                take("mark", ")")
                connections.append((pin, nets))
                if peek()[1] == ",":
                    take()
            take("mark", ")")
            take("mark", ";")
            if name in netlist.instances:
                raise InputError(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (cell, connections)
    if not netlist.module:
        raise InputError(f"{path}: no module")
    return netlist


# Power report and units

def read_instances(path):
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        raise InputError(f"{path}: the header must be {' '.join(HEADER)}")
    rows = {}
    faults = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError("expected 6 fields")
            watts = [float(field) for field in fields[2:]]
            if not all(math.isfinite(value) for value in watts):
                raise ValueError("a value is not finite")
            if abs(sum(watts[:3]) - watts[3]) > 1e-12 + 1e-6 * abs(watts[3]):
                raise ValueError("internal, switching and leakage do not add up to the total")
            if fields[0] in rows:
                raise ValueError(f"{fields[0]} appears twice")
        except ValueError as error:
            faults.append(f"line {number}: {error}")
            continue
        rows[fields[0]] = (fields[1], watts)
    if faults:
        raise InputError(f"{path}: {len(faults)} of its lines do not parse ({'; '.join(faults[:3])})")
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_units(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error}")
    units = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not fields[1].strip():
            raise InputError(f"{path} line {number}: expected a prefix and a unit, separated by a tab")
        units.append((fields[0], fields[1].strip()))
    if not units:
        raise InputError(f"{path}: no units")
    return sorted(units, key=lambda unit: -len(unit[0]))


def read_figures(path):
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no figures ({error})")
    missing = [key for key, _ in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise InputError(f"{path}: the figures lack {', '.join(missing)}")
    return figures


# Connectivity

class Graph:
    def __init__(self, names, netlist, library):
        self.names = names
        self.index = {name: number for number, name in enumerate(names)}
        count = len(names)
        self.outputs = [[] for _ in range(count)]
        self.inputs = [[] for _ in range(count)]
        self.loads = []
        self.drivers = []
        self.input_port = []
        self.output_port = []
        self.net_index = {}

        parent = {}

        def root(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for left, right in netlist.aliases:
            parent[root(left)] = root(right)

        def net_of(net):
            net = root(net) if net in parent else net
            if net not in self.net_index:
                self.net_index[net] = len(self.loads)
                self.loads.append([])
                self.drivers.append([])
                self.input_port.append(False)
                self.output_port.append(False)
            return self.net_index[net]

        for port, direction in netlist.ports.items():
            net = net_of(port)
            if direction in ("input", "inout"):
                self.input_port[net] = True
            if direction in ("output", "inout"):
                self.output_port[net] = True
        for name, number in self.index.items():
            cell_name, connections = netlist.instances[name]
            cell = library.get(cell_name)
            for pin, nets in connections:
                direction = cell.directions.get(pin, "input") if cell else "input"
                clock = pin in cell.clocks if cell else "clk" in pin.lower()
                for net in map(net_of, nets):
                    if direction == "output":
                        self.outputs[number].append(net)
                        self.drivers[net].append(number)
                    else:
                        self.inputs[number].append(net)
                        self.loads[net].append((number, clock))


def clock_only(graph, buffers, physical):
    known = {}

    def reaches(cell):
        if cell in known:
            return known[cell]
        known[cell] = False
        clocked = False
        for net in graph.outputs[cell]:
            if graph.output_port[net]:
                return False
            for load, clock in graph.loads[net]:
                if clock or (buffers[load] and reaches(load)):
                    clocked = True
                elif not physical[load]:
                    return False
        known[cell] = clocked
        return clocked

    return {cell for cell in range(len(graph.names)) if buffers[cell] and reaches(cell)}


def search(graph, start, forward, unit_of, through):
    votes = Counter()
    seen = {start}
    port_nets = set()
    frontier = [start]
    level = 0
    while frontier and level < SEARCH_LEVELS and len(seen) < SEARCH_CELLS:
        level += 1
        reached = []
        for cell in frontier:
            for net in graph.outputs[cell] if forward else graph.inputs[cell]:
                port = graph.output_port[net] if forward else graph.input_port[net]
                if port and net not in port_nets:
                    port_nets.add(net)
                    votes[PORTS] += 1
                for other in (load for load, _ in graph.loads[net]) if forward else graph.drivers[net]:
                    if other in seen:
                        continue
                    seen.add(other)
                    if unit_of[other] == PHYSICAL:
                        continue
                    if unit_of[other]:
                        votes[unit_of[other]] += 1
                    elif through[other]:
                        reached.append(other)
        frontier = reached
    return votes, bool(frontier)


def leaders(votes):
    if not votes:
        return []
    most = max(votes.values())
    return sorted(unit for unit, count in votes.items() if count == most)


# Tables

def milliwatts(values, places=3):
    value = math.fsum(values) * 1e3
    return f"{value if round(value, places) else 0.0:.{places}f}"


def table_rows(order, grand_total):
    header = ["unit", "cells", "internal", "switching", "leakage", "total", "share %"] + CLASSES
    rows = []
    for unit, entry in order:
        share = 100 * math.fsum(entry["total"]) / grand_total if grand_total else 0.0
        rows.append([unit, str(entry["cells"])]
                    + [milliwatts(entry[key]) for key in ("internal", "switching", "leakage", "total")]
                    + [f"{share:.1f}"] + [milliwatts(entry[key]) for key in CLASSES])
    return header, rows


def plain_table(header, rows, total=True):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]

    def line(row):
        return "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                         for column, (cell, width) in enumerate(zip(row, widths)))

    rule = "  ".join("-" * width for width in widths)
    if not total:
        return "\n".join([line(header), rule] + [line(row) for row in rows])
    return "\n".join([line(header), rule] + [line(row) for row in rows[:-1]] + [rule, line(rows[-1])])


def rst_table(header, rows, title):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append("   * - " + row[0])
        text.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", type=Path, required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--netlist", type=Path, required=True, help="routed Verilog netlist of the same level")
    parser.add_argument("--liberty", type=Path, action="append", required=True)
    parser.add_argument("--units", type=Path, required=True, help="instance prefix and unit, tab-separated")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText table")
    parser.add_argument("--tsv", type=Path)
    parser.add_argument("--report", type=Path, help="report.json of the sign-off run, for its power figures")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        rows = read_instances(args.instances)
        units = read_units(args.units)
        figures = read_figures(args.report) if args.report else None
        library = {}
        for path in args.liberty:
            read_liberty(path, library)
        netlist = read_netlist(args.netlist)

        # same design in both files
        family = {name.split("_")[0] + "_" for name, cell in library.items() if cell_class(cell) != "macro"}
        classes = {}
        for name, (cell, _) in rows.items():
            if cell not in library and any(cell.startswith(prefix) for prefix in family):
                raise InputError(f"no Liberty has the cell {cell} of {name}")
            classes[name] = cell_class(library.get(cell))
        missing = [name for name in rows if name not in netlist.instances and classes[name] != "physical"]
        if missing:
            raise InputError(f"{len(missing)} instances of {args.instances} are not in {args.netlist}, first {', '.join(missing[:3])}")
        extra = [name for name, (cell, _) in netlist.instances.items()
                 if name not in rows and cell_class(library.get(cell)) != "physical"]
        if extra:
            raise InputError(f"{len(extra)} instances of {args.netlist} are not in {args.instances}, first {', '.join(extra[:3])}")
        changed = [name for name, (cell, _) in rows.items() if name in netlist.instances and netlist.instances[name][0] != cell]
        if changed:
            raise InputError(f"{len(changed)} instances have another cell in {args.netlist}, first {changed[0]}")
    except InputError as error:
        print(f"power_by_unit: {error}", file=sys.stderr)
        return 1

    names = [name for name in rows if name in netlist.instances]
    graph = Graph(names, netlist, library)
    cells = [library.get(netlist.instances[name][0]) for name in names]
    physical = [classes[name] == "physical" for name in names]
    buffers = [cell is not None and is_buffer(cell) for cell in cells]
    clock_tree = clock_only(graph, buffers, physical)

    # named cells
    unit_of = []
    for number, name in enumerate(names):
        if physical[number]:
            unit_of.append(PHYSICAL)
        elif CLOCK_NAME.match(name) or number in clock_tree:
            unit_of.append(CLOCK)
        else:
            unit_of.append(next((unit for prefix, unit in units if name.startswith(prefix)), None))
    through = [unit_of[number] is None and classes[name] == "combinational" for number, name in enumerate(names)]

    # anonymous cells
    decided = list(unit_of)
    counts = Counter()
    for number, unit in enumerate(unit_of):
        if unit:
            continue
        votes, capped = search(graph, number, True, unit_of, through)
        counts["capped"] += capped
        best = leaders(votes)
        if len(best) == 1:
            decided[number] = best[0]
            counts["forward"] += 1
            continue
        back, _ = search(graph, number, False, unit_of, through)
        best = leaders(back)
        if len(best) == 1:
            decided[number] = best[0]
            counts["driver side"] += 1
        else:
            decided[number] = UNATTRIBUTED
            counts[UNATTRIBUTED] += 1
    anonymous = sum(unit is None for unit in unit_of)
    assignment = dict(zip(names, decided))
    assignment.update({name: PHYSICAL for name in rows if name not in assignment})

    # totals
    def bucket():
        return {"cells": 0, "internal": [], "switching": [], "leakage": [], "total": []} | {key: [] for key in CLASSES}

    totals = {}
    grand = bucket()
    for name, (cell, watts) in rows.items():
        for entry in (totals.setdefault(assignment[name], bucket()), grand):
            entry["cells"] += 1
            for key, value in zip(("internal", "switching", "leakage", "total"), watts):
                entry[key].append(value)
            entry[classes[name]].append(watts[3])
    file_total = math.fsum(watts[3] for _, watts in rows.values())
    unit_total = math.fsum(math.fsum(entry["total"]) for entry in totals.values())
    if abs(unit_total - file_total) > TOLERANCE_W:
        print(f"power_by_unit: the units add up to {unit_total * 1e3:.6f} mW, the instances file to {file_total * 1e3:.6f} mW",
              file=sys.stderr)
        return 1

    # notes
    level = netlist.module
    order = sorted(totals.items(), key=lambda item: (-math.fsum(item[1]["total"]), item[0])) + [("total", grand)]
    header, table = table_rows(order, math.fsum(grand["total"]))
    lost = totals.get(UNATTRIBUTED, bucket())
    lost_mw = math.fsum(lost["total"]) * 1e3
    notes = [
        f"The table totals {args.instances} ({len(rows)} instances) in mW, attributed with {args.netlist}.",
        f"Of {anonymous} cells without a unit in their name, {counts['forward']} were given to the unit that owns most of the endpoints "
        f"their output reaches and {counts['driver side']} to the unit on their driver side, and {counts[UNATTRIBUTED]} "
        f"({lost_mw:.3f} mW, {100 * lost_mw / (file_total * 1e3) if file_total else 0:.2f} % of the total) stay unattributed. "
        f"{counts['capped']} forward searches stopped at {SEARCH_LEVELS} levels or {SEARCH_CELLS} cells.",
        f"The clock network holds {sum(unit == CLOCK for unit in unit_of)} buffers and inverters, "
        f"{len(clock_tree)} of them found by their loads.",
    ]
    unread = sorted({rows[name][0] for name, cell in zip(names, cells) if cell is None})
    if unread:
        notes.append(f"No Liberty was read for {', '.join(unread)}, so their instances count as macros. "
                     f"All their pins are taken as inputs, and those named like clk as clock pins.")
    idle = sorted(name for name in names if classes[name] == "macro" and rows[name][1][3] == 0)
    if idle:
        cell_names = sorted({rows[name][0] for name in idle})
        notes.append(f"The instances file gives {', '.join(idle)} ({', '.join(cell_names)}) no power. "
                     f"Sign-off adds the power of each from its own run, so that is missing here.")
    comparison = []
    if figures:
        ours = {
            "total": grand["total"],
            "internal": grand["internal"],
            "switching": grand["switching"],
            "leakage": grand["leakage"],
            "clock network and clock gates": totals.get(CLOCK, bucket())["total"] + grand["clock gate"],
            "sequential": grand["sequential"],
            "combinational and physical, less the clock network":
                grand["combinational"] + grand["physical"] + [-value for value in totals.get(CLOCK, bucket())["combinational"]],
            "macro": grand["macro"],
        }
        comparison = [[key, f"{figures[key]:.3f}", label, milliwatts(ours[label])] for key, label in FIGURES]
        gap = figures["power_mw"] - file_total * 1e3
        if abs(gap) > 1e-3:
            each = f", or {gap / len(idle):.3f} mW for each of the {len(idle)} instances without power" if idle else ""
            notes.append(f"The report's power_mw is {gap:.3f} mW above this table's total{each}.")

    # outputs
    title = f"Power of {level} by unit, in mW"
    plain = [title, "", plain_table(header, table), ""] + notes
    if comparison:
        plain += ["", plain_table(["sign-off figure", "mW", "this table", "mW"], comparison, total=False)]
    plain.append(f"\nRun time {time.monotonic() - started:.1f} s.")
    print("\n".join(plain))

    document = [title, "=" * len(title), "", rst_table(header, table, "Power by unit and class (mW)"), ""]
    document += [note + "\n" for note in notes]
    if comparison:
        document += [rst_table(["sign-off figure", "mW", "this table", "mW"], comparison, "Sign-off figures"), ""]
    try:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(document))
        if args.tsv:
            columns = ["internal", "switching", "leakage", "total"] + CLASSES
            lines = ["\t".join(["unit", "cells"] + [column.replace(" ", "_") + "_mw" for column in columns])]
            for unit, entry in order:
                lines.append("\t".join([unit, str(entry["cells"])] + [milliwatts(entry[column], 6) for column in columns]))
            args.tsv.write_text("\n".join(lines) + "\n")
    except OSError as error:
        print(f"power_by_unit: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
