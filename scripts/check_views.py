#!/usr/bin/env python3
"""Compare a level's Liberty timing model with the timing measured at its ports in the routed layout."""

import argparse
import re
import sys
from pathlib import Path

SPACE = re.compile(r'\s*')
TOKEN = re.compile(r'(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-!\[\]$]+)|([(){}:;,])|(\\\n)|(\\))', re.S)


class LibertyError(Exception):
    pass


def tokens(text):
    position = 0
    line = 1
    while True:
        space = SPACE.match(text, position)
        line += text.count("\n", position, space.end())
        position = space.end()
        if position >= len(text):
            return
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"line {line}: cannot read {text[position:position + 40]!r}")
        line += text.count("\n", position, match.end())
        position = match.end()
        comment, string, word, mark, _, _ = match.groups()
        if comment:
            continue
        if string is not None:
            yield line, "string", string[1:-1]
        elif word is not None:
            yield line, "word", word
        elif mark is not None:
            yield line, mark, mark


def parse_liberty(text):
    """Nested groups as dicts: {type, args, attrs, groups}."""
    stream = [token for token in tokens(text) if token[1] != "\\"]
    index = 0

    def take(kind=None):
        nonlocal index
        if index >= len(stream):
            raise LibertyError("unexpected end of file")
        token = stream[index]
        if kind and token[1] != kind:
            raise LibertyError(f"line {token[0]}: expected {kind}, found {token[2]!r}")
        index += 1
        return token

    def group_body(group):
        while True:
            if index >= len(stream):
                raise LibertyError(f"group {group['type']} is not closed")
            if stream[index][1] == "}":
                take("}")
                return group
            line, kind, name = take()
            if kind != "word":
                raise LibertyError(f"line {line}: expected a name, found {name!r}")
            if stream[index][1] == ":":
                take(":")
                parts = []
                while stream[index][1] != ";":
                    parts.append(take()[2])
                take(";")
                group["attrs"][name] = " ".join(parts)
            elif stream[index][1] == "(":
                take("(")
                args = []
                while stream[index][1] != ")":
                    token = take()
                    if token[1] != ",":
                        args.append(token[2])
                take(")")
                if stream[index][1] == "{":
                    take("{")
                    group["groups"].append(group_body({"type": name, "args": args, "attrs": {}, "groups": []}))
                else:
                    take(";")
                    group["attrs"].setdefault(name, args)
            else:
                raise LibertyError(f"line {line}: {name} is neither an attribute nor a group")

    library = {"type": "root", "args": [], "attrs": {}, "groups": []}
    line, kind, name = take("word")
    take("(")
    args = [take()[2]]
    take(")")
    take("{")
    top = group_body({"type": name, "args": args, "attrs": {}, "groups": []})
    if index != len(stream):
        raise LibertyError(f"line {stream[index][0]}: text after the library")
    library["groups"].append(top)
    return top


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def table_value(table, templates, point):
    """The table at a point of {variable: value}, interpolated linearly along each index."""
    template = templates.get(table["args"][0] if table["args"] else "scalar")
    values = [numbers(row) for row in table["attrs"]["values"]]
    if template is None:
        if table["args"] and table["args"][0] != "scalar":
            raise LibertyError(f"unknown template {table['args'][0]}")
        return values[0][0]
    variables = [template["attrs"].get(f"variable_{axis}") for axis in (1, 2) if f"variable_{axis}" in template["attrs"]]
    indices = []
    for axis, variable in enumerate(variables, start=1):
        index = table["attrs"].get(f"index_{axis}") or template["attrs"].get(f"index_{axis}")
        if index is None or variable not in point:
            raise LibertyError(f"no index or point for {variable}")
        indices.append(numbers(index[0]))

    def along(axis_values, x):
        if len(axis_values) == 1:
            return 0, 0, 0.0
        for low in range(len(axis_values) - 1):
            if x <= axis_values[low + 1] or low == len(axis_values) - 2:
                high = low + 1
                return low, high, (x - axis_values[low]) / (axis_values[high] - axis_values[low])

    if len(variables) == 1:
        row = values[0] if len(values) == 1 else [row[0] for row in values]
        low, high, share = along(indices[0], point[variables[0]])
        return row[low] + share * (row[high] - row[low])
    low1, high1, share1 = along(indices[0], point[variables[0]])
    low2, high2, share2 = along(indices[1], point[variables[1]])
    first = values[low1][low2] + share2 * (values[low1][high2] - values[low1][low2])
    second = values[high1][low2] + share2 * (values[high1][high2] - values[high1][low2])
    return first + share1 * (second - first)


