#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# rc_signoff.py
# Global-route estimate slack against sign-off's
# ---------------------------------------------------------------------------
"""Judge the global-route estimate's late slack against sign-off's.

The estimate's side is the endpoint table of rc_signoff.tcl, sign-off's
side the endpoint table (sta.tsv) of its timing check in functional mode
at the slow corner.  The worst PATHS endpoints of each side are compared,
and each must agree within SHARE of its capture clock's period.  The
Liberty share of an endpoint is its estimate slack under the kit's
Liberty minus that under sign-off's copy, both on the same read-back
estimate; the rest is the difference that the share leaves.
"""

import argparse
import json
import math
import sys

from liberty_share import read_signoff
from same_layout import sha256

# Row kinds of sign-off's endpoint table; only slack, worst, clock and end
# rows are read, and any other kind stops the check
SIGNOFF_KINDS = {"call", "cell", "cell_arc", "clock", "end", "loaded", "macro_pin", "nearest", "port",
                 "reference", "register", "sdc", "sink", "slack", "width", "worst"}
ESTIMATE_HEADER = ["endpoint", "clock", "period_ns", "slow_slack_ns", "kit_slack_ns",
                   "alternate_slack_ns", "startpoint"]


# ===========================================================================
# Readers
# ===========================================================================
def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def read_estimate(path):
    """{endpoint: (clock, period, slow, kit, alternate, startpoint)}"""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no estimate endpoint table {path}: {error.strerror}")
    ends = {}
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ESTIMATE_HEADER:
            fail(f"{path}: header {header} is not {ESTIMATE_HEADER}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                endpoint, clock, period, slow, kit, alternate, start = fields
                period = None if period == "-" else number(period)
                ends[endpoint] = (clock, period, number(slow), number(kit), number(alternate), start)
            except ValueError:
                fail(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
    if not ends:
        fail(f"{path} holds no endpoint")
    return ends


def check_signoff(path):
    """(worst late slack, {clock: period}) from the summary rows, once every
    row is of a known kind and the table reaches its end row"""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"no sign-off endpoint table {path}: {error.strerror}")
    worst = None
    periods = {}
    last = ""
    with handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            last = fields[0]
            try:
                if fields[0] not in SIGNOFF_KINDS:
                    raise ValueError(fields[0])
                if fields[0] == "slack" and len(fields) != 7:
                    raise ValueError(len(fields))
                if fields[0] == "worst" and fields[1] == "max":
                    worst = number(fields[2])
                if fields[0] == "clock":
                    periods[fields[1]] = number(fields[2])
            except (ValueError, IndexError):
                fail(f"{path}:{line_number}: unparsed line: {line.rstrip()}")
    if last != "end":
        fail(f"{path} has no end row, so it was cut short")
    if worst is None:
        fail(f"{path} has no worst late slack row")
    return worst, periods


def check_inputs(signed, layout, others):
    """The layout and the other named files must be those that sign-off's
    run read, by their sums in its report"""
    try:
        with open(signed) as handle:
            sums = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the inputs of sign-off's report {signed}: {error}")
    for path in [layout] + others:
        if path not in sums:
            fail(f"sign-off's run {signed} did not read {path}")
        if sha256(path) != sums[path]:
            kind = "the layout" if path == layout else "the file"
            fail(f"{path} is not {kind} that sign-off's run {signed} read")


# ===========================================================================
# Comparison
# ===========================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--estimate", required=True, help="rc_signoff.tcl endpoint table")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv, functional mode, slow corner")
    parser.add_argument("--signed", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--layout", required=True, help="layout file that the run must have read")
    parser.add_argument("--same", nargs="*", default=[], help="other files that the run must have read")
    parser.add_argument("--paths", type=int, default=200, help="worst endpoints of each side")
    parser.add_argument("--share", type=float, default=0.04, help="bound as a share of the period")
    parser.add_argument("--out", required=True, help="report")
    arguments = parser.parse_args()
    if arguments.paths < 1 or not 0 < arguments.share < 1:
        fail(f"--paths {arguments.paths} or --share {arguments.share} is out of range")

    estimate = read_estimate(arguments.estimate)
    signoff_wns, signoff_periods = check_signoff(arguments.signoff)
    signoff = read_signoff(arguments.signoff)
    check_inputs(arguments.signed, arguments.layout, arguments.same)

    if abs(min(value[0] for value in signoff.values()) - signoff_wns) > 1e-5:
        fail(f"the worst slack row of {arguments.signoff} ({signoff_wns}) is not its worst endpoint's")
    for pin, (clock, period, *_) in estimate.items():
        if clock in signoff_periods and period is not None and abs(period - signoff_periods[clock]) > 1e-3:
            fail(f"clock {clock} has period {period} ns in the estimate, {signoff_periods[clock]} ns in sign-off")
    if len(estimate) < arguments.paths or len(signoff) < arguments.paths:
        fail(f"fewer than {arguments.paths} endpoints in one of the tables")

    estimate_worst = sorted(estimate, key=lambda pin: (estimate[pin][2], pin))[:arguments.paths]
    signoff_worst = sorted(signoff, key=lambda pin: (signoff[pin][0], pin))[:arguments.paths]
    listed = sorted(set(estimate_worst) | set(signoff_worst),
                    key=lambda pin: (estimate[pin][2] if pin in estimate else -math.inf, pin))
    estimate_only = sorted(set(estimate) - set(signoff))
    signoff_only = sorted(set(signoff) - set(estimate))

    # One row a compared endpoint; a row missing on one side has no figures
    rows = []
    missing = []
    for pin in listed:
        lists = ("E" if pin in estimate_worst else "-") + ("S" if pin in signoff_worst else "-")
        if pin not in estimate or pin not in signoff:
            missing.append(pin)
            rows.append({"pin": pin, "lists": lists, "missing": "estimate" if pin in signoff else "sign-off"})
            continue
        clock, period, slow, kit, alternate, start = estimate[pin]
        if period is None:
            fail(f"compared endpoint {pin} has no capture clock in the estimate")
        difference = slow - signoff[pin][0]
        share = kit - alternate
        bound = arguments.share * period
        rows.append({
            "pin": pin, "lists": lists, "clock": clock, "period": period, "check": signoff[pin][1],
            "estimate": slow, "signoff": signoff[pin][0], "difference": difference,
            "percent": 100 * difference / period, "share": share, "rest": difference - share,
            "bound": bound, "start": start,
        })
    compared = [row for row in rows if "missing" not in row]
    if not compared:
        fail("no compared endpoint is in both tables")
    outside = [row for row in compared if abs(row["difference"]) > row["bound"]]
    near = [row for row in compared if 0.75 * row["bound"] < abs(row["difference"]) <= row["bound"]]
    rest_inside = [row for row in outside if abs(row["rest"]) <= row["bound"]]
    outside_estimate_list = [row for row in outside if row["lists"][0] == "E"]
    worst = max(compared, key=lambda row: (abs(row["percent"]), row["pin"]))
    read_back = max((abs(value[2] - value[3]) for value in estimate.values()))

    reasons = []
    if outside:
        reasons.append(f"{len(outside)} endpoints outside the slack bound")
    if missing:
        reasons.append(f"{len(missing)} compared endpoints missing from one side")
    if estimate_only or signoff_only:
        reasons.append(f"{len(estimate_only)} endpoints only in the estimate's table, "
                       f"{len(signoff_only)} only in sign-off's")

    # =======================================================================
    # Report
    # =======================================================================
    def cell(value, width=8, digits=3):
        return f"{value:{width}.{digits}f}"

    estimate_wns = min(value[2] for value in estimate.values())
    lines = [
        f"{'level':<34} {arguments.level}",
        f"{'estimate_table':<34} {arguments.estimate}",
        f"{'signoff_table':<34} {arguments.signoff}",
        f"{'layout':<34} {arguments.layout}",
        f"{'endpoints_estimate':<34} {len(estimate)}",
        f"{'endpoints_signoff':<34} {len(signoff)}",
        f"{'endpoints_estimate_only':<34} {len(estimate_only)}",
        f"{'endpoints_signoff_only':<34} {len(signoff_only)}",
    ]
    for clock, period in sorted(signoff_periods.items()):
        lines.append(f"{'bound_ns ' + clock:<34} {arguments.share * period:.3f}")
    lines += [
        f"{'estimate_wns_ns':<34} {estimate_wns:.3f}",
        f"{'estimate_wns_ns alternate_lib':<34} {min(value[4] for value in estimate.values()):.3f}",
        f"{'signoff_wns_ns':<34} {signoff_wns:.3f}",
        f"{'read_back_worst_ns':<34} {read_back:.4f}",
        f"{'worst_endpoints':<34} {arguments.paths}",
        f"{'compared_endpoints':<34} {len(compared)}",
        f"{'missing_endpoints':<34} {len(missing)}",
        f"{'within_bound':<34} {len(compared) - len(outside)}",
        f"{'outside_bound':<34} {len(outside)}",
        f"{'outside_bound_estimate_list':<34} {len(outside_estimate_list)}",
        f"{'between_3_4_pct':<34} {len(near)}",
        f"{'worst_difference_ns':<34} {worst['difference']:.3f} {worst['pin']}",
        f"{'worst_difference_pct_period':<34} {worst['percent']:.2f}",
        f"{'liberty_share_at_worst_ns':<34} {worst['share']:.3f}",
        f"{'rest_at_worst_ns':<34} {worst['rest']:.3f}",
        f"{'outside_rest_within_bound':<34} {len(rest_inside)}",
    ]
    if outside:
        lines.append(f"{'':<34} {'estimate':>8} {'signoff':>8} {'differ':>8} {'share':>8} {'rest':>8}  endpoint")
    for row in outside:
        lines.append(f"{'outside_endpoint':<34} {cell(row['estimate'])} {cell(row['signoff'])} "
                     f"{cell(row['difference'])} {cell(row['share'])} {cell(row['rest'])}  {row['pin']}")
    for row in rows:
        if "missing" in row:
            lines.append(f"{'missing_from ' + row['missing']:<34} {row['pin']}")
    for name, pins in (("estimate_only", estimate_only), ("signoff_only", signoff_only)):
        if pins:
            lines.append(f"{name:<34} {' '.join(pins[:20])}{' ...' if len(pins) > 20 else ''}")
    lines += [
        "",
        f"# Compared endpoints by estimate slack; list E estimate's worst {arguments.paths}, "
        f"S sign-off's; differ is estimate minus sign-off,",
        "# share is kit minus alternate Liberty on the read-back estimate, rest is differ minus share",
        f"{'list':<4} {'clock':<10} {'check':<13} {'estimate':>8} {'signoff':>8} {'differ':>8} {'pct':>6} "
        f"{'share':>8} {'rest':>8}  endpoint  (startpoint)",
    ]
    for row in rows:
        if "missing" in row:
            lines.append(f"{row['lists']:<4} {'-':<10} {'-':<13} {'missing from ' + row['missing']:>44}  {row['pin']}")
            continue
        flag = " *" if abs(row["difference"]) > row["bound"] else ""
        lines.append(f"{row['lists']:<4} {row['clock']:<10} {row['check']:<13} {cell(row['estimate'], 8, 4)} "
                     f"{cell(row['signoff'], 8, 4)} {cell(row['difference'], 8, 4)} {row['percent']:6.2f} "
                     f"{cell(row['share'], 8, 4)} {cell(row['rest'], 8, 4)}  {row['pin']}  ({row['start']}){flag}")
    lines += ["", f"{'result':<34} {'FAIL' if reasons else 'pass'}"]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if reasons:
        fail(f"{arguments.level} fails on {', '.join(reasons)}")


if __name__ == "__main__":
    main()
