#!/usr/bin/env python3
# ============================================================================
# port_budget.py : minimum input delay the top gives each tile
# ============================================================================

import argparse
import os
import re
import shlex
import statistics
import subprocess
import sys

SCRIPT = "scripts/port_budget.tcl"
TILE_MASTER = "fme_tile"
TILE_COUNT = 8

# Input classes of the tile's SDC, in its order
CLASSES = [
    ("rst_n",    re.compile(r"^rst_n$")),
    ("bc_*",     re.compile(r"^bc_")),
    ("op_*",     re.compile(r"^op_")),
    ("cfg_*",    re.compile(r"^cfg_")),
    ("scan_in*", re.compile(r"^scan_in")),
    ("scan_en",  re.compile(r"^scan_en$")),
]

# scan_en is held by case analysis in the functional mode
UNTIMED = {"scan_en"}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Input delay delivered at every tile input")
    parser.add_argument("--run", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--engine-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corners", nargs="+", default=["FF", "TT", "SS"])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--reuse", action="store_true", help="read the sessions' files without running them")
    return parser.parse_args()


def class_of(bit):
    port = bit.split("[")[0]
    for name, pattern in CLASSES:
        if pattern.search(port):
            return name
    return None


def tile_instances(netlist):
    pattern = re.compile(rf"^\s*{TILE_MASTER}\s+(\S+)\s*\(", re.M)
    with open(netlist) as handle:
        return sorted(pattern.findall(handle.read()))


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def run_session(arguments, instances, corner):
    output = os.path.join(arguments.out, corner)
    os.makedirs(output, exist_ok=True)
    for name in os.listdir(output):
        os.remove(os.path.join(output, name))
    environment = dict(os.environ, BUDGET_CORNER=corner, BUDGET_OUTPUT=output, BUDGET_SDC=arguments.sdc,
                       ENGINE_NETLIST=arguments.engine_netlist, ENGINE_SPEF=arguments.engine_spef,
                       TILE_NETLIST=arguments.tile_netlist, TILE_SPEF=arguments.tile_spef,
                       BUDGET_INSTANCES=" ".join(instances), THREADS=str(arguments.threads))
    with open(os.path.join(output, "session.log"), "w") as log:
        try:
            status = subprocess.run(shlex.split(arguments.run) + [SCRIPT], env=environment, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
        except OSError as error:
            status = f"none ({error})"
    return status


# A line that cannot be read fails the check
def read_session(path, corner, errors):
    session = {"references": {}, "pins": {}, "untimed": set(), "complete": False}
    if not os.path.isfile(path):
        errors.append(f"{corner}: no {path}")
        return session
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["end"]:
                session["complete"] = True
            elif fields[:1] == ["corner"] and fields[1:] == [corner]:
                pass
            elif fields[:1] == ["run_time"] and len(fields) == 2:
                pass
            elif fields[:1] == ["reference"] and len(fields) == 6:
                session["references"][fields[1]] = float(fields[3])
            elif fields[:1] == ["untimed"] and len(fields) == 3:
                session["untimed"].add((fields[1], fields[2]))
            elif fields[:1] == ["pin"] and len(fields) == 10:
                _, instance, bit, driver, driver_time, load_time, launch, master, holds, hold_delay = fields
                session["pins"][(instance, bit)] = {
                    "driver": driver, "driver_time": float(driver_time), "load_time": float(load_time),
                    "launch": launch, "master": master, "holds": int(holds), "hold_delay": float(hold_delay)}
            else:
                errors.append(f"{corner}: unread line in {path}: {line.strip()}")
    if not session["complete"]:
        errors.append(f"{corner}: {path} ends early")
    return session


# ----------------------------------------------------------------------------
# Budget by class
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    errors = []
    inputs = [arguments.engine_netlist, arguments.engine_spef, arguments.tile_netlist, arguments.tile_spef,
              arguments.sdc]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL input: {path} is missing")
        return 1

    instances = tile_instances(arguments.engine_netlist)
    if len(instances) != TILE_COUNT:
        errors.append(f"{len(instances)} instances of {TILE_MASTER}, {TILE_COUNT} expected")

    sessions = {}
    for corner in arguments.corners:
        if not arguments.reuse:
            status = run_session(arguments, instances, corner)
            if status != 0:
                errors.append(f"{corner}: session exit {status} ({arguments.out}/{corner}/session.log)")
        sessions[corner] = read_session(os.path.join(arguments.out, corner, "budget.txt"), corner, errors)

    # Every instance measured, every input either timed or listed as untimed
    for corner, session in sessions.items():
        for instance in instances:
            if instance not in session["references"]:
                errors.append(f"{corner}: no clock reference for {instance}")
        bits = {bit for _, bit in session["pins"]} | {bit for _, bit in session["untimed"]}
        for bit in sorted(bits):
            if class_of(bit) is None:
                errors.append(f"{corner}: input {bit} is in no class")
        for instance, bit in sorted(session["untimed"]):
            if bit.split("[")[0] not in UNTIMED:
                errors.append(f"{corner}: {instance}/{bit} has no timed arrival")
        for instance in instances:
            count = sum(1 for key in session["pins"] if key[0] == instance)
            if not count:
                errors.append(f"{corner}: no timed inputs on {instance}")

    lines = ["Input delay delivered at the tile inputs, functional mode, ps",
             "Delay is the earliest arrival at the top's driver of the pin less the mean",
             "clock arrival (early and late) at the tile's registers, as the tile's SDC counts it.",
             ""]
    table = {}
    for corner, session in sessions.items():
        by_class = {}
        for (instance, bit), entry in session["pins"].items():
            reference = session["references"].get(instance)
            if reference is None:
                continue
            name = class_of(bit)
            delay = entry["driver_time"] - reference
            at_load = entry["load_time"] - reference
            by_class.setdefault(name, []).append((delay, at_load, instance, bit, entry))
        table[corner] = by_class

    lines.append(f"  {'corner':<6} {'class':<9} {'bits':>5} {'min':>7} {'median':>7} {'max':>7}"
                 f" {'min load':>8} {'inst min':>15} {'holds':>6} {'worst bit'}")
    for corner in arguments.corners:
        for name, _ in CLASSES:
            rows = table.get(corner, {}).get(name, [])
            if not rows:
                lines.append(f"  {corner:<6} {name:<9} {0:>5} {'untimed':>7}")
                if name not in UNTIMED:
                    errors.append(f"{corner}: class {name} has no timed bit")
                continue
            delays = [row[0] for row in rows]
            worst = min(rows, key=lambda row: row[0])
            per_instance = {}
            for row in rows:
                per_instance[row[2]] = min(per_instance.get(row[2], row[0]), row[0])
            spread = f"{min(per_instance.values()):.1f}..{max(per_instance.values()):.1f}"
            holds = sum(1 for row in rows if row[4]["holds"])
            lines.append(f"  {corner:<6} {name:<9} {len(rows):>5} {min(delays):>7.1f}"
                         f" {statistics.median(delays):>7.1f} {max(delays):>7.1f}"
                         f" {min(row[1] for row in rows):>8.1f} {spread:>15} {holds:>6}"
                         f" {worst[2]}/{worst[3]} from {worst[4]['launch']} ({worst[4]['master']})")
    lines.append("")
    lines.append("Column inst min is the range of the per-instance minimum, holds the number of")
    lines.append("bits with a hold buffer of the top on the way to the pin.")

    # Per instance minimum at the first corner
    first = arguments.corners[0]
    lines.append("")
    lines.append(f"Minimum by instance and class at {first}, ps")
    lines.append(f"  {'instance':<9} {'reference':>9} " + " ".join(f"{name:>9}" for name, _ in CLASSES))
    for instance in instances:
        cells = []
        for name, _ in CLASSES:
            values = [row[0] for row in table.get(first, {}).get(name, []) if row[2] == instance]
            cells.append(f"{min(values):>9.1f}" if values else f"{'-':>9}")
        reference = sessions[first]["references"].get(instance)
        lines.append(f"  {instance:<9} {reference if reference is None else f'{reference:.1f}':>9} " + " ".join(cells))

    lines.append("")
    for error in errors:
        lines.append(f"FAIL {error}")
    lines.append("FAIL port budget" if errors else "PASS port budget")
    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
