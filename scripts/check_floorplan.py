#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py   Layout and flow settings against floorplan targets
# ----------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

# ======================================================================
# Targets
# ======================================================================

TARGETS = {
    "chk_engine": {
        "utilization": 0.62,
        "aspect": 1.5,
        "top_layer": "M6",
        "chain_limit": 1500,
        "channel_um": None,
        "halo_um": None,
        "slvt_share": 0.25,
    },
    "kepel_chk": {
        "utilization": None,
        "aspect": 1.6,
        "top_layer": "M7",
        "chain_limit": 1500,
        "channel_um": 12.0,
        "halo_um": 10.0,
        "slvt_share": 0.25,
    },
}

ASPECT_TOLERANCE = 0.03
START_TOLERANCE = 0.01     # the core snaps to whole rows and sites
EDGE_TOLERANCE_UM = 1.0
PLL_CELL = "chk_pll"
PLL_SUPPLY = "VDDPLL"
WATCH_MARGIN_UM = 20.0

# Top ports by edge
NORTH_PORTS = ("ref_clk", "ref_rst_n", "core_rst_n", "reg_", "test_mode", "scan_en", "scan_in", "scan_out")
SOUTH_TAIL = ("in_valid", "in_ready", "in_first", "in_last", "in_bytes", "in_obj", "out_valid", "out_ready",
              "out_last", "dsc_valid", "dsc_ready", "dsc_obj", "dsc_offset", "dsc_length", "dsc_abort",
              "fab_clk", "fab_rst_n")

# Mirrored engines face the centre column
ENGINE_ORIENT = {"u_engine0": "N", "u_engine1": "N", "u_engine2": "FN", "u_engine3": "FN"}

BUFFER_CELL = re.compile(r"^(BUF|INV|HB|CKINV)\w*_ASAP7")
GATE_CELL = re.compile(r"^ICG\w*_ASAP7")
SCAN_CELL = re.compile(r"^SDF[HL]x\d_ASAP7")
TAP_OR_FILL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7")


# ======================================================================
# LEF
# ======================================================================

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.outputs = set()
        self.inputs = set()
        self.pin_shapes = defaultdict(list)   # pin: [(layer, box)]


def read_lef(paths):
    masters = {}
    for path in paths:
        master, pin, direction = None, None, None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], Master(words[1]))
                elif master is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    master.width, master.height = float(words[1]), float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    master.block = words[1] == "BLOCK"
                elif words[0] == "PIN":
                    pin, direction = words[1], None
                elif words[0] == "DIRECTION" and pin is not None:
                    direction = words[1]
                    (master.outputs if direction == "OUTPUT" else master.inputs).add(pin)
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    master.pin_shapes[pin].append((layer, tuple(float(value) for value in words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master, pin = None, None
    return masters


class Technology:
    def __init__(self):
        self.widths = {}                  # routing layer: default width
        self.vias = {}                    # via: [(layer, box)]


def read_technology(paths):
    """Default wire widths and fixed vias of the LEF files."""
    technology = Technology()
    for path in paths:
        layer, via, layer_type = None, None, None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER" and via is None:
                    layer, layer_type = words[1], None
                elif words[0] == "TYPE" and layer is not None:
                    layer_type = words[1]
                elif words[0] == "WIDTH" and layer is not None and layer_type == "ROUTING":
                    technology.widths.setdefault(layer, float(words[1]))
                elif words[0] == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                elif words[0] == "VIA" and len(words) > 1:
                    via, layer = words[1], None
                    technology.vias[via] = []
                elif via is not None and words[0] == "LAYER":
                    via_layer = words[1]
                elif via is not None and words[0] == "RECT":
                    technology.vias[via].append((via_layer, tuple(float(value) for value in words[1:5])))
                elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via:
                    via = None
    return technology


def technology_lef():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    return sorted(glob.glob(os.path.join(platform, "lef", "asap7_tech_*.lef")))


def default_lefs(level):
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    paths = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    paths += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeregfile_64x64", "fakeram7_256x256")]
    if level == "kepel_chk":
        paths += ["views/chk_pll.lef", "build/chk_engine/abstract/chk_engine.lef"]
    return paths


# ======================================================================
# DEF
# ======================================================================

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.placed = False
        self.x = self.y = 0.0
        self.orient = "N"
        self.box = None


class Design:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.core = None
        self.components = {}
        self.pins = {}            # name: (net, direction, x, y, use)
        self.pin_shapes = defaultdict(list)   # port: [(layer, box)]
        self.nets = defaultdict(list)   # net: [(component or "PIN", pin)]
        self.net_of = {}          # (component, pin): net
        self.special_pins = defaultdict(set)  # special net: pin names that ( * PIN ) joins
        self.vias = {}            # via of the DEF: [(layer, box)]
        # Shapes are kept only inside the watched box and for the watched
        # nets, to hold memory down on a routed top
        self.watch_box = None
        self.watch_nets = set()
        self.wires = []           # (net, layer, xlo, ylo, xhi, yhi, special)
        self.signal_segments = 0
        self.layer_nets = defaultdict(set)    # metal: a few signal nets routed on it


def statements(text, section):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.M | re.S)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
ROUTING_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


def transform(box, orient, width, height):
    """A master's box in the placed instance's frame (DEF orientations)."""
    x1, y1, x2, y2 = box
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient])
    (a, b), (c, d) = corners
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def read_point(words, at, last, units):
    """( x y [extension] ) at words[at]; returns the point, extension and next index."""
    end = words.index(")", at)
    values = words[at + 1:end]
    if len(values) not in (2, 3):
        raise ValueError("unparsed point %s" % " ".join(words[at:end + 1]))
    x = last[0] if values[0] == "*" else float(values[0]) / units
    y = last[1] if values[1] == "*" else float(values[1]) / units
    extension = float(values[2]) / units if len(values) == 3 else None
    return (x, y), extension, end + 1