def model_figures(path, load):
    """{port: {clock: {figure: {edge: ns}}}} of the library's one cell, at zero slews and the given external load."""
    library = parse_liberty(path.read_text())
    templates = {group["args"][0]: group for group in library["groups"] if group["type"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells, expected one")
    pins = []
    for group in cells[0]["groups"]:
        if group["type"] == "pin":
            pins.append(group)
        elif group["type"] == "bus":
            pins.extend(inner for inner in group["groups"] if inner["type"] == "pin")
    figures = {}
    for pin in pins:
        name = pin["args"][0]
        # An output's own wire is its pin capacitance, and the tables count it with the external load.
        point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                 "total_output_net_capacitance": load + float(pin["attrs"].get("capacitance", "0"))}
        for timing in (group for group in pin["groups"] if group["type"] == "timing"):
            kind = timing["attrs"].get("timing_type", "")
            clock = timing["attrs"].get("related_pin", "").strip('"')
            tables = {group["type"]: table_value(group, templates, point) for group in timing["groups"]}
            arcs = figures.setdefault(name, {}).setdefault(clock, {})
            check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            launch = re.fullmatch(r"(rising|falling)_edge", kind)
            if check:
                value = max(tables[key] for key in ("rise_constraint", "fall_constraint") if key in tables)
                arcs.setdefault(check.group(1), {})[check.group(2)] = value
            elif launch:
                delays = [tables[key] for key in ("cell_rise", "cell_fall") if key in tables]
                if "sdf_cond" in timing["attrs"]:
                    arcs.setdefault("early", {})[launch.group(1)] = min(delays)
                else:
                    arcs.setdefault("late", {})[launch.group(1)] = max(delays)
    return figures


def binding_arc(figure, arcs, period, scale):
    """The edge that binds, its arc and the arc's offset from the rising edge at zero.

    Input delays and clock-to-output times count from the rising edge, so an arc of the
    falling edge is moved by half a period."""
    offset = {"rising": 0.0, "falling": period / 2.0}
    if figure == "setup":
        capture = {"rising": period, "falling": period / 2.0}
        edge = min(arcs, key=lambda edge: capture[edge] - arcs[edge])
        return edge, arcs[edge], capture[edge]
    if figure == "hold":
        edge = min(arcs, key=lambda edge: offset[edge] - arcs[edge])
        return edge, arcs[edge], offset[edge]
    pick = max if figure == "late" else min
    edge = pick(arcs, key=lambda edge: offset[edge] + arcs[edge] * scale)
    return edge, arcs[edge] * scale, offset[edge]


def measured_figures(path):
    """{port: (clock, period, {setup, hold: slack} or {late, early: arrival})} from the port timing report."""
    periods = {}
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split()
        try:
            if fields[0] == "clock" and len(fields) == 3:
                periods[fields[1]] = float(fields[2])
                continue
            if fields[0] == "input" and len(fields) == 5:
                values = {"setup": float(fields[3]), "hold": float(fields[4])}
            elif fields[0] == "output" and len(fields) == 7:
                arrivals = [float(value) for value in fields[3:]]
                values = {"late": max(arrivals[:2]), "early": min(arrivals[2:])}
            else:
                raise ValueError
            figures[fields[1]] = (fields[2], periods[fields[2]], values)
        except (ValueError, KeyError, IndexError):
            raise LibertyError(f"{path}:{number}: cannot read {line!r}")
        if any(abs(value) > 1e6 for value in values.values()):
            raise LibertyError(f"{path}:{number}: {fields[1]} is unconstrained")
    return figures


def sdc_settings(path):
    text = path.read_text()
    derates = dict(re.findall(r"set_timing_derate -(early|late) ([0-9.]+) -cell_delay", text))
    load = re.search(r"set_load ([0-9.]+) \[all_outputs\]", text)
    if set(derates) != {"early", "late"} or not load:
        raise LibertyError(f"{path}: no cell derates or output load")
    return float(derates["early"]), float(derates["late"]), float(load.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", type=Path, required=True, help="constraints with the derates and output load")
    # Half the hold uncertainty: a model off by this much still leaves the reader 25 ps of its margin.
    parser.add_argument("--tolerance-ps", type=float, default=25.0)
    parser.add_argument("pairs", nargs="+", metavar="LIB=REPORT", help="a Liberty view and its port timing report")
    args = parser.parse_args()

    status = 0
    for pair in args.pairs:
        lib, _, report = pair.partition("=")
        try:
            early_derate, late_derate, load = sdc_settings(args.sdc)
            model = model_figures(Path(lib), load)
            measured = measured_figures(Path(report))
        except (OSError, LibertyError) as error:
            print(f"FAIL {lib}: {error}")
            status = 1
            continue
        if not measured:
            print(f"FAIL {lib}: no ports in {report}")
            status = 1
            continue

        # The reader derates the model's arcs as cell delays, while the checks hold the derates already.
        scale = {"late": late_derate, "early": early_derate}
        worst = (0.0, "")
        misses = []
        for port, (clock, period, flat) in sorted(measured.items()):
            arcs = model.get(port, {}).get(clock, {})
            for figure, value in flat.items():
                if not arcs.get(figure):
                    misses.append(f"{port}: no {figure} arc to {clock}")
                    continue
                edge, expected, offset = binding_arc(figure, arcs[figure], period, scale.get(figure, 1.0))
                # slack back to a check value, or arrival back to a clock-to-output time
                if figure == "setup" or figure == "hold":
                    value = offset - value
                else:
                    value = value - offset
                difference = expected - value
                if abs(difference) > args.tolerance_ps / 1000.0:
                    misses.append(f"{port} {figure} ({edge} edge): model {expected:.3f} ns, layout {value:.3f} ns")
                if abs(difference) > abs(worst[0]):
                    worst = (difference, f"{port} {figure}")
        verdict = "FAIL" if misses else "PASS"
        print(f"{verdict} {lib}: {len(measured)} ports, worst model - layout {worst[0] * 1000:+.0f} ps at {worst[1]}")
        for miss in misses[:10]:
            print(f"  {miss}")
        if len(misses) > 10:
            print(f"  and {len(misses) - 10} more")
        status |= bool(misses)
    return status


if __name__ == "__main__":
    sys.exit(main())
