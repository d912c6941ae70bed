#!/usr/bin/env python3
# ============================================================================
# integration_tables.py : measured tables of the integration notes
# ============================================================================
"""Usage: integration_tables.py DOCUMENT HANDOFF_DIR BUILD_DIR

Rewrites each block of DOCUMENT between '.. begin generated: NAME' and
'.. end generated: NAME' from the hand-off folder and the stitch logs. A
block without its figures, or a figure without its block, fails.
"""

import re
import sys
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]


def clock_table(path):
    """{(clock, corner, group): (count, mean, low, high)}"""
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["clock", "corner", "group"]:
        raise ValueError(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"unread line in {path}: {line}")
        rows[tuple(fields[:3])] = (int(fields[3]), *map(float, fields[4:]))
    return rows


def manifest_source(handoff):
    first = (handoff / "MANIFEST.txt").read_text().splitlines()[0]
    found = re.search(r"on commit (\S+)( with local changes)?$", first)
    if not found:
        raise ValueError("MANIFEST.txt names no commit")
    return found.group(1)


def grid(header, rows):
    """A simple reStructuredText table with the widest cell of each column."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def engine_clocks(handoff, commit):
    rows = clock_table(handoff / "fme_engine" / "fme_engine.clocks.txt")
    table = []
    for clock in ["clk", "aclk"]:
        for corner in CORNERS:
            reference = rows[(clock, corner, "budget_reference")]
            flops = rows[(clock, corner, "flops")]
            ports = rows[(clock, corner, "port_registers")]
            sram = rows.get((clock, corner, "fakeram_256x128"))
            table.append([f"``{clock}``", corner, f"{reference[1]:.1f}", f"{flops[1]:.1f}",
                          f"{flops[2]:.1f} to {flops[3]:.1f}", f"{ports[1]:.1f}",
                          f"{sram[1]:.1f}" if sram else "none"])
    header = ["Clock", "Corner", "Reference", "Flops, mean", "Flops, range", "Port registers", "SRAMs"]
    return grid(header, table) + ["", f"Source: ``make handoff`` on the build of commit {commit}, "
                                      "``fme_engine.clocks.txt``."]


def tile_clocks(handoff, commit):
    tile = clock_table(handoff / "fme_tile" / "fme_tile.clocks.txt")
    engine = clock_table(handoff / "fme_engine" / "fme_engine.clocks.txt")
    table = []
    for corner in CORNERS:
        reference = tile[("clk", corner, "budget_reference")]
        ports = tile[("clk", corner, "port_registers")]
        flops = tile[("clk", corner, "flops")]
        pins = engine[("clk", corner, "fme_tile")]
        table.append([corner, f"{reference[1]:.1f}", f"{ports[1]:.1f}", f"{flops[2]:.1f} to {flops[3]:.1f}",
                      f"{pins[2]:.1f} to {pins[3]:.1f}"])
    header = ["Corner", "Reference", "Port registers", "Flops, range", "Tile ``clk`` pins at the top"]
    return grid(header, table) + ["", f"Source: ``make handoff`` on the build of commit {commit}, "
                                      "``fme_tile.clocks.txt`` and ``fme_engine.clocks.txt``."]


def scan_chains(build, commit):
    tile_log = (build / "tile" / "place" / "place.log").read_text()
    found = re.findall(r"^Scan stitch: (\d+) chains of ([\d, ]+) flops$", tile_log, re.MULTILINE)
    if len(found) != 1:
        raise ValueError("the tile's place.log gives no single stitch line")
    tile_lengths = [int(value) for value in found[0][1].split(",")]
    if len(tile_lengths) != int(found[0][0]):
        raise ValueError("the tile's stitch line counts its chains wrongly")
    engine_log = (build / "engine" / "place" / "place.log").read_text()
    chains = [(int(chain), clock, int(length)) for chain, clock, length in
              re.findall(r"^Scan chain (\d+) \((\w+)\): (\d+) flops$", engine_log, re.MULTILINE)]
    if not chains:
        raise ValueError("the top's place.log gives no chain")

    table = [["tile", index, "``clk`` (gated in the tile)", f"{length:,}"]
             for index, length in enumerate(tile_lengths)]
    tiles = 8
    width = len(tile_lengths)
    inner = f"{tile_lengths[0]:,}" if len(set(tile_lengths)) == 1 else "as in the tile"
    for tile in range(tiles):
        if 0 < tile < tiles - 1:
            if tile == 1:
                table.append(["top", f"{width} to {width * (tiles - 1) - 1}",
                              f"``clk`` (``u_tile1`` to ``u_tile{tiles - 2}``)", inner])
            continue
        for index, length in enumerate(tile_lengths):
            table.append(["top", width * tile + index, f"``clk`` (``u_tile{tile}``)", f"{length:,}"])
    for chain, clock, length in sorted(chains):
        table.append(["top", chain, f"``{clock}``", f"{length:,}"])
    header = ["Level", "Chain", "Clock", "Flops"]
    return grid(header, table) + ["", f"Source: stitch lines of ``place.log`` of both levels in the build of "
                                      f"commit {commit}."]


def main():
    document, handoff, build = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    commit = manifest_source(handoff)
    blocks = {
        "engine-clocks": engine_clocks(handoff, commit),
        "tile-clocks": tile_clocks(handoff, commit),
        "scan-chains": scan_chains(build, commit),
    }
    text = document.read_text()
    for name, lines in blocks.items():
        pattern = re.compile(rf"(^\.\. begin generated: {name}\n)(.*?)(^\.\. end generated: {name}\n)",
                             re.MULTILINE | re.DOTALL)
        if not pattern.search(text):
            raise SystemExit(f"FAIL {document}: no block {name}")
        body = ("\n.. Generated by make integration-tables (scripts/integration_tables.py)\n\n"
                + "\n".join(lines) + "\n\n")
        text = pattern.sub(lambda match: match.group(1) + body + match.group(3), text)
    document.write_text(text)
    print(f"{document}: {len(blocks)} tables from commit {commit}")


if __name__ == "__main__":
    main()