def keep_shape(design, net, layer, box, special):
    if not special and layer_number(layer) is not None:
        design.signal_segments += 1
        examples = design.layer_nets[layer]
        if len(examples) < 4:
            examples.add(net)
    watched = net in design.watch_nets or (design.watch_box is not None and overlap(box, design.watch_box))
    if watched:
        design.wires.append((net, layer) + tuple(box) + (special,))


def add_via(design, technology, net, name, orient, point, special):
    shapes = design.vias.get(name) or technology.vias.get(name)
    if shapes is None:
        raise ValueError("net %s uses via %s, which neither the DEF nor the LEF defines" % (net, name))
    for layer, box in shapes:
        if orient in ("E", "W", "FE", "FW"):
            box = (box[1], box[0], box[3], box[2])
        keep_shape(design, net, layer, (point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]), special)


def routed_shapes(words, net, special, design, technology):
    """Wires, vias and rectangles of one net's routing, from the first '+' after its connections."""
    units = design.units
    at, layer, width = 0, None, 0.0
    last, last_via = None, None
    while at < len(words):
        word = words[at]
        if word == "+":
            key = words[at + 1] if at + 1 < len(words) else ""
            if key in ROUTING_KEYS:
                at += 2
                if key == "SHIELD":
                    at += 1
                if key == "NOSHIELD" and special:
                    raise ValueError("net %s: unparsed NOSHIELD in special wiring" % net)
                layer, at = words[at], at + 1
                if special:
                    width, at = float(words[at]) / units, at + 1
                else:
                    width = technology.widths.get(layer, 0.0)
                last, last_via = None, None
            elif key in ("SHAPE", "STYLE", "MASK") and layer is not None:
                at += 3
            elif key == "RECT" and special:
                shape_layer = words[at + 2]
                first, _, at = read_point(words, at + 3, (0.0, 0.0), units)
                second, _, at = read_point(words, at, first, units)
                keep_shape(design, net, shape_layer, (min(first[0], second[0]), min(first[1], second[1]),
                                                      max(first[0], second[0]), max(first[1], second[1])), special)
            elif key in ("POLYGON", "VIA") and special:
                raise ValueError("net %s: unparsed %s in special wiring" % (net, key))
            else:
                # Other attributes run to the next '+'
                layer = None
                at += 2
                while at < len(words) and words[at] != "+":
                    at += 1
            continue
        if layer is None:
            raise ValueError("net %s: unparsed '%s'" % (net, word))
        if word == "NEW":
            layer, at = words[at + 1], at + 2
            if special:
                width, at = float(words[at]) / units, at + 1
            else:
                width = technology.widths.get(layer, 0.0)
            last, last_via = None, None
        elif word in ("TAPER",):
            at += 1
        elif word in ("TAPERRULE", "MASK", "STYLE"):
            at += 2
        elif word == "VIRTUAL":
            last, _, at = read_point(words, at + 1, last or (0.0, 0.0), units)
        elif word == "RECT":
            end = words.index(")", at)
            values = [float(value) / units for value in words[at + 2:end]]
            if len(values) != 4 or last is None:
                raise ValueError("net %s: unparsed RECT" % net)
            keep_shape(design, net, layer, (last[0] + values[0], last[1] + values[1], last[0] + values[2], last[1] + values[3]), special)
            at = end + 1
        elif word == "(":
            point, extension, at = read_point(words, at, last or (0.0, 0.0), units)
            # Regular wires extend half their width past each point, special
            # wires end flush with their points
            half = width / 2
            stretch = extension if extension is not None else 0.0 if special else half
            if last is not None:
                x1, y1 = min(last[0], point[0]), min(last[1], point[1])
                x2, y2 = max(last[0], point[0]), max(last[1], point[1])
                if y1 == y2:
                    box = (x1 - stretch, y1 - half, x2 + stretch, y2 + half)
                else:
                    box = (x1 - half, y1 - stretch, x2 + half, y2 + stretch)
                keep_shape(design, net, layer, box, special)
            last, last_via = point, None
        elif word == "DO":
            # Via array: DO columns BY rows STEP dx dy
            columns, rows = int(words[at + 1]), int(words[at + 3])
            step_x, step_y = float(words[at + 5]) / units, float(words[at + 6]) / units
            name, orient = last_via
            for column in range(columns):
                for row in range(rows):
                    if column or row:
                        add_via(design, technology, net, name, orient, (last[0] + column * step_x, last[1] + row * step_y), special)
            at += 7
        else:
            if last is None:
                raise ValueError("net %s: via %s without a point" % (net, word))
            oriented = at + 1 < len(words) and words[at + 1] in ORIENTATIONS
            orient = words[at + 1] if oriented else "N"
            add_via(design, technology, net, word, orient, last, special)
            last_via = (word, orient)
            at += 2 if oriented else 1

            # The path goes on in the via's other metal
            shapes = design.vias.get(word) or technology.vias.get(word)
            metals = [shape[0] for shape in shapes if layer_number(shape[0]) is not None]
            if layer in metals and len(set(metals)) == 2:
                layer = [metal for metal in metals if metal != layer][0]
                if not special:
                    width = technology.widths.get(layer, 0.0)


