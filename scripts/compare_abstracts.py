#!/usr/bin/env python3
"""Compare the size and pins of two block abstracts (LEF)."""

import re
import sys


def read_abstract(path):
    """Return the macro's name, size and pins: name -> (direction, use, sorted port shapes)."""
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\s*$", text, re.M)
    if len(macros) != 1:
        sys.exit(f"compare_abstracts: {path} holds {len(macros)} macros, expected one")
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
    if not size:
        sys.exit(f"compare_abstracts: {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        use = re.search(r"USE (\w+) ;", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer is not None:
                shapes.append((layer, tuple(round(float(value) * 1000) for value in words[1:5])))
            else:
                sys.exit(f"compare_abstracts: {path}, pin {name}: cannot read '{line.strip()}'")
        if not direction or not use or not shapes:
            sys.exit(f"compare_abstracts: {path}, pin {name} lacks a direction, use or shape")
        pins[name] = (direction.group(1), use.group(1), tuple(sorted(shapes)))
    declared = len(re.findall(r"^  PIN ", text, re.M))
    if not pins or declared != len(pins):
        sys.exit(f"compare_abstracts: {path}: read {len(pins)} of {declared} pins")
    return macros[0], (size.group(1), size.group(2)), pins


def read_table(path, size, name):
    """Return a pin table as an abstract: the given name and size, and each pin's one shape."""
    pins = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if len(words) != 7:
            sys.exit(f"compare_abstracts: {path}: cannot read '{line.strip()}'")
        pin, direction, layer = words[:3]
        pins[pin] = (direction, "SIGNAL", ((layer, tuple(int(value) for value in words[3:7])),))
    if not pins:
        sys.exit(f"compare_abstracts: {path} holds no pins")
    return name, tuple(f"{float(value):.3f}" for value in size), pins


def main():
    arguments = sys.argv[1:]
    if len(arguments) == 5 and arguments[0] == "--table" and arguments[2] == "--size":
        reference, derivative = arguments[1], arguments[4]
        print(f"compare_abstracts: {derivative} against the pin table {reference}")
        name_b, size_b, pins_b = read_abstract(derivative)
        name_a, size_a, pins_a = read_table(reference, arguments[3].split(), name_b)
        size_b = tuple(f"{float(value):.3f}" for value in size_b)
        # A pin table holds the signal pins only
        supplies = sorted(name for name, pin in pins_b.items() if pin[1] in ("POWER", "GROUND"))
        if not supplies:
            sys.exit(f"compare_abstracts: {derivative} has no supply pins")
        print(f"compare_abstracts: supply pins {', '.join(supplies)} left out of the comparison with the table")
        pins_b = {name: pin for name, pin in pins_b.items() if name not in supplies}
    elif len(arguments) == 2:
        reference, derivative = arguments
        print(f"compare_abstracts: {derivative} against {reference}")
        name_a, size_a, pins_a = read_abstract(reference)
        name_b, size_b, pins_b = read_abstract(derivative)
    else:
        sys.exit("usage: compare_abstracts.py REFERENCE.lef DERIVATIVE.lef\n"
                 "       compare_abstracts.py --table PIN_TABLE --size 'WIDTH HEIGHT' DERIVATIVE.lef")
    faults = []

    # Compare the macro
    if name_a != name_b:
        faults.append(f"macro {name_b}, expected {name_a}")
    if size_a != size_b:
        faults.append(f"size {size_b[0]} x {size_b[1]}, expected {size_a[0]} x {size_a[1]}")

    # Compare every pin
    for name in sorted(set(pins_a) - set(pins_b)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(pins_b) - set(pins_a)):
        faults.append(f"pin {name} not in the reference")
    shapes = 0
    for name in sorted(set(pins_a) & set(pins_b)):
        shapes += len(pins_a[name][2])
        if pins_a[name] != pins_b[name]:
            faults.append(f"pin {name}: {pins_b[name][:2]} {pins_b[name][2][:2]}, expected "
                          f"{pins_a[name][:2]} {pins_a[name][2][:2]}")

    for fault in faults[:20]:
        print(f"compare_abstracts: FAIL {fault}")
    if faults:
        sys.exit(f"compare_abstracts: FAIL, {len(faults)} differences")
    print(f"compare_abstracts: PASS, size {size_a[0]} x {size_a[1]} um and {len(pins_a)} pins with "
          f"{shapes} shapes equal")


if __name__ == "__main__":
    main()
