import json
import os
import re
import struct
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import pya

# SETTINGS FROM MAKE
# before, after, tech and report come in as KLayout's -rd variables, lefs and threads optionally.
settings = globals()
before_path = settings.get("before", "")
after_path = settings.get("after", "")
tech_path = settings.get("tech", "")
report_path = settings.get("report", "")
lef_paths = settings.get("lefs", "").split()
worker_count = max(1, int(settings.get("threads", "4")))

PASS, LAYERS_DIFFER, CANNOT_RUN = 0, 1, 2
MARKER_NAMES = {"BOUNDARY", "TEXT", "SRAMDRC", "Die", "DIEAREA", "PLACEMENT_BLK", "REGIONS"}
started = time.time()
lines = []


def say(text):
    print(text, flush=True)
    lines.append(text)


def write_report(extra=()):
    if not report_path:
        return
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as report:
        report.write("\n".join(list(extra) + lines) + "\n")


def give_up(message):
    say(f"mask_layers ERROR {message}")
    say("mask_layers FAIL the layouts could not be compared")
    write_report()
    sys.exit(CANNOT_RUN)


# LAYER NAMES
# The properties file and the LEF/DEF layer map name the kit's layers. The layers that the LEF/DEF
# reader makes for blockages and regions get the first free numbers after the LEF's layers, so a
# small DEF read with the same options and LEF files tells their numbers.
def kit_layer_names():
    technology = pya.Technology()
    technology.load(tech_path)
    names = {}

    properties = [technology.eff_layer_properties_file(),
                  os.path.join(os.path.dirname(os.path.abspath(tech_path)), technology.layer_properties_file)]
    properties = [path for path in properties if os.path.isfile(path)]
    if not properties:
        give_up(f"no layer properties file beside {tech_path}")
    for entry in ElementTree.parse(properties[0]).getroot().iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    options = technology.load_layout_options
    config = options.lefdef_config
    for name, layer, datatype in re.findall(r"'?([\w.]+)\s*:\s*(\d+)/(\d+)", config.layer_map.to_string()):
        names.setdefault((int(layer), int(datatype)), name)

    if lef_paths:
        config.lef_files = lef_paths
        config.read_lef_with_def = True
        with tempfile.TemporaryDirectory() as folder:
            probe = os.path.join(folder, "probe.def")
            with open(probe, "w") as design:
                design.write("VERSION 5.8 ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS 4000 ;\n"
                             "DIEAREA ( 0 0 ) ( 4000 4000 ) ;\n"
                             "REGIONS 1 ;\n - region ( 0 0 ) ( 400 400 ) ;\nEND REGIONS\n"
                             "BLOCKAGES 1 ;\n - PLACEMENT + SOFT RECT ( 0 0 ) ( 400 400 ) ;\nEND BLOCKAGES\n"
                             "END DESIGN\n")
            probe_layout = pya.Layout()
            probe_layout.read(probe, options)
        for index in probe_layout.layer_indexes():
            info = probe_layout.get_info(index)
            if info.name and info.layer >= 0:
                names.setdefault((info.layer, info.datatype), info.name)
    return names


def layer_class(name):
    word = re.split(r"[\s.]", name)[0]
    if re.fullmatch(r"[MV][1-9]", word):
        return "metal"
    if word in MARKER_NAMES:
        return "marker"
    return "front-end"


# WORKERS
# Each worker process takes the next job from a pipe: one layer, or the instance lists.
def compare_layer(layouts, layer, content):
    started_job = time.time()
    result = {"shapes": [0, 0], "xor_area": 0.0, "xor_shapes": 0, "texts": [0, 0], "texts_changed": 0}
    indexes = [layout.find_layer(pya.LayerInfo(*layer)) for layout in layouts]

    if "polygons" in content:
        dss = pya.DeepShapeStore()
        dss.threads = 1
        regions = [pya.Region(layout.begin_shapes(layout.top_cell(), index), dss)
                   for layout, index in zip(layouts, indexes)]
        difference = regions[0] ^ regions[1]
        result["shapes"] = [region.count() for region in regions]
        if not difference.is_empty():
            result["xor_area"] = difference.area() * layouts[0].dbu ** 2
            result["xor_shapes"] = difference.count()

    # Texts are compared flat, by string, place and orientation.
    if "texts" in content:
        texts = []
        for layout, index in zip(layouts, indexes):
            flat = pya.Texts(layout.begin_shapes(layout.top_cell(), index))
            result["texts"][len(texts)] = flat.count()
            texts.append(Counter(flat.to_s(flat.count() + 1).split(";")) if flat.count() else Counter())
        result["texts_changed"] = sum((texts[0] - texts[1]).values()) + sum((texts[1] - texts[0]).values())

    result["seconds"] = time.time() - started_job
    return result