def read_vias(text, design):
    for statement in statements(text, "VIAS"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-":
            continue
        name, shapes = words[1], []
        fields = {}
        at = 2
        while at < len(words):
            if words[at] != "+":
                raise ValueError("via %s: unparsed '%s'" % (name, words[at]))
            key = words[at + 1]
            at += 2
            if key == "RECT":
                layer = words[at]
                first, _, at = read_point(words, at + 1, (0.0, 0.0), design.units)
                second, _, at = read_point(words, at, first, design.units)
                shapes.append((layer, (first[0], first[1], second[0], second[1])))
                continue
            values = []
            while at < len(words) and words[at] != "+":
                values.append(words[at])
                at += 1
            fields[key] = values
        if "VIARULE" in fields:
            cut_x, cut_y = (float(value) / design.units for value in fields["CUTSIZE"])
            bottom, cut, top = fields["LAYERS"]
            space_x, space_y = (float(value) / design.units for value in fields["CUTSPACING"])
            enclosure = [float(value) / design.units for value in fields["ENCLOSURE"]]
            rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
            origin = [float(value) / design.units for value in fields.get("ORIGIN", ["0", "0"])]
            offset = [float(value) / design.units for value in fields.get("OFFSET", ["0", "0", "0", "0"])]
            if "PATTERN" in fields:
                raise ValueError("via %s: cut patterns are not read" % name)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, (dx, dy), (ex, ey) in ((bottom, offset[0:2], enclosure[0:2]), (top, offset[2:4], enclosure[2:4]), (cut, (0, 0), (0, 0))):
                x, y = origin[0] + dx, origin[1] + dy
                shapes.append((layer, (x - half_x - ex, y - half_y - ey, x + half_x + ex, y + half_y + ey)))
        elif fields:
            raise ValueError("via %s: unparsed %s" % (name, " ".join(fields)))
        design.vias[name] = shapes


def read_def(path, masters, technology=None):
    technology = technology or Technology()
    text = open(path, errors="replace").read()
    design = Design()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design.units = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design.die = tuple(float(value) / design.units for value in die.groups())

    # Core from the rows, one row pitch above the last
    rows = []
    for row in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M):
        x, y, count, step = (float(value) for value in row.groups())
        rows.append((x / design.units, y / design.units, (x + count * step) / design.units))
    if rows:
        heights = sorted({row[1] for row in rows})
        pitch = min([b - a for a, b in zip(heights, heights[1:])] or [0.27])
        design.core = (min(r[0] for r in rows), heights[0], max(r[2] for r in rows), heights[-1] + pitch)

    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        if words[0] != "-":
            continue
        component = Component(words[1], words[2])
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.placed = True
                component.x = float(words[index + 2]) / design.units
                component.y = float(words[index + 3]) / design.units
                component.orient = words[index + 5]
        master = masters.get(component.master)
        if master is not None:
            width, height = master.width, master.height
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            component.box = (component.x, component.y, component.x + width, component.y + height)
        design.components[component.name] = component

    # Routing near the PLL and its supply is kept for the halo and supply checks
    plls = [c for c in design.components.values() if c.master == PLL_CELL and c.box]
    if plls:
        design.watch_box = grow(plls[0].box, WATCH_MARGIN_UM)
        design.watch_nets = {PLL_SUPPLY}

    for statement in statements(text, "PINS"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if words[0] != "-":
            continue
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        x = y = None
        at, port_shapes = 0, []
        while at < len(words):
            if words[at] == "LAYER":
                layer, at = words[at + 1], at + 2
                while words[at] != "(":
                    at += 1
                first, _, at = read_point(words, at, (0.0, 0.0), design.units)
                second, _, at = read_point(words, at, first, design.units)
                port_shapes.append((layer, (first[0], first[1], second[0], second[1])))
            elif words[at] in ("PLACED", "FIXED", "COVER"):
                (x, y), _, at = read_point(words, at + 1, (0.0, 0.0), design.units)
                orient = words[at]
                for layer, box in port_shapes:
                    box = transform(box, orient, 0.0, 0.0)
                    design.pin_shapes[name].append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
                port_shapes = []
            else:
                at += 1
        design.pins[name] = (net, direction, x, y, use)

    read_vias(text, design)
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for statement in statements(text, section):
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if words[0] != "-":
                continue
            net = words[1]
            at = 2
            while at < len(words) and words[at] == "(":
                component, pin = words[at + 1], words[at + 2]
                if special and component == "*":
                    design.special_pins[net].add(pin)
                elif component == "PIN":
                    design.nets[net].append((component, pin))
                    if pin in design.pins:
                        design.pins[pin] = (net,) + design.pins[pin][1:]
                else:
                    design.nets[net].append((component, pin))
                    design.net_of[component, pin] = net
                at = words.index(")", at) + 1
            routed_shapes(words[at:], net, special, design, technology)
    return design


# ======================================================================
# Report
# ======================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, good, detail):
        print("%-5s %-22s %s" % ("PASS" if good else "FAIL", name, detail))
        if good:
            self.passed += 1
        else:
            self.failed += 1


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}").strip()
    return values


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def side_of(design, x, y):
    left, bottom, right, top = design.die
    distances = {"south": y - bottom, "north": top - y, "west": x - left, "east": right - x}
    side = min(distances, key=distances.get)
    return side if distances[side] <= EDGE_TOLERANCE_UM else "inside"


