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

GROUPS = ("all", "lst_cmt", "seg", "pll")
GROUP_TITLES = {
    "all": "every path",
    "lst_cmt": "through engine lst_ and cmt_ ports",
    "seg": "through engine seg_ ports",
    "pll": "PLL DIV and BYPASS to REF",
}

# The PLL data sheet's checks against REF, in ps
PLL_CHECK_PS = {"setup": 80.0, "hold": 40.0}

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
    """Header fields and group rows of one report of flat_timing.tcl."""
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    if not lines or not lines[0].startswith("# flat timing"):
        raise ValueError("%s: no report header" % path)
    title = re.match(r"# flat timing, mode (\w+), (\w+) corner, (setup|hold)$", lines[0])
    if not title:
        raise ValueError("%s: unparsed line 1: %s" % (path, lines[0]))
    report = {"mode": title.group(1), "corner": title.group(2), "check": title.group(3), "rows": {}}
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
            report[words[0]] = " ".join(words[1:])
        elif words[0] in ("unannotated", "pll_check_ps") and len(words) == 2:
            report[words[0]] = float(words[1])
        elif words[0] == "group" and words[1:] == ["wns_ps", "tns_ps", "endpoints", "failing"]:
            pass
        elif words[0] in GROUPS and len(words) == 5:
            report["rows"][words[0]] = {
                "wns": float(words[1]), "tns": float(words[2]),
                "endpoints": None if words[3] == "-" else int(words[3]), "failing": int(words[4])}
        else:
            raise ValueError("%s: unparsed line %d: %s" % (path, number, line))
    if not complete:
        raise ValueError("%s: report ends early, the timing session did not finish" % path)
    missing = [group for group in GROUPS if group not in report["rows"]]
    if missing or "top" not in report or "engine" not in report or "pll_check_ps" not in report:
        raise ValueError("%s: missing %s" % (path, " ".join(missing) or "header fields"))
    return report


def main():
    parser = argparse.ArgumentParser(description="Judges the flat timing reports and writes their summary.")
    parser.add_argument("reports", nargs="+", metavar="REPORT")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--require-extracted", action="store_true",
                        help="fail on reports timed with estimated parasitics")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    problems, lines, notes, failing_keys = [], [], [], []
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print("FAIL  pending list: %s" % error)
        return 1
    own_keys = {key: reason for key, reason in pending.items() if key.startswith(KEY_PREFIX + ".")}

    lines.append("# parasitics of top/engine: est estimated from placement, ext extracted")
    lines.append("%-34s %-10s %-10s %10s %12s %9s  %s" % ("key", "parasitics", "verdict", "wns_ps", "tns_ps", "failing", "paths"))
    for path in args.reports:
        try:
            report = read_report(path)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        parasitics = "%s/%s" % (report["top"][:3], report["engine"][:3])
        for level in ("top", "engine"):
            if args.require_extracted and report[level] != "extracted":
                problems.append("%s: %s timed with estimated parasitics, extracted ones are required" % (path, level))
        check = report["check"]
        if report.get("unannotated"):
            notes.append("note: %d drivers without parasitics in %s (report_parasitic_annotation)"
                         % (report["unannotated"], path))
        if not math.isclose(report["pll_check_ps"], PLL_CHECK_PS[check], abs_tol=0.05):
            problems.append("%s: PLL %s check %.1f ps, the data sheet gives %.0f ps"
                            % (path, check, report["pll_check_ps"], PLL_CHECK_PS[check]))
        for group in GROUPS:
            row = report["rows"][group]
            key = "%s.%s.%s.%s" % (KEY_PREFIX, check, report["mode"], group)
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
            lines.append("%-34s %-10s %-10s %10.1f %12.1f %9d  %s" % (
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
