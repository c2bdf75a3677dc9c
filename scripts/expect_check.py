#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# expect_check.py
# Expected verdict of one sign-off check
# ---------------------------------------------------------------------------
"""Exit 0 only when a sign-off report gives CHECK the expected status.

Usage: expect_check.py REPORT CHECK STATUS [--item GLOB] [--text TEXT]

With --item, an item whose name matches GLOB must have that status too,
and with --text its text must hold TEXT.  A missing report, check or
item exits 1.
"""

import argparse
import fnmatch
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report")
    parser.add_argument("check")
    parser.add_argument("status")
    parser.add_argument("--item")
    parser.add_argument("--text", default="")
    arguments = parser.parse_args()

    try:
        report = json.load(open(arguments.report))
    except (OSError, ValueError) as error:
        sys.exit(f"expect_check.py: cannot read {arguments.report}: {error}")
    check = report.get("checks", {}).get(arguments.check)
    if check is None:
        sys.exit(f"expect_check.py: {arguments.report} has no check {arguments.check}")
    if check.get("status") != arguments.status:
        sys.exit(f"expect_check.py: {arguments.check} is {check.get('status')}, expected {arguments.status}")
    if arguments.item:
        items = [item for item in check.get("items", [])
                 if fnmatch.fnmatchcase(item.get("name", ""), arguments.item)
                 and item.get("status") == arguments.status and arguments.text in item.get("text", "")]
        if not items:
            sys.exit(f"expect_check.py: no item {arguments.item} of {arguments.check} is {arguments.status}"
                     + (f" with '{arguments.text}'" if arguments.text else ""))
        for item in items:
            print(f"expect_check.py: {arguments.check} {item['name']} {item['status']}: {item.get('text', '')}")
    print(f"expect_check.py: {arguments.check} is {arguments.status}, as expected")


if __name__ == "__main__":
    main()
