#!/usr/bin/env python3
"""Equivalence hints for the B0 netlist"""

# The checker's hints are a ladder of synthesis stages whose last rung must lie close to the layout's netlist.
# A synthesis of the B0 RTL skips a stage that A0's took (spread), and with its own stages the checker left the
# bilinear filter's result register undecided against the A0 layout. The ladder here takes the B0 stages up to
# the first stage that the two runs do not share, and from there the A0 stages with the two B0 changes written
# in by name. A stage that lacks the names is left out. The checker believes nothing in a hint, so an edit that
# is wrong can only cost time, never pass a fault.

import re
import sys
from pathlib import Path

KEEP = "u_front.u_issue."


def fail(message):
    sys.exit(f"equiv_b0_hints: {message}")


def read_ladder(path):
    comments, stages, registers = [], [], []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#"):
            comments.append(line)
        elif fields[0] == "stage":
            stages.append(fields)
        elif line:
            registers.append(fields)
    return comments, stages, registers


def escaped(name):
    return f"\\{name} "


def edit_stage(source, target):
    """Write the B0 changes into an A0 stage, or return False where the stage lacks the names."""
    text = source.read_text()
    wires = [KEEP + "chroma_two_word", KEEP + "chroma_hit_lo", KEEP + "chroma_hit_hi", KEEP + "stall",
             "u_regs_core.status_clear", "u_regs_axi.status_read_sel"]
    widths = {wire: "[3:0] " if wire.startswith(KEEP + "chroma") else "" for wire in wires}
    if any(f"wire {widths[wire]}{escaped(wire)};" not in text for wire in wires) or "wire core_reset;" not in text:
        return False
    if "conflict_seen" in text or "b0_" in text or text.count("\nendmodule") != 1:
        fail(f"{source.name}: unexpected content")
    lines = []

    # Reuse-aware conflict term, with the stage's own operators (and, xor, not)
    pattern = re.compile(r"^(\s*assign \\u_front\.u_issue\.conflict_any\s+=\s*)([^;]+);$", re.M)
    if len(pattern.findall(text)) != 1:
        fail(f"{source.name}: no single driver of conflict_any")
    for bank in range(4):
        word = escaped(KEEP + "chroma_two_word") + f"[{bank}]"
        low = escaped(KEEP + "chroma_hit_lo") + f"[{bank}]"
        high = escaped(KEEP + "chroma_hit_hi") + f"[{bank}]"
        lines += [f"assign b0_reused_{bank}=~{low}&~{high};", f"assign b0_term_{bank}={word}&b0_reused_{bank};"]
    lines += ["assign b0_clear_01=~b0_term_0&~b0_term_1;", "assign b0_clear_23=~b0_term_2&~b0_term_3;",
              "assign b0_clear=b0_clear_01&b0_clear_23;", "assign b0_conflict_any=~b0_clear;"]
    text = pattern.sub(lambda match: f"{match.group(1)}b0_conflict_any;", text)

    # Read data bit 2 takes the flag while STATUS is read
    port = re.search(r"^\s*assign axi_rdata\s*=\s*([^;]+?)\s*;$", text, re.M)
    if not port:
        fail(f"{source.name}: no assign of axi_rdata")
    bit = f"{port.group(1)}[2]" if not port.group(1).startswith("\\") else f"{port.group(1)} [2]"
    pattern = re.compile(r"(\.D\()([^()]+)(\),\.Q\(%s\)\);)" % re.escape(bit))
    found = pattern.findall(text)
    if len(found) != 1:
        fail(f"{source.name}: no single register of {bit}")
    old = found[0][1]
    text = pattern.sub(lambda match: f"{match.group(1)}b0_status_bit2_next{match.group(3)}", text)
    reset = re.findall(r"\\u_axi_reset_sync\.g_trail\.u_close_select\s+\(\.Y\(([^()]+)\)", text)
    if len(reset) != 1:
        fail(f"{source.name}: no single AXI close select")
    seen = escaped("u_regs_core.conflict_seen")
    lines += [f"assign b0_read_on={escaped('u_regs_axi.status_read_sel')}&~{reset[0]};",
              f"assign b0_seen_read={seen}&b0_read_on;",
              f"assign b0_bit2_low=~{old}&~b0_seen_read;", "assign b0_status_bit2_next=~b0_bit2_low;"]

    # CONFLICT_SEEN flag: (Q or stall) and not (status_clear or core_reset)
    lines += [f"assign b0_idle=~{seen}&~{escaped(KEEP + 'stall')};",
              f"assign b0_kept=~{escaped('u_regs_core.status_clear')}&~core_reset;",
              "assign b0_seen_next=~b0_idle&b0_kept;",
              f"\\$dff  #(.CLK_POLARITY(1'h1),.WIDTH(32'd1)) b0_conflict_seen (.CLK(clk_core),.D(b0_seen_next),.Q({seen}));"]
    names = sorted(set(re.findall(r"\bb0_\w+", "\n".join(lines))) - {"b0_conflict_seen"})
    declarations = [f"  wire {name};" for name in names] + [f"  wire {seen};"]
    header = text.index(");\n", text.index("module ")) + 3
    text = text[:header] + "\n".join(declarations) + "\n" + text[header:]
    text = text.replace("\nendmodule", "\n" + "\n".join(lines) + "\nendmodule")
    target.write_text(text)
    return True


