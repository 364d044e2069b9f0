#!/usr/bin/env python3
"""Power figures of the sign-off runs"""

import argparse
import collections
import fnmatch
import gzip
import json
import math
import os
import re
import sys
import textwrap
import tomllib

REVISIONS = (("tsu", "A0"), ("tsu_b0", "B0"), ("tsu_l4", "tsu_l4"), ("tsu_l4p", "tsu_l4p"),
             ("tsu_l4p_lp", "tsu_l4p_lp"), ("tsu_l4p_lp_hs", "tsu_l4p_lp_hs"), ("tsu_l4p_lp_hs_ar", "tsu_l4p_lp_hs_ar"))
RELEASED = ("tsu", "tsu_b0", "tsu_l4", "tsu_l4p")

# The two newest of these that are asked for stand side by side in the detailed tables
DETAILS = ("tsu_l4p", "tsu_l4p_lp", "tsu_l4p_lp_hs", "tsu_l4p_lp_hs_ar")
TOLERANCE_MW = 0.001
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "ir_drop_pct",
           "ir_drop_mv", "workload_ns", "workload_energy_nj", "period_clk_core_ns")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")

# The SRAM Liberty marks no pin as an enable, so the pins are named here
CHIP_ENABLE = "ce_in"
WRITE_ENABLE = "we_in"

# Clock gates of the SRAMs, besides those found driving an SRAM clock pin
SRAM_GATE = "*u_sram*.u_gate.u_icg"

# Speed grade and the revision that it speeds up
SPEED_GRADE = "tsu_l4p_lp_hs"
SPEED_BASE = "tsu_l4p_lp"
HOLD_BUFFERS = ("hold*", "eco_hold*")
DATA_PATH = ("lanes", "bilinear", "accumulate", "result FIFO")
SPEED_BUDGET_MW = (("data path", 2.0), ("clock tree", 0.7), ("hold buffers and front end", 0.5))

# The speed grade in a smaller outline, at the same clocks
SMALL_OUTLINE = "tsu_l4p_lp_hs_ar"

# Units in the order that breaks ties
UNITS = (
    ("request", "``u_front.u_request``", ("u_front.u_request.",)),
    ("walker", "``u_front.u_walker``", ("u_front.u_walker.",)),
    ("lookup", "``u_front.u_lookup``", ("u_front.u_lookup.",)),
    ("references", "``u_front.u_references``", ("u_front.u_references.",)),
    ("miss queue", "``u_front.u_miss_queue``", ("u_front.u_miss_queue.",)),
    ("probe queue, with its two SRAMs", "``u_front.u_probe_queue``", ("u_front.u_probe_queue.",)),
    ("issue", "``u_front.u_issue``", ("u_front.u_issue.",)),
    ("fill", "``u_front.u_fill``", ("u_front.u_fill.",)),
    ("front end outside its units", "``u_front``", ("u_front.",)),
    ("luma banks, with their eight SRAMs", "``u_datapath.g_luma[*]``", ("u_datapath.g_luma[",)),
    ("chroma banks, with their four SRAMs", "``u_datapath.g_chroma[*]``", ("u_datapath.g_chroma[",)),
    ("crossbar", "``u_datapath.u_crossbar``", ("u_datapath.u_crossbar.",)),
    ("lanes", "``u_datapath.g_lane[*]``", ("u_datapath.g_lane[",)),
    ("bilinear", "``u_datapath.u_bilinear``", ("u_datapath.u_bilinear.",)),
    ("accumulate", "``u_datapath.u_accumulate``", ("u_datapath.u_accumulate.",)),
    ("result FIFO", "``u_datapath.u_result_fifo``", ("u_datapath.u_result_fifo.",)),
    ("data path stages outside its units", "``u_datapath``", ("u_datapath.",)),
    ("register block, core side", "``u_regs_core``", ("u_regs_core.",)),
    ("register block, AXI side", "``u_regs_axi``", ("u_regs_axi.",)),
    ("reset synchronizers", "``u_core_reset_sync``, ``u_axi_reset_sync``",
     ("u_core_reset_sync.", "u_axi_reset_sync.")),
    ("clock tree", "clock buffers and inverters", ()),
    ("spare cells", "``spare_*``", ("spare_",)),
)
CLOCK_TREE = "clock tree"
UNIT_ORDER = {unit[0]: index for index, unit in enumerate(UNITS)}
FRONT_END = tuple(unit for unit, _, prefixes in UNITS if prefixes and prefixes[0].startswith("u_front."))
VT_NAMES = (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT"))


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return path


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{where} is not a number: {value!r}")
    return float(value)


def close(first, second):
    return abs(first - second) <= TOLERANCE_MW


# Report of one run

def read_report(run, partial=False):
    path = need_file(os.path.join(run, "report.json"))
    print(f"power_report: reading {path}")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    name = report.get("name")
    if name not in dict(REVISIONS):
        fail(f"{path} names the design {name!r}, not one of {', '.join(dict(REVISIONS))}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    checks = report.get("checks", {})
    trial = partial and "ir" not in checks
    values = {}
    for key in FIGURES:
        if trial and key in ("ir_drop_pct", "ir_drop_mv"):
            values[key] = None
            continue
        if trial and key == "period_clk_core_ns" and key not in figures:
            continue
        if key not in figures:
            fail(f"{path} has no figure {key}")
        values[key] = number(figures[key], f"{path}: {key}")

    # Checks that the figures rest on
    for check in ("power",) if trial else ("power", "ir"):
        status = checks.get(check, {}).get("status")
        if status != "pass":
            fail(f"{path}: the check {check} did not pass (status {status!r})")
    items = {item.get("name"): item.get("text", "") for item in checks["power"].get("items", [])}

    # A partial run records no clock figures, so take the signed-off period from the power check
    if "period_clk_core_ns" not in values:
        match = re.search(r"signs it off at ([\d.]+) ns$", items.get("period/clk_core", ""))
        if not match:
            fail(f"{path} has no figure period_clk_core_ns, and its power item period/clk_core gives no period")
        values["period_clk_core_ns"] = float(match.group(1))
    if trial:
        print(f"power_report: {path} is a partial run without the ir check, so its IR-drop figures are left out")
        return {"name": name, "path": run, "verdict": report.get("verdict"), "figures": values,
                "workload": read_workload(path, items), "rails": [], "partial": True}
    workload = read_workload(path, items)
    rails = []
    for item in checks["ir"].get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+)", item.get("text", ""))
        if not match:
            fail(f"{path}: cannot read the IR-drop item {item.get('name')}: {item.get('text')!r}")
        rails.append((item["name"][5:], float(match.group(1)), float(match.group(2)), float(match.group(3)),
                      match.group(4)))
    if not rails:
        fail(f"{path}: the ir check has no drop items")
    if not close(max(rail[1] for rail in rails), values["ir_drop_pct"]):
        fail(f"{path}: ir_drop_pct {values['ir_drop_pct']} is not the worst rail's drop")
    return {"name": name, "path": run, "verdict": report.get("verdict"), "figures": values,
            "workload": workload, "rails": sorted(rails), "partial": False}


def read_workload(path, items):
    match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", items.get("total", ""))
    if not match:
        fail(f"{path}: cannot read the workload, mode and corner from the power item 'total': {items.get('total')!r}")
    return match.groups()


# Sign-off limits: the power added to each instance of a macro

def read_configs(project, name):
    path = need_file(os.path.join(project, "signoff", f"{name}.toml"))
    pending = [path]
    seen = set()
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        try:
            config = tomllib.load(open(need_file(path), "rb"))
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} is not TOML: {error}")
        include = config.get("include", [])
        for item in [include] if isinstance(include, str) else include:
            pending.append(os.path.join(project, item))
        yield path, config


def read_macro_limits(project, name):
    added = {}
    for path, config in read_configs(project, name):
        for macro, value in config.get("power", {}).get("macro_mw", {}).items():
            added[macro] = number(value, f"{path}: power.macro_mw.{macro}")
    return added


def read_power_goal(project, name):
    goals = [number(goal["max"], f"{path}: the goal on power_mw") for path, config in read_configs(project, name)
             for goal in config.get("goal", []) if goal.get("figure") == "power_mw" and "max" in goal]
    if len(goals) != 1:
        fail(f"the sign-off configuration of {name} sets {len(goals)} upper goals on power_mw, where one is expected")
    return goals[0]