def metal_only_cells(layout, metal_indexes):
    cells = set()
    for cell in layout.each_cell():
        used = {index for index in layout.layer_indexes() if not cell.bbox(index).empty()}
        if used and used <= metal_indexes:
            cells.add(cell.cell_index())
    return cells


def instance_lists(layout, metal_layers):
    metal_indexes = {index for index in layout.layer_indexes()
                     if (layout.get_info(index).layer, layout.get_info(index).datatype) in metal_layers}
    vias = metal_only_cells(layout, metal_indexes)
    groups = {"cells": Counter(), "vias": Counter()}
    for instance in layout.top_cell().each_inst():
        place = str(instance.dcplx_trans)
        if instance.is_regular_array():
            place += f" array {instance.da} {instance.db} {instance.na}x{instance.nb}"
        group = "vias" if instance.cell_index in vias else "cells"
        groups[group][(layout.cell(instance.cell_index).name, place)] += 1
    return groups


def compare_instances(layouts, metal_layers):
    started_job = time.time()
    lists = [instance_lists(layout, metal_layers) for layout in layouts]
    result = {}
    for group in ("cells", "vias"):
        removed = lists[0][group] - lists[1][group]
        added = lists[1][group] - lists[0][group]
        result[group] = {
            "count": [sum(lists[0][group].values()), sum(lists[1][group].values())],
            "removed": sum(removed.values()),
            "added": sum(added.values()),
            "examples": [f"-{name} {place}" for name, place in sorted(removed)[:5]]
                        + [f"+{name} {place}" for name, place in sorted(added)[:5]],
        }
    result["seconds"] = time.time() - started_job
    return result


def run_worker(queue, result_path, layouts, jobs, metal_layers, contents):
    results = {}
    while True:
        word = os.read(queue, 4)
        if len(word) < 4:
            break
        job = jobs[struct.unpack("<i", word)[0]]
        if job == "instances":
            results[job] = compare_instances(layouts, metal_layers)
        else:
            results["%d/%d" % job] = compare_layer(layouts, job, contents[job])
    with open(result_path, "w") as result_file:
        json.dump(results, result_file)


# INPUTS
for label, path in (("before", before_path), ("after", after_path), ("tech", tech_path)):
    if not path or not os.path.isfile(path):
        give_up(f"{label} file '{path}' is missing")
if not report_path:
    give_up("no report file given")

names = kit_layer_names()

