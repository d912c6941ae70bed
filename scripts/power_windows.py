#!/usr/bin/env python3
# ============================================================================
# power_windows.py : activity windows and the idle power verdict
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

FIGURES = ("load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def bench_passed(lines):
    return bool(lines) and lines[-1] == "BENCH PASS" and not any("BENCH FAIL" in line for line in lines)


# ============================================================================
# Windows from the bench figures
# ============================================================================
def read_figures(log):
    figures = {}
    for line in Path(log).read_text().splitlines():
        match = re.match(r"FIGURE (\w+) ([-0-9.]+)$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def to_ps(value_ns):
    return int(round(value_ns * 1000.0))


def command_windows(args):
    if not bench_passed(Path(args.log).read_text().splitlines()):
        fail(f"workload run {args.log} did not pass")
    figures = read_figures(args.log)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"workload run {args.log} printed no {', '.join(missing)}")
    load = (to_ps(figures["load_start_ns"]), to_ps(figures["load_end_ns"]))
    idle = (to_ps(figures["idle_start_ns"]), to_ps(figures["idle_end_ns"]))
    if not 0 < load[0] < load[1] <= idle[0] < idle[1]:
        fail(f"windows out of order: full load {load}, idle {idle} ps")
    Path(args.out).write_text(f"load_from_ps={load[0]}\nload_to_ps={load[1]}\n"
                              f"idle_from_ps={idle[0]}\nidle_to_ps={idle[1]}\n")
    print(f"full load {load[0] / 1000.0:.3f} to {load[1] / 1000.0:.3f} ns, "
          f"idle {idle[0] / 1000.0:.3f} to {idle[1] / 1000.0:.3f} ns")


def read_windows(path):
    windows = {}
    for line in Path(path).read_text().splitlines():
        name, value = line.split("=")
        windows[name] = int(value)
    return windows


# A gate-level run must print the figures of the RTL run, or its windows
# would not cover the same work
def command_figures(args):
    windows = read_windows(args.windows)
    figures = read_figures(args.log)
    expected = {"load_start_ns": windows["load_from_ps"], "load_end_ns": windows["load_to_ps"],
                "idle_start_ns": windows["idle_from_ps"], "idle_end_ns": windows["idle_to_ps"]}
    checked = 0
    for name, value_ps in expected.items():
        if name in figures:
            checked += 1
            if to_ps(figures[name]) != value_ps:
                fail(f"{args.log}: {name} {figures[name]:.3f}, the RTL run gave {value_ps / 1000.0:.3f}")
    if checked == 0:
        fail(f"{args.log}: no window figures")
    if args.passed and not bench_passed(Path(args.log).read_text().splitlines()):
        fail(f"{args.log}: the gate-level workload run did not pass")
    print(f"{args.log}: {checked} window figures as in the RTL run")


# ============================================================================
# Net activity from the simulator
# ============================================================================
STATES = "T0|T1|TX|TZ|TC|TB|IG|IK"
ENTRY = re.compile(rf"\((\S+)((?: \((?:{STATES}) \d+\))+)\)$")
FIELD = re.compile(rf"\(({STATES}) (\d+)\)")
HEADER = re.compile(r"\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DATE|VENDOR|VERSION|DIVIDER|"
                    r"TIMESCALE|DURATION)\b ?(.*?)\)?$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_net_saif(path, scope):
    """Activity by (instance path below SCOPE, net name), and the header."""
    header = {}
    nets = {}
    stack = []
    in_net = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            match = HEADER.match(line)
            if match and not stack:
                header[match.group(1)] = match.group(2).strip()
                continue
            match = re.match(r"\(INSTANCE (\S+)$", line)
            if match:
                stack.append(unescape(match.group(1)))
                continue
            if line in ("(NET", "(PORT"):
                in_net = True
                continue
            if line == ")":
                if in_net:
                    in_net = False
                elif stack:
                    stack.pop()
                continue
            match = ENTRY.match(line)
            if match and in_net:
                here = tuple(stack)
                if here[:len(scope)] == scope:
                    fields = {key: int(value) for key, value in FIELD.findall(match.group(2))}
                    nets[(here[len(scope):], unescape(match.group(1)))] = fields
                continue
            if line:
                fail(f"{path}:{number}: unparsed activity line: {line[:80]}")
    if "DURATION" not in header or "TIMESCALE" not in header:
        fail(f"{path}: no DURATION or TIMESCALE")
    if stack:
        fail(f"{path}: file ends inside instance {'/'.join(stack)}")
    return header, nets


# ============================================================================
# Structural netlists
# ============================================================================
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.scalars = set()
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class NetlistReader:
    """Modules of a netlist as written by the layout tools: declarations and
    named-port instances, with escaped names taken without their backslash."""

    def __init__(self, path):
        self.path = path
        self.stream = [token[1:] if token.startswith("\\") else token
                       for token in TOKEN.findall(Path(path).read_text())
                       if not token.startswith(("//", "/*"))]
        self.position = 0

    def take(self):
        self.position += 1
        return self.stream[self.position - 1]

    def peek(self):
        return self.stream[self.position]

    def until(self, stop):
        collected = []
        while self.peek() != stop:
            collected.append(self.take())
        self.take()
        return collected

    def expect(self, token, where):
        found = self.take()
        if found != token:
            fail(f"{self.path}: {where}: '{found}' where '{token}' was expected")

    def connection(self, module):
        """Net bits of one port connection, MSB first; constants as '0 and '1."""
        if self.peek() == ")":
            return []
        first = self.take()
        if first == "{":
            items = []
            while True:
                items.extend(self.connection(module))
                separator = self.take()
                if separator == "}":
                    return items
                if separator != ",":
                    fail(f"{self.path}: '{separator}' in a concatenation")
        match = re.match(r"(\d+)'([bBhHdD])(.+)$", first)
        if match:
            width, radix, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
            if re.search(r"[xXzZ]", digits):
                fail(f"{self.path}: unknown constant {first}")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[radix])
            return [f"'{digit}" for digit in format(value, f"0{width}b")[-width:]]
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]", first)
                step = -1 if high >= low else 1
                return [f"{first}[{index}]" for index in range(high, low + step, step)]
            self.expect("]", first)
            return [f"{first}[{high}]"]
        return module.bits(first)

    def read(self, modules):
        module = None
        while self.position < len(self.stream):
            word = self.take()
            if word == "module":
                module = Module(self.take())
                if self.peek() == "(":
                    self.take()
                    module.ports = [item for item in self.until(")") if item != ","]
                self.expect(";", module.name)
            elif word == "endmodule":
                modules[module.name] = module
                module = None
            elif word in ("input", "output", "inout", "wire"):
                declared = self.until(";")
                span = None
                if declared and declared[0] == "[":
                    span = (int(declared[1]), int(declared[3]))
                    declared = declared[5:]
                for name in declared:
                    if name == ",":
                        continue
                    if span:
                        module.ranges[name] = span
                    else:
                        module.scalars.add(name)
            elif module is not None and re.match(r"[A-Za-z_]", word) and word != "assign":
                master, name = word, self.take()
                self.expect("(", name)
                pins = {}
                while (token := self.take()) != ")":
                    if token == ",":
                        continue
                    if token != ".":
                        fail(f"{self.path}: instance {name}: '{token}' where a named port was expected")
                    pin = self.take()
                    self.expect("(", f"{name}.{pin}")
                    pins[pin] = self.connection(module)
                    self.expect(")", f"{name}.{pin}")
                self.expect(";", name)
                module.instances.append((master, name, pins))
            else:
                fail(f"{self.path}: '{word}' is not read here")

        # An escaped scalar written like a bit of a bus would take that bit's activity
        for module in modules.values():
            for name, (high, low) in module.ranges.items():
                clashes = module.scalars.intersection(module.bits(name))
                if clashes:
                    fail(f"{self.path}: {module.name}: scalar {sorted(clashes)[0]} named like a bit of {name}")


