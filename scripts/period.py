#!/usr/bin/env python3
# ============================================================================
# period.py : the clock periods of a level, read from its period file
# ============================================================================
"""Reads constraints/LEVEL.period.tcl, the one place where a level's
functional clock period is named, and prints it or carries it into the
level's design description.

  period.py LEVEL [--clock clk|aclk] [--ns]   print a period (ps, or ns)
  period.py LEVEL --write                     write the clocks of designs/LEVEL.json
  period.py LEVEL --check [--design FILE]     fail if the description differs

aclk, at the top only, is clk divided by two. A file that does not hold
exactly one line 'set clk_period NUMBER' fails.
"""
import argparse
import json
import re
import sys
from pathlib import Path

LINE = re.compile(r"^set clk_period ([0-9]+(?:\.[0-9]+)?)\s*$")
DIVIDED = {"fme_engine": {"aclk": 2}}


def period_ps(level):
    path = Path("constraints") / (level + ".period.tcl")
    values = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            sys.exit("period: %s: line not understood: %s" % (path, line))
        values.append(float(match.group(1)))
    if len(values) != 1:
        sys.exit("period: %s names the period %d times, not once" % (path, len(values)))
    return values[0]


def clocks(level):
    clk = period_ps(level)
    result = {"clk": clk}
    for name, factor in DIVIDED.get(level, {}).items():
        result[name] = clk * factor
    return result


def ns(value_ps):
    # Four decimals, as the sign-off's limits give them
    return round(value_ps / 1000.0, 4)


def described(level, design):
    return [{"port": name, "period_ns": ns(value), "target_ns": ns(value)}
            for name, value in clocks(level).items()]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--ns", action="store_true")
    parser.add_argument("--write", action="store_true")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--design")
    arguments = parser.parse_args()
    design = Path(arguments.design or "designs/%s.json" % arguments.level)
    if arguments.write or arguments.check:
        data = json.loads(design.read_text())
        expected = described(arguments.level, design)
        if arguments.write:
            data["clocks"] = expected
            design.write_text(json.dumps(data, indent=2) + "\n")
            print("period: wrote the clocks of %s" % design)
            return
        if data.get("clocks") != expected:
            print("period: FAIL %s holds %s, the period file gives %s"
                  % (design, json.dumps(data.get("clocks")), json.dumps(expected)))
            sys.exit(1)
        print("period: PASS %s agrees with constraints/%s.period.tcl (%s)"
              % (design, arguments.level,
                 ", ".join("%s %g ps" % item for item in clocks(arguments.level).items())))
        return
    table = clocks(arguments.level)
    if arguments.clock not in table:
        sys.exit("period: %s has no clock %s" % (arguments.level, arguments.clock))
    value = table[arguments.clock]
    print(ns(value) if arguments.ns else "%g" % value)


if __name__ == "__main__":
    main()
