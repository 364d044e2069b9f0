#!/usr/bin/env python3
"""Port slack of the timing views against the block"""

import argparse
import math
import re
import sys

# A view may show at most this much more slack (ps) than the block at any port. That leaves room for the
# tables' interpolation and stays below the 8 ps hold uncertainty, so an error of the view cannot use up the
# margin that a top keeps for hold.
TOLERANCE = 5.0

GROUPS = [("req_", "request"), ("fill_", "fill"), ("res_", "results"), ("axi_", "AXI4-Lite"), ("scan_", "test"),
          ("rst_", "resets")]

RESULT_PATH = None


def result(status, figures):
    line = f"timing {status} {figures}"
    if RESULT_PATH:
        with open(RESULT_PATH, "w") as out:
            out.write(line + "\n")
    print(line)
    return 0 if status == "PASS" else 1


def fail(message):
    print(f"check_views_timing: {message}")
    sys.exit(result("FAIL", "error"))


def read_slacks(path):
    """Return {port: (direction, setup, hold)}, with math.inf for an untimed side."""
    ports = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] == "reference":
            continue
        if words[0] != "port" or len(words) != 5:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            setup, hold = (math.inf if word == "INF" else float(word) for word in words[3:5])
        except ValueError:
            fail(f"{path}:{number}: cannot read '{line}'")
        ports[words[1]] = (words[2], setup, hold)
    if not ports:
        fail(f"{path} holds no port")
    return ports


def unlatched_bounds(sdc):
    """Ports whose paths the SDC bounds by set_max_delay -ignore_clock_latency."""
    text = open(sdc).read()
    return set(re.findall(r"set_max_delay\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text))


def group_of(port):
    return next((title for prefix, title in GROUPS if port.startswith(prefix)), "other")


def show(value):
    return "untimed" if math.isinf(value) else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--folder", required=True, help="folder of block_CORNER.txt and top_CORNER.txt")
    parser.add_argument("--sdc", required=True, help="the block's SDC")
    parser.add_argument("--label", required=True)
    parser.add_argument("--result", required=True)
    args = parser.parse_args()
    global RESULT_PATH
    RESULT_PATH = args.result

    # Ports bounded by a wire delay that ignores the clock have a check arc counted from the clock pin in the
    # view, so the two slacks differ by the clock latency by definition. They are shown, not judged.
    unjudged = unlatched_bounds(args.sdc)
    faults = []
    widest = {"setup": -math.inf, "hold": -math.inf}

    for corner in args.corners:
        block = read_slacks(f"{args.folder}/block_{corner}.txt")
        top = read_slacks(f"{args.folder}/top_{corner}.txt")
        for port in sorted(set(block) ^ set(top)):
            faults.append(f"{corner}: port {port} is in only one of the block and the view")
        rows = {}
        for port in sorted(set(block) & set(top)):
            if block[port][0] != top[port][0]:
                faults.append(f"{corner}: port {port} is an {block[port][0]} of the block and an {top[port][0]} of the view")
            group = "resets, not judged" if port in unjudged else group_of(port)
            row = rows.setdefault(group, {"ports": 0, "setup": [math.inf, math.inf, -math.inf],
                                          "hold": [math.inf, math.inf, -math.inf], "over": 0})
            row["ports"] += 1
            for side, index in (("setup", 1), ("hold", 2)):
                ours, theirs = block[port][index], top[port][index]
                row[side][0] = min(row[side][0], ours)
                row[side][1] = min(row[side][1], theirs)
                if math.isinf(ours) and math.isinf(theirs):
                    continue
                if math.isinf(ours) != math.isinf(theirs):
                    if port not in unjudged:
                        faults.append(f"{corner}: {side} of {port} is {show(ours)} in the block and {show(theirs)} in the view")
                        row["over"] += 1
                    continue
                gap = theirs - ours
                row[side][2] = max(row[side][2], gap)
                if port in unjudged:
                    continue
                widest[side] = max(widest[side], gap)
                if gap > TOLERANCE:
                    faults.append(f"{corner}: {side} of {port} is {ours:.1f} ps in the block and {theirs:.1f} ps in the view")
                    row["over"] += 1

        # Print the table of this corner
        print(f"\n{args.label} at {corner}: worst slack (ps) of the block and of the view, and the view's largest excess")
        head = f"{'ports':<20}{'count':>6}{'setup':>10}{'view':>10}{'excess':>9}{'hold':>10}{'view':>10}{'excess':>9}{'over':>6}"
        print(head)
        print("-" * len(head))
        for group in [title for _, title in GROUPS] + ["other", "resets, not judged"]:
            if group not in rows:
                continue
            row = rows[group]
            cells = []
            for side in ("setup", "hold"):
                worst_block, worst_view, excess = row[side]
                cells += [show(worst_block), show(worst_view), "-" if math.isinf(excess) else f"{excess:+.1f}"]
            print(f"{group:<20}{row['ports']:>6}{cells[0]:>10}{cells[1]:>10}{cells[2]:>9}{cells[3]:>10}{cells[4]:>10}"
                  f"{cells[5]:>9}{row['over']:>6}")

    print()
    for fault in faults[:30]:
        print(f"check_views_timing: {fault}")
    if len(faults) > 30:
        print(f"check_views_timing: and {len(faults) - 30} more")
    figures = (f"setup_excess={widest['setup']:+.1f} hold_excess={widest['hold']:+.1f} tolerance={TOLERANCE:.1f}"
               f" over={len(faults)}")
    return result("FAIL" if faults else "PASS", figures)


if __name__ == "__main__":
    sys.exit(main())
