#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py
# Expected scan chain lengths from the stitch reports
# ---------------------------------------------------------------------------
"""Write the expected length of every scan chain of a level as plusargs.

Usage: scan_chains.py --chains N --report STITCH_RPT --netlist NETLIST
                      [--block STITCH_RPT:NETLIST:FIRST:COUNT] -o ARGS

Lengths come from the level's stitch report.  A --block gives chains FIRST
to FIRST+COUNT-1 of the level, which run through a hardened block, the
block's own chains in turn.  Every netlist must hold exactly as many scan
flops (cells with a scan data pin) as its report chains, and every chain
from 0 to N-1 must have one length.
"""

import argparse
import re
import sys

ROW = re.compile(r"^scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+\d+\s+\S+$")
HEADER = re.compile(r"^scan_in\s+scan_out\s+flops\s+length_um\s+last$")


def fail(message):
    sys.exit(f"scan_chains.py: {message}")


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not HEADER.match(lines[0].strip()):
        fail(f"{path}: no header line")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = ROW.match(line.strip())
        if not match:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        chain_in, chain_out, flops = (int(field) for field in match.groups())
        if chain_in != chain_out or chain_in in chains or flops < 1:
            fail(f"{path}:{number}: bad chain row: {line.strip()}")
        chains[chain_in] = flops
    if not chains:
        fail(f"{path}: no chain rows")
    return chains


# A scan flop is any cell with a scan data pin, as in the stitch step.
# Spare flops are placed after the stitch and stay off the chains, so they
# are counted apart.
SPARE_PREFIX = "spare_c"


def scan_flops(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not re.search(r"^\s*module\s", text, re.M):
        fail(f"{path}: no module")
    chained = spares = 0
    for statement in text.split(";"):
        if not re.search(r"\.SCD\s*\(", statement):
            continue
        words = statement.split()
        if len(words) < 2:
            fail(f"{path}: unparsed cell with a scan data pin: {statement.strip()[:80]}")
        if words[1].lstrip("\\").startswith(SPARE_PREFIX):
            spares += 1
        else:
            chained += 1
    return chained, spares


def check_count(report, chains, netlist):
    found, spares = scan_flops(netlist)
    listed = sum(chains.values())
    if found != listed:
        fail(f"{netlist} holds {found} scan flops, {report} chains {listed}")
    if spares:
        print(f"scan_chains.py: {netlist} holds {spares} spare flops, left off the chains", file=sys.stderr)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    own = read_report(args.report)
    check_count(args.report, own, args.netlist)
    lengths = {}
    for chain, flops in own.items():
        lengths[chain] = ("own", flops)

    # Chains that run through a hardened block
    for block in args.block:
        fields = block.split(":")
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            fail(f"--block {block}: expected REPORT:NETLIST:FIRST:COUNT")
        report, netlist, first, count = fields[0], fields[1], int(fields[2]), int(fields[3])
        inner = read_report(report)
        check_count(report, inner, netlist)
        order = [inner[index] for index in sorted(inner)]
        for offset in range(count):
            chain = first + offset
            if chain in lengths:
                fail(f"chain {chain} has two lengths")
            lengths[chain] = ("block", order[offset % len(order)])

    missing = sorted(set(range(args.chains)) - set(lengths))
    extra = sorted(set(lengths) - set(range(args.chains)))
    if missing or extra:
        fail(f"chains without a length {missing}, chains beyond the level {extra}")

    print(f"{'chain':>5}  {'source':<6}  {'flops':>6}")
    with open(args.output, "w") as handle:
        for chain in range(args.chains):
            source, flops = lengths[chain]
            print(f"{chain:>5}  {source:<6}  {flops:>6}")
            handle.write(f"+length{chain}={flops}\n")


if __name__ == "__main__":
    main()
