#!/usr/bin/env python3
"""Nets to route again after the router's checker ran at two grids.

usage: route_check_nets.py REPORT_A REPORT_B OUTPUT

Each report is drt::check_drc's output from flow/route_check.tcl, one grid
each. A marker that stands in both reports with the same type, layer, box and
sources is taken as real; the checker's markers at the edges of its tiles
move with the grid and stand in one report only. The nets of the real
markers are written to OUTPUT, one a line, with the database's escapes. A
line that the script does not read stops it.
"""

import re
import sys

TYPE = re.compile(r"^violation type: (.+)$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
BOX = re.compile(r"^\s+bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$")


def read(path):
    markers = []
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        kind = TYPE.match(lines[index])
        if not kind or index + 2 >= len(lines):
            raise SystemExit(f"route check: unread line {index + 1} of {path}: {lines[index]!r}")
        sources = SOURCES.match(lines[index + 1])
        box = BOX.match(lines[index + 2])
        if not sources or not box:
            raise SystemExit(f"route check: unread marker at line {index + 1} of {path}")
        markers.append((kind.group(1), box.groups(), tuple(sorted(sources.group(1).split()))))
        index += 3
    return markers


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    first = read(sys.argv[1])
    second = set(read(sys.argv[2]))
    real = [marker for marker in first if marker in second]
    nets = sorted({source[4:] for marker in real for source in marker[2] if source.startswith("net:")})
    with open(sys.argv[3], "w") as handle:
        for net in nets:
            handle.write(net + "\n")
    print(f"route check: {len(first)} and {len(second)} markers, {len(real)} in both at the same place, "
          f"{len(nets)} nets to route again")
    for kind, box, sources in real:
        print(f"route check: {kind} on {box[4]} at ({box[0]}, {box[1]}) - ({box[2]}, {box[3]}): {' '.join(sources)}")


if __name__ == "__main__":
    main()
