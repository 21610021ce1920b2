#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_scan_chains.py   Scan chain summary of a top changed by ECO
# ----------------------------------------------------------------------
"""Writes the stitch summary of a top whose chains an ECO lengthened.

The summary holds what was stitched: the routed top's chains, each with
the flops that the ECO netlist report adds to it. Every chain is traced
in the changed netlist and must hold exactly that many flops, the new
ones among them, on the clock of the routed top's chain. It must stay
within the settings' chain limit and must not end on a synchronizer's
first stage. The summary is written only when every chain passes.

Usage: eco_scan_chains.py --netlist N.v --base R.rpt --eco E.rpt
                          --settings flow/kepel_chk.tcl --out S.rpt
"""

import argparse
import re
import sys

from check_floorplan import read_settings
from scan_chains import Netlist, flop_clock, trace


def read_base(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("FAIL"):
                raise ValueError(f"{path}: {line.strip()}")
            if len(fields) >= 5 and fields[0].isdigit():
                chains[int(fields[0])] = (int(fields[3]), fields[4])
    if not chains:
        raise ValueError(f"{path} lists no chains")
    return chains


def read_additions(path):
    """{chain: (clock, length after the ECO, [new flops])} of the ECO report."""
    additions = {}
    chain = None
    with open(path) as handle:
        for line in handle:
            head = re.match(r"chain (\d+) \((\S+)\): (\d+) new flops after \S+, (\d+) flops", line)
            if head:
                chain = int(head.group(1))
                additions[chain] = (head.group(2), int(head.group(4)), [])
            elif line.startswith("  ") and chain is not None:
                additions[chain][2].append(line.strip())
            else:
                chain = None
    for number, (_, _, flops) in additions.items():
        if not flops:
            raise ValueError(f"{path}: chain {number} lists no new flops")
    return additions


def tcl_pattern(pattern):
    """Regular expression of a Tcl string match pattern."""
    parts, at = [], 0
    while at < len(pattern):
        char = pattern[at]
        if char == "\\" and at + 1 < len(pattern):
            parts.append(re.escape(pattern[at + 1]))
            at += 2
            continue
        if char == "*":
            parts.append(".*")
        elif char == "?":
            parts.append(".")
        elif char == "[":
            end = pattern.index("]", at)
            parts.append("[" + pattern[at + 1:end] + "]")
            at = end
        else:
            parts.append(re.escape(char))
        at += 1
    return re.compile("".join(parts) + r"\Z")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="routed netlist of the changed top")
    parser.add_argument("--base", required=True, help="stitch summary of the routed top before the ECO")
    parser.add_argument("--eco", required=True, help="report of the ECO netlist")
    parser.add_argument("--settings", required=True, help="layout settings of the top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        limit = int(settings["scan_chain_limit"])
        first_stages = [tcl_pattern(pattern) for pattern in settings["sync_first_stage"].split()]
        base = read_base(args.base)
        additions = read_additions(args.eco)
        netlist = Netlist(args.netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1
    netlist.index_drivers({})

    failures = []
    for chain in sorted(set(additions) - set(base)):
        failures.append(f"chain {chain}: the ECO adds flops to a chain that the routed top does not have")

    # Each chain against the stitched intent
    rows = []
    for chain, (length, clock) in sorted(base.items()):
        new_flops = []
        if chain in additions:
            _, total, new_flops = additions[chain]
            length += len(new_flops)
            if total != length:
                failures.append(f"chain {chain}: the ECO report gives {total} flops, the base and its additions {length}")
        flops, _, start, fault = trace(netlist, chain)
        names = [name for name, _, _ in flops]
        if fault:
            failures.append(f"chain {chain}: broken after {len(flops)} flops from scan_out, {fault}")
        elif start != chain:
            failures.append(f"chain {chain}: starts at scan_in[{start}]")
        elif len(flops) != length:
            failures.append(f"chain {chain}: {len(flops)} flops traced, {length} stitched")
        missing = sorted(set(new_flops) - set(names))
        if missing and not fault:
            failures.append(f"chain {chain}: {len(missing)} new flops are not on it ({missing[0]})")
        if length > limit:
            failures.append(f"chain {chain}: {length} flops, over the limit of {limit}")
        clocks = {name.replace("/", ".") for _, name in (flop_clock(entry) for entry in flops)}
        if len(clocks) > 1:
            failures.append(f"chain {chain}: flops of {len(clocks)} clock sources {' '.join(sorted(clocks))}")
        elif clocks and clocks != {clock.replace("/", ".")}:
            failures.append(f"chain {chain}: clock {clocks.pop()}, stitched on {clock}")
        # The trace runs from scan_out, so the chain's last flop comes first.
        # Synthesis appends the flop's kind after a $ to the register name
        # that the patterns give, so both forms are matched.
        if names and any(pattern.match(name) for pattern in first_stages for name in (names[0], names[0].split("$")[0])):
            failures.append(f"chain {chain}: ends on the synchronizer first stage {names[0]}")
        rows.append((chain, length, clock))
        print(f"chain {chain:3d}  stitched {length:5d}  traced {len(flops):5d}  new {len(new_flops):4d}  clock {clock}")

    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1

    with open(args.out, "w") as out:
        out.write("%-8s %-10s %-10s %8s  %s\n" % ("chain", "scan_in", "scan_out", "flops", "clock"))
        for chain, length, clock in rows:
            out.write("%-8d %-10s %-10s %8d  %s\n" % (chain, f"scan_in[{chain}]", f"scan_out[{chain}]", length, clock))
    print(f"{len(rows)} chains of {min(row[1] for row in rows)} to {max(row[1] for row in rows)} flops written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