def bus_name(name):
    return name.split("[")[0]


# ======================================================================
# Settings
# ======================================================================

def check_settings(level, settings, target, report):
    wanted = {"max_signal_layer": target["top_layer"], "scan_chain_limit": str(target["chain_limit"])}
    if target["utilization"] is not None:
        wanted["utilization"] = str(target["utilization"])
    for key, value in wanted.items():
        given = settings.get(key)
        if key == "scan_chain_limit" and given is not None and given.isdigit():
            report.item("settings/" + key, int(given) <= target["chain_limit"], "%s (at most %s)" % (given, value))
        elif key == "utilization" and given is not None:
            report.item("settings/" + key, abs(float(given) - target["utilization"]) < 1e-6, "%s (%s)" % (given, value))
        else:
            report.item("settings/" + key, given == value, "%s (%s)" % (given, value))


# ======================================================================
# Die, utilization and macros
# ======================================================================

def check_shape(level, design, target, report):
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    if level == "kepel_chk":
        ratio = width / height
        report.item("aspect", abs(ratio - target["aspect"]) <= ASPECT_TOLERANCE,
                    "%.1f x %.1f um, %.3f:1 with the long edge south (%.1f:1)" % (width, height, ratio, target["aspect"]))
    else:
        ratio = max(width, height) / min(width, height)
        report.item("aspect", ratio <= target["aspect"] + 1e-6, "%.1f x %.1f um, %.3f:1 (at most %.1f:1)" % (width, height, ratio, target["aspect"]))


def check_utilization(design, masters, target, report):
    if target["utilization"] is None:
        return
    area = 0.0
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None or TAP_OR_FILL.match(component.master):
            continue
        area += master.width * master.height
    left, bottom, right, top = design.core or design.die
    share = area / ((right - left) * (top - bottom))
    # Repair and scan only add cells, so a placed design lies at or above the start
    report.item("utilization", share >= target["utilization"] - 0.02,
                "%.1f%% of the core in cells and macros (start %.0f%%)" % (100 * share, 100 * target["utilization"]))


