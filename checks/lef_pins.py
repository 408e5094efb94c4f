"""Compares the pins of two abstracts: C0 must drop into A0's footprint pin for pin.

Usage: python3 checks/lef_pins.py REFERENCE.lef CANDIDATE.lef

Each pin's direction, use and shapes (layer and rectangle) must be the same, and so must the
macro's size. Prints one line for every difference and a summary line, and exits 1 on any
difference or on a file without pins.
"""
import re
import sys


def read_abstract(path):
    pins = {}
    size = None
    pin = None
    layer = None
    with open(path) as f:
        for line in f:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pins[pin]["shapes"].sort()
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = re.findall(r"-?[0-9.]+", line)
                pins[pin]["shapes"].append((layer, tuple(round(float(n), 4) for n in numbers[:4])))
    return size, pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference_size, reference = read_abstract(sys.argv[1])
    candidate_size, candidate = read_abstract(sys.argv[2])
    if not reference or not candidate:
        print("lef_pins FAIL: an abstract has no pins")
        sys.exit(1)
    differences = 0
    if reference_size != candidate_size:
        print(f"lef_pins size {reference_size} against {candidate_size}")
        differences += 1
    for name in sorted(set(reference) | set(candidate)):
        if name not in candidate:
            print(f"lef_pins missing {name}")
        elif name not in reference:
            print(f"lef_pins extra {name}")
        elif reference[name] != candidate[name]:
            print(f"lef_pins differs {name}: {reference[name]} against {candidate[name]}")
        else:
            continue
        differences += 1
    verdict = "PASS" if differences == 0 else "FAIL"
    print(f"lef_pins {verdict}: {len(reference)} pins of the reference, {len(candidate)} of the candidate, "
          f"{differences} differences")
    sys.exit(0 if differences == 0 else 1)


if __name__ == "__main__":
    main()