layouts = []
for path in (before_path, after_path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        give_up(f"{path} has {len(layout.top_cells())} top cells, not one")
    layouts.append(layout)
if layouts[0].dbu != layouts[1].dbu:
    give_up(f"database units differ ({layouts[0].dbu} against {layouts[1].dbu} um)")
read_seconds = time.time() - started

# A layer absent from one file is compared as an empty layer there.
present = [{(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
           for layout in layouts]
layers = sorted(present[0] | present[1])
for layout in layouts:
    for layer in layers:
        layout.layer(pya.LayerInfo(*layer))
metal_layers = {layer for layer in layers if layer in names and layer_class(names[layer]) == "metal"}

# Layers that hold no polygons in either file skip the deep comparison, and layers without texts the
# flat one. Big layers go first, so that no worker starts one at the end.
contents = {layer: set() for layer in layers}
sizes = Counter()
for layout in layouts:
    for layer in layers:
        index = layout.find_layer(pya.LayerInfo(*layer))
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            sizes[layer] += shapes.size()
            if any(True for _ in shapes.each(pya.Shapes.SPolygons | pya.Shapes.SBoxes | pya.Shapes.SPaths)):
                contents[layer].add("polygons")
            if any(True for _ in shapes.each(pya.Shapes.STexts)):
                contents[layer].add("texts")

jobs = ["instances"] + sorted(layers, key=lambda layer: sizes[layer], reverse=True)

# COMPARISON
# The layers are shared out over forked worker processes of one thread each. Most of a deep XOR of
# this hierarchy runs on one thread whatever the setting, so layers side by side finish sooner.
queue, queue_writer = os.pipe()
os.write(queue_writer, b"".join(struct.pack("<i", number) for number in range(len(jobs))))
os.close(queue_writer)
workers = []
result_folder = tempfile.mkdtemp(prefix="mask_layers.")
for number in range(worker_count):
    result_path = os.path.join(result_folder, f"worker{number}.json")
    pid = os.fork()
    if pid == 0:
        status = 0
        try:
            run_worker(queue, result_path, layouts, jobs, metal_layers, contents)
        except Exception as error:
            print(f"mask_layers ERROR worker {number}: {error}", flush=True)
            status = 1
        os._exit(status)
    workers.append((pid, result_path))
os.close(queue)

results = {}
for pid, result_path in workers:
    _, status = os.waitpid(pid, 0)
    if status != 0 or not os.path.isfile(result_path):
        give_up(f"a worker process ended with status {status}")
    with open(result_path) as result_file:
        results.update(json.load(result_file))
    os.remove(result_path)
os.rmdir(result_folder)
missing = [job for job in jobs if (job if job == "instances" else "%d/%d" % job) not in results]
if missing:
    give_up(f"no result for {missing}")

# REPORT
table = ["%-20s %-8s %-9s %10s %10s %12s %8s %8s %8s %7s  %s" % (
    "layer", "number", "class", "before", "after", "xor_um2", "texts_b", "texts_a", "texts_x", "seconds", "status")]
unnamed = []
differing = []
for layer in layers:
    key = "%d/%d" % layer
    name = names.get(layer)
    kind = layer_class(name) if name else "unnamed"
    result = results[key]
    changed = (result["xor_shapes"] > 0 or result["shapes"][0] != result["shapes"][1]
               or result["texts_changed"] > 0)
    table.append("%-20s %-8s %-9s %10d %10d %12.4f %8d %8d %8d %7.1f  %s" % (
        name or "?", key, kind, result["shapes"][0], result["shapes"][1], result["xor_area"],
        result["texts"][0], result["texts"][1], result["texts_changed"], result["seconds"],
        "differs" if changed else "same"))
    if not name:
        unnamed.append(key)
    if changed:
        differing.append((layer, name or "?", kind, result))

say(f"mask_layers before {before_path}")
say(f"mask_layers after  {after_path}")
for layer, name, kind, result in differing:
    text = ""
    if result["texts"] != [0, 0]:
        text = f" texts {result['texts'][0]} -> {result['texts'][1]} ({result['texts_changed']} changed)"
    say(f"mask_layers differs {name:<18} {'%d/%d' % layer:<7} {kind:<9} shapes {result['shapes'][0]} -> "
        f"{result['shapes'][1]} xor {result['xor_area']:.4f} um2{text}")

instances = results["instances"]
for group in ("cells", "vias"):
    entry = instances[group]
    say(f"mask_layers instances {group} {entry['count'][0]} -> {entry['count'][1]}, "
        f"{entry['removed']} only before, {entry['added']} only after ({instances['seconds']:.0f} s)")
    for example in entry["examples"]:
        lines.append(f"mask_layers   {example}")
for key in unnamed:
    say(f"mask_layers ERROR layer {key} has no name in the kit's layer map")

below = [f"{name} {'%d/%d' % layer}" for layer, name, kind, _ in differing if kind != "metal"]
metal = [name for layer, name, kind, _ in differing if kind == "metal"]
masks = sorted({name.split()[0] for name in metal if name.endswith("drawing")},
               key=lambda mask: (int(mask[1:]), mask[0] == "V"))
say(f"mask_layers time read {read_seconds:.0f} s, total {time.time() - started:.0f} s, {worker_count} workers")
status = PASS
if below:
    say(f"mask_layers FAIL layers below M1 or markers differ: {', '.join(below)}")
    status = LAYERS_DIFFER
if unnamed:
    say(f"mask_layers FAIL {len(unnamed)} layers without a name")
    status = CANNOT_RUN
if status == PASS:
    say(f"mask_layers PASS nothing below M1 differs; metal masks that differ: {' '.join(masks) or 'none'}"
        f" ({len(metal)} metal layers)")
write_report(table + [""])
sys.exit(status)