# Liberty: pin directions, clock pins, and the kind of each cell

TOKEN = re.compile(r'\b(cell|pin|bus|pg_pin|ff|latch|memory|clock_gating_integrated_cell|direction|function|clock'
                   r'|clock_gate_enable_pin|clock_gate_test_pin)'
                   r'\s*(?:\(\s*"?([^")]*?)"?\s*\)|:\s*"?([^";]*?)"?\s*;)')
liberty_cache = {}


def read_liberty(path):
    if path in liberty_cache:
        return liberty_cache[path]
    print(f"power_report: reading {need_file(path)}")
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    cells = {}
    cell = pin = None
    for match in TOKEN.finditer(text):
        key, group, value = match.group(1), match.group(2), match.group(3)
        if key == "cell" and group is not None:
            cell = cells.setdefault(group, {"inputs": set(), "outputs": set(), "clocks": set(), "enables": set(),
                                            "tests": set(), "functions": {}, "kind": "logic"})
            pin = None
        elif cell is None:
            continue
        elif key in ("pin", "bus") and group is not None:
            pin = group
        elif key == "pg_pin" and group is not None:
            pin = None
        elif key in ("ff", "latch") and group is not None:
            cell["kind"] = "flop" if key == "ff" else "latch"
        elif key == "memory" and group is not None:
            cell["kind"] = "sram"
        elif key == "clock_gating_integrated_cell" and value is not None:
            cell["kind"] = "gate"
        elif pin is not None and value is not None:
            if key == "direction" and value == "input":
                cell["inputs"].add(pin)
            elif key == "direction" and value == "output":
                cell["outputs"].add(pin)
            elif key == "clock" and value == "true":
                cell["clocks"].add(pin)
            elif key == "clock_gate_enable_pin" and value == "true":
                cell["enables"].add(pin)
            elif key == "clock_gate_test_pin" and value == "true":
                cell["tests"].add(pin)
            elif key == "function":
                cell["functions"][pin] = value.replace(" ", "")

    # Buffers and inverters have one input and one output that follows it
    for cell in cells.values():
        if cell["kind"] == "logic" and len(cell["inputs"]) == 1 and len(cell["outputs"]) == 1:
            source = next(iter(cell["inputs"]))
            function = cell["functions"].get(next(iter(cell["outputs"])), "").strip("()")
            if function in (source, "!" + source, source + "'", f"!({source})"):
                cell["kind"] = "buffer"
    if not cells:
        fail(f"{path} holds no Liberty cell")
    liberty_cache[path] = (cells, text)
    return cells, text


def read_libraries(run):
    path = need_file(os.path.join(run, "power", "power.tcl"))
    match = re.search(r"set ::so::libs \[list ((?:\"[^\"]+\"\s*)+)\]", open(path).read())
    if not match:
        fail(f"{path} has no list of Liberty files (set ::so::libs)")
    cells = {}
    macro_texts = {}
    for library in re.findall(r"\"([^\"]+)\"", match.group(1)):
        found, text = read_liberty(library)
        for name, cell in found.items():
            cells.setdefault(name, cell)
            if cell["kind"] == "sram":
                macro_texts[name] = text
    return cells, macro_texts


def clock_pin_energy(name, text):
    # Energy in pJ of one rise and one fall at the clock pin, which must not vary with slew
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        fail(f"the Liberty of {name} is not in pF and V, so its energy is not in pJ")
    match = re.search(r"cell\s*\(\s*" + re.escape(name) + r"\s*\)\s*\{", text)
    if not match:
        fail(f"the Liberty of {name} has no cell group")
    body = text[match.end():]
    pin = re.search(r"pin\s*\(\s*(\w+)\s*\)\s*\{(?:(?!pin\s*\(|bus\s*\().)*?clock\s*:\s*true", body, re.S)
    if not pin:
        fail(f"the Liberty of {name} has no clock pin")
    depth, end = 1, pin.end()
    while depth and end < len(body):
        depth += {"{": 1, "}": -1}.get(body[end], 0)
        end += 1
    block = body[pin.start():end]
    energy = {}
    for edge in ("rise_power", "fall_power"):
        values = re.search(edge + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", block)
        if not values:
            fail(f"the Liberty of {name} gives no {edge} at its clock pin {pin.group(1)}")
        numbers = {float(value) for value in values.group(1).split(",")}
        if len(numbers) != 1:
            fail(f"the {edge} of {name} at {pin.group(1)} varies with slew, which this report does not model")
        energy[edge] = numbers.pop()
    return pin.group(1), energy["rise_power"], energy["fall_power"]


# Instance power table

def read_instances(run):
    path = need_file(os.path.join(run, "power", "instances.tsv"))
    print(f"power_report: reading {path}")
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path} lacks the columns {', '.join(missing)}")
        where = [header.index(column) for column in COLUMNS]
        for number_line, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header) or not line.endswith("\n"):
                fail(f"{path} line {number_line}: {len(fields)} fields, or no line end, where the header has "
                     f"{len(header)}")
            name, cell, internal, switching, leakage, total = (fields[index] for index in where)
            try:
                internal, switching, leakage, total = (float(value) * 1e3 for value in
                                                       (internal, switching, leakage, total))
            except ValueError:
                fail(f"{path} line {number_line}: a power that is not a number")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path} line {number_line}: a power that is not finite")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path} line {number_line}: the total is not the sum of its parts")
            rows.append((name, cell, internal, switching, leakage, total))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


# Activity of every pin: toggles a second and the share of time high

def read_activity(run):
    path = need_file(os.path.join(run, "activity", "activity.tcl"))
    print(f"power_report: reading {path}")
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()

    # The table ends with the loop that applies it, six lines long, so a file cut short lacks the loop
    for start, line in enumerate(lines):
        if line.startswith("foreach {objects setter}"):
            if len(lines) - start != 6 or lines[-1] != "}" or "::so::activity($name)" not in "".join(lines[start:]):
                fail(f"{path} line {start + 1}: the loop that applies the activity is not the expected six lines")
            lines = lines[:start]
            break
    else:
        fail(f"{path} ends without the loop that applies the activity, so it may be cut short")
    for number_line, line in enumerate(lines, 1):
        match = pattern.match(line)
        if not match:
            fail(f"{path} line {number_line} cannot be read: {line.strip()[:100]!r}")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError:
            fail(f"{path} line {number_line}: an activity that is not a number")
        activity[match.group(1).replace("\\[", "[").replace("\\]", "]")] = (rate, duty)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


# Flat netlist: the nets on every pin of every instance

def read_netlist(run, cells):
    path = need_file(os.path.join(run, "layout", "final.v"))
    print(f"power_report: reading {path}")
    text = open(path).read()
    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    instances = {}
    ports = {"input": set(), "output": set()}
    token = re.compile(r"\\\S+|\.\w+|[(){},]|[^\s(){},\\]+")
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith(("module", "wire")):
            continue
        if statement.startswith(("input", "output")):
            match = re.match(r"(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not match:
                fail(f"{path}: cannot read the port declaration {statement[:80]!r}")
            kind, high, low, name = match.groups()
            if high is None:
                ports[kind].add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[kind].add(f"{name}[{bit}]")
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
            if not match:
                fail(f"{path}: cannot read {statement[:80]!r}")
            left, right = (net.lstrip("\\") for net in match.groups())
            if "'" not in right:
                parent[find(left)] = find(right)
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"{path}: cannot read {statement[:80]!r}")
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        if master not in cells:
            fail(f"{path}: {name} is a {master}, which no Liberty file of the run defines")
        pins = []
        parts = token.findall(body)
        index = 0
        while index < len(parts):
            if not parts[index].startswith(".") or index + 1 >= len(parts) or parts[index + 1] != "(":
                fail(f"{path}: cannot read the pins of {name} near {' '.join(parts[index:index + 4])!r}")
            pin, index = parts[index][1:], index + 2
            nets = []
            while index < len(parts) and parts[index] != ")":
                if parts[index] not in ("{", "}", ","):
                    net = parts[index].lstrip("\\")
                    if ":" in net and "[" in net:
                        fail(f"{path}: {name}.{pin} is connected to a bus slice {net}, which is not read")
                    if "'" not in net:
                        nets.append(net)
                index += 1
            index += 1
            if index < len(parts) and parts[index] == ",":
                index += 1
            cell = cells[master]
            if pin in cell["outputs"]:
                pins.append((pin, "output", nets))
            elif pin in cell["inputs"]:
                pins.append((pin, "input", nets))
            else:
                fail(f"{path}: {name} connects the pin {pin}, which the Liberty of {master} lacks")
        instances[name] = (master, pins)
    if not instances:
        fail(f"{path} holds no instance")

    # Drivers and loads of each net, with assigns merged
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    clock_pins = []
    clock_nets = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, direction, nets in pins:
            for net in nets:
                net = find(net)
                if direction == "output":
                    drivers[net].append(name)
                    outputs[name].append(net)
                else:
                    loads[net].append(name)
                    inputs[name].append(net)
                    if pin in cells[master]["clocks"]:
                        clock_pins.append(net)
                        clock_nets[name].append(net)
    return {"instances": instances, "drivers": drivers, "loads": loads, "outputs": outputs, "inputs": inputs,
            "clock_pins": clock_pins, "clock_nets": clock_nets, "ports": {find(port) for port in ports["input"]}}


