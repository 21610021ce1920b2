#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ci.py   Continuous integration steps and their verdicts
# ----------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LOG_DIR = os.path.join("build", "ci")
LEVELS = ("chk_engine", "kepel_chk")
PENDING = os.path.join("signoff", "pending")
SIGNOFF_OUT = os.path.join("build", "signoff", "ci")
SIGNOFF_CORES = "12"


# ======================================================================
# Pending list
# ======================================================================

def pending_keys():
    keys = set()
    with open(PENDING) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            keys.add(line.split()[0])
    return keys


# ======================================================================
# Steps
# ======================================================================

def run(name, command, log_name=None):
    log_path = os.path.join(LOG_DIR, (log_name or name) + ".log")
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    seconds = time.time() - start
    with open(log_path) as log:
        tail = log.read().splitlines()[-12:]
    return result.returncode, seconds, tail


def signoff_verdict(tail):
    # The last line of a run names its verdict
    for line in reversed(tail):
        match = re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)", line)
        if match:
            return match.group(1)
    return None


def place_report(level):
    path = os.path.join("build", level, "reports", "5_place.rpt")
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(wns_\w+)\s+(-?[\d.]+) ps", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    if not figures:
        raise ValueError(f"{path}: no slack lines")
    return figures


def flow_log_faults(level):
    # Placement and grid faults that the stage logs print
    faults = []
    patterns = {
        "illegal placement": re.compile(r"(DPL-\d+).*(overlap|not legal|violat)", re.I),
        "unconnected supply": re.compile(r"(PSM-\d+).*(unconnected|floating|not connected)", re.I),
    }
    for stage in ("3_pdn", "5_place"):
        path = os.path.join("build", level, stage + ".log")
        with open(path) as handle:
            for line in handle:
                for kind, pattern in patterns.items():
                    if pattern.search(line):
                        faults.append(f"{stage}: {kind}: {line.strip()}")
    return faults


