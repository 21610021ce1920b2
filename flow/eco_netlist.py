#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_netlist.py   Patched netlist with the routed level's scan
# ----------------------------------------------------------------------
"""Gives a newly synthesized netlist the scan of a routed one.

Every flop that the routed netlist holds as a scan flop takes that scan
flop's cell and its place in the chain, and the ends of the chains drive
the scan outputs again. New flops become scan flops and join a chain of
their own clock domain after the chain flop nearest to their loads; new
flops with an asynchronous set or clear stay off the chains, as in the
routed level. The ECO stage then brings this netlist into the routed
database, where everything else pairs with the cells that are there."""

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF([HL])x([1234])_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}


# ======================================================================
# Netlist reading
# ======================================================================

class Instance:
    def __init__(self, cell, name, pins, index):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.index = index


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(text, position):
    # Escaped names run to the next white space
    if text[position] == "\\":
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[position:end], end
    match = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*").match(text, position)
    if not match:
        raise ValueError("no identifier at %r" % text[position:position + 40])
    return match.group(0), match.end()


def skip_space(text, position):
    while position < len(text) and text[position].isspace():
        position += 1
    return position


def parse_instance(statement, index):
    position = skip_space(statement, 0)
    cell, position = identifier(statement, position)
    if cell in KEYWORDS:
        return None
    position = skip_space(statement, position)
    if statement[position] == "#":
        raise ValueError("parameterized instance of %s" % cell)
    name, position = identifier(statement, position)
    position = skip_space(statement, position)
    if statement[position] != "(":
        raise ValueError("instance %s has no pin list" % name)
    body = statement[position + 1:statement.rindex(")")]
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        depth = 1
        start = match.end()
        end = start
        while depth:
            if body[end] == "(":
                depth += 1
            elif body[end] == ")":
                depth -= 1
            end += 1
        pins[match.group(1)] = body[start:end - 1].strip()
    return Instance(cell, name, pins, index)


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    statements = text.split(";")
    instances = {}
    for index, statement in enumerate(statements):
        if not statement.strip():
            continue
        instance = parse_instance(statement, index)
        if instance is not None:
            if instance.name in instances:
                raise ValueError("%s: instance %s twice" % (path, instance.name))
            instances[instance.name] = instance
    return statements, instances


def output_pin(cell, pin):
    if cell.startswith(("DFF", "SDF")):
        return pin in ("QN", "Q")
    if cell.startswith("TIE"):
        return pin in ("H", "L")
    return pin in ("Y", "CON", "SN", "QN")


def drivers(instances):
    table = {}
    for instance in instances.values():
        for pin, net in instance.pins.items():
            if output_pin(instance.cell, pin) and net:
                table[net] = (instance, pin)
    return table


# ======================================================================
# Chains of the routed netlist
# ======================================================================

def trace_source(net, driver_table):
    # Back through buffers to a flop output or a port; inverters would
    # change a chain's polarity and are not expected on scan paths.
    seen = 0
    while net in driver_table:
        instance, pin = driver_table[net]
        if BUFFER.match(instance.cell):
            net = instance.pins["A"]
        elif INVERTER.match(instance.cell):
            raise ValueError("inverter %s on a scan path" % instance.name)
        elif SCAN_FLOP.match(instance.cell) or PLAIN_FLOP.match(instance.cell):
            return ("flop", instance.name)
        else:
            raise ValueError("scan path through %s (%s)" % (instance.name, instance.cell))
        seen += 1
        if seen > 1000:
            raise ValueError("buffer loop at %s" % net)
    return ("port", net)


def routed_chains(instances):
    driver_table = drivers(instances)
    before = {}
    for instance in instances.values():
        if SCAN_FLOP.match(instance.cell):
            before[instance.name] = trace_source(instance.pins["SI"], driver_table)
    ends = {}
    for net, (instance, pin) in driver_table.items():
        match = re.match(r"^scan_out\[(\d+)\]$", net)
        if match:
            ends[int(match.group(1))] = trace_source(net, driver_table)
    return before, ends


def chain_members(before, ends):
    after = {}
    for name, source in before.items():
        after[source] = name
    chains = {}
    for chain, (kind, last) in ends.items():
        if kind != "flop":
            continue
        members = [last]
        while before[members[-1]][0] == "flop":
            members.append(before[members[-1]][1])
        members.reverse()
        chains[chain] = members
    return chains


# ======================================================================
# Patched netlist
# ======================================================================

def clock_root(net, driver_table):
    while net in driver_table:
        instance, pin = driver_table[net]
        if BUFFER.match(instance.cell) or instance.cell.startswith("ICG"):
            net = instance.pins.get("A", instance.pins.get("CLK"))
        else:
            return "%s/%s" % (instance.name, pin)
    return net


def read_locations(def_path):
    locations = {}
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.lstrip().startswith("COMPONENTS"):
                inside = True
                continue
            if line.lstrip().startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"^\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    locations[name] = (int(match.group(2)), int(match.group(3)))
    return locations


def nearby_flops(name, new, net_users, routed, depth=8):
    found = []
    seen = {name}
    frontier = [new[name]]
    for _ in range(depth):
        following = []
        for instance in frontier:
            for net in instance.pins.values():
                for other in net_users.get(net, []):
                    if other.name in seen:
                        continue
                    seen.add(other.name)
                    if PLAIN_FLOP.match(other.cell) or SCAN_FLOP.match(other.cell):
                        if other.name in routed:
                            found.append(other.name)
                        continue
                    if other.cell.startswith("TIE"):
                        continue
                    following.append(other)
        frontier = following
        if found:
            break
    return found


