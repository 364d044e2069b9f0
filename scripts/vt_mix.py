#!/usr/bin/env python3
"""Threshold voltage mix of a netlist"""

import re
import sys
from collections import Counter

LIMIT_PCT = 35.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: vt_mix.py NETLIST RESULT")
    netlist, result = sys.argv[1:]

    # Count instances by the threshold suffix of their master
    print(f"vt_mix: reading {netlist}")
    masters = re.findall(r"^\s*([A-Za-z]\w*)\s+(?:\\\S+|\w+)\s*\(", open(netlist).read(), re.M)
    counts = Counter()
    for master in masters:
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        if master.startswith(PHYSICAL):
            counts["physical"] += 1
            continue
        match = re.search(r"_ASAP7_75t_(L|SL|R|SRAM)$", master)
        counts[match.group(1) if match else "macro"] += 1

    # Share of SLVT among the standard cells, physical cells and macros left out
    cells = counts["L"] + counts["SL"] + counts["R"] + counts["SRAM"]
    for key in ("L", "SL", "R", "SRAM", "macro", "physical"):
        print(f"vt_mix: {key:8} {counts[key]:7}")
    if cells == 0:
        status, figure = "FAIL", "no_cells"
    else:
        share = 100.0 * counts["SL"] / cells
        status = "PASS" if share <= LIMIT_PCT else "FAIL"
        figure = f"{share:.1f}%"
        print(f"vt_mix: SLVT {counts['SL']} of {cells} cells, {figure} against at most {LIMIT_PCT:.0f}%")
    with open(result, "w") as out:
        out.write(f"vt_mix {status} {figure}\n")
    print(f"vt_mix {status} {figure}")
    sys.exit(0 if status == "PASS" else 1)


if __name__ == "__main__":
    main()
