#!/usr/bin/env python3
# ============================================================================
# port_budget.py : port timing the top gives each tile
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

OUTPUT_CLASSES = [
    ("wb_*",      re.compile(r"^wb_")),
    ("scan_out*", re.compile(r"^scan_out")),
]

# Setup figures come from the slow corner. The top's functional constraints
# take the scan links to and from the tiles out of setup, so these classes
# carry no late arrival or required time there.
SETUP_CORNER = "SS"
SETUP_UNTIMED = {"scan_en", "scan_in*", "scan_out*"}
UNCERTAINTY = re.compile(r"^\s*set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks\s+\{?([^\]}]*)\}?\]")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Port timing that the top gives every tile")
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


def class_of(bit, classes=CLASSES):
    port = bit.split("[")[0]
    for name, pattern in classes:
        if pattern.search(port):
            return name
    return None


def setup_uncertainty(sdc, errors):
    values = []
    with open(sdc) as handle:
        for line in handle:
            match = UNCERTAINTY.match(line)
            if match and "clk" in match.group(2).split():
                values.append(float(match.group(1)))
    if len(values) != 1:
        errors.append(f"{sdc} sets the setup uncertainty of clk {len(values)} times, not once")
        return None
    return values[0]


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
def read_line(session, corner, fields):
    if fields == ["end"]:
        session["complete"] = True
    elif fields[:1] == ["corner"] and fields[1:] == [corner]:
        pass
    elif fields[:1] == ["run_time"] and len(fields) == 2:
        pass
    elif fields[:1] == ["period"] and len(fields) == 2:
        session["period"] = float(fields[1])
    elif fields[:1] == ["reference"] and len(fields) == 6:
        session["references"][fields[1]] = float(fields[3])
    elif fields[:1] == ["untimed"] and len(fields) == 3:
        session["untimed"].add((fields[1], fields[2]))
    elif fields[:1] == ["pin"] and len(fields) == 10:
        _, instance, bit, driver, driver_time, load_time, launch, master, holds, hold_delay = fields
        session["pins"][(instance, bit)] = {
            "driver": driver, "driver_time": float(driver_time), "load_time": float(load_time),
            "launch": launch, "master": master, "holds": int(holds), "hold_delay": float(hold_delay)}
    elif fields[:1] == ["late"] and len(fields) == 7:
        _, instance, bit, load, arrival, slew, slack = fields
        session["late"][(instance, bit)] = {
            "load": load, "arrival": float(arrival), "slew": float(slew), "slack": float(slack)}
    elif fields[:1] == ["late_untimed"] and len(fields) == 3:
        session["late_untimed"].add((fields[1], fields[2]))
    elif fields[:1] == ["output"] and len(fields) == 6:
        _, instance, bit, driver, required, capture = fields
        session["outputs"][(instance, bit)] = {"driver": driver, "required": float(required), "capture": capture}
    elif fields[:1] == ["output_untimed"] and len(fields) == 5:
        session["outputs_untimed"].add((fields[1], fields[2]))
    elif fields[:1] == ["output_undriven"] and len(fields) == 3:
        session["outputs_undriven"].add((fields[1], fields[2]))
    else:
        return False
    return True


def read_session(path, corner, errors):
    session = {"references": {}, "pins": {}, "untimed": set(), "period": None, "late": {},
               "late_untimed": set(), "outputs": {}, "outputs_untimed": set(), "outputs_undriven": set(),
               "complete": False}
    if not os.path.isfile(path):
        errors.append(f"{corner}: no {path}")
        return session
    with open(path) as handle:
        for line in handle:
            try:
                read = read_line(session, corner, line.split())
            except ValueError:
                read = False
            if not read:
                errors.append(f"{corner}: unread line in {path}: {line.strip()}")
    if not session["complete"]:
        errors.append(f"{corner}: {path} ends early")
    return session


# Every input bit has a late line, every output one of its own, and only
# the classes that the top leaves out of setup go without
def check_setup_lines(session, corner, instances, errors):
    if session["period"] is None:
        errors.append(f"{corner}: no clock period")
    inputs = set(session["pins"]) | session["untimed"]
    missing = sorted(inputs - set(session["late"]) - session["late_untimed"])
    for instance in sorted({instance for instance, _ in missing}):
        bits = [bit for other, bit in missing if other == instance]
        errors.append(f"{corner}: {len(bits)} inputs of {instance} have no late line, {bits[0]} the first")
    for instance, bit in sorted(session["late_untimed"]):
        if class_of(bit) not in SETUP_UNTIMED:
            errors.append(f"{corner}: {instance}/{bit} has no late arrival")
    for (instance, bit), entry in sorted(session["late"].items()):
        if entry["slack"] == float("inf") and class_of(bit) not in SETUP_UNTIMED:
            errors.append(f"{corner}: {instance}/{bit} is not timed for setup")
    outputs = set(session["outputs"]) | session["outputs_untimed"] | session["outputs_undriven"]
    for instance, bit in sorted(outputs):
        if class_of(bit, OUTPUT_CLASSES) is None:
            errors.append(f"{corner}: output {bit} is in no class")
    for instance, bit in sorted(session["outputs_undriven"]):
        errors.append(f"{corner}: {instance}/{bit} has no driver in the tile")
    for instance, bit in sorted(session["outputs_untimed"]):
        if class_of(bit, OUTPUT_CLASSES) not in SETUP_UNTIMED:
            errors.append(f"{corner}: {instance}/{bit} has no required time")
    for instance in instances:
        if not any(key[0] == instance for key in outputs):
            errors.append(f"{corner}: no outputs on {instance}")


