#!/usr/bin/env python3
"""Full-frame performance table"""

import argparse
import hashlib
import os
import subprocess
import sys
import textwrap

CLOCK_HZ = 1.188e9
LAYER_RATE = 995.0e6
FILL_BEATS = 12
HEADLINE = "tiled16"
WIDTH = 100

ORDER_TEXT = {
    "tiled16": "16 x 16 pixel tiles in rows, scan lines inside each tile (headline)",
    "scan": "scan lines, left to right, top to bottom",
    "tiled8": "8 x 8 pixel tiles in rows, scan lines inside each tile",
    "tiled32": "32 x 32 pixel tiles in rows, scan lines inside each tile",
    "tiled64": "64 x 64 pixel tiles in rows (bottom row clipped to 48), scan lines inside each tile",
}

FIELDS = {
    "order": str, "lanes": int, "latency": int, "width": int, "height": int, "samples": int,
    "accepted": int, "results": int, "fills": int, "back_to_back_fills": int, "beats": int,
    "cycles": int, "count_samples": int, "count_probes": int, "count_misses": int,
    "count_stalls": int, "fill_busy_per_fill": float, "first_beat_per_fill": float, "checksum": str,
    "verdict": str,
}


def fail(message):
    print(f"perf table: FAIL {message}")
    sys.exit(1)


