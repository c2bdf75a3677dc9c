#!/usr/bin/env python3
# ===========================================================================
# eco_untouched.py  Signed layouts, views and hand-off unchanged by a run
# ===========================================================================
"""Record the SHA-256 sums of the files that an ECO test run must never
write, and compare them after the run.

    eco_untouched.py record  --root DIR --out SUMS
    eco_untouched.py compare --root DIR --sums SUMS
    eco_untouched.py copy    --root DIR --to COPY
"""

import argparse
import hashlib
import shutil
import sys
from pathlib import Path

LEVELS = ("stripe_engine", "portolan_tmo")
FINAL = ("final.odb", "final.def", "final.gds")


def guarded(root):
    """Paths, relative to root, of every guarded file that exists now."""
    build = root / "build"
    paths = []
    for level in LEVELS:
        for name in FINAL:
            paths.append(Path("build", level, name))
    for folder in (build / "stripe_engine" / "views", build / "handoff"):
        if folder.is_dir():
            paths += [path.relative_to(root) for path in sorted(folder.rglob("*")) if path.is_file()]
    return paths


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def sums(root):
    table = {}
    for relative in guarded(root):
        path = root / relative
        table[str(relative)] = digest(path) if path.is_file() else "absent"
    return table


def record(args):
    root = Path(args.root).resolve()
    table = sums(root)
    present = [name for name, value in table.items() if value != "absent"]
    if not present:
        sys.exit(f"untouched check: no guarded file under {root}/build")
    with open(args.out, "w") as handle:
        for name in sorted(table):
            handle.write(f"{table[name]}  {name}\n")
    absent = len(table) - len(present)
    print(f"untouched check: {len(present)} files recorded, {absent} absent")


def compare(args):
    root = Path(args.root).resolve()
    before = {}
    with open(args.sums) as handle:
        for line in handle:
            value, name = line.rstrip("\n").split("  ", 1)
            before[name] = value
    if not before:
        sys.exit(f"untouched check: {args.sums} holds no sums")
    after = sums(root)
    changed = []
    for name in sorted(set(before) | set(after)):
        old = before.get(name, "absent")
        new = after.get(name, "absent")
        if old != new:
            changed.append(f"{name}: {old[:12]} -> {new[:12]}")
    if changed:
        for line in changed:
            print(f"untouched check: changed {line}")
        sys.exit(f"untouched check: {len(changed)} guarded files changed during the run")
    print(f"untouched check: {len(after)} guarded files unchanged")


def copy(args):
    root = Path(args.root).resolve()
    target = Path(args.to)
    for relative in guarded(root):
        source = root / relative
        if not source.is_file():
            continue
        (target / relative).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target / relative)
    print(f"untouched check: guarded files copied to {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function in (("record", record), ("compare", compare), ("copy", copy)):
        command = commands.add_parser(name)
        command.add_argument("--root", required=True)
        command.set_defaults(function=function)
    commands.choices["record"].add_argument("--out", required=True)
    commands.choices["compare"].add_argument("--sums", required=True)
    commands.choices["copy"].add_argument("--to", required=True)
    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