def clock_tree(netlist, cells):
    # Buffers and inverters met walking back from every clock pin; a clock gate or a port ends the walk
    tree = set()
    pending = list(netlist["clock_pins"])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for driver in netlist["drivers"].get(net, []):
            if cells[netlist["instances"][driver][0]]["kind"] == "buffer" and driver not in tree:
                tree.add(driver)
                pending.extend(netlist["inputs"][driver])
    return tree


def clock_sources(netlist, cells):
    # Walk back from a clock net through buffers and inverters to the clock gate, port or cell that drives it
    found = {}

    def source(net):
        path = []
        while net not in found:
            if net in path:
                fail(f"the clock net {net} lies on a loop of buffers")
            path.append(net)
            drivers = netlist["drivers"].get(net, [])
            if len(drivers) > 1:
                fail(f"the clock net {net} has {len(drivers)} drivers")
            if not drivers:
                result = ("port" if net in netlist["ports"] else "undriven", net)
                break
            driver = drivers[0]
            kind = cells[netlist["instances"][driver][0]]["kind"]
            if kind != "buffer":
                result = (kind, driver)
                break
            net = netlist["inputs"][driver][0]
        else:
            result = found[net]
        for net in path:
            found[net] = result
        return result

    return source


def named_unit(name):
    for unit, _, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    if name.startswith("u_"):
        fail(f"the instance {name} lies in no unit of the report's table")
    return None


def vote(counts):
    return min(counts, key=lambda unit: (-counts[unit], UNIT_ORDER[unit]))


def spread(netlist, named, unnamed, forward):
    # Breadth-first from the named cells, one cell stage a level, through unnamed cells only
    near, far = ("loads", "drivers") if forward else ("drivers", "loads")
    ahead, behind = ("outputs", "inputs") if forward else ("inputs", "outputs")
    label = {}
    level = []
    for cell in sorted(unnamed):
        counts = collections.Counter(named[other] for net in netlist[ahead][cell]
                                     for other in netlist[near].get(net, []) if other in named)
        if counts:
            label[cell] = vote(counts)
            level.append(cell)
    while level:
        previous = set(level)
        candidates = sorted({other for cell in level for net in netlist[behind][cell]
                             for other in netlist[far].get(net, []) if other in unnamed and other not in label})
        level = []
        for cell in candidates:
            counts = collections.Counter(label[other] for net in netlist[ahead][cell]
                                         for other in netlist[near].get(net, []) if other in previous)
            label[cell] = vote(counts)
            level.append(cell)
    return label


# One run: its classes and, for the detailed run, its units

