#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py   Scan chains traced through a gate-level netlist
# ----------------------------------------------------------------------
"""Trace every scan chain of a netlist and write the shift bench's table.

Each chain is followed backwards from its scan_out port through buffers,
inverters and scan flops (QN to SI) to a scan_in port. At the top, a
chain that enters an engine instance is followed through the engine's
own netlist. A chain passes when it ends on its own scan_in port, holds
exactly the flops that the stitch report gives it, and all of them have
one clock source. Every scan flop must lie on exactly one chain.

The table gives each chain's length from the stitch report and its
inversion (one per flop, one per inverter), so the simulation checks the
stitched intent, not the trace.

Usage: scan_chains.py --netlist N.v --report R.rpt --out T.svh
                      [--engine-netlist E.v --engine-report E.rpt]
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK", "CLKOUT", "LOCK"}
PASS_CELLS = re.compile(r"^(BUF|HB\d)")
INVERT_CELLS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
ENGINE_CELL = "chk_engine"
ENGINE_CHAINS = 8

STATEMENT_SKIP = {"wire", "input", "output", "inout", "module", "endmodule", ""}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].split()[0]
    return name


def split_bits(expr, widths):
    """Scalar nets of a connection, most significant first."""
    expr = expr.strip()
    if not expr:
        return []
    if expr.startswith("{"):
        bits = []
        for part in re.split(r",(?![^\[]*\])", expr[1:-1]):
            bits += split_bits(part, widths)
        return bits
    ranged = re.fullmatch(r"(\\?\S+?)\s*\[(\d+):(\d+)\]", expr)
    if ranged:
        base = clean(ranged.group(1))
        high, low = int(ranged.group(2)), int(ranged.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if expr.startswith("\\"):
        return [clean(expr)]
    if "[" not in expr and expr in widths:
        high, low = widths[expr]
        step = -1 if high >= low else 1
        return [f"{expr}[{bit}]" for bit in range(high, low + step, step)]
    return [expr.replace(" ", "")]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}        # instance -> cell
        self.pins = {}         # instance -> {pin: [nets, msb first]}
        self.drivers = {}      # net -> (instance, pin)
        self.ports = {}        # port -> direction
        self.widths = {}       # bus -> (msb, lsb)
        self.alias = {}        # assigned net -> source net
        self.module = None
        self.parse()

    def parse(self):
        with open(self.path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        for statement in text.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            if statement.startswith("\\"):
                keyword = ""
            else:
                keyword = statement.split(None, 1)[0]
            if keyword == "module":
                self.module = statement.split()[1].split("(")[0]
                continue
            if keyword in ("input", "output", "inout", "wire"):
                declared = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in declared.group(5).split(","):
                    name = clean(name)
                    if declared.group(2):
                        self.widths[name] = (int(declared.group(3)), int(declared.group(4)))
                    if keyword != "wire":
                        self.ports[name] = keyword
                continue
            if keyword == "assign":
                target, source = statement[len("assign"):].split("=", 1)
                for left, right in zip(split_bits(target, self.widths), split_bits(source, self.widths)):
                    self.alias[left] = right
                continue
            if keyword == "endmodule":
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            header = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not header:
                continue
            cell, instance, body = header.group(1), clean(header.group(2)), header.group(3)
            self.cells[instance] = cell
            connections = {}
            for pin, expr in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
                connections[pin] = split_bits(expr, self.widths)
            self.pins[instance] = connections

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 16:
            net = self.alias[net]
            seen += 1
        return net

    def index_drivers(self, engine_outputs):
        for instance, connections in self.pins.items():
            cell = self.cells[instance]
            for pin, nets in connections.items():
                if cell == ENGINE_CELL:
                    if pin not in engine_outputs:
                        continue
                    width = engine_outputs[pin]
                    for offset, net in enumerate(nets):
                        self.drivers[net] = (instance, f"{pin}[{width - 1 - offset}]" if width > 1 else pin)
                elif pin in OUTPUT_PINS and len(nets) == 1:
                    self.drivers[nets[0]] = (instance, pin)

    def pin_net(self, instance, pin):
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if bus:
            nets = self.pins[instance].get(bus.group(1), [])
            width = len(nets)
            index = int(bus.group(2))
            return nets[width - 1 - index] if index < width else None
        nets = self.pins[instance].get(pin, [])
        return nets[0] if nets else None


def clock_source(netlist, net):
    """Port or instance pin behind buffers and inverters."""
    for _ in range(64):
        net = netlist.resolve(net)
        if net in netlist.ports or re.sub(r"\[\d+\]$", "", net) in netlist.ports:
            return ("port", net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("none", net)
        instance, pin = driver
        cell = netlist.cells[instance]
        if PASS_CELLS.match(cell) or INVERT_CELLS.match(cell):
            net = netlist.pin_net(instance, "A")
            continue
        return ("pin", f"{instance}/{pin}")
    return ("none", net)


def trace(netlist, port_index, engine=None, scope=""):
    """Chain ending on scan_out[port_index]: flops, inverters, start, fault."""
    flops = []
    inverters = 0
    net = netlist.resolve(f"scan_out[{port_index}]")
    seen = set()
    while True:
        net = netlist.resolve(net)
        if re.fullmatch(r"scan_in\[\d+\]", net) and "scan_in" in netlist.ports:
            return flops, inverters, int(net[8:-1]), None
        if net in seen:
            return flops, inverters, None, f"loop at net {net}"
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return flops, inverters, None, f"net {scope}{net} has no driver"
        instance, pin = driver
        cell = netlist.cells[instance]
        if PASS_CELLS.match(cell):
            net = netlist.pin_net(instance, "A")
        elif INVERT_CELLS.match(cell):
            inverters += 1
            net = netlist.pin_net(instance, "A")
        elif SCAN_FLOP.match(cell) and pin == "QN":
            flops.append((scope + instance, netlist, instance))
            net = netlist.pin_net(instance, "SI")
        elif cell == ENGINE_CELL and engine is not None and pin.startswith("scan_out["):
            inner = int(pin[9:-1])
            inner_flops, inner_inverters, start, fault = trace(engine, inner, None, instance + ".")
            flops += [(name, (netlist, instance, inner_netlist), inner_instance)
                      for name, inner_netlist, inner_instance in inner_flops]
            inverters += inner_inverters
            if fault:
                return flops, inverters, None, fault
            net = netlist.pin_net(instance, f"scan_in[{start}]")
        else:
            return flops, inverters, None, f"net {scope}{net} is driven by {cell} {instance}/{pin}"
        if net is None:
            return flops, inverters, None, f"open input at {scope}{instance}"


def flop_clock(entry):
    _, context, instance = entry
    if isinstance(context, Netlist):
        return clock_source(context, context.pin_net(instance, "CLK"))
    top, engine_instance, engine = context
    kind, name = clock_source(engine, engine.pin_net(instance, "CLK"))
    if kind == "port":
        return clock_source(top, top.pin_net(engine_instance, name))
    return (kind, f"{engine_instance}.{name}")


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 5 and fields[0].isdigit():
                chains[int(fields[0])] = (int(fields[3]), fields[4])
            elif line.startswith("FAIL"):
                print(f"stitch report: {line.strip()}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--engine-netlist")
    parser.add_argument("--engine-report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    engine = None
    engine_chains = {}
    engine_outputs = {}
    if args.engine_netlist:
        engine = Netlist(args.engine_netlist)
        engine_outputs = {port: (engine.widths.get(port, (0, 0))[0] + 1)
                          for port, direction in engine.ports.items() if direction == "output"}
        engine.index_drivers({})
        engine_chains = read_report(args.engine_report)
    netlist.index_drivers(engine_outputs)
    stitched = read_report(args.report)

    width = netlist.widths.get("scan_out", (-1, 0))[0] + 1
    if width <= 0:
        print(f"FAIL: {args.netlist} has no scan_out port")
        return 1

    # Expected chains
    expected = {}
    for chain in range(width):
        if chain in stitched:
            expected[chain] = stitched[chain]
        elif engine is not None and chain < 4 * ENGINE_CHAINS and chain % ENGINE_CHAINS in engine_chains:
            length, _ = engine_chains[chain % ENGINE_CHAINS]
            expected[chain] = (length, None)

    failures = []
    lengths = []
    inversions = []
    owner = {}
    for chain in range(width):
        length, clock = expected.get(chain, (0, None))
        if chain not in expected:
            failures.append(f"chain {chain}: not in the stitch report")
        flops, inverters, start, fault = trace(netlist, chain, engine)
        lengths.append(length)
        inversions.append((length + inverters) % 2)
        if fault:
            failures.append(f"chain {chain}: broken after {len(flops)} flops from scan_out, {fault}")
        elif start != chain:
            failures.append(f"chain {chain}: starts at scan_in[{start}]")
        if len(flops) != length and not fault:
            failures.append(f"chain {chain}: {len(flops)} flops traced, {length} stitched")
        clocks = {flop_clock(entry) for entry in flops}
        if len(clocks) > 1:
            failures.append(f"chain {chain}: flops of {len(clocks)} clock sources {sorted(name for _, name in clocks)}")
        elif clocks and clock is not None:
            traced = next(iter(clocks))[1]
            if traced.replace("/", ".") != clock.replace("/", "."):
                failures.append(f"chain {chain}: clock {traced}, stitched on {clock}")
        for name, _, _ in flops:
            if name in owner:
                failures.append(f"chain {chain}: flop {name} is also on chain {owner[name]}")
            owner[name] = chain
        print(f"chain {chain:3d}  stitched {length:5d}  traced {len(flops):5d}  inverters {inverters}"
              f"  clock {'/'.join(sorted(name for _, name in clocks)) or 'none'}")

    # Scan flops off every chain
    total = sum(1 for cell in netlist.cells.values() if SCAN_FLOP.match(cell))
    if engine is not None:
        engine_flops = sum(1 for cell in engine.cells.values() if SCAN_FLOP.match(cell))
        total += engine_flops * sum(1 for cell in netlist.cells.values() if cell == ENGINE_CELL)
    if total != len(owner):
        failures.append(f"{total - len(owner)} of {total} scan flops are on no chain")
    print(f"scan flops {total}, on chains {len(owner)}")

    # Table of the shift bench
    with open(args.out, "w") as out:
        out.write("// Generated by scripts/scan_chains.py; do not edit\n")
        out.write(f"localparam int SCAN_CHAINS = {width};\n")
        out.write(f"localparam int SCAN_LENGTH [SCAN_CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit SCAN_INVERT [SCAN_CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("TRACE FAIL" if failures else "TRACE PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
