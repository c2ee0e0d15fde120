#!/usr/bin/env python3
# Hand-off view checks

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ["slow", "typ", "fast"]
SUPPLIES = {"vdd": "VDD", "vss": "VSS", "iovdd": "IOVDD", "iovss": "IOVSS"}
# Nets of the ports run from each bond pad to its I/O cell inside the pad
# and are not extracted, one for each signal pad.
PORT_NETS_ALLOWED = 56
# Supply pins of the Liberty views: type and the kit's voltage name
PG_PINS = {"VDD": ("primary_power", "vdd"), "VSS": ("primary_ground", "vss"),
           "IOVDD": ("primary_power", "iovdd"), "IOVSS": ("primary_ground", "iovss")}
PAD_LIBERTY = {"slow": "sg13g2_io_slow_1p08V_3p0V_125C", "typ": "sg13g2_io_typ_1p2V_3p3V_25C",
               "fast": "sg13g2_io_fast_1p32V_3p6V_m40C"}
# The model holds the latest arrivals alone. The netlist times setup with the
# earliest capture clock and hold with the earliest data, which differ from the
# latest by the slew spread of the board driver and the tree, so the model
# reads 0.02 to 0.05 ns more slack than the netlist at each corner of run 12.
VIDEO_AGREEMENT = 0.1
VIDEO_OUTPUTS = ["vid_clk"] + [f"vid_lv[{bit}]" for bit in range(4)] + [f"vid_data[{bit}]" for bit in range(16)]

results = []
# Physical cells of the pad ring, with no Liberty view
PHYSICAL_ONLY = re.compile(r"bondpad_70x70|sg13g2_Corner|sg13g2_Filler\d+")
black_boxes = {}


def progress(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def show(lines, limit=12):
    for line in lines[:limit]:
        print("  " + line)
    if len(lines) > limit:
        print(f"  ... and {len(lines) - limit} more")


def judge(view, item, passed, text):
    results.append((view, item, passed))
    print(f"CHECK {view} {item}: {text} {'PASS' if passed else 'FAIL'}", flush=True)


# Read the pad list of the interface document
def interface_pads():
    text = (ROOT / "doc" / "interface.rst").read_text()
    signal_table = text[text.index(".. table:: Signal pads"):text.index(".. table:: South edge")]
    pads = {}
    buses = set()
    row = re.compile(r"^\s+``([a-z_]+)(?:\[(\d+):(\d+)\])?``\s+(in|out)\s+(north|south|east|west)\s", re.M)
    rows = row.findall(signal_table)
    if len(rows) != len(re.findall(r"^   ``", signal_table, re.M)):
        raise ValueError("a row of the signal pad table could not be read")
    for name, high, low, direction, edge in rows:
        if high:
            buses.add(name)
            for bit in range(int(low), int(high) + 1):
                pads[f"{name}[{bit}]"] = ("input" if direction == "in" else "output", edge)
        else:
            pads[name] = ("input" if direction == "in" else "output", edge)
    supply_table = text[text.index(".. table:: Supply pads by edge"):]
    header = re.search(r"^\s+edge\s+(.+?)\s+signal pads\s*$", supply_table, re.M).group(1).split()
    total = re.search(r"^\s+total\s+([\d\s]+)$", supply_table, re.M).group(1).split()
    supplies = dict(zip(header, (int(value) for value in total)))
    if len(total) != len(header) + 1 or int(total[-1]) != len(pads):
        raise ValueError(f"{len(pads)} signal pads in the table, {total[-1:]} in the total row")
    return pads, buses, supplies


# Read the pad order of the floorplan script
def floorplan_order(buses):
    text = (ROOT / "flow" / "floorplan.tcl").read_text()
    order = {}
    for edge in ("south", "north", "east", "west"):
        match = re.search(r"^set " + edge + r" \{(.*?)^\}", text, re.M | re.S)
        if not match:
            return None
        names = []
        for pad in re.findall(r"\bpad_\w+", match.group(1)):
            base = pad[len("pad_"):]
            supply = re.match(r"(vdd|vss|iovdd|iovss)_\d+$", base)
            bit = re.match(r"(\w+)_(\d+)$", base)
            if supply:
                names.append(SUPPLIES[supply.group(1)])
            elif bit and bit.group(1) in buses:
                names.append(f"{bit.group(1)}[{bit.group(2)}]")
            else:
                names.append(base)
        order[edge] = names
    return order


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for raw in path.read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "rects": []}
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1].lower()
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            pins[pin]["rects"].append((layer, tuple(float(value) for value in words[1:5])))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
    return macro, size, pins