def route_faults(folder, drc_report="8_route_drc.rpt"):
    """Faults of the routed level: each kind with its count, and the slack"""
    faults = {}
    for mode in ("func", "shift"):
        path = os.path.join("build", folder, "reports", f"10_checks_{mode}.rpt")
        with open(path) as handle:
            figures = dict(line.split()[:2] for line in handle if line.strip())
        for name in ("unconstrained_endpoints", "illegal_macros", "unconnected_supplies", "unrouted_nets"):
            if name not in figures:
                raise ValueError(f"{path}: no line {name}")
            if int(figures[name]):
                faults[f"{name} ({mode})"] = int(figures[name])

        # Names that matched nothing are told while the constraints are read
        log_path = os.path.join("build", folder, f"10_checks_{mode}.log")
        with open(log_path) as handle:
            log = handle.read()
        begin = log.find(f"constraints of mode {mode}")
        end = log.find("constraints read", begin)
        if begin < 0 or end < 0:
            raise ValueError(f"{log_path}: constraint markers missing")
        unmatched = re.findall(r"^.*(?:STA-036[3-6]|STA-0471|not found).*$", log[begin:end], re.M)
        if unmatched:
            faults[f"unmatched_constraints ({mode})"] = len(unmatched)

    drc_path = os.path.join("build", folder, "reports", drc_report)
    with open(drc_path) as handle:
        drc = sum(1 for line in handle if line.startswith("violation type"))

    slack = {}
    final_path = os.path.join("build", folder, "reports", "9_final.rpt")
    with open(final_path) as handle:
        for line in handle:
            match = re.match(r"^((?:wns|whs)_\w+)\s+(-?[\d.]+) ps", line)
            if match:
                slack[match.group(1)] = float(match.group(2))
    if not slack:
        raise ValueError(f"{final_path}: no slack lines")
    return faults, drc, slack


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--skip-mutants", action="store_true")
    arguments = parser.parse_args()

    os.chdir(ROOT)
    os.makedirs(LOG_DIR, exist_ok=True)
    keys = pending_keys()
    results = []

    def record(name, ok, detail):
        results.append((name, ok, detail))
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)

    # Reference model and own checks
    code, seconds, tail = run("pytest", "python3 -m pytest -q tests")
    record("pytest", code == 0, f"{tail[-1] if tail else 'no output'} ({seconds:.0f} s)")

    # Function at both levels, mutants at the top
    checks = {"kepel_chk": "lock,design,bench,coverage" + ("" if arguments.skip_mutants else ",mutants"),
              "chk_engine": "lock,design,bench"}
    for level in LEVELS:
        out = os.path.join(SIGNOFF_OUT, level + ".function")
        code, seconds, tail = run(f"signoff-function-{level}",
                                  f"signoff run signoff/{level}.toml --only {checks[level]} "
                                  f"-j {SIGNOFF_CORES} --out {out}")
        verdict = signoff_verdict(tail)
        record(f"signoff-function-{level}", code == 0 and verdict in ("PARTIAL", "OPEN", "PASS"),
               f"{verdict} exit {code} ({seconds:.0f} s)")

    # Flow at full size, as far as it goes
    code, seconds, tail = run("flow", "make engine top")
    record("flow", code == 0, f"exit {code} ({seconds:.0f} s)")
    if code != 0:
        print("\n".join(tail))

    # Synthesized and routed netlists against the RTL
    code, seconds, tail = run("equiv", "make equiv")
    record("equiv", code == 0, f"exit {code} ({seconds:.0f} s)")
    code, seconds, tail = run("equiv-final", "make equiv-final")
    record("equiv-final", code == 0, f"exit {code} ({seconds:.0f} s)")

    # Scan shift through every chain of the routed netlists, and the
    # four-state reset simulation
    for name in ("scan-sim", "reset-sim"):
        code, seconds, tail = run(name, f"make --no-print-directory {name}")
        key = name.replace("-", "_")
        listed = key in keys
        detail = (tail[-1] if tail else "no output") + f" ({seconds:.0f} s)"
        if code == 0 and listed:
            record(name, False, f"pending row {key} lists no failure any more")
        else:
            record(name, code == 0 or listed, ("listed in pending: " if code and listed else "") + detail)

    # Routed levels: constraints, macros, supplies, wiring, router DRC, slack
    for level in LEVELS:
        final = os.path.join("build", level, "final.def")
        code, seconds, tail = run(f"floorplan-final-{level}",
                                  f"python3 scripts/check_floorplan.py {level} {final}")
        listed = "check_floorplan" in keys
        failures = [line for line in tail if "FAIL" in line]
        record(f"floorplan-final-{level}", code == 0 or listed,
               "targets met" if code == 0 else ("listed in pending: " if listed else "not listed: ")
               + "; ".join(failures[:3]))

        code, seconds, tail = run(f"checks-{level}", f"make checks-{level}")
        if code != 0:
            record(f"route-{level}", False, f"checks exit {code}: " + " | ".join(tail[-3:]))
            continue
        try:
            faults, drc, slack = route_faults(level)
        except (OSError, ValueError) as error:
            record(f"route-{level}", False, str(error))
            continue
        problems = []
        for name, count in faults.items():
            problems.append(f"{name}: {count}")
        drc_key = f"route_drc_{level}"
        if drc and drc_key not in keys:
            problems.append(f"router DRC {drc} not in pending ({drc_key})")
        elif not drc and drc_key in keys:
            problems.append(f"pending row {drc_key} lists no failure any more")
        negative = {name: value for name, value in slack.items() if value < 0}
        slack_key = f"route_slack_{level}"
        if negative and slack_key not in keys:
            problems.append(f"negative slack not in pending ({slack_key}): {negative}")
        elif not negative and slack_key in keys:
            problems.append(f"pending row {slack_key} lists no failure any more")
        record(f"route-{level}", not problems,
               "; ".join(problems) if problems else f"router DRC {drc}, slack {slack}")

    # Release 1.1 ECO on the routed top: the patched sources' function,
    # the ECO stage, the equivalence of its netlist with the patched RTL
    # and its routed checks
    code, seconds, tail = run("eco", "make eco")
    record("eco", code == 0, f"exit {code} ({seconds:.0f} s)")
    if code != 0:
        print("\n".join(tail))
    out = os.path.join(SIGNOFF_OUT, "kepel_chk_eco.function")
    code, seconds, tail = run("signoff-function-kepel_chk_eco",
                              f"signoff run signoff/kepel_chk_eco.toml --only lock,design,bench,coverage "
                              f"-j {SIGNOFF_CORES} --out {out}")
    verdict = signoff_verdict(tail)
    record("signoff-function-kepel_chk_eco", code == 0 and verdict in ("PARTIAL", "OPEN", "PASS"),
           f"{verdict} exit {code} ({seconds:.0f} s)")
    code, seconds, tail = run("equiv-final-eco", "make equiv-final-eco")
    record("equiv-final-eco", code == 0, f"exit {code} ({seconds:.0f} s)")
    code, seconds, tail = run("checks-eco", "make checks-eco")
    if code != 0:
        record("route-kepel_chk_eco", False, f"checks exit {code}: " + " | ".join(tail[-3:]))
    else:
        try:
            faults, drc, slack = route_faults("kepel_chk_eco", "10_eco_drc.rpt")
            problems = [f"{name}: {count}" for name, count in faults.items()]
            if drc:
                problems.append(f"router DRC {drc}")
            negative = {name: value for name, value in slack.items() if value < 0}
            if negative:
                problems.append(f"negative slack {negative}")
            record("route-kepel_chk_eco", not problems,
                   "; ".join(problems) if problems else f"router DRC {drc}, slack {slack}")
        except (OSError, ValueError) as error:
            record("route-kepel_chk_eco", False, str(error))

    for level in LEVELS:
        placed = os.path.join("build", level, "placed.def")
        if not os.path.exists(placed):
            record(f"early-{level}", False, f"{placed} missing")
            record(f"floorplan-{level}", False, f"{placed} missing")
            record(f"place-{level}", False, f"{placed} missing")
            continue

        # Constraints and taps on the placed layout
        out = os.path.join(SIGNOFF_OUT, level + ".early")
        code, seconds, tail = run(f"early-{level}",
                                  f"signoff run signoff/{level}.toml --early {placed} --out {out}")
        verdict = signoff_verdict(tail)
        record(f"early-{level}", code == 0 and verdict in ("PARTIAL", "OPEN", "PASS"),
               f"{verdict} exit {code} ({seconds:.0f} s)")

        # Floorplan and scan targets
        code, seconds, tail = run(f"floorplan-{level}",
                                  f"python3 scripts/check_floorplan.py {level} {placed}")
        listed = "check_floorplan" in keys
        if code == 0:
            record(f"floorplan-{level}", True, "targets met")
        else:
            failures = [line for line in tail if "FAIL" in line]
            record(f"floorplan-{level}", listed, ("listed in pending: " if listed else "not listed: ")
                   + "; ".join(failures[:3]))

        # Slack, illegal macros and unconnected supplies at placement
        key = f"place_slack_{level}"
        try:
            figures = place_report(level)
        except (OSError, ValueError) as error:
            record(f"place-{level}", False, str(error))
            continue
        negative = {name: value for name, value in figures.items() if value < 0}
        faults = flow_log_faults(level)
        if faults:
            record(f"place-{level}", False, "; ".join(faults[:3]))
        elif negative and key not in keys:
            record(f"place-{level}", False, f"negative slack not in pending ({key}): {negative}")
        elif not negative and key in keys:
            record(f"place-{level}", False, f"pending row {key} lists no failure any more")
        else:
            record(f"place-{level}", True, f"slack {figures}" + (" (listed in pending)" if negative else ""))

    passed = sum(1 for _, ok, _ in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
