#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : hand-off constraints and timing views
# ============================================================================
"""Usage: handoff_check.py --handoff DIR [--build DIR --out DIR] [options]

Part sdc reads each level's hand-off SDC of each mode in sta, with the
hand-off netlist and SS parasitics, and sets its worst setup and hold slack
beside the final stage's report (SS for func, shift_SS for shift), which
--final DESIGN=DIR takes from DIR in place of BUILD/LEVEL/final. The SS SPEF
must equal the final stage's byte for byte, or with --spef-by-name once every
index of both name maps is replaced by its name. Shift mode is read
from the copy for OpenSTA (DESIGN.shift.sta.sdc), which must hold the shift
SDC's lines but the case analysis of scan_en, in its place only case analysis
of pins and clock gate test checks turned off. A figure more than the
tolerance away, an unconstrained endpoint, a line that still needs the
sign-off's helper, a copy that holds more than that, an unread report or a
failed session fails, unless signoff/pending holds the row
DESIGN_handoff_MODE_ITEM (ITEM one of plain, copy, setup, hold and
constrained).

Part views reads each level's Liberty view of each corner (DESIGN.CORNER.lib,
or the file that --lib DESIGN.CORNER=PATH names) against the signal pins of
its abstract (DESIGN.lef). Every pin of the abstract must stand in the view
with the same direction, every input but a clock needs a setup and a hold
arc, and every output a delay arc. An input that the level's sign-off
configuration (signoff/DESIGN.toml) allows as unread may have no arc at all.
An unparsed statement, a missing file or pin, or a pin without its arcs
fails, unless signoff/pending holds the row DESIGN_handoff_views.
"""

import argparse
import fnmatch
import hashlib
import itertools
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

SCRIPT = "scripts/handoff_check.tcl"
LEVELS = {"fme_tile": "tile", "fme_engine": "engine"}
SCENES = {"func": "SS", "shift": "shift_SS"}
FILES = {"func": "{design}.func.sdc", "shift": "{design}.shift.sta.sdc"}

# Lines by which the copy for OpenSTA holds scan_en in place of its port
PORT_CASE = "set_case_analysis 1 [get_ports {scan_en}]"
COPY_LINES = [
    re.compile(r"^set_case_analysis [01] \[get_pins \{[^{}\s]+\}\]$"),
    re.compile(r"^set_disable_timing -from CLK -to SE \[get_cells \{[^{}\s]+\}\]$"),
]

# Constructs that need a file or a variable outside the SDC
NOT_PLAIN = [
    (re.compile(r"^\s*source\b"), "sources a file"),
    (re.compile(r"\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b"), "calls the sign-off's helper"),
    (re.compile(r"\{\*\}"), "expands a list"),
    (re.compile(r"^\s*(set|foreach|for|proc|if)\s"), "holds Tcl beyond SDC"),
]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--build", type=Path)
    parser.add_argument("--final", action="append", default=[],
                        help="DESIGN=DIR reads the level's final stage from DIR")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", default="3")
    parser.add_argument("--spef-by-name", action="store_true")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", action="append", choices=sorted(LEVELS))
    parser.add_argument("--mode", action="append", choices=sorted(SCENES))
    parser.add_argument("--sdc", action="append", default=[],
                        help="DESIGN.MODE=PATH reads PATH in place of the hand-off SDC")
    parser.add_argument("--part", action="append", choices=["sdc", "views"])
    parser.add_argument("--lib", action="append", default=[],
                        help="DESIGN.CORNER=PATH reads PATH in place of the hand-off Liberty view")
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def flow_slack(report):
    """{scene: (setup WNS, hold WNS)} from the final stage's summary."""
    lines = report.read_text().splitlines()
    header = [i for i, line in enumerate(lines) if line.split()[:3] == ["scene", "setup", "WNS"]]
    if len(header) != 1:
        raise ValueError(f"{report} has no scene table")
    scenes = {}
    for line in lines[header[0] + 1:]:
        fields = line.split()
        if len(fields) != 5 or not re.fullmatch(r"(shift_)?(SS|TT|FF)", fields[0]):
            break
        try:
            values = [float(value) for value in fields[1:]]
        except ValueError:
            raise ValueError(f"unread line in {report}: {line.strip()}")
        scenes[fields[0]] = (values[0], values[2])
    return scenes