def instance_range(rows):
    per_instance = {}
    for row in rows:
        per_instance[row[1]] = max(per_instance.get(row[1], row[0]), row[0])
    return f"{min(per_instance.values()):.1f}..{max(per_instance.values()):.1f}"


def by_instance(title, rows_by_class, classes, instances):
    lines = ["", title, f"  {'instance':<9} " + " ".join(f"{name:>9}" for name, _ in classes)]
    for instance in instances:
        cells = []
        for name, _ in classes:
            values = [row[0] for row in rows_by_class.get(name, []) if row[1] == instance]
            cells.append(f"{max(values):>9.1f}" if values else f"{'-':>9}")
        lines.append(f"  {instance:<9} " + " ".join(cells))
    return lines


def setup_lines(session, instances, uncertainty, errors):
    corner = SETUP_CORNER
    period = session["period"]
    lines = ["", f"Latest arrival at the tile inputs at {corner}, ps",
             "Delay is the latest arrival at the tile's nearest load of the pin, the top's wire",
             "included, less the same mean clock arrival. It is reported, not judged.", ""]
    inputs = {}
    for (instance, bit), entry in session["late"].items():
        reference = session["references"].get(instance)
        if reference is None or entry["slack"] == float("inf"):
            continue
        inputs.setdefault(class_of(bit), []).append((entry["arrival"] - reference, instance, bit, entry))
    lines.append(f"  {'class':<9} {'bits':>5} {'min':>7} {'median':>7} {'max':>7} {'inst max':>15}"
                 f" {'slew':>6} {'worst bit'}")
    for name, _ in CLASSES:
        rows = inputs.get(name, [])
        if not rows:
            lines.append(f"  {name:<9} {0:>5} {'untimed':>7}")
            if name not in SETUP_UNTIMED:
                errors.append(f"{corner}: class {name} has no late arrival")
            continue
        delays = [row[0] for row in rows]
        worst = max(rows, key=lambda row: row[0])
        source = session["pins"].get((worst[1], worst[2]))
        launch = f" from {source['launch']} ({source['master']})" if source else ""
        lines.append(f"  {name:<9} {len(rows):>5} {min(delays):>7.1f} {statistics.median(delays):>7.1f}"
                     f" {max(delays):>7.1f} {instance_range(rows):>15}"
                     f" {max(row[3]['slew'] for row in rows):>6.1f} {worst[1]}/{worst[2]}{launch}")
    lines.append("")
    lines.append("Column inst max is the range of the per-instance maximum, slew the largest")
    lines.append("transition at the nearest load. The untimed classes are held by case analysis or")
    lines.append("left out of setup by the top's functional constraints.")
    lines.extend(by_instance(f"Latest arrival by instance and class at {corner}, ps", inputs, CLASSES, instances))

    lines.extend(["", f"Output delay that the top uses at the tile outputs at {corner}, ps"])
    if period is None or uncertainty is None:
        lines.append("  not computed, since the period or the setup uncertainty is unknown")
        return lines
    lines.extend(["Delay is the mean clock arrival at the tile's registers plus the period",
                  f"({period:.1f}) less the setup uncertainty ({uncertainty:.1f}) less the required time",
                  "at the pin, taken from the top's loads of the net with CRPR credit. It is",
                  "reported, not judged.", ""])
    outputs = {}
    for (instance, bit), entry in session["outputs"].items():
        reference = session["references"].get(instance)
        if reference is None:
            continue
        delay = reference + period - uncertainty - entry["required"]
        outputs.setdefault(class_of(bit, OUTPUT_CLASSES), []).append((delay, instance, bit, entry))
    lines.append(f"  {'class':<9} {'bits':>5} {'min':>7} {'median':>7} {'max':>7} {'inst max':>15} {'worst bit'}")
    for name, _ in OUTPUT_CLASSES:
        rows = outputs.get(name, [])
        if not rows:
            lines.append(f"  {name:<9} {0:>5} {'untimed':>7}")
            if name not in SETUP_UNTIMED:
                errors.append(f"{corner}: class {name} has no required time")
            continue
        delays = [row[0] for row in rows]
        worst = max(rows, key=lambda row: row[0])
        lines.append(f"  {name:<9} {len(rows):>5} {min(delays):>7.1f} {statistics.median(delays):>7.1f}"
                     f" {max(delays):>7.1f} {instance_range(rows):>15}"
                     f" {worst[1]}/{worst[2]} to {worst[3]['capture']}")
    lines.extend(by_instance(f"Output delay by instance and class at {corner}, ps", outputs, OUTPUT_CLASSES,
                             instances))
    return lines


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
        check_setup_lines(session, corner, instances, errors)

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

    if SETUP_CORNER in sessions:
        uncertainty = setup_uncertainty(arguments.sdc, errors)
        lines.extend(setup_lines(sessions[SETUP_CORNER], instances, uncertainty, errors))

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
