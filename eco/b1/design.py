"""Writes the design description of stepping B1.

Usage: python3 eco/b1/design.py design.json B1_SRC [PLUSARGS]

The RTL, model and bench files of design.json that lie in rtl/, model/ or tb/ are taken from the
patched copies under B1_SRC; every other entry stays as it is. A file that the copies lack is an
error, so that a description never points at a file that was not built. PLUSARGS lists the bench
runs that B1 adds, one plusarg a line.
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
    base, src = sys.argv[1], sys.argv[2]
    with open(base) as f:
        design = json.load(f)
    design["files"] = [moved(p, src) for p in design["files"]]
    design["bench"]["files"] = [moved(p, src) for p in design["bench"]["files"]]
    if len(sys.argv) > 3:
        with open(sys.argv[3]) as f:
            extra = [line.strip() for line in f if line.strip() and not line.startswith("#")]
        design["bench"]["plusargs"] += [p for p in extra if p not in design["bench"]["plusargs"]]
    if "model" in design:
        design["model"] = moved(design["model"], src)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
