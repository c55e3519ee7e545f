#!/usr/bin/env python3
"""Write the top's spare-cell map and pin map as CSV from the final DEFs of both levels."""

import argparse
import csv
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^(spare_\d+)_\S+$")
INTERFACES = [
    (re.compile(r"^dig(\d+)_"), "digitizer {}"),
    (re.compile(r"^res_"), "result"),
    (re.compile(r"^ring_(in|out)"), "ring"),
    (re.compile(r"^(tms|tdi|tdo|tdo_en|trst_n)$"), "TAP"),
    (re.compile(r"^(scan_in|scan_out|scan_en|test_mode)\b"), "scan"),
    (re.compile(r"^(rst_n|ring_rst_n)$"), "reset"),
    (re.compile(r"^(clk|ring_clk|tck)$"), "clock"),
    (re.compile(r"^(VDD|VSS)$"), "supply"),
]


class DefError(Exception):
    pass


def sections(path):
    """Units, die box and the statements of the COMPONENTS, PINS and NETS sections."""
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise DefError(f"{path}: no {name} section")
        found[name] = [statement.strip() for statement in match.group(1).split(";") if statement.strip()]
    return int(units.group(1)), [int(value) for value in die.groups()], found


def components(statements, path):
    placed = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement, re.S)
        if not match:
            if "UNPLACED" in statement:
                raise DefError(f"{path}: {statement.split()[1]} is not placed")
            raise DefError(f"{path}: cannot read {statement[:60]!r}")
        name, master, x, y, orient = match.groups()
        placed[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return placed


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+) ;", path.read_text(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def place_box(box, origin, orient, size):
    """A box of a block's own coordinates in its parent's, for the block placed at origin."""
    x1, y1, x2, y2 = box
    width, height = size
    mirror_x = orient in ("FN", "S")
    mirror_y = orient in ("FS", "S")
    if orient not in ("N", "FN", "S", "FS"):
        raise DefError(f"orientation {orient} is not handled")
    xs = [width - x if mirror_x else x for x in (x1, x2)]
    ys = [height - y if mirror_y else y for y in (y1, y2)]
    return origin[0] + min(xs), origin[1] + min(ys), origin[0] + max(xs), origin[1] + max(ys)


def driving(nets):
    """Instances that drive a net: a spare cell does once a metal-only change uses it."""
    return {inst for members in nets.values() for inst, pin in members if pin in ("X", "Y", "Q", "Q_N")}


def spare_rows(top, part, part_size, sizes, dbu_top, dbu_part, used_top, used_part):
    rows = []
    for name, (master, x, y, _) in sorted(top.items()):
        match = SPARE.match(name)
        if match:
            rows.append([match.group(1), name, master, f"{x / dbu_top:.3f}", f"{y / dbu_top:.3f}", "top", "",
                         "yes" if name in used_top else "no"])
    partitions = sorted(name for name, (master, *_) in top.items() if master == "psf_part")
    if not partitions:
        raise DefError("no partition instance in the top")
    for instance in partitions:
        _, px, py, orient = top[instance]
        for name, (master, x, y, _) in sorted(part.items()):
            match = SPARE.match(name)
            if not match:
                continue
            if master not in sizes:
                raise DefError(f"no LEF size for {master}")
            width, height = sizes[master]
            box = (x / dbu_part, y / dbu_part, x / dbu_part + width, y / dbu_part + height)
            x1, y1, _, _ = place_box(box, (px / dbu_top, py / dbu_top), orient, part_size)
            rows.append([f"{instance}/{match.group(1)}", f"{instance}/{name}", master, f"{x1:.3f}", f"{y1:.3f}",
                         "partition", instance, "yes" if name in used_part else "no"])
    return rows