def edge_of(rect, width, height):
    x = (rect[0] + rect[2]) / 2
    y = (rect[1] + rect[3]) / 2
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def check_lef(lef, gds):
    import klayout.db as db

    view = "lef"
    if not lef.is_file() or not gds.is_file():
        judge(view, "files", False, f"missing {lef if not lef.is_file() else gds}")
        return
    macro, size, pins = read_lef(lef)
    judge(view, "macro", macro == "banburyn" and size is not None, f"MACRO {macro}, SIZE {size}")
    if size is None:
        return

    # Outline against the GDS
    progress(f"reading {gds}")
    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell for cell in layout.top_cells() if cell.name == "banburyn"]
    if len(tops) != 1:
        judge(view, "gds_top", False, f"{len(layout.top_cells())} top cells, none named banburyn")
        return
    top = tops[0]
    boundary_layer = layout.find_layer(189, 4)
    boundary = db.Region(top.shapes(boundary_layer)) if boundary_layer is not None else db.Region()
    outline = boundary.bbox().to_dtype(layout.dbu) if not boundary.is_empty() else None
    extent = top.dbbox()
    lef_box = db.DBox(0, 0, size[0], size[1])
    judge(view, "outline", outline == lef_box,
          f"LEF 0 0 {size[0]:g} {size[1]:g} um, GDS prBoundary {outline}")
    judge(view, "extent", extent == lef_box, f"GDS top cell with seal ring and fill spans {extent}")

    # Pins against the GDS pin shapes and labels
    pin_layer = layout.find_layer(134, 2)
    text_layer = layout.find_layer(134, 25)
    pin_shapes = db.Region(top.shapes(pin_layer)) if pin_layer is not None else db.Region()
    labels = []
    if text_layer is not None:
        for shape in top.shapes(text_layer).each():
            if shape.is_text():
                labels.append((shape.text_string, shape.text_dpos))
    unmatched = []
    ports = 0
    for name, pin in sorted(pins.items()):
        for layer, rect in pin["rects"]:
            ports += 1
            box = db.DBox(*rect)
            drawn = pin_shapes.interacting(db.Region(box.to_itype(layout.dbu)))
            label = [text for text, point in labels if text == name and box.contains(point)]
            if layer != "TopMetal2" or drawn.is_empty() or not label:
                unmatched.append(f"{name} {layer} {rect}")
    show([f"pin without its GDS shape or label: {text}" for text in unmatched])
    judge(view, "pins_in_gds", not unmatched and ports == len(labels),
          f"{ports} pin rectangles, {len(labels)} GDS labels, {len(unmatched)} unmatched")

    # Pins against the interface document
    try:
        pads, buses, supplies = interface_pads()
    except (ValueError, AttributeError) as error:
        judge(view, "interface", False, f"the pad tables of the interface document could not be read: {error}")
        return
    signal_pins = {name: pin for name, pin in pins.items() if name not in SUPPLIES.values()}
    missing = sorted(set(pads) - set(signal_pins))
    extra = sorted(set(signal_pins) - set(pads))
    judge(view, "signal_pins", not missing and not extra,
          f"{len(signal_pins)} in the LEF, {len(pads)} in the interface document; missing {missing}, extra {extra}")
    wrong = [name for name in pads if name in signal_pins and signal_pins[name]["direction"] != pads[name][0]]
    judge(view, "directions", not wrong, f"{len(wrong)} differ {wrong}")
    counts = {name: len(pins[name]["rects"]) if name in pins else 0 for name in supplies}
    judge(view, "supply_pads", counts == supplies, f"LEF {counts}, interface document {supplies}")
    misplaced = []
    for name, (direction, edge) in sorted(pads.items()):
        if name in signal_pins and signal_pins[name]["rects"]:
            placed = edge_of(signal_pins[name]["rects"][0][1], *size)
            if placed != edge:
                misplaced.append(f"{name} {placed} (document {edge})")
    judge(view, "edges", not misplaced, f"{len(misplaced)} signal pads on another edge than the interface document's: "
          + ", ".join(misplaced))

    # Pad order against the floorplan script
    order = floorplan_order(buses)
    if order is None:
        judge(view, "order", False, "no pad lists in the floorplan script")
        return
    placed = {edge: [] for edge in order}
    for name, pin in pins.items():
        for _, rect in pin["rects"]:
            edge = edge_of(rect, *size)
            along = (rect[0] + rect[2]) / 2 if edge in ("south", "north") else (rect[1] + rect[3]) / 2
            placed[edge].append((along, name))
    wrong_edges = [edge for edge in order if [name for _, name in sorted(placed[edge])] != order[edge]]
    judge(view, "order", not wrong_edges,
          f"pads along each edge as in the floorplan script ({sum(len(names) for names in order.values())} pads); "
          f"differing edges {wrong_edges}")


