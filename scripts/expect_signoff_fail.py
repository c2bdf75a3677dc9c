#!/usr/bin/env python3
# ===========================================================================
# expect_signoff_fail.py  A review run must fail on its named item
# ===========================================================================
"""Pass only if a sign-off run failed, and failed on the named check and
item.  A missing or unread report fails too.

    expect_signoff_fail.py --report report.json --check frozen --item base_layers
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--item", required=True)
    args = parser.parse_args()

    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"review: no sign-off report to read ({error})")

    check = report.get("checks", {}).get(args.check)
    if check is None:
        sys.exit(f"review: the report has no check {args.check}")
    items = [item for item in check.get("items", []) if item.get("name") == args.item]
    if not items:
        sys.exit(f"review: check {args.check} has no item {args.item}")
    item = items[0]
    print(f"review: verdict {report.get('verdict')}, {args.check} {check.get('status')}, "
          f"{args.item} {item.get('status')}: {item.get('text')}")
    if report.get("verdict") != "FAIL" or check.get("status") != "fail" or item.get("status") != "fail":
        sys.exit(f"review: {args.check}:{args.item} did not fail as expected")
    print(f"review: {args.check}:{args.item} failed as expected")


if __name__ == "__main__":
    main()
