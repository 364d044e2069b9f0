#!/usr/bin/env python3
"""Check that two design descriptions name the same RTL: top, files, include folders and defines."""

import hashlib
import json
import sys

KEYS = ("top", "files", "inc", "defines")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_rtl.py REFERENCE.json DESIGN.json")
    reference, design = (json.load(open(path)) for path in sys.argv[1:])
    faults = 0
    for key in KEYS:
        if key not in reference or key not in design:
            print(f"same_rtl: FAIL, {key} is missing from a description")
            faults += 1
        elif reference[key] != design[key]:
            print(f"same_rtl: FAIL, {key} differs: {design[key]!r}, expected {reference[key]!r}")
            faults += 1
    if faults:
        sys.exit(f"same_rtl: FAIL, {faults} differences between {sys.argv[2]} and {sys.argv[1]}")

    # Hash the files themselves, so that the report names what was compared
    digest = hashlib.sha256()
    for path in design["files"]:
        digest.update(open(path, "rb").read())
    print(f"same_rtl: PASS, {sys.argv[2]} names the {len(design['files'])} files of {sys.argv[1]} "
          f"(top {design['top']}, defines {' '.join(design['defines'])}, content sha256 {digest.hexdigest()[:16]})")


if __name__ == "__main__":
    main()
