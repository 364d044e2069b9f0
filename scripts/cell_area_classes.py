#!/usr/bin/env python3
"""Standard-cell area of final layouts by class."""

import argparse
import os
import re
import sys

LIBRARIES = ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef")
STAGES = ("place", "cts", "route")

# Rows in table order: key, label, counted in the standard-cell total
ROWS = (
    ("registers", "registers", True),
    ("clock_gates", "clock gates", True),
    ("logic", "logic from synthesis", True),
    ("ties", "tie cells", True),
    ("repair_place", "net repair: buffers at placement", True),
    ("repair_cts", "setup repair: buffers, clock tree stage", True),
    ("repair_route", "setup repair: buffers, routing", True),
    ("remap", "setup repair: remapped logic", True),
    ("resize", "setup repair: resized synthesis cells", True),
    ("hold_cts", "hold buffers: clock tree stage", True),
    ("hold_route", "hold buffers: routing", True),
    ("hold_eco", "hold buffers: ECO port-hold margin", True),
    ("clock_buffers", "clock tree: buffers", True),
    ("clock_axi_delay", "clock tree: clk_axi delay chain", True),
    ("clock_sram", "clock tree: SRAM clock drivers", True),
    ("port_buffers", "port and scan-out buffers", True),
    ("spares", "spares", True),
    ("taps", "tap and endcap cells", False),
    ("fill", "fill and decap", False),
    ("macros", "SRAM macros", False),
)
COUNTED = {key for key, _, counted in ROWS if counted}

# Names that the flow gives the cells it inserts
INSERTED = (
    ("repair", r"(rebuffer|load_slew)\d+", {"buffer"}),
    ("remap", r"remap\d+", {"buffer", "logic"}),
    ("hold", r"hold\d+", {"buffer"}),
    ("hold_eco", r"eco_hold\d+", {"buffer"}),
    ("clock_buffers", r"clkbuf_\S+", {"buffer"}),
    ("clock_axi_delay", r"clk_axi_delay\d+", {"buffer"}),
    ("clock_sram", r"sram_clock_buffer_\d+", {"buffer"}),
    ("port_buffers", r"port_buffer\d+|scan_out_buffer_\d+", {"buffer"}),
    ("spares", r"spare_\d+_(tie|flop|[A-Z]+\d*x\d+_\d+_\d+)", {"buffer", "logic", "tie", "register"}),
    ("taps", r"TAP_TAPCELL_ROW_\d+(_\d+)+|PHY_EDGE_ROW_\d+(_\d+)*_(Left|Right)_\d+", {"tap"}),
    ("fill", r"FILLER_\d+_\d+", {"fill"}),
)

COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) F?[NSEW] ;")


def fail(message):
    print(f"cell_area_classes: {message}", file=sys.stderr)
    sys.exit(1)


def read_libraries(directory):
    masters = {}
    for library in LIBRARIES:
        path = os.path.join(directory, library)
        if not os.path.isfile(path):
            fail(f"no library {path}")
        name = None
        for line in open(path):
            words = line.split()
            if line.startswith("MACRO "):
                name = words[1]
                masters[name] = [None, None]
            elif words[:1] == ["CLASS"] and name and masters[name][0] is None:
                masters[name][0] = " ".join(words[1:]).rstrip(" ;")
            elif words[:1] == ["SIZE"] and name:
                masters[name][1] = float(words[1]) * float(words[3])
            elif words[:1] == ["END"] and words[1:] == [name]:
                name = None
        print(f"cell_area_classes: read {path}")
    broken = [name for name, (kind, area) in masters.items() if kind is None or area is None]
    if broken:
        fail(f"no class or size for {', '.join(broken[:5])}")
    return {name: (master_kind(name, kind), area) for name, (kind, area) in masters.items()}


def master_kind(name, lef_class):
    if lef_class == "BLOCK":
        return "macro"
    if lef_class == "CORE SPACER":
        return "fill"
    if lef_class == "CORE WELLTAP":
        return "tap"
    if lef_class in ("CORE TIEHIGH", "CORE TIELOW"):
        return "tie"
    if name.startswith("ICG"):
        return "clock_gate"
    if re.match(r"(DFF|SDF|ASYNC_DFF|DHL|DLL)", name):
        return "register"
    if re.match(r"(BUF|INV|HB|CKINV)", name):
        return "buffer"
    return "logic"


