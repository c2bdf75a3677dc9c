#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# stage_figures.py
# Stage margins of a run, and its row in the run table
# ---------------------------------------------------------------------------
"""Check every stage summary of one level and append the run's rows.

Usage: stage_figures.py --level LEVEL --reports DIR --stages "S1 S2 .."
                        --table runs/runs.csv [--run NAME] [--note TEXT]

The stages are given in flow order.  A stage counts as reached when its
summary exists and is not older than the summary of the stage before it,
so that summaries left from an earlier run end the walk.  A summary of a
stage outside the list is named in the output and in the row's note.
Every reached stage must state its setup margin and meet it, and its hold
margin where it states hold slack.  Each reached stage gets a row with
the margins it enforces, its setup and hold slack, overflow, DRC markers
and cell area (without fill where the summary gives that); a figure that a
stage does not give stays empty.  The rows are appended also when a margin
is missed, and the script then exits 1.  Rows of runs recorded before the
table had a row for each stage give only their last stage.
"""

import argparse
import csv
import datetime
import glob
import math
import os
import subprocess
import sys

COLUMNS = ["run", "date", "commit", "level", "stage", "margin_paths", "margin_ns", "wns_ns", "tns_ns",
           "hold_margin_ns", "hold_wns_ns", "overflow", "drc", "cell_area_um2", "note"]
TEXT = {"stage", "margin_paths"}


def fail(message):
    sys.exit(f"stage_figures.py: {message}")


# ===========================================================================
# Summaries
# ===========================================================================
def read_summary(path):
    figures = {}
    for number, line in enumerate(open(path).read().splitlines(), start=1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or fields[0] in figures:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        key, value = fields
        if key in TEXT:
            figures[key] = value
            continue
        try:
            figures[key] = float(value)
        except ValueError:
            fail(f"{path}:{number}: {key} is not a number: {value}")
        if not math.isfinite(figures[key]):
            fail(f"{path}:{number}: {key} is {value}")
    if "stage" not in figures:
        fail(f"{path}: no stage line")
    return figures


def read_summaries(directory):
    summaries = {}
    for path in sorted(glob.glob(os.path.join(directory, "*.summary.rpt"))):
        figures = read_summary(path)
        stage = figures["stage"]
        if stage in summaries:
            fail(f"{path}: stage {stage} also in {summaries[stage][0]}")
        summaries[stage] = (path, os.path.getmtime(path), figures)
    return summaries


def reached_stages(stages, summaries):
    reached = []
    previous = -math.inf
    for stage in stages:
        if stage not in summaries:
            break
        path, mtime, figures = summaries[stage]
        if mtime < previous:
            break
        reached.append(stage)
        previous = mtime
    return reached


def check_margins(stage, path, figures):
    misses = []
    for slack, margin, kind in (("wns_ns", "margin_ns", "setup"),
                                ("hold_wns_ns", "hold_margin_ns", "hold")):
        if kind == "setup" and (slack not in figures or margin not in figures):
            fail(f"{path}: stage {stage} lacks {slack} or {margin}")
        if kind == "hold" and (slack in figures) != (margin in figures):
            fail(f"{path}: stage {stage} gives {slack} or {margin} without the other")
        if slack in figures and figures[slack] < figures[margin]:
            misses.append(f"{stage} {kind} {figures[slack]:.3f} ns below {figures[margin]:.3f} ns")
    return misses


# ===========================================================================
# Run table
# ===========================================================================
def commit_name(given=""):
    if given:
        try:
            return subprocess.run(["git", "rev-parse", "--verify", "--short=12", given + "^{commit}"],
                                  check=True, capture_output=True, text=True).stdout.strip()
        except (OSError, subprocess.CalledProcessError):
            fail(f"no commit {given}")
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                                 check=True, capture_output=True, text=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"no commit: {error}")
    return commit + ("-modified" if changed else "")


def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            fail(f"{path}: columns {reader.fieldnames}, expected {COLUMNS}")
        return list(reader)


def figure(value, digits):
    return "" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--note", default="")
    parser.add_argument("--commit", default="", help="the commit that built the layouts (default: HEAD)")
    args = parser.parse_args()

    if not os.path.isdir(args.reports):
        fail(f"no report folder {args.reports}")
    stages = args.stages.split()
    if not stages:
        fail("no stages listed")
    summaries = read_summaries(args.reports)
    if not summaries:
        fail(f"no stage summary in {args.reports}")
    unlisted = sorted(stage for stage in summaries if stage not in stages)
    reached = reached_stages(stages, summaries)
    if not reached:
        fail(f"no summary of the first stage, {stages[0]}, in {args.reports}")

    # Margins of every stage of the run
    misses = []
    print(f"{'stage':<14} {'wns_ns':>8} {'margin_ns':>9} {'hold_ns':>8} {'hold_margin':>11}")
    for stage in reached:
        path, _, figures = summaries[stage]
        misses += check_margins(stage, path, figures)
        print(f"{stage:<14} {figures['wns_ns']:>8.3f} {figures['margin_ns']:>9.3f} "
              f"{figure(figures.get('hold_wns_ns'), 3):>8} {figure(figures.get('hold_margin_ns'), 3):>11}")
    left = [stage for stage in stages if stage in summaries and stage not in reached]
    if left:
        print(f"older summaries, not of this run: {' '.join(left)}")
    if unlisted:
        print(f"summaries of stages outside the list, not checked: {' '.join(unlisted)}")

    # One row for each stage of the run
    notes = [args.note] if args.note else []
    if unlisted:
        notes.append("not checked: " + " ".join(unlisted))
    rows = read_table(args.table)
    if args.run:
        if any(row["run"] == args.run and row["level"] == args.level for row in rows):
            fail(f"{args.table} already holds run {args.run} of {args.level}")
        run = args.run
    else:
        numbers = [int(row["run"]) for row in rows if row["run"].isdigit()]
        run = str(max(numbers, default=0) + 1)
    date = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")
    commit = commit_name(args.commit)
    new_rows = []
    for stage in reached:
        path, _, figures = summaries[stage]
        stage_notes = list(notes) if stage == reached[-1] else []
        stage_misses = check_margins(stage, path, figures)
        if stage_misses:
            stage_notes.append("missed " + ", ".join(stage_misses))
        new_rows.append({
            "run":            run,
            "date":           date,
            "commit":         commit,
            "level":          args.level,
            "stage":          stage,
            "margin_paths":   figures.get("margin_paths", ""),
            "margin_ns":      figure(figures.get("margin_ns"), 3),
            "wns_ns":         figure(figures.get("wns_ns"), 3),
            "tns_ns":         figure(figures.get("tns_ns"), 3),
            "hold_margin_ns": figure(figures.get("hold_margin_ns"), 3),
            "hold_wns_ns":    figure(figures.get("hold_wns_ns"), 3),
            "overflow":       figure(figures.get("overflow"), 0),
            "drc":            figure(figures.get("drc_markers", figures.get("drc")), 0),
            "cell_area_um2":  figure(figures.get("cell_area_no_fill_um2", figures.get("cell_area_um2")), 1),
            "note":           "; ".join(stage_notes),
        })
    new_table = not os.path.exists(args.table)
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        if new_table:
            writer.writeheader()
        writer.writerows(new_rows)
    print(f"run {run}: {args.level} reached {reached[-1]}, wns {new_rows[-1]['wns_ns']} ns, "
          f"{len(new_rows)} rows appended to {args.table}")

    if misses:
        for miss in misses:
            print(f"stage_figures.py: margin missed: {miss}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