def run_sta(handoff, netlist, view, corner, log, sdc=None, timeout=1800, wrapper=None):
    environment = {"VIEW": view, "CORNER": corner, "HANDOFF": str(handoff), "NETLIST": str(netlist)}
    if sdc:
        environment["SDC"] = str(sdc)
    if wrapper:
        environment["WRAPPER"] = str(wrapper)
    progress(f"start {log.stem}")
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
                                     str(ROOT / "scripts" / "handoff_sta.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout,
                                    env={**os.environ, **environment})
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        match = re.search(r"module (\S+) not found", line)
        if match:
            black_boxes[match.group(1)] = black_boxes.get(match.group(1), 0) + 1
    progress(f"end {log.stem} in {time.time() - started:.0f} s, exit status {status}")
    return status, lines


def between(lines, begin, end):
    inside = False
    picked = []
    closed = False
    for line in lines:
        if line.startswith(begin):
            inside = True
        elif line.startswith(end) and inside:
            closed = True
            break
        elif inside:
            picked.append(line)
    return picked if closed else None


# Read the supplies and pins of a Liberty view as text
def liberty_supplies(text):
    voltages = {name: float(value) for name, value in re.findall(r"voltage_map\s*\(\s*(\w+)\s*,\s*([\d.]+)\s*\)", text)}
    pg_pins = {}
    for name, body in re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        pg_type = re.search(r"pg_type\s*:\s*(\w+)", body)
        voltage = re.search(r"voltage_name\s*:\s*(\w+)", body)
        pg_pins[name] = (pg_type.group(1) if pg_type else None, voltage.group(1) if voltage else None)
    return voltages, pg_pins


def check_supplies(view, library, corner):
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "ihp-sg13g2" / "lib" / f"{PAD_LIBERTY[corner]}.lib"
    if not kit.is_file():
        judge(view, "supplies", False, f"the kit's pad Liberty {kit} is missing")
        return
    kit_voltages, _ = liberty_supplies(kit.read_text())
    text = library.read_text()
    voltages, pg_pins = liberty_supplies(text)
    misses = []
    for name, (pg_type, kit_name) in PG_PINS.items():
        if name not in pg_pins:
            misses.append(f"no pg_pin {name}")
            continue
        if pg_pins[name] != (pg_type, name):
            misses.append(f"pg_pin {name}: pg_type {pg_pins[name][0]}, voltage_name {pg_pins[name][1]}; "
                          f"expected {pg_type}, {name}")
        if kit_name not in kit_voltages:
            misses.append(f"no voltage for {kit_name} in {kit.name}")
        elif voltages.get(name) is None or abs(voltages[name] - kit_voltages[kit_name]) > 1e-6:
            misses.append(f"voltage_map {name} {voltages.get(name)} V, the kit's {kit_name} {kit_voltages[kit_name]} V")
    extra = sorted(set(pg_pins) - set(PG_PINS))
    if extra:
        misses.append(f"other pg_pins {extra}")
    plain = re.findall(r'^\s*pin\s*\(\s*"?(VDD|VSS|IOVDD|IOVSS)"?\s*\)', text, re.M)
    if plain:
        misses.append(f"supplies as plain pins {plain}")
    unrelated = [name for name, body in re.findall(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)^\s*\}', text, re.M | re.S)
                 if "related_power_pin : IOVDD;" not in body or "related_ground_pin : IOVSS;" not in body]
    if unrelated:
        misses.append(f"{len(unrelated)} signal pins not related to IOVDD and IOVSS, {unrelated[:4]}")
    show(misses)
    judge(view, "supplies", not misses, f"pg_pins {sorted(pg_pins)}, voltages {voltages} against {kit.name}; "
          f"{len(misses)} misses")


