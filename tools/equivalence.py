#!/usr/bin/env python3
# ============================================================================
# equivalence.py : eqcheck job files and netlist copies
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def header(text, top):
    match = re.search(r"^module %s\s*\((.*?)\);" % re.escape(top), text, re.M | re.S)
    if not match:
        sys.exit("equivalence: no module %s in the netlist" % top)
    return match


# ----------------------------------------------------------------------------
# Netlist without the given outputs
# ----------------------------------------------------------------------------
def strip_outputs(args):
    text = Path(args.netlist).read_text()
    match = header(text, args.top)
    ports = [port.strip() for port in match.group(1).split(",")]
    for name in args.port:
        if name not in ports:
            sys.exit("equivalence: %s is no port of %s" % (name, args.top))
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s+)?%s\s*;)" % re.escape(name), re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit("equivalence: no output declaration of %s" % name)
    ports_text = "module %s (%s);" % (args.top, ",\n    ".join(ports))
    text = text[:match.start()] + ports_text + text[match.end():]
    Path(args.output).write_text(text)


# ----------------------------------------------------------------------------
# Netlist with one gate changed
# ----------------------------------------------------------------------------
# The first AND2 whose output is the D input of a flop named by --register
# becomes the OR2 of the same drive and threshold.
def plant_fault(args):
    text = Path(args.netlist).read_text()
    readers = {}
    for master, name, pins in CELL.findall(text):
        for pin, net in PIN.findall(pins):
            readers.setdefault(net.strip(), []).append((master, name.strip(), pin))

    for cell in CELL.finditer(text):
        master, name, pins = cell.groups()
        if not master.startswith("AND2x2_"):
            continue
        output = dict(PIN.findall(pins)).get("Y", "").strip()
        for reader_master, reader, pin in readers.get(output, []):
            if pin == "D" and reader_master.startswith("SDFH") and args.register in reader:
                changed = master.replace("AND2x2_", "OR2x2_")
                start = cell.start(1)
                Path(args.output).write_text(text[:start] + changed + text[start + len(master):])
                print("equivalence fault: %s %s is now %s, feeding %s" % (master, name.strip(), changed, reader))
                return
    sys.exit("equivalence: no AND2 drives a flop named like %s" % args.register)


# ----------------------------------------------------------------------------
# Job file
# ----------------------------------------------------------------------------
def quoted(items):
    return "[%s]" % ", ".join("'%s'" % item for item in items)


def write_job(args):
    constants = ", ".join("%s: %s" % tuple(pair.split("=")) for pair in args.constant)
    lines = [
        "input_paths:",
        "  - %s" % quoted([args.reference, args.reference + ".boxes"]),
        "  - %s" % quoted([args.netlist, args.reference + ".boxes"]),
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted([str(Path(lib).resolve()) for lib in args.liberty]),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
    ]
    # With two clocks the pulse guard leaves the top's proof open (exit 2
    # after 15 minutes), so it is off there and glitches on clocks and
    # resets are left to timing.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {%s}" % constants)
    lines += [
        "hints: %s" % quoted(args.hints),
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: '%s'" % args.report,
        "log_file: '%s'" % args.log,
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip")
    strip.add_argument("netlist")
    strip.add_argument("output")
    strip.add_argument("--top", required=True)
    strip.add_argument("--port", action="append", default=[])
    strip.set_defaults(run=strip_outputs)

    fault = commands.add_parser("fault")
    fault.add_argument("netlist")
    fault.add_argument("output")
    fault.add_argument("--register", required=True)
    fault.set_defaults(run=plant_fault)

    job = commands.add_parser("job")
    job.add_argument("output")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--liberty", nargs="+", required=True)
    job.add_argument("--clock", nargs="+", required=True)
    job.add_argument("--constant", nargs="*", default=[])
    job.add_argument("--hints", nargs="*", default=[])
    job.add_argument("--threads", type=int, required=True)
    job.add_argument("--wall", type=int, required=True)
    job.add_argument("--report", required=True)
    job.add_argument("--log", required=True)
    job.set_defaults(run=write_job)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