def read_netlists(paths):
    modules = {}
    for path in paths:
        NetlistReader(path).read(modules)
    return modules


def pin_bits(pin, nets):
    """Pairs of pin bit and net bit; a bus pin of a leaf cell is [N-1:0]."""
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


# ============================================================================
# Pin activity
# ============================================================================
def sta_name(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def command_pins(args):
    scope = tuple(args.scope.split("."))
    header, nets = read_net_saif(args.saif, scope)
    duration = int(header["DURATION"])
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        fail(f"top module {args.top} not in the netlists")

    counts = {"pins": 0, "recorded": 0, "tied": 0, "missing": 0, "unknown": 0}
    missing = []

    def entry(pin, fields):
        values = " ".join(f"({key} {fields.get(key, 0)})" for key in ("T0", "T1", "TX", "TC"))
        return f"({sta_name(pin)} {values})\n"

    def activity(path, net):
        if net.startswith("'"):
            counts["tied"] += 1
            return {"T1" if net == "'1" else "T0": duration}
        fields = nets.get((path, net))
        if fields is None:
            counts["missing"] += 1
            if len(missing) < 10:
                missing.append("/".join(path + (net,)))
            return None
        counts["recorded"] += 1
        if fields.get("TX", 0) * 2 > duration:
            counts["unknown"] += 1
        return fields

    # Each module's ports go in its scope too, for a run of that module alone
    def walk(module, path, out):
        lines = [entry(bit, nets[(path, bit)]) for port in module.ports for bit in module.bits(port)
                 if (path, bit) in nets]
        if lines:
            out.write("(NET\n" + "".join(lines) + ")\n")
        for master, name, pins in module.instances:
            out.write(f"(INSTANCE {sta_name(name)}\n")
            if master in modules:
                walk(modules[master], path + (name,), out)
            else:
                lines = []
                for pin, connection in pins.items():
                    for pin_bit, net in pin_bits(pin, connection):
                        counts["pins"] += 1
                        fields = activity(path, net)
                        if fields is not None:
                            lines.append(entry(pin_bit, fields))
                out.write("(NET\n" + "".join(lines) + ")\n")
            out.write(")\n")

    with open(args.out, "w") as out:
        out.write(f"(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN \"{args.top}\")\n"
                  f"(DIVIDER / )\n(TIMESCALE {header['TIMESCALE']})\n(DURATION {duration})\n")
        out.write("".join(f"(INSTANCE {sta_name(name)}\n" for name in scope))
        walk(modules[args.top], (), out)
        out.write(")\n" * (len(scope) + 1))

    print(f"{args.out}: {counts['pins']} connected cell pins, {counts['recorded']} on recorded nets, "
          f"{counts['tied']} tied, {counts['missing']} on nets the run did not record; "
          f"{counts['unknown']} unknown for over half of the {duration} x {header['TIMESCALE']} window")
    if missing:
        print("  unrecorded nets: " + " ".join(missing))


# ============================================================================
# Clock gates held open
# ============================================================================
def command_gates(args):
    modules = read_netlists(args.netlist)
    forces = []

    def walk(module, path):
        for master, name, pins in module.instances:
            if master in modules:
                walk(modules[master], path + [name])
            elif re.match(args.gate, master) and not (args.keep and re.search(args.keep, name)):
                forces.append(".".join(path + [f"\\{name} .{args.enable}"]))

    walk(modules[args.top], args.prefix.split("."))
    if not forces:
        fail(f"no clock gate matches {args.gate}")
    with open(args.out, "w") as out:
        out.write("`timescale 1ns/1ps\n\nmodule power_gates_open;\n\n  initial begin\n"
                  f"    #({args.from_ps / 1000.0:.3f});\n")
        out.write("".join(f"    force {target} = 1'b1;\n" for target in forces))
        out.write("  end\n\nendmodule\n")
    print(f"{args.out}: {len(forces)} clock gates held open from {args.from_ps / 1000.0:.3f} ns")


# ============================================================================
# Verdict
# ============================================================================
def read_power(directory):
    directory = Path(directory)
    try:
        total = json.loads((directory / "power.json").read_text())["Total"]["total"]
        macros = json.loads((directory / "macros.json").read_text())
        annotation = (directory / "annotation.rpt").read_text()
        tile = json.loads((directory / "tile.json").read_text()) if (directory / "tile.json").exists() else None
    except (OSError, KeyError, ValueError) as error:
        fail(f"{directory}: power results unreadable ({error})")
    counts = {}
    for line in annotation.splitlines():
        match = re.match(r"\s*(\w+)\s+(\d+)\s*$", line)
        if match:
            counts[match.group(1)] = int(match.group(2))
    if "unannotated" not in counts:
        fail(f"{directory}: no count of unannotated pins")
    annotated = counts.get("saif", 0)
    pins = sum(counts.values())
    macro_mw = 1e3 * sum(item["total"] for item in macros)
    return {"cells_mw": 1e3 * total - macro_mw, "macro_mw": macro_mw, "macros": len(macros),
            "pins": pins, "annotated": annotated, "coverage": annotated / pins if pins else 0.0,
            "tile_mw": 1e3 * sum(item["total"] for item in tile) if tile is not None else None}


def command_verdict(args):
    failed = set()
    print(f"{'level':<8}{'idle mW':>10}{'full mW':>10}{'ratio':>9}   {'SRAMs':<7}{'SRAM mW idle/full':<20}"
          f"{'pins':>8}{'annotated idle/full':>22}")
    results = []
    for item in args.levels:
        level, directories = item.split("=")
        idle, full = (read_power(directory) for directory in directories.split(","))
        ratio = idle["cells_mw"] / full["cells_mw"] if full["cells_mw"] > 0 else float("inf")
        results.append((level, idle, full, ratio))
        print(f"{level:<8}{idle['cells_mw']:>10.3f}{full['cells_mw']:>10.3f}{100.0 * ratio:>8.2f}%   "
              f"{full['macros']:<7}{idle['macro_mw']:.3f}/{full['macro_mw']:<14.3f}{full['pins']:>8}"
              f"{100.0 * idle['coverage']:>13.2f}%/{100.0 * full['coverage']:.2f}%")
        if idle["tile_mw"] is not None and full["tile_mw"] is not None:
            print(f"{'':<8}{idle['tile_mw']:>10.3f}{full['tile_mw']:>10.3f}"
                  f"{100.0 * idle['tile_mw'] / full['tile_mw']:>8.2f}%   of these, the tile {args.tile}")

    for level, idle, full, ratio in results:
        for window, result in (("idle", idle), ("full load", full)):
            if result["coverage"] < args.min_coverage:
                failed.add(level)
                print(f"FAIL {level} {window}: activity read for {result['annotated']} of {result['pins']} pins "
                      f"({100.0 * result['coverage']:.2f}%), below {100.0 * args.min_coverage:.0f}%")
        if full["cells_mw"] <= 0:
            failed.add(level)
            print(f"FAIL {level}: no full-load power")
        elif ratio > args.limit:
            failed.add(level)
            print(f"FAIL {level}: idle standard-cell power {100.0 * ratio:.2f}% of full load, "
                  f"above {100.0 * args.limit:.0f}%")
        else:
            print(f"PASS {level}: idle standard-cell power {100.0 * ratio:.2f}% of full load, "
                  f"within {100.0 * args.limit:.0f}%")
    if failed:
        print(f"FAIL idle power: {' '.join(sorted(failed))}")
        sys.exit(1)
    print("PASS idle power: every level within the limit")


def main():
    parser = argparse.ArgumentParser(description="Idle against full-load standard-cell power.")
    commands = parser.add_subparsers(dest="command", required=True)

    windows = commands.add_parser("windows", help="window bounds from the workload run's figures")
    windows.add_argument("log")
    windows.add_argument("out")

    figures = commands.add_parser("figures", help="a gate-level run against the windows")
    figures.add_argument("log")
    figures.add_argument("windows")
    figures.add_argument("--pass", dest="passed", action="store_true", help="the run must end with BENCH PASS")

    pins = commands.add_parser("pins", help="net activity rewritten for every cell pin")
    pins.add_argument("--saif", required=True)
    pins.add_argument("--out", required=True)
    pins.add_argument("--top", required=True)
    pins.add_argument("--scope", required=True, help="dotted path of the top's instance in the run")
    pins.add_argument("netlist", nargs="+")

    gates = commands.add_parser("gates", help="a module that holds every clock gate open")
    gates.add_argument("--out", required=True)
    gates.add_argument("--top", required=True)
    gates.add_argument("--prefix", required=True, help="dotted path of the top's instance in the run")
    gates.add_argument("--from-ps", type=int, required=True)
    gates.add_argument("--gate", default="ICG", help="pattern of the clock gate cells")
    gates.add_argument("--enable", default="ENA")
    gates.add_argument("--keep", help="pattern of the gate instances left as they are")
    gates.add_argument("netlist", nargs="+")

    verdict = commands.add_parser("verdict", help="idle against full load, level by level")
    verdict.add_argument("--limit", type=float, required=True)
    verdict.add_argument("--min-coverage", type=float, required=True)
    verdict.add_argument("--tile", default="tile")
    verdict.add_argument("levels", nargs="+", help="LEVEL=IDLE_DIR,FULL_DIR")

    args = parser.parse_args()
    {"windows": command_windows, "figures": command_figures, "pins": command_pins,
     "gates": command_gates, "verdict": command_verdict}[args.command](args)


if __name__ == "__main__":
    main()
