#!/usr/bin/env python3
"""Write a level's parasitics at one corner from its nominal extraction."""

import argparse
import re
import sys
from pathlib import Path

# These match the spread of the kit's other extraction rule sets, which sign-off applies.
CAP_SCALE = {"slow": 1.12, "typ": 1.0, "fast": 0.88}

UNIT = re.compile(r"^\*C_UNIT\s+(\S+)\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corner", choices=sorted(CAP_SCALE))
    parser.add_argument("spef", help="nominal SPEF")
    parser.add_argument("out", help="SPEF of the corner")
    args = parser.parse_args()

    scale = CAP_SCALE[args.corner]
    lines = Path(args.spef).read_text().split("\n")

    # Only the unit line changes, so ground and coupling capacitance scale
    # exactly by the factor.
    units = [number for number, line in enumerate(lines) if line.startswith("*C_UNIT")]
    match = UNIT.match(lines[units[0]]) if len(units) == 1 else None
    if not match:
        sys.exit(f"{args.spef}: no single '*C_UNIT NUMBER UNIT' line")
    unit = f"*C_UNIT {float(match.group(1)) * scale:.6g} {match.group(2)}"
    lines[units[0]] = unit

    lines.insert(1, f"// generated-by: flow/corner_spef.py from {args.spef}, capacitance x{scale} ({args.corner} corner)")
    Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: {unit}")


if __name__ == "__main__":
    main()
