#!/usr/bin/env python3
"""GDS against LEF abstract"""

import argparse
import re
import sys

import klayout.db as db


RESULT_PATH = None


def result(status, figures):
    line = f"gds_lef {status} {figures}"
    if RESULT_PATH:
        with open(RESULT_PATH, "w") as out:
            out.write(line + "\n")
    print(line)
    return 0 if status == "PASS" else 1


def fail(message):
    print(f"check_views_gds: {message}")
    sys.exit(result("FAIL", "error"))


def read_layer_map(path):
    """Return {(name, purpose): (layer, datatype)} from the kit's layer map."""
    layers = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit() or not fields[3].isdigit():
            fail(f"{path}:{number}: cannot read '{line}'")
        layers.setdefault((fields[0], fields[1]), (int(fields[2]), int(fields[3])))
    return layers


def read_lef(path):
    """Return the macro's name, its size in um and {pin: [(layer, (x1, y1, x2, y2))]}."""
    text = open(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        fail(f"{path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {name} has no SIZE")
    if origin and (float(origin[1]) != 0 or float(origin[2]) != 0):
        fail(f"{path}: macro {name} has its origin at {origin[1]} {origin[2]}, not 0 0")
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) < 5:
                    fail(f"{path}: pin {pin} has a rectangle without a layer: '{line.strip()}'")
                shapes.append((layer, tuple(float(value) for value in words[-4:])))
            elif words[0] in ("POLYGON", "VIA"):
                fail(f"{path}: pin {pin} has a {words[0]}, which this check cannot read")
        if not shapes:
            fail(f"{path}: pin {pin} has no shape")
        pins[pin] = shapes
    return name, (float(size[1]), float(size[2])), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("lef")
    parser.add_argument("--layer-map", required=True, help="the kit's layer map")
    parser.add_argument("--result", required=True)
    args = parser.parse_args()
    global RESULT_PATH
    RESULT_PATH = args.result

    layer_map = read_layer_map(args.layer_map)
    macro, size, pins = read_lef(args.lef)
    print(f"check_views_gds: {args.lef} gives {macro}, {size[0]} x {size[1]} um, {len(pins)} pins")

    # Read the GDS and find the top cell
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    tops = [cell for cell in layout.top_cells() if cell.name == macro]
    if not tops:
        fail(f"{args.gds} has no top cell {macro}")
    top = tops[0]
    dbu = layout.dbu
    faults = []

    # Compare the outline
    box = top.dbbox()
    die = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > dbu / 2 for a, b in zip(die, (0.0, 0.0, size[0], size[1]))):
        faults.append(f"outline: GDS {box} against LEF 0 0 {size[0]} {size[1]}")
    print(f"check_views_gds: GDS outline {box.left} {box.bottom} {box.right} {box.top}")

    # Gather the pin shapes and labels of every layer that a LEF pin uses
    layers = sorted({layer for shapes in pins.values() for layer, _ in shapes})
    pin_regions = {}
    labels = {}
    for layer in layers:
        if (layer, "pin") not in layer_map or (layer, "label") not in layer_map:
            fail(f"the layer map has no pin or label purpose for {layer}")
        pin_index = layout.find_layer(*layer_map[(layer, "pin")])
        label_index = layout.find_layer(*layer_map[(layer, "label")])
        region = db.Region()
        if pin_index is not None:
            region = db.Region(top.begin_shapes_rec(pin_index))
        pin_regions[layer] = region.merged()
        if label_index is not None:
            for shape in top.begin_shapes_rec(label_index).each():
                if shape.shape().is_text():
                    text = shape.shape().text.transformed(shape.trans())
                    labels.setdefault(text.string, []).append((layer, text.x, text.y))

    # Compare the pin names
    gds_names = set(labels)
    lef_names = set(pins)
    for name in sorted(lef_names - gds_names):
        faults.append(f"pin {name}: in the LEF, no label in the GDS")
    for name in sorted(gds_names - lef_names):
        faults.append(f"pin {name}: labelled in the GDS, not in the LEF")

    # Each label lies on a LEF shape of its pin, on the same layer
    for name in sorted(gds_names & lef_names):
        for layer, x, y in labels[name]:
            point = db.Point(x, y)
            on_lef = any(
                shape_layer == layer and db.Box(*(round(value / dbu) for value in rect)).contains(point)
                for shape_layer, rect in pins[name]
            )
            on_gds = not pin_regions[layer].interacting(db.Region(db.Box(point, point).enlarged(1, 1))).is_empty()
            if not on_lef or not on_gds:
                faults.append(f"pin {name}: label on {layer} at {x * dbu:.3f} {y * dbu:.3f} is on no pin shape of it")

    # Each LEF pin shape is covered by GDS pin shapes on its layer
    shapes = 0
    for name, pin_shapes in sorted(pins.items()):
        for layer, rect in pin_shapes:
            shapes += 1
            lef_box = db.Region(db.Box(*(round(value / dbu) for value in rect)))
            uncovered = lef_box - pin_regions[layer]
            if not uncovered.is_empty():
                faults.append(f"pin {name}: LEF shape on {layer} {rect} is not covered by GDS pin shapes")

    for fault in faults[:40]:
        print(f"check_views_gds: {fault}")
    figures = f"pins={len(lef_names)} labels={len(gds_names)} shapes={shapes} faults={len(faults)}"
    return result("FAIL" if faults else "PASS", figures)


if __name__ == "__main__":
    sys.exit(main())
