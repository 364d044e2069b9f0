#!/usr/bin/env python3
"""Pin edges, layers and order against a reference pin table."""

import argparse
import re
import sys

SHOWN_FAULTS = 8

# Pin shape in the frame of its placement, by orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

SIGNAL_PIN = re.compile(r"- (\S+) \+ NET \S+ \+ DIRECTION (\w+) \+ USE (SIGNAL|CLOCK) \+ PORT \+ LAYER (\w+) "
                        r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (F?[NSEW])")
PLACEMENT = re.compile(r"(\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))")


def cannot_run(message):
    print(f"check_pin_order: {message}", file=sys.stderr)
    print("PIN_ORDER FAIL cannot_run")
    sys.exit(2)


def read_table(path):
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 7 or not all(re.fullmatch(r"-?\d+", value) for value in fields[3:]):
            cannot_run(f"{path}:{number}: cannot read '{line.strip()}'")
        name, direction, layer = fields[:3]
        if name in pins:
            cannot_run(f"{path}:{number}: pin {name} appears twice")
        pins[name] = (direction, layer, tuple(int(value) for value in fields[3:]))
    if not pins:
        cannot_run(f"{path} holds no pin")
    return pins


def def_sections(path):
    try:
        text = open(path).read()
    except OSError as error:
        cannot_run(f"cannot read {path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    for label, found in (("UNITS", units), ("DIEAREA", die), ("PINS", section)):
        if not found:
            cannot_run(f"{path} has no {label} section")
    return text, units, die, section


def read_def(path):
    text, units, die, section = def_sections(path)
    if units.group(1) != "1000":
        cannot_run(f"{path} has {units.group(1)} units per um, the reference table 1000")
    die_box = tuple(int(value) for value in die.groups())
    if die_box[:2] != (0, 0):
        cannot_run(f"{path} has its die's origin at {die_box[:2]}")

    # Read every pin entry, the power pins aside
    pins = {}
    special = 0
    entries = [" ".join(entry.split()) for entry in section.group(2).split(";")]
    if entries and not entries[-1]:
        entries.pop()
    for entry in entries:
        if re.match(r"- \S+ \+ NET \S+ \+ SPECIAL .*\+ USE (POWER|GROUND)", entry):
            special += 1
            continue
        match = SIGNAL_PIN.fullmatch(entry)
        if not match:
            cannot_run(f"{path}: cannot read the pin entry '{entry[:140]}'")
        name = match.group(1).replace("\\", "")
        x1, y1, x2, y2, x, y = (int(match.group(i)) for i in range(5, 11))
        turn = ORIENTATIONS[match.group(11)]
        corners = [turn(x1, y1), turn(x2, y2)]
        box = (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
               x + max(c[0] for c in corners), y + max(c[1] for c in corners))
        if name in pins:
            cannot_run(f"{path}: pin {name} appears twice")
        pins[name] = (match.group(2), match.group(4), box)
    if len(entries) != int(section.group(1)):
        cannot_run(f"{path}: PINS declares {section.group(1)} pins and holds {len(entries)}")
    if not pins:
        cannot_run(f"{path} has no signal pin")
    return pins, die_box[2:], special


def edge_of(name, box, die):
    x1, y1, x2, y2 = box
    width, height = die
    touched = [edge for edge, touches in (("west", x1 == 0), ("east", x2 == width),
                                          ("south", y1 == 0), ("north", y2 == height)) if touches]
    if len(touched) != 1:
        return None
    return touched[0]


def position_along(edge, box):
    x1, y1, x2, y2 = box
    return (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2


def place_pins(pins, die, source, strict):
    placed = {}
    for name, (direction, layer, box) in pins.items():
        edge = edge_of(name, box, die)
        if edge is None and strict:
            cannot_run(f"{source}: pin {name} at {box} touches no single edge of the {die[0]} x {die[1]} die")
        position = box if edge is None else position_along(edge, box)
        placed[name] = (edge, layer, direction, position)
    return placed


def orders(placed, names):
    groups = {}
    for name in names:
        edge, layer, _, position = placed[name]
        if edge is None:
            continue
        groups.setdefault((edge, layer), []).append((position, name))
    return {key: sorted(group) for key, group in groups.items()}


def order_faults(edge, layer, reference, found):
    faults = []
    reference_names = [name for _, name in reference]
    found_names = [name for _, name in found]
    for (first, name_a), (second, name_b) in zip(found, found[1:]):
        if first == second:
            faults.append(f"{edge} {layer}: {name_a} and {name_b} share the position {first / 1000:.3f} um")
    index = 0
    while index < len(reference_names):
        if reference_names[index] == found_names[index]:
            index += 1
            continue
        following = index + 1
        if (following < len(reference_names) and reference_names[index] == found_names[following]
                and reference_names[following] == found_names[index]):
            faults.append(f"{edge} {layer}: {reference_names[index]} and {reference_names[following]} swapped "
                          f"(places {index + 1} and {following + 1} of {len(reference_names)})")
            index += 2
            continue
        faults.append(f"{edge} {layer}: place {index + 1} of {len(reference_names)} holds {found_names[index]}, "
                      f"the reference has {reference_names[index]}")
        index += 1
    return faults


def write_swapped(def_path, output, placed):
    text, _, _, section = def_sections(def_path)

    # Pick the middle neighbours of the largest edge and layer group
    groups = orders(placed, placed)
    (edge, layer), group = max(groups.items(), key=lambda item: (len(item[1]), item[0]))
    if len(group) < 2:
        cannot_run(f"{def_path}: no edge and layer holds two pins")
    middle = len(group) // 2 - 1
    first, second = group[middle][1], group[middle + 1][1]

    # Exchange their placements
    entries = section.group(2).split(";")
    points = {}
    for index, entry in enumerate(entries):
        match = re.match(r"\s*- (\S+) ", entry)
        if match and match.group(1).replace("\\", "") in (first, second):
            points[match.group(1).replace("\\", "")] = (index, PLACEMENT.search(entry))
    if len(points) != 2 or not all(found for _, found in points.values()):
        cannot_run(f"{def_path}: cannot find the placements of {first} and {second}")
    for name, other in ((first, second), (second, first)):
        index, _ = points[name]
        x, y = points[other][1].group(2, 3)
        entries[index] = PLACEMENT.sub(lambda match: f"{match.group(1)}{x} {y}{match.group(4)}", entries[index], 1)
    body = ";".join(entries)
    with open(output, "w") as copy:
        copy.write(text[:section.start(2)] + body + text[section.end(2):])
    print(f"check_pin_order: swapped {first} and {second} on {edge} {layer} in {output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("reference", help="reference pin table (scripts/pin_table.py)")
    parser.add_argument("def_file", metavar="DEF", help="layout whose pins are checked")
    parser.add_argument("--reference-die", nargs=2, type=float, required=True, metavar=("W", "H"),
                        help="die of the reference revision, um")
    parser.add_argument("--write-swapped", metavar="DEF",
                        help="write a copy of DEF with two neighbouring pins exchanged, and check nothing")
    args = parser.parse_args()

    # Read both sides
    print(f"check_pin_order: reference {args.reference}, die {args.reference_die[0]:.3f} x "
          f"{args.reference_die[1]:.3f} um")
    reference_die = tuple(round(value * 1000) for value in args.reference_die)
    reference = place_pins(read_table(args.reference), reference_die, args.reference, strict=True)
    print(f"check_pin_order: {len(reference)} reference pins")
    pins, die, special = read_def(args.def_file)
    print(f"check_pin_order: {args.def_file}, die {die[0] / 1000:.3f} x {die[1] / 1000:.3f} um, "
          f"{len(pins)} signal pins, power pins left aside: {special}")
    placed = place_pins(pins, die, args.def_file, strict=bool(args.write_swapped))
    if args.write_swapped:
        write_swapped(args.def_file, args.write_swapped, placed)
        return

    # Compare each port's edge, layer and direction
    faults = []
    for name in sorted(set(reference) - set(placed)):
        faults.append(f"{name} missing")
    for name in sorted(set(placed) - set(reference)):
        faults.append(f"{name} not in the reference")
    kept = []
    for name in sorted(set(reference) & set(placed)):
        edge_a, layer_a, direction_a, _ = reference[name]
        edge_b, layer_b, direction_b, _ = placed[name]
        if edge_b is None:
            faults.append(f"{name} at {placed[name][3]} touches no single edge of the die")
        elif (edge_a, layer_a) != (edge_b, layer_b):
            faults.append(f"{name} on {edge_b} {layer_b}, the reference has {edge_a} {layer_a}")
        else:
            kept.append(name)
        if direction_a != direction_b:
            faults.append(f"{name} is {direction_b}, the reference has {direction_a}")

    # Compare the order on each edge and layer
    reference_orders = orders(reference, kept)
    found_orders = orders(placed, kept)
    for edge, layer in sorted(orders(reference, reference)):
        group_faults = []
        if (edge, layer) in reference_orders:
            group_faults = order_faults(edge, layer, reference_orders[edge, layer], found_orders[edge, layer])
        total = sum(1 for value in placed.values() if value[:2] == (edge, layer))
        expected = sum(1 for value in reference.values() if value[:2] == (edge, layer))
        state = "same order" if not group_faults else f"differences: {len(group_faults)}"
        print(f"check_pin_order: {edge:5} {layer}: {total} pins ({expected} in the reference), "
              f"{len(reference_orders.get((edge, layer), []))} compared, {state}")
        faults.extend(group_faults)
    for edge, layer in sorted(set(orders(placed, placed)) - set(orders(reference, reference))):
        print(f"check_pin_order: {edge:5} {layer}: pins on an edge and layer that the reference does not use")

    # Report
    if faults:
        for fault in faults[:SHOWN_FAULTS]:
            print(f"check_pin_order: {fault}")
        if len(faults) > SHOWN_FAULTS:
            print(f"check_pin_order: and {len(faults) - SHOWN_FAULTS} more")
        print(f"PIN_ORDER FAIL differences_{len(faults)}")
        sys.exit(1)
    print(f"PIN_ORDER PASS {len(placed)}_pins_on_{len(found_orders)}_edge_layers")


if __name__ == "__main__":
    main()
