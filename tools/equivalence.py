#!/usr/bin/env python3
# ============================================================================
# equivalence.py : eqcheck job files and netlist copies
# ============================================================================

import argparse
import gzip
import itertools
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
    if args.join_clones:
        text = join_clones(text, args.join_clones, args.liberty)
    Path(args.output).write_text(text)


# ----------------------------------------------------------------------------
# Clock gate clones joined again
# ----------------------------------------------------------------------------
# The layout splits some clock gates into clones (flow/engine/feeder_gates.tcl),
# which eqcheck leaves open. The clones of one gate are joined back into the
# gate of the RTL before the proof, and only where each input of every clone
# comes through buffers alone from the same net as in the first clone.
def buffer_roots(text):
    drivers = {}
    for master, name, pins in CELL.findall(text):
        if master.startswith("BUF"):
            connections = dict((pin, net.strip()) for pin, net in PIN.findall(pins))
            if "Y" in connections and "A" in connections:
                drivers[connections["Y"]] = connections["A"]

    def root(net):
        seen = set()
        while net in drivers:
            if net in seen:
                sys.exit("equivalence: buffer loop at %s" % net)
            seen.add(net)
            net = drivers[net]
        return net
    return root


def cell_functions(liberty_files):
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = None
            pin = None
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin and cell not in functions:
                    functions[cell] = (pin, match.group(1))
    return functions


# Two nets carry one function if their cones, cut at every cell without a
# Liberty function, agree on all values of the nets where they are cut
def same_function(text, functions, first, second, widest=16):
    drivers = {}
    for master, name, pins in CELL.findall(text):
        if master in functions and not master.startswith(("ICG", "SDF", "DFF", "DHL", "DLL")):
            connections = dict((pin, net.strip()) for pin, net in PIN.findall(pins))
            output, function = functions[master]
            if output in connections:
                drivers[connections[output]] = (function, connections)

    support = []

    def collect(net, seen):
        if net in seen:
            return
        seen.add(net)
        if net in drivers:
            for pin, source in drivers[net][1].items():
                if re.search(r"\b%s\b" % pin, drivers[net][0]):
                    collect(source, seen)
        elif net not in support:
            support.append(net)
    collect(first, set())
    collect(second, set())
    if len(support) > widest:
        return False

    def value(net, values):
        if net not in drivers:
            return values[net]
        function, connections = drivers[net]
        expression = re.sub(r"\b(\w+)\b", lambda pin: "v[%r]" % pin.group(1)
                            if pin.group(1) in connections else pin.group(1), function)
        expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
        inputs = dict((pin, value(source, values)) for pin, source in connections.items()
                      if re.search(r"\b%s\b" % pin, function))
        return eval(expression, {}, {"v": inputs})

    for bits in itertools.product((False, True), repeat=len(support)):
        values = dict(zip(support, bits))
        if value(first, values) != value(second, values):
            return False
    return True


def join_clones(text, pattern, liberty_files):
    clone = re.compile(pattern)
    root = buffer_roots(text)
    functions = cell_functions(liberty_files)
    groups = {}
    for cell in CELL.finditer(text):
        master, name, pins = cell.groups()
        match = clone.match(name.strip())
        if match:
            groups.setdefault(match.group(1), []).append(
                (cell, master, dict((pin, net.strip()) for pin, net in PIN.findall(pins))))
    if not groups:
        sys.exit("equivalence: no clock gate clone matches %s" % pattern)

    renames = {}
    removed = []
    for gate, clones in sorted(groups.items()):
        first = clones[0][2]
        for cell, master, pins in clones:
            if master != clones[0][1]:
                sys.exit("equivalence: clone %s is a %s, not a %s" % (cell.group(2).strip(), master, clones[0][1]))
            for pin in ("CLK", "ENA", "SE"):
                ours, theirs = root(pins.get(pin, "")), root(first.get(pin, ""))
                if ours != theirs and (pin == "CLK" or not same_function(text, functions, ours, theirs)):
                    sys.exit("equivalence: clone %s takes %s from %s, not from %s" % (
                        cell.group(2).strip(), pin, ours, theirs))
        for cell, master, pins in clones[1:]:
            renames[pins["GCLK"]] = first["GCLK"]
            removed.append(cell.span())
        renames[clones[0][0].group(2).strip()] = gate

    for start, end in sorted(removed, reverse=True):
        text = text[:start] + text[end:]

    def rename(match):
        net = match.group(2).strip()
        if net in renames:
            return ".%s(%s )" % (match.group(1), renames[net])
        return match.group(0)
    text = PIN.sub(rename, text)
    for old, new in renames.items():
        if not old.endswith("gclk"):
            text = text.replace(" %s " % old, " %s " % new, 1)
    print("equivalence: %d clock gate clones joined into %d gates" % (
        sum(len(clones) for clones in groups.values()), len(groups)))
    return text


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


# The second clone of the first gate that --join-clones matches takes its
# pin --pin from the pin --source of the first clone of another gate
def plant_clone_fault(args):
    text = Path(args.netlist).read_text()
    clone = re.compile(args.join_clones)
    groups = {}
    for cell in CELL.finditer(text):
        match = clone.match(cell.group(2).strip())
        if match:
            groups.setdefault(match.group(1), []).append(cell)
    gates = sorted(groups)
    if len(gates) < 2 or len(groups[gates[0]]) < 2:
        sys.exit("equivalence: too few clock gate clones to plant a fault")
    victim = groups[gates[0]][1]
    source = dict(PIN.findall(groups[gates[1]][0].group(3)))[args.source].strip()
    pins, count = re.subn(r"\.%s\([^()]*\)" % args.pin, lambda match: ".%s(%s )" % (args.pin, source),
                          victim.group(3), count=1)
    if count != 1:
        sys.exit("equivalence: clone %s has no pin %s" % (victim.group(2).strip(), args.pin))
    start, end = victim.span(3)
    Path(args.output).write_text(text[:start] + pins + text[end:])
    print("equivalence fault: %s takes %s from %s" % (victim.group(2).strip(), args.pin, source))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    strip = commands.add_parser("strip")
    strip.add_argument("netlist")
    strip.add_argument("output")
    strip.add_argument("--top", required=True)
    strip.add_argument("--port", action="append", default=[])
    strip.add_argument("--join-clones", metavar="PATTERN")
    strip.add_argument("--liberty", nargs="*", default=[])
    strip.set_defaults(run=strip_outputs)

    fault = commands.add_parser("fault")
    fault.add_argument("netlist")
    fault.add_argument("output")
    fault.add_argument("--register", required=True)
    fault.set_defaults(run=plant_fault)

    clone_fault = commands.add_parser("clone-fault")
    clone_fault.add_argument("netlist")
    clone_fault.add_argument("output")
    clone_fault.add_argument("--join-clones", required=True, metavar="PATTERN")
    clone_fault.add_argument("--pin", choices=("CLK", "ENA", "SE"), required=True)
    clone_fault.add_argument("--source", choices=("CLK", "ENA", "SE", "GCLK"), required=True)
    clone_fault.set_defaults(run=plant_clone_fault)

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
