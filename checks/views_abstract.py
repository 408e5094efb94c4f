#!/usr/bin/env python3
"""Compares the size, pins and obstructions of a LEF abstract with the DEF of the layout it came from."""
import argparse
import re
import sys
from collections import Counter

# DEF orientations as (x, y) -> (x', y') before the placement offset
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


# DEF
def place(rect, origin, orientation):
    turn = ORIENTATIONS[orientation]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1],
            max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def def_pin(statement):
    # One statement runs from "- NAME" to its ";". A pin without "+ PORT" has one implicit port.
    words = statement.split()
    name = words[1]
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    ports = []
    current = None
    for part in statement.split("+")[1:]:
        tokens = part.split()
        if not tokens:
            continue
        if tokens[0] == "PORT":
            current = {"shapes": [], "origin": None}
            ports.append(current)
        elif tokens[0] == "LAYER":
            if current is None:
                current = {"shapes": [], "origin": None}
                ports.append(current)
            (x1, y1), (x2, y2) = [(int(x), int(y)) for x, y in POINT.findall(part)]
            current["shapes"].append((tokens[1], (x1, y1, x2, y2)))
        elif tokens[0] in ("PLACED", "FIXED", "COVER"):
            (x, y), = [(int(x), int(y)) for x, y in POINT.findall(part)]
            orientation = part.split(")")[1].split()[0].rstrip(";")
            current["origin"] = ((x, y), orientation)
    shapes = []
    for port in ports:
        if port["origin"] is None:
            raise ValueError(f"pin {name} has a port that is not placed")
        origin, orientation = port["origin"]
        for layer, rect in port["shapes"]:
            shapes.append((layer, place(rect, origin, orientation)))
    return name, {"direction": direction, "use": use, "shapes": shapes}


def read_def(path):
    units = None
    die = None
    pins = {}
    statement = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                if len(points) != 2:
                    raise ValueError("the die area is not a rectangle")
                die = points[0] + points[1]
            elif words[0] == "PINS":
                statement = ""
            elif words[:2] == ["END", "PINS"]:
                break
            elif statement is not None:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    name, pin = def_pin(statement.strip())
                    pins[name] = pin
                    statement = ""
    return units, die, pins


# LEF
def read_lef(path, units):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in pins:
                pin = None
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                values = values[-4:]
                x1, y1, x2, y2 = [round(float(value) * units) for value in values]
                rect = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if in_obstructions:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["shapes"].append((layer, rect))
    return size, pins, obstructions


def microns(value, units):
    return f"{value / units:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--show", nargs="*", default=[], help="pins whose first shape is printed")
    args = parser.parse_args()

    units, die, def_pins = read_def(args.def_file)
    size, lef_pins, obstructions = read_lef(args.lef, units)
    mismatches = []

    # SIZE
    die_size = (die[2] - die[0], die[3] - die[1])
    print(f"abstract_size {microns(size[0], units)} x {microns(size[1], units)} um, "
          f"die {microns(die_size[0], units)} x {microns(die_size[1], units)} um")
    if size != die_size or die[:2] != (0, 0):
        mismatches.append("size: the abstract differs from the die area")

    # PINS
    for name in sorted(set(def_pins) - set(lef_pins)):
        mismatches.append(f"{name}: in the DEF only")
    for name in sorted(set(lef_pins) - set(def_pins)):
        mismatches.append(f"{name}: in the LEF only")
    shapes = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        expected = def_pins[name]
        found = lef_pins[name]
        shapes += len(expected["shapes"])
        if expected["direction"] != found["direction"]:
            mismatches.append(f"{name}: direction {found['direction']} in the LEF, {expected['direction']} in the DEF")
        if expected["use"] != found["use"]:
            mismatches.append(f"{name}: use {found['use']} in the LEF, {expected['use']} in the DEF")
        if Counter(expected["shapes"]) != Counter(found["shapes"]):
            missing = Counter(expected["shapes"]) - Counter(found["shapes"])
            extra = Counter(found["shapes"]) - Counter(expected["shapes"])
            mismatches.append(f"{name}: {sum(missing.values())} shapes missing and {sum(extra.values())} extra")
    supplies = [name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")]
    layers = Counter(layer for pin in def_pins.values() for layer, rect in pin["shapes"][:1])
    print(f"abstract_pins {len(lef_pins)} in the LEF, {len(def_pins)} in the DEF "
          f"({len(def_pins) - len(supplies)} signals, supplies {' '.join(sorted(supplies))}), "
          f"{shapes} shapes compared")
    print("abstract_pin_layers " + " ".join(f"{layer}:{count}" for layer, count in sorted(layers.items())))
    for name in args.show:
        if name in def_pins and name in lef_pins:
            layer, rect = def_pins[name]["shapes"][0]
            lef_rect = sorted(rect for shape_layer, rect in lef_pins[name]["shapes"] if shape_layer == layer)[0]
            def_rect = sorted(rect for shape_layer, rect in def_pins[name]["shapes"] if shape_layer == layer)[0]
            print(f"abstract_pin {name} {layer} LEF {microns(lef_rect[0], units)},{microns(lef_rect[1], units)} "
                  f"DEF {microns(def_rect[0], units)},{microns(def_rect[1], units)} "
                  f"({len(def_pins[name]['shapes'])} shapes)")

    # OBSTRUCTIONS
    outline = (0, 0) + die_size
    closed = sorted(layer for layer, rects in obstructions.items() if outline in rects)
    print(f"abstract_obstructions over the whole outline: {' '.join(closed)}")

    for mismatch in mismatches:
        print(f"abstract_mismatch {mismatch}")
    print(f"abstract_mismatches {len(mismatches)}")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
