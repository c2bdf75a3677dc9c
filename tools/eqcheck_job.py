#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eqcheck_job.py
# Job file and netlist copy for eqcheck
# ---------------------------------------------------------------------------
"""Write an eqcheck job file, or a netlist copy without some outputs."""

import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"eqcheck_job.py: {message}")


def write_if_changed(path, text):
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


# ===========================================================================
# Netlist copy without some outputs
# ===========================================================================
# The port leaves the module's port list and its output declaration becomes
# a wire, so that its drivers and their fan-in stay as they were.
def remove_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
        names.remove(port)
    listed = ",\n    ".join(names)
    text = text[:header.start(1)] + listed + text[header.end(1):]

    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text)
        if count != 1:
            fail(f"expected one output declaration of {port}, found {count}")
    return text


def netlist(args):
    text = open(args.input).read()
    if text.count("endmodule") != 1:
        fail(f"{args.input} is not one flat module")
    write_if_changed(args.output, remove_ports(text, args.remove_port))


# ===========================================================================
# Job file
# ===========================================================================
# eqcheck refuses inputs in its own folder and paths through a symbolic
# link, so the designs lie one folder below the job and are written relative
# to it, and libraries and hints as real paths.
def below(path, folder):
    real = os.path.realpath(path)
    if not os.path.isfile(real):
        fail(f"missing input {path}")
    relative = os.path.relpath(real, folder)
    if relative.startswith("..") or os.sep not in relative:
        fail(f"{path} must lie in a folder below {folder}")
    return relative


def real(path, kind):
    found = os.path.realpath(path)
    if not os.path.exists(found):
        fail(f"missing {kind} {path}")
    return found


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def job(args):
    folder = os.path.realpath(os.path.dirname(os.path.abspath(args.output)))
    golden    = below(args.golden, folder)
    candidate = below(args.candidate, folder)
    boxes     = below(args.boxes, folder)
    libraries = [real(lib, "library") for lib in args.lib]
    hints     = real(args.hints, "hints folder")

    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    lines = [
        "input_paths:",
        f"  - {quoted([golden, boxes])}",
        f"  - {quoted([candidate, boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{k}: {v}" for k, v in constants.items()) + "}")
    lines += [
        f"hints: {quoted([hints])}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    write_if_changed(args.output, "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("netlist")
    copy.add_argument("input")
    copy.add_argument("output")
    copy.add_argument("--remove-port", nargs="+", required=True)

    write = commands.add_parser("job")
    write.add_argument("-o", "--output", required=True)
    write.add_argument("--top", required=True)
    write.add_argument("--golden", required=True)
    write.add_argument("--candidate", required=True)
    write.add_argument("--boxes", required=True)
    write.add_argument("--lib", nargs="+", required=True)
    write.add_argument("--clock", nargs="+", required=True)
    write.add_argument("--constant", nargs="*", default=[])
    write.add_argument("--hints", required=True)
    write.add_argument("--threads", type=int, required=True)
    write.add_argument("--wall", type=int, required=True)

    args = parser.parse_args()
    netlist(args) if args.command == "netlist" else job(args)


if __name__ == "__main__":
    main()
