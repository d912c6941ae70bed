#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : windows that sampled DRC runs covered, and their union
# ============================================================================
# The sign-off's drc check of a large die runs the deck on a sample of its
# windows, and each --seed draws another sample. Given the die's DEF and the
# output folders of one or more drc runs, this finds each run's windows from
# the window GDS files that the run cut (the cell of the die's window grid
# where the clipped layers end; windows over the macros hold too little to
# place and are counted apart), counts the markers in each window's report,
# reads the run's drc verdict, and prints each run and the union of windows.
#
# It fails on a folder without window files, a window file that does not
# read or lies off the die, a window without its report, a report that does
# not parse, a run whose drc verdict is missing or not a pass, and runs
# on different layouts (the DEF that each run's GDS was streamed from). The
# markers are counted as the deck wrote them, the kit's stock ones (which
# the sign-off counts apart and allows) among them.
#
# With --changed, a file of boxes in microns (lines 'cell|net NAME X0 Y0 X1
# Y1', as the ECO stage writes them), it also lists the windows that hold
# a new cell or a rerouted wire and says which of them no run checked.
#
#   drc_windows.py --def TOP.def [--window-um 10] [--json OUT] [--changed BOXES] RUN_DIR...
# ============================================================================

import argparse
import glob
import json
import math
import os
import re
import statistics
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


def die_size(def_path):
    units = None
    with open(def_path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match and units:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
    fail(f"no UNITS and DIEAREA in {def_path}")


def window_cell(gds_path, grid):
    """The grid cell of a window file, or None where the file holds too
    little to tell. The deck's window file keeps the top-level shapes around
    one window with a halo; a layer clipped on an axis ends at the window's
    edges on it, and the median of those edges over the layers is taken, so
    that a few long or sparse layers do not move it. A window over the
    tiles and SRAMs, which are cells of their own, can hold no more than a
    sliver of wire at its edge, and is counted apart."""
    import klayout.db as db
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"{gds_path} does not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds_path} has {len(tops)} top cells")
    x0, y0, step_x, step_y, columns, rows = grid
    lefts, rights, bottoms, tops_y = [], [], [], []
    for index in layout.layer_indexes():
        box = tops[0].dbbox_per_layer(index)
        if box.empty():
            continue
        if box.width() <= 3 * step_x:
            lefts.append(box.left)
            rights.append(box.right)
        if box.height() <= 3 * step_y:
            bottoms.append(box.bottom)
            tops_y.append(box.top)
    if not lefts or not bottoms:
        return None
    left, right = statistics.median(lefts), statistics.median(rights)
    bottom, top = statistics.median(bottoms), statistics.median(tops_y)
    if right - left < step_x / 2 or top - bottom < step_y / 2:
        return None
    column = math.floor(((left + right) / 2 - x0) / step_x)
    row = math.floor(((bottom + top) / 2 - y0) / step_y)
    if not (0 <= column < columns and 0 <= row < rows):
        fail(f"{gds_path} lies off the die")
    return column, row


def markers(lyrdb_path):
    try:
        root = ElementTree.parse(lyrdb_path).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"{lyrdb_path} does not parse: {error}")
    items = root.find("items")
    if items is None:
        fail(f"{lyrdb_path} has no items section")
    return len(items.findall("item"))


def drc_result(run_dir, def_path):
    """The drc check's status and figures, and the DEF that its GDS was
    streamed from (the GDS's own bytes differ from build to build by the
    dates in its headers alone). A run that also read the start of a
    frozen comparison names two DEF files, and the one given is taken."""
    path = os.path.join(run_dir, "report.json")
    if not os.path.exists(path):
        fail(f"no report.json in {run_dir}")
    with open(path) as source:
        report = json.load(source)
    check = report.get("checks", {}).get("drc")
    if not check or "status" not in check:
        fail(f"no drc check in {path}")
    figures = {name: value.get("value") for name, value in check.get("figures", {}).items()}
    inputs = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if len(inputs) > 1:
        inputs = {name: digest for name, digest in inputs.items()
                  if os.path.normpath(name) == os.path.normpath(def_path)}
    layouts = list(inputs.values())
    if len(layouts) != 1:
        fail(f"{path} names {len(layouts)} DEF inputs")
    return check["status"], figures, layouts[0]


