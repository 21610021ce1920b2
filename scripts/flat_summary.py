#!/usr/bin/env python3
# ----------------------------------------------------------------------
# flat_summary.py   Flat timing reports against slack and pending
# ----------------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import re
import sys

CHECKS = ("setup", "hold")
GROUPS = ("all", "lst_cmt", "seg", "pll")
GROUP_TITLES = {
    "all": "every path",
    "lst_cmt": "through engine lst_ and cmt_ ports",
    "seg": "through engine seg_ ports",
    "pll": "PLL DIV and BYPASS to REF",
}
CLASSES = ("open_output", "no_load", "unexplained")
LIBRARY_CORNERS = {"slow": "SS", "fast": "FF"}

KEY_PREFIX = "flat_timing"


def read_pending(path):
    keys = {}
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("#"):
                continue
            keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


def read_report(path):
    """Header fields, driver classes and group rows of one report of flat_timing.tcl."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines:
        raise ValueError("%s: empty report" % path)
    title = re.match(r"# flat timing, mode (\w+), (\w+) corner$", lines[0])
    if not title:
        raise ValueError("%s: unparsed line 1: %s" % (path, lines[0]))
    report = {"mode": title.group(1), "corner": title.group(2), "rows": {}, "classes": {}, "arrivals": {}}
    complete = False
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            continue
        if complete:
            raise ValueError("%s: text after the end marker, line %d" % (path, number))
        if words == ["complete"]:
            complete = True
        elif words[0] in ("top", "engine") and len(words) == 4 and words[1] in ("estimated", "extracted"):
            report[words[0]] = words[1]
        elif words[0] == "instances" and len(words) >= 2:
            report[words[0]] = words[1:]
        elif words[0] == "library" and len(words) == 3:
            report["library"] = words[1]
            report["scenes"] = int(words[2])
        elif words[0] in ("period_ps",) and len(words) == 2:
            report[words[0]] = float(words[1])
        elif words[0] == "unannotated" and len(words) >= 3 and words[1] in CLASSES:
            report["classes"][words[1]] = (int(words[2]), " ".join(words[3:]))
        elif words[0] == "partially" and len(words) == 2:
            report["partially"] = int(words[1])
        elif words[0] == "arrival" and len(words) == 4:
            report["arrivals"][words[1]] = float(words[2])
        elif words[0] == "check" and words[1:] == ["group", "wns_ps", "tns_ps", "endpoints", "failing"]:
            pass
        elif words[0] in CHECKS and len(words) == 6 and words[1] in GROUPS:
            report["rows"][(words[0], words[1])] = {
                "wns": float(words[2]), "tns": float(words[3]),
                "endpoints": None if words[4] == "-" else int(words[4]), "failing": int(words[5])}
        else:
            raise ValueError("%s: unparsed line %d: %s" % (path, number, line))
    if not complete:
        raise ValueError("%s: report ends early, the timing session did not finish" % path)
    missing = ["%s %s" % (check, group) for check in CHECKS for group in GROUPS if (check, group) not in report["rows"]]
    missing += [name for name in ("top", "engine", "library", "period_ps", "partially") if name not in report]
    missing += ["class " + name for name in CLASSES if name not in report["classes"]]
    if missing:
        raise ValueError("%s: missing %s" % (path, ", ".join(missing)))
    return report


def read_unannotated(path):
    """Class, level and net of every driver without parasitics."""
    drivers = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 5 or words[0] not in CLASSES:
                raise ValueError("%s: unparsed line: %s" % (path, line.rstrip()))
            drivers.append(tuple(words))
    return drivers


def routed_nets(def_path, names):
    """Names among the given nets that carry wiring in the DEF's NETS section."""
    wanted = {name.replace("\\", "") for name in names}
    found = set()
    in_nets = False
    current = None
    with open(def_path) as handle:
        for line in handle:
            text = line.strip()
            if not in_nets:
                in_nets = text.startswith("NETS ")
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                current = name if name in wanted else None
            if current and re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b|^NEW ", text):
                found.add(current)
            if text.endswith(";"):
                current = None
    if not in_nets:
        raise ValueError("%s: no NETS section" % def_path)
    return found


