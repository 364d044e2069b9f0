#!/usr/bin/env python3
"""Layer XOR of two GDS files"""

import argparse
import collections
import re
import sys

import klayout.db as db


ROW_FORMAT = "{:16s} {:5s} {:>10} {:>10} {:>10} {:>12.4f} {:>9} {:>9} {:>9}  {}"
HEADER_FORMAT = ROW_FORMAT.replace(".4f", "")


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


def flat_texts(layout, index):
    """Return the texts of one layer over the whole hierarchy, counted by string and position."""
    texts = collections.Counter()
    if index is None:
        return texts
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    for item in shapes.each():
        text = item.shape().text.transformed(item.trans())
        texts[(text.string, text.x, text.y)] += 1
    return texts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("changed")
    parser.add_argument("--layer-map", required=True, help="the kit's layer map")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the order of the metal stack")
    parser.add_argument("--highest-base", default="M1", help="highest layer that must stay unchanged")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--report", required=True)
    parser.add_argument("--generated-by", help="command named in a first line that marks the report as generated")
    parser.add_argument("--names", nargs=2, default=("Ref", "New"), help="short names of the two files")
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
        texts = []
        for layout in layouts:
            index = layout.find_layer(*number)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
            texts.append(flat_texts(layout, index))
        difference = regions[0] ^ regions[1]
        changed_area = difference.area() * dbu * dbu
        shapes = difference.count()
        text_changes = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
        if name in above:
            verdict = "changed" if shapes or text_changes else "same"
        elif shapes or text_changes:
            verdict = "FAIL"
            failures += 1
        else:
            verdict = "same"
        label = f"{name or 'unnamed'} {number[0]}/{number[1]}"
        row = (label, "base" if name not in above else "above", regions[0].count(), regions[1].count(), shapes,
               changed_area, sum(texts[0].values()), sum(texts[1].values()), text_changes, verdict)
        rows.append(row)
        print("layer_xor: " + ROW_FORMAT.format(*row))

    status = "FAIL" if failures else "PASS"
    figure = f"{failures}_base_layers_differ" if failures else \
        f"{sum(1 for row in rows if row[-1] == 'changed')}_layers_above_{args.highest_base}_changed"
    first, second = args.names
    with open(args.report, "w") as out:
        if args.generated_by:
            out.write(f"# Generated by {args.generated_by} with scripts/layer_xor.py from {args.reference} "
                      f"and {args.changed}\n")
        out.write(f"layer_xor {status} {figure}\n\n")
        out.write(f"{first} is {args.reference} and {second} is {args.changed}. Base layers, which are every "
                  f"layer up to and\nincluding {args.highest_base} and every layer outside the routing stack, must "
                  f"be unchanged. Shapes are counted flat,\nthe XOR columns give the shapes and area of the XOR "
                  f"region, and texts are compared by string and\nposition.\n\n")
        out.write(HEADER_FORMAT.format("Layer", "Level", f"{first} shapes", f"{second} shapes", "XOR shapes",
                                       "XOR um2", f"{first} texts", f"{second} texts", "Text XOR", "Verdict") + "\n")
        for row in rows:
            out.write(ROW_FORMAT.format(*row) + "\n")
    print(f"LAYER_XOR {status} {figure}")
    sys.exit(1 if failures else 0)


def move_shape(argv):
    """Write a copy of a GDS file with one shape of the top cell moved, as a bad input for the XOR."""
    parser = argparse.ArgumentParser(prog="layer_xor.py move-shape")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--layer", required=True, help="layer/datatype, such as 19/0")
    parser.add_argument("--dx", type=float, default=0.0, help="shift in um")
    parser.add_argument("--dy", type=float, default=0.1, help="shift in um")
    args = parser.parse_args(argv)

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    layer, datatype = (int(field) for field in args.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None:
        sys.exit(f"layer_xor: {args.source} has no layer {args.layer}")

    # Take the lowest, then leftmost, shape of the top cell on the layer
    shapes = sorted(top.shapes(index).each(), key=lambda shape: (shape.bbox().bottom, shape.bbox().left,
                                                                   shape.bbox().top, shape.bbox().right))
    if not shapes:
        sys.exit(f"layer_xor: the top cell of {args.source} has no shape on {args.layer}")
    shape = shapes[0]
    before = shape.bbox()
    shape.transform(db.Trans(round(args.dx / layout.dbu), round(args.dy / layout.dbu)))
    print(f"layer_xor: moved the shape at {before.to_dtype(layout.dbu)} on {args.layer} "
          f"by ({args.dx}, {args.dy}) um to {shape.bbox().to_dtype(layout.dbu)}")
    layout.write(args.output)
    print(f"layer_xor: wrote {args.output}")


if __name__ == "__main__":
    if sys.argv[1:2] == ["move-shape"]:
        move_shape(sys.argv[2:])
    else:
        main()
