#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# same_layout.py
# Layout files of a run against a signed run
# ---------------------------------------------------------------------------
"""Exit 0 only when every named file has the same SHA-256 in both places.

Usage: same_layout.py --signed REPORT [--run REPORT] FILE...

The signed report is a sign-off report.json, whose inputs give the sums
of the files that the run read.  Without --run the files are summed as
they stand, so a run can be refused before it starts; with --run the
sums of that run's own report are compared.  A file that either side
lacks fails.
"""

import argparse
import hashlib
import json
import sys


def inputs(path):
    try:
        return json.load(open(path))["inputs"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"same_layout.py: cannot read the inputs of {path}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        sys.exit(f"same_layout.py: cannot read {path}: {error}")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signed", required=True)
    parser.add_argument("--run")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    signed = inputs(arguments.signed)
    judged = inputs(arguments.run) if arguments.run else None
    different = 0
    for name in arguments.files:
        if name not in signed:
            sys.exit(f"same_layout.py: {arguments.signed} did not read {name}")
        if judged is not None and name not in judged:
            sys.exit(f"same_layout.py: {arguments.run} did not read {name}")
        value = judged[name] if judged is not None else sha256(name)
        same = value == signed[name]
        different += not same
        print(f"same_layout.py: {name} {'same as' if same else 'DIFFERS from'} the signed run ({value[:16]})")
    if different:
        sys.exit(f"same_layout.py: {different} file(s) differ from {arguments.signed}")


if __name__ == "__main__":
    main()
