#!/usr/bin/env python3
# ============================================================================
# hold_stages.py : hold buffers by stage and padded endpoint
# ============================================================================
# Reads the DEF that each layout stage wrote and counts the hold buffers
# (instances named holdN by the repair, or eco_hold_* by the repair of a
# functional ECO) that each stage added and removed.
# Each new buffer is followed down its chain of hold buffers to the pins it
# pads, and counted under the first kind of this list that these pins hold:
#
#   feeder_active   a pin of a feeder's active register (g_feeder*.u_feeder.active*)
#   scan_input      the SI pin of any other flop
#   tile_input      an input pin of a tile macro
#   sram_input      an input pin of an SRAM macro
#   flop_data       any other pin of a flop
#   output_port     a port of the level
#   other           any other cell pin
#
# A stage that wrote no DEF is given by its log (a file ending in .log),
# which must hold one line "ECO hold buffers: N". Its buffers are the new
# eco_hold_* instances of the next stage's DEF, which must number exactly N.
#
# It fails on a missing or unreadable DEF, a DEF without its COMPONENTS or
# NETS section, a section whose count differs from its header, and a hold
# buffer whose output net or padded pin cannot be found. It fails too on a
# log without its count line, and on a log stage that no DEF follows.
#
#   hold_stages.py [--out FILE] [--list FILE] LEVEL:STAGE=DEF [LEVEL:STAGE=DEF ...]
# ============================================================================

import argparse
import collections
import os
import re
import sys

HOLD_NAME  = re.compile(r"^(hold\d+|eco_hold_\w+)$")
LOG_PREFIX = "eco_hold_"
LOG_COUNT  = re.compile(r"^ECO hold buffers: (\d+)\s*$", re.MULTILINE)
PIN_PAIR   = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
KINDS      = ["feeder_active", "scan_input", "tile_input", "sram_input",
              "flop_data", "output_port", "other"]
