#!/usr/bin/env python3
# Metal2 bridge between two nets

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--pins", required=True, help="pin shapes written by scripts/lvs_pins.tcl")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

# Take the first Metal1 shape of each net
starts = {}
with open(arguments.pins) as file:
    for line in file:
        net, pin, layer, *box = line.rstrip("\n").split("\t")
        if layer == "Metal1" and net not in starts:
            starts[net] = db.DBox(*[float(value) for value in box]).center()
if len(starts) != 2:
    raise SystemExit(f"bad_lvs_bridge: expected two nets in {arguments.pins}, found {len(starts)}")
first, second = starts.values()

# Drop a Via1 cut on both and join them on Metal2
layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()
for point in (first, second):
    top.shapes(layout.layer(19, 0)).insert(db.DBox(point.x - 0.095, point.y - 0.095, point.x + 0.095, point.y + 0.095))
metal2 = top.shapes(layout.layer(10, 0))
corner = db.DPoint(second.x, first.y)
metal2.insert(db.DPath([first, corner, second], 0.3, 0.15, 0.15))
layout.write(arguments.out)
print(f"bad_lvs_bridge: joined ({first.x:.3f}, {first.y:.3f}) and ({second.x:.3f}, {second.y:.3f}) in {arguments.out}")
