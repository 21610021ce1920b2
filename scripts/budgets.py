#!/usr/bin/env python3
# ----------------------------------------------------------------------
# budgets.py   Engine port budgets against flat timing
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import sys
import tkinter

from flat_summary import read_pending, read_report

KEY_PREFIX = "budgets"

# Port groups of the engine's budget table, in its order
GROUPS = (
    ("seg_in", "input", "seg_ inputs", lambda port: port.startswith("seg_")),
    ("cmt_in", "input", "cmt_ inputs", lambda port: port.startswith("cmt_")),
    ("lst_out", "output", "lst_ outputs", lambda port: port.startswith("lst_")),
    ("seg_out", "output", "seg_release, seg_left", lambda port: port.startswith("seg_")),
    ("rst_n", "input", "rst_n", lambda port: port == "rst_n"),
    ("scan_in", "input", "scan_in", lambda port: port.startswith("scan_in")),
    ("scan_out", "output", "scan_out", lambda port: port.startswith("scan_out")),
)

# The constraints are run as Tcl with the SDC commands replaced by ones
# that record clocks, uncertainty and port delays.
SDC_STUBS = r"""
set ::delays {}
proc create_clock {args} {
    set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
    return [lindex $args [expr {[lsearch $args -name] + 1}]]
}
proc set_clock_uncertainty {args} {
    if {[lindex $args 0] eq "-setup"} { set ::setup_uncertainty [lindex $args 1] }
}
proc get_clocks {names} { return $names }
proc get_ports {patterns} { return [list ports $patterns] }
proc at_mean_arrival {clock} { return [list -clock $clock] }
proc record_delay {direction arguments} {
    set side ""
    set values {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        switch -- $word {
            -clock - -reference_pin { incr i }
            -max { set side max }
            -min { set side min }
            -add_delay {}
            default { lappend values $word }
        }
    }
    lassign $values value ports
    if {[lindex $ports 0] ne "ports"} { error "delay on $ports, not on ports" }
    lappend ::delays [list $direction $side $value [lindex $ports 1]]
}
proc set_input_delay {args} { record_delay input $args }
proc set_output_delay {args} { record_delay output $args }
foreach command {set_case_analysis set_false_path set_driving_cell set_load set_timing_derate
                 get_lib_cells all_inputs all_outputs} {
    proc $command {args} {}
}
rename source tcl_source
proc source {path} {
    if {[file tail $path] eq "sdc.tcl"} { return }
    uplevel 1 [list tcl_source $path]
}
"""


def read_constraints(path, mode):
    """Period, setup uncertainty and the maximum port delays of one mode."""
    interpreter = tkinter.Tcl()
    interpreter.eval(SDC_STUBS)
    interpreter.eval("set env(SIGNOFF_MODE) %s" % mode)
    try:
        interpreter.eval("tcl_source {%s}" % path)
        period = float(interpreter.eval("set ::period"))
        uncertainty = float(interpreter.eval("set ::setup_uncertainty"))
        delays = []
        for index in range(int(interpreter.eval("llength $::delays"))):
            entry = interpreter.eval("lindex $::delays %d" % index)
            direction, side, value = [interpreter.eval("lindex {%s} %d" % (entry, item)) for item in range(3)]
            patterns = interpreter.eval("lindex {%s} 3" % entry).split()
            delays.append((direction, side, float(value), patterns))
    except tkinter.TclError as error:
        raise ValueError("%s, mode %s: %s" % (path, mode, error))
    return period, uncertainty, delays


def budget_of(port, direction, delays):
    """The last maximum delay of the constraints that names the port."""
    found = None
    for entry_direction, side, value, patterns in delays:
        if entry_direction == direction and side == "max" \
                and any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns):
            found = value
    return found


def read_ports(path):
    ports = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 9:
                raise ValueError("%s: unparsed line: %s" % (path, line.rstrip()))
            values = [None if word == "-" else float(word) for word in words[3:]]
            ports.append((words[0], words[1], words[2], values))
    return ports


