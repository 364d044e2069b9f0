#!/usr/bin/env python3
"""Band of the frame against the full frame"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import perf_table  # noqa: E402

LIMIT_POINTS = 1.0


def read(path, band):
    run = perf_table.read_run(path)
    whole = (run["band_x"], run["band_y"], run["band_width"], run["band_height"]) == (0, 0, run["width"],
                                                                                       run["height"])
    if whole == band:
        perf_table.fail(f"{path}: expected {'a band' if band else 'the whole frame'}")
    # check the band as a frame of its own size
    check = dict(run, band_x=0, band_y=0, width=run["band_width"], height=run["band_height"])
    perf_table.check_run(path, check)
    perf_table.derive(run)
    return run


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frame", nargs="+", required=True)
    parser.add_argument("--band", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--derivative", default="tsu_l4p", help="the design whose band must agree")
    arguments = parser.parse_args()

    frames = {}
    for path in arguments.frame:
        run = read(path, band=False)
        frames[(run["derivative"], run["order"], run["latency"])] = run

    lines = []
    agreed = {}
    for path in arguments.band:
        band = read(path, band=True)
        key = (band["derivative"], band["order"], band["latency"])
        if key not in frames:
            perf_table.fail(f"{path}: no full-frame run of {band['derivative']}, {band['order']}, N = {band['latency']}")
        frame = frames[key]
        points = 100 * (band["ratio"] - frame["ratio"])
        agreed[band["derivative"]] = abs(points) <= LIMIT_POINTS
        lines.append(
            f"{band['derivative']}: band x {band['band_x']} to {band['band_x'] + band['band_width'] - 1}, "
            f"y {band['band_y']} to {band['band_y'] + band['band_height'] - 1} ({band['samples']:,} samples, "
            f"{band['order']}, N = {band['latency']}): {band['cycles']:,} cycles, {band['fills']:,} fills, "
            f"{band['rate'] / 1e6:.1f} million samples a second ({100 * band['ratio']:.2f}%), full frame "
            f"{frame['rate'] / 1e6:.1f} million ({100 * frame['ratio']:.2f}%), {points:+.2f} points")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    derivative = arguments.derivative
    if derivative not in agreed:
        perf_table.fail(f"no band run of {derivative}")
    if not agreed[derivative]:
        perf_table.fail(f"the band of {derivative} is more than {LIMIT_POINTS} point off the full frame")
    print(f"perf band: PASS {derivative} within {LIMIT_POINTS} point of the full frame")


if __name__ == "__main__":
    main()
