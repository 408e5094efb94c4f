"""Writes the design description of stepping C0.

Usage: python3 eco/c0/design.py design.json C0_SRC PERIOD_NS SDC

The RTL, model and bench files of design.json that lie in rtl/, model/ or tb/ are taken from the
patched copies under C0_SRC; every other entry stays as it is. A file that the copies lack is an
error, so that a description never points at a file that was not built. The clock's period and
target become PERIOD_NS, and the flow's constraints SDC.
"""
import json
import os
import sys


def moved(path, src):
    if path.split("/", 1)[0] in ("rtl", "model", "tb"):
        copy = os.path.join(src, path)
        if not os.path.isfile(copy):
            sys.exit(f"design.py: {copy} is missing")
        return copy
    return path


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base, src, period, sdc = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    with open(base) as f:
        design = json.load(f)
    design["files"] = [moved(p, src) for p in design["files"]]
    design["bench"]["files"] = [moved(p, src) for p in design["bench"]["files"]]
    if "model" in design:
        design["model"] = moved(design["model"], src)
    clocks = [c for c in design["clocks"] if c["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit("design.py: design.json has no single core_clk entry")
    clocks[0]["period_ns"] = period
    clocks[0]["target_ns"] = period
    if not os.path.isfile(sdc):
        sys.exit(f"design.py: {sdc} is missing")
    design["flow"]["sdc"] = [sdc]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
