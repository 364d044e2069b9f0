# Floorplan pictures

import argparse
import collections
import fnmatch
import os
import re
import struct
import sys
import zlib

# Keep numpy's matrix products on one thread.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy
import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("front", "Request, walker and issue", 0x1f77b4),
    ("tags", "Tags and fill", 0x17becf),
    ("queue", "Lookup, references, queue", 0xbcbd22),
    ("gather", "Gather", 0x2ca02c),
    ("crossbar", "Crossbar", 0x8c564b),
    ("lanes", "Lanes", 0xff7f0e),
    ("back", "Filter, accumulator and FIFO", 0xd62728),
    ("regs", "Registers", 0x9467bd),
]
NEUTRAL = ("other", "Clock tree and repair buffers", 0x9a9a9a)

# Rules are tried in order, on the instance name with its DEF escapes removed.
UNIT_RULES = [
    (r"u_front\.u_(request|walker|issue)\.", "front"),
    (r"u_front\.u_(tags|fill)\.", "tags"),
    (r"u_front\.u_(lookup|references|miss_queue|probe_queue)\.", "queue"),
    (r"u_datapath\.g_(luma|chroma)\[\d+\]\.u_bank\.", "gather"),
    (r"u_datapath\.((read|gather)_|luma_side|chroma_pair|u_(read|gather)_gate\.)", "gather"),
    (r"u_datapath\.(u_crossbar\.|quad_|u_quad_gate\.)", "crossbar"),
    (r"u_datapath\.(u_lane_feed\.|g_lane\[\d+\]\.u_lane\.|g_stage\[\d+\]\.|stage_)", "lanes"),
    (r"u_datapath\.u_(bilinear|accumulate|result_fifo)\.", "back"),
    (r"u_(regs_axi|regs_core|core_reset_sync|axi_reset_sync)\.", "regs"),
]

# Cells made by the layout flow, by name. Buffers stay grey but pass a unit on to the logic around them.
NEUTRAL_RULES = r"clkbuf_|(sram_clock_buffer_|clk_axi_delay|eco_hold|rebuffer|hold|load_slew|port_buffer|scan_out_buffer_)\d"
ANONYMOUS_RULES = r"(_\d+_(_\d+)?|remap\d+)$"
PHYSICAL_RULES = r"(FILLER_|TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)"
SRAM_RULE = r"u_datapath\.g_(luma|chroma)\[(\d+)\]\.u_bank\.u_sram\.u_ram$"
QUEUE_SRAM_RULE = r"u_front\.u_probe_queue\.u_sram_(low|high)\.u_ram$"
SRAM_GATE_RULE = "*u_sram*.u_gate.u_icg"
SRAM_GATE_COLOR = 0xffe000

# Pins that carry no data between units
QUIET_PINS = {"CLK", "SE", "SI"}

BACKGROUND = 0xffffff
CORE_COLOR = 0xf2f2f2
TEXT_SIZE = 4.4
LEGEND_ROW = 7.0
TITLE_SPACE = 9.0


