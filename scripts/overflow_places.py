#!/usr/bin/env python3
"""Overflowing gcell edges of a global route, grouped by the macro or gap they lie in."""

import argparse
import collections
import re
import sys


def read_report(path):
    pattern = re.compile(
        r"violation type: (\w+) congestion\n\tsrcs: (.*)\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
        r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    text = open(path).read()
    edges = [match.groups() for match in pattern.finditer(text)]
    if text.count("violation type:") != len(edges):
        sys.exit(f"overflow_places: {text.count('violation type:') - len(edges)} entries of {path} could not be read")
    return edges


def read_macros(path):
    units = None
    macros = []
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        match = re.match(r"\s*- (\S+) (fakeram_\w+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)", line)
        if match:
            macros.append((match.group(1).replace("\\", ""), int(match.group(3)), int(match.group(4))))
    if units is None:
        sys.exit(f"overflow_places: {path} gives no units")
    return [(name, x / units, y / units) for name, x, y in macros]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="congestion report of the global route")
    parser.add_argument("def_file", help="DEF of the same layout, for the macro positions")
    parser.add_argument("--macro-size", nargs=2, type=float, default=[16.72, 42.0], help="SRAM width and height (um)")
    args = parser.parse_args()

    edges = read_report(args.report)
    macros = read_macros(args.def_file)
    width, height = args.macro_size
    places = collections.defaultdict(list)
    for kind, sources, capacity, usage, congestion, x0, y0, x1, y1 in edges:
        x = (float(x0) + float(x1)) / 2
        y = (float(y0) + float(y1)) / 2
        place = "between macros or in the core rows"
        for name, left, bottom in macros:
            if left <= x <= left + width and bottom <= y <= bottom + height:
                place = f"over {name}"
        places[(place, kind)].append((x, y, int(congestion)))

    total = sum(over for entries in places.values() for _, _, over in entries)
    print(f"# {len(edges)} overflowing gcell edges, {total} tracks over capacity, from {args.report}")
    print(f"{'place':60s} {'direction':10s} {'edges':>6s} {'tracks':>6s}  x range (um)   y range (um)")
    for (place, kind), entries in sorted(places.items(), key=lambda item: -len(item[1])):
        xs = [x for x, _, _ in entries]
        ys = [y for _, y, _ in entries]
        tracks = sum(over for _, _, over in entries)
        print(f"{place:60s} {kind:10s} {len(entries):6d} {tracks:6d}  {min(xs):6.1f}-{max(xs):6.1f}  "
              f"{min(ys):5.1f}-{max(ys):5.1f}")


if __name__ == "__main__":
    main()