def read_components(path):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    components = {}
    declared = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS "):
                declared = int(line.split()[1])
                break
        if declared is None:
            fail(f"{path} has no COMPONENTS section")
        for line in layout:
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.fullmatch(line.strip())
            if not match:
                fail(f"{path}: cannot read the component line '{line.strip()[:120]}'")
            components[match.group(1).replace("\\", "")] = match.group(2)
        else:
            fail(f"{path}: COMPONENTS has no end")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared} components and holds {len(components)}")
    return components


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no synthesis netlist {path}")
    cells = {}
    closed = 0
    for line in open(path):
        match = re.fullmatch(r"  (\w+) \\?(\S+)\s+\(\s*", line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cells[match.group(2)] = match.group(1)
        elif line.strip() == ");":
            closed += 1
    if not cells or closed != len(cells):
        fail(f"{path}: read {len(cells)} cells against {closed} instance ends")
    return cells


def synthesis_twin(original, master):
    # Take a flop's scan twin, which scan replacement puts in at the same drive and threshold
    if master.startswith("SDFH"):
        return re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", original)
    return original


def drive_family(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def classify(name, master, kind, synthesis, stage_of):
    """Return the instance's row, or a reason why it has none."""
    matches = []
    if name in synthesis:
        row = {"register": "registers", "clock_gate": "clock_gates", "logic": "logic", "buffer": "logic",
               "tie": "ties", "macro": "macros"}.get(kind)
        if row is None:
            return None, f"synthesis cell on a {kind} master"
        matches.append(row)
    base = re.fullmatch(r"(.+)_\d+", name)
    if kind == "tie" and base and base.group(1) in synthesis:
        matches.append("ties")
    for group, pattern, kinds in INSERTED:
        if not re.fullmatch(pattern, name):
            continue
        if kind not in kinds:
            return None, f"named as {group} but on a {kind} master"
        if group in ("repair", "hold"):
            stage = stage_of(name)
            allowed = STAGES if group == "repair" else ("cts", "route")
            if stage not in allowed:
                return None, f"{group} cell first seen at stage {stage}"
            group = f"{group}_{stage}"
        matches.append(group)
    if len(matches) != 1:
        return None, "no class" if not matches else f"several classes ({', '.join(matches)})"
    return matches[0], None


def measure(label, def_path, netlist_path, stage_paths, masters):
    print(f"cell_area_classes: {label}: reading {def_path}")
    components = read_components(def_path)
    print(f"cell_area_classes: {label}: {len(components)} components; reading {netlist_path}")
    synthesis = read_netlist(netlist_path)
    print(f"cell_area_classes: {label}: {len(synthesis)} synthesis instances")
    stages = []
    for stage, path in zip(STAGES, stage_paths):
        print(f"cell_area_classes: {label}: reading the {stage} stage, {path}")
        stages.append((stage, set(read_components(path))))

    def stage_of(name):
        for stage, names in stages:
            if name in names:
                return stage
        return "finish"

    # Put every instance in its row
    rows = {key: [0, 0.0] for key, _, _ in ROWS}
    faults = []
    resized = {"registers": [0, 0.0], "clock_gates": [0, 0.0], "logic": [0, 0.0]}
    for name, master in components.items():
        if master not in masters:
            faults.append(f"{name}: unknown master {master}")
            continue
        kind, area = masters[master]
        row, reason = classify(name, master, kind, synthesis, stage_of)
        if row is None:
            faults.append(f"{name} ({master}): {reason}")
            continue
        rows[row][0] += 1

        # Count a synthesis cell at its synthesis size, the rest as resizing
        if name in synthesis and row in resized:
            original = synthesis_twin(synthesis[name], master)
            if original not in masters:
                faults.append(f"{name}: unknown synthesis master {original}")
                continue
            grown = area - masters[original][1]
            rows[row][1] += area - grown
            rows["resize"][1] += grown
            if drive_family(original) != drive_family(master):
                resized[row][0] += 1
                resized[row][1] += grown
        else:
            rows[row][1] += area
    if faults:
        for fault in faults[:10]:
            print(f"cell_area_classes: {label}: {fault}", file=sys.stderr)
        fail(f"{label}: instances that cannot be classed: {len(faults)}")

    removed = [name for name in synthesis if name not in components]
    removed_area = sum(masters[synthesis[name]][1] for name in removed if synthesis[name] in masters)
    return {"rows": rows, "resized": resized, "removed": (len(removed), removed_area)}


def table(layouts):
    names = list(layouts)
    totals = {name: sum(area for key, (_, area) in layouts[name]["rows"].items() if key in COUNTED)
              for name in names}

    def line(label, values, share=True):
        text = f"{label:42}"
        for name, (cells, area) in zip(names, values):
            cell_text = "-" if cells is None else f"{cells:,}"
            share_text = f"{100 * area / totals[name]:5.1f}%" if share else ""
            text += f" {cell_text:>22} {area:10.2f} {share_text:>6}"
        if len(names) == 2:
            text += f" {values[1][1] - values[0][1]:+15.2f}"
        return text.rstrip()

    head = f"{'Class':42}" + "".join(f" {name + ' cells':>22} {'area um2':>10} {'share':>6}" for name in names)
    lines = [head + (f" {'difference um2':>15}" if len(names) == 2 else "")]
    for key, label, counted in ROWS:
        if key == "taps":
            values = [(sum(cells for row, (cells, _) in layouts[name]["rows"].items() if row in COUNTED),
                       totals[name]) for name in names]
            lines.append(line("standard cells, taps and fill aside", values))
            lines.append("not in the standard-cell area:")
        values = [tuple(layouts[name]["rows"][key]) for name in names]
        if key == "resize":
            values = [(None, area) for _, area in values]
        lines.append(line(label, values, share=counted))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", nargs=2, action="append", required=True, metavar=("NAME", "BUILD_DIR"),
                        help="revision name and build folder; twice for a side-by-side table")
    parser.add_argument("--def", nargs=2, action="append", default=[], dest="defs", metavar=("NAME", "DEF"),
                        help="final DEF in place of BUILD_DIR/final/tsu.def")
    parser.add_argument("--output", help="table file to write")
    args = parser.parse_args()
    if len(args.layout) > 2:
        fail("at most two layouts")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    masters = read_libraries(os.path.join(flow_home, "platforms", "asap7", "lef"))

    # Measure each layout
    overrides = dict(args.defs)
    unknown = set(overrides) - {name for name, _ in args.layout}
    if unknown:
        fail(f"--def names no layout: {', '.join(sorted(unknown))}")
    layouts = {}
    sources = []
    for name, build in args.layout:
        def_path = overrides.get(name, os.path.join(build, "final", "tsu.def"))
        netlist = os.path.join(build, "synth", "tsu.v")
        stage_paths = [os.path.join(build, stage, "tsu.def") for stage in STAGES]
        layouts[name] = measure(name, def_path, netlist, stage_paths, masters)
        sources.append(f"{name}: {def_path}, {netlist}")

    # Tabulate
    lines = [f"# Generated by scripts/cell_area_classes.py from {'; '.join(sources)}"]
    lines += table(layouts)
    lines.append("")
    for name, layout in layouts.items():
        resized = layout["resized"]
        parts = ", ".join(f"{resized[key][0]:,} {label} ({resized[key][1]:+.2f} um2)"
                          for key, label in (("logic", "logic"), ("registers", "registers"),
                                             ("clock_gates", "clock gates")))
        lines.append(f"{name}: resized from their synthesis drive: {parts}")
        count, area = layout["removed"]
        lines.append(f"{name}: synthesis cells no longer in the layout: {count:,} ({area:.2f} um2)")
    lines.append("Buffers at placement come from the repair of long and heavy nets, since setup repair first runs in "
                 "the clock tree stage.")
    lines.append("An SRAM behind a clock gate of its own has that gate for its clock driver, and the gate counts as a "
                 "clock gate.")
    lines.append("A resized synthesis cell counts in its class at its synthesis size (a flop at its scan twin's), "
                 "and the rest of its area as resizing.")
    for line in lines[1:]:
        print(line)
    if args.output:
        with open(args.output, "w") as output:
            output.write("\n".join(lines) + "\n")
        print(f"cell_area_classes: table written to {args.output}")


if __name__ == "__main__":
    main()