def main():
    b0_stages, a0_stages, netlist, out = (Path(argument) for argument in sys.argv[1:5])
    out.mkdir(parents=True, exist_ok=True)

    # Flag flop of the layout: the scan flop whose QN drives the flag net
    match = re.search(r"\n\s*SDFH\w+\s+(\\\S+|\S+)\s*\([^;]*\.QN\(\\?u_regs_core\.conflict_seen_n\s*\)",
                      netlist.read_text())
    if not match:
        fail(f"{netlist}: no scan flop drives u_regs_core.conflict_seen_n")
    flag = match.group(1).lstrip("\\")
    print(f"equiv_b0_hints: flag flop {flag}")

    comments, b0_ladder, b0_registers = read_ladder(b0_stages / "ladder.txt")
    _, a0_ladder, a0_registers = read_ladder(a0_stages / "ladder.txt")

    # B0 stages up to the first that A0 does not share at the same place, then edited A0 stages
    split = 0
    while split < min(len(b0_ladder), len(a0_ladder)) and b0_ladder[split][1] == a0_ladder[split][1]:
        split += 1
    ladder = []
    for stage in b0_ladder[:split]:
        (out / stage[2]).write_bytes((b0_stages / stage[2]).read_bytes())
        ladder.append(stage)
    for stage in a0_ladder[split:]:
        if edit_stage(a0_stages / stage[2], out / stage[2]):
            ladder.append(stage)
            print(f"equiv_b0_hints: stage {stage[1]} from A0 with the B0 changes")
        else:
            print(f"equiv_b0_hints: stage {stage[1]} of A0 left out, it lacks the kept names")
    print(f"equiv_b0_hints: stages {', '.join(stage[1] for stage in ladder[:split])} from B0")

    # Registers: the layout keeps A0's instance names, and the flag is the layout's spare flop
    a0_instances = {fields[0]: fields for fields in a0_registers}
    registers = []
    for fields in b0_registers:
        if fields[0] == "u_regs_core.conflict_seen":
            fields = [fields[0], fields[1], flag] + fields[3:]
        elif fields[0] in a0_instances:
            fields = a0_instances[fields[0]]
        registers.append(fields)
    with open(out / "ladder.txt", "w") as file:
        file.write(comments[0] + "\n")
        for fields in ladder:
            file.write("\t".join(fields) + "\n")
        for line in comments[1:]:
            file.write(line + "\n")
        for fields in registers:
            file.write("\t".join(fields) + "\n")

    # Middles of the guide, as far as the ladder holds them
    names = {stage[2] for stage in ladder}
    hints = []
    for line in (a0_stages / "hints.lec").read_text().splitlines():
        match = re.match(r"middle\s+(\S+)\s+(\S+)", line)
        if match and match.group(2) not in names:
            fail(f"hints.lec names {match.group(2)}, which the ladder left out")
        hints.append(line)
    (out / "hints.lec").write_text("\n".join(hints) + "\n")


if __name__ == "__main__":
    main()
