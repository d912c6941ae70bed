#!/usr/bin/env python3
# ============================================================================
# check_routed.py : routed level against router DRC and slack
# ============================================================================
"""Usage: check_routed.py DESIGN BUILD_DIR PENDING [--log LOG ...] [--drc-report FILE] [--final-dir DIR]

Reads the logs of the route and ECO stages, the ECO stage's DRC report and
the final stage's timing summary of one level. The options name other
routing logs, in the order they ran, another DRC report and another final
folder in place of those in BUILD_DIR. Fails on a router violation, on global-route overflow and on a
negative setup or hold WNS in any scene, unless the pending list PENDING
(signoff/pending in the flow) holds a row for it: DESIGN_router_drc,
DESIGN_flow_setup or DESIGN_flow_hold. A missing file, the pending list's
included, or an unread line fails too.
"""

import argparse
import re
import sys
from pathlib import Path


def pending_keys(path):
    keys = set()
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def routed_logs(paths):
    """Routing logs in the order they ran"""
    return [path.read_text() for path in paths]


def router_violations(logs, report_path):
    counts = []
    for log in routed_logs(logs):
        counts += re.findall(r"Number of violations = (\d+)\.", log)
    if not counts:
        raise ValueError("the routed logs hold no violation count of the router")
    report = report_path.read_text()
    markers = len(re.findall(r"^\s*violation type:", report, re.MULTILINE))
    return int(counts[-1]), markers


def overflow(logs):
    """Last global-route overflow: tracks over the adjusted capacity, and
    gcell edges whose demand exceeds the tracks that they physically have."""
    last = None
    for line in "\n".join(routed_logs(logs)).splitlines():
        total = re.match(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$", line)
        short = re.search(r"GRT-9038\] Overflow(?: of the first routes)?: (\d+) tracks on \d+ gcell edges, "
                          r"(\d+) edges short of tracks", line)
        free = re.search(r"GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks; "
                         r"(all have free tracks|(\d+) have none)", line)
        if total:
            last = (int(total.group(1)), 0 if total.group(1) == "0" else None)
        elif short:
            last = (int(short.group(1)), int(short.group(2)))
        elif free:
            last = (int(free.group(1)), 0 if free.group(3) is None else int(free.group(3)))
        elif "GRT-9010" in line:
            raise ValueError(f"unread global-route line: {line.strip()}")
    if last is None:
        raise ValueError("the routed logs hold no global-route overflow")
    if last[1] is None:
        raise ValueError("the routed logs give an overflow total but no edges short of tracks")
    return last


def final_slack(final_dir, design):
    lines = (final_dir / f"{design}.final.rpt").read_text().splitlines()
    header = [i for i, line in enumerate(lines) if line.split()[:3] == ["scene", "setup", "WNS"]]
    if len(header) != 1:
        raise ValueError("final report has no scene table")
    scenes = {}
    for line in lines[header[0] + 1:]:
        fields = line.split()
        if len(fields) != 5 or not re.fullmatch(r"(shift_)?(SS|TT|FF)", fields[0]):
            break
        try:
            scenes[fields[0]] = tuple(float(value) for value in fields[1:])
        except ValueError:
            raise ValueError(f"unread line in final report: {line.strip()}")
    if not scenes:
        raise ValueError("final report lists no scene")
    return scenes


def main():
    parser = argparse.ArgumentParser(description="routed level against router DRC and slack")
    parser.add_argument("design")
    parser.add_argument("build", type=Path)
    parser.add_argument("pending")
    parser.add_argument("--log", type=Path, action="append", help="routing log, in the order the stages ran")
    parser.add_argument("--drc-report", type=Path)
    parser.add_argument("--final-dir", type=Path)
    args = parser.parse_args()
    design, build = args.design, args.build
    logs = args.log or [build / "route" / "route.log", build / "eco" / "eco.log"]
    drc_report = args.drc_report or build / "eco" / f"{design}.drc.rpt"
    final_dir = args.final_dir or build / "final"
    try:
        keys = pending_keys(args.pending)
    except OSError as error:
        print(f"FAIL {design}: pending list: {error}")
        sys.exit(1)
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

    try:
        count, markers = router_violations(logs, drc_report)
        verdict(count == 0 and markers == 0, f"{design} router DRC",
                f"{count} in the router's last pass, {markers} in its report",
                f"{design}_router_drc")
        adjusted, short = overflow(logs)
        verdict(short == 0, f"{design} global-route overflow",
                f"{short} gcell edges short of tracks, {adjusted} tracks over the adjusted capacity",
                f"{design}_router_drc")
        scenes = final_slack(final_dir, design)
    except (OSError, ValueError) as error:
        print(f"FAIL {design}: {error}")
        sys.exit(1)

    for scene, (setup, _, hold, _) in scenes.items():
        verdict(setup >= 0.0, f"{design} setup {scene}", f"WNS {setup:+.1f} ps",
                f"{design}_flow_setup")
        verdict(hold >= 0.0, f"{design} hold {scene}", f"WNS {hold:+.1f} ps",
                f"{design}_flow_hold")

    print(f"{design}: {'FAIL' if failed else 'PASS'} ({failed} unlisted misses)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