def format_instance(instance):
    pins = ",\n    ".join(".%s(%s)" % (pin, net) for pin, net in instance.pins.items())
    return "\n  %s %s (\n    %s\n  )" % (instance.cell, instance.name, pins)


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed level")
    parser.add_argument("--routed-def", required=True, help="DEF of the routed level, for places")
    parser.add_argument("--plan", required=True,
                        help="clock roots and their chains, e.g. 'fab_clk 47 49 ref_clk 50 50'")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    statements, new = read_netlist(args.new)
    _, routed = read_netlist(args.routed)
    before, ends = routed_chains(routed)
    chains = chain_members(before, ends)
    locations = read_locations(args.routed_def)
    new_drivers = drivers(new)
    net_users = {}
    for instance in new.values():
        for net in instance.pins.values():
            net_users.setdefault(net, []).append(instance)

    plan = args.plan.split()
    domain_chains = {}
    for position in range(0, len(plan), 3):
        domain_chains[plan[position]] = list(range(int(plan[position + 1]), int(plan[position + 2]) + 1))

    def qn_net(flop_name):
        return new[flop_name].pins["QN"]

    def source_net(source):
        kind, name = source
        if kind == "port":
            return name
        if name not in new:
            raise ValueError("chain flop %s is not in the new netlist" % name)
        return qn_net(name)

    changed = {}
    report = []

    # Flops of the routed level keep their scan cell and chain place
    kept = 0
    for name, instance in new.items():
        if not PLAIN_FLOP.match(instance.cell):
            continue
        if name not in routed:
            continue
        routed_cell = routed[name].cell
        if SCAN_FLOP.match(routed_cell):
            instance.cell = routed_cell
            instance.pins["SE"] = "scan_en"
            instance.pins["SI"] = source_net(before[name])
            changed[name] = instance
            kept += 1

    # New flops join a chain of their domain
    added = {}
    for name, instance in sorted(new.items()):
        if name in routed or not PLAIN_FLOP.match(instance.cell):
            continue
        root = clock_root(instance.pins["CLK"], new_drivers)
        domain = None
        for clock in domain_chains:
            if clock in root:
                domain = clock
        if domain is None:
            raise ValueError("new flop %s on clock %s has no chain in the plan" % (name, root))
        added.setdefault(domain, []).append(name)

    for domain, names in sorted(added.items()):
        # Flops of the routed level that the new flops reach through new
        # gates, in either direction
        anchors = []
        for name in names:
            for other in nearby_flops(name, new, net_users, routed):
                key = plain_name(other)
                if key in locations:
                    anchors.append(locations[key])
        if not anchors:
            raise ValueError("new flops of %s reach no placed flop" % domain)
        centre = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))

        # Nearest chain flop of the shortest chain in the domain
        chain = min(domain_chains[domain], key=lambda number: (len(chains[number]), number))
        members = chains[chain]

        def distance(name):
            x, y = locations[plain_name(name)]
            return abs(x - centre[0]) + abs(y - centre[1])

        anchor_index = min(range(len(members)), key=lambda index: (distance(members[index]), index))
        previous = members[anchor_index]
        following = members[anchor_index + 1] if anchor_index + 1 < len(members) else None

        chain_source = qn_net(previous)
        for name in names:
            instance = new[name]
            edge, drive, flavour = PLAIN_FLOP.match(instance.cell).groups()
            instance.cell = "SDF%sx%s_ASAP7_75t_%s" % (edge, drive, flavour)
            instance.pins["SE"] = "scan_en"
            instance.pins["SI"] = chain_source
            chain_source = instance.pins["QN"]
            changed[name] = instance
        if following is not None:
            new[following].pins["SI"] = chain_source
        else:
            ends[chain] = ("flop", names[-1])
        report.append("chain %d (%s): %d new flops after %s, %d flops" %
                      (chain, domain, len(names), plain_name(previous), len(members) + len(names)))
        for name in names:
            report.append("  %s" % plain_name(name))

    # Chain ends drive the scan outputs again
    for chain, source in sorted(ends.items()):
        if source[0] != "flop":
            continue
        port = "scan_out[%d]" % chain
        if port not in new_drivers:
            raise ValueError("%s has no driver in the new netlist" % port)
        instance, pin = new_drivers[port]
        if not BUFFER.match(instance.cell):
            raise ValueError("%s is driven by %s" % (port, instance.cell))
        instance.pins["A"] = source_net(source)
        changed[instance.name] = instance

    for instance in changed.values():
        statements[instance.index] = format_instance(instance)

    with open(args.out, "w") as handle:
        handle.write("/* written by flow/eco_netlist.py from %s */\n" % args.new)
        handle.write(";".join(statements))

    with open(args.report, "w") as handle:
        handle.write("flops kept in their chains  %d\n" % kept)
        handle.write("new flops on chains         %d\n" % sum(len(names) for names in added.values()))
        handle.write("\n".join(report) + "\n")
    print("flops kept in their chains %d, new flops on chains %d" %
          (kept, sum(len(names) for names in added.values())))


if __name__ == "__main__":
    try:
        main()
    except ValueError as error:
        print("eco_netlist: %s" % error, file=sys.stderr)
        sys.exit(1)