def main():
    parser = argparse.ArgumentParser(description="Sets the engine's port budgets against the flat timing reports.")
    parser.add_argument("reports", nargs="+", metavar="REPORT")
    parser.add_argument("--constraints", required=True, help="the engine's SDC")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--require-extracted", action="store_true")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    problems, notes, failing_keys = [], [], []
    try:
        own_keys = {key for key in read_pending(args.pending) if key.startswith(KEY_PREFIX + ".")}
    except OSError as error:
        print("FAIL  pending list: %s" % error)
        return 1

    lines = ["# outside: input, arrival at the pin less the engine's mean clock arrival;",
             "# output, period less setup uncertainty and the required time at the pin, plus that mean",
             "%-32s %-7s %5s %9s %10s %9s %9s %9s %-7s  %s" % (
                 "key", "source", "pins", "budget", "outside", "margin", "setup", "hold", "verdict", "worst pin")]
    constraints = {}
    for path in args.reports:
        try:
            report = read_report(path)
            ports = read_ports(os.path.splitext(path)[0] + ".ports.rpt")
            if report["mode"] not in constraints:
                constraints[report["mode"]] = read_constraints(args.constraints, report["mode"])
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        period, uncertainty, delays = constraints[report["mode"]]
        source = "%s/%s" % (report["top"][:3], report["engine"][:3])
        if args.require_extracted and source != "ext/ext":
            problems.append("%s: timed with estimated parasitics, extracted ones are required" % path)
        if abs(period - report["period_ps"]) > 0.05:
            problems.append("%s: core clock of %.1f ps, the engine's constraints give %.1f ps"
                            % (path, report["period_ps"], period))
        missing = [name for name in report["instances"] if name not in report["arrivals"]]
        if missing:
            problems.append("%s: no mean clock arrival of %s" % (path, " ".join(missing)))
            continue

        # Each timed pin falls in one group with one budget
        members = {name: [] for name, *_ in GROUPS}
        for instance, port, direction, values in ports:
            group = next((name for name, group_direction, _, test in GROUPS
                          if group_direction == direction and test(port)), None)
            timed = values[0] is not None or values[1] is not None
            if group is None:
                if timed:
                    problems.append("%s: %s/%s is timed but in no budget group" % (path, instance, port))
                continue
            members[group].append((instance, port, values))

        for name, direction, title, _ in GROUPS:
            key = "%s.%s.%s.%s" % (KEY_PREFIX, report["mode"], report["corner"], name)
            budgets = {budget_of(port, direction, delays) for _, port, _ in members[name]}
            timed = [(instance, port, values) for instance, port, values in members[name]
                     if values[0 if direction == "input" else 1] is not None]
            if not members[name]:
                problems.append("%s: no engine pin" % key)
                continue
            if budgets == {None} and not timed:
                lines.append("%-32s %-7s %5d %9s %10s %9s %9s %9s %-7s  %s" % (
                    key, source, len(members[name]), "-", "-", "-", "-", "-", "n/a", "no budget and no path in this mode"))
                continue
            if len(budgets) != 1 or None in budgets:
                problems.append("%s: the constraints give the group the budgets %s" % (
                    key, ", ".join("-" if value is None else "%.1f ps" % value for value in sorted(budgets, key=str))))
                continue
            if len(timed) != len(members[name]):
                problems.append("%s: %d of %d pins have no path" % (key, len(members[name]) - len(timed), len(members[name])))
                if not timed:
                    continue
            budget = budgets.pop()
            worst = None
            for instance, port, values in timed:
                arrival_max, required_max, slack_max, _, _, slack_min = values
                mean = report["arrivals"][instance]
                if direction == "input":
                    outside = arrival_max - mean
                else:
                    outside = period - uncertainty + mean - required_max
                if worst is None or outside > worst[0]:
                    worst = (outside, "%s/%s" % (instance, port))
            setup = min(values[2] for _, _, values in timed if values[2] is not None)
            hold = min((values[5] for _, _, values in timed if values[5] is not None), default=float("nan"))
            margin = budget - worst[0]
            verdict = "PASS"
            if margin < 0:
                listed = any(fnmatch.fnmatchcase(key, pattern) for pattern in own_keys)
                verdict = "OPEN" if listed else "FAIL"
                failing_keys.append(key)
                if not listed:
                    problems.append("%s: %s outside takes %.1f ps of its %.1f ps budget, not in the pending list"
                                    % (key, title, worst[0], budget))
            lines.append("%-32s %-7s %5d %9.1f %10.1f %9.1f %9.1f %9.1f %-7s  %s" % (
                key, source, len(timed), budget, worst[0], margin, setup, hold, verdict, worst[1]))

    stale = [key for key in own_keys if not any(fnmatch.fnmatchcase(failing, key) for failing in failing_keys)]
    for key in stale:
        notes.append("note: pending row %s matches no group over its budget and should be removed" % key)
    lines += notes
    for problem in problems:
        lines.append("FAIL  " + problem)
    lines.append("budgets %s" % ("FAIL" if problems else "PASS"))

    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
