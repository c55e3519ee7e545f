#!/usr/bin/env python3
"""Hold the flat timing of the whole top and its clk tree to the layout budgets."""

import argparse
import statistics
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ["func", "shift", "bist"]
CORNERS = ["slow", "fast"]

# budgets
INSERTION_LIMIT = 5.1
SKEW_LIMIT = 0.7
MEMORY_LEAD = (0.2, 0.4)


def read_report(path):
    timing = {}
    sinks = {}
    loads = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "timing" and len(fields) == 11:
            values = dict(zip(fields[3::2], map(float, fields[4::2])))
            timing[fields[1]] = values
        elif fields[0] == "sink" and len(fields) == 7:
            clock, pin, master = fields[1:4]
            sinks.setdefault(clock, {})[pin] = (master, float(fields[4]), float(fields[5]), float(fields[6]))
        elif fields[0] == "memory_loads" and len(fields) >= 3:
            loads[fields[1]] = fields[3:]
            if len(loads[fields[1]]) != int(fields[2]):
                raise ValueError(f"{path}:{number}: load count does not match")
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line[:80]}")
    return timing, sinks, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", default=str(ROOT / "build/flat"), help="folder with slow.txt and fast.txt")
    args = parser.parse_args()

    failed = 0

    def item(ok, name, detail):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {name:<28} {detail}")

    folder = Path(args.reports)
    for corner in CORNERS:
        path = folder / f"{corner}.txt"
        try:
            timing, sinks, loads = read_report(path)
        except (OSError, ValueError) as error:
            item(False, f"report {corner}", str(error))
            continue

        # slack in every mode
        for mode in MODES:
            if mode not in timing:
                item(False, f"timing {mode} {corner}", "no figures in the report")
                continue
            values = timing[mode]
            item(values["setup_wns"] >= 0.0, f"setup {mode} {corner}",
                 f"WNS {values['setup_wns']:+.3f} ns, TNS {values['setup_tns']:.3f} ns")
            item(values["hold_wns"] >= 0.0, f"hold {mode} {corner}",
                 f"WNS {values['hold_wns']:+.3f} ns, TNS {values['hold_tns']:.3f} ns")

        # clk over every sink
        clk = sinks.get("clk", {})
        memories = {pin for pin, entry in clk.items() if entry[0].startswith("RM_IHPSG13")}
        if len(clk) - len(memories) < 1000 or len(memories) != 17:
            item(False, f"clk sinks {corner}", f"{len(clk) - len(memories)} registers and {len(memories)} memories found")
            continue
        # The memories land 0.2 to 0.4 ns ahead of their registers on purpose, and that lead is part of
        # the skew, which is read over every sink. The registers' own skew is only noted.
        registers = {pin: entry for pin, entry in clk.items() if pin not in memories}
        late = [entry[1] for entry in clk.values()]
        early = [entry[2] for entry in clk.values()]
        earliest = min(clk, key=lambda pin: clk[pin][1])
        latest = max(clk, key=lambda pin: clk[pin][1])
        item(max(late) <= INSERTION_LIMIT, f"clk insertion {corner}",
             f"{max(late):.3f} ns at {latest} (at most {INSERTION_LIMIT})")
        spread = clk[latest][1] - clk[earliest][1]
        item(spread <= SKEW_LIMIT, f"clk skew {corner}",
             f"{spread:.3f} ns over all {len(clk)} sinks, {earliest} to {latest} (at most {SKEW_LIMIT})")
        first = min(registers, key=lambda pin: registers[pin][1])
        last = max(registers, key=lambda pin: registers[pin][1])
        print(f"note  clk register skew {corner:<13} {registers[last][1] - registers[first][1]:.3f} ns over "
              f"{len(registers)} registers, {first} to {last}")
        print(f"note  clk early arrivals {corner:<12} {min(early):.3f} to {max(early):.3f} ns")
        worst_slew = max(clk, key=lambda pin: clk[pin][3])
        print(f"note  clk slew {corner:<22} worst {clk[worst_slew][3] * 1000:.0f} ps at {worst_slew}; "
              "the constraints set no clock transition limit")

        # memory clocks ahead of the registers that take their read data, at the slow corner
        if corner != "slow":
            continue
        for memory in sorted(memories):
            registers = []
            for endpoint in loads.get(memory, []):
                pin = endpoint.rsplit("/", 1)[0] + "/CLK"
                if pin in clk:
                    registers.append(clk[pin][1])
            if not registers:
                item(False, f"memory lead {corner}", f"{memory}: no registers behind its read data")
                continue
            lead = statistics.median(registers) - clk[memory][1]
            item(MEMORY_LEAD[0] <= lead <= MEMORY_LEAD[1], f"memory lead {corner}",
                 f"{memory.removesuffix('/A_CLK')}: {lead:.3f} ns ahead of {len(registers)} registers "
                 f"(wanted {MEMORY_LEAD[0]} to {MEMORY_LEAD[1]})")

    print(f"flat timing and clk: {'FAIL' if failed else 'PASS'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