def analyse(run, report, project):
    name = report["name"]
    figures = report["figures"]
    cells, macro_texts = read_libraries(run)
    rows = read_instances(run)
    activity = read_activity(run)
    netlist = read_netlist(run, cells)
    tree = clock_tree(netlist, cells)
    limits = read_macro_limits(project, name)

    # Find the clock gates of the SRAMs, by what they drive and by name
    known = netlist["instances"]
    source = clock_sources(netlist, cells)
    sram_gates = collections.defaultdict(list)
    for instance, (master, _) in known.items():
        if cells[master]["kind"] != "sram":
            continue
        nets = netlist["clock_nets"][instance]
        if len(nets) != 1:
            fail(f"{run}: the SRAM {instance} has {len(nets)} nets on its clock pins, where one is expected")
        kind, driver = source(nets[0])
        if kind == "gate":
            sram_gates[driver].append(instance)
        elif kind != "port":
            fail(f"{run}: the clock pin of the SRAM {instance} is driven by {driver} ({kind}), not by a clock "
                 f"port or a clock gate")
    for instance in fnmatch.filter(known, SRAM_GATE):
        if cells[known[instance][0]]["kind"] == "gate" and instance not in sram_gates:
            fail(f"{run}: {instance} is named as an SRAM clock gate but drives no SRAM clock pin")

    # Class of every instance
    classes = {}
    for instance, master, *_ in rows:
        if instance not in known:
            classes[instance] = "physical"
            continue
        if known[instance][0] != master:
            fail(f"{run}: {instance} is a {master} in the power table and a {known[instance][0]} in the netlist")
        kind = cells[master]["kind"]
        if kind == "buffer":
            kind = "clock buffer" if instance in tree else "logic"
        elif kind == "gate" and instance in sram_gates:
            kind = "sram gate"
        classes[instance] = kind
    physical = [row for row in rows if classes[row[0]] == "physical"]
    if any(row[5] != 0.0 for row in physical):
        fail(f"{run}: {sum(row[5] != 0 for row in physical)} instances carry power but are not in the netlist")
    missing = set(known) - {row[0] for row in rows}
    if missing:
        fail(f"{run}: {len(missing)} netlist instances have no power row, {sorted(missing)[0]} first")

    # SRAMs: their Liberty power, the limits' addition and the clock-pin energy
    srams = [row for row in rows if classes[row[0]] == "sram"]
    if not srams:
        fail(f"{run}: no SRAM in the power table")
    added = {}
    energy = {}
    for row in srams:
        if row[1] not in limits:
            fail(f"the limits of {name} give no power.macro_mw for {row[1]}")
        added[row[0]] = limits[row[1]]
        if row[1] not in energy:
            energy[row[1]] = clock_pin_energy(row[1], macro_texts[row[1]])
    clock_pin_mw = {}
    for row in srams:
        pin, rise, fall = energy[row[1]]
        key = f"{row[0]}.{pin}"
        if key not in activity:
            fail(f"{run}: no activity for the SRAM clock pin {key}")
        clock_pin_mw[row[0]] = activity[key][0] / 2 * (rise + fall) * 1e-12 * 1e3
        if clock_pin_mw[row[0]] > row[2] + TOLERANCE_MW:
            fail(f"{run}: the clock pin of {row[0]} alone takes more than its internal power")

    # Sums by class, checked against the command's figures
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for instance, master, *power in rows:
        entry = sums[classes[instance]]
        entry[0] += 1
        for index, value in enumerate(power):
            entry[index + 1] += value
    total = [sum(row[index] for row in rows) for index in (2, 3, 4, 5)]
    added_mw = sum(added.values())
    checks = (
        ("internal_power_mw", total[0]),
        ("switching_power_mw", total[1]),
        ("leakage_power_mw", total[2]),
        ("power_mw", total[3] + added_mw),
        ("macro_power_mw", sums["sram"][4] + added_mw),
        ("clock_power_mw", sums["clock buffer"][4] + sums["gate"][4] + sums["sram gate"][4]),
        ("sequential_power_mw", sums["flop"][4] + sums["latch"][4]),
        ("combinational_power_mw", sums["logic"][4]),
        ("pad_power_mw", 0.0),
    )
    for figure, value in checks:
        if not close(value, figures[figure]):
            fail(f"{run}: the parts sum to {value:.4f} mW, and the command's {figure} is {figures[figure]:.4f} mW")
    shown = ("sram", "clock buffer", "gate", "sram gate", "flop", "latch", "logic", "physical")
    stray = sorted(key for key in sums if key not in shown)
    if stray:
        fail(f"{run}: cells of the class {stray[0]} fall in no row of the class table")
    if not close(sum(sums[key][4] for key in shown) + added_mw, figures["power_mw"]):
        fail(f"{run}: the class rows do not add up to power_mw")
    print(f"power_report: {name}: {len(rows)} instances, {len(srams)} SRAMs, {len(sram_gates)} SRAM clock gates, "
          f"every class sum equals the command's figure within {TOLERANCE_MW} mW")
    result = {"rows": rows, "classes": classes, "sums": sums, "srams": srams, "added": added,
              "clock_pin_mw": clock_pin_mw, "clock_energy": energy, "sram_gates": sram_gates,
              "clock_rate": {row[0]: activity[f"{row[0]}.{energy[row[1]][0]}"][0] for row in srams}}
    if name not in DETAILS:
        return result

    # Units: by name, the clock tree, then the rule for the cells that carry no unit name
    named = {}
    for instance in known:
        unit = named_unit(instance)
        if unit is None and instance in tree:
            unit = CLOCK_TREE
        if unit is not None:
            named[instance] = unit
    unnamed = set(known) - set(named)
    print(f"power_report: {name}: {len(named)} instances named by unit, {len(unnamed)} attributed by the rule")
    ahead = spread(netlist, named, unnamed, True)
    behind = spread(netlist, named, unnamed, False)
    units = {}
    how = {}
    for instance in known:
        if instance in named:
            units[instance], how[instance] = named[instance], "named"
        elif instance in ahead:
            units[instance], how[instance] = ahead[instance], "forward"
        elif instance in behind:
            units[instance], how[instance] = behind[instance], "backward"
        else:
            units[instance], how[instance] = None, "none"

    # Enable duty of every SRAM
    duty = {}
    for row in srams:
        pins = {}
        for pin in (CHIP_ENABLE, WRITE_ENABLE):
            if pin not in cells[row[1]]["inputs"]:
                fail(f"the Liberty of {row[1]} has no input {pin}")
            key = f"{row[0]}.{pin}"
            if key not in activity:
                fail(f"{run}: no activity for {key}")
            pins[pin] = activity[key]
        duty[row[0]] = pins

    # Enable and test-enable duty of every clock gate, whose clock must come from a port
    gates = {}
    chained = 0
    test_duty = 0.0
    gap = 0.0
    for instance, (master, _) in known.items():
        cell = cells[master]
        if cell["kind"] != "gate":
            continue
        if len(cell["enables"]) != 1 or len(cell["tests"]) > 1:
            fail(f"the Liberty of {master} marks {len(cell['enables'])} enable and {len(cell['tests'])} test pins")
        if len(cell["clocks"]) != 1 or len(cell["outputs"]) != 1:
            fail(f"the Liberty of {master} marks {len(cell['clocks'])} clock and {len(cell['outputs'])} output pins")
        for pin in cell["enables"] | cell["tests"] | cell["clocks"] | cell["outputs"]:
            if f"{instance}.{pin}" not in activity:
                fail(f"{run}: no activity for the clock gate pin {instance}.{pin}")
        gates[instance] = activity[f"{instance}.{next(iter(cell['enables']))}"][1]
        for pin in cell["tests"]:
            test_duty = max(test_duty, activity[f"{instance}.{pin}"][1])

        # Compare the enable duty with the share of clock edges that the gate passes
        edges = activity[f"{instance}.{next(iter(cell['clocks']))}"][0]
        if edges > 0:
            gap = max(gap, abs(gates[instance] - activity[f"{instance}.{next(iter(cell['outputs']))}"][0] / edges))
        nets = netlist["clock_nets"][instance]
        if len(nets) != 1:
            fail(f"{run}: the clock gate {instance} has {len(nets)} nets on its clock pins")
        kind, driver = source(nets[0])
        chained += kind == "gate"
        for _ in range(len(known)):
            if kind != "gate":
                break
            kind, driver = source(netlist["clock_nets"][driver][0])
        if kind != "port":
            fail(f"{run}: the clock of the gate {instance} comes from {driver} ({kind}), not from a clock port")

    # Flops behind a clock gate, by unit, with the enable duty of their gate; spare flops have a tied clock
    gating = collections.defaultdict(lambda: [0, 0, 0.0, set()])
    tied = collections.Counter()
    for instance, (master, _) in known.items():
        if cells[master]["kind"] != "flop":
            continue
        nets = netlist["clock_nets"][instance]
        if len(nets) != 1:
            fail(f"{run}: the flop {instance} has {len(nets)} nets on its clock pins, where one is expected")
        kind, driver = source(nets[0])
        if kind == "logic" and not netlist["inputs"][driver]:
            tied[units[instance]] += 1
            continue
        entry = gating[units[instance]]
        entry[0] += 1
        if kind == "gate":
            entry[1] += 1
            entry[2] += gates[driver]
            entry[3].add(driver)
        elif kind != "port":
            fail(f"{run}: the clock pin of the flop {instance} is driven by {driver} ({kind}), not by a clock port "
                 f"or a clock gate")
    flops = sum(entry[0] for entry in gating.values())
    gated = sum(entry[1] for entry in gating.values())
    print(f"power_report: {name}: {gated:,} of {flops:,} clocked flops behind {len(gates)} clock gates, "
          f"{sum(tied.values())} flops with a tied clock")
    result.update(units=units, how=how, duty=duty, gates=gates, gating=gating, chained=chained,
                  test_duty=test_duty, tied=tied, gap=gap)
    return result


# Document

def paragraph(*sentences, indent=""):
    text = " ".join(sentence for sentence in sentences if sentence)
    return textwrap.wrap(text, 100, initial_indent=indent, subsequent_indent=" " * len(indent),
                         break_on_hyphens=False, break_long_words=False) + [""]


def heading(title):
    return [title, "=" * len(title), ""]


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            marker = "   * -" if index == 0 else "     -"
            lines.append(f"{marker} {cell}" if str(cell) else marker)
    return lines + [""]


def mw(value):
    return f"{value:.3f}"


def percent(value, whole):
    return f"{100.0 * value / whole:.1f}%"


def signed(value):
    return f"{value:+.3f}"


