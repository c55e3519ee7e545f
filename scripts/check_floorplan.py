#!/usr/bin/env python3
"""Hold a placed or finished level (its DEF) and the layout settings to the floorplan and scan targets."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("PLATFORM_DIR", os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"))
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_THROUGH = {"CLK", "A"}

# targets
UTILIZATION_PART = 64.0
UTILIZATION_TOP = 62.0
UTILIZATION_TOLERANCE = 1.5
CHAIN_LIMIT = 600
CHAIN_PLANNED = 560
CHANNEL_LIMIT = 30.0
NORTH_BAND = 15.0
SPARE_REACH = 150.0
SPARE_SHARE = 1.0
DECAP_SHARE = 5.0
WIDE_TM2 = 5.0
WIDE_TM2_SPACING = 5.0
WIDE_TM2_RUN = 50.0
PHYSICAL_ONLY = re.compile(r"_(fill|decap|antennanp)_")
SYNC_FIRST_STAGE = re.compile(r"(^|[./])stage1($|[\[\]$_.])")

# macros: master, wrapper, orientation (N is R0, pins south; FS is MX, pins north)
MEMORIES = {
    "psf_part": [
        ("RM_IHPSG13_1P_512x64_c2_bm_bist", "u_wbuf", "FS"),
        ("RM_IHPSG13_1P_512x64_c2_bm_bist", "u_tpl_a", "N"),
        ("RM_IHPSG13_1P_512x64_c2_bm_bist", "u_tpl_b", "FS"),
        ("RM_IHPSG13_1P_256x32_c2_bm_bist", "u_walk", "N"),
    ],
    "psf_top": [
        ("RM_IHPSG13_1P_512x64_c2_bm_bist", "u_rbuf", "N"),
    ],
}


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<24} {detail}")
        self.failed += not ok

    def note(self, name, detail):
        print(f"note  {name:<24} {detail}")


def lef_sizes(files):
    sizes = {}
    for file in files:
        text = Path(file).read_text(errors="replace")
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}", text, re.M | re.S)
    if not match:
        return []
    return [item.strip() for item in re.split(r";\s*\n", match.group(1)) if item.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.name = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
        die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
        self.die = [v / self.units for v in die]
        self.rows = []
        for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
            _, x, y, nx, ny, sx, sy = match.groups()
            x, y = int(x) / self.units, int(y) / self.units
            self.rows.append((x, y, x + int(nx) * int(sx) / self.units, y + 3.78))
        self.components = {}
        for item in statements(text, "COMPONENTS"):
            tokens = item.split()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
            entry = {"master": tokens[2], "status": None}
            if place:
                entry.update(status=place.group(1), x=int(place.group(2)) / self.units,
                             y=int(place.group(3)) / self.units, orient=place.group(4))
            self.components[unescape(tokens[1])] = entry
        self.pins = {}
        for item in statements(text, "PINS"):
            name = unescape(item.split()[1])
            layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            use = re.search(r"\+\s+USE\s+(\S+)", item)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        self.nets = {}
        self.net_of = {}
        self.wire_layers = set()
        for item in statements(text, "NETS"):
            name = unescape(item.split()[1])
            members = [(unescape(a), unescape(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item.split("+")[0])]
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name
            self.wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))
        self.straps = []
        special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
        for layer, width, x1, y1, x2, y2 in re.findall(
                r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                special.group(1) if special else ""):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            self.straps.append((layer, int(width) / self.units, *(int(v) / self.units for v in (x1, y1, x2, y2))))
        self.blockages = []
        for item in re.findall(r"-\s+PLACEMENT[^;]*;", text):
            if re.search(r"\+\s+(SOFT|PARTIAL)", item):
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            self.blockages.append(tuple(int(v) / self.units for v in rect.groups()))

    def box(self, name, sizes):
        entry = self.components[name]
        width, height = sizes[entry["master"]]
        if entry["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (entry["x"], entry["y"], entry["x"] + width, entry["y"] + height)


def settings():
    text = (ROOT / "flow/common.tcl").read_text()
    plan = {key: float(value) for key, value in re.findall(r"set plan\((\w+)\)\s+([\d.]+)", text)}
    layers = re.search(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)(?:\s+-clock\s+(\w+)-(\w+))?", text)
    return plan, layers.groups() if layers else None


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def find_memory(design, master, wrapper):
    pattern = re.compile(rf"(^|[./]){re.escape(wrapper)}[./][^./]+$")
    return [name for name, entry in design.components.items() if entry["master"] == master and pattern.search(name)]


def utilization(design, sizes):
    core = [min(r[0] for r in design.rows), min(r[1] for r in design.rows),
            max(r[2] for r in design.rows), max(r[3] for r in design.rows)]
    cells = memories = blocks = 0.0
    for name, entry in design.components.items():
        width, height = sizes[entry["master"]]
        if entry["master"].startswith("RM_IHPSG13"):
            memories += width * height
        elif entry["master"] == "psf_part":
            blocks += width * height
        elif not re.search(r"fill|decap", entry["master"]):
            cells += width * height
    rows = sum((r[2] - r[0]) * (r[3] - r[1]) for r in design.rows)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * (cells + memories + blocks) / core_area, 100.0 * (cells + memories) / (rows + memories)


def check_utilization(report, level, placed, start, sizes, plan):
    target = 100.0 * plan.get(f"utilization_{level[4:]}", 0.0) or (UTILIZATION_PART if level == "psf_part" else UTILIZATION_TOP)
    core_start, rows_start = utilization(start, sizes)
    core_placed, rows_placed = utilization(placed, sizes)
    if level == "psf_part":
        report.item(abs(core_start - target) <= UTILIZATION_TOLERANCE, "utilization",
                    f"{core_start:.1f}% of the core at the floorplan (target {target:.0f}%), {core_placed:.1f}% placed")
    else:
        # The top has rows only where its logic belongs, so its figure is over its rows and u_rbuf.
        report.item(abs(rows_start - target) <= UTILIZATION_TOLERANCE, "utilization",
                    f"{rows_start:.1f}% of rows and u_rbuf at the floorplan (target {target:.0f}%), "
                    f"{rows_placed:.1f}% placed")


def check_macros(report, level, design, sizes, plan):
    core_x = min(r[0] for r in design.rows)
    boxes = {}
    for master, wrapper, orient in MEMORIES[level]:
        found = find_memory(design, master, wrapper)
        if len(found) != 1:
            report.item(False, f"macro {wrapper}", f"found {len(found)} instances of {master}")
            continue
        entry = design.components[found[0]]
        report.item(entry["orient"] == orient and entry["status"] in ("FIXED", "FIRM", "PLACED"),
                    f"orientation {wrapper}", f"{entry['orient']} (wanted {orient}), {entry['status']}")
        boxes[wrapper] = design.box(found[0], sizes)
        if level == "psf_part":
            report.item(abs(boxes[wrapper][0] - core_x) < 0.01, f"west edge {wrapper}",
                        f"x {boxes[wrapper][0]:.2f} against core {core_x:.2f}")

    if level == "psf_part" and len(boxes) == 4:
        order = sorted(boxes, key=lambda key: -boxes[key][1])
        report.item(order == ["u_wbuf", "u_tpl_a", "u_tpl_b", "u_walk"], "stack order", " > ".join(order))
        gap = boxes["u_wbuf"][1] - boxes["u_tpl_a"][3]
        rows = sum(1 for r in design.rows if r[1] >= boxes["u_tpl_a"][3] and r[3] <= boxes["u_wbuf"][1])
        report.item(rows >= 3, "spare band", f"{gap:.1f} um between u_wbuf and u_tpl_a, {rows} rows")

    if level == "psf_top":
        parts = sorted((name for name, entry in design.components.items() if entry["master"] == "psf_part"))
        report.item(parts == [f"u_part{k}" for k in range(4)], "partitions", ", ".join(parts))
        part_boxes = [design.box(name, sizes) for name in parts]
        for name in parts:
            report.item(design.components[name]["orient"] == "N", f"orientation {name}", design.components[name]["orient"])
        channels = [b[0] - a[2] for a, b in zip(part_boxes, part_boxes[1:])]
        report.item(all(0 <= c <= CHANNEL_LIMIT for c in channels), "channels",
                    ", ".join(f"{c:.2f}" for c in channels) + f" um, at most {CHANNEL_LIMIT:.0f}")
        below = [design.die[3] - b[3] for b in part_boxes]
        report.item(all(abs(v - NORTH_BAND) < 1.0 for v in below), "north band", f"{below[0]:.2f} um under the north edge")
        width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
        report.item(abs(width / height - 2.0) < 0.01, "aspect", f"{width:.2f} x {height:.2f} um, {width / height:.3f}")
        if "u_rbuf" in boxes and len(part_boxes) >= 2:
            rbuf = boxes["u_rbuf"]
            channel = (part_boxes[0][2] + part_boxes[1][0]) / 2
            clear = all(not (rbuf[0] <= (b[0] + b[2]) / 2 <= rbuf[2]) for b in part_boxes)
            report.item(rbuf[0] < channel < rbuf[2] and clear, "u_rbuf straddles",
                        f"{rbuf[0]:.1f}-{rbuf[2]:.1f} um over the channel at {channel:.1f}, no partition clock above it")
        boxes.update(zip(parts, part_boxes))

    # keep-outs
    blocked = []
    for name, box in boxes.items():
        halo = [b for b in design.blockages if b[0] <= box[0] + 0.01 and b[1] <= box[1] - 3.7 and b[2] >= box[2] - 0.01 and b[3] >= box[3] + 3.7]
        if not halo:
            blocked.append(name)
    report.item(not blocked, "keep-outs", "every macro has a blockage of a row or more" if not blocked else "missing at " + ", ".join(blocked))
    intruders = []
    for name, entry in design.components.items():
        if entry["master"] not in sizes or entry["status"] is None or name in boxes.values():
            continue
        if entry["master"].startswith("RM_IHPSG13") or entry["master"] == "psf_part":
            continue
        box = design.box(name, sizes)
        if any(overlaps(box, b) for b in design.blockages) or any(overlaps(box, b) for b in boxes.values()):
            intruders.append(name)
    report.item(not intruders, "cells in keep-outs", f"{len(intruders)}" + (f", such as {intruders[0]}" if intruders else ""))
    return boxes


def check_pins(report, level, design, sizes, plan, boxes):
    die = design.die
    width = die[2] - die[0]
    wrong = []
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        north = abs(pin["y"] - die[3]) < 2.0
        south = abs(pin["y"] - die[1]) < 2.0
        if level == "psf_part":
            wanted = "north" if name.startswith("in_") else "south"
        else:
            wanted = "north" if name.startswith("dig") else "south"
        if (wanted == "north" and not north) or (wanted == "south" and not south):
            wrong.append(f"{name} ({wanted})")
        if level == "psf_top" and name.startswith("dig"):
            k = int(name[3])
            box = boxes.get(f"u_part{k}")
            if box and not box[0] <= pin["x"] <= box[2]:
                wrong.append(f"{name} (above u_part{k})")
    report.item(not wrong, "pin sides", "all pins on their edge" if not wrong else f"{len(wrong)} wrong, such as {wrong[0]}")

    clock = design.pins.get("clk")
    if clock and clock["x"] is not None:
        report.item(abs(clock["x"] - width / 2) < 0.01 * width and abs(clock["y"] - die[1]) < 2.0, "clock pin",
                    f"({clock['x']:.2f}, {clock['y']:.2f}) against the middle of the south edge at {width / 2:.2f}")

    if level == "psf_part":
        rbuf_width = sizes["RM_IHPSG13_1P_512x64_c2_bm_bist"][0]
        low = rbuf_width / 2 - plan["channel"] / 2
        high = width + plan["channel"] / 2 - rbuf_width / 2
        under = [n for n, p in design.pins.items() if p["x"] is not None and p["use"] == "SIGNAL"
                 and abs(p["y"] - die[1]) < 2.0 and not low < p["x"] < high]
        report.item(not under, "south pins clear of u_rbuf", f"{low:.1f}-{high:.1f} um"
                    + (f", {len(under)} outside, such as {under[0]}" if under else ""))

    layers = {p["layer"] for p in design.pins.values() if p["use"] == "SIGNAL" and p["layer"]}
    report.item(layers <= set(SIGNAL_LAYERS), "pin layers", ", ".join(sorted(layers)))


def check_layers(report, design, layers):
    if layers is None:
        report.item(False, "routing layers", "no set_routing_layers in flow/common.tcl")
        return
    used = {layer for layer in layers if layer}
    report.item(used <= set(SIGNAL_LAYERS), "routing layers", f"settings {layers[0]}-{layers[1]}"
                + (f", clock {layers[2]}-{layers[3]}" if layers[2] else ""))
    wires = design.wire_layers - set(SIGNAL_LAYERS)
    report.item(not wires, "signal wires", "none above Metal5" if not wires else "on " + ", ".join(sorted(wires)))


def check_wide_straps(report, design):
    """TopMetal2 lines wider than 5 um keep 5 um from a neighbour that runs beside them for over 50 um."""
    lines = []
    for layer, width, x1, y1, x2, y2 in design.straps:
        if layer == "TopMetal2" and y1 == y2:
            lines.append((min(x1, x2), max(x1, x2), y1 - width / 2, y1 + width / 2, width))
    lines.sort(key=lambda line: line[2])
    worst = None
    for i, a in enumerate(lines):
        for b in lines[i + 1:]:
            if b[2] - a[3] > 2 * WIDE_TM2_SPACING:
                break
            run = min(a[1], b[1]) - max(a[0], b[0])
            gap = b[2] - a[3]
            if run > WIDE_TM2_RUN and max(a[4], b[4]) > WIDE_TM2 and gap < WIDE_TM2_SPACING and gap >= 0:
                worst = worst if worst and worst[0] <= gap else (gap, a[3])
    if not lines:
        report.note("TopMetal2 spacing", "no TopMetal2 lines")
        return
    report.item(worst is None, "TopMetal2 spacing", f"{len(lines)} lines" + (
        f", {worst[0]:.2f} um at y {worst[1]:.2f}" if worst else f", wide ones at least {WIDE_TM2_SPACING:.0f} um apart"))


def clock_root(design, net, depth=0):
    for comp, pin in design.nets.get(net, []):
        if comp == "PIN":
            return pin
    if depth > 32:
        return None
    for comp, pin in design.nets.get(net, []):
        if comp != "PIN" and pin in OUTPUT_PINS:
            for through in CLOCK_THROUGH:
                upstream = design.net_of.get((comp, through))
                if upstream:
                    return clock_root(design, upstream, depth + 1)
    return None


def next_scan_load(design, net, scan_flops):
    """The scan flop whose SCD this net reaches, through buffers and inverters, and the ports that it reaches."""
    seen = set()
    todo = [net]
    ports = []
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for comp, pin in design.nets.get(net, []):
            if comp == "PIN":
                ports.append(pin)
            elif pin == "SCD" and comp in scan_flops:
                return comp, ports
            elif pin == "A" and re.match(r"sg13g2_(buf|dlygate)", design.components[comp]["master"]):
                todo.append(design.net_of.get((comp, "X")))
            # Timing repair may put an inverter pair on a net that also carries the chain.
            elif pin == "A" and re.match(r"sg13g2_inv_", design.components[comp]["master"]):
                todo.append(design.net_of.get((comp, "Y")))
    return None, ports


def check_chains(report, level, design):
    # A spare flop that a metal-only change has taken into use is held to the chains too.
    scan_flops = {name for name, entry in design.components.items()
                  if entry["master"].startswith("sg13g2_sdfrbp")
                  and (not name.startswith("spare_") or spare_used(design, name))}
    chains = []
    members = set()
    problems = []
    index = 0
    while f"scan_in[{index}]" in design.pins:
        net = design.net_of.get(("PIN", f"scan_in[{index}]"))
        chain = []
        ends = []
        while net:
            flop, ends = next_scan_load(design, net, scan_flops)
            if not flop:
                break
            if flop in members:
                problems.append(f"chain {index} loops at {flop}")
                break
            chain.append(flop)
            members.add(flop)
            net = design.net_of.get((flop, "Q"))
        if chain:
            if f"scan_out[{index}]" not in ends:
                problems.append(f"chain {index} ends at {chain[-1]} without scan_out[{index}]")
            clocks = {clock_root(design, design.net_of.get((flop, "CLK"))) for flop in chain}
            if len(clocks) != 1:
                problems.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
            if SYNC_FIRST_STAGE.search(chain[-1]):
                problems.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
            chains.append((index, len(chain), clocks.pop() if len(clocks) == 1 else "mixed"))
        index += 1
    if not chains:
        report.note("scan chains", f"not stitched yet ({len(scan_flops)} scan flops)")
        return
    longest = max(length for _, length, _ in chains)
    report.item(longest <= CHAIN_LIMIT, "chain length",
                f"{len(chains)} chains, longest {longest} flops (limit {CHAIN_LIMIT}, planned {CHAIN_PLANNED})")
    by_clock = {}
    for _, length, clock in chains:
        by_clock.setdefault(clock, []).append(length)
    report.note("chains by clock", ", ".join(f"{clock}: {len(v)} chains, {sum(v)} flops" for clock, v in sorted(by_clock.items(), key=str)))
    report.item(not problems, "chain structure", "one clock a chain, each ending on its scan_out" if not problems else problems[0])
    loose = scan_flops - members
    report.item(not loose, "flops in chains", f"{len(members)} of {len(scan_flops)}"
                + (f", such as {sorted(loose)[0]} left out" if loose else ""))


def spare_used(design, name):
    """A spare cell drives a net once a metal-only change has used it."""
    return any(design.net_of.get((name, pin)) for pin in ("X", "Y", "Q", "Q_N"))


def check_spares(report, level, design, sizes, boxes):
    # Only spare cells that no change has used count, with the ties of their clusters.
    clusters = {}
    used = 0
    for name, entry in design.components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match and entry["status"]:
            if spare_used(design, name) and not name.endswith("_tie"):
                used += 1
                continue
            box = design.box(name, sizes)
            clusters.setdefault(match.group(1), []).append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
    clusters = {index: v for index, v in clusters.items() if len(v) > 1}
    cells = sum(len(v) for v in clusters.values()) - len(clusters)
    # Filler, decap and diodes are physical cells, not instances of the logic.
    logic = [name for name, entry in design.components.items() if not PHYSICAL_ONLY.search(entry["master"])]
    share = 100.0 * cells / max(len(logic), 1)
    report.item(share >= SPARE_SHARE, "spare share",
                f"{len(clusters)} clusters, {cells} free cells, {share:.2f}% of {len(logic)} logic instances"
                + (f" ({used} spare cells in use)" if used else ""))
    if not clusters:
        return
    centres = [(sum(x for x, _ in v) / len(v), sum(y for _, y in v) / len(v)) for v in clusters.values()]
    # The level's own area: the whole die, less the band of the partitions at the top. The top has
    # rows only in parts of it, so the rows' extent can't stand for it.
    core = design.die
    skip = [b for name, b in boxes.items() if name.startswith("u_part")]
    if skip:
        skip = [(design.die[0], min(b[1] for b in skip), design.die[2], max(b[3] for b in skip))]
    worst = (0.0, None)
    y = core[1]
    while y <= core[3]:
        x = core[0]
        while x <= core[2]:
            if not any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in skip):
                nearest = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
                if nearest > worst[0]:
                    worst = (nearest, (x, y))
            x += 10.0
        y += 10.0
    report.item(worst[0] <= SPARE_REACH, "spare reach",
                f"farthest point {worst[0]:.0f} um from a cluster at ({worst[1][0]:.0f}, {worst[1][1]:.0f})")


def check_decap(report, design, sizes):
    rows = sum((r[2] - r[0]) * (r[3] - r[1]) for r in design.rows)
    area = sum(sizes[entry["master"]][0] * sizes[entry["master"]][1]
               for entry in design.components.values() if "_decap_" in entry["master"])
    share = 100.0 * area / rows
    report.item(share >= DECAP_SHARE, "decap share", f"{area:.0f} um2, {share:.2f}% of {rows:.0f} um2 of rows (at least {DECAP_SHARE}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(MEMORIES))
    parser.add_argument("--def", dest="def_file", help="placed DEF (default build/LEVEL/place.def)")
    parser.add_argument("--floorplan", help="floorplan DEF for the starting utilization (default beside the placed one)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as the partition's abstract")
    parser.add_argument("--final", action="store_true", help="the DEF is a finished layout, which must hold its decap")
    args = parser.parse_args()

    placed_path = Path(args.def_file or ROOT / "build" / args.level / "place.def")
    start_path = Path(args.floorplan or placed_path.with_name("floorplan.def"))
    lefs = [PLATFORM / "lef/sg13g2_stdcell.lef", PLATFORM / "lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef",
            SRAM_LEF / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"] + args.lef
    if args.level == "psf_top" and not args.lef:
        lefs.append(placed_path.parent.parent / "psf_part" / "psf_part.lef")
    sizes = lef_sizes(lefs)
    plan, layers = settings()

    print(f"{args.level}: {placed_path}")
    report = Report()
    placed = Design(placed_path)
    start = Design(start_path) if start_path.exists() else placed
    if start is placed:
        report.note("utilization", f"no {start_path.name}: the placed design stands in for the floorplan")
    unplaced = [n for n, e in placed.components.items() if e["status"] is None]
    report.item(not unplaced, "placement", f"{len(placed.components)} instances, {len(unplaced)} unplaced")
    check_utilization(report, args.level, placed, start, sizes, plan)
    boxes = check_macros(report, args.level, placed, sizes, plan)
    check_pins(report, args.level, placed, sizes, plan, boxes)
    check_layers(report, placed, layers)
    if args.level == "psf_top":
        check_wide_straps(report, placed)
    check_chains(report, args.level, placed)
    check_spares(report, args.level, placed, sizes, boxes)
    if args.final:
        check_decap(report, placed, sizes)
    print(f"{args.level}: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
