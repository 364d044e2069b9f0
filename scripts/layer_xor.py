#!/usr/bin/env python3
"""Layer XOR of two GDS files"""

import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"layer_xor: {message}")
    print("LAYER_XOR FAIL error")
    sys.exit(1)


def read_layer_map(path):
    """Return {(layer, datatype): name} from a layer map of name, purpose, layer and datatype columns."""
    names = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        names.setdefault((int(fields[2]), int(fields[3])), fields[0])
    return names


def layers_above(tech_lef, highest_base):
    """Return the routing and cut layers that the technology LEF stacks above highest_base."""
    stack = []
    layer = None
    for line in open(tech_lef):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*TYPE\s+(ROUTING|CUT)\s*;", line)
        if match and layer is not None:
            stack.append(layer)
            layer = None
        elif re.match(r"\s*END\s+", line):
            layer = None
    if highest_base not in stack:
        fail(f"{tech_lef} has no routing layer {highest_base}")
    return set(stack[stack.index(highest_base) + 1:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--layer-map", required=True, help="the kit's layer map")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the order of the metal stack")
    parser.add_argument("--highest-base", default="M1", help="highest layer that must stay unchanged")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    names = read_layer_map(args.layer_map)
    above = layers_above(args.tech_lef, args.highest_base)
    unknown_above = above - set(names.values())
    print(f"layer_xor: {len(names)} layers named by {args.layer_map}; above {args.highest_base}: "
          f"{', '.join(sorted(above - unknown_above))}")

    layouts = []
    for path in (args.reference, args.changed):
        layout = db.Layout()
        print(f"layer_xor: reading {path}")
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        if len(layout.top_cells()) != 1:
            fail(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    reference, changed = layouts
    if reference.top_cell().name != changed.top_cell().name:
        fail(f"top cells differ: {reference.top_cell().name} and {changed.top_cell().name}")
    if abs(reference.dbu - changed.dbu) > 1e-12:
        fail(f"database units differ: {reference.dbu} and {changed.dbu}")

    # Compare every layer that either file holds, flattened in deep mode
    numbers = sorted({(info.layer, info.datatype) for layout in layouts
                      for info in (layout.get_info(index) for index in layout.layer_indexes())})
    store = db.DeepShapeStore()
    store.threads = args.threads
    dbu = reference.dbu
    rows = []
    failures = 0
    for number in numbers:
        name = names.get(number, "")
        regions = []
        for layout in layouts:
            index = layout.find_layer(*number)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        changed_area = difference.area() * dbu * dbu
        shapes = difference.count()
        if name in above:
            verdict = "changed" if shapes else "same"
        elif shapes:
            verdict = "FAIL"
            failures += 1
        else:
            verdict = "same"
        label = f"{name or 'unnamed'} {number[0]}/{number[1]}"
        rows.append((label, "base" if name not in above else "above", changed_area, shapes, verdict))
        print(f"layer_xor: {label:16s} {rows[-1][1]:5s} {changed_area:12.4f} um2 {shapes:8d} shapes  {verdict}")

    status = "FAIL" if failures else "PASS"
    figure = f"{failures}_base_layers_differ" if failures else \
        f"{sum(1 for row in rows if row[4] == 'changed')}_layers_above_{args.highest_base}_changed"
    with open(args.report, "w") as out:
        out.write(f"layer_xor {status} {figure}\n")
        for label, level, area, shapes, verdict in rows:
            out.write(f"{label:16s} {level:5s} {area:12.4f} um2 {shapes:8d} shapes  {verdict}\n")
    print(f"LAYER_XOR {status} {figure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