# Check the video outputs' arcs: rising core_clk, tables over the load
def check_video_arcs(view, library, arcs):
    text = library.read_text()
    misses = []
    for name in VIDEO_OUTPUTS:
        found = [arc for arc in arcs if arc[1] == name]
        if [arc[0] for arc in found] != ["core_clk"] or found[0][2:] != ["Reg_Clk_to_Q", "rise"]:
            misses.append(f"{name} arcs {found}, expected one from the rising core_clk edge")
            continue
        block = re.search(r'pin\("' + re.escape(name) + r'"\) \{(.*?)^    \}', text, re.M | re.S)
        tables = re.findall(r'(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{\s*'
                            r'index_1\("([^"]+)"\);\s*values\("([^"]+)"\);', block.group(1) if block else "")
        shapes = {table: (len(index.split(",")), len(values.split(","))) for table, index, values in tables}
        if len(shapes) != 4 or any(loads < 2 or loads != values for loads, values in shapes.values()):
            misses.append(f"{name} tables {shapes}, expected four tables over the load")
    outputs = set(re.findall(r'pin\("([^"]+)"\) \{\s*direction : output;', text))
    from_outputs = [arc for arc in arcs if arc[0] in outputs]
    if not outputs or from_outputs:
        misses.append(f"{len(from_outputs)} arcs from one of {len(outputs)} output pins")
    show(misses)
    judge(view, "video_arcs", not misses, f"{len(VIDEO_OUTPUTS)} video outputs, {len(misses)} misses")


