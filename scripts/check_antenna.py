#!/usr/bin/env python3
"""Antenna check of a GDS with a strict copy of the kit's KLayout antenna deck."""

import argparse
import os
import re
import resource
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

KIT_DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# cumulative ratio that each metal and via category tests
METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"),
          ("Metal5", "m5"), ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"),
        ("TopVia1", "tv1"), ("TopVia2", "tv2")]
RATIO_PROPERTY = {}
for index, (name, key) in enumerate(METALS):
    RATIO_PROPERTY[f"Ant.b_{name}"] = "m1_ratio" if index == 0 else f"sum_m1_{key}"
for index, (name, key) in enumerate(VIAS):
    RATIO_PROPERTY[f"Ant.d_{name}"] = "sum_v1" if index == 0 else f"sum_v1_{key}"

EXPECTED_CATEGORIES = (["Ant.a", "Ant.c"]
                       + [f"Ant.{rule}_{name}" for name, _ in METALS for rule in "be"]
                       + [f"Ant.{rule}_{name}" for name, _ in VIAS for rule in "df"]
                       + ["Ant.g", "Ant.h", "Ant.i"])

# The kit deck takes a net as protected when a diode joins it at any level,
# so the diode flag is forced to zero and each layer's ratio is dropped
# instead once a diode is joined at or below that layer.
SED_EDITS = ('s/area(d) > 0.16 ? 1 : 0/0/; '
             's/{ var =>/{ "d" => diode, var =>/; '
             's/area(#{var})/area(d) > 0.16 ? 0 : &/')