def check_views(design, masters, report):
    missing = sorted({c.master for c in design.components.values() if c.master not in masters})
    report.item("views", not missing, "every master has a LEF view" if not missing else "no LEF for " + " ".join(missing[:5]))


def check_orientation(level, design, masters, report):
    macros = [c for c in design.components.values() if c.master in masters and masters[c.master].block]
    wrong = [c.name for c in macros if c.orient not in ("N", "FN")]
    if level == "chk_engine":
        rams = [c for c in macros if c.master == "fakeram_256x128"]
        plain = sum(1 for c in rams if c.orient == "N")
        good = not wrong and len(rams) > 0 and plain * 2 == len(rams)
        report.item("macro_orientation", good, "%d buffer macros, %d R0 and %d MY%s" % (
            len(rams), plain, len(rams) - plain, "; rotated: " + " ".join(wrong) if wrong else ""))
        return
    for name, orient in ENGINE_ORIENT.items():
        component = design.components.get(name)
        if component is None:
            report.item("macro_orientation", False, "no instance %s" % name)
            return
        if component.orient != orient:
            wrong.append("%s is %s, not %s" % (name, component.orient, orient))
    report.item("macro_orientation", not wrong, "engines 0 and 1 R0, 2 and 3 MY, no macro rotated" if not wrong else "; ".join(wrong))


def check_channels(design, masters, target, report):
    if target["channel_um"] is None:
        return
    macros = [c for c in design.components.values() if c.placed and c.box and c.master in masters and masters[c.master].block]
    logic = [((c.box[0] + c.box[2]) / 2, (c.box[1] + c.box[3]) / 2) for c in design.components.values()
             if c.box and c.placed and not masters[c.master].block and not TAP_OR_FILL.match(c.master)]
    wide, plain = [], []
    for first in macros:
        for second in macros:
            for axis in (0, 1):
                other = 1 - axis
                gap = second.box[axis] - first.box[axis + 2]
                low, high = max(first.box[other], second.box[other]), min(first.box[other + 2], second.box[other + 2])
                if gap <= 1e-6 or high <= low:
                    continue
                channel = [0.0] * 4
                channel[axis], channel[axis + 2] = first.box[axis + 2], second.box[axis]
                channel[other], channel[other + 2] = low, high
                if any(overlap(channel, third.box) for third in macros if third not in (first, second)):
                    continue
                if not any(channel[0] < x < channel[2] and channel[1] < y < channel[3] for x, y in logic):
                    plain.append(gap)
                    if gap > target["channel_um"] + 1e-6:
                        wide.append("%s-%s %.1f um" % (first.name, second.name, gap))
    report.item("channels", not wide, "%d plain channels, the widest %.1f um (at most %.0f um)"
                % (len(plain), max(plain or [0.0]), target["channel_um"]) if not wide
                else "plain channels wider than %.0f um: %s" % (target["channel_um"], ", ".join(wide[:4])))


def pll_instance(design, report, item):
    plls = [c for c in design.components.values() if c.master == PLL_CELL and c.placed and c.box]
    if len(plls) != 1:
        report.item(item, False, "found %d placed PLL instances" % len(plls))
        return None
    return plls[0]


def check_halo(design, masters, target, report):
    if target["halo_um"] is None:
        return
    pll = pll_instance(design, report, "pll_halo")
    if pll is None:
        return
    keep_out = grow(pll.box, target["halo_um"])
    cells = [c.name for c in design.components.values() if c is not pll and c.placed and c.box and overlap(c.box, keep_out)]

    # The PLL's own nets: those on its pins, by name or by a special net's ( * PIN )
    pll_pins = set(masters[PLL_CELL].inputs | masters[PLL_CELL].outputs) if PLL_CELL in masters else set()
    own = {net for (component, _), net in design.net_of.items() if component == pll.name}
    own |= {net for net, pins in design.special_pins.items() if pins & pll_pins}
    own |= {PLL_SUPPLY}
    intruders = [wire for wire in design.wires if wire[0] not in own and (layer_number(wire[1]) or 99) <= 7
                 and overlap(wire[2:6], keep_out)]
    nets = sorted({"%s on %s at x %.2f-%.2f, y %.2f-%.2f um" % (wire[0], wire[1], wire[2], wire[4], wire[3], wire[5])
                   for wire in intruders})
    good = not cells and not intruders
    report.item("pll_halo", good,
                "%.0f um around %s free of cells and of shapes of other nets on M1-M7 (%d own nets)"
                % (target["halo_um"], pll.name, len(own)) if good
                else "%d cells (%s); %d shapes of other nets (%s)" % (
                    len(cells), " ".join(cells[:4]) or "none", len(intruders), ", ".join(nets[:4]) or "none"))