def pins(statements):
    found = []
    for statement in statements:
        name = re.match(r"- (\S+)", statement).group(1)
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                           r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not direction or not ports:
            raise DefError(f"pin {name} has no direction or placed shape")
        for layer, x1, y1, x2, y2, x, y, orient in ports:
            if orient != "N":
                raise DefError(f"pin {name} has orientation {orient}")
            centre = ((int(x1) + int(x2)) / 2 + int(x), (int(y1) + int(y2)) / 2 + int(y))
            found.append((name.replace("\\", ""), direction.group(1).lower(), layer, centre))
    return found


def net_pins(statements):
    """{net: [(instance or PIN, pin)]} from the connections ahead of the routing."""
    nets = {}
    for statement in statements:
        head = statement.split("\n+", 1)[0].split(" + ", 1)[0]
        match = re.match(r"- (\S+)", head)
        if not match:
            raise DefError(f"cannot read net {statement[:60]!r}")
        nets[match.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    return nets


def fed_partition(pin, direction, nets, placed):
    """The partition that a port's net reaches, through port and hold buffers."""
    by_connection = {}
    for net, connections in nets.items():
        for connection in connections:
            by_connection.setdefault(connection, []).append(net)
    start = by_connection.get(("PIN", pin), [])
    seen = set(start)
    queue = list(start)
    while queue:
        net = queue.pop()
        for instance, port in nets[net]:
            if instance == "PIN":
                continue
            master = placed.get(instance, ("",))[0]
            if master == "psf_part":
                return instance
            if not re.match(r"sg13g2_(buf|dlygate)", master):
                continue
            onward = "X" if direction == "input" else "A"
            if port == onward:
                continue
            for next_net in by_connection.get((instance, onward), []):
                if next_net not in seen:
                    seen.add(next_net)
                    queue.append(next_net)
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, required=True, help="the top's final DEF")
    parser.add_argument("--part", type=Path, required=True, help="the partition's final DEF")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell LEF, for the spares' sizes")
    parser.add_argument("--spares", type=Path, required=True)
    parser.add_argument("--pins", type=Path, required=True)
    args = parser.parse_args()

    generator = f"# generated-by: scripts/handoff_maps.py from {args.top} and {args.part}"
    try:
        dbu_top, die, top = sections(args.top)
        dbu_part, part_die, part = sections(args.part)
        placed = components(top["COMPONENTS"], args.top)
        part_placed = components(part["COMPONENTS"], args.part)
        part_size = ((part_die[2] - part_die[0]) / dbu_part, (part_die[3] - part_die[1]) / dbu_part)
        nets = net_pins(top["NETS"])
        spares = spare_rows(placed, part_placed, part_size, cell_sizes(args.lef), dbu_top, dbu_part,
                            driving(nets), driving(net_pins(part["NETS"])))

        pin_rows = []
        for name, direction, layer, (x, y) in pins(top["PINS"]):
            interface = next((label.format(*match.groups()) for pattern, label in INTERFACES
                              if (match := pattern.match(name))), None)
            if interface is None:
                raise DefError(f"pin {name} belongs to no interface")
            gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            partition = fed_partition(name, direction, nets, placed) if interface.startswith("digitizer") else ""
            if interface.startswith("digitizer") and not partition:
                raise DefError(f"digitizer pin {name} reaches no partition")
            pin_rows.append([name, direction, interface, layer, f"{x / dbu_top:.3f}", f"{y / dbu_top:.3f}",
                             min(gaps, key=gaps.get), partition])
    except (OSError, DefError) as error:
        print(f"handoff_maps: {error}", file=sys.stderr)
        return 1

    with args.spares.open("w", newline="") as file:
        file.write(generator + "\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["cluster", "instance", "master", "x_um", "y_um", "level", "partition", "used"])
        writer.writerows(spares)
    with args.pins.open("w", newline="") as file:
        file.write(generator + "\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["pin", "direction", "interface", "layer", "x_um", "y_um", "edge", "partition"])
        writer.writerows(pin_rows)
    clusters = len({row[0] for row in spares})
    used = sum(row[-1] == "yes" for row in spares)
    print(f"handoff_maps: {len(spares)} spare cells in {clusters} clusters, {used} of them used, {len(pin_rows)} pin shapes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
