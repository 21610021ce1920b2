#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pll_timing.py   PLL DIV and BYPASS slack against the data sheet
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

# The PLL data sheet's setup and hold of DIV and BYPASS to REF, in ps
SETUP_PS = 80.0
HOLD_PS = 40.0

PINS = ["BYPASS"] + ["DIV[%d]" % bit for bit in range(8)]
VIEWS = {"top": "routed top, engine timing views", "flat": "flat, both levels extracted"}


def read_report(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    title = re.match(r"# PLL timing, view (\w+), (\w+) corner$", lines[0]) if lines else None
    if not title:
        raise ValueError("%s: no report header" % path)
    report = {"view": title.group(1), "corner": title.group(2), "rows": {}}
    complete = False
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            continue
        if complete:
            raise ValueError("%s: text after the end marker, line %d" % (path, number))
        if words == ["complete"]:
            complete = True
        elif words[0] in ("netlist", "library") or words[0] == "pin":
            report[words[0]] = words[1:]
        elif len(words) == 7 and words[1] in ("setup", "hold"):
            report["rows"][(words[0], words[1])] = words[2:]
        else:
            raise ValueError("%s: unparsed line %d: %s" % (path, number, line))
    if not complete:
        raise ValueError("%s: report ends early, the timing session did not finish" % path)
    return report


def main():
    parser = argparse.ArgumentParser(description="Judges the PLL's DIV and BYPASS checks at REF.")
    parser.add_argument("reports", nargs="+", metavar="REPORT")
    parser.add_argument("--setup-ps", type=float, default=SETUP_PS)
    parser.add_argument("--hold-ps", type=float, default=HOLD_PS)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()
    required = {"setup": args.setup_ps, "hold": args.hold_ps}

    problems = []
    lines = ["# required at REF: setup %.1f ps, hold %.1f ps; margin is the slack against them"
             % (required["setup"], required["hold"]),
             "%-5s %-6s %-7s %-6s %10s %9s %10s %-8s  %s" % (
                 "view", "corner", "pin", "check", "library", "slack", "margin", "verdict", "launched by")]
    seen = set()
    mismatches = {}
    for path in args.reports:
        try:
            report = read_report(path)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        seen.add((report["view"], report["corner"]))
        if report.get("library", ["", "0"])[1] != "1":
            problems.append("%s: timed with more than one corner in the session" % path)
        for pin in PINS:
            for check in ("setup", "hold"):
                row = report["rows"].get((pin, check))
                name = "%s %s %s %s" % (report["view"], report["corner"], pin, check)
                if row is None or "-" in row[:2]:
                    problems.append("%s: no %s path from a register to the pin" % (name, check))
                    lines.append("%-5s %-6s %-7s %-6s %10s %9s %10s %-8s" % (
                        report["view"], report["corner"], pin, check, "-", "-", "-", "FAIL"))
                    continue
                library, slack = float(row[0]), float(row[1])
                launch, capture, startpoint = row[2:]
                # A check in the view other than the data sheet's moves the
                # margin by the difference
                margin = slack + library - required[check]
                verdict = "PASS"
                if abs(library - required[check]) > 0.05:
                    mismatches.setdefault((report["view"], report["corner"], check, library), []).append(pin)
                if capture != "ref_clk" or launch != "ref_clk":
                    verdict = "FAIL"
                    problems.append("%s: launched by %s and checked against %s, not ref_clk" % (name, launch, capture))
                if margin < 0:
                    verdict = "FAIL"
                    problems.append("%s: misses by %.1f ps" % (name, -margin))
                lines.append("%-5s %-6s %-7s %-6s %10.1f %9.1f %10.1f %-8s  %s" % (
                    report["view"], report["corner"], pin, check, library, slack, margin, verdict, startpoint))
    for (view, corner, check, library), pins in sorted(mismatches.items()):
        problems.append("%s %s: the PLL view gives %s %.1f ps at %s, the requirement is %.1f ps"
                        % (view, corner, check, library, " ".join(pins), required[check]))
    for view in VIEWS:
        for corner in ("slow", "fast"):
            if (view, corner) not in seen:
                problems.append("no report of the %s at the %s corner" % (VIEWS[view], corner))
    for problem in problems:
        lines.append("FAIL  " + problem)
    lines.append("PLL timing %s" % ("FAIL" if problems else "PASS"))

    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
