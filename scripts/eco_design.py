#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_design.py   Design description of the patched copy
# ----------------------------------------------------------------------
"""Writes the patched copy's design description with every source path
leading into the copy, for the sign-off of the changed top."""

import json
import sys


def main():
    source, tree, out = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)

    def moved(path):
        return tree + "/" + path

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])

    with open(out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