def changed_windows(path, grid):
    """Grid cells that the boxes of a change overlap."""
    x0, y0, step_x, step_y, columns, rows = grid
    cells = set()
    count = 0
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 6 or fields[0] not in ("cell", "net"):
                fail(f"{path}:{number} does not parse: {line.strip()}")
            try:
                left, bottom, right, top = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path}:{number} does not parse: {line.strip()}")
            count += 1
            for column in range(max(0, math.floor((left - x0) / step_x)),
                                min(columns, math.floor((right - x0) / step_x) + 1)):
                for row in range(max(0, math.floor((bottom - y0) / step_y)),
                                 min(rows, math.floor((top - y0) / step_y) + 1)):
                    cells.add((column, row))
    if count == 0:
        fail(f"{path} holds no box")
    return count, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--window-um", type=float, default=10.0)
    parser.add_argument("--json")
    parser.add_argument("--changed")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()

    x0, y0, x1, y1 = die_size(arguments.def_path)
    columns = math.ceil((x1 - x0) / arguments.window_um)
    rows = math.ceil((y1 - y0) / arguments.window_um)
    grid = (x0, y0, (x1 - x0) / columns, (y1 - y0) / rows, columns, rows)

    union = set()
    unplaced_total = 0
    digests = set()
    results = []
    failed = False
    for run_dir in arguments.runs:
        windows = sorted(glob.glob(os.path.join(run_dir, "drc", "window*.gds")))
        if not windows:
            fail(f"no window files in {run_dir}/drc")
        cells = set()
        unplaced = 0
        found = 0
        for gds_path in windows:
            cell = window_cell(gds_path, grid)
            if cell is None:
                unplaced += 1
            elif cell in cells:
                fail(f"{gds_path} falls on window {cell} of another file of the same run")
            else:
                cells.add(cell)
            lyrdb_path = gds_path[:-len(".gds")] + ".lyrdb"
            if not os.path.exists(lyrdb_path):
                fail(f"{gds_path} has no report {lyrdb_path}")
            found += markers(lyrdb_path)
        verdict, figures, layout = drc_result(run_dir, arguments.def_path)
        digests.add(layout)
        union |= cells
        unplaced_total += unplaced
        results.append({"run": run_dir, "windows": len(windows), "located": len(cells),
                        "over_macros": unplaced, "markers": found,
                        "verdict": verdict, "figures": figures, "def_sha256": layout})
        print(f"{run_dir}: {len(windows)} windows ({len(cells)} located, {unplaced} over macros), "
              f"{found} markers "
              f"({figures.get('drc_violations')} judged, {figures.get('drc_stock_markers')} stock), "
              f"drc {verdict}")
        if verdict != "pass":
            failed = True
    total = columns * rows
    print(f"union: {len(union)} located windows of {total} ({100.0 * len(union) / total:.1f}%), "
          f"and up to {unplaced_total} more over the macros; grid {columns} x {rows}")
    summary = {"grid": [columns, rows], "union": len(union), "total": total,
               "over_macros": unplaced_total, "covered": sorted(union), "runs": results}
    if arguments.changed:
        boxes, changed = changed_windows(arguments.changed, grid)
        unchecked = sorted(changed - union)
        print(f"changed: {boxes} boxes over {len(changed)} windows, "
              f"{len(changed) - len(unchecked)} of them checked")
        for column, row in unchecked:
            print(f"unchecked: window ({column}, {row}) at "
                  f"x {x0 + column * grid[2]:.1f} to {x0 + (column + 1) * grid[2]:.1f} um, "
                  f"y {y0 + row * grid[3]:.1f} to {y0 + (row + 1) * grid[3]:.1f} um")
        summary["changed"] = sorted(changed)
        summary["changed_unchecked"] = unchecked
    if arguments.json:
        with open(arguments.json, "w") as output:
            json.dump(summary, output, indent=1)
    if len(digests) != 1:
        fail(f"the runs read {len(digests)} different layouts")
    if failed:
        fail("a run's drc is not a pass")


if __name__ == "__main__":
    main()
