#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : runs flat timing sessions and judges their results
# ============================================================================
"""Times the top with every tile instance from the tile's final netlist and
SPEF, one session a mode and corner, and judges the sessions.

A miss fails unless signoff/pending holds a row under its key:

  fme_engine_flat_CHECK_MODE_CORNER       worst slack of the session
  fme_engine_flat_port_CHECK_MODE_CORNER  worst slack at the tile port bits
                                          of all eight instances, clk aside
  fme_engine_flat_annotation_MODE_CORNER  drivers with loads but no parasitics
  fme_engine_flat_ports_timed             tile port bits with no timed path

CHECK is setup or hold, MODE func or shift, CORNER SS or FF. A missing input,
a failed session, an unread line, a tile count other than eight or a tile
port absent from a session has no key and always fails.
"""

import argparse
import concurrent.futures
import math
import os
import re
import shlex
import signal
import subprocess
import sys
import time

SCRIPT = "scripts/flat_timing.tcl"
TILE_MASTER = "fme_tile"
TILE_COUNT = 8
KEY = "fme_engine_flat"

# ----------------------------------------------------------------------------
# Ports that may have no timed path
# ----------------------------------------------------------------------------
# Every other port bit of every instance must be timed in every mode
UNTIMED_PORTS = {
    "scan_en": "held by case analysis in every mode, so no path runs through it",
}


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every tile netlist")
    parser.add_argument("--run", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--engine-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--tile-report", required=True, help="slack summary of the tile's own final run")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--instance-spef", action="append", default=[], metavar="INSTANCE=SPEF")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--parallel", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a session may take")
    parser.add_argument("--pending", default="signoff/pending", help="listed misses, one KEY and reason a line")
    return parser.parse_args()


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


# A miss under a listed key is open; one without a key always fails
class Verdicts:
    def __init__(self, keys):
        self.keys = keys
        self.lines = []
        self.failed = 0
        self.opened = 0

    def add(self, ok, name, detail, key=None):
        if ok:
            self.lines.append(f"PASS {name}: {detail}")
        elif key is not None and key in self.keys:
            self.lines.append(f"OPEN {name}: {detail} (listed as {key})")
            self.opened += 1
        else:
            self.lines.append(f"FAIL {name}: {detail}")
            self.failed += 1


def slack_text(value):
    return "-" if value is None or math.isinf(value) else f"{value:.1f}"


def worst(values):
    finite = [value for value in values if value is not None and not math.isinf(value)]
    return min(finite) if finite else None


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
def tile_instances(netlist):
    pattern = re.compile(rf"^\s*{TILE_MASTER}\s+(\S+)\s*\(", re.M)
    with open(netlist) as handle:
        return sorted(pattern.findall(handle.read()))


def tile_port_bits(netlist):
    bits = []
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*;")
    with open(netlist) as handle:
        inside = False
        for line in handle:
            if line.startswith(f"module {TILE_MASTER} "):
                inside = True
            elif inside and re.match(r"^\s*(wire|endmodule)\b", line):
                break
            elif inside:
                match = declaration.match(line)
                if match:
                    direction, _, high, low, name = match.groups()
                    if high is None:
                        bits.append((name, name, direction))
                    else:
                        step = 1 if int(low) <= int(high) else -1
                        for index in range(int(low), int(high) + step, step):
                            bits.append((f"{name}[{index}]", name, direction))
    return bits


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
def run_session(arguments, instances, mode, sdc, corner):
    output = os.path.join(arguments.out, f"{mode}.{corner}")
    os.makedirs(output, exist_ok=True)
    for name in os.listdir(output):
        os.remove(os.path.join(output, name))
    overrides = [item.split("=", 1) for item in arguments.instance_spef]
    environment = dict(os.environ,
                       FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_OUTPUT=output, FLAT_SDC=sdc,
                       ENGINE_NETLIST=arguments.engine_netlist, ENGINE_SPEF=arguments.engine_spef,
                       TILE_NETLIST=arguments.tile_netlist, TILE_SPEF=arguments.tile_spef,
                       FLAT_INSTANCES=" ".join(instances),
                       FLAT_INSTANCE_SPEFS=" ".join(f"{instance} {spef}" for instance, spef in overrides),
                       THREADS=str(arguments.threads))
    command = shlex.split(arguments.run) + [SCRIPT]
    start = time.monotonic()
    with open(os.path.join(output, "session.log"), "w") as log:
        try:
            process = subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            return mode, corner, output, f"none ({error})", time.monotonic() - start
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            status = "time-out"
    return mode, corner, output, status, time.monotonic() - start


# Worst slack of the tile's own run by scene, as (setup, hold)
def tile_alone(report, verdicts):
    scenes = {}
    row = re.compile(r"^\s+(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$")
    with open(report) as handle:
        for line in handle:
            match = row.match(line)
            if match:
                scenes[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    if not scenes:
        verdicts.add(False, "tile report", f"no scene rows in {report}")
    return scenes


# One session's files. A line that cannot be read fails the check.
def read_session(output, verdicts, name):
    result = {"figures": {}, "registers": {}, "pins": {}, "unannotated": [], "counts": {},
              "unconstrained": None, "complete": False}
    figures_path = os.path.join(output, "figures.txt")
    if not os.path.isfile(figures_path):
        verdicts.add(False, f"session {name}", "no figures written")
        return result
    with open(figures_path) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["end"]:
                result["complete"] = True
            elif len(fields) == 2 and fields[0] in ("corner", "mode"):
                result["figures"][fields[0]] = fields[1]
            elif len(fields) == 2 and fields[0] in ("leaf_instances", "run_time"):
                result["figures"][fields[0]] = int(fields[1])
            elif len(fields) == 2 and re.fullmatch(r"(setup|hold)_(wns|tns)", fields[0]):
                result["figures"][fields[0]] = float(fields[1])
            elif len(fields) == 4 and fields[0] == "registers":
                result["registers"][fields[1]] = (float(fields[2]), float(fields[3]))
            else:
                verdicts.add(False, f"session {name}", f"unread line in figures: {line.strip()}")
    if not result["complete"]:
        verdicts.add(False, f"session {name}", "figures end early")

    pins_path = os.path.join(output, "pins.txt")
    if os.path.isfile(pins_path):
        with open(pins_path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 6 and fields[0] == "pin":
                    _, instance, pin, direction, setup, hold = fields
                    result["pins"][(instance, pin)] = (direction, float(setup), float(hold))
                elif len(fields) == 2 and fields[0] == "missing":
                    verdicts.add(False, f"session {name}", f"no instance {fields[1]} in the netlist")
                else:
                    verdicts.add(False, f"session {name}", f"unread line in pins: {line.strip()}")

    unannotated_path = os.path.join(output, "unannotated.txt")
    if os.path.isfile(unannotated_path):
        with open(unannotated_path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 3 and fields[0] == "count":
                    result["counts"][fields[1]] = int(fields[2])
                elif len(fields) == 4 and fields[0] == "driver":
                    result["unannotated"].append((fields[1], fields[2], int(fields[3])))
                else:
                    verdicts.add(False, f"session {name}", f"unread line in annotation: {line.strip()}")
        if set(result["counts"]) != {"none", "partial"}:
            verdicts.add(False, f"session {name}", "annotation report lacks a count")

    unconstrained_path = os.path.join(output, "unconstrained.rpt")
    if os.path.isfile(unconstrained_path):
        count = 0
        listed = 0
        with open(unconstrained_path) as handle:
            for line in handle:
                match = re.match(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.", line)
                if match:
                    count = int(match.group(1))
                elif re.match(r"^\s+\S+$", line):
                    listed += 1
                elif line.strip():
                    verdicts.add(False, f"session {name}", f"unread line in unconstrained: {line.strip()}")
        if listed != count:
            verdicts.add(False, f"session {name}", f"{listed} unconstrained endpoints listed for {count} counted")
        result["unconstrained"] = count
    return result


def log_messages(output):
    path = os.path.join(output, "session.log")
    messages = []
    if os.path.isfile(path):
        with open(path, errors="replace") as handle:
            for line in handle:
                if re.match(r"^(\[(WARNING|ERROR)|Error|FAIL)", line):
                    messages.append(line.rstrip())
    return messages


# ----------------------------------------------------------------------------
# Judgement and summary
# ----------------------------------------------------------------------------
def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    try:
        keys = pending_keys(arguments.pending)
    except OSError as error:
        print(f"FAIL pending list: {error}")
        print("FAIL flat timing: the pending list cannot be read")
        return 1
    verdicts = Verdicts(keys)
    modes = [item.split("=", 1) for item in arguments.mode]

    inputs = [arguments.engine_netlist, arguments.engine_spef, arguments.tile_netlist, arguments.tile_spef,
              arguments.tile_report]
    inputs += [sdc for _, sdc in modes]
    inputs += [item.split("=", 1)[1] for item in arguments.instance_spef]
    missing = [path for path in inputs if not os.path.isfile(path)]
    for path in missing:
        verdicts.add(False, "input", f"{path} is missing")
    if missing:
        print("\n".join(verdicts.lines))
        print("FAIL flat timing: inputs missing")
        return 1

    instances = tile_instances(arguments.engine_netlist)
    verdicts.add(len(instances) == TILE_COUNT, "tile instances",
                 f"{len(instances)} of {TILE_MASTER} in {arguments.engine_netlist}")
    port_bits = tile_port_bits(arguments.tile_netlist)
    verdicts.add(bool(port_bits), "tile ports", f"{len(port_bits)} port bits in {arguments.tile_netlist}")
    alone = tile_alone(arguments.tile_report, verdicts)

    # SS and FF of one mode run side by side
    jobs = [(mode, sdc, corner) for mode, sdc in modes for corner in arguments.corners]
    sessions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        futures = [pool.submit(run_session, arguments, instances, mode, sdc, corner)
                   for mode, sdc, corner in jobs]
        for future in futures:
            mode, corner, output, status, seconds = future.result()
            name = f"{mode} {corner}"
            verdicts.add(status == 0, f"session {name}",
                         f"exit {status} after {seconds:.0f} s ({output}/session.log)")
            session = read_session(output, verdicts, name)
            session["seconds"] = seconds
            session["messages"] = log_messages(output)
            sessions[(mode, corner)] = session

    # Worst slack of every session, setup at FF included
    for (mode, corner), session in sessions.items():
        figures = session["figures"]
        for check in ("setup", "hold"):
            key = f"{check}_wns"
            if key in figures:
                verdicts.add(figures[key] >= 0, f"{check} {mode} {corner}",
                             f"worst slack {figures[key]:.1f} ps, total negative {figures[f'{check}_tns']:.1f} ps",
                             f"{KEY}_{check}_{mode}_{corner}")
            else:
                verdicts.add(False, f"{check} {mode} {corner}", "no figure")

    # Parasitics on every driver that has loads
    for (mode, corner), session in sessions.items():
        loaded = {}
        dangling = 0
        for kind, driver, loads in session["unannotated"]:
            if loads == 0:
                dangling += 1
                continue
            region = driver.split("/")[0] if driver.split("/")[0] in instances else "top"
            loaded[region] = loaded.get(region, 0) + 1
        listed = len(session["unannotated"])
        counted = sum(session["counts"].values())
        if listed != counted:
            verdicts.add(False, f"annotation {mode} {corner}", f"{listed} drivers listed for {counted} counted")
        if not session["counts"]:
            verdicts.add(False, f"annotation {mode} {corner}", "no annotation report")
            continue
        detail = ", ".join(f"{region} {count}" for region, count in sorted(loaded.items()))
        verdicts.add(not loaded, f"annotation {mode} {corner}",
                     f"unannotated drivers with loads: {detail or 'none'}; without loads: {dangling}",
                     f"{KEY}_annotation_{mode}_{corner}")

    # Worst slack at the tile port bits of every instance. clk is left out,
    # since its slack is that of every path in the tile's tree.
    for (mode, corner), session in sessions.items():
        for index, check in ((1, "setup"), (2, "hold")):
            slacks = [(entry[index], f"{instance}/{bit}") for (instance, bit), entry in session["pins"].items()
                      if bit != "clk" and not math.isinf(entry[index])]
            name = f"tile port {check} {mode} {corner}"
            if not slacks:
                verdicts.add(False, name, "no port bit with a timed path")
                continue
            slack, pin = min(slacks)
            negative = sum(1 for value, _ in slacks if value < 0)
            verdicts.add(slack >= 0, name, f"worst slack {slack:.1f} ps at {pin}, {negative} of {len(slacks)} "
                         "timed bits negative", f"{KEY}_port_{check}_{mode}_{corner}")

    # Every port bit of every instance timed in every mode, but those listed
    timed = {}
    absent = []
    for (mode, corner), session in sessions.items():
        for instance in instances:
            for bit, _, _ in port_bits:
                entry = session["pins"].get((instance, bit))
                if entry is None:
                    absent.append(f"{instance}/{bit} ({mode} {corner})")
                elif not (math.isinf(entry[1]) and math.isinf(entry[2])):
                    timed.setdefault((instance, bit), set()).add(mode)
    verdicts.add(not absent, "tile port pins", f"{len(absent)} absent from the sessions' reports"
                 + (f": {' '.join(absent[:10])}" if absent else ""))
    untimed = []
    excused = 0
    for instance in instances:
        for bit, port, _ in port_bits:
            if port in UNTIMED_PORTS:
                excused += 1
                continue
            for mode, _ in modes:
                if mode not in timed.get((instance, bit), set()):
                    untimed.append(f"{instance}/{bit} ({mode})")
    total = len(instances) * len(port_bits)
    verdicts.add(not untimed, "tile ports timed",
                 f"{total - excused - len(set(name.split()[0] for name in untimed))} of {total} port bits"
                 f" in every mode, {excused} listed as untimed"
                 + (f"; untimed: {' '.join(untimed[:20])}{' ...' if len(untimed) > 20 else ''}" if untimed else ""),
                 f"{KEY}_ports_timed")

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------
    lines = []
    lines.append("Flat timing of fme_engine with every tile instance from its final netlist")
    lines.append("")
    lines.append("Inputs")
    for label, path in (("top netlist", arguments.engine_netlist), ("top SPEF", arguments.engine_spef),
                        ("tile netlist", arguments.tile_netlist), ("tile SPEF", arguments.tile_spef)):
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))
        lines.append(f"  {label:<14} {path}  ({stamp})")
    for mode, sdc in modes:
        lines.append(f"  {mode + ' SDC':<14} {sdc}")
    for item in arguments.instance_spef:
        instance, spef = item.split("=", 1)
        lines.append(f"  {instance + ' SPEF':<14} {spef}")
    lines.append("")
    lines.append("Worst slack by session, ps")
    lines.append(f"  {'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}"
                 f" {'unconstr.':>10} {'unannot.':>9} {'cells':>8} {'time s':>7}")
    for (mode, corner), session in sessions.items():
        figures = session["figures"]
        loaded = sum(1 for _, _, loads in session["unannotated"] if loads)
        row = [figures.get(key) for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns")]
        lines.append(f"  {mode:<6} {corner:<6} " + " ".join(f"{slack_text(value):>10}" for value in row)
                     + f" {'-' if session['unconstrained'] is None else session['unconstrained']:>10} {loaded:>9} {figures.get('leaf_instances', '-'):>8}"
                     f" {session['seconds']:>7.0f}")
    lines.append("")
    lines.append("Run time by corner, all modes, s")
    for corner in arguments.corners:
        total = sum(session["seconds"] for (mode, name), session in sessions.items() if name == corner)
        lines.append(f"  {corner:<6} {total:>7.0f}")
    lines.append(f"Path reports: {arguments.out}/MODE.CORNER/setup.rpt and hold.rpt")
    lines.append("")
    lines.append("Worst slack at the registers of each region, ps. The tile alone row is the worst")
    lines.append(f"of every endpoint in the tile's own run ({arguments.tile_report}).")
    lines.append(f"  {'region':<10} " + " ".join(f"{f'{mode} {corner} setup':>16} {f'{mode} {corner} hold':>15}"
                                               for mode, corner in sessions))
    regions = sorted({region for session in sessions.values() for region in session["registers"]},
                     key=lambda region: (region == "top", region))
    for region in regions:
        cells = []
        for session in sessions.values():
            setup, hold = session["registers"].get(region, (None, None))
            cells.append(f"{slack_text(setup):>16} {slack_text(hold):>15}")
        lines.append(f"  {region:<10} " + " ".join(cells))
    cells = []
    for mode, corner in sessions:
        setup, hold = alone.get(corner if mode == modes[0][0] else f"{mode}_{corner}", (None, None))
        cells.append(f"{slack_text(setup):>16} {slack_text(hold):>15}")
    lines.append(f"  {'tile alone':<10} " + " ".join(cells))

    # Port table by mode: worst of the bits of each port
    all_pins = [f"{'mode':<6} {'instance':<8} {'pin':<16} {'dir':<6}"
                + "".join(f" {f'setup {corner}':>10} {f'hold {corner}':>10}" for corner in arguments.corners)]
    port_names = []
    for _, port, direction in port_bits:
        if port not in [name for name, _ in port_names]:
            port_names.append((port, direction))
    worst_ports = []
    for mode, _ in modes:
        lines.append("")
        lines.append(f"Tile ports in mode {mode}: worst slack over the bits of each port, ps ('-': no timed path,")
        lines.append("clk: the paths clocked through it)")
        header = f"  {'instance':<8} {'port':<10} {'dir':<6} {'bits':>4}"
        for corner in arguments.corners:
            if corner == arguments.corners[0]:
                header += f" {f'setup {corner}':>9}"
            header += f" {f'hold {corner}':>9}"
        lines.append(header)
        for instance in instances:
            for port, direction in port_names:
                bits = [bit for bit, name, _ in port_bits if name == port]
                row = f"  {instance:<8} {port:<10} {direction:<6} {len(bits):>4}"
                for corner in arguments.corners:
                    pins = sessions[(mode, corner)]["pins"]
                    setups = [pins[(instance, bit)][1] for bit in bits if (instance, bit) in pins]
                    holds = [pins[(instance, bit)][2] for bit in bits if (instance, bit) in pins]
                    if corner == arguments.corners[0]:
                        row += f" {slack_text(worst(setups)):>9}"
                    row += f" {slack_text(worst(holds)):>9}"
                lines.append(row)
        for instance in instances:
            for bit, _, direction in port_bits:
                row = f"{mode:<6} {instance:<8} {bit:<16} {direction:<6}"
                for corner in arguments.corners:
                    entry = sessions[(mode, corner)]["pins"].get((instance, bit))
                    setup, hold = (entry[1], entry[2]) if entry else (None, None)
                    row += f" {slack_text(setup):>10} {slack_text(hold):>10}"
                    if entry and bit != "clk":
                        worst_ports.append((setup, f"setup {mode} {corner}", instance, bit))
                        worst_ports.append((hold, f"hold {mode} {corner}", instance, bit))
                all_pins.append(row)

    lines.append("")
    lines.append("Worst tile port bits by check, ps (clk aside, whose slack is that of the tile's whole tree)")
    checks = sorted({check for _, check, _, _ in worst_ports}, key=lambda check: (check.split()[1], check))
    for check in checks:
        ranked = sorted((slack, instance, bit) for slack, name, instance, bit in worst_ports
                        if name == check and not math.isinf(slack))[:5]
        lines.append(f"  {check:<16} " + ", ".join(f"{instance}/{bit} {slack:.1f}" for slack, instance, bit in ranked))

    lines.append("")
    lines.append("Ports let go untimed")
    for port, reason in UNTIMED_PORTS.items():
        lines.append(f"  {port:<10} {reason}")

    lines.append("")
    lines.append("Tool messages by session")
    for (mode, corner), session in sessions.items():
        counted = {}
        for message in session["messages"]:
            key = re.sub(r"\d+(\.\d+)?", "N", message)
            counted.setdefault(key, [0, message])[0] += 1
        for count, message in counted.values():
            lines.append(f"  {mode} {corner}: {message}" + (f" (and {count - 1} alike)" if count > 1 else ""))

    lines.append("")
    lines.extend(verdicts.lines)
    if verdicts.failed:
        verdict = f"FAIL flat timing: {verdicts.failed} checks failed, {verdicts.opened} listed misses open"
    elif verdicts.opened:
        verdict = f"PASS flat timing: {verdicts.opened} listed misses open"
    else:
        verdict = "PASS flat timing"
    lines.append(verdict)

    with open(os.path.join(arguments.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.out, "pins.txt"), "w") as handle:
        handle.write("\n".join(all_pins) + "\n")

    start = lines.index("Worst slack by session, ps")
    print("\n".join(lines[start:start + len(sessions) + 2]))
    print("\n".join(verdicts.lines))
    print(verdict)
    print(f"summary: {os.path.join(arguments.out, 'summary.txt')}")
    return 0 if verdicts.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
