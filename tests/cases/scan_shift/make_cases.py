#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py
# Bad netlists and stitch reports for the scan shift check
# ---------------------------------------------------------------------------
"""Write broken copies of a level's netlist and stitch report.

Usage: make_cases.py --netlist NETLIST --report STITCH_RPT --out DIR

Each copy differs from its source in exactly one place, and the edit is
printed.  The flops that are edited are the last flops of chains 0 and 1,
as the report names them, so the chain that must fail is known.

  DIR/scd_tied.v     chain 0's last flop takes its scan input from 1'b0
  DIR/scd_on_d.v     chain 1's last flop takes its scan input from its D net
  DIR/moved.rpt      one flop moved from chain 1 to chain 0, same total
  DIR/extra.rpt      chain 0 one flop longer than the netlist holds
  DIR/missing.rpt    chain 1's row left out and its flops counted in chain 0
"""

import argparse
import os
import re
import sys

ROW = re.compile(r"^(scan_in\[(\d+)\]\s+scan_out\[\d+\]\s+)(\d+)(\s.*)$")

# A net in a pin connection: an escaped name ends at white space
NET = r"(\\\S+\s|[^()\s]+)"


def fail(message):
    sys.exit(f"make_cases.py: {message}")


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def write(path, text, edit):
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{os.path.basename(path):<14} {edit}")


# ===========================================================================
# Stitch report
# ===========================================================================
def report_rows(text):
    rows = {}
    for number, line in enumerate(text.splitlines()):
        match = ROW.match(line.strip())
        if match:
            rows[int(match.group(2))] = (number, match)
    return rows


def last_flop(text, chain):
    rows = report_rows(text)
    if chain not in rows:
        fail(f"the report has no row for chain {chain}")
    return rows[chain][1].group(4).split()[-1].replace("\\", "")


def with_lengths(text, changes):
    lines = text.splitlines()
    rows = report_rows(text)
    for chain, change in changes.items():
        if chain not in rows:
            fail(f"the report has no row for chain {chain}")
        number, match = rows[chain]
        if change is None:
            lines[number] = None
        else:
            flops = int(match.group(3)) + change
            lines[number] = f"{match.group(1)}{flops:>{len(match.group(3))}}{match.group(4)}"
    return "\n".join(line for line in lines if line is not None) + "\n"


# ===========================================================================
# Netlist
# ===========================================================================
def instance_span(text, name):
    """Start and end of the connection list of one instance."""
    escaped = "\\" + name + " "
    starts = [match.start() for match in re.finditer(re.escape(escaped), text)]
    if not starts and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        starts = [match.start() for match in re.finditer(r"\s" + re.escape(name) + r"\s*\(", text)]
    if len(starts) != 1:
        fail(f"instance {name} found {len(starts)} times in the netlist")
    end = text.find(";", starts[0])
    if end < 0:
        fail(f"instance {name} has no end")
    return starts[0], end


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    body = text[start:end]
    found = list(re.finditer(r"\." + pin + r"\s*\(\s*" + NET + r"\s*\)", body))
    if len(found) != 1:
        fail(f"{name} has {len(found)} connections of {pin}")
    match = found[0]
    old = match.group(1).strip()
    body = body[:match.start(1)] + net + (" " if net.startswith("\\") else "") + body[match.end(1):]
    return text[:start] + body + text[end:], old


def connection(text, name, pin):
    start, end = instance_span(text, name)
    found = re.findall(r"\." + pin + r"\s*\(\s*" + NET + r"\s*\)", text[start:end])
    if len(found) != 1:
        fail(f"{name} has {len(found)} connections of {pin}")
    return found[0].strip()


# ===========================================================================
# Main
# ===========================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = read(args.netlist)
    report = read(args.report)
    os.makedirs(args.out, exist_ok=True)

    flop = last_flop(report, 0)
    text, old = reconnect(netlist, flop, "SCD", "1'b0")
    write(os.path.join(args.out, "scd_tied.v"), text, f"{flop} SCD {old} -> 1'b0")

    flop = last_flop(report, 1)
    data = connection(netlist, flop, "D")
    text, old = reconnect(netlist, flop, "SCD", data)
    write(os.path.join(args.out, "scd_on_d.v"), text, f"{flop} SCD {old} -> {data}")

    write(os.path.join(args.out, "moved.rpt"), with_lengths(report, {0: +1, 1: -1}),
          "chain 0 one flop longer, chain 1 one shorter")
    write(os.path.join(args.out, "extra.rpt"), with_lengths(report, {0: +1}), "chain 0 one flop longer")
    moved = int(report_rows(report)[1][1].group(3)) if 1 in report_rows(report) else 0
    write(os.path.join(args.out, "missing.rpt"), with_lengths(report, {0: moved, 1: None}),
          f"chain 1 row removed, its {moved} flops added to chain 0")


if __name__ == "__main__":
    main()
