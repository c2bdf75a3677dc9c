"""Per-level layer R and C for the flow, fitted to extraction.

The RC fit check (scripts/rc_fit.tcl) fits each layer's capacitance and
resistance per micrometre to OpenRCX's extraction of a routed level by least
squares.  This script keeps those fits in a table and writes the values that
placement, the clock tree and global routing of a level use.

  add REPORT --run NAME --table runs/layer_rc_fits.csv
        take the layer table of one check report into the table, replacing
        the rows of the same run and level

  write --table runs/layer_rc_fits.csv --level LEVEL --runs A,B,... --out FILE
        write FILE: for each layer, the mean of the named runs' fitted
        values; a value is kept only where every named run fitted it above
        zero on a layer with at least --min-share of the routed length,
        otherwise the platform's value stands.  The signal and clock wire
        values for placement are the means over layers weighted by their
        mean share.  The clock factor (CLOCK_ROW) is the mean over the named
        runs that fitted one, and at least one must have.

The mean over layouts built with different values damps the fit's spread
from one layout to the next (up to 16% on a layer in the runs so far).
"""
import argparse
import csv
import os
import re
import sys

FIELDS = ["run", "level", "layer", "share_pct", "c_fit_pf_um", "r_fit_ohm_um"]
# Row of the clock nets' extracted over estimated capacitance, in c_fit
CLOCK_ROW = "clock_nets"
ROW = re.compile(r"^(\S+)\s+([0-9.]+)%\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(?:([0-9.]+)%\s+)?"
                 r"(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)\s+(\S+)$")


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for row in rows:
        if list(row) != FIELDS:
            sys.exit(f"Error: {path} has columns {list(row)}, not {FIELDS}")
    return rows


def add(report, run, table):
    level, rows, in_table, clock_fit = None, [], False, None
    with open(report) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("level "):
                level = line.split()[1]
            elif line.startswith("clock_c_fit "):
                clock_fit = line.split()[1]
            elif line.startswith("layer "):
                in_table = True
            elif in_table:
                if not line.strip() or line.startswith("via_r"):
                    in_table = False
                    continue
                match = ROW.match(line)
                if not match:
                    sys.exit(f"Error: unparsed layer row in {report}: {line}")
                layer, share, _, c_fit = match.group(1, 2, 3, 4)
                r_fit = match.group(9)
                rows.append({"run": run, "level": level, "layer": layer, "share_pct": share,
                             "c_fit_pf_um": c_fit, "r_fit_ohm_um": r_fit})
    if level is None or not rows:
        sys.exit(f"Error: no level or no layer rows in {report}")
    if clock_fit is None:
        sys.exit(f"Error: no clock_c_fit line in {report}")
    try:
        if float(clock_fit) > 0:
            rows.append({"run": run, "level": level, "layer": CLOCK_ROW, "share_pct": "",
                         "c_fit_pf_um": clock_fit, "r_fit_ohm_um": ""})
    except ValueError:
        pass
    kept = [row for row in read_table(table) if (row["run"], row["level"]) != (run, level)]
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(kept + rows)
    print(f"fit_layer_rc: {len(rows)} layers of {level} from run {run} into {table}")


def write(table, level, runs, out, min_share):
    rows = [row for row in read_table(table) if row["level"] == level]
    clock_fits = [float(row["c_fit_pf_um"]) for row in rows
                  if row["layer"] == CLOCK_ROW and row["run"] in runs]
    if not clock_fits:
        sys.exit(f"Error: none of the runs {','.join(runs)} has a clock factor at level {level}")
    rows = [row for row in rows if row["layer"] != CLOCK_ROW]
    by_layer = {}
    for run in runs:
        mine = [row for row in rows if row["run"] == run]
        if not mine:
            sys.exit(f"Error: no rows of run {run} at level {level} in {table}")
        for row in mine:
            by_layer.setdefault(row["layer"], {})[run] = row
    lines, weights = [], []
    for layer, per_run in by_layer.items():
        fits = [per_run.get(run) for run in runs]
        shares = [float(row["share_pct"]) for row in fits if row]
        mean_share = sum(shares) / len(runs)
        values = {}
        for key, unit in (("c_fit_pf_um", "capacitance"), ("r_fit_ohm_um", "resistance")):
            numbers = []
            for row in fits:
                try:
                    number = float(row[key]) if row else 0.0
                except ValueError:
                    number = 0.0
                if number <= 0 or float(row["share_pct"]) < min_share:
                    numbers = None
                    break
                numbers.append(number)
            if numbers:
                values[unit] = sum(numbers) / len(numbers)
        if not values:
            lines.append(f"# {layer}: not fitted in every run, the platform's values stand")
            continue
        args = []
        if "resistance" in values:
            args.append(f"-resistance {values['resistance'] / 1000.0:.4E}")
        if "capacitance" in values:
            args.append(f"-capacitance {values['capacitance']:.4E}")
        lines.append(f"set_layer_rc -layer {layer} {' '.join(args)}")
        if len(values) == 2:
            weights.append((mean_share, values["resistance"], values["capacitance"]))
        else:
            missing = "resistance" if "capacitance" in values else "capacitance"
            lines.append(f"# {layer}: {missing} not fitted in every run, the platform's value stands")
    if not weights:
        sys.exit(f"Error: no layer of {level} has both values fitted")
    total = sum(share for share, _, _ in weights)
    wire_r = sum(share * r for share, r, _ in weights) / total
    wire_c = sum(share * c for share, _, c in weights) / total
    header = [
        "# " + "-" * 75,
        f"# layer_rc.tcl  Layer R and C of {level}, fitted to extraction",
        "# " + "-" * 75,
        "# Generated by flow/tech/fit_layer_rc.py from runs/layer_rc_fits.csv, the",
        f"# mean of runs {', '.join(runs)}.  Do not edit: run 'make layer-rc'.",
        "# Read after the platform's values, which stand for vias and for any",
        "# layer not listed.  Resistance in kohm/um, capacitance in pF/um.",
        "",
    ]
    clock_factor = sum(clock_fits) / len(clock_fits)
    footer = [
        "",
        "# Clock nets in global-route estimates: extracted over estimated",
        f"# capacitance, the mean of {len(clock_fits)} run(s)",
        f"set clock_c_factor {clock_factor:.3f}",
        "",
        "# Placement's wire values: the layers' means weighted by their share",
        f"set_wire_rc -signal -resistance {wire_r / 1000.0:.4E} -capacitance {wire_c:.4E}",
        f"set_wire_rc -clock  -resistance {wire_r / 1000.0:.4E} -capacitance {wire_c:.4E}",
    ]
    with open(out, "w") as handle:
        handle.write("\n".join(header + lines + footer) + "\n")
    print(f"fit_layer_rc: {out} from {', '.join(runs)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("add")
    one.add_argument("report")
    one.add_argument("--run", required=True)
    one.add_argument("--table", required=True)
    two = sub.add_parser("write")
    two.add_argument("--table", required=True)
    two.add_argument("--level", required=True)
    two.add_argument("--runs", required=True)
    two.add_argument("--out", required=True)
    two.add_argument("--min-share", type=float, default=1.0, help="percent of routed length")
    args = parser.parse_args()
    if args.command == "add":
        add(args.report, args.run, args.table)
    else:
        write(args.table, args.level, args.runs.split(","), args.out, args.min_share)


if __name__ == "__main__":
    main()