LINE_EDITS = [
    ("diode flag forced to zero", "area(d) > 0.16 ? 1 : 0", "0"),
    ("diode layer in each ratio", "{ var =>", '{ "d" => diode, var =>'),
    ("ratio dropped under a diode", "area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]
SCRIPT_DIR_LINE = re.compile(r"^ *script_dir = .*$")


class CheckError(Exception):
    pass


def gates(count):
    return f"{count} gate" + ("" if count == 1 else "s")


def build_strict_deck(kit_dir, deck):
    kit_deck = kit_dir / "antenna.drc"
    if not kit_deck.is_file():
        raise CheckError(f"kit deck {kit_deck} not found")
    if not (kit_dir / "sg13g2_tech_default.json").is_file():
        raise CheckError(f"kit rule values {kit_dir / 'sg13g2_tech_default.json'} not found")

    # The copy sits in the build folder, so script_dir is pointed back at the
    # kit, where the deck finds its rule values.
    result = subprocess.run(
        ["sed", "-e", SED_EDITS, "-e", f"s|^ *script_dir = .*|script_dir = '{kit_dir}'|", str(kit_deck)],
        capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"sed failed on {kit_deck}: {result.stderr.strip()}")

    # every edit must land on exactly one line and leave the rest untouched
    original = kit_deck.read_text().splitlines()
    strict = result.stdout.splitlines()
    if len(original) != len(strict):
        raise CheckError(f"strict deck has {len(strict)} lines against {len(original)} in the kit deck")
    problems = []
    edited = set()
    for label, old, new in LINE_EDITS:
        hits = [number for number, line in enumerate(original) if old in line]
        if len(hits) != 1:
            problems.append(f"'{label}' expects one line with \"{old}\", the kit deck has {len(hits)}")
            continue
        number = hits[0]
        if strict[number] != original[number].replace(old, new, 1):
            problems.append(f"'{label}' did not apply on line {number + 1}")
        edited.add(number)
    hits = [number for number, line in enumerate(original) if SCRIPT_DIR_LINE.match(line)]
    if len(hits) != 1:
        problems.append(f"'script_dir' expects one assignment, the kit deck has {len(hits)}")
    elif strict[hits[0]] != f"script_dir = '{kit_dir}'":
        problems.append(f"'script_dir' did not apply on line {hits[0] + 1}")
    edited.update(hits)
    stray = [number + 1 for number, (before, after) in enumerate(zip(original, strict))
             if before != after and number not in edited]
    if stray:
        problems.append(f"unexpected changes on lines {stray[:10]}")
    if problems:
        raise CheckError("strict deck edits failed: " + "; ".join(problems))
    deck.write_text(result.stdout)
    return len(LINE_EDITS) + 1


def run_klayout(klayout, deck, gds, top, report, log, threads, timeout):
    command = [klayout, "-b", "-r", str(deck),
               "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    start = time.monotonic()
    with open(log, "w") as log_file:
        try:
            process = subprocess.Popen(command, stdout=log_file, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
        except OSError as error:
            raise CheckError(f"cannot start {klayout}: {error}")
        try:
            returncode = process.wait(timeout=timeout)
        except BaseException as interruption:
            os.killpg(process.pid, signal.SIGTERM)
            try:
                process.wait(timeout=30)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            if isinstance(interruption, subprocess.TimeoutExpired):
                raise CheckError(f"klayout stopped after the {timeout} s time-out, log {log}")
            raise
    elapsed = time.monotonic() - start
    peak_kb = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss

    log_text = Path(log).read_text(errors="replace")
    errors = [line for line in log_text.splitlines() if line.startswith("ERROR") or "Error:" in line]
    if returncode != 0:
        tail = "\n".join(log_text.splitlines()[-5:])
        raise CheckError(f"klayout exited with code {returncode}, log {log}:\n{tail}")
    if errors:
        raise CheckError(f"klayout reported errors, log {log}:\n" + "\n".join(errors[:5]))
    if "Executing rule Ant.i" not in log_text:
        raise CheckError(f"klayout did not reach the last rule, log {log}")
    return elapsed, peak_kb


def unquote(name):
    name = name.strip()
    if len(name) >= 2 and name[0] == name[-1] == "'":
        name = name[1:-1].replace("\\'", "'").replace("\\\\", "\\")
    return name


def read_report(report, top):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read report {report}: {error}")
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        raise CheckError(f"{report} is not a KLayout report database")
    if (root.findtext("top-cell") or "").strip() != top:
        raise CheckError(f"{report} is for top cell '{root.findtext('top-cell')}', not '{top}'")

    descriptions = {}
    for category in root.find("categories").findall("category"):
        descriptions[unquote(category.findtext("name", ""))] = category.findtext("description", "")
    missing = [name for name in EXPECTED_CATEGORIES if name not in descriptions]
    if missing:
        raise CheckError(f"report lacks categories {', '.join(missing)}")

    items = {name: [] for name in descriptions}
    value_pattern = re.compile(r"^\[#?([^\]]+)\]\s*\w+:\s*(\S+)\s*$")
    for item in root.find("items").findall("item"):
        name = unquote(item.findtext("category", ""))
        if name not in items:
            raise CheckError(f"report item in unknown category '{name}'")
        properties = {}
        shape = ""
        for value in item.iter("value"):
            text = (value.text or "").strip()
            match = value_pattern.match(text)
            if match:
                try:
                    properties[match.group(1)] = float(match.group(2))
                except ValueError:
                    pass
            elif not shape:
                shape = text
        multiplicity = int(item.findtext("multiplicity") or 1)
        items[name].append((f"{item.findtext('cell', '')} {shape}", multiplicity, properties))
    return descriptions, items


def judge(descriptions, items, margin):
    rows = []
    failing_gates = set()
    tolerated_gates = set()
    worst = None
    for name, description in descriptions.items():
        found = items[name]
        if not found:
            continue
        count = sum(multiplicity for _, multiplicity, _ in found)
        limit_match = re.search(r"([0-9]+(?:\.[0-9]+)?)\.?\s*$", description)
        limit = float(limit_match.group(1)) if limit_match else None
        prop = RATIO_PROPERTY.get(name)
        if prop is None or limit is None:
            rows.append((name, count, None, limit, None, f"FAIL ({description.strip()})"))
            failing_gates.update(gate for gate, _, _ in found)
            continue

        tolerated = limit * (1 + margin)
        ratios = [properties.get(prop) for _, _, properties in found]
        known = [ratio for ratio in ratios if ratio is not None]
        category_worst = max(known) if known else None
        over = 0
        unrated = 0
        for (gate, multiplicity, _), ratio in zip(found, ratios):
            if ratio is None:
                unrated += multiplicity
                failing_gates.add(gate)
            elif ratio > tolerated:
                over += multiplicity
                failing_gates.add(gate)
            else:
                tolerated_gates.add(gate)
        if over or unrated:
            verdict = f"FAIL ({over} over {tolerated:g}" + (f", {unrated} without a ratio)" if unrated else ")")
        else:
            verdict = "stands (within margin)"
        if category_worst is not None and (worst is None or category_worst > worst[0]):
            worst = (category_worst, name)
        rows.append((name, count, category_worst, limit, tolerated, verdict))
    return rows, failing_gates, tolerated_gates - failing_gates, worst


def print_table(rows):
    print(f"{'category':<18}{'items':>7}{'worst ratio':>13}{'limit':>9}{'stands to':>11}  verdict")
    for name, count, worst, limit, tolerated, verdict in rows:
        worst_text = f"{worst:.1f}" if worst is not None else "-"
        limit_text = f"{limit:g}" if limit is not None else "-"
        tolerated_text = f"{tolerated:g}" if tolerated is not None else "-"
        print(f"{name:<18}{count:>7}{worst_text:>13}{limit_text:>9}{tolerated_text:>11}  {verdict}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", default="build/psf_top/final.gds")
    parser.add_argument("--top", default="psf_top")
    parser.add_argument("--out", default="build/antenna", help="folder for the strict deck, report and log")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds before klayout is stopped")
    parser.add_argument("--margin", type=float, default=0.10,
                        help="fraction above a ratio limit that may stand (220 against 200)")
    parser.add_argument("--klayout", default=os.environ.get("KLAYOUT", "klayout"))
    arguments = parser.parse_args()

    try:
        pdk_root = os.environ.get("PDK_ROOT")
        if not pdk_root:
            raise CheckError("PDK_ROOT is not set")
        kit_dir = Path(pdk_root) / KIT_DECKS
        gds = Path(arguments.gds).resolve()
        if not gds.is_file() or gds.stat().st_size == 0:
            raise CheckError(f"GDS {arguments.gds} is missing or empty")

        # klayout takes a relative report path from the GDS folder
        out = Path(arguments.out).resolve()
        out.mkdir(parents=True, exist_ok=True)
        deck = out / "strict_antenna.drc"
        report = out / "antenna.lyrdb"
        log = out / "klayout.log"
        report.unlink(missing_ok=True)
        deck.unlink(missing_ok=True)

        edits = build_strict_deck(kit_dir, deck)
        print(f"strict deck {deck} ({edits} edits of {kit_dir / 'antenna.drc'} checked)")
        print(f"klayout on {arguments.top} in {arguments.gds}, {arguments.threads} threads, log {log}", flush=True)
        stamp = (gds.stat().st_size, gds.stat().st_mtime_ns)
        elapsed, peak_kb = run_klayout(arguments.klayout, deck, gds, arguments.top, report, log,
                                       arguments.threads, arguments.timeout)
        minutes, seconds = divmod(round(elapsed), 60)
        print(f"run time {minutes} min {seconds} s, peak memory {peak_kb / 1048576:.2f} GiB")

        # A GDS rewritten by the flow while klayout ran leaves no telling which
        # version the report is for, so the check fails and is run again.
        if not gds.is_file() or (gds.stat().st_size, gds.stat().st_mtime_ns) != stamp:
            raise CheckError(f"GDS {arguments.gds} changed while the check ran")

        if not report.is_file():
            raise CheckError(f"klayout wrote no report {report}")
        descriptions, items = read_report(report, arguments.top)
    except CheckError as error:
        print(f"FAIL: antenna check did not complete: {error}")
        return 1

    rows, failing_gates, tolerated_gates, worst = judge(descriptions, items, arguments.margin)
    if rows:
        print_table(rows)
    worst_text = f", worst ratio {worst[0]:.1f} in {worst[1]}" if worst else ""
    if failing_gates:
        failed = sum(1 for row in rows if row[5].startswith("FAIL"))
        print(f"FAIL: {failed} of {len(descriptions)} categories fail, "
              f"{gates(len(failing_gates))} failing{worst_text} ({report})")
        return 1
    if tolerated_gates:
        print(f"PASS: {len(descriptions)} categories, {gates(len(tolerated_gates))} between the limit "
              f"and the tolerated ratio{worst_text} ({report})")
    else:
        print(f"PASS: no antenna violation in {len(descriptions)} categories ({report})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: antenna check did not complete: {type(error).__name__}: {error}")
        sys.exit(1)