def fail(message):
    print(f"floorplan_image: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# Read the LEF macros

def read_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"size": None, "class": "", "outputs": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    macro["outputs"].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not macros:
        fail("no macros in the LEF files")
    return macros


# Read the DEF

def statements(lines):
    tokens = []
    for line in lines:
        if line.startswith("END "):
            return
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []


def read_def(path, wired_nets=()):
    design = {"die": None, "rows": [], "components": {}, "nets": {}, "wires": {}}
    wired_nets = set(wired_nets)
    declared = {}
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
            elif words[0] == "COMPONENTS":
                declared["components"] = int(words[1])
                for tokens in statements(def_file):
                    read_component(design, tokens)
            elif words[0] == "NETS":
                declared["nets"] = int(words[1])
                for tokens in statements(def_file):
                    read_net(design, tokens, wired_nets)
    if design["die"] is None or not design["rows"]:
        fail(f"{path}: no die area or rows")
    for section, count in declared.items():
        if len(design[section]) != count:
            fail(f"{path}: {len(design[section])} {section} read, the DEF declares {count}")
    if set(declared) != {"components", "nets"}:
        fail(f"{path}: no COMPONENTS or NETS section")
    scale = 1.0 / design["dbu"]
    design["die"] = [value * scale for value in design["die"]]
    design["rows"] = [(x * scale, y * scale, count, step * scale) for x, y, count, step in design["rows"]]
    for component in design["components"].values():
        component["x"] *= scale
        component["y"] *= scale
    for name, wires in design["wires"].items():
        design["wires"][name] = [(layer, [(x * scale, y * scale) for x, y in points]) for layer, points in wires]
    return design


def read_component(design, tokens):
    name = unescape(tokens[1])
    master = tokens[2]
    if "PLACED" in tokens or "FIXED" in tokens:
        at = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
        x, y, orient = float(tokens[at + 2]), float(tokens[at + 3]), tokens[at + 5]
    else:
        fail(f"component {name} is not placed")
    design["components"][name] = {"master": master, "x": x, "y": y, "orient": orient}


def read_net(design, tokens, wired_nets):
    name = unescape(tokens[1])
    pins = []
    at = 2
    while at < len(tokens) and tokens[at] == "(":
        pins.append((unescape(tokens[at + 1]), tokens[at + 2]))
        at += 4
    use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
    design["nets"][name] = {"pins": pins, "use": use}
    if name in wired_nets:
        design["wires"][name] = read_wires(tokens[at:])


# Vias, patches and virtual jumps are skipped, since only the wire centre lines are drawn.
def read_wires(tokens):
    wires = []
    at = 0
    points = None
    while at < len(tokens):
        token = tokens[at]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            points = []
            wires.append((tokens[at + 1], points))
            at += 2
            continue
        if token == "(" and points is not None:
            x, y = tokens[at + 1], tokens[at + 2]
            last = points[-1] if points else (0.0, 0.0)
            points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
            at = tokens.index(")", at) + 1
            continue
        if token == "RECT":
            at = tokens.index(")", at) + 1
            continue
        if token == "VIRTUAL":
            points = []
            wires.append((wires[-1][0], points))
        at += 1
    return [(layer, points) for layer, points in wires if len(points) > 1]


# Sort the cells into kinds and units

def classify(design, macros):
    unit_patterns = [(re.compile(pattern), unit) for pattern, unit in UNIT_RULES]
    srams = {}
    unmapped = []
    for name, component in design["components"].items():
        macro = macros.get(component["master"])
        if macro is None or macro["size"] is None:
            fail(f"no LEF macro {component['master']} for {name}")
        component["size"] = macro["size"]
        component["unit"] = None
        sram = re.match(SRAM_RULE, name)
        queue_sram = re.match(QUEUE_SRAM_RULE, name)
        if macro["class"].startswith("BLOCK"):
            if queue_sram:
                label = "Q0" if queue_sram.group(1) == "low" else "Q1"
            elif sram:
                label = ("L" if sram.group(1) == "luma" else "C") + sram.group(2)
            else:
                fail(f"macro {name} is neither a bank nor a queue SRAM")
            srams[label] = name
            component["kind"] = "sram"
        elif macro["class"] in ("CORE SPACER", "CORE WELLTAP", "ENDCAP") or re.match(PHYSICAL_RULES, name):
            component["kind"] = "physical"
        elif name.startswith("spare_"):
            component["kind"] = "spare"
        elif re.match(NEUTRAL_RULES, name):
            component["kind"] = "neutral"
        elif re.fullmatch(ANONYMOUS_RULES, name):
            component["kind"] = "anonymous"
        else:
            component["kind"] = "named"
            for pattern, unit in unit_patterns:
                if pattern.match(name):
                    component["unit"] = unit
                    break
            else:
                unmapped.append(name)
    if unmapped:
        fail(f"{len(unmapped)} instances fit no unit, such as {unmapped[:3]}")
    expected = {f"L{bank}" for bank in range(8)} | {f"C{bank}" for bank in range(4)}
    if set(srams) - {"Q0", "Q1"} != expected or len(set(srams) & {"Q0", "Q1"}) == 1:
        fail(f"SRAMs found: {sorted(srams)}, expected L0 to L7 and C0 to C3, and Q0 with Q1 or neither")
    return srams


# The flat netlist names registers and clock gates by their hierarchy but most logic only by number. Such logic
# takes the unit of the registers it feeds. Units spread backwards from the named cells, one logic level a step,
# through buffers and unnamed logic, and a cell that two units reach at the same depth takes the one that reaches it
# through more pins. Logic that feeds no named cell then takes the unit of the cells that drive it.
def attribute(design, macros):
    components = design["components"]
    passing = {name for name, component in components.items() if component["kind"] in ("anonymous", "neutral")}
    drivers_of = collections.defaultdict(set)
    sinks_of = collections.defaultdict(set)
    for net in design["nets"].values():
        if net["use"] not in ("SIGNAL", "RESET", "SCAN", "TIEOFF"):
            continue
        driver = None
        sinks = []
        for instance, pin in net["pins"]:
            component = components.get(instance)
            if component is None:
                continue
            if pin in macros[component["master"]]["outputs"]:
                driver = instance
            elif pin not in QUIET_PINS:
                sinks.append(instance)
        if driver is None:
            continue
        for sink in sinks:
            drivers_of[sink].add(driver)
            sinks_of[driver].add(sink)

    label = {name: component["unit"] for name, component in components.items() if component["unit"]}
    for links in (drivers_of, sinks_of):
        frontier = [name for name in label]
        while frontier:
            votes = collections.defaultdict(collections.Counter)
            for name in frontier:
                for other in links[name]:
                    if other in passing and other not in label:
                        votes[other][label[name]] += 1
            frontier = []
            for other, counter in votes.items():
                label[other] = max(sorted(counter), key=counter.__getitem__)
                frontier.append(other)
    for name in passing:
        if components[name]["kind"] == "anonymous":
            components[name]["unit"] = label.get(name)


OTHER_KINDS = {"anonymous": "Logic reaching no unit", "neutral": "Clock tree and repair buffers",
               "physical": "Fill, decap and taps", "spare": "Spare cells", "sram": "SRAM macros"}


def count_units(design):
    counts = collections.OrderedDict((unit, [0, 0]) for unit, _, _ in UNITS)
    other = collections.Counter()
    for component in design["components"].values():
        if component["unit"]:
            counts[component["unit"]][0 if component["kind"] == "named" else 1] += 1
        else:
            other[OTHER_KINDS[component["kind"]]] += 1
    return counts, other


def write_counts(path, design, source):
    counts, other = count_units(design)
    with open(path, "w") as report:
        report.write(f"# Generated by scripts/floorplan_image.py from {source}\n")
        report.write("# named: unit in the instance name, by_net: unit of the registers that the cell feeds, "
                     "else of its drivers\n")
        report.write(f"{'group':34s} {'named':>8s} {'by_net':>8s} {'total':>8s}\n")
        for unit, name, _ in UNITS:
            named, inferred = counts[unit]
            report.write(f"{name:34s} {named:8d} {inferred:8d} {named + inferred:8d}\n")
        for kind in OTHER_KINDS.values():
            report.write(f"{kind:34s} {'':8s} {'':8s} {other[kind]:8d}\n")
    print(f"floorplan_image: wrote {path}")


# Draw

def fade(color, amount):
    channels = [(color >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value + (255 - value) * amount) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]


# The rows are split around the macros, so take the core from all of them.
def site_grid(design):
    rows = design["rows"]
    step = rows[0][3]
    levels = sorted({round(y, 6) for _, y, _, _ in rows})
    height = min(upper - lower for lower, upper in zip(levels, levels[1:])) if len(levels) > 1 else 0.27
    left = min(x for x, _, _, _ in rows)
    right = max(x + count * step for x, _, count, _ in rows)
    for x, y, count, row_step in rows:
        if abs(row_step - step) > 1e-9 or abs((x - left) / step - round((x - left) / step)) > 1e-6:
            fail(f"row at ({x:.3f}, {y:.3f}) um is off the site grid")
    core = db.DBox(left, levels[0], right, levels[-1] + height)
    return {"core": core, "step": step, "height": height, "sites": round(core.width() / step),
            "rows": round(core.height() / height)}


# Shapes in micrometres, drawn by KLayout at a fixed scale over an image of the cells
class Canvas:

    def __init__(self, design, width, margin_px, top_um, bottom_um):
        self.grid = site_grid(design)
        self.core = self.grid["core"]
        self.scale = (width - 2 * margin_px) / self.core.width()
        left = self.core.left - margin_px / self.scale
        bottom = self.core.bottom - round(bottom_um * self.scale) / self.scale
        height = round((self.core.height() + top_um + bottom_um) * self.scale)
        self.box = db.DBox(left, bottom, left + width / self.scale, bottom + height / self.scale)
        self.size = (width, height)
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("floorplan")
        self.styles = []
        self.images = []
        self.palette = [CORE_COLOR]

    def layer(self, fill=None, frame=None, width=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, width))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, size, halign=db.DText.HAlignLeft, valign=db.DText.VAlignCenter):
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.size = size
        text.halign = halign
        text.valign = valign
        shapes.insert(text)

    # Mix the colours of the sites under each pixel, since a pixel spans several sites and rows.
    def raster(self, design, colors):
        grid = self.grid
        site_map = numpy.zeros((grid["rows"], grid["sites"]), dtype=numpy.int16)
        for component in design["components"].values():
            color = colors(component)
            if color is None:
                continue
            width, height = component["size"]
            row = round((component["y"] - self.core.bottom) / grid["height"])
            if abs(height - grid["height"]) > 1e-6 or not 0 <= row < grid["rows"]:
                fail(f"cell {component['master']} at {component['y']:.3f} um is not in one row")
            first = round((component["x"] - self.core.left) / grid["step"])
            site_map[row, first:first + round(width / grid["step"])] = self.palette_index(color)
        palette = numpy.array([[(color >> shift) & 0xff for shift in (16, 8, 0)] for color in self.palette],
                              dtype=numpy.float64) / 255.0
        site_colors = palette[site_map]

        # resample sites and rows onto the pixels
        pixel = 1.0 / self.scale
        columns = range(int((self.core.left - self.box.left) * self.scale),
                        int((self.core.right - self.box.left) * self.scale) + 1)
        lines = range(int((self.core.bottom - self.box.bottom) * self.scale),
                      int((self.core.top - self.box.bottom) * self.scale) + 1)
        across = overlap([self.box.left + i * pixel for i in columns], pixel, self.core.left, grid["step"],
                         grid["sites"]) * self.scale
        up = overlap([self.box.bottom + j * pixel for j in lines], pixel, self.core.bottom, grid["height"],
                     grid["rows"]) * self.scale
        background = numpy.array([(BACKGROUND >> shift) & 0xff for shift in (16, 8, 0)]) / 255.0
        cover = numpy.outer(up.sum(axis=1), across.sum(axis=1))
        channels = []
        for channel in range(3):
            mixed = up @ site_colors[:, :, channel] @ across.T + background[channel] * (1.0 - cover)
            channels.append(numpy.clip(mixed, 0.0, 1.0).ravel().tolist())
        image = lay.Image(len(columns), len(lines), *channels)
        image.pixel_width = pixel
        image.pixel_height = pixel
        image.trans = db.DCplxTrans(1.0, 0.0, False,
                                    db.DVector(self.box.left + columns[0] * pixel, self.box.bottom + lines[0] * pixel))
        self.images.append(image)

    def palette_index(self, color):
        if color not in self.palette:
            self.palette.append(color)
        return self.palette.index(color)

    def save(self, path, source):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame, width in self.styles:
            info = self.layout.get_info(index)
            properties = lay.LayerPropertiesNode()
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.dither_pattern = 0 if fill is not None else 1
            properties.fill_color = fill if fill is not None else 0
            properties.frame_color = frame if frame is not None else (fill if fill is not None else 0)
            properties.width = width
            view.insert_layer(view.end_layers(), properties)
        for image in self.images:
            view.insert_image(image)
        for key, value in (("background-color", f"#{BACKGROUND:06x}"), ("grid-visible", "false"),
                           ("text-font", "2"), ("apply-text-trans", "true"), ("text-visible", "true")):
            view.set_config(key, value)
        view.max_hier()
        view.save_image_with_options(path, self.size[0], self.size[1], 0, 3, 0, self.box, False)
        add_png_comment(path, f"Generated by scripts/floorplan_image.py from {source}")
        print(f"floorplan_image: wrote {path} ({self.size[0]} x {self.size[1]} px)")


