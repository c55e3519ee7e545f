#!/usr/bin/env python3
"""Write a level's global-route overflow, as laypnr's routing log gives it, to a figures file.

The log's first congestion report (GRT-0096) gives the first route's overflow in its Total line.
The incremental routes of the repairs print GRT-9010 only while edges stay over the adjusted
capacity, so the last such line before the repaired timing gives the overflow after the repairs,
and none means zero. The figures file is read by scripts/check_route.py. A log without the
report or without the repaired timing stops this script with an error.
"""

import re
import sys
from pathlib import Path

TOTAL_LINE = re.compile(r"^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$")
OVER_LINE = re.compile(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")


def main():
    log = Path(sys.argv[1])
    lines = log.read_text().splitlines()
    report = [i for i, line in enumerate(lines) if "GRT-0096] Final congestion report" in line]
    repaired = [i for i, line in enumerate(lines) if line.startswith("global_route_repaired: timing")]
    if not report or not repaired:
        sys.exit(f"route_overflow: {log} has no congestion report or no repaired timing")
    totals = [match for match in (TOTAL_LINE.match(line) for line in lines[report[0]:report[0] + 12]) if match]
    if not totals:
        sys.exit(f"route_overflow: no Total line in the congestion report of {log}")
    edges = tracks = 0
    for line in lines[report[0]:repaired[0]]:
        match = OVER_LINE.search(line)
        if match:
            edges, tracks = int(match.group(1)), int(match.group(2))
    print(f"# global-route overflow from {log.name}, written by tools/route_overflow.py")
    print(f"first_route_tracks {totals[0].group(1)}")
    print(f"repaired_tracks {tracks}")
    print(f"repaired_edges {edges}")


if __name__ == "__main__":
    main()
