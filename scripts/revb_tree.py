#!/usr/bin/env python3
"""Keep build/revb as a copy of the committed tree with the revision B patch applied.

Files whose content is unchanged keep their dates, so make rebuilds in the copy only what the
patch or a new commit changed. The copy's design files are also written with paths from the
project's root, for the sign-off runs of revision B, which start there."""

import argparse
import filecmp
import json
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def tracked_files():
    result = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"], cwd=ROOT, capture_output=True, check=True)
    files = [name for name in result.stdout.decode().split("\0") if name]
    if not files:
        raise SystemExit("revb_tree: git lists no files")
    return [name for name in files if not name.startswith("build/") and name != "build"]


def stage_tree(files, patch, stage):
    for name in files:
        source = ROOT / name
        if source.is_symlink() or not source.is_file():
            continue
        target = stage / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(stage),
                             "-i", str(ROOT / patch)], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        print(result.stderr, end="", file=sys.stderr)
        raise SystemExit(f"revb_tree: {patch} does not apply")


def sync(stage, tree):
    changed = 0
    wanted = set()
    for source in sorted(stage.rglob("*")):
        if not source.is_file():
            continue
        name = source.relative_to(stage)
        wanted.add(name)
        target = tree / name
        if target.is_file() and filecmp.cmp(source, target, shallow=False):
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
        changed += 1
    removed = 0
    for target in sorted(tree.rglob("*")):
        name = target.relative_to(tree)
        if name.parts[0] in ("build", ".tree") or not target.is_file():
            continue
        if name not in wanted:
            target.unlink()
            removed += 1
    return changed, removed


def rooted(value, prefix):
    if isinstance(value, list):
        return [rooted(item, prefix) for item in value]
    if isinstance(value, str) and value and not value.startswith(("/", "+")):
        return f"{prefix}/{value}"
    return value


def write_designs(tree, prefix, output):
    output.mkdir(parents=True, exist_ok=True)
    for design_file in sorted((tree / "designs").glob("*.json")):
        design = json.loads(design_file.read_text())
        for key in ("files", "inc", "spec", "model"):
            if key in design:
                design[key] = rooted(design[key], prefix)
        for key in ("files", "inc", "data"):
            if key in design.get("bench", {}):
                design["bench"][key] = rooted(design["bench"][key], prefix)
        if isinstance(design.get("flow"), dict):
            for key in ("config", "sdc"):
                if key in design["flow"]:
                    design["flow"][key] = rooted(design["flow"][key], prefix)
        (output / design_file.name).write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True)
    parser.add_argument("--tree", required=True, help="the copy, relative to the project's root")
    args = parser.parse_args()
    tree = ROOT / args.tree
    tree.mkdir(parents=True, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=tree.parent) as folder:
        stage = Path(folder)
        stage_tree(tracked_files(), args.patch, stage)
        changed, removed = sync(stage, tree)
    write_designs(tree, args.tree, tree / "build" / "designs")
    print(f"revb_tree: {args.tree}: {changed} files written, {removed} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