TILE_MASTER = "fme_tile"
SRAM_PREFIX = "fakeram"
FLOP_PREFIX = ("DFF", "SDF", "DHL", "DLL", "ICG")
BUFFER_OUTPUT = "Y"


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Masters of all instances, and the pins of every net that touches a hold buffer."""
    if not os.path.isfile(path):
        raise DefError(f"{path}: no such file")
    masters = {}
    nets = {}
    seen = {"COMPONENTS": None, "NETS": None}
    declared = {}
    section = None
    net_name = None
    net_pins = None
    collecting = False

    def close_net():
        if net_name is not None and any(HOLD_NAME.match(inst) for inst, _ in net_pins):
            nets[net_name] = net_pins

    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;", text)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                    seen[section] = 0
                continue
            if text.startswith("END "):
                if text.split()[1] == section:
                    if section == "NETS":
                        close_net()
                        net_name = None
                    section = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    fields = text.split()
                    if len(fields) < 3:
                        raise DefError(f"{path}: unparsed component line: {text}")
                    masters[unescape(fields[1])] = fields[2]
                    seen["COMPONENTS"] += 1
            else:
                if text.startswith("- "):
                    close_net()
                    fields = text.split(None, 2)
                    net_name = unescape(fields[1])
                    net_pins = []
                    collecting = True
                    seen["NETS"] += 1
                    text = fields[2] if len(fields) > 2 else ""
                if collecting:
                    head = re.split(r"[+;]", text, maxsplit=1)
                    for inst, pin in PIN_PAIR.findall(head[0]):
                        net_pins.append((unescape(inst), pin))
                    if len(head) > 1:
                        collecting = False

    for name in ("COMPONENTS", "NETS"):
        if seen[name] is None:
            raise DefError(f"{path}: no {name} section")
        if seen[name] != declared[name]:
            raise DefError(f"{path}: {name} holds {seen[name]} entries, its header {declared[name]}")
        if section is not None:
            raise DefError(f"{path}: {section} section not closed")
    return masters, nets


def read_log_count(path):
    """Hold buffers that a stage without a DEF reports in its log"""
    if not os.path.isfile(path):
        raise DefError(f"{path}: no such file")
    with open(path, errors="replace") as handle:
        counts = LOG_COUNT.findall(handle.read())
    if len(counts) != 1:
        raise DefError(f"{path}: {len(counts)} lines 'ECO hold buffers: N', one due")
    return int(counts[0])


# ----------------------------------------------------------------------------
# Endpoint kinds
# ----------------------------------------------------------------------------
def pin_kind(inst, pin, masters):
    if inst == "PIN":
        return "output_port"
    master = masters.get(inst)
    if master is None:
        raise DefError(f"net pin of unknown instance {inst}")
    if re.match(r"^g_feeder[^.]*\.u_feeder\.active", inst):
        return "feeder_active"
    if master.startswith(FLOP_PREFIX):
        return "scan_input" if pin == "SI" else "flop_data"
    if master == TILE_MASTER:
        return "tile_input"
    if master.startswith(SRAM_PREFIX):
        return "sram_input"
    return "other"


def padded_kinds(buffers, masters, nets):
    """Kind and name of the first pin that each hold buffer's chain pads."""
    output_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if pin == BUFFER_OUTPUT and HOLD_NAME.match(inst):
                if inst in output_net:
                    raise DefError(f"hold buffer {inst} drives two nets")
                output_net[inst] = net

    kinds = {}
    for buffer in buffers:
        current = buffer
        for _ in range(1000):
            net = output_net.get(current)
            if net is None:
                raise DefError(f"hold buffer {current} has no output net")
            loads = [(inst, pin) for inst, pin in nets[net] if inst != current]
            ends = [(inst, pin) for inst, pin in loads if not HOLD_NAME.match(inst)]
            if ends:
                found = sorted((KINDS.index(pin_kind(inst, pin, masters)), inst, pin) for inst, pin in ends)
                kinds[buffer] = (KINDS[found[0][0]], f"{found[0][1]}/{found[0][2]}")
                break
            chained = [inst for inst, pin in loads if HOLD_NAME.match(inst)]
            if not chained:
                raise DefError(f"hold buffer {current} drives no pin")
            current = sorted(chained)[0]
        else:
            raise DefError(f"hold chain from {buffer} does not end")
    return kinds


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="hold buffers by stage")
    parser.add_argument("--out", help="summary file")
    parser.add_argument("--list", help="file of each new buffer's level, stage, kind and padded pin")
    parser.add_argument("stages", nargs="+", help="LEVEL:STAGE=DEF, stages of a level in flow order")
    args = parser.parse_args()

    runs = collections.OrderedDict()
    for item in args.stages:
        match = re.match(r"^([\w-]+):([\w-]+)=(.+)$", item)
        if not match:
            sys.exit(f"hold_stages: bad argument {item}")
        runs.setdefault(match.group(1), []).append((match.group(2), match.group(3)))

    lines = []
    listing = []
    sources = []
    width = max([8] + [len(stage) + 2 for stages in runs.values() for stage, _ in stages])
    try:
        for level, stages in runs.items():
            lines.append(f"Level {level}")
            header = f"  {'stage':<{width}}{'total':>8}{'new':>8}{'removed':>9}" + "".join(f"{kind:>15}" for kind in KINDS)
            lines.append(header)
            previous = set()
            logged = None

            def row(stage, total, added, removed, masters, nets):
                kinds = padded_kinds(sorted(added), masters, nets)
                counts = collections.Counter(kind for kind, _ in kinds.values())
                listing.extend(f"{level} {stage} {buffer} {kind} {pin}" for buffer, (kind, pin) in sorted(kinds.items()))
                lines.append(f"  {stage:<{width}}{total:>8}{len(added):>8}{removed:>9}"
                             + "".join(f"{counts.get(kind, 0):>15}" for kind in KINDS))

            for stage, path in stages:
                sources.append(f"  {level} {stage}: {os.path.abspath(path)}")
                if path.endswith(".log"):
                    if logged is not None:
                        raise DefError(f"{path}: follows the log stage {logged[0]}, a DEF is due")
                    logged = (stage, path, read_log_count(path))
                    continue
                masters, nets = read_def(path)
                buffers = {name for name in masters if HOLD_NAME.match(name)}
                added = buffers - previous
                removed = previous - buffers
                if logged is not None:
                    log_stage, log_path, count = logged
                    by_log = {name for name in added if name.startswith(LOG_PREFIX)}
                    if len(by_log) != count:
                        raise DefError(f"{log_path}: {count} hold buffers, but {path} holds "
                                       f"{len(by_log)} new {LOG_PREFIX}* instances")
                    row(log_stage, len(previous) + count, by_log, 0, masters, nets)
                    added -= by_log
                    logged = None
                row(stage, len(buffers), added, len(removed), masters, nets)
                previous = buffers
            if logged is not None:
                raise DefError(f"{logged[1]}: no stage DEF follows the log stage {logged[0]}")
            lines.append("")
    except DefError as error:
        sys.exit(f"hold_stages: FAIL {error}")

    text = "\n".join(lines + ["Stage DEF files"] + sources)
    print(text)
    if args.out:
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")


if __name__ == "__main__":
    main()
