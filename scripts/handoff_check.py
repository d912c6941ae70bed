#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : hand-off SDC in sta against the flow's slack
# ============================================================================
"""Usage: handoff_check.py --handoff DIR --build DIR --out DIR [options]

Reads each level's hand-off SDC of each mode in sta, with the hand-off
netlist and SS parasitics, and sets its worst setup and hold slack beside the
final stage's report (SS for func, shift_SS for shift), which --final
DESIGN=DIR takes from DIR in place of BUILD/LEVEL/final. The SS SPEF must
equal the final stage's byte for byte, or with --spef-by-name once every
index of both name maps is replaced by its name. Shift mode is read
from the copy for OpenSTA (DESIGN.shift.sta.sdc), which must hold the shift
SDC's lines but the case analysis of scan_en, in its place only case analysis
of pins and clock gate test checks turned off. A figure more than the
tolerance away, an unconstrained endpoint, a line that still needs the
sign-off's helper, a copy that holds more than that, an unread report or a
failed session fails, unless signoff/pending holds the row
DESIGN_handoff_MODE_ITEM (ITEM one of plain, copy, setup, hold and
constrained).
"""

import argparse
import hashlib
import itertools
import re
import shlex
import subprocess
import sys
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
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--final", action="append", default=[],
                        help="DESIGN=DIR reads the level's final stage from DIR")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", default="3")
    parser.add_argument("--spef-by-name", action="store_true")
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", action="append", choices=sorted(LEVELS))
    parser.add_argument("--mode", action="append", choices=sorted(SCENES))
    parser.add_argument("--sdc", action="append", default=[],
                        help="DESIGN.MODE=PATH reads PATH in place of the hand-off SDC")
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

    for design in arguments.level or list(LEVELS):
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

    print(f"handoff-sdc-check: {'FAIL' if failed else 'PASS'} ({failed} unlisted misses)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