def connected(shapes, first, second):
    """Whether shape groups first and second join through shapes: metals
    that touch on one layer, cuts that touch the metals above and below."""
    items = list(shapes) + list(first) + list(second)
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    def joined(a, b):
        (layer_a, box_a), (layer_b, box_b) = a, b
        if not (box_a[0] <= box_b[2] and box_b[0] <= box_a[2] and box_a[1] <= box_b[3] and box_b[1] <= box_a[3]):
            return False
        if layer_a == layer_b:
            return True
        metals = {layer_a, layer_b}
        for cut, metal in ((layer_a, layer_b), (layer_b, layer_a)):
            number = re.fullmatch(r"V(\d+)", cut)
            if number and metal in ("M%s" % number.group(1), "M%d" % (int(number.group(1)) + 1)):
                return True
        return False

    for a in range(len(items)):
        for b in range(a + 1, len(items)):
            if root(a) != root(b) and joined(items[a], items[b]):
                parent[root(a)] = root(b)
    start = {root(len(shapes) + index) for index in range(len(first))}
    end = {root(len(shapes) + len(first) + index) for index in range(len(second))}
    return bool(start & end)


def check_supply(design, masters, target, report):
    if target["halo_um"] is None:
        return
    pll = pll_instance(design, report, "pll_supply")
    if pll is None:
        return
    master = masters.get(PLL_CELL)
    on_net = design.net_of.get((pll.name, PLL_SUPPLY)) == PLL_SUPPLY or PLL_SUPPLY in design.special_pins.get(PLL_SUPPLY, set())
    pin_shapes = []
    if master is not None:
        for layer, box in master.pin_shapes.get(PLL_SUPPLY, []):
            box = transform(box, pll.orient, master.width, master.height)
            pin_shapes.append((layer, (pll.x + box[0], pll.y + box[1], pll.x + box[2], pll.y + box[3])))
    ports = [name for name, fields in design.pins.items() if fields[0] == PLL_SUPPLY]
    port_shapes = [shape for name in ports for shape in design.pin_shapes.get(name, [])]
    wires = [(wire[1], wire[2:6]) for wire in design.wires if wire[0] == PLL_SUPPLY]
    problems = []
    if not on_net:
        problems.append("%s/%s is not on net %s" % (pll.name, PLL_SUPPLY, PLL_SUPPLY))
    if not pin_shapes:
        problems.append("no %s pin shape in the PLL's LEF" % PLL_SUPPLY)
    if not port_shapes:
        problems.append("no port shape of net %s" % PLL_SUPPLY)
    if not problems and not connected(wires, port_shapes, pin_shapes):
        problems.append("the %d shapes of %s do not join port %s to the PLL's pin" % (len(wires), PLL_SUPPLY, " ".join(ports)))
    report.item("pll_supply", not problems,
                "%s joins port %s to %s/%s through %d shapes" % (PLL_SUPPLY, " ".join(ports), pll.name, PLL_SUPPLY, len(wires))
                if not problems else "; ".join(problems))


def logic_cells(design, masters):
    return [c for c in design.components.values()
            if c.master in masters and not masters[c.master].block and not TAP_OR_FILL.match(c.master)]


def check_slvt(design, masters, target, report):
    cells = logic_cells(design, masters)
    slvt = sum(1 for c in cells if c.master.endswith("_SL"))
    share = slvt / len(cells) if cells else 1.0
    report.item("slvt_share", bool(cells) and share <= target["slvt_share"] + 1e-9,
                "%d SLVT of %d logic cells, %.1f%% (at most %.0f%%)" % (slvt, len(cells), 100 * share, 100 * target["slvt_share"]))


def check_start(floorplan_def, masters, technology, target, report):
    if target["utilization"] is None:
        return
    design = read_def(floorplan_def, masters, technology)
    if design.core is None:
        report.item("start_utilization", False, "%s has no rows" % floorplan_def)
        return
    cell_area = sum(masters[c.master].width * masters[c.master].height for c in logic_cells(design, masters))
    macro_area = sum(masters[c.master].width * masters[c.master].height for c in design.components.values()
                     if c.master in masters and masters[c.master].block)
    left, bottom, right, top = design.core
    core_area = (right - left) * (top - bottom)
    share = (cell_area + macro_area) / core_area
    report.item("start_utilization", abs(share - target["utilization"]) <= START_TOLERANCE,
                "%.1f um2 of cells and %.1f um2 of macros in a %.1f um2 core, %.1f%% (%.0f%%, within %.0f points)" % (
                    cell_area, macro_area, core_area, 100 * share, 100 * target["utilization"], 100 * START_TOLERANCE))