def write_document(path, reports, results, revisions, goal=None):
    names = [name for name, _ in revisions]
    labels = dict(revisions)
    details = [name for name in DETAILS if name in labels][-2:]
    multi = len(details) > 1
    title = " and ".join(labels[name] for name in details)
    detail = reports[details[0]]
    found = results[details[0]]
    figures = detail["figures"]
    first = found["srams"][0]
    sram = first[1]
    pin, rise, fall = found["clock_energy"][sram]
    limit_each = found["added"][first[0]]
    run_names = [os.path.basename(os.path.normpath(reports[name]["path"])) for name in names]
    folders = sorted({os.path.dirname(os.path.normpath(reports[name]["path"])) or "." for name in names})
    workload, mode, corner = detail["workload"]
    period = figures["period_clk_core_ns"]
    faster = "".join(f", {reports[name]['figures']['period_clk_core_ns']:g} ns in {labels[name]}" for name in names
                     if not math.isclose(reports[name]["figures"]["period_clk_core_ns"], period))

    def columns(header):
        return [f"{header}, {labels[name]}" for name in details] if multi else [header]

    lines = [".. Generated by scripts/power_report.py (make power-report) from the sign-off runs",
             f"   {', '.join(run_names)} in {', '.join(folders)}.",
             "   Do not edit by hand: make power-report writes it again.", "",
             "========================", "Kemnay-TSU power figures", "========================", ""]

    # What the command computes
    lines += heading("Design")
    lines += paragraph(
        f"The sign-off power check analyzes the final netlist of each revision with its extracted parasitics,",
        f"at corner {corner} in mode {mode}, with the activity of every pin from the testbench's workload run",
        f"({workload}) at the signed-off clk_core period ({period:g} ns{faster}). Glitches are not counted. The",
        f"figures here come from the sign-off runs {', '.join(run_names[:-1])} and {run_names[-1]}.")
    lines += paragraph(
        f"The figure power_mw holds more than the Liberty power of the netlist. To each {sram} instance the",
        f"command adds the power that the sign-off limits give for it ({limit_each:.1f} mW,",
        f"``power.macro_mw.{sram}``). The addition comes on top of what the SRAM's Liberty charges:",
        f"{rise:g} pJ at every rising and {fall:g} pJ at every falling edge of its clock pin ``{pin}``, whether",
        f"or not the SRAM is enabled, a little energy at its other pins, the switching of its outputs and",
        f"{first[4] * 1e3:.1f} uW of leakage. Each SRAM therefore counts about {first[5] + limit_each:.1f} mW",
        f"in power_mw, of which {limit_each:.1f} mW is the limits' figure. The internal, switching and",
        f"leakage figures hold the Liberty power alone, so they add up to power_mw less the addition.")
    gated_srams = {name: sum(len(srams) for srams in results[name]["sram_gates"].values()) for name in names}
    if any(gated_srams.values()):
        lines += paragraph(
            "The SRAMs with a clock gate of their own (" +
            " and ".join(f"{count} of {len(results[name]['srams'])} in {labels[name]}"
                         for name, count in gated_srams.items() if count) +
            ") take their clock through it, and the gate passes clock edges only while its enable is high.",
            "Their clock pins then see fewer edges than clk_core, and their clock-pin power falls with them.")
    lines += paragraph(
        "The static IR-drop check takes the current of every instance from the same power, the addition",
        "included, so the IR-drop figure rests on it too. The SRAM Liberty has a typical corner only, so every",
        "power and IR-drop figure here is an estimate.")
    partial = [labels[name] for name in names if reports[name]["partial"]]
    if partial:
        lines += paragraph(
            f"The run of {' and '.join(partial)} is a partial sign-off run without the IR-drop check, so its",
            "IR-drop figures are missing.")

    # Parts of power_mw, every revision
    lines += heading("What power_mw holds")
    lines += paragraph(
        "The SRAMs' clock-pin power is their Liberty clock-pin energy times the clock-pin activity of the",
        "workload run. The rest of their internal power is that of their other pins. Figures in mW:")
    rows = []
    for name, label in revisions:
        result = results[name]
        srams = result["srams"]
        clock = sum(result["clock_pin_mw"].values())
        cells = sum(row[5] for row in result["rows"]) - sum(row[5] for row in srams)
        rows.append([label, len(srams), mw(clock), mw(sum(row[2] for row in srams) - clock),
                     mw(sum(row[3] for row in srams)), mw(sum(row[4] for row in srams)),
                     mw(sum(result["added"].values())), mw(cells), mw(reports[name]["figures"]["power_mw"])])
    lines += table(["Revision", "SRAMs", "SRAM clock pins", "SRAM other pins", "SRAM switching", "SRAM leakage",
                    "Added by the limits", "Standard cells", "power_mw"], rows, [12, 8, 11, 11, 11, 11, 12, 12, 12])
    lines += paragraph(
        "The command's own figures follow, in mW. The macro figure holds the SRAMs' Liberty power and the",
        "limits' addition, and the clock figure holds the clock buffers and the clock gates. The sequential,",
        "combinational, clock and macro figures add up to power_mw, and so do the internal, switching and",
        "leakage figures with the addition.")
    rows = []
    for name, label in revisions:
        values = reports[name]["figures"]
        rails = ", ".join(f"{rail} {drop:.2f}%" for rail, drop, *_ in reports[name]["rails"])
        drop = "not run" if values["ir_drop_pct"] is None else \
            f"{values['ir_drop_pct']:.2f}% ({values['ir_drop_mv']:.1f} mV), {rails}"
        rows.append([label, mw(values["power_mw"]), mw(values["macro_power_mw"]), mw(values["clock_power_mw"]),
                     mw(values["sequential_power_mw"]), mw(values["combinational_power_mw"]),
                     mw(values["internal_power_mw"]), mw(values["switching_power_mw"]),
                     mw(values["leakage_power_mw"]), drop])
    lines += table(["Revision", "Power", "Macro", "Clock", "Sequential", "Combinational", "Internal", "Switching",
                    "Leakage", "Static IR drop: worst rail, each rail"], rows, [10, 9, 9, 8, 9, 9, 9, 9, 8, 20])
    lines += paragraph(
        f"The IR-drop limit is {next(reports[name]['rails'] for name in names if reports[name]['rails'])[0][2]:g}%"
        " a rail. The workload run lasts",
        ", ".join(f"{reports[name]['figures']['workload_ns']:,.0f} ns in {label}" for name, label in revisions[:-1]),
        f"and {reports[names[-1]]['figures']['workload_ns']:,.0f} ns in {labels[names[-1]]}.")

    # Cell classes of the detailed runs
    sram_gate_row = multi or any(results[name]["sums"]["sram gate"][0] for name in details)

    def class_entries(name):
        result = results[name]
        values = reports[name]["figures"]
        sums = result["sums"]
        sequential = [sums["flop"][index] + sums["latch"][index] for index in range(5)]
        clock = f"clock {mw(values['clock_power_mw'])}"
        entries = [("SRAMs, Liberty", sums["sram"], ""),
                   ("SRAMs, added by the limits", [len(result["srams"]), None, None, None,
                                                   sum(result["added"].values())],
                    f"macro {mw(values['macro_power_mw'])}"),
                   ("clock buffers", sums["clock buffer"], ""),
                   ("clock gates", sums["gate"], "" if sram_gate_row else clock)]
        if sram_gate_row:
            entries.append(("SRAM clock gates", sums["sram gate"], clock))
        entries += [("flops and latches", sequential, f"sequential {mw(values['sequential_power_mw'])}"),
                    ("logic", sums["logic"], f"combinational {mw(values['combinational_power_mw'])}"),
                    ("all", [sum(entry[0] for key, entry in sums.items() if key != "physical"),
                             values["internal_power_mw"], values["switching_power_mw"], values["leakage_power_mw"],
                             values["power_mw"]], f"power {mw(values['power_mw'])}")]
        return entries

    lines += heading(f"{title} by cell class")
    lines += paragraph(
        "Each class is taken from the netlist and the Liberty of the run. Clock buffers are the buffers and",
        "inverters between a clock port and a clock pin. Flops include the scan flops, the spare flops and the",
        "reset synchronizers. Logic includes the hold and repair buffers and the tie cells." +
        (" The SRAM clock gates are the clock gates that drive an SRAM clock pin, directly or through clock"
         " buffers, and the clock gates row holds the others." if sram_gate_row else ""),
        "Figures in mW:" if not multi else
        f"The difference is that of the total, {labels[details[1]]} less {labels[details[0]]}. Figures in mW:")
    entries = {name: class_entries(name) for name in details}
    rows = []
    for index, (label, _, _) in enumerate(entries[details[0]]):
        picked = [entries[name][index] for name in details]
        if not multi:
            entry, figure = picked[0][1], picked[0][2]
            power = reports[details[0]]["figures"]["power_mw"]
            rows.append([label, f"{entry[0]:,}"] + [mw(value) if value is not None else "" for value in entry[1:]]
                        + ["100.0%" if label == "all" else percent(entry[4], power), figure])
            continue
        row = [label] + [f"{item[1][0]:,}" for item in picked]
        for part in range(1, 5):
            row += [mw(item[1][part]) if item[1][part] is not None else "" for item in picked]
        row += [signed(picked[1][1][4] - picked[0][1][4])] + [item[2] for item in picked]
        rows.append(row)
    if multi:
        header = ["Class"] + columns("Cells") + columns("Internal") + columns("Switching") + columns("Leakage") + \
            columns("Total") + ["Difference"] + columns("Command's figure")
        widths = [16] + [7] * 10 + [7] + [12] * 2
    else:
        header = ["Class", "Cells", "Internal", "Switching", "Leakage", "Total", "Share", "Command's figure"]
        widths = [20, 9, 10, 10, 10, 10, 8, 23]
    lines += table(header, rows, widths)
    physical = {results[name]["sums"]["physical"][0] for name in details}
    latches = [results[name]["sums"]["latch"][0] for name in details]
    lines += paragraph(
        f"The {' and '.join(f'{count:,}' for count in sorted(physical))} tap, fill and decap cells carry no power"
        " in the analysis." if len(physical) == 1 else
        "The " + " and ".join(f"{results[name]['sums']['physical'][0]:,} of {labels[name]}" for name in details) +
        " tap, fill and decap cells carry no power in the analysis.",
        "The design has no latch." if not any(latches) else
        " ".join(f"{count:,} of the sequential cells of {labels[name]} are latches." for name, count in
                 zip(details, latches)))

    # Leakage by threshold voltage
    def threshold_entries(name):
        result = results[name]
        vt = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for instance, master, internal, switching, leakage, total in result["rows"]:
            if result["classes"][instance] in ("physical", "sram"):
                continue
            match = re.search(r"_(R|L|SL)$", master)
            if not match:
                fail(f"{master} has no threshold-voltage suffix (_R, _L or _SL)")
            entry = vt[match.group(1)]
            entry[0] += 1
            entry[1] += leakage
            entry[2] += total
        leakage_cells = sum(entry[1] for entry in vt.values())
        entries = [(label, f"{vt[suffix][0]:,}", vt[suffix][1], percent(vt[suffix][1], leakage_cells),
                    vt[suffix][2]) for suffix, label in VT_NAMES]
        entries.append(("SRAMs", len(result["srams"]), result["sums"]["sram"][3], "", result["sums"]["sram"][4]))
        entries.append(("all", "", reports[name]["figures"]["leakage_power_mw"], "", None))
        return entries

    entries = {name: threshold_entries(name) for name in details}
    rows = []
    for index, entry in enumerate(entries[details[0]]):
        picked = [entries[name][index] for name in details]
        if not multi:
            rows.append([entry[0], entry[1], mw(entry[2]), entry[3], mw(entry[4]) if entry[4] is not None else ""])
            continue
        rows.append([entry[0]] + [item[1] for item in picked] + [mw(item[2]) for item in picked] +
                    [signed(picked[1][2] - picked[0][2])] +
                    [mw(item[4]) if item[4] is not None else "" for item in picked])
    lines += paragraph(
        "Leakage by threshold voltage follows, with the standard cells taken by the suffix of their cell name",
        "(_R, _L, _SL). Figures in mW:")
    if multi:
        lines += table(["Threshold voltage"] + columns("Cells") + columns("Leakage") + ["Difference"] +
                       columns("Total power"), rows, [16, 10, 10, 10, 10, 10, 12, 12])
    else:
        lines += table(["Threshold voltage", "Cells", "Leakage", "Share of standard-cell leakage", "Total power"],
                       rows, [22, 12, 14, 26, 14])

    # Units of the detailed runs
    def unit_entries(name):
        result = results[name]
        power = reports[name]["figures"]["power_mw"]
        by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        rule = collections.Counter()
        rule_mw = collections.defaultdict(float)
        for instance, master, internal, switching, leakage, total in result["rows"]:
            kind = result["classes"][instance]
            if kind == "physical":
                continue
            entry = by_unit[result["units"][instance]]
            if kind == "sram":
                entry[0] += total
                entry[1] += result["added"][instance]
            elif result["how"][instance] == "named":
                entry[2] += total
            else:
                entry[3] += total
                rule[result["how"][instance]] += 1
                rule_mw[result["how"][instance]] += total
        grand = sum(sum(entry) for entry in by_unit.values())
        if not close(grand, power):
            fail(f"{name}: the units sum to {grand:.4f} mW, and the command's power_mw is {power:.4f}")
        return by_unit, rule, rule_mw, grand

    units = {name: unit_entries(name) for name in details}
    lines += heading(f"{title} by unit")
    lines += paragraph(
        f"The units are the modules of the specification, section Derivative tsu_l4p, and the units of the",
        "data path, the register block and the reset synchronizers beside them. A cell whose hierarchical",
        "name lies in a unit (every register, clock gate and SRAM, and a few tie and logic cells) belongs to",
        "that unit. The clock tree holds the clock buffers, and the clock gates stay in their units.")
    lines += paragraph(
        "Synthesis and the repair steps of the layout leave most logic cells without a hierarchical name",
        "(``_123_``, ``rebuffer*``, ``hold*``, ``eco_hold*``, ``port_buffer*``). Each of them takes a unit by",
        "the following rule, from the netlist connectivity alone.")
    lines += paragraph(
        "The cell takes the unit of the nearest named cells (registers, clock gates, SRAMs, clock buffers or",
        "spare cells) that its output reaches through cells without a unit name, counted in cell stages.",
        indent="#. ")[:-1]
    lines += paragraph(
        "Where several named cells lie at that distance, every input pin reached at that distance votes: a",
        "pin of a named cell for the cell's unit, and a pin of an unnamed cell for the unit that this rule",
        "gave that cell. The unit with the most votes wins.", indent="#. ")[:-1]
    lines += paragraph("A tie goes to the unit listed first in the table below.", indent="#. ")[:-1]
    lines += paragraph(
        "A cell whose output reaches no named cell, such as the last buffer before an output port, takes the",
        "unit of the nearest named cells that drive its inputs, by the same votes.", indent="#. ")
    sentences = []
    for name in details:
        by_unit, rule, rule_mw, grand = units[name]
        power = reports[name]["figures"]["power_mw"]
        standard = sum(row[5] for row in results[name]["rows"]) - results[name]["sums"]["sram"][4]
        ruled = rule_mw["forward"] + rule_mw["backward"] + rule_mw["none"]
        sentences += [
            f"In {labels[name]} the rule" if multi else "The rule",
            f"attributes {sum(rule.values()):,} cells, {mw(ruled)} mW in all, which is",
            f"{percent(ruled, standard)} of the {mw(standard)} mW of the standard cells and",
            f"{percent(ruled, power)} of power_mw. Of these, {rule['forward']:,} cells",
            f"({mw(rule_mw['forward'])} mW) take the unit of their fan-out and {rule['backward']:,}",
            f"({mw(rule_mw['backward'])} mW) that of their fan-in." +
            (f" The other {rule['none']:,} ({mw(rule_mw['none'])} mW) reach no named cell either way and are"
             " listed as no unit." if rule["none"] else "")]
    sentences += [
        "The front end's logic outside its units, a row of the specification's size table, goes by this rule",
        "to the units that it feeds, so that row holds no power here."]
    if multi:
        sentences += [
            f"Each total holds the SRAMs' Liberty power and the limits' {limit_each:.1f} mW an SRAM, and the",
            f"difference is that of the totals, {labels[details[1]]} less {labels[details[0]]}."]
    lines += paragraph(*sentences, "Figures in mW:")
    listed = [unit for unit, _, _ in UNITS] + ([None] if any(None in units[name][0] for name in details) else [])
    rows = []
    for unit in listed:
        instance = next((text for name, text, _ in UNITS if name == unit), "reaches no named cell")
        picked = [units[name][0].get(unit, [0.0] * 4) for name in details]
        if not multi:
            entry = picked[0]
            power = reports[details[0]]["figures"]["power_mw"]
            if unit is None:
                rows.append(["no unit", instance, "", "", "", mw(entry[3]), mw(sum(entry)),
                             percent(sum(entry), power)])
            else:
                rows.append([unit, instance, mw(entry[0]), mw(entry[1]), mw(entry[2]), mw(entry[3]),
                             mw(sum(entry)), percent(sum(entry), power)])
            continue
        row = [unit or "no unit", instance]
        for entry in picked:
            row += [mw(entry[0]), mw(entry[2]), mw(entry[3]), mw(sum(entry))]
        rows.append(row + [signed(sum(picked[1]) - sum(picked[0]))])
    if multi:
        row = ["all", ""]
        for name in details:
            by_unit, _, _, grand = units[name]
            row += [mw(results[name]["sums"]["sram"][4]), mw(sum(entry[2] for entry in by_unit.values())),
                    mw(sum(entry[3] for entry in by_unit.values())), mw(grand)]
        rows.append(row + [signed(units[details[1]][3] - units[details[0]][3])])
        header = ["Unit", "Instance"]
        for name in details:
            header += [f"SRAMs, Liberty, {labels[name]}", f"Named cells, {labels[name]}",
                       f"Logic by the rule, {labels[name]}", f"Total, {labels[name]}"]
        lines += table(header + ["Difference"], rows, [18, 16] + [7] * 8 + [8])
    else:
        by_unit, _, _, grand = units[details[0]]
        rows.append(["all", "", mw(found["sums"]["sram"][4]), mw(sum(found["added"].values())),
                     mw(sum(entry[2] for entry in by_unit.values())),
                     mw(sum(entry[3] for entry in by_unit.values())), mw(grand), "100.0%"])
        lines += table(["Unit", "Instance", "SRAMs, Liberty", "SRAMs, added", "Named cells", "Logic by the rule",
                        "Total", "Share"], rows, [24, 22, 9, 9, 9, 9, 9, 8])

    # Enable duty of the SRAMs
    lines += heading(f"{title} SRAMs")
    if not multi:
        lines += paragraph(
            "The duty of a pin is the share of the workload run in which it is high, from the activity that the",
            f"power analysis read. An SRAM is enabled while ``{CHIP_ENABLE}`` is high and writes while",
            f"``{WRITE_ENABLE}`` is high as well. Because the Liberty charges its clock-pin energy at every edge,",
            "an SRAM's power hardly follows its enable duty. Figures in mW:")
        rows = []
        for instance, master, internal, switching, leakage, total in sorted(found["srams"]):
            duty = found["duty"][instance]
            clock = found["clock_pin_mw"][instance]
            rows.append([f"``{instance}``", found["units"][instance].split(",")[0],
                         f"{100 * duty[CHIP_ENABLE][1]:.1f}%", f"{100 * duty[WRITE_ENABLE][1]:.1f}%", mw(clock),
                         mw(internal - clock), mw(switching), mw(leakage), mw(found["added"][instance]),
                         mw(total + found["added"][instance])])
        lines += table(["SRAM instance", "Unit", f"{CHIP_ENABLE} duty", f"{WRITE_ENABLE} duty", "Clock pin",
                        "Other pins", "Switching", "Leakage", "Added", "Total"], rows,
                       [30, 10, 7, 7, 7, 7, 7, 7, 6, 7])
    else:
        instances = [sorted(row[0] for row in results[name]["srams"]) for name in details]
        if instances[0] != instances[1]:
            fail(f"the SRAM instances of {' and '.join(labels[name] for name in details)} differ: "
                 f"{sorted(set(instances[0]) ^ set(instances[1]))[0]} is in one only")

        # Total of each SRAM with its share of its own clock gate
        totals = {}
        for name in details:
            result = results[name]
            power = {row[0]: row[5] for row in result["rows"]}
            totals[name] = {row[0]: row[5] + result["added"][row[0]] for row in result["srams"]}
            for gate, srams in result["sram_gates"].items():
                for instance in srams:
                    totals[name][instance] += power[gate] / len(srams)
        lines += paragraph(
            "The duty of a pin is the share of the workload run in which it is high, from the activity that the",
            f"power analysis read. An SRAM is enabled while ``{CHIP_ENABLE}`` is high and writes while",
            f"``{WRITE_ENABLE}`` is high as well. The clock-pin activity is given in transitions a clk_core cycle,",
            f"so a clock pin that follows clk_core makes 2 and a pin that is clocked only in enabled cycles makes",
            f"about twice the {CHIP_ENABLE} duty. The Liberty charges the clock-pin energy at every edge that",
            "reaches the pin. The total holds the SRAM's Liberty power, the limits' addition and, where the SRAM",
            "has a clock gate of its own, that gate's power, and the difference is that of the totals,",
            f"{labels[details[1]]} less {labels[details[0]]}. Figures in mW:")
        rows = []
        for instance in instances[0]:
            row = [f"``{instance}``", found["units"][instance].split(",")[0]]
            for pin in (CHIP_ENABLE, WRITE_ENABLE):
                row += [f"{100 * results[name]['duty'][instance][pin][1]:.1f}%" for name in details]
            for name in details:
                cycle = reports[name]["figures"]["period_clk_core_ns"] * 1e-9
                row.append(f"{results[name]['clock_rate'][instance] * cycle:.3f}")
            row += [mw(results[name]["clock_pin_mw"][instance]) for name in details]
            row += [mw(totals[name][instance]) for name in details]
            rows.append(row + [signed(totals[details[1]][instance] - totals[details[0]][instance])])
        lines += table(["SRAM instance", "Unit"] + columns(f"{CHIP_ENABLE} duty") + columns(f"{WRITE_ENABLE} duty") +
                       columns("Clock transitions a cycle") + columns("Clock pin") + columns("Total") +
                       ["Difference"], rows, [26, 9] + [6] * 10 + [7])

    # Flops behind a clock gate
    lines += heading(f"{title} clock gating")
    test_duty = max(results[name]["test_duty"] for name in details)
    gap = max(results[name]["gap"] for name in details)
    tied = {name: results[name]["tied"] for name in details}
    spare = all(set(counts) <= {"spare cells"} for counts in tied.values())
    counts = sorted({sum(counts.values()) for counts in tied.values()})
    if not any(tied.values()):
        tied_text = ""
    elif len(counts) == 1:
        tied_text = f"The {counts[0]:,} {'spare flops' if spare else 'flops'}, whose clock pins are tied to a " \
            "constant, are left out."
    else:
        tied_text = f"The {'spare flops' if spare else 'flops'} whose clock pins are tied to a constant are left " \
            "out (" + " and ".join(f"{sum(tied[name].values()):,} in {labels[name]}" for name in details) + ")."
    chained = {name: results[name]["chained"] for name in details}
    lines += paragraph(
        "A flop is behind a clock gate when its clock pin is reached from the clock port through an integrated",
        "clock gate (the ICG cells), with or without clock buffers on either side of the gate. The enable duty",
        "of a gate is the share of the workload run in which its enable pin (``ENA``) is high, which stands",
        "for the share of clock cycles that the gate passes. The mean enable duty of a unit is weighted by",
        "flops: every flop behind a gate counts its gate's duty once, so the figure is the mean share of",
        "cycles in which a gated flop of the unit is clocked.",
        "The test enable of every gate stays low throughout the run." if test_duty == 0 else
        f"The test enable of a gate is high for up to {100 * test_duty:.1f}% of the run, which the enable duty"
        " leaves out.",
        f"The enable duty of every gate is within {math.ceil(1e4 * gap) / 100:.2f}",
        "percentage points of the ratio of the clock edges at its output to those at its input.",
        "The gates column counts the gates in front of the unit's flops, so the SRAM clock gates are not in it."
        if any(results[name]["sram_gates"] for name in details) else "",
        tied_text,
        "No gate takes its clock from another gate." if not any(chained.values()) else
        " ".join(f"In {labels[name]} {count:,} gates take their clock from another gate, and a flop behind them"
                 " counts the duty of the nearer gate alone." for name, count in chained.items() if count))
    listed = [unit for unit, _, _ in UNITS if any(unit in results[name]["gating"] for name in details)]
    if any(None in results[name]["gating"] for name in details):
        listed.append(None)
    rows = []
    for unit in listed + ["all"]:
        row = [unit or "no unit"]
        for name in details:
            gating = results[name]["gating"]
            if unit == "all":
                flops = sum(entry[0] for entry in gating.values())
                gated = sum(entry[1] for entry in gating.values())
                duty = sum(entry[2] for entry in gating.values())
                gates = len(set().union(*(entry[3] for entry in gating.values())))
            else:
                entry = gating.get(unit, [0, 0, 0.0, set()])
                flops, gated, duty, gates = entry[0], entry[1], entry[2], len(entry[3])
            row += [f"{flops:,}", percent(gated, flops) if flops else "", f"{gates:,}",
                    f"{100 * duty / gated:.1f}%" if gated else ""]
        rows.append(row)
    header = ["Unit"]
    for name in details:
        suffix = f", {labels[name]}" if multi else ""
        header += [f"Flops{suffix}", f"Behind a gate{suffix}", f"Gates{suffix}", f"Mean enable duty{suffix}"]
    lines += table(header, rows, [24] + [8] * (4 * len(details)))

    if SPEED_GRADE in labels:
        lines += speed_section(reports, results, labels, goal)
    if SMALL_OUTLINE in labels and SPEED_GRADE in labels:
        lines += outline_section(reports, results, labels)

    text = "\n".join(lines).rstrip("\n") + "\n"
    with open(path + ".new", "w") as out:
        out.write(text)
    os.replace(path + ".new", path)
    print(f"power_report: wrote {path}")


