#!/usr/bin/env python3
"""Read a rail's static drop map from a sign-off run against the bumps and the cells' power.

  drop_map.py --dir SIGNOFF/ir --net VSS --volts 0.7 [--around 8] [--top 12] [--window x0,y0,x1,y1]

SIGNOFF/ir holds the sign-off's NET.voltage.csv (a voltage for each cell's supply pin) and the
NET.tcl that it ran, whose lists give each instance's power and the feed points of the rail. The
script prints the worst pins, the drop by band of the die's height, the feed points nearest the
worst pin, and the cells that draw most within --around um of it, so that a worst point can be
read against the bump rows and the current drawn beside it. It changes nothing and judges
nothing: the sign-off's ir check is the judgement.
"""

import argparse
import csv
import math
import re
import sys


def fail(message):
    sys.exit(f"drop_map: {message}")


def tcl_list(text, name):
    """The words of 'set ::so::NAME [list ...]' in the sign-off's script."""
    start = text.find(f"set ::so::{name} [list ")
    if start < 0:
        fail(f"the script sets no ::so::{name}")
    depth = 0
    for i in range(start + len(f"set ::so::{name} "), len(text)):
        if text[i] == "[":
            depth += 1
        elif text[i] == "]":
            depth -= 1
            if depth == 0:
                return text[start:i + 1]
    fail(f"::so::{name} does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--around", type=float, default=8.0)
    parser.add_argument("--top", type=int, default=12)
    parser.add_argument("--band", type=float, default=10.0)
    parser.add_argument("--window", help="x0,y0,x1,y1 in um: the worst pin is sought inside it")
    args = parser.parse_args()

    with open(f"{args.dir}/{args.net}.tcl") as script:
        text = script.read()
    watts = {}
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', tcl_list(text, "watts"))
    if len(words) % 2:
        fail("the power list has an odd number of words")
    for name, value in zip(words[0::2], words[1::2]):
        watts[re.sub(r"\\(.)", r"\1", name)] = float(value)
    sources = [(float(a), float(b), float(c), float(d)) for a, b, c, d in
               re.findall(r'\[list "M9" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', tcl_list(text, "sources"))]
    if not watts or not sources:
        fail("no power or no feed point was read")

    ground = args.net.upper() in ("VSS", "GND")
    pins = []
    with open(f"{args.dir}/{args.net}.voltage.csv") as table:
        for row in csv.DictReader(table):
            volts = float(row["Voltage"])
            drop = volts if ground else args.volts - volts
            # The map escapes the hierarchy's slashes and brackets, the script's list its brackets.
            name = row["Instance"].replace("\\", "")
            pins.append((drop, name, float(row["X location"]), float(row["Y location"])))
    if not pins:
        fail("the voltage map is empty")
    pins.sort(reverse=True)

    names = set(p[1] for p in pins)
    unmatched = [name for name in watts if name not in names]
    print(f"drop_map {args.net}: {len(pins)} pins, {len(watts)} powered instances, {len(sources)} feed points, "
          f"{sum(watts.values()) * 1e3:.1f} mW")
    if unmatched:
        fail(f"{len(unmatched)} powered instances are not on the map, such as {unmatched[0]}")
    print(f"drop_map worst pins (mV, % of {args.volts} V, instance, x, y, instance power uW):")
    for drop, inst, x, y in pins[:args.top]:
        print(f"  {drop * 1e3:6.2f} {100 * drop / args.volts:5.2f}%  {inst:40s} {x:8.2f} {y:8.2f} "
              f"{watts.get(inst, 0.0) * 1e6:8.2f}")

    top_y = max(p[3] for p in pins)
    print(f"drop_map worst drop by band of {args.band:g} um in y (band, worst mV, mean mV, pins, power mW "
          f"of the instances whose first pin lies in it):")
    bands = {}
    power = {}
    placed = set()
    for drop, inst, x, y in pins:
        band = int(y // args.band)
        bands.setdefault(band, []).append(drop)
        if inst not in placed:
            placed.add(inst)
            power[band] = power.get(band, 0.0) + watts.get(inst, 0.0)
    for band in sorted(bands):
        values = bands[band]
        print(f"  {band * args.band:6.1f}-{(band + 1) * args.band:6.1f} {max(values) * 1e3:6.2f} "
              f"{sum(values) / len(values) * 1e3:6.2f} {len(values):7d} {power.get(band, 0.0) * 1e3:7.2f}")

    drop, inst, wx, wy = pins[0]
    if args.window:
        x0, y0, x1, y1 = (float(v) for v in args.window.split(","))
        inside = [p for p in pins if x0 <= p[2] <= x1 and y0 <= p[3] <= y1]
        if not inside:
            fail(f"no pin lies in the window {args.window}")
        drop, inst, wx, wy = inside[0]
        print(f"drop_map worst pin in the window {args.window}: {drop * 1e3:.2f} mV "
              f"({100 * drop / args.volts:.2f}%) at {inst} ({wx:.2f}, {wy:.2f})")
    centres = sorted(((math.hypot((a + c) / 2000 - wx, (b + d) / 2000 - wy), (a + c) / 2000, (b + d) / 2000)
                      for a, b, c, d in sources))
    print(f"drop_map feed points nearest the worst pin ({wx:.2f}, {wy:.2f}):")
    for distance, x, y in centres[:4]:
        print(f"  {x:8.2f} {y:8.2f}  {distance:6.1f} um")
    rows = sorted(set(round(y, 2) for _, _, y in centres))
    print(f"drop_map feed rows (y, um): {' '.join(f'{y:g}' for y in rows)}; worst pin y {wy:.2f}, "
          f"top pin y {top_y:.2f}")

    near = {}
    for d, name, x, y in pins:
        if abs(x - wx) <= args.around and abs(y - wy) <= args.around:
            near[name] = watts.get(name, 0.0)
    total = sum(near.values())
    print(f"drop_map within {args.around:g} um of the worst pin: {len(near)} instances, "
          f"{total * 1e6:.1f} uW ({total / args.volts * 1e3:.3f} mA); the most:")
    for name, power in sorted(near.items(), key=lambda item: -item[1])[:args.top]:
        print(f"  {name:40s} {power * 1e6:8.2f} uW {power / args.volts * 1e3:7.4f} mA")


if __name__ == "__main__":
    main()
