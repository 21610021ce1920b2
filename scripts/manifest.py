#!/usr/bin/env python3
# ----------------------------------------------------------------------
# manifest.py   Manifest of the hand-off views
# ----------------------------------------------------------------------

import argparse
import hashlib
import os
import subprocess
import sys

LEVELS = ("chk_engine", "kepel_chk")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
FLAT = [(mode, corner) for mode in MODES for corner in ("slow", "fast")]


def views():
    """Every view of the hand-off: kind, level, corner or mode, path."""
    listed = []
    for level in LEVELS:
        listed += [
            ("database", level, "", f"{level}/{level}.odb"),
            ("def", level, "", f"{level}/{level}.def"),
            ("gds", level, "", f"{level}/{level}.gds"),
            ("lef", level, "", f"{level}/{level}.lef"),
            ("netlist", level, "", f"{level}/{level}.v"),
            ("netlist_pg", level, "", f"{level}/{level}_pg.v"),
            # One set of extraction rules in the kit, so one SPEF for all corners
            ("spef", level, "SS TT FF", f"{level}/{level}.spef"),
        ]
        listed += [("liberty", level, corner, f"{level}/{level}_{corner}.lib") for corner in CORNERS]
        listed += [("sdc", level, mode, f"{level}/{level}_{mode}.sdc") for mode in MODES]
        listed += [("sdc_check", level, mode, f"checks/{level}_{mode}.rpt") for mode in MODES]
    listed += [("pll_lef", "chk_pll", "", "chk_pll/chk_pll.lef")]
    listed += [("pll_liberty", "chk_pll", corner, f"chk_pll/chk_pll_{corner.lower()}.lib") for corner in CORNERS]
    listed += [("pll_model", "chk_pll", "", "chk_pll/chk_pll_model.sv")]
    listed += [("pll_halo", "kepel_chk", "", "kepel_chk/pll_halo.rpt")]
    listed += [("flat_timing", "both", f"{mode} {corner}", f"timing/flat_{mode}_{corner}.rpt") for mode, corner in FLAT]
    listed += [("flat_summary", "both", "", "timing/flat_summary.rpt")]
    listed += [("budgets", "chk_engine", "", "timing/budgets.rpt")]
    return listed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    result = subprocess.run(["git", "--no-optional-locks", *args], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL manifest: git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Writes the manifest of the hand-off folder.")
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--layouts", required=True, help="build folder that the routed views came from")
    parser.add_argument("--out", help="manifest file, by default MANIFEST in the folder")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line]
    dirty = "dirty" if changes else "clean"

    rows = []
    missing = []
    for kind, level, corner, path in views():
        full = os.path.join(args.folder, path)
        if not os.path.isfile(full):
            missing.append(path)
            rows.append((kind, level, corner or "-", path, "MISSING", "-"))
            continue
        rows.append((kind, level, corner or "-", path, str(os.path.getsize(full)), sha256(full)))

    out = args.out or os.path.join(args.folder, "MANIFEST")
    header = ("kind", "level", "corner", "path", "bytes", "sha256")
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(5)]
    with open(out, "w") as handle:
        handle.write("# Kepel-CHK hand-off views, written by scripts/manifest.py\n")
        handle.write(f"commit    {commit} {dirty}\n")
        if changes:
            handle.write(f"changes   {len(changes)} files differ from the commit\n")
        handle.write(f"layouts   {os.path.realpath(args.layouts)}\n")
        handle.write(f"views     {len(rows) - len(missing)} of {len(rows)}\n\n")
        for row in [header] + rows:
            cells = [row[column].ljust(widths[column]) if column < 4 else row[column].rjust(widths[4])
                     for column in range(5)]
            handle.write("  ".join(cells) + "  " + row[5] + "\n")

    print(f"manifest {out}: commit {commit[:12]} {dirty}, {len(rows) - len(missing)} of {len(rows)} views")
    if missing:
        for path in missing:
            print(f"FAIL manifest: missing {path}")
        return 1
    print("PASS manifest")
    return 0


if __name__ == "__main__":
    sys.exit(main())