def main():
    parser = argparse.ArgumentParser(description="Judges the flat timing reports and writes their summary.")
    parser.add_argument("reports", nargs="+", metavar="REPORT")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--require-extracted", action="store_true",
                        help="fail on reports timed with estimated parasitics")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=DEF",
                        help="routed DEF of a level (top or engine), to confirm that nets without parasitics have no wire")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    problems, lines, notes, failing_keys = [], [], [], []
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print("FAIL  pending list: %s" % error)
        return 1
    own_keys = {key: reason for key, reason in pending.items() if key.startswith(KEY_PREFIX + ".")}
    defs = dict(item.split("=", 1) for item in args.defs)

    reports = []
    for path in args.reports:
        try:
            reports.append((path, read_report(path)))
        except (OSError, ValueError) as error:
            problems.append(str(error))

    # Drivers without parasitics, by class
    lines.append("# drivers without parasitics, by class")
    lines.append("%-14s %-12s %8s  %s" % ("report", "class", "drivers", "reason"))
    no_load = {}
    for path, report in reports:
        for name in CLASSES:
            count, reason = report["classes"][name]
            lines.append("%-14s %-12s %8d  %s" % (os.path.basename(path).split(".")[0], name, count, reason))
        if report["classes"]["unexplained"][0] or report["partially"]:
            problems.append("%s: %d drivers without parasitics in no class, %d annotated in part"
                            % (path, report["classes"]["unexplained"][0], report["partially"]))
        side = os.path.splitext(path)[0] + ".unannotated.rpt"
        try:
            drivers = read_unannotated(side)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        if len(drivers) != sum(report["classes"][name][0] for name in CLASSES):
            problems.append("%s: %d drivers listed, the report counts %d"
                            % (side, len(drivers), sum(report["classes"][name][0] for name in CLASSES)))
        for klass, level, net, _pin, _cell in drivers:
            if klass == "no_load":
                no_load.setdefault(level, set()).add(net)

    # A net of one pin must have no wire in the routed layout
    for level, nets in sorted(no_load.items()):
        if level not in defs:
            notes.append("note: %d %s nets of one pin not checked against a routed DEF" % (len(nets), level))
            continue
        try:
            wired = routed_nets(defs[level], nets)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        lines.append("%d %s nets of one pin, %d with wiring in %s" % (len(nets), level, len(wired), defs[level]))
        for net in sorted(wired):
            problems.append("%s net %s has a wire in %s but no parasitics" % (level, net, defs[level]))

    # Setup and hold of each group
    lines.append("# parasitics of top/engine: est estimated from placement, ext extracted")
    lines.append("%-40s %-10s %-8s %10s %12s %9s  %s" % ("key", "parasitics", "verdict", "wns_ps", "tns_ps", "failing", "paths"))
    for path, report in reports:
        parasitics = "%s/%s" % (report["top"][:3], report["engine"][:3])
        for level in ("top", "engine"):
            if args.require_extracted and report[level] != "extracted":
                problems.append("%s: %s timed with estimated parasitics, extracted ones are required" % (path, level))
        if report["scenes"] != 1 or LIBRARY_CORNERS.get(report["corner"]) != report["library"]:
            problems.append("%s: %s corner timed with %d corners of library %s"
                            % (path, report["corner"], report["scenes"], report["library"]))
        for check in CHECKS:
            for group in GROUPS:
                row = report["rows"][(check, group)]
                key = "%s.%s.%s.%s.%s" % (KEY_PREFIX, check, report["mode"], report["corner"], group)
                if math.isnan(row["wns"]) or row["endpoints"] == 0:
                    verdict = "FAIL"
                    problems.append("%s: no path measured" % key)
                elif row["wns"] < 0:
                    listed = [pattern for pattern in own_keys if fnmatch.fnmatchcase(key, pattern)]
                    verdict = "OPEN" if listed else "FAIL"
                    failing_keys.append(key)
                    if not listed:
                        problems.append("%s: WNS %.1f ps, TNS %.1f ps, not in the pending list" % (key, row["wns"], row["tns"]))
                else:
                    verdict = "PASS"
                lines.append("%-40s %-10s %-8s %10.1f %12.1f %9d  %s" % (
                    key, parasitics, verdict, row["wns"], row["tns"], row["failing"], GROUP_TITLES[group]))

    lines += notes
    stale = [key for key in own_keys if not any(fnmatch.fnmatchcase(failing, key) for failing in failing_keys)]
    for key in stale:
        lines.append("note: pending row %s matches no failing group and should be removed" % key)
    for problem in problems:
        lines.append("FAIL  " + problem)
    lines.append("flat timing %s" % ("FAIL" if problems else "PASS"))

    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