def speed_parts(result):
    # Dynamic power, leakage and the limits' addition of each part of the budget
    parts = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for instance, master, internal, switching, leakage, total in result["rows"]:
        if result["classes"][instance] == "physical":
            continue
        unit = result["units"][instance]
        if any(fnmatch.fnmatchcase(instance, pattern) for pattern in HOLD_BUFFERS):
            part = "hold buffers"
        elif unit in DATA_PATH:
            part = "data path"
        elif unit == CLOCK_TREE:
            part = "clock tree"
        elif unit in FRONT_END:
            part = "front end"
        else:
            part = "other"
        entry = parts[part]
        entry[0] += internal + switching
        entry[1] += leakage
        entry[2] += result["added"].get(instance, 0.0)
    return parts


def speed_section(reports, results, labels, goal):
    base, grade = SPEED_BASE, SPEED_GRADE
    ratio = reports[base]["figures"]["period_clk_core_ns"] / reports[grade]["figures"]["period_clk_core_ns"]
    parts = {name: speed_parts(results[name]) for name in (base, grade)}
    for name in (base, grade):
        power = reports[name]["figures"]["power_mw"]
        if not close(sum(sum(entry) for entry in parts[name].values()), power):
            fail(f"{name}: the parts of the speed budget do not add up to power_mw")
    budget = dict(SPEED_BUDGET_MW)

    def figures(names):
        entries = [[sum(parts[name][part][index] for part in names) for index in range(3)]
                   for name in (base, grade)]
        before, after = entries
        return sum(before), before[0] * ratio + before[1] + before[2], sum(after)

    rows = []
    print(f"power_report: {grade}: what the speed work added, against {base} scaled by {ratio:.4f}")
    for label, names in (("data path", ["data path"]), ("clock tree", ["clock tree"]),
                         ("hold buffers", ["hold buffers"]), ("front end", ["front end"]),
                         ("hold buffers and front end", ["hold buffers", "front end"]),
                         ("all other parts", ["other"])):
        before, scaled, after = figures(names)
        limit = budget.get(label)
        verdict = "" if limit is None else "within" if after - scaled <= limit else "over"
        rows.append([label, mw(before), mw(scaled), mw(after), signed(after - scaled),
                     "" if limit is None else f"{limit:.1f}", verdict])
        print(f"power_report: {grade}: {label}: {signed(after - scaled)} mW" +
              ("" if limit is None else f", budget {limit:.1f} mW, {verdict}"))
    before, scaled, after = figures(["data path", "clock tree", "hold buffers", "front end", "other"])
    total = sum(budget.values())
    rows.append(["all", mw(before), mw(scaled), mw(after), signed(after - scaled), f"{total:.1f}",
                 "within" if after - scaled <= total else "over"])
    lines = heading("What the speed work added")
    lines += paragraph(
        f"{labels[grade]} runs clk_core at {reports[grade]['figures']['period_clk_core_ns']:g} ns, where",
        f"{labels[base]} runs it at {reports[base]['figures']['period_clk_core_ns']:g} ns. Its power is compared",
        f"here with that of {labels[base]} at the new clock. The internal and switching power of {labels[base]}",
        f"is scaled by the ratio of the periods ({ratio:.4f}), and its leakage and the limits' addition for",
        "the SRAMs are kept, because they do not follow the clock. The speed work then added the difference,",
        "which its budget bounds part by part.")
    lines += paragraph(
        f"The data path holds the units {', '.join(DATA_PATH[:-1])} and {DATA_PATH[-1]}, and the front end",
        "the units of ``u_front``, the probe queue's SRAMs included. The clock tree holds the clock buffers.",
        f"The hold buffers are the cells named ``{'`` and ``'.join(HOLD_BUFFERS)}``. They are taken out of the",
        "units that the rule gives them, so that no cell counts twice. Figures in mW:")
    lines += table(["Part", labels[base], f"{labels[base]} at {reports[grade]['figures']['period_clk_core_ns']:g} ns",
                    labels[grade], "Added", "Budget", "Verdict"], rows, [26, 12, 14, 12, 10, 10, 10])
    power = reports[grade]["figures"]["power_mw"]
    lines += paragraph(
        f"The power_mw of {labels[grade]} is {mw(power)} mW" +
        ("." if goal is None else
         f", and its sign-off goal is at most {goal:.1f} mW, which leaves {mw(goal - power)} mW."))
    return lines