# ======================================================================
# Pins and layers
# ======================================================================

def check_pins(level, design, report):
    sides = {}
    for name, (net, direction, x, y, use) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        sides[name] = side_of(design, x, y) if x is not None else "unplaced"
    if level == "chk_engine":
        wrong = sorted(name for name, side in sides.items() if side != "south")
        report.item("pin_sides", not wrong and bool(sides), "%d pins on the south edge" % len(sides) if not wrong
                    else "off the south edge: " + " ".join(wrong[:6]))
        return
    north = [name for name in sides if name.startswith(NORTH_PORTS)]
    wrong = sorted(name for name in sides if sides[name] != ("north" if name in north else "south"))
    report.item("pin_sides", not wrong and bool(sides), "%d north, %d south" % (len(north), len(sides) - len(north)) if not wrong
                else "on the wrong edge: " + " ".join(wrong[:6]))

    groups = []
    for byte in range(64):
        groups.append(["in_data[%d]" % bit for bit in range(8 * byte, 8 * byte + 8)])
        groups.append(["out_data[%d]" % bit for bit in range(8 * byte, 8 * byte + 8)])
        groups.append(["out_cut[%d]" % byte])
    for name in SOUTH_TAIL:
        groups.append([pin for pin in sides if bus_name(pin) == name])
    spans, missing = [], []
    for group in groups:
        xs = [design.pins[pin][2] for pin in group if pin in design.pins and design.pins[pin][2] is not None]
        if len(xs) != len(group) or not group:
            missing.append(group[0] if group else "?")
            continue
        spans.append((min(xs), max(xs), group[0]))
    crossed = [second[2] for first, second in zip(spans, spans[1:]) if first[1] >= second[0]]
    report.item("south_order", not missing and not crossed,
                "fabric bridge order kept west to east over %d groups" % len(spans) if not missing and not crossed
                else "missing %s; out of order at %s" % (" ".join(missing[:3]) or "none", " ".join(crossed[:3]) or "none"))


def check_layers(design, target, report):
    limit = layer_number(target["top_layer"])
    high = sorted("%s on %s" % (net, layer) for layer, nets in design.layer_nets.items()
                  if layer_number(layer) > limit for net in nets)
    routed = design.signal_segments
    report.item("routing_layers", not high, "%d signal wire segments, none above %s" % (routed, target["top_layer"]) if not high
                else "above %s: %s" % (target["top_layer"], ", ".join(high[:4])))


# ======================================================================
# Scan chains
# ======================================================================

def driver_of(design, masters, net):
    for component, pin in design.nets.get(net, []):
        if component == "PIN":
            if design.pins[pin][1] == "INPUT":
                return ("PIN", pin)
            continue
        master = masters.get(design.components[component].master)
        if master is not None and pin in master.outputs:
            return (component, pin)
    return None


def clock_root(design, masters, net):
    for _ in range(64):
        driver = driver_of(design, masters, net)
        if driver is None:
            return "undriven " + net
        component, pin = driver
        if component == "PIN":
            return pin
        master = design.components[component].master
        if BUFFER_CELL.match(master):
            net = design.net_of.get((component, "A"))
        elif GATE_CELL.match(master):
            net = design.net_of.get((component, "CLK"))
        else:
            return "%s/%s" % (component, pin)
        if net is None:
            return "open at " + component
    return "too deep"


def scan_loads(design, net, seen):
    """Scan flops whose SI the net reaches through buffers, and ports."""
    flops, ports, nets = [], [], [net]
    while nets:
        current = nets.pop()
        if current in seen:
            continue
        seen.add(current)
        for component, pin in design.nets.get(current, []):
            if component == "PIN":
                ports.append(pin)
                continue
            master = design.components[component].master
            if SCAN_CELL.match(master) and pin == "SI":
                flops.append(component)
            elif BUFFER_CELL.match(master) and pin == "A":
                output = design.net_of.get((component, "Y"))
                if output:
                    nets.append(output)
    return flops, ports


def scan_plan(settings):
    """{chain: clock source or None} from 'set scan_plan {CLOCK FIRST LAST ...}'; * takes any one source."""
    words = settings.get("scan_plan", "").split()
    if not words or len(words) % 3:
        raise ValueError("the settings give no scan_plan of clock, first and last chain")
    plan = {}
    for clock, first, last in zip(words[0::3], words[1::3], words[2::3]):
        for chain in range(int(first), int(last) + 1):
            plan[chain] = None if clock == "*" else clock
    return plan


