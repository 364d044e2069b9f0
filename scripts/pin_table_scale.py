#!/usr/bin/env python3
"""Pin table of a smaller outline, from another revision's pin table, with every pin on its edge and layer and the
order of the pins on each edge and layer kept.

North and south pins keep their offsets from the middle of the die, the north ones scaled by the ratio of the
north pin spans (the span over the chroma pairs and the control gap, half the core's width less two SRAM pairs
each side of the middle). West pins are scaled from the core's bottom edge into the height below the SRAM row.
Each pin centre is snapped to its layer's track, and a pin that would come closer than two tracks to the one
before it on its edge and layer moves on by whole tracks. The script fails where a pin leaves its span or a
pin's edge cannot be told.
"""

import argparse
import math
import sys

# Tracks across each edge: layer -> (offset, pitch) in database units (1000 per um), from the platform's tracks
X_TRACKS = {"M5": (12, 48), "M7": (16, 64)}
Y_TRACKS = {"M4": (12, 48), "M6": (16, 64)}
MIN_TRACKS = 2
# West pins are scaled to one M6 track below the span's top, so that snapping cannot lift the last one over it
TOP_CLEARANCE = 64


def snap(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="pin table of the reference revision")
    parser.add_argument("table", help="pin table to write")
    parser.add_argument("--reference-die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("W", "H"))
    parser.add_argument("--margin", type=float, required=True, help="core margin, um")
    parser.add_argument("--pair-width", type=float, required=True, help="SRAM pair width, um")
    parser.add_argument("--reference-west-top", type=float, required=True, help="top of the west pin span, um")
    parser.add_argument("--west-top", type=float, required=True, help="top of the new west pin span, um")
    args = parser.parse_args()

    um = 1000
    ref_w, ref_h = (round(v * um) for v in args.reference_die)
    new_w, new_h = (round(v * um) for v in args.die)
    margin = round(args.margin * um)
    ref_mid, new_mid = ref_w / 2, new_w / 2
    ref_half = (ref_w - 2 * margin) / 2 - 2 * args.pair_width * um
    new_half = (new_w - 2 * margin) / 2 - 2 * args.pair_width * um
    ref_top, new_top = args.reference_west_top * um, args.west_top * um

    # Read the reference pins, with the edge that each stands on
    pins = []
    for line in open(args.reference):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7:
            sys.exit(f"pin_table_scale: cannot read the line '{line.strip()}'")
        name, direction, layer = fields[:3]
        x1, y1, x2, y2 = (int(v) for v in fields[3:])
        if x1 == 0:
            edge = "west"
        elif y2 == ref_h:
            edge = "north"
        elif y1 == 0:
            edge = "south"
        else:
            sys.exit(f"pin_table_scale: pin {name} is on no west, north or south edge")
        pins.append({"name": name, "direction": direction, "layer": layer, "edge": edge,
                     "box": (x1, y1, x2, y2)})

    # Move each pin's centre along its edge
    groups = {}
    for pin in pins:
        x1, y1, x2, y2 = pin["box"]
        if pin["edge"] == "west":
            centre = (y1 + y2) / 2
            pin["target"] = margin + (centre - margin) * (new_top - TOP_CLEARANCE - margin) / (ref_top - margin)
            tracks = Y_TRACKS
        else:
            centre = (x1 + x2) / 2
            offset = centre - ref_mid
            if pin["edge"] == "north":
                offset *= new_half / ref_half
            pin["target"] = new_mid + offset
            tracks = X_TRACKS
        if pin["layer"] not in tracks:
            sys.exit(f"pin_table_scale: pin {pin['name']} is on {pin['layer']}, which its edge does not take")
        pin["centre"] = centre
        groups.setdefault((pin["edge"], pin["layer"]), []).append(pin)

    # Snap to tracks in the reference order, at least two tracks apart
    for (edge, layer), group in sorted(groups.items()):
        offset, pitch = (Y_TRACKS if edge == "west" else X_TRACKS)[layer]
        group.sort(key=lambda p: p["centre"])
        previous = None
        for pin in group:
            position = snap(pin["target"], offset, pitch)
            if previous is not None and position < previous + MIN_TRACKS * pitch:
                position = previous + MIN_TRACKS * pitch
            pin["new_centre"] = position
            previous = position
        low, high = group[0]["new_centre"], group[-1]["new_centre"]
        if edge == "west":
            if low < margin or high > new_top:
                sys.exit(f"pin_table_scale: west {layer} pins span {low}..{high}, outside {margin}..{new_top:.0f}")
        elif edge == "north":
            if low < new_mid - new_half - pitch or high > new_mid + new_half + pitch:
                sys.exit(f"pin_table_scale: north {layer} pins span {low}..{high}, outside the north span")
        elif low < margin or high > new_w - margin:
            sys.exit(f"pin_table_scale: south {layer} pins span {low}..{high}, outside the core's width")
        print(f"pin_table_scale: {edge} {layer}: {len(group)} pins from {low / um:.3f} to {high / um:.3f} um")

    # Write the table in the reference's order, each shape kept and moved onto the new edge
    with open(args.table, "w") as table:
        table.write(f"# Generated by scripts/pin_table_scale.py from {args.reference} for a die of "
                    f"{args.die[0]:.3f} x {args.die[1]:.3f} um, west pins below {args.west_top:.3f} um; "
                    "do not edit.\n")
        table.write("# units 1000 per um; name direction layer x_min y_min x_max y_max\n")
        for pin in pins:
            x1, y1, x2, y2 = pin["box"]
            if pin["edge"] == "west":
                shift = pin["new_centre"] - pin["centre"]
                box = (x1, y1 + shift, x2, y2 + shift)
            else:
                shift = pin["new_centre"] - pin["centre"]
                if pin["edge"] == "north":
                    box = (x1 + shift, new_h - (y2 - y1), x2 + shift, new_h)
                else:
                    box = (x1 + shift, y1, x2 + shift, y2)
            if any(v != math.floor(v) for v in box):
                sys.exit(f"pin_table_scale: pin {pin['name']} lands off the database grid")
            table.write(f"{pin['name']} {pin['direction']} {pin['layer']} "
                        + " ".join(str(int(v)) for v in box) + "\n")


if __name__ == "__main__":
    main()
