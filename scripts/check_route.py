#!/usr/bin/env python3
"""Fail a routed level on global-route overflow, router DRC violations, antenna violations or negative
slack after detailed routing."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STAGE_LINE = re.compile(r"^route: (slow|fast) setup WNS (\S+) ns, TNS (\S+) ns, hold WNS (\S+) ns$")
ANTENNA_LINE = re.compile(r"Found (\d+) (net|pin) violations")


def pending_keys():
    path = ROOT / "signoff/pending"
    if not path.exists():
        return []
    return [line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def named(level, check, keys):
    return any(key in (level, f"{level}:{check}", f"{level}_{check}") or f"{level}:{check}".startswith(key.rstrip("*")) and key.endswith("*")
               for key in keys)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--results", help="the level's results folder (default build/LEVEL)")
    args = parser.parse_args()
    results = Path(args.results or ROOT / "build" / args.level)
    keys = pending_keys()
    failed = 0

    def item(ok, name, detail, check=None):
        nonlocal failed
        if not ok and check and named(args.level, check, keys):
            print(f"OPEN  {name:<20} {detail} (named in signoff/pending)")
            return
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<20} {detail}")

    # router DRC
    drc = results / "route_drc.rpt"
    if not drc.exists():
        item(False, "router DRC", f"no {drc}")
    else:
        violations = [line for line in drc.read_text().splitlines() if line.startswith("violation type")]
        text = drc.read_text().strip()
        item(not text, "router DRC", f"{len(violations)} violations in {drc.name}" if text else "empty report")

    # global-route overflow against the adjusted capacity, at the first route and after the repairs
    figures_path = results / "route_overflow.txt"
    figures = {}
    if figures_path.exists():
        for line in figures_path.read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and not line.startswith("#") and fields[1].isdigit():
                figures[fields[0]] = int(fields[1])
    keys_needed = ("first_route_tracks", "repaired_tracks", "repaired_edges")
    if not all(key in figures for key in keys_needed):
        item(False, "global route", f"no overflow figures in {figures_path}")
    else:
        first, after, edges = (figures[key] for key in keys_needed)
        item(first == 0 and after == 0, "global route",
             f"{first} tracks over the adjusted capacity at the first route, {after} on {edges} gcell edges "
             "after the repairs", "global_route_overflow")

    # slack and antennas after the detailed route
    log = results / "route.log"
    if not log.exists():
        item(False, "route log", f"no {log}")
    else:
        lines = log.read_text().splitlines()
        corners = {}
        for line in lines:
            match = STAGE_LINE.match(line)
            if match:
                corners[match.group(1)] = [float(value) for value in match.groups()[1:]]
        for corner in ("slow", "fast"):
            if corner not in corners:
                item(False, f"slack {corner}", "no figures after the detailed route")
                continue
            setup, tns, hold = corners[corner]
            item(setup >= 0.0, f"setup {corner}", f"WNS {setup:+.3f} ns, TNS {tns:.3f} ns", "slack")
            item(hold >= 0.0, f"hold {corner}", f"WNS {hold:+.3f} ns", "slack")
        ends = [i for i, line in enumerate(lines) if re.search(r"\bdetailed_route: wall", line)]
        tail = lines[ends[-1]:] if ends else []
        antennas = [int(match.group(1)) for line in tail for match in [ANTENNA_LINE.search(line)] if match]
        if len(antennas) < 2:
            item(False, "antennas", "no check after the detailed route")
        else:
            item(sum(antennas) == 0, "antennas", f"{sum(antennas)} violations after the detailed route")

    print(f"{args.level} route: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