def check_chains(level, design, masters, settings, target, report):
    try:
        plan = scan_plan(settings)
    except ValueError as error:
        report.item("scan_chains", False, str(error))
        return
    scan_flops = {c.name for c in design.components.values() if SCAN_CELL.match(c.master)}
    if not scan_flops:
        report.item("scan_chains", False, "no scan flops in the layout")
        return
    problems, lengths, on_chain = [], [], set()
    for chain, source in sorted(plan.items()):
        port = "scan_in[%d]" % chain
        if port not in design.pins:
            problems.append("no port " + port)
            continue
        net, flops, domains, seen = design.pins[port][0], [], set(), set()
        end = None
        for _ in range(len(scan_flops) + 1):
            loads, ports = scan_loads(design, net, seen)
            if len(loads) > 1:
                problems.append("chain %d forks at %s" % (chain, " ".join(loads[:2])))
                break
            if loads:
                flop = loads[0]
                if flop in on_chain:
                    problems.append("chain %d meets %s twice" % (chain, flop))
                    break
                on_chain.add(flop)
                flops.append(flop)
                domains.add(clock_root(design, masters, design.net_of.get((flop, "CLK"), "")))
                net = design.net_of.get((flop, "QN")) or design.net_of.get((flop, "Q"))
                if net is None:
                    problems.append("chain %d stops at %s" % (chain, flop))
                    break
                continue
            end = [name for name in ports if name.startswith("scan_out")]
            break
        if end != ["scan_out[%d]" % chain]:
            problems.append("chain %d ends at %s" % (chain, " ".join(end) if end else "no scan output"))
        if len(flops) > target["chain_limit"]:
            problems.append("chain %d holds %d flops" % (chain, len(flops)))
        if len(domains) > 1:
            problems.append("chain %d mixes clocks %s" % (chain, " ".join(sorted(domains))))
        elif source is not None and domains and domains != {source}:
            problems.append("chain %d is on %s, not %s" % (chain, " ".join(domains), source))
        lengths.append(len(flops))
    loose = sorted(scan_flops - on_chain)
    if loose:
        problems.append("%d scan flops on no chain (%s)" % (len(loose), " ".join(loose[:2])))
    report.item("scan_chains", not problems, "%d chains of %d to %d flops, one clock each, at most %d" % (
        len(plan), min(lengths or [0]), max(lengths or [0]), target["chain_limit"]) if not problems
        else "%d faults: %s" % (len(problems), "; ".join(problems[:4])))


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--settings", help="the level's layout settings (default flow/LEVEL.tcl)")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells and the project's macros)")
    parser.add_argument("--layout-targets", action="store_true",
                        help="only the layout targets: SLVT share, starting utilization, channels, PLL halo and supply")
    parser.add_argument("--floorplan-def", help="the floorplan's DEF, for the starting utilization")
    args = parser.parse_args()

    target, report = TARGETS[args.level], Report()
    try:
        settings = read_settings(args.settings or os.path.join("flow", args.level + ".tcl"))
        lefs = args.lef or default_lefs(args.level)
        masters = read_lef(lefs)
        technology = read_technology(technology_lef() + lefs)
        design = read_def(args.def_file, masters, technology)
        if design.die is None:
            raise ValueError("the DEF has no DIEAREA")
        check_views(design, masters, report)
        if args.layout_targets:
            check_slvt(design, masters, target, report)
            if args.floorplan_def:
                check_start(args.floorplan_def, masters, technology, target, report)
            elif target["utilization"] is not None:
                report.item("start_utilization", False, "no floorplan DEF given")
            check_channels(design, masters, target, report)
            check_halo(design, masters, target, report)
            check_supply(design, masters, target, report)
            check_layers(design, target, report)
            print("%d passed, %d failed" % (report.passed, report.failed))
            return 1 if report.failed else 0
    except (OSError, ValueError, IndexError, KeyError) as error:
        report.item("inputs", False, str(error))
        print("%d passed, %d failed" % (report.passed, report.failed))
        return 1

    check_settings(args.level, settings, target, report)
    check_shape(args.level, design, target, report)
    check_utilization(design, masters, target, report)
    check_orientation(args.level, design, masters, report)
    check_channels(design, masters, target, report)
    check_halo(design, masters, target, report)
    check_supply(design, masters, target, report)
    check_slvt(design, masters, target, report)
    check_pins(args.level, design, report)
    check_layers(design, target, report)
    check_chains(args.level, design, masters, settings, target, report)
    print("%d passed, %d failed" % (report.passed, report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
