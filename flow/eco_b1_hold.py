#!/usr/bin/env python3
"""Hold every other wire while the metal-only ECO routes its nets.

The router moves wires that are already in a design to make way for new ones, so the ECO routes
its touched nets in a scratch copy of the design in which every other routed net is a special
net, with its wires as fixed shapes that the router cannot move. This script writes that copy and
reads the routes back:

  eco_b1_hold.py scratch --def OPEN.def --tech TECH.lef --touched NETS.txt --out SCRATCH.def
      OPEN.def is the patched design with the touched nets' wires removed. Every other net with
      wires becomes a special net whose wires keep their exact shapes: each segment with the
      layer's width (or its non-default rule's) and its extensions, each via and each patch.
  eco_b1_hold.py routes --def ROUTED.def --touched NETS.txt --out ROUTES.tcl
      ROUTES.tcl sets the Tcl dict eco_routes: for each touched net, its paths as the router drew
      them, for the ECO to write into the design with the database's wire encoder.

Anything in the routing that this script does not know stops it with an error.
"""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"eco_b1_hold: {message}")


def tech_widths(path):
    """Default width of each routing layer in the technology LEF, in microns."""
    widths = {}
    layer = None
    routing = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) >= 2:
                layer, routing = words[1], False
            elif layer and words[0] == "TYPE":
                routing = words[1].rstrip(";") == "ROUTING"
            elif layer and routing and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1].rstrip(";"))
            elif layer and words[0] == "END" and len(words) >= 2 and words[1] == layer:
                layer = None
    return widths


