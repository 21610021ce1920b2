#!/usr/bin/env python3
# ----------------------------------------------------------------------
# design_files.py   RTL file list of one level
# ----------------------------------------------------------------------
"""Prints the sources of a level: the files of designs/LEVEL.json when it
exists, else the RTL found by name in rtl/."""

import glob
import json
import os
import sys


def from_json(level):
    path = os.path.join("designs", level + ".json")
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        design = json.load(handle)
    return design.get("files") or None


def from_names(level):
    if level == "chk_engine":
        packages = sorted(glob.glob("rtl/eng_*pkg.sv"))
        modules = sorted(set(glob.glob("rtl/eng_*.sv")) - set(packages))
        return packages + modules + glob.glob("rtl/chk_engine.sv")
    packages = sorted(glob.glob("rtl/*pkg.sv"))
    modules = sorted(set(glob.glob("rtl/*.sv")) - set(packages))
    return packages + modules + sorted(glob.glob("views/chk_pll.v"))


level = sys.argv[1]
files = from_json(level) or from_names(level)
print(" ".join(files))