def outline_section(reports, results, labels):
    # The same parts as the speed budget's, at the same clocks, so no scaling
    base, small = SPEED_GRADE, SMALL_OUTLINE
    if reports[base]["figures"]["period_clk_core_ns"] != reports[small]["figures"]["period_clk_core_ns"]:
        fail(f"{small} and {base} run clk_core at different periods")
    parts = {name: speed_parts(results[name]) for name in (base, small)}
    for name in (base, small):
        if not close(sum(sum(entry) for entry in parts[name].values()), reports[name]["figures"]["power_mw"]):
            fail(f"{name}: the parts do not add up to power_mw")
    rows = []
    print(f"power_report: {small}: the parts against {base}")
    for label, names in (("data path", ["data path"]), ("clock tree", ["clock tree"]),
                         ("hold buffers", ["hold buffers"]), ("front end", ["front end"]),
                         ("all other parts", ["other"]),
                         ("all", ["data path", "clock tree", "hold buffers", "front end", "other"])):
        before, after = (sum(sum(parts[name][part]) for part in names) for name in (base, small))
        rows.append([label, mw(before), mw(after), signed(after - before)])
        print(f"power_report: {small}: {label}: {signed(after - before)} mW")
    lines = heading("What the smaller outline changed")
    lines += paragraph(
        f"{labels[small]} is the RTL of {labels[base]} in a die 10% smaller, at the same clocks, so its parts are",
        f"compared with those of {labels[base]} as they stand. The parts are those of the section above.",
        "Figures in mW:")
    lines += table(["Part", labels[base], labels[small], "Difference"], rows, [30, 16, 16, 14])
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power figures of the sign-off runs")
    parser.add_argument("--runs", nargs="+", required=True, help="the sign-off run folders of the revisions, or "
                        "one folder that holds release_tsu, release_tsu_b0, and so on")
    parser.add_argument("--revisions", nargs="+", choices=[name for name, _ in REVISIONS], default=list(RELEASED),
                        help="the revisions whose runs must be present (default: %(default)s)")
    parser.add_argument("--project", default=".", help="the project's root, for its sign-off configurations")
    parser.add_argument("--out", required=True, help="the document to write")
    parser.add_argument("--partial", action="store_true", help="accept runs without the ir check, such as "
                        "trial runs of a single check, and leave out their IR-drop figures")
    arguments = parser.parse_args()

    try:
        revisions = [(name, label) for name, label in REVISIONS if name in arguments.revisions]
        if not any(name in DETAILS for name, _ in revisions):
            fail(f"the revisions asked for hold none of {', '.join(DETAILS)}, whose tables the document needs")
        if SPEED_GRADE in dict(revisions) and SPEED_BASE not in dict(revisions):
            fail(f"{SPEED_GRADE} is compared with {SPEED_BASE}, which is not among the revisions asked for")
        runs = arguments.runs
        if len(runs) == 1 and not os.path.isfile(os.path.join(runs[0], "report.json")):
            for name, _ in REVISIONS:
                if name not in dict(revisions) and os.path.isdir(os.path.join(runs[0], f"release_{name}")):
                    print(f"power_report: leaving out {os.path.join(runs[0], f'release_{name}')}, because {name} is "
                          f"not among the revisions asked for")
            runs = [os.path.join(runs[0], f"release_{name}") for name, _ in revisions]
        reports = {}
        for run in runs:
            report = read_report(run, arguments.partial)
            if report["name"] in reports:
                fail(f"two runs of {report['name']}: {reports[report['name']]['path']} and {run}")
            if report["name"] not in dict(revisions):
                fail(f"{run} is a run of {report['name']}, which is not among the revisions asked for")
            reports[report["name"]] = report
        absent = [name for name, _ in revisions if name not in reports]
        if absent:
            fail(f"no run of {', '.join(absent)}")
        results = {name: analyse(reports[name]["path"], reports[name], arguments.project) for name, _ in revisions}
        goal = read_power_goal(arguments.project, SPEED_GRADE) if SPEED_GRADE in reports else None
        write_document(arguments.out, reports, results, revisions, goal)
    except Failure as error:
        print(f"power_report: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
    except (OSError, EOFError, ValueError) as error:
        print(f"power_report: FAIL: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
    print("power_report: PASS")


if __name__ == "__main__":
    main()