def sections(path):
    """Header lines, and the text of each section by name, in the DEF's order."""
    order = []
    current = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if current is None and words and words[0] in (
                    "NONDEFAULTRULES", "NETS", "SPECIALNETS", "COMPONENTS", "PINS", "VIAS",
                    "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "STYLES", "PROPERTYDEFINITIONS"):
                current = words[0]
                order.append([current, [line]])
            elif current is not None:
                order[-1][1].append(line)
                if words[:2] == ["END", current]:
                    current = None
            else:
                order.append([None, [line]])
    return order


def entries(lines):
    """The '- name ... ;' entries of a section, as token lists (the first and last lines are the
    section's own)."""
    tokens = []
    for line in lines[1:-1]:
        tokens.extend(line.split())
    entry = []
    for token in tokens:
        entry.append(token)
        if token == ";":
            if entry[0] != "-":
                fail(f"an entry does not start with '-': {' '.join(entry[:6])}")
            yield entry
            entry = []
    if entry:
        fail("the last entry of a section has no ';'")


def split_entry(entry):
    """Name, connection tokens, properties before the routing, routing tokens and properties
    after it."""
    name = entry[1]
    i = 2
    while i < len(entry) and entry[i] != "+" and entry[i] != ";":
        i += 1
    connections = entry[2:i]
    before, routing, after = [], [], []
    target = before
    while i < len(entry) and entry[i] != ";":
        if entry[i] == "+":
            keyword = entry[i + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                if routing:
                    fail(f"net {name} has two routing statements")
                target = routing
                i += 2
                continue
            target = before if not routing else after
            target.extend(entry[i:i + 2])
            i += 2
            continue
        target.append(entry[i])
        i += 1
    return name, connections, before, routing, after


def paths(name, routing):
    """Each path of a routing statement: its layer, rule word and items (('pt', x, y, ext),
    ('via', name), ('rect', a, b, c, d)). A '*' takes the coordinate of the last point."""
    result = []
    i = 0
    last = None
    while i < len(routing):
        if routing[i] == "NEW":
            i += 1
        layer = routing[i]
        i += 1
        rule = None
        if i < len(routing) and routing[i] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            if routing[i] == "TAPER":
                rule = "TAPER"
                i += 1
            else:
                fail(f"net {name} uses {routing[i]}, which this script does not read")
        items = []
        while i < len(routing) and routing[i] != "NEW":
            token = routing[i]
            if token == "(":
                close = routing.index(")", i)
                values = routing[i + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                if len(values) > 3:
                    fail(f"net {name} has a point of {len(values)} values")
                items.append(("pt", x, y, ext))
                last = (x, y)
                i = close + 1
            elif token == "RECT":
                if routing[i + 1] != "(" or routing[i + 6] != ")":
                    fail(f"net {name} has a RECT that this script does not read")
                items.append(("rect",) + tuple(int(v) for v in routing[i + 2:i + 6]))
                i += 7
            elif token in ("VIRTUAL", "MASK", "STYLE", "TAPERRULE"):
                fail(f"net {name} uses {token}, which this script does not read")
            else:
                items.append(("via", token))
                i += 1
        result.append((layer, rule, items))
    return result


def held_wiring(name, routing, widths, rule_widths):
    """The special wiring that draws a regular net's wires as they are."""
    parts = []
    for layer, rule, items in paths(name, routing):
        width = rule_widths.get(layer, widths.get(layer)) if rule != "TAPER" else widths.get(layer)
        if width is None:
            fail(f"net {name} has wire on {layer}, which has no width")
        points = [item for item in items if item[0] == "pt"]
        if not points:
            fail(f"net {name} has a path without a point")
        seen_via = False
        previous = None
        for item in items:
            if item[0] == "pt":
                if seen_via:
                    fail(f"net {name} goes on after a via within one path")
                if previous is not None:
                    e0 = width // 2 if previous[3] is None else previous[3]
                    e1 = width // 2 if item[3] is None else item[3]
                    parts.append(f"{layer} {width} ( {previous[1]} {previous[2]} {e0} ) "
                                 f"( {item[1]} {item[2]} {e1} )")
                previous = item
            elif item[0] == "via":
                parts.append(f"{layer} 0 ( {previous[1]} {previous[2]} ) {item[1]}")
                seen_via = True
            elif item[0] == "rect":
                x, y = previous[1], previous[2]
                parts.append(("RECT", f"+ RECT {layer} ( {x + item[1]} {y + item[2]} ) "
                                      f"( {x + item[3]} {y + item[4]} )"))
    wires = [p for p in parts if isinstance(p, str)]
    rects = [p[1] for p in parts if not isinstance(p, str)]
    text = []
    if wires:
        text.append("+ ROUTED " + wires[0])
        text.extend("NEW " + wire for wire in wires[1:])
    text.extend(rects)
    return text


def read_touched(path):
    with open(path) as names:
        touched = [line.strip() for line in names if line.strip()]
    if not touched:
        fail(f"{path} names no net")
    return set(touched)


def scratch(args):
    widths = {layer: round(width * args.dbu) for layer, width in tech_widths(args.tech).items()}
    touched = read_touched(args.touched)
    order = sections(args.def_file)
    by_name = {name: lines for name, lines in order if name}
    for needed in ("NETS", "SPECIALNETS"):
        if needed not in by_name:
            fail(f"{args.def_file} has no {needed} section")
    rules = {}
    if "NONDEFAULTRULES" in by_name:
        for entry in entries(by_name["NONDEFAULTRULES"]):
            rule = rules.setdefault(entry[1], {})
            for i, token in enumerate(entry):
                if token == "LAYER" and entry[i + 2] == "WIDTH":
                    rule[entry[i + 1]] = int(entry[i + 3])
    kept, held = [], []
    found = set()
    for entry in entries(by_name["NETS"]):
        name, connections, before, routing, after = split_entry(entry)
        if name in touched:
            found.add(name)
            if routing:
                fail(f"touched net {name} still has wires")
            kept.append(" ".join(entry))
            continue
        if not routing:
            kept.append(" ".join(entry))
            continue
        rule_widths = {}
        for i, token in enumerate(before + after):
            if token == "NONDEFAULTRULE":
                rule_name = (before + after)[i + 1]
                if rule_name not in rules:
                    fail(f"net {name} names rule {rule_name}, which the DEF does not define")
                rule_widths = rules[rule_name]
        wiring = held_wiring(name, routing, widths, rule_widths)
        use = [" ".join(before[i:i + 3]) for i in range(len(before)) if before[i:i + 2] == ["+", "USE"]]
        held.append(" ".join(["-", name] + connections + use) + "\n  " + "\n  ".join(wiring) + " ;")
    missing = touched - found
    if missing:
        fail(f"touched nets not in the DEF: {' '.join(sorted(missing))}")
    special = list(entries(by_name["SPECIALNETS"]))
    with open(args.out, "w") as out:
        for name, lines in order:
            if name == "NETS":
                out.write(f"NETS {len(kept)} ;\n")
                for entry in kept:
                    out.write(f"  {entry}\n")
                out.write("END NETS\n")
            elif name == "SPECIALNETS":
                out.write(f"SPECIALNETS {len(special) + len(held)} ;\n")
                out.writelines(lines[1:-1])
                for entry in held:
                    out.write(f"  {entry}\n")
                out.write("END SPECIALNETS\n")
            else:
                out.writelines(lines)
    print(f"eco_b1_hold: {len(held)} nets held as special nets, {len(touched)} nets left to route")


def routes(args):
    touched = read_touched(args.touched)
    order = sections(args.def_file)
    nets = [lines for name, lines in order if name == "NETS"]
    if not nets:
        fail(f"{args.def_file} has no NETS section")
    found = {}
    for entry in entries(nets[0]):
        name, connections, before, routing, after = split_entry(entry)
        if name in touched:
            if not routing:
                fail(f"the router left net {name} without wires")
            found[name] = paths(name, routing)
    missing = touched - set(found)
    if missing:
        fail(f"touched nets not in the routed DEF: {' '.join(sorted(missing))}")

    def brace(text):
        if re.search(r"[{}\s]", text):
            fail(f"name {text!r} cannot be written as a Tcl word")
        return "{" + text + "}"

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco_b1_hold.py from the scratch route; not edited by hand.\n")
        out.write("set eco_routes [dict create]\n")
        for name in sorted(found):
            words = []
            for layer, rule, items in found[name]:
                if rule is not None:
                    fail(f"touched net {name} has a {rule} path")
                parts = [layer]
                for item in items:
                    if item[0] == "pt":
                        parts.append("{pt %d %d%s}" % (item[1], item[2],
                                                       "" if item[3] is None else f" {item[3]}"))
                    elif item[0] == "via":
                        parts.append("{via %s}" % item[1])
                    else:
                        parts.append("{rect %d %d %d %d}" % item[1:])
                words.append("{" + " ".join(parts) + "}")
            out.write(f"dict set eco_routes {brace(name)} {{{' '.join(words)}}}\n")
    print(f"eco_b1_hold: routes of {len(found)} nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    one = sub.add_parser("scratch")
    one.add_argument("--def", dest="def_file", required=True)
    one.add_argument("--tech", required=True)
    one.add_argument("--touched", required=True)
    one.add_argument("--out", required=True)
    one.add_argument("--dbu", type=int, default=1000)
    two = sub.add_parser("routes")
    two.add_argument("--def", dest="def_file", required=True)
    two.add_argument("--touched", required=True)
    two.add_argument("--out", required=True)
    args = parser.parse_args()
    scratch(args) if args.command == "scratch" else routes(args)


if __name__ == "__main__":
    main()
