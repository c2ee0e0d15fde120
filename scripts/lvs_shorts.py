#!/usr/bin/env python3
# Sign-off LVS shorts in the drawn layers

import argparse
import json
import os
import re
import subprocess
import sys

import klayout.db as db

# IHP SG13G2 layer numbers, with drawing, pin and fill datatypes for metal
METALS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}
CUTS = [
    ("GatPoly", "Cont", "Metal1"), ("Metal1", "Via1", "Metal2"), ("Metal2", "Via2", "Metal3"),
    ("Metal3", "Via3", "Metal4"), ("Metal4", "Via4", "Metal5"), ("Metal5", "TopVia1", "TopMetal1"),
    ("TopMetal1", "TopVia2", "TopMetal2"),
]
CUT_LAYERS = {"Cont": 6, "Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125, "TopVia2": 133}
POLY_LAYER = 5
METAL_DATATYPES = (0, 2, 22)

# The kit's Magic input rules grow each Via1 to Via4 cut by 5 and 105 nm and
# shrink it back, so cuts of two nets this close (on either axis) become one
# contact in the extraction.
MERGED_CUTS = ("Via1", "Via2", "Via3", "Via4")
MERGE_DISTANCE_UM = 0.220

SHORT_PATTERN = re.compile(
    r"(\S+) \[(\S+) \(([-\d.]+), ([-\d.]+)\)\] with (\S+) \[(\S+) \(([-\d.]+), ([-\d.]+)\)\]")


def fail(message):
    print(f"lvs-shorts: FAIL {message}")
    sys.exit(1)


def read_shorts(report_file):
    if not os.path.exists(report_file):
        fail(f"no sign-off report {report_file}")
    with open(report_file) as file:
        report = json.load(file)
    lvs = report.get("checks", {}).get("lvs")
    if lvs is None:
        fail(f"{report_file} has no lvs check")
    items = {item["name"]: item for item in lvs.get("items", [])}
    if lvs["status"] == "pass":
        return []
    others = [name for name, item in items.items() if item["status"] != "pass" and name != "shorts"]
    if others:
        fail(f"lvs items other than shorts fail, which this check does not judge: {', '.join(others)}")
    if "shorts" not in items:
        fail(f"lvs is {lvs['status']} without a shorts item")
    text = items["shorts"]["text"]
    count = re.match(r"(\d+) shorts?:", text)
    pairs = [(match[0], match[4]) for match in SHORT_PATTERN.findall(text)]
    if not count or int(count.group(1)) != len(pairs):
        fail(f"cannot read every short in: {text}")
    return pairs


def read_pins(pins_file):
    pins = {}
    with open(pins_file) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[2] not in METALS:
                fail(f"{pins_file}:{number}: cannot read '{line.strip()}'")
            net, pin, layer = fields[:3]
            box = db.DBox(*[float(value) for value in fields[3:]])
            pins.setdefault(net, {}).setdefault(pin, []).append((layer, box))
    return pins


def connectivity():
    """Connect every datatype of each metal to the others and to the cuts."""
    tech = db.NetTracerConnectivity()
    layers = {name: [f"{number}/{datatype}" for datatype in METAL_DATATYPES] for name, number in METALS.items()}
    layers.update({name: [f"{number}/0"] for name, number in CUT_LAYERS.items()})
    layers["GatPoly"] = [f"{POLY_LAYER}/0"]
    for shapes in layers.values():
        for index, first in enumerate(shapes):
            for second in shapes[index + 1:]:
                tech.connection(first, second)
    for lower, cut, upper in CUTS:
        for lower_shapes in layers[lower]:
            for upper_shapes in layers[upper]:
                tech.connection(lower_shapes, layers[cut][0], upper_shapes)
    return tech


def trace(layout, tech, net, pins):
    """Trace a net from one pin and collect its shapes by layer."""
    pin, shapes = next(iter(sorted(pins.items())))
    layer, box = shapes[0]
    start = db.Point(round(box.center().x / layout.dbu), round(box.center().y / layout.dbu))
    tracer = db.NetTracer()
    tracer.trace_depth = 2000000
    tracer.trace(tech, layout, layout.top_cell(), start, layout.layer(METALS[layer], 0))
    if tracer.num_elements() == 0:
        fail(f"no shape of {net} at {pin} {start.to_dtype(layout.dbu)}")
    if tracer.incomplete():
        fail(f"the trace of {net} stopped at {tracer.trace_depth} shapes")
    regions = {}
    for element in tracer.each_element():
        info = layout.get_info(element.layer())
        name = next((key for key, value in {**METALS, **CUT_LAYERS}.items() if value == info.layer), None)
        if name is None:
            continue
        polygon = element.shape().polygon.transformed(element.trans())
        regions.setdefault(name, db.Region()).insert(polygon)
    return regions, tracer.num_elements()


def reached(layout, regions, pins):
    """Return the pins whose shapes touch the traced region."""
    hits = []
    for pin, shapes in sorted(pins.items()):
        for layer, box in shapes:
            probe = db.Region(db.Box(box.center().x / layout.dbu - 1, box.center().y / layout.dbu - 1,
                                     box.center().x / layout.dbu + 1, box.center().y / layout.dbu + 1))
            if layer in regions and not (regions[layer] & probe).is_empty():
                hits.append(pin)
                break
    return hits


def near_cuts(layout, first, second):
    distance = round(MERGE_DISTANCE_UM / layout.dbu) + 1
    found = []
    for cut in MERGED_CUTS:
        if cut not in first or cut not in second:
            continue
        pairs = first[cut].separation_check(second[cut], distance, False, db.Metrics.Square)
        for pair in pairs.each():
            found.append((cut, pair.bbox().center().to_dtype(layout.dbu), pair.distance() * layout.dbu))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the sign-off's report.json")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    # Read the shorts of the sign-off's LVS
    pairs = read_shorts(arguments.report)
    if not pairs:
        print("lvs-shorts: PASS, the sign-off's lvs check passes and reports no short")
        return
    print(f"lvs-shorts: {len(pairs)} shorts in {arguments.report}")

    # Dump the pin shapes of both nets of each short
    os.makedirs(arguments.work, exist_ok=True)
    nets_file = os.path.join(arguments.work, "nets.txt")
    pins_file = os.path.join(arguments.work, "pins.tsv")
    with open(nets_file, "w") as file:
        file.write("".join(f"{net}\n" for net in sorted({net for pair in pairs for net in pair})))
    if os.path.exists(pins_file):
        os.remove(pins_file)
    environment = dict(os.environ, ODB=arguments.odb, NETS=nets_file, OUT=pins_file)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1",
                             os.path.join(os.path.dirname(__file__), "lvs_pins.tcl")], env=environment)
    if result.returncode != 0 or not os.path.exists(pins_file):
        fail("the pin dump did not finish")
    pins = read_pins(pins_file)

    # Trace both nets in the drawn layers
    if not os.path.exists(arguments.gds):
        fail(f"no GDS {arguments.gds}")
    print(f"lvs-shorts: reading {arguments.gds}")
    layout = db.Layout()
    layout.read(arguments.gds)
    tech = connectivity()
    failed = 0
    for first, second in pairs:
        print(f"short {first} with {second}")
        traces = {}
        for net in (first, second):
            if net not in pins:
                fail(f"net {net} has no pin in {arguments.odb}")
            regions, count = trace(layout, tech, net, pins[net])
            traces[net] = regions
            own = reached(layout, regions, pins[net])
            print(f"  trace of {net}: {count} shapes, {len(own)} of {len(pins[net])} pins")
            if len(own) != len(pins[net]):
                print(f"  FAIL {net} is open in the drawn layers")
                failed += 1
        for net, other in ((first, second), (second, first)):
            joined = reached(layout, traces[net], pins[other])
            if joined:
                print(f"  FAIL the trace of {net} reaches {', '.join(joined)} of {other}")
                failed += 1
        cuts = near_cuts(layout, traces[first], traces[second])
        for cut, centre, distance in cuts:
            print(f"  {cut} cuts of the two nets {distance:.3f} um apart at ({centre.x:.3f}, {centre.y:.3f})")
        if not cuts:
            print(f"  FAIL no cuts of the two nets stand within {MERGE_DISTANCE_UM:.3f} um, "
                  "so the kit's Magic input rules do not explain the short")
            failed += 1

    if failed:
        fail(f"{failed} faults in {len(pairs)} shorts")
    print(f"lvs-shorts: PASS, {len(pairs)} shorts are apart in the drawn layers and each has cuts "
          f"within {MERGE_DISTANCE_UM:.3f} um that the extraction merges")


if __name__ == "__main__":
    main()