def add_png_comment(path, comment):
    with open(path, "rb") as png:
        data = png.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n" or data[12:16] != b"IHDR":
        fail(f"{path} is not a PNG file")
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    body = b"Comment\0" + comment.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    with open(path, "wb") as png:
        png.write(data[:header_end] + chunk + data[header_end:])


# Length by which each pixel overlaps each of count cells of a given step, as a pixels by cells matrix
def overlap(pixel_starts, pixel, start, step, count):
    pixels = numpy.array(pixel_starts)[:, None]
    cells = start + step * numpy.arange(count)[None, :]
    return numpy.clip(numpy.minimum(pixels + pixel, cells + step) - numpy.maximum(pixels, cells), 0.0, None)


def draw_outlines(canvas, design):
    die = db.DBox(*design["die"])
    canvas.layer(frame=0x303030, width=1).insert(db.DPolygon(die))
    canvas.layer(frame=0x909090, width=1).insert(db.DPolygon(canvas.core))


def draw_srams(canvas, design, srams, fill):
    blocks = canvas.layer(fill=fill, frame=0x2b3540, width=1)
    labels = canvas.layer(frame=0xffffff)
    for label, name in sorted(srams.items()):
        component = design["components"][name]
        width, height = component["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(component["x"], component["y"], component["x"] + width, component["y"] + height)
        blocks.insert(box)
        canvas.text(labels, label, box.center().x, box.center().y, 8.0, db.DText.HAlignCenter)


def spare_islands(design):
    islands = collections.defaultdict(db.DBox)
    for name, component in design["components"].items():
        if component["kind"] == "spare":
            island = int(re.match(r"spare_(\d+)_", name).group(1))
            width, height = component["size"]
            islands[island] += db.DBox(component["x"], component["y"], component["x"] + width, component["y"] + height)
    if not islands:
        fail("no spare islands (instances spare_*)")
    return islands


def marker(center, size):
    return db.DBox(center.x - size / 2, center.y - size / 2, center.x + size / 2, center.y + size / 2)


def island_box(box, least=3.2):
    return box.enlarged(max(0.0, (least - box.width()) / 2), max(0.0, (least - box.height()) / 2))


def draw_legend(canvas, entries, columns, title):
    text = canvas.layer(frame=0x202020)
    canvas.text(text, title, canvas.core.left, canvas.box.top - TITLE_SPACE / 2, TEXT_SIZE + 0.6)
    column_width = canvas.core.width() / columns
    top = canvas.box.bottom + LEGEND_ROW * ((len(entries) + columns - 1) // columns)
    for position, (kind, color, label) in enumerate(entries):
        x = canvas.core.left + column_width * (position % columns)
        y = top - LEGEND_ROW * (position // columns) - LEGEND_ROW / 2
        swatch = db.DBox(x, y - 2.0, x + 6.0, y + 2.0)
        if kind == "fill":
            canvas.layer(fill=color, frame=color).insert(swatch)
        elif kind == "block":
            canvas.layer(fill=color, frame=0x2b3540).insert(swatch)
        elif kind == "outline":
            canvas.layer(frame=color).insert(db.DPolygon(marker(swatch.center(), 3.2)))
        elif kind == "marker":
            canvas.layer(fill=color, frame=0x000000).insert(marker(swatch.center(), 3.4))
        elif kind == "line":
            colors = color if isinstance(color, list) else [color]
            for part, part_color in enumerate(colors):
                start = x + 6.0 * part / len(colors)
                end = x + 6.0 * (part + 1) / len(colors)
                canvas.layer(fill=part_color, frame=part_color).insert(
                    db.DPath([db.DPoint(start, y), db.DPoint(end, y)], 0.9))
        canvas.text(text, label, x + 8.0, y, TEXT_SIZE)


def sram_gates(design):
    gates = sorted(name for name in fnmatch.filter(design["components"], SRAM_GATE_RULE)
                   if design["components"][name]["master"].startswith("ICG"))
    if not gates:
        fail(f"no SRAM clock gates (clock gates named {SRAM_GATE_RULE})")
    print(f"floorplan_image: {len(gates)} SRAM clock gates")
    return gates


def draw_floorplan(design, srams, path, width, source, name, gates=()):
    canvas = Canvas(design, width, 16, TITLE_SPACE + 2.2, 2.2 + 4 * LEGEND_ROW + 2.0)
    unit_color = {unit: color for unit, _, color in UNITS}

    def colors(component):
        if component["kind"] in ("named", "anonymous", "neutral"):
            return unit_color.get(component["unit"], NEUTRAL[2])
        return None

    canvas.raster(design, colors)
    draw_outlines(canvas, design)
    draw_srams(canvas, design, srams, 0x56687a)
    islands = canvas.layer(frame=0x000000, width=1)
    for box in spare_islands(design).values():
        islands.insert(db.DPolygon(island_box(box)))

    # mark the SRAM clock gates above the cells
    markers = canvas.layer(fill=SRAM_GATE_COLOR, frame=0x000000)
    for gate in gates:
        component = design["components"][gate]
        gate_width, gate_height = component["size"]
        markers.insert(marker(db.DPoint(component["x"] + gate_width / 2, component["y"] + gate_height / 2), 3.0))

    # Name only the units that the revision has.
    present = {component["unit"] for component in design["components"].values()}
    entries = [("fill", color, name) for unit, name, color in UNITS if unit in present]
    entries += [("fill", NEUTRAL[2], NEUTRAL[1])]
    sram_legend = "SRAM (Q probe queue)" if "Q0" in srams else "SRAM bank (L luma, C chroma)"
    entries += [("block", 0x56687a, sram_legend), ("outline", 0x000000, "Spare island")]
    if gates:
        entries.append(("marker", SRAM_GATE_COLOR, f"SRAM clock gate ({len(gates)} cells)"))
    die = design["die"]
    draw_legend(canvas, entries, 3, f"Kemnay-TSU {name} floorplan, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    canvas.save(path, source)


# Mark the B0 edit

PURPOSES = {
    "bank": ("Chroma conflict terms, issue stage", 0xc2007a),
    "flag": ("CONFLICT_SEEN flag and its taps", 0xe05000),
    "read": ("STATUS bit 2 read, AXI side", 0x006d8f),
}
TIE_COLOR = 0x606060
FREE_COLOR = 0xa8a8a8


def read_eco_log(path):
    with open(path) as log_file:
        log = log_file.read()
    used = {}
    for purpose, cell in re.findall(r"^eco_b0: (.+?)\s+(spare_\w+),?\s+[\d.]+ um from", log, re.M):
        kind = purpose.split()[0]
        if kind not in PURPOSES:
            fail(f"{path}: spare {cell} has a purpose of unknown kind '{purpose}'")
        used[cell] = (kind, purpose)
    summary = re.search(r"^eco_b0: \d+ pins rewired with (\d+) spare gates and (\w+) spare flops?$", log, re.M)
    if not summary:
        fail(f"{path}: no summary line of the rewired pins")
    words = {"no": 0, "one": 1, "two": 2}
    flops = int(summary.group(2)) if summary.group(2).isdigit() else words.get(summary.group(2), -1)
    gates = int(summary.group(1))
    used_flops = sum(1 for cell in used if cell.endswith("_flop"))
    if used_flops != flops or len(used) - used_flops != gates:
        fail(f"{path}: {len(used) - used_flops} gates and {used_flops} flops parsed, the log has {gates} and {flops}")
    nets_line = re.search(r"^eco: (\d+) nets unrouted: (.*)$", log, re.M)
    if not nets_line:
        fail(f"{path}: no line of unrouted nets")
    nets = [unescape(net.strip("{}")) for net in re.findall(r"\{[^}]*\}|\S+", nets_line.group(2))]
    if len(nets) != int(nets_line.group(1)):
        fail(f"{path}: {len(nets)} nets parsed, the log has {nets_line.group(1)}")
    return used, nets


# A net takes the purpose of the used spare that drives it, or else of the first one on it.
def eco_net_kinds(design, macros, used, nets):
    kinds = {}
    for name in nets:
        net = design["nets"].get(name)
        if net is None or not design["wires"].get(name):
            fail(f"rewired net {name} has no routed wires in the B0 DEF")
        driving = [instance for instance, pin in net["pins"] if instance in used
                   and pin in macros[design["components"][instance]["master"]]["outputs"]]
        reached = [instance for instance, _ in net["pins"] if instance in used]
        kinds[name] = used[(driving or reached)[0]][0] if reached else "tie"
    for cell in used:
        if cell not in design["components"]:
            fail(f"used spare {cell} is not in the B0 DEF")
        if not any(cell in (instance for instance, _ in design["nets"][name]["pins"]) for name in nets):
            fail(f"used spare {cell} is on none of the rewired nets")
    return kinds


def draw_eco(design, srams, used, kinds, path, width, source):
    canvas = Canvas(design, width, 16, TITLE_SPACE + 2.2, 2.2 + 4 * LEGEND_ROW + 2.0)
    unit_color = {unit: fade(color, 0.75) for unit, _, color in UNITS}

    def colors(component):
        if component["kind"] in ("named", "anonymous", "neutral"):
            return unit_color.get(component["unit"], fade(NEUTRAL[2], 0.6))
        return None

    canvas.raster(design, colors)
    draw_outlines(canvas, design)
    draw_srams(canvas, design, srams, 0xaab4be)
    islands = spare_islands(design)
    free = canvas.layer(frame=FREE_COLOR, width=1)
    for box in islands.values():
        free.insert(db.DPolygon(island_box(box)))

    # wires below the cells they join, ties first
    for kind in ["tie"] + list(PURPOSES):
        color = TIE_COLOR if kind == "tie" else PURPOSES[kind][1]
        wires = canvas.layer(fill=color, frame=color)
        for name, net_kind in kinds.items():
            if net_kind != kind:
                continue
            for _, points in design["wires"][name]:
                wires.insert(db.DPath([db.DPoint(x, y) for x, y in points], 0.8))
    for kind, (_, color) in PURPOSES.items():
        cells = canvas.layer(fill=color, frame=0x000000)
        for cell, (cell_kind, _) in used.items():
            if cell_kind == kind:
                component = design["components"][cell]
                cell_width, cell_height = component["size"]
                cells.insert(marker(db.DPoint(component["x"] + cell_width / 2, component["y"] + cell_height / 2), 2.2))

    # number the used islands, on the first free corner
    labels = canvas.layer(frame=0x202020)
    taken = []
    for island in sorted({int(re.match(r"spare_(\d+)_", cell).group(1)) for cell in used}):
        box = island_box(islands[island])
        size = TEXT_SIZE
        width = 0.8 * size * len(str(island))
        for x, y, halign in ((box.right + 0.6, box.top + 1.6, db.DText.HAlignLeft),
                             (box.left - 0.6, box.top + 1.6, db.DText.HAlignRight),
                             (box.right + 0.6, box.bottom - 1.6, db.DText.HAlignLeft),
                             (box.left - 0.6, box.bottom - 1.6, db.DText.HAlignRight)):
            left = x if halign == db.DText.HAlignLeft else x - width
            place = db.DBox(left, y - size / 2, left + width, y + size / 2)
            if not any(place.enlarged(2.0, 1.0).overlaps(other) for other in taken):
                break
        taken.append(place)
        canvas.text(labels, str(island), x, y, size, halign)

    counts = collections.Counter(kind for kind, _ in used.values())
    entries = [("marker", color, f"{name} ({counts[kind]} cells)") for kind, (name, color) in PURPOSES.items()]
    entries += [("line", [color for _, color in PURPOSES.values()], "Routed nets of the edit, as their cells"),
                ("line", TIE_COLOR, "Rerouted spare tie nets"), ("outline", FREE_COLOR, "Spare island, free cells"),
                ("fill", fade(UNITS[0][2], 0.75), "A0 cells by unit, faded")]
    title = f"Kemnay-TSU B0 metal-only edit: {len(used)} spare cells, {len(kinds)} nets rerouted"
    draw_legend(canvas, entries, 2, title)
    canvas.save(path, source)


def main():
    parser = argparse.ArgumentParser(description="Draw the floorplan of a routed DEF, or the spare cells and nets of "
                                     "the B0 edit over it.")
    parser.add_argument("picture", choices=("floorplan", "eco"))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--eco-log", help="log of the B0 edit, for the eco picture")
    parser.add_argument("--counts", help="write the cell counts by unit group to this file")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--name", default="A0", help="revision named in the floorplan picture's title")
    parser.add_argument("--sram-gates", action="store_true",
                        help=f"mark the SRAM clock gates ({SRAM_GATE_RULE}) in the floorplan picture")
    args = parser.parse_args()
    if args.picture == "eco" and not args.eco_log:
        fail("the eco picture needs --eco-log")

    macros = read_lefs(args.lef)
    used, nets = read_eco_log(args.eco_log) if args.picture == "eco" else ({}, [])
    print(f"floorplan_image: reading {args.def_file}")
    design = read_def(args.def_file, nets)
    srams = classify(design, macros)
    attribute(design, macros)
    if args.counts:
        write_counts(args.counts, design, args.def_file)
    if args.picture == "floorplan":
        gates = sram_gates(design) if args.sram_gates else ()
        draw_floorplan(design, srams, args.image, args.width, args.def_file, args.name, gates)
    else:
        kinds = eco_net_kinds(design, macros, used, nets)
        print(f"floorplan_image: {len(used)} spare cells and {len(nets)} nets of the edit")
        draw_eco(design, srams, used, kinds, args.image, args.width, f"{args.def_file} and {args.eco_log}")


if __name__ == "__main__":
    try:
        main()
    except OSError as error:
        fail(str(error))
