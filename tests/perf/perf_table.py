#!/usr/bin/env python3
"""Full-frame performance table"""

import argparse
import hashlib
import os
import subprocess
import sys
import textwrap

CLOCK_HZ = 1.188e9
FAST_CLOCK_HZ = 1.30e9
LAYER_RATE = 3840 * 2160 * 120
FILL_BEATS = 12
LOOKAHEAD_BEAT_WAIT = 4
HEADLINE = "tiled16"
WIDTH = 100

DERIVATIVES = {
    "tsu_l4": "tsu_l4, the B0 RTL at four lanes, blocking front end",
    "tsu_l4p": "tsu_l4p, the B0 RTL at four lanes with the front end that looks tiles up ahead of the walker",
    "b0": "the B0 RTL at three lanes",
}

ORDER_TEXT = {
    "tiled16": "16 x 16 pixel tiles in rows, scan lines inside each tile (headline)",
    "scan": "scan lines, left to right, top to bottom",
    "tiled8": "8 x 8 pixel tiles in rows, scan lines inside each tile",
    "tiled32": "32 x 32 pixel tiles in rows, scan lines inside each tile",
    "tiled64": "64 x 64 pixel tiles in rows (bottom row clipped to 48), scan lines inside each tile",
}

FIELDS = {
    "derivative": str, "order": str, "lanes": int, "latency": int, "width": int, "height": int,
    "band_x": int, "band_y": int, "band_width": int, "band_height": int, "samples": int,
    "accepted": int, "results": int, "fills": int, "back_to_back_fills": int, "beats": int,
    "cycles": int, "count_samples": int, "count_probes": int, "count_misses": int,
    "count_stalls": int, "fill_busy_per_fill": float, "first_beat_per_fill": float, "max_beat_wait": int,
    "value_errors": int, "checksum": str, "verdict": str,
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
    run["path"] = path
    try:
        with open(os.path.join(os.path.dirname(path), "seconds.txt")) as handle:
            run["seconds"] = int(handle.read().strip())
    except (OSError, ValueError):
        run["seconds"] = None
    try:
        with open(os.path.join(os.path.dirname(path), "rtl_digest.txt")) as handle:
            run["digest"] = handle.read().strip()
    except OSError:
        run["digest"] = None
    return run


def check_run(path, run):
    samples = run["band_width"] * run["band_height"]
    problems = []
    if run["verdict"] != "PASS":
        problems.append("verdict " + run["verdict"])
    if run["derivative"] not in DERIVATIVES:
        problems.append("unknown derivative " + run["derivative"])
    if (run["band_x"], run["band_y"], run["band_width"], run["band_height"]) != (0, 0, run["width"], run["height"]):
        problems.append("a band, not the whole frame")
    if run["value_errors"]:
        problems.append(f"{run['value_errors']} results against the reference model")
    # The lookahead front end may hold a beat off, for a bounded time only.
    if run["derivative"] == "tsu_l4p" and run["max_beat_wait"] > LOOKAHEAD_BEAT_WAIT:
        problems.append(f"a beat waited {run['max_beat_wait']} cycles with fill_valid high, above "
                        f"{LOOKAHEAD_BEAT_WAIT}")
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
    return result.stdout.rstrip()


def rtl_digest(file_list):
    digest = hashlib.sha256()
    try:
        with open(file_list) as handle:
            names = [line.strip() for line in handle if line.strip() and not line.startswith("+")]
        for name in names:
            with open(name, "rb") as source:
                digest.update(source.read())
    except OSError as error:
        fail(f"cannot hash the RTL: {error}")
    return digest.hexdigest()[:16], len(names)


def layout(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for index, row in enumerate(rows):
        lines.append("  ".join(cell.rjust(width) if column > 0 else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def side_by_side(runs, ranks):
    derivatives = [name for name in ("tsu_l4", "tsu_l4p") if any(run["derivative"] == name for run in runs)]
    head = ["order", "N"]
    for name in derivatives:
        head += [f"{name} Msamples/s", "of 995.3M"]
    rows = [tuple(head)]
    keys = sorted({(run["order"], run["latency"]) for run in runs if run["derivative"] in derivatives},
                  key=lambda key: (ranks.index(key[0]), key[1]))
    for order, latency in keys:
        row = [order, str(latency)]
        for name in derivatives:
            found = [run for run in runs if (run["derivative"], run["order"], run["latency"]) == (name, order, latency)]
            row += [f"{found[0]['rate'] / 1e6:.1f}", f"{100 * found[0]['ratio']:.1f}%"] if found else ["-", "-"]
        rows.append(tuple(row))
    return layout(rows)


def table(runs):
    head = ("derivative", "order", "lanes", "N", "cycles", "fills", "b2b fills", "conflict stalls", "loss/fill",
            "beat wait", "Msamples/s", "of 995.3M", "met", "run s")
    rows = [head]
    for run in runs:
        rows.append((run["derivative"], run["order"], str(run["lanes"]), str(run["latency"]), f"{run['cycles']:,}",
                     f"{run['fills']:,}", f"{run['back_to_back_fills']:,}", f"{run['count_stalls']:,}",
                     f"{run['loss_per_fill']:.2f}", str(run["max_beat_wait"]), f"{run['rate'] / 1e6:.1f}",
                     f"{100 * run['ratio']:.1f}%", "yes" if run["met"] else "no",
                     str(run["seconds"]) if run["seconds"] is not None else "-"))
    return layout(rows)


def floor_lines(runs):
    lines = []
    samples = runs[0]["samples"]
    budget = samples * CLOCK_HZ / LAYER_RATE
    lines.append(f"Cycle budget of one frame at {LAYER_RATE / 1e6:.1f} million samples a second: {samples:,} x "
                 f"1.188 / {LAYER_RATE / 1e9:.4f} = {budget:,.0f} cycles.")
    lines.append("")
    for lanes in sorted({run["lanes"] for run in runs}):
        hit = 4.0 * samples / lanes
        lines.append(f"{lanes} lanes: the hit-only floor is {hit:,.0f} cycles "
                     f"({CLOCK_HZ * samples / hit / 1e6:.1f} million samples a second), "
                     + (f"which leaves {budget - hit:,.0f} cycles for all the fills of the frame."
                        if budget > hit else "above the budget before any fill, so no order or L1 meets it."))

    width, height = runs[0]["width"], runs[0]["height"]
    tiles = -(-width // 16) * -(-height // 16)
    lines += ["", f"The frame covers {tiles:,} texture tiles, so no order takes fewer fills."]
    for name in DERIVATIVES:
        counts = sorted({run["fills"] for run in runs if run["order"] == HEADLINE and run["derivative"] == name})
        if counts:
            lines.append(f"  {name}, {HEADLINE}: " + ", ".join(f"{count:,} fills ({count / tiles:.2f} a tile)"
                                                               for count in counts) + ".")

    for run in runs:
        if run["order"] != HEADLINE or run["lanes"] != 4:
            continue
        spare = budget - run["hit_cycles"]
        lines += [
            "",
            f"{run['derivative']}, {HEADLINE}, N = {run['latency']}: {run['fills']:,} fills cost {run['loss_per_fill']:.2f} "
            f"cycles each, against {spare / run['fills']:.2f} allowed.",
            f"  At the ports a fill takes {run['first_beat_per_fill']:.2f} cycles from request to first beat and "
            f"{run['fill_busy_per_fill']:.2f} to its last beat; a beat waited at most {run['max_beat_wait']} cycles "
            f"with fill_valid high.",
        ]
    return lines


def fast_grade_lines(runs):
    rows = [("order", "N", "Msamples/s", "of 995.3M", "met")]
    for run in (run for run in runs if run["derivative"] == "tsu_l4p"):
        rate = FAST_CLOCK_HZ * run["samples"] / run["cycles"]
        rows.append((run["order"], str(run["latency"]), f"{rate / 1e6:.1f}", f"{100 * rate / LAYER_RATE:.1f}%",
                     "yes" if rate >= LAYER_RATE else "no"))
    if len(rows) == 1:
        return []
    return [
        "",
        "At 1.30 GHz (tsu_l4p_lp_hs)",
        "",
        "tsu_l4p_lp_hs shows the function of tsu_l4p at its ports in every clk_core cycle, so a frame takes "
        "the cycles of the tsu_l4p runs above at the faster clock.",
        f"Million samples a second at {FAST_CLOCK_HZ / 1e9:.2f} GHz, and percent of a full-screen 4K120 layer:",
        "",
    ] + layout(rows)


def wrap(line):
    if len(line) <= WIDTH or "  " in line.strip():
        return line
    indent = line[:len(line) - len(line.lstrip())]
    return textwrap.fill(line, WIDTH, initial_indent="", subsequent_indent=indent + ("  " if indent else ""))


def main():
    # digest of a model's files, recorded when it is built
    if len(sys.argv) == 3 and sys.argv[1] == "--digest":
        print(rtl_digest(sys.argv[2])[0])
        return

    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-files", required=True, nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("results", nargs="+")
    arguments = parser.parse_args()
    digests = {rtl_digest(file_list)[0] for file_list in arguments.rtl_files}

    runs = []
    for path in arguments.results:
        run = read_run(path)
        check_run(path, run)
        # A model built from files that have changed since does not stand for them.
        if run["digest"] not in digests:
            fail(f"{path}: its model was built from other files than {', '.join(arguments.rtl_files)} hold now")
        derive(run)
        runs.append(run)
    frames = {(run["width"], run["height"]) for run in runs}
    if len(frames) != 1:
        fail(f"runs of different frames: {sorted(frames)}")
    cases = {}
    for run in runs:
        key = (run["derivative"], run["order"], run["lanes"], run["latency"])
        if key in cases:
            fail(f"{run['path']} repeats the case of {cases[key]}")
        cases[key] = run["path"]
    # The result values do not depend on timing or on the front end, so every run of one order must return the
    # same stream.
    checksums = {}
    for run in runs:
        if run["order"] not in ORDER_TEXT:
            fail(f"unknown order {run['order']}")
        first = checksums.setdefault(run["order"], run)
        if run["checksum"] != first["checksum"]:
            fail(f"{run['order']}: result checksum {run['checksum']} of {run['derivative']} at {run['lanes']} lanes, "
                 f"N = {run['latency']}, against {first['checksum']} of {first['derivative']} at {first['lanes']} "
                 f"lanes, N = {first['latency']}")
    ranks = list(ORDER_TEXT)
    names = list(DERIVATIVES)
    runs.sort(key=lambda run: (ranks.index(run["order"]), names.index(run["derivative"]), run["latency"]))

    commit = git("rev-parse", "--short=12", "HEAD")
    changed = git("status", "--porcelain", "--", "rtl", "eco", "design_l4p.json", "tb/tsu_ref_pkg.sv", "tests/perf",
                  "mk/perf.mk", "tools/perf.mk")
    width, height = frames.pop()

    lines = [
        "Kemnay-TSU full-frame performance",
        "",
        "Generated by make perf (mk/perf.mk, tests/perf) from commit " + commit + ".",
        ("Uncommitted at generation: " + ", ".join(line[3:] for line in changed.splitlines()) + "."
         if changed else "The RTL, the B0 patch and the run files were as committed."),
    ]
    for file_list in arguments.rtl_files:
        digest, count = rtl_digest(file_list)
        lines.append(f"Model file list {file_list}: {count} files, sha256 {digest}...")
    lines += [
        "Each design is built with the harness as the simulator's compiled two-state model, one thread a run.",
        "",
        "Designs:",
    ]
    for name in names:
        if any(run["derivative"] == name for run in runs):
            lines.append(f"  {DERIVATIVES[name]}")
    lines += [
        "",
        f"Frame: {width} x {height} isotropic samples (one probe, level 0, texture 0), one per pixel at "
        "the texel centre (u = 256 x, v = 256 y in 13.8, fraction 0). Requests are offered in every cycle, "
        "res_ready and fill_req_ready are held high, and the registers keep their reset values.",
        "L1 model: N is the number of cycles after the fill request transfer in which fill_valid stays low. "
        "The first beat is offered from the next cycle on, so it can transfer at the (N + 1)-th edge after "
        "the request at the earliest, and the twelve beats follow back to back as fill_ready allows. "
        "The beats carry texture 0 as the reference model of the testbench holds it.",
        "Cycles run from the edge of the first request transfer to the edge of the last result transfer.",
        "Every run checks each result against the reference model (BT.601 reset coefficients), that each "
        "request returns exactly one result, in order and with its own tag, that COUNT_SAMPLES, COUNT_PROBES "
        "and COUNT_MISSES agree with the counts at the ports, that one fill is outstanding at a time and that "
        "each fill takes exactly twelve beats. For tsu_l4p it also checks that fill_valid is never high with "
        "fill_ready low for more than 4 cycles. The checksum of the result stream is the same in every run "
        "of one order, of either design.",
        "",
        "Orders:",
    ]
    for order in sorted({run["order"] for run in runs}, key=ranks.index):
        lines.append(f"  {order}: {ORDER_TEXT[order]}")
    lines += ["", f"Million samples a second at 1.188 GHz, and percent of a full-screen 4K120 layer "
              f"(3840 x 2160 x 120 = {LAYER_RATE / 1e6:.3f} million samples a second):", ""]
    lines += side_by_side(runs, ranks)
    lines += [
        "",
        "All runs. loss/fill is (cycles - 4 x samples / lanes) / fills, every cycle above the hit-only rate "
        "charged to the fills, the conflict stalls included. b2b fills are fills requested with no request "
        "taken since the previous fill's last beat. beat wait is the longest run of cycles with fill_valid "
        "high and fill_ready low. run s is the wall time of the run.",
        "",
    ]
    lines += table(runs)
    lines += ["", "Analytic floor", ""]
    lines += floor_lines(runs)
    lines += fast_grade_lines(runs)

    text = "\n".join(wrap(line) for line in lines) + "\n"
    print(text, end="")
    temporary = arguments.output + ".new"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, arguments.output)
    print(f"perf table: PASS {len(runs)} runs, written to {arguments.output}")


if __name__ == "__main__":
    main()
