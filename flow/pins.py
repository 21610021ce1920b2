#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pins.py   Pin placement of one level, written as Tcl
# ----------------------------------------------------------------------
"""Reads the floorplan DEF of a level and writes place_pin commands that put
its ports in the order of the interface: the engine's on its south edge,
the top's bridge ports on the south edge and the rest on the north edge."""

import os
import re
import sys

# Tracks of the pin layers: offset and pitch in um
TRACKS = {"M5": (0.012, 0.048), "M7": (0.016, 0.064)}
WIDTH = {"M5": 0.024, "M7": 0.032}
PIN_LENGTH = 0.4


def read_def(path):
    """Units, die box, signal ports and placed components of a DEF."""
    units = 1000
    box = None
    ports = []
    components = {}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "COMPONENTS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                box = [v / units for v in numbers[:4]]
            elif section == "PINS" and words[0] == "-":
                if "SPECIAL" not in words:
                    ports.append(words[1].replace("\\", ""))
            elif section == "PINS" and ("POWER" in words or "GROUND" in words) and ports:
                ports.pop()
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    x, y, orient = match.groups()
                    components[words[1].replace("\\", "")] = (words[2], int(x) / units,
                                                                int(y) / units, orient)
    return box, ports, components


def bus(ports, name):
    """Bits of a bus in ascending order, or the scalar port."""
    bits = []
    for port in ports:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", port)
        if match:
            bits.append((int(match.group(1)), port))
    if bits:
        return [port for _, port in sorted(bits)]
    return [name] if name in ports else []


def spread(names, start, end, layer):
    """Even positions between start and end, each on the nearest track."""
    offset, pitch = TRACKS[layer]
    if not names:
        return []
    step = (end - start) / len(names)
    if step < 2 * pitch:
        raise SystemExit("%d pins do not fit on %s between %.1f and %.1f um"
                         % (len(names), layer, start, end))
    places = []
    for index, name in enumerate(names):
        x = start + (index + 0.5) * step
        x = offset + round((x - offset) / pitch) * pitch
        places.append((name, x))
    return places


def engine_plan(box, ports, components, engine_lef):
    """All ports on the south edge. lst_ and cmt_ at the east end, which
    faces the centre column in the top (the east engines are mirrored)."""
    def group(prefix):
        return [p for p in ports if p.startswith(prefix)]

    order = []
    order += bus(ports, "scan_in") + bus(ports, "scan_out")
    order += bus(ports, "scan_en") + bus(ports, "test_mode")
    order += bus(ports, "seg_data")
    for name in ("seg_valid", "seg_warm", "seg_first", "seg_last", "seg_bytes",
                 "seg_obj_first", "seg_obj_last", "seg_strict", "seg_loose",
                 "seg_release", "seg_left"):
        order += bus(ports, name)
    order += bus(ports, "rst_n") + bus(ports, "clk")
    order += sorted(group("lst_"), key=natural) + sorted(group("cmt_"), key=natural)
    order += [p for p in ports if p not in order]
    left, bottom, right, top = box
    return [("south", "M5", spread(order, left + 1.0, right - 1.0, "M5"))]


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


