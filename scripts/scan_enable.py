#!/usr/bin/env python3
# ============================================================================
# scan_enable.py : timing of the scan enable's switch at every load
# ============================================================================
"""Usage: scan_enable.py --handoff DIR --out DIR [options]

Shift mode holds scan_en at 1, and the functional mode at 0, so neither
times the enable itself. This check reads each level's hand-off shift SDC
in sta with the case analysis of scan_en taken out, so that the enable is
a timed input with its shift budget, and takes the setup and hold slack at
every load at the end of the enable's tree: the clock gates' test enables,
the scan flops' SE and, at the top, the tiles' scan_en pins. It runs at SS
and FF. A load without a setup or a hold check, a negative slack, a load
of another kind, an inverted load, a level without clock gate or scan flop
loads, an unread table or a failed session fails, unless signoff/pending
holds the row DESIGN_scan_enable_CORNER.
"""

import argparse
import math
import re
import shlex
import subprocess
import sys
from pathlib import Path

SCRIPT = "scripts/scan_enable.tcl"
LEVELS = ["fme_tile", "fme_engine"]
CORNERS = ["SS", "FF"]
KINDS = ["gate", "flop", "block"]
PORT_CASE = "set_case_analysis 1 [get_ports {scan_en}]"


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", default="3")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", action="append", choices=LEVELS)
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--sdc", action="append", default=[],
                        help="DESIGN=PATH reads PATH in place of the hand-off shift SDC")
    parser.add_argument("--timeout", type=int, default=900)
    return parser.parse_args()


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def free_enable(source, target):
    """The shift SDC with its one case analysis of scan_en taken out."""
    lines = source.read_text().splitlines()
    if lines.count(PORT_CASE) != 1:
        raise ValueError(f"{source} holds no single case analysis of scan_en")
    target.write_text("\n".join(line for line in lines if line != PORT_CASE) + "\n")


def slack(text):
    """Slack in ps, or None where the pin has no check."""
    try:
        value = float(text)
    except ValueError:
        raise ValueError(f"unread slack {text}")
    if math.isinf(value) or math.isnan(value) or abs(value) >= 1e20:
        return None
    return value


def read_table(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split() != ["kind", "value", "setup", "hold", "pin"]:
        raise ValueError(f"{path} has no header")
    loads = []
    for line in lines[1:]:
        fields = line.split(maxsplit=4)
        if len(fields) != 5 or fields[1] not in ("0", "1"):
            raise ValueError(f"unread line in {path}: {line}")
        loads.append((fields[0], int(fields[1]), slack(fields[2]), slack(fields[3]), fields[4]))
    return loads


def run_session(arguments, design, corner, sdc, output):
    level = arguments.handoff / design
    environment = {
        "SE_CORNER": corner,
        "SE_LIBRARIES": str(level / f"{design}.libraries.txt"),
        "SE_NETLIST": str(level / f"{design}.v"),
        "SE_DESIGN": design,
        "SE_SDC": str(sdc),
        "SE_SPEF": str(level / f"{design}.{corner}.spef"),
        "SE_TABLE": str(output / "loads.txt"),
        "SE_REPORT": str(output / "scan_en"),
        "THREADS": arguments.threads,
    }
    command = ["env"] + [f"{key}={value}" for key, value in environment.items()] \
        + shlex.split(arguments.sta) + ["-no_splash", "-exit", SCRIPT]
    with open(output / "sta.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    text = (output / "sta.log").read_text()
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or not re.search(r"^done$", text, re.MULTILINE):
        raise RuntimeError(f"sta ended with {result.returncode}: {'; '.join(errors) or 'no end line'}")
    found = re.search(r"^loads (\d+)$", text, re.MULTILINE)
    loads = read_table(output / "loads.txt")
    if not found or int(found.group(1)) != len(loads):
        raise RuntimeError("the load count in the log differs from the table")
    return loads


def judge(loads):
    """(faults, summary lines) of one level at one corner."""
    faults = []
    summary = []
    for kind in KINDS:
        group = [load for load in loads if load[0] == kind]
        if not group:
            continue
        setups = [load[2] for load in group if load[2] is not None]
        holds = [load[3] for load in group if load[3] is not None]
        unchecked = [load[4] for load in group if load[2] is None or load[3] is None]
        summary.append(f"{kind} {len(group)} loads, setup {min(setups, default=float('nan')):+.1f} ps, "
                       f"hold {min(holds, default=float('nan')):+.1f} ps")
        if unchecked:
            faults.append(f"{len(unchecked)} {kind} loads without a check ({unchecked[0]})")
        negative = [load[4] for load in group
                    if (load[2] is not None and load[2] < 0) or (load[3] is not None and load[3] < 0)]
        if negative:
            faults.append(f"{len(negative)} {kind} loads with negative slack ({negative[0]})")
    for kind in ("gate", "flop"):
        if not any(load[0] == kind for load in loads):
            faults.append(f"no {kind} load")
    others = [load[4] for load in loads if load[0] not in KINDS]
    if others:
        faults.append(f"{len(others)} loads of another kind ({others[0]})")
    inverted = [load[4] for load in loads if load[1] != 1]
    if inverted:
        faults.append(f"{len(inverted)} loads take scan_en inverted ({inverted[0]})")
    return faults, summary


def main():
    arguments = parse_arguments()
    keys = pending_keys(arguments.pending)
    overrides = dict(item.split("=", 1) for item in arguments.sdc)
    failed = 0
    arguments.out.mkdir(parents=True, exist_ok=True)
    with open(arguments.out / "summary.txt", "w") as summary_file:
        for design in arguments.level or LEVELS:
            source = Path(overrides.get(design, arguments.handoff / design / f"{design}.shift.sdc"))
            for corner in arguments.corner or CORNERS:
                name = f"{design} {corner}"
                key = f"{design}_scan_enable_{corner}"
                output = arguments.out / f"{design}.{corner}"
                output.mkdir(parents=True, exist_ok=True)
                try:
                    free_enable(source, output / f"{design}.shift_free.sdc")
                    loads = run_session(arguments, design, corner, output / f"{design}.shift_free.sdc", output)
                    faults, summary = judge(loads)
                except (OSError, ValueError, RuntimeError, subprocess.TimeoutExpired) as error:
                    faults, summary = [str(error)], []
                detail = "; ".join(summary) if not faults else "; ".join(faults[:3])
                for line in summary:
                    print(f"{name}: {line}", file=summary_file)
                if not faults:
                    print(f"PASS {name}: {detail}")
                elif key in keys:
                    print(f"OPEN {name}: {detail} (listed as {key})")
                else:
                    print(f"FAIL {name}: {detail}")
                    failed += 1
    print(f"scan-enable-timing: {'FAIL' if failed else 'PASS'} ({failed} unlisted misses)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
