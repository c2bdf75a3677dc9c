#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# liberty_share.py
# Join flow and sign-off setup slack by endpoint
# ---------------------------------------------------------------------------
"""Split the gap between the flow's and sign-off's late slack.

The flow's side is the endpoint table of liberty_share.tcl: each late
endpoint's slack under the kit's standard-cell Liberty and under the
alternate one (sign-off's copy).  Sign-off's side is the per-endpoint
table that its timing check writes for one mode and corner (sta.tsv in
OUT/timing/MODE/CORNER/), whose late rows read

    slack  max  CHECK  OUTPUT_FLAG  SLACK_NS  ENDPOINT  STARTPOINT

For each path the Liberty share is kit minus alternate slack, and the
rest is alternate minus sign-off slack: what is left once both sides time
the same tables.  The table holds the worst PATHS endpoints of each side,
with the list each came from.
"""

import argparse
import statistics
import sys


# ===========================================================================
# Readers
# ===========================================================================
def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


def read_flow(path):
    """{endpoint: (kit, alternate, startpoint)} from the flow's table"""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no flow endpoint table {path}: {error.strerror}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["endpoint", "kit_slack_ns", "alternate_slack_ns", "difference_ns", "startpoint"]
        if header != expected:
            fail(f"{path}: header {header} is not {expected}")
        slacks = {}
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                endpoint, kit, alternate, _, start = fields
                slacks[endpoint] = (float(kit), float(alternate), start)
            except ValueError:
                fail(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


def read_signoff(path):
    """{endpoint: (slack, check, startpoint)} of sign-off's late rows"""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no sign-off endpoint table {path}: {error.strerror}")
    slacks = {}
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            try:
                _, _, check, _, slack, endpoint, start = fields
                slack = float(slack)
            except ValueError:
                fail(f"{path}:{number}: unparsed slack line: {line.rstrip()}")
            if endpoint not in slacks or slacks[endpoint][0] > slack:
                slacks[endpoint] = (slack, check, start)
    if not slacks:
        fail(f"{path} holds no late slack row")
    return slacks


# ===========================================================================
# Join
# ===========================================================================
def spread(values):
    return (f"mean {statistics.fmean(values):+.4f}  min {min(values):+.4f}  "
            f"max {max(values):+.4f}  (ns, {len(values)} endpoints)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flow", required=True, help="liberty_share.tcl endpoint table")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--paths", type=int, default=20, help="worst endpoints of each side")
    parser.add_argument("--out", required=True, help="joined report")
    arguments = parser.parse_args()
    if arguments.paths < 1:
        fail(f"--paths {arguments.paths} is not a positive count")

    flow = read_flow(arguments.flow)
    signoff = read_signoff(arguments.signoff)
    flow_only = sorted(set(flow) - set(signoff))
    signoff_only = sorted(set(signoff) - set(flow))
    common = sorted(set(flow) & set(signoff))
    if not common:
        fail("no endpoint is in both tables")

    flow_worst = sorted(flow, key=lambda pin: (flow[pin][0], pin))[:arguments.paths]
    signoff_worst = sorted(signoff, key=lambda pin: (signoff[pin][0], pin))[:arguments.paths]
    listed = sorted(set(flow_worst) | set(signoff_worst),
                    key=lambda pin: (signoff[pin][0] if pin in signoff else float("inf"), pin))

    shares = {pin: flow[pin][0] - flow[pin][1] for pin in common}
    rests = {pin: flow[pin][1] - signoff[pin][0] for pin in common}
    totals = {pin: flow[pin][0] - signoff[pin][0] for pin in common}
    worst = {
        "flow_kit":       min(value[0] for value in flow.values()),
        "flow_alternate": min(value[1] for value in flow.values()),
        "signoff":        min(value[0] for value in signoff.values()),
    }

    lines = [
        f"{'flow_table':<28} {arguments.flow}",
        f"{'signoff_table':<28} {arguments.signoff}",
        f"{'endpoints_flow':<28} {len(flow)}",
        f"{'endpoints_signoff':<28} {len(signoff)}",
        f"{'endpoints_flow_only':<28} {len(flow_only)}",
        f"{'endpoints_signoff_only':<28} {len(signoff_only)}",
        f"{'wns_ns flow_kit':<28} {worst['flow_kit']:8.4f}",
        f"{'wns_ns flow_alternate':<28} {worst['flow_alternate']:8.4f}",
        f"{'wns_ns signoff':<28} {worst['signoff']:8.4f}",
        f"{'wns_liberty_share_ns':<28} {worst['flow_kit'] - worst['flow_alternate']:8.4f}",
        f"{'wns_rest_ns':<28} {worst['flow_alternate'] - worst['signoff']:8.4f}",
        "",
        "# Over all common endpoints",
        f"{'total (kit - signoff)':<28} {spread(list(totals.values()))}",
        f"{'liberty share (kit - alt)':<28} {spread(list(shares.values()))}",
        f"{'rest (alt - signoff)':<28} {spread(list(rests.values()))}",
        "",
        f"# Worst {arguments.paths} of each side, by sign-off slack; list F flow (kit), S sign-off",
        f"{'list':<4} {'check':<9} {'kit_ns':>8} {'alt_ns':>8} {'signoff':>8} {'share':>8} {'rest':>8}  endpoint  (startpoint)",
    ]
    listed_shares = []
    listed_rests = []
    for pin in listed:
        lists = ("F" if pin in flow_worst else "-") + ("S" if pin in signoff_worst else "-")
        kit, alternate, start = flow.get(pin, (None, None, None))
        signoff_slack, check, signoff_start = signoff.get(pin, (None, "-", None))
        start = start or signoff_start

        def cell(value):
            return f"{value:8.4f}" if value is not None else f"{'-':>8}"

        share = kit - alternate if kit is not None else None
        rest = alternate - signoff_slack if kit is not None and signoff_slack is not None else None
        if share is not None and rest is not None:
            listed_shares.append(share)
            listed_rests.append(rest)
        lines.append(f"{lists:<4} {check:<9} {cell(kit)} {cell(alternate)} {cell(signoff_slack)} "
                     f"{cell(share)} {cell(rest)}  {pin}  ({start})")
    lines += [
        "",
        f"# Listed endpoints",
        f"{'liberty share':<28} {spread(listed_shares)}",
        f"{'rest':<28} {spread(listed_rests)}",
        f"{'in flow list only':<28} {' '.join(sorted(set(flow_worst) - set(signoff_worst))) or 'none'}",
        f"{'in signoff list only':<28} {' '.join(sorted(set(signoff_worst) - set(flow_worst))) or 'none'}",
        f"{'flow table only':<28} {' '.join(flow_only[:20]) or 'none'}",
        f"{'signoff table only':<28} {' '.join(signoff_only[:20]) or 'none'}",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if flow_only or signoff_only:
        fail(f"{len(flow_only)} endpoints only in the flow's table, {len(signoff_only)} only in sign-off's")


if __name__ == "__main__":
    main()