def read_run(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if len(lines) != 1 or not lines[0].startswith("PERF "):
        fail(f"{path}: expected one PERF line")
    pairs = {}
    for item in lines[0].split()[1:]:
        key, equals, value = item.partition("=")
        if not equals:
            fail(f"{path}: unparsed item {item}")
        pairs[key] = value
    run = {}
    for key, kind in FIELDS.items():
        if key not in pairs:
            fail(f"{path}: no {key}")
        try:
            run[key] = kind(pairs[key])
        except ValueError:
            fail(f"{path}: bad {key}={pairs[key]}")
    return run


def check_run(path, run):
    samples = run["width"] * run["height"]
    problems = []
    if run["verdict"] != "PASS":
        problems.append("verdict " + run["verdict"])
    for key in ("samples", "accepted", "results", "count_samples", "count_probes"):
        if run[key] != samples:
            problems.append(f"{key} {run[key]} against {samples} samples")
    if run["count_misses"] != run["fills"]:
        problems.append(f"COUNT_MISSES {run['count_misses']} against {run['fills']} fills")
    if run["beats"] != FILL_BEATS * run["fills"]:
        problems.append(f"{run['beats']} beats against {run['fills']} fills")
    if run["cycles"] <= 0:
        problems.append("no cycles")
    if problems:
        fail(f"{path}: " + ", ".join(problems))


def derive(run):
    run["rate"] = CLOCK_HZ * run["samples"] / run["cycles"]
    run["ratio"] = run["rate"] / LAYER_RATE
    run["hit_cycles"] = 4.0 * run["samples"] / run["lanes"]
    run["loss_per_fill"] = (run["cycles"] - run["hit_cycles"]) / run["fills"] if run["fills"] else 0.0
    run["met"] = run["ratio"] >= 1.0


def git(*arguments):
    result = subprocess.run(["git", "--no-optional-locks", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail("git " + " ".join(arguments) + ": " + result.stderr.strip())
    return result.stdout.strip()


def rtl_digest(file_list):
    digest = hashlib.sha256()
    try:
        with open(file_list) as handle:
            names = [line.strip() for line in handle if line.strip()]
        for name in names:
            with open(name, "rb") as source:
                digest.update(source.read())
    except OSError as error:
        fail(f"cannot hash the RTL: {error}")
    return digest.hexdigest()[:16], len(names)


def table(runs):
    head = ("order", "lanes", "N", "cycles", "samples", "fills", "b2b fills", "conflict stalls",
            "loss/fill", "Msamples/s", "of 995M", "met")
    rows = [head]
    for run in runs:
        rows.append((run["order"], str(run["lanes"]), str(run["latency"]), f"{run['cycles']:,}",
                     f"{run['samples']:,}", f"{run['fills']:,}", f"{run['back_to_back_fills']:,}",
                     f"{run['count_stalls']:,}", f"{run['loss_per_fill']:.2f}", f"{run['rate'] / 1e6:.1f}",
                     f"{100 * run['ratio']:.1f}%", "yes" if run["met"] else "no"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(head))]
    lines = []
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.rjust(width) if column > 0 else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def rate_at(samples, cycles):
    rate = CLOCK_HZ * samples / cycles
    return f"{rate / 1e6:.0f} million samples a second ({100 * rate / LAYER_RATE:.1f}%)"


def floor_lines(runs):
    lines = []
    samples = runs[0]["samples"]
    budget = samples * CLOCK_HZ / LAYER_RATE
    lines.append(f"Cycle budget of one frame at 995 million samples a second: {samples:,} x 1.188 / 0.995 = "
                 f"{budget:,.0f} cycles.")
    lines.append("")
    for lanes in sorted({run["lanes"] for run in runs}):
        hit = 4.0 * samples / lanes
        lines.append(f"{lanes} lanes: the hit-only floor is {hit:,.0f} cycles "
                     f"({CLOCK_HZ * samples / hit / 1e6:.1f} million samples a second), "
                     + (f"which leaves {budget - hit:,.0f} cycles for all the fills of the frame."
                        if budget > hit else "above the budget before any fill, so no order or L1 meets it."))

    width, height = runs[0]["width"], runs[0]["height"]
    tiles = -(-width // 16) * -(-height // 16)
    lines += [
        "",
        f"The frame covers {tiles:,} texture tiles, so no order takes fewer fills. {HEADLINE} takes "
        + ", ".join(sorted({f"{run['fills']:,} ({run['fills'] / tiles:.2f} a tile)"
                            for run in runs if run["order"] == HEADLINE})) + ".",
    ]

    headline = [run for run in runs if run["order"] == HEADLINE and run["lanes"] == 4]
    for run in headline:
        spare = budget - run["hit_cycles"]
        lines += [
            "",
            f"{HEADLINE}, 4 lanes, N = {run['latency']}: {run['fills']:,} fills lose {run['loss_per_fill']:.2f} "
            f"cycles each, against {spare / run['fills']:.2f} allowed. At {run['loss_per_fill']:.2f} cycles a fill "
            f"the frame may take {spare / run['loss_per_fill']:,.0f} fills.",
            f"  At the ports a fill takes {run['first_beat_per_fill']:.2f} cycles from request to first beat and "
            f"{run['fill_busy_per_fill']:.2f} to its last beat.",
        ]
        saved = run["back_to_back_fills"] * max(0.0, run["loss_per_fill"] - FILL_BEATS)
        lines.append(f"  Second outstanding fill (estimate): the {run['back_to_back_fills']:,} back-to-back fills "
                     f"would each cost their {FILL_BEATS} beats instead of {run['loss_per_fill']:.2f} cycles, "
                     f"saving {saved:,.0f} cycles, which gives about {rate_at(samples, run['cycles'] - saved)}.")

    zero = [run for run in headline if run["latency"] == 0]
    if zero:
        low = zero[0]["fill_busy_per_fill"]
        high = zero[0]["loss_per_fill"]
        fills = zero[0]["fills"]
        hit = zero[0]["hit_cycles"]
        lines += [
            "",
            f"Prefetch (estimate): a fill requested a tile ahead hides the L1 latency at every N, but its beats "
            f"are written only with the read pipe drained, so the walker still stops for each fill. Taking that "
            f"stop as {low:.2f} to {high:.2f} cycles (the request-to-last-beat span and the whole loss of the "
            f"N = 0 run), {HEADLINE} at 4 lanes gives {rate_at(samples, hit + fills * high)} to "
            f"{rate_at(samples, hit + fills * low)}, around the target and not clear of it.",
        ]
    return lines


def wrap(line):
    if len(line) <= WIDTH or "  " in line.strip():
        return line
    indent = line[:len(line) - len(line.lstrip())]
    return textwrap.fill(line, WIDTH, initial_indent="", subsequent_indent=indent + ("  " if indent else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-files", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("results", nargs="+")
    arguments = parser.parse_args()

    runs = []
    for path in arguments.results:
        run = read_run(path)
        check_run(path, run)
        derive(run)
        runs.append(run)
    frames = {(run["width"], run["height"]) for run in runs}
    if len(frames) != 1:
        fail(f"runs of different frames: {sorted(frames)}")
    # The result values do not depend on timing, so every run of one order must return the same stream.
    checksums = {}
    for run in runs:
        if run["order"] not in ORDER_TEXT:
            fail(f"unknown order {run['order']}")
        first = checksums.setdefault(run["order"], run)
        if run["checksum"] != first["checksum"]:
            fail(f"{run['order']}: result checksum {run['checksum']} at {run['lanes']} lanes, N = {run['latency']}, "
                 f"against {first['checksum']} at {first['lanes']} lanes, N = {first['latency']}")
    ranks = list(ORDER_TEXT)
    runs.sort(key=lambda run: (ranks.index(run["order"]), run["lanes"], run["latency"]))

    commit = git("rev-parse", "--short=12", "HEAD")
    changed = git("status", "--porcelain", "--", "rtl", "eco", "tests/perf", "mk/perf.mk", "tools/perf.mk")
    digest, count = rtl_digest(arguments.rtl_files)
    width, height = frames.pop()

    lines = [
        "Kemnay-TSU full-frame performance",
        "",
        "Generated by make perf (mk/perf.mk, tests/perf) from commit " + commit + ".",
        ("Uncommitted at generation: " + ", ".join(line[3:] for line in changed.splitlines()) + "."
         if changed else "The RTL, the B0 patch and the run files were as committed."),
        f"RTL: revision B0, the A0 RTL with the B0 patch applied ({count} files, sha256 {digest}...), "
        "built as the simulator's compiled two-state model, one thread a run.",
        "",
        f"Frame: {width} x {height} isotropic samples (one probe, level 0, texture 0), one per pixel at "
        "the texel centre (u = 256 x, v = 256 y in 13.8, fraction 0). Requests are offered in every cycle, "
        "res_ready and fill_req_ready are held high, and the registers keep their reset values.",
        "L1 model: N is the number of cycles after the fill request transfer in which fill_valid stays low. "
        "The first beat is offered from the next cycle on, so it can transfer at the (N + 1)-th edge after "
        "the request at the earliest, and the twelve beats follow back to back as fill_ready allows.",
        "Cycles run from the edge of the first request transfer to the edge of the last result transfer.",
        "Every run checks that each request returns exactly one result, in order and with its own tag, "
        "that COUNT_SAMPLES, COUNT_PROBES and COUNT_MISSES agree with the counts at the ports, and that "
        "each fill takes exactly twelve beats. The checksum of the result stream is the same in every run "
        "of one order.",
        "",
        "Orders:",
    ]
    for order in sorted({run["order"] for run in runs}, key=ranks.index):
        lines.append(f"  {order}: {ORDER_TEXT[order]}")
    lines += [
        "",
        "loss/fill is (cycles - 4 x samples / lanes) / fills, every cycle above the hit-only rate charged to "
        "the fills, the conflict stalls included. b2b fills are fills requested with no request taken since "
        "the previous fill's last beat (the walker has not moved on). Rates are at 1.188 GHz.",
        "",
    ]
    lines += table(runs)
    lines += ["", "Analytic floor", ""]
    lines += floor_lines(runs)

    text = "\n".join(wrap(line) for line in lines) + "\n"
    print(text, end="")
    temporary = arguments.output + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, arguments.output)
    print(f"perf table: PASS {len(runs)} runs, written to {arguments.output}")


if __name__ == "__main__":
    main()