def top_plan(box, ports, components, engine_lef):
    """South edge in the fabric bridge's order, byte by byte; north edge
    for reference, register, reset, test and scan ports, kept clear of the
    PLL and its halo."""
    left, bottom, right, top = box
    south = []
    for byte in range(64):
        south += ["in_data[%d]" % bit for bit in range(8 * byte, 8 * byte + 8)]
        south += ["out_data[%d]" % bit for bit in range(8 * byte, 8 * byte + 8)]
        south += ["out_cut[%d]" % byte]
    for name in ("in_valid", "in_ready", "in_first", "in_last", "in_bytes", "in_obj",
                 "out_valid", "out_ready", "out_last", "dsc_valid", "dsc_ready",
                 "dsc_obj", "dsc_offset", "dsc_length", "dsc_abort", "fab_clk", "fab_rst_n"):
        south += bus(ports, name)
    south = [p for p in south if p in ports]

    # North edge: each engine's chains above it, the top's chains and the
    # register port beside the centre column, the PLL and its halo left free
    pll = [c for c, v in components.items() if v[0] == "chk_pll"]
    if pll:
        _, x, y, _ = components[pll[0]]
        halo_left, halo_right = x - 10.0, x + 30.0 + 10.0
    else:
        middle = (left + right) / 2
        halo_left, halo_right = middle - 25.0, middle + 25.0
    # Each engine's eight chains sit over the end of the engine that
    # holds its own scan ports (the west end, mirrored for the east pair),
    # so that the chains leave the engine straight to the edge.
    scan_in = bus(ports, "scan_in")
    scan_out = bus(ports, "scan_out")
    engines = sorted((v[1], v[3]) for v in components.values() if v[0] == "chk_engine")
    width = engine_width(engine_lef)
    north = []
    for index, (x, orient) in enumerate(engines):
        chains = []
        for chain in range(8 * index, 8 * index + 8):
            chains += [scan_in[chain], scan_out[chain]]
        if orient == "N":
            north.append(spread(chains, x + 1.0, x + 41.0, "M7"))
        else:
            north.append(spread(chains, x + width - 41.0, x + width - 1.0, "M7"))
    west = bus(ports, "test_mode") + bus(ports, "scan_en")
    for chain in range(32, 41):
        west += [scan_in[chain], scan_out[chain]]
    for name in ("reg_req", "reg_ack", "reg_write", "reg_addr", "reg_wdata", "reg_rdata"):
        west += bus(ports, name)
    west += bus(ports, "core_rst_n") + bus(ports, "ref_rst_n") + bus(ports, "ref_clk")
    east = []
    for chain in range(41, len(scan_in)):
        east += [scan_in[chain], scan_out[chain]]
    engine_chains = [name for group in north for name, _ in group]
    placed = set(south + west + east + engine_chains)
    rest = [p for p in ports if p not in placed]
    if rest:
        raise SystemExit("ports without a side: " + " ".join(rest))

    # The rest of the north pins fill the gaps between the chain groups
    (first, _), (second, _), (_, _), (fourth, _) = engines
    west_end = min(second, halo_left) - 2.0
    east_start = max(fourth, halo_right) + 2.0
    plan = [("south", "M5", spread(south, left + 2.0, right - 2.0, "M5")),
            ("north", "M7", spread(west, first + 45.0, west_end, "M7")),
            ("north", "M7", spread(east, east_start, fourth + width - 45.0, "M7"))]
    plan += [("north", "M7", group) for group in north]
    return plan


def engine_width(path):
    """Width of the engine partition from its abstract LEF."""
    with open(path) as handle:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY", handle.read(), re.M)
    if not match:
        raise SystemExit(path + ": no SIZE")
    return float(match.group(1))


def main():
    level, def_path, out_path = sys.argv[1:4]
    box, ports, components = read_def(def_path)
    plan = engine_plan if level == "chk_engine" else top_plan
    left, bottom, right, top = box
    with open(out_path, "w") as out:
        out.write("# %s pins, generated by flow/pins.py from the floorplan\n" % level)
        count = 0
        # The engine's abstract lies beside the top's build folder
        engine_lef = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(def_path))),
                                  "chk_engine", "abstract", "chk_engine.lef")
        for edge, layer, places in plan(box, ports, components, engine_lef):
            y = bottom + PIN_LENGTH / 2 if edge == "south" else top - PIN_LENGTH / 2
            for name, x in places:
                out.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} "
                          "-pin_size {%.3f %.3f}\n" % (name, layer, x, y, WIDTH[layer], PIN_LENGTH))
                count += 1
    if count != len(ports):
        raise SystemExit("placed %d of %d ports" % (count, len(ports)))


main()