# Write a top with the model as its one cell, from the netlist's ports
def write_wrapper(netlist, path):
    with open(netlist) as handle:
        head = handle.read(20000)
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", head[:head.find("wire")], re.M)
    if not ports:
        return False
    names = [name for _, _, name in ports]
    lines = [f"module board ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines += [f"  banburyn chip ({', '.join(f'.{name}({name})' for name in names)});", "endmodule"]
    path.write_text("\n".join(lines) + "\n")
    return True


def video_slacks(lines):
    return {words[1]: (float(words[2]), float(words[3]))
            for words in (line.split() for line in lines if line.startswith("SLACK "))}


# Compare the video pads' slack through the model with the netlist's
def check_video_timing(handoff, netlist, work, corner):
    view = f"liberty_{corner}"
    wrapper = work / "board.v"
    sdc = handoff / "banburyn_func.sdc"
    if not write_wrapper(netlist, wrapper) or not sdc.is_file():
        judge(view, "video_timing", False, f"no ports in {netlist} or no {sdc}")
        return
    model_status, model_lines = run_sta(handoff, netlist, "video_model", corner,
                                        work / f"video_model_{corner}.log", wrapper=wrapper)
    chip_status, chip_lines = run_sta(handoff, netlist, "video_chip", corner, work / f"video_chip_{corner}.log", sdc=sdc)
    model = video_slacks(model_lines)
    chip = video_slacks(chip_lines)
    if model_status != 0 or chip_status != 0 or len(model) != 20 or sorted(model) != sorted(chip):
        judge(view, "video_timing", False, f"no slacks, exit status {model_status} and {chip_status}, "
              f"{len(model)} and {len(chip)} outputs")
        return
    setup = max(model, key=lambda name: abs(model[name][0] - chip[name][0]))
    hold = max(model, key=lambda name: abs(model[name][1] - chip[name][1]))
    setup_difference = model[setup][0] - chip[setup][0]
    hold_difference = model[hold][1] - chip[hold][1]
    judge(view, "video_timing", max(abs(setup_difference), abs(hold_difference)) <= VIDEO_AGREEMENT,
          f"worst slack through the model {min(value[0] for value in model.values()):.3f} ns setup, "
          f"{min(value[1] for value in model.values()):.3f} ns hold; model minus netlist {setup_difference:+.3f} ns "
          f"setup ({setup}), {hold_difference:+.3f} ns hold ({hold}), at most {VIDEO_AGREEMENT} ns")


def check_liberty(handoff, netlist, work, corners):
    for corner in corners:
        view = f"liberty_{corner}"
        library = handoff / f"banburyn_{corner}.lib"
        if not library.is_file():
            judge(view, "file", False, f"missing {library}")
            continue
        status, lines = run_sta(handoff, netlist, "liberty", corner, work / f"liberty_{corner}.log")
        found = [line for line in lines if line.startswith("RESULT liberty")]
        if status != 0 or len(found) != 1:
            judge(view, "read", False, f"no result, exit status {status}, see {work / f'liberty_{corner}.log'}")
            continue
        words = found[0].split()
        figures = dict(zip(words[3::2], words[4::2]))
        show([line for line in lines if line.startswith("MISS")])
        dropped = [line for line in lines if re.match(r"Warning \d+: .*banburyn_\w+\.lib", line)]
        show(dropped)
        judge(view, "ports", figures.get("mismatched") == "0",
              f"netlist {figures.get('ports')} ports, model {figures.get('pins')} pins, {figures.get('mismatched')} mismatched")
        judge(view, "read_warnings", not dropped, f"{len(dropped)} warnings while OpenSTA read the model")
        judge(view, "outputs_timed", figures.get("untimed_outputs") == "0",
              f"{figures.get('untimed_outputs')} outputs without an arc, {figures.get('arcs')} arc sets")
        arcs = [line.split()[1:] for line in lines if line.startswith("ARC ")]
        if len(arcs) != int(figures.get("arcs", -1)):
            judge(view, "video_arcs", False, f"{len(arcs)} arcs listed, {figures.get('arcs')} counted")
        else:
            check_video_arcs(view, library, arcs)
        check_supplies(view, library, corner)
        check_video_timing(handoff, netlist, work, corner)


def check_spef(handoff, netlist, work):
    view = "spef"
    spef = handoff / "banburyn.spef"
    if not spef.is_file():
        judge(view, "file", False, f"missing {spef}")
        return
    status, lines = run_sta(handoff, netlist, "spef", "typ", work / "spef.log")
    warnings = between(lines, "BEGIN read_spef", "END read_spef")
    found = [line for line in lines if line.startswith("RESULT spef")]
    if status != 0 or warnings is None or len(found) != 1:
        judge(view, "read", False, f"no result, exit status {status}, see {work / 'spef.log'}")
        return
    show(warnings + [line for line in lines if line.startswith("MISS")])
    judge(view, "read_warnings", not [line for line in warnings if "Warning" in line or "Error" in line],
          f"{len(warnings)} lines while OpenSTA read the SPEF")
    words = found[0].split()
    figures = dict(zip(words[2::2], words[3::2]))
    judge(view, "annotation", figures["partial"] == "0" and figures["other"] == "0"
          and int(figures["port_nets"]) <= PORT_NETS_ALLOWED,
          f"{figures['unannotated']} unannotated drivers: {figures['port_nets']} port nets "
          f"(at most {PORT_NETS_ALLOWED}), {figures['loadless']} without loads, {figures['other']} others; "
          f"{figures['partial']} partly annotated")


def check_sdc(handoff, netlist, work, files):
    for name, corner in files:
        view = f"sdc_{Path(name).stem.replace('banburyn_', '')}"
        sdc = Path(name) if Path(name).is_absolute() else handoff / name
        if not sdc.is_file():
            judge(view, "file", False, f"missing {sdc}")
            continue
        log = work / f"{sdc.stem}.log"
        status, lines = run_sta(handoff, netlist, "sdc", corner, log, sdc=sdc)
        read = between(lines, "BEGIN read_sdc", "END read_sdc")
        found = [line for line in lines if line.startswith("RESULT sdc")]
        if status != 0 or read is None or len(found) != 1:
            judge(view, "read", False, f"no result, exit status {status}, see {log}")
            continue
        show(read + [line for line in lines if line.startswith("MISS")])
        unmatched = [line for line in read if "not found" in line]
        other = [line for line in read if ("Warning" in line or "Error" in line) and "not found" not in line]
        judge(view, "objects", not unmatched, f"{len(unmatched)} objects not found, {corner} corner")
        judge(view, "read_warnings", not other, f"{len(other)} other warnings while reading")
        words = found[0].split()
        figures = dict(zip(words[3::2], words[4::2]))
        judge(view, "endpoints", figures["unconstrained"] == "0",
              f"{figures['clocks']} clocks; check_setup lists {figures['listed']} endpoints: {figures['bounded']} "
              f"bounded by set_max_delay, {figures['clock_sources']} clock source ports, "
              f"{figures['unconstrained']} unconstrained")


def main():
    parser = argparse.ArgumentParser(description="Read back every hand-off view")
    parser.add_argument("--handoff", default="build/flow/handoff")
    parser.add_argument("--gds", default="", help="default: HANDOFF/banburyn.gds")
    parser.add_argument("--lef", default="", help="default: HANDOFF/banburyn.lef")
    parser.add_argument("--views", default="lef,liberty,sdc,spef")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners of the Liberty views")
    parser.add_argument("--sdc", action="append", default=[],
                        help="FILE:CORNER; default: every mode's SDC in HANDOFF")
    parser.add_argument("--work", default="")
    args = parser.parse_args()

    handoff = (ROOT / args.handoff).resolve()
    work = (ROOT / args.work).resolve() if args.work else handoff / "checks"
    work.mkdir(parents=True, exist_ok=True)
    netlist = handoff / "banburyn.v"
    views = args.views.split(",")
    progress(f"hand-off views in {handoff}, checks {' '.join(views)}")
    if shutil.which("sta") is None:
        judge("tools", "sta", False, "OpenSTA (sta) not found")
    elif any(view in views for view in ("liberty", "sdc", "spef")) and not netlist.is_file():
        judge("netlist", "file", False, f"missing {netlist}")
    else:
        if "liberty" in views:
            check_liberty(handoff, netlist, work, args.corners.split(","))
        if "sdc" in views:
            files = [tuple(entry.rsplit(":", 1)) for entry in args.sdc] or \
                [("banburyn_func.sdc", "slow"), ("banburyn_capture.sdc", "slow")] + \
                [(f"banburyn_shift_{corner}.sdc", corner) for corner in CORNERS]
            check_sdc(handoff, netlist, work, files)
        if "spef" in views:
            check_spef(handoff, netlist, work)
    if black_boxes:
        logic = sorted(name for name in black_boxes if not PHYSICAL_ONLY.fullmatch(name))
        judge("netlist", "views", not logic, f"cells without Liberty: {', '.join(sorted(black_boxes))}; "
              f"{len(logic)} of them are not pad-ring cells {logic}")
    if "lef" in views:
        check_lef(Path(args.lef) if args.lef else handoff / "banburyn.lef",
                  Path(args.gds) if args.gds else handoff / "banburyn.gds")

    failed = [f"{view}:{item}" for view, item, passed in results if not passed]
    if not results:
        print("handoff checks: FAIL (nothing was checked)")
        sys.exit(1)
    if failed:
        print(f"handoff checks: FAIL ({len(failed)} of {len(results)}: {' '.join(failed)})")
        sys.exit(1)
    print(f"handoff checks: PASS ({len(results)} items)")


if __name__ == "__main__":
    main()