def not_plain(sdc):
    faults = []
    for number, line in enumerate(sdc.read_text().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        for pattern, reason in NOT_PLAIN:
            if pattern.search(line):
                faults.append(f"line {number} {reason}")
    return faults


def copy_faults(base, copy):
    """Lines of the copy for OpenSTA beyond the shift SDC less its port case."""
    constraints = lambda path: [line for line in path.read_text().splitlines()
                                if line.strip() and not line.lstrip().startswith("#")]
    expected = constraints(base)
    if expected.count(PORT_CASE) != 1:
        return [f"{base.name} holds no single case analysis of scan_en"]
    expected.remove(PORT_CASE)
    held = [line for line in constraints(copy) if not any(pattern.match(line) for pattern in COPY_LINES)]
    if not any(COPY_LINES[0].match(line) for line in constraints(copy)):
        return [f"{copy.name} holds scan_en at no pin"]
    faults = [f"line not in {base.name}: {line}" for line in held if line not in expected]
    faults += [f"line of {base.name} missing: {line}" for line in expected if line not in held]
    return faults


def unconstrained(path):
    """Count of unconstrained endpoints, and any other warning of check_setup."""
    count = 0
    others = []
    for line in path.read_text().splitlines():
        found = re.match(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$", line)
        if found:
            count = int(found.group(1))
        elif line.startswith("Warning") or line.startswith("Error"):
            others.append(line.strip())
        elif line.strip() and not line.startswith("  "):
            others.append(f"unread: {line.strip()}")
    return count, others


def run_session(arguments, design, mode, sdc, spef, output):
    level = arguments.handoff / design
    environment = {
        "CHECK_CORNER": "SS",
        "CHECK_OUTPUT": str(output),
        "CHECK_LIBRARIES": str(level / f"{design}.libraries.txt"),
        "CHECK_NETLIST": str(level / f"{design}.v"),
        "CHECK_DESIGN": design,
        "CHECK_SDC": str(sdc),
        "CHECK_SPEF": str(spef),
        "THREADS": arguments.threads,
    }
    command = ["env"] + [f"{key}={value}" for key, value in environment.items()] \
        + shlex.split(arguments.sta) + ["-no_splash", "-exit", SCRIPT]
    output.mkdir(parents=True, exist_ok=True)
    with open(output / "sta.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    text = (output / "sta.log").read_text()
    figures = dict(re.findall(r"^(setup_wns|hold_wns) (-?[\d.]+|INF|-INF)$", text, re.MULTILINE))
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or not re.search(r"^done$", text, re.MULTILINE):
        raise RuntimeError(f"sta ended with {result.returncode}: {'; '.join(errors) or 'no end line'}")
    if not re.search(r"^helpers 0 0$", text, re.MULTILINE):
        raise RuntimeError("the sign-off's helper was defined before the SDC was read")
    if set(figures) != {"setup_wns", "hold_wns"}:
        raise RuntimeError("no worst slack in the sta log")
    return float(figures["setup_wns"]), float(figures["hold_wns"])


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# An index of a SPEF file's name map where it is used
SPEF_INDEX = re.compile(r"\*\d+")


def named_lines(path):
    """The SPEF file's lines, every index of its name map replaced by its name."""
    names = {}
    with open(path) as file:
        for line in file:
            yield line
            if line.rstrip("\n") == "*NAME_MAP":
                break
        for line in file:
            fields = line.split(maxsplit=1)
            if len(fields) != 2 or not SPEF_INDEX.fullmatch(fields[0]):
                break
            names[fields[0]] = fields[1].rstrip("\n")
        if not names:
            raise ValueError(f"{path} has no name map")
        yield line
        for line in file:
            try:
                yield SPEF_INDEX.sub(lambda found: names[found.group(0)], line)
            except KeyError as error:
                raise ValueError(f"{path}: index {error} not in the name map")


def same_by_name(first, second):
    for left, right in itertools.zip_longest(named_lines(first), named_lines(second)):
        if left != right:
            return False
    return True


# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------
CORNERS = ["SS", "TT", "FF"]
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\\n]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)
SETUP_ARCS = {"setup_rising", "setup_falling"}
HOLD_ARCS = {"hold_rising", "hold_falling"}
DELAY_ARCS = {"combinational", "combinational_rise", "combinational_fall", "rising_edge", "falling_edge",
              "three_state_enable", "three_state_disable"}
PUNCTUATION = {";", "{", "}", "(", ")", ":", ","}


def unquoted(token):
    return token[1:-1] if token.startswith('"') else token


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


def liberty_tokens(text):
    """Tokens and the logical line of each, where a backslash continues a line."""
    tokens = []
    lines = []
    line = 0
    position = 0
    for found in LIBERTY_TOKEN.finditer(text):
        if found.start() != position:
            break
        position = found.end()
        token = found.group(0)
        if token[0].isspace() or token.startswith("/*"):
            line += token.count("\n")
            continue
        if token == "\\\n":
            continue
        tokens.append(token)
        lines.append(line)
    if position != len(text):
        raise ValueError(f"unparsed text on line {text.count(chr(10), 0, position) + 1}: "
                         f"{text[position:position + 40].splitlines()[0]!r}")
    return tokens, lines


def parse_liberty(path):
    """The library group of a Liberty file, every statement parsed or an error."""
    tokens, lines = liberty_tokens(path.read_text())
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            raise ValueError(f"{token!r} expected, {found!r} found at token {position}")
        position += 1

    def statements(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            if name in PUNCTUATION or name.startswith('"'):
                raise ValueError(f"statement expected, {name!r} found at token {position}")
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                # A simple attribute ends at its semicolon or at the end of its line
                line = lines[position]
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in PUNCTUATION and lines[position] == line:
                    value.append(unquoted(tokens[position]))
                    position += 1
                if not value:
                    raise ValueError(f"attribute {name} has no value")
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                elif position < len(tokens) and lines[position] == line and tokens[position] != "}":
                    raise ValueError(f"attribute {name} ends in {tokens[position]!r}")
                group.attributes[name] = " ".join(value)
                continue
            expect("(")
            arguments = []
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(unquoted(tokens[position]))
                position += 1
            expect(")")
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = Group(name, arguments)
                statements(child)
                expect("}")
                group.children.append(child)
            elif position < len(tokens) and tokens[position] == ";":
                position += 1

    root = Group("file", [])
    statements(root)
    if position != len(tokens) or len(root.groups("library")) != 1 or len(root.children) != 1:
        raise ValueError("not one library group")
    return root.groups("library")[0]


def view_pins(library, design):
    """{pin: (direction, clock, kinds of its arcs from a related pin)} of the design's cell, bus bits one by one."""
    cells = [cell for cell in library.groups("cell") if cell.name() == design]
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells named {design}")
    types = {group.name(): group for group in library.groups("type")}
    pins = {}

    def add(pin, inherited):
        attributes = {**inherited, **pin.attributes}
        arcs = {timing.attributes.get("timing_type", "combinational") for timing in pin.groups("timing")
                if timing.attributes.get("related_pin")}
        if "direction" not in attributes:
            raise ValueError(f"pin {pin.name()} has no direction")
        pins[pin.name()] = (attributes["direction"], attributes.get("clock") == "true", arcs)

    for child in cells[0].children:
        if child.kind == "pin":
            add(child, {})
        elif child.kind == "bus":
            bus_type = types.get(child.attributes.get("bus_type", ""))
            if bus_type is None:
                raise ValueError(f"bus {child.name()} has no type in the library")
            first, last = int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"])
            bits = {f"{child.name()}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)}
            members = {pin.name() for pin in child.groups("pin")}
            if members != bits:
                raise ValueError(f"bus {child.name()} holds {len(members)} pins for {len(bits)} bits")
            inherited = {key: child.attributes[key] for key in ("direction", "clock") if key in child.attributes}
            for pin in child.groups("pin"):
                add(pin, inherited)
    return pins


def abstract_pins(path):
    """{pin: direction} of the abstract's signal and clock pins."""
    pins = {}
    name = None
    fields = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"] and len(words) == 2:
            name, fields = words[1], {}
        elif name and words[:1] in (["DIRECTION"], ["USE"]):
            fields[words[0]] = words[1].lower()
        elif name and words == ["END", name]:
            if fields.get("USE", "signal") in ("signal", "clock"):
                pins[name] = fields.get("DIRECTION", "")
            name = None
    if not pins:
        raise ValueError(f"{path.name} holds no signal pin")
    return pins


def listed(names, most=8):
    names = sorted(names)
    return " ".join(names[:most]) + (f" and {len(names) - most} more" if len(names) > most else "")


def unread_inputs(design):
    """Patterns of the inputs that the level's sign-off allows to drive nothing."""
    configuration = tomllib.loads((Path("signoff") / f"{design}.toml").read_text())
    return [name for entry in configuration.get("allow", []) if entry.get("what") == "unread_input"
            for name in entry.get("names", [])]


def view_faults(view, abstract, design):
    pins = view_pins(parse_liberty(view), design)
    allowed = unread_inputs(design)
    expected = abstract_pins(abstract)
    faults = []
    missing = set(expected) - set(pins)
    extra = set(pins) - set(expected)
    turned = {name for name in set(expected) & set(pins) if expected[name] != pins[name][0]}
    if missing:
        faults.append(f"pins of {abstract.name} missing ({len(missing)}): {listed(missing)}")
    if extra:
        faults.append(f"pins not in {abstract.name} ({len(extra)}): {listed(extra)}")
    if turned:
        faults.append(f"pins with another direction ({len(turned)}): {listed(turned)}")

    inputs = {name: arcs for name, (direction, clock, arcs) in pins.items() if direction == "input" and not clock}
    unread = {name for name, arcs in inputs.items()
              if not arcs and any(fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")) for pattern in allowed)}
    inputs = {name: arcs for name, arcs in inputs.items() if name not in unread}
    outputs = {name: arcs for name, (direction, clock, arcs) in pins.items() if direction == "output"}
    clocks = [name for name, (direction, clock, arcs) in pins.items() if direction == "input" and clock]
    other = [name for name, (direction, clock, arcs) in pins.items() if direction not in ("input", "output")]
    no_setup = [name for name, arcs in inputs.items() if not arcs & SETUP_ARCS]
    no_hold = [name for name, arcs in inputs.items() if not arcs & HOLD_ARCS]
    no_delay = [name for name, arcs in outputs.items() if not arcs & DELAY_ARCS]
    if not clocks:
        faults.append("no clock pin")
    if other:
        faults.append(f"pins neither input nor output ({len(other)}): {listed(other)}")
    if no_setup:
        faults.append(f"inputs without a setup arc ({len(no_setup)}): {listed(no_setup)}")
    if no_hold:
        faults.append(f"inputs without a hold arc ({len(no_hold)}): {listed(no_hold)}")
    if no_delay:
        faults.append(f"outputs without a delay arc ({len(no_delay)}): {listed(no_delay)}")
    summary = (f"{len(inputs)} inputs with setup and hold arcs, {len(outputs)} outputs with a delay arc, "
               f"clocks {' '.join(sorted(clocks))}" + (f", unread {listed(unread)}" if unread else ""))
    return faults, summary


def check_views(arguments, design, verdict):
    level = arguments.handoff / design
    overrides = dict(item.split("=", 1) for item in arguments.lib)
    for corner in CORNERS:
        view = Path(overrides.get(f"{design}.{corner}", level / f"{design}.{corner}.lib"))
        name = f"{design} {corner} view"
        try:
            faults, summary = view_faults(view, level / f"{design}.lef", design)
        except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
            verdict(False, name, f"{view.name}: {error}", f"{design}_handoff_views")
            continue
        verdict(not faults, name, f"{view.name}: {summary}" if not faults else f"{view.name}: {'; '.join(faults)}",
                f"{design}_handoff_views")


def main():
    arguments = parse_arguments()
    keys = pending_keys(arguments.pending)
    overrides = dict(item.split("=", 1) for item in arguments.sdc)
    finals = {design: Path(folder) for design, folder in (item.split("=", 1) for item in arguments.final)}
    if set(finals) - set(LEVELS):
        raise SystemExit(f"FAIL --final names no level: {' '.join(sorted(set(finals) - set(LEVELS)))}")
    failed = 0

    def verdict(ok, name, detail, key):
        nonlocal failed
        if ok:
            print(f"PASS {name}: {detail}")
        elif key in keys:
            print(f"OPEN {name}: {detail} (listed as {key})")
        else:
            print(f"FAIL {name}: {detail}")
            failed += 1

    parts = arguments.part or ["sdc", "views"]
    if "sdc" in parts and not (arguments.build and arguments.out):
        raise SystemExit("FAIL part sdc needs --build and --out")

    for design in arguments.level or list(LEVELS):
        if "views" in parts:
            check_views(arguments, design, verdict)
        if "sdc" not in parts:
            continue
        level = arguments.handoff / design
        final = finals.get(design, arguments.build / LEVELS[design] / "final")
        report = final / f"{design}.final.rpt"
        spef = level / f"{design}.SS.spef"
        try:
            scenes = flow_slack(report)
            same = sha256(spef) == sha256(final / f"{design}.spef")
            named = not same and arguments.spef_by_name and same_by_name(spef, final / f"{design}.spef")
        except (OSError, ValueError) as error:
            print(f"FAIL {design}: {error}")
            failed += 1
            continue
        if named:
            verdict(True, f"{design} SS parasitics", "hand-off SPEF equal to the final stage's with the name "
                    "maps resolved, their indices differ", f"{design}_handoff_spef")
        else:
            verdict(same, f"{design} SS parasitics", "hand-off SPEF equal to the final stage's" if same
                    else "hand-off SPEF differs from the final stage's", f"{design}_handoff_spef")

        for mode in arguments.mode or list(SCENES):
            name = f"{design} {mode}"
            key = f"{design}_handoff_{mode}"
            sdc = Path(overrides.get(f"{design}.{mode}", level / FILES[mode].format(design=design)))
            scene = SCENES[mode]
            output = arguments.out / f"{design}.{mode}"
            try:
                if scene not in scenes:
                    raise ValueError(f"{report} has no {scene} row")
                faults = not_plain(sdc)
                copied = copy_faults(level / f"{design}.shift.sdc", sdc) if mode == "shift" else []
                setup, hold = run_session(arguments, design, mode, sdc, spef, output)
                count, others = unconstrained(output / "check_setup.rpt")
            except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
                print(f"FAIL {name}: {error}")
                failed += 1
                continue

            verdict(not faults, f"{name} plain", f"{sdc.name} reads alone" if not faults
                    else f"{sdc.name}: {'; '.join(faults[:5])}", f"{key}_plain")
            if mode == "shift":
                verdict(not copied, f"{name} copy", f"{sdc.name} holds {design}.shift.sdc with scan_en held on "
                        "its loads" if not copied else f"{sdc.name}: {'; '.join(copied[:3])}", f"{key}_copy")
            flow_setup, flow_hold = scenes[scene]
            for check, timed, flow in (("setup", setup, flow_setup), ("hold", hold, flow_hold)):
                gap = timed - flow
                verdict(abs(gap) <= arguments.tolerance, f"{name} {check}",
                        f"sta {timed:+.2f} ps, flow {scene} {flow:+.1f} ps, gap {gap:+.2f} ps",
                        f"{key}_{check}")
            verdict(count == 0 and not others, f"{name} constrained",
                    f"{count} unconstrained endpoints" + (f"; {'; '.join(others[:3])}" if others else ""),
                    f"{key}_constrained")

    print(f"handoff check of {' and '.join(parts)}: {'FAIL' if failed else 'PASS'} ({failed} unlisted misses)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
