#!/usr/bin/env python3
# Liberty view edits after write_timing_model

import argparse
import re
import sys
from pathlib import Path

# Supply pins with their type and the kit's voltage name
SUPPLIES = {
    "VDD": ("primary_power", "vdd"),
    "VSS": ("primary_ground", "vss"),
    "IOVDD": ("primary_power", "iovdd"),
    "IOVSS": ("primary_ground", "iovss"),
}
VIDEO_CLOCK = "vid_clk"
VIDEO_OUTPUT = re.compile(r"vid_(lv|data)\[\d+\]")
TABLES = ["cell_rise", "rise_transition", "cell_fall", "fall_transition"]
# The measured vid_clk arc must agree with the written one to this (ns)
AGREEMENT = 0.002


def fail(message):
    print(f"handoff_liberty: ERROR: {message}", flush=True)
    sys.exit(1)


def read_measurements(path):
    header = {}
    arcs = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("corner", "io_liberty"):
            header[words[0]] = words[1]
        elif words[0] == "loads":
            header["loads"] = [float(value) for value in words[1:]]
        elif len(words) > 2 and words[1] in TABLES:
            arcs.setdefault(words[0], {})[words[1]] = [float(value) for value in words[2:]]
        else:
            fail(f"unread line in {path}: {line}")
    for key in ("corner", "io_liberty", "loads"):
        if key not in header:
            fail(f"no {key} line in {path}")
    for name, tables in arcs.items():
        if sorted(tables) != sorted(TABLES) or any(len(values) != len(header["loads"]) for values in tables.values()):
            fail(f"incomplete tables for {name} in {path}")
    return header, arcs


# Read the kit's supply voltages and slew thresholds of the pads
def read_pad_library(path):
    text = Path(path).read_text()
    voltages = {name.strip('"'): float(value)
                for name, value in re.findall(r"voltage_map\s*\(\s*(\"?\w+\"?)\s*,\s*([\d.]+)\s*\)", text)}
    thresholds = dict(re.findall(r"^\s*(slew_(?:lower|upper)_threshold_pct_(?:rise|fall))\s*:\s*([\d.]+)\s*;", text, re.M))
    for _, kit_name in SUPPLIES.values():
        if kit_name not in voltages:
            fail(f"no voltage_map for {kit_name} in {path}")
    if len(thresholds) != 4:
        fail(f"{len(thresholds)} slew thresholds in {path}, expected 4")
    return voltages, thresholds


def pin_block(text, name):
    match = re.search(r"^    pin\(\"" + re.escape(name) + r"\"\) \{\n(.*?)^    \}\n", text, re.M | re.S)
    if not match:
        fail(f"no pin {name} in the model")
    return match


def timing_groups(block):
    return re.findall(r"^      timing\(\) \{\n.*?^      \}\n", block, re.M | re.S)


def table_values(group, table):
    match = re.search(r"^        " + table + r"\((\w+)\) \{\n\s*index_1\(\"([^\"]+)\"\);\n\s*values\(\"([^\"]+)\"\);",
                      group, re.M)
    if not match:
        return None, None, None
    return (match.group(1), [float(value) for value in match.group(2).split(",")],
            [float(value) for value in match.group(3).split(",")])


def format_values(values):
    return ",".join(f"{value:.5f}" for value in values)


def main():
    parser = argparse.ArgumentParser(description="Edit a written timing model into the hand-off Liberty view")
    parser.add_argument("--model", required=True, help="the Liberty of write_timing_model")
    parser.add_argument("--arcs", required=True, help="the video arcs measured in the same session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, arcs = read_measurements(Path(args.arcs))
    voltages, thresholds = read_pad_library(header["io_liberty"])
    text = Path(args.model).read_text()
    print(f"handoff_liberty: {header['corner']} corner, {args.model}", flush=True)

    # Check the nominal voltage against the core supply
    nominal = re.search(r"^  nom_voltage\s*:\s*([\d.]+);", text, re.M)
    if not nominal or abs(float(nominal.group(1)) - voltages["vdd"]) > 1e-6:
        fail(f"nom_voltage {nominal.group(1) if nominal else None} is not the kit's vdd {voltages['vdd']}")

    # Name the generator
    text = re.sub(r'^  comment\s*:\s*"";', '  comment                        : "write_timing_model on the final '
                  'database, supplies and video arcs added by flow/handoff_liberty.py";', text, count=1, flags=re.M)

    # Map the supply voltages
    maps = "".join(f"  voltage_map({name}, {voltages[kit_name]:g});\n" for name, (_, kit_name) in SUPPLIES.items())
    text, count = re.subn(r"^(  voltage_unit\s*:.*\n)", r"\1" + maps, text, count=1, flags=re.M)
    if count != 1:
        fail("no voltage_unit line in the model")

    # Declare the pads' slew thresholds
    # Every transition in the model is an output pad's, from the pad's own
    # tables, but write_timing_model copies the core cells' 20/80 thresholds.
    for name, value in thresholds.items():
        text, count = re.subn(r"^(  " + name + r"\s*:\s*)[\d.]+;", r"\g<1>" + value + ";", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no {name} in the model")

    # Turn the supply nets into pg_pin groups
    for name, (pg_type, _) in SUPPLIES.items():
        block = pin_block(text, name)
        if "timing()" in block.group(1) or "direction : input;" not in block.group(1):
            fail(f"supply pin {name} is not a plain input of the model")
        text = text.replace(block.group(0), f'    pg_pin("{name}") {{\n      voltage_name : {name};\n'
                            f'      pg_type : {pg_type};\n    }}\n')

    # Relate every signal pin to the pad ring's supply
    text, count = re.subn(r'^(    (?:pin|bus)\("[^"]+"\) \{\n(?:      bus_type : \w+;\n)?      direction : \w+;\n)',
                          r"\1      related_power_pin : IOVDD;\n      related_ground_pin : IOVSS;\n", text, flags=re.M)
    print(f"handoff_liberty: related IOVDD and IOVSS to {count} pins and buses")

    # Check the written vid_clk arc against the measurement
    block = pin_block(text, VIDEO_CLOCK)
    groups = timing_groups(block.group(1))
    if len(groups) != 1 or 'related_pin : "core_clk";' not in groups[0] or "timing_type : rising_edge;" not in groups[0]:
        fail(f"{VIDEO_CLOCK} has {len(groups)} arcs, expected one rising_edge arc from core_clk")
    template = None
    for table in TABLES:
        template, loads, values = table_values(groups[0], table)
        if values is None:
            fail(f"{VIDEO_CLOCK} {table} is not a table over the load")
        if loads != header["loads"]:
            fail(f"{VIDEO_CLOCK} {table} index {loads}, measured at {header['loads']}")
        difference = max(abs(written - measured) for written, measured in zip(values, arcs[VIDEO_CLOCK][table]))
        print(f"handoff_liberty: {VIDEO_CLOCK} {table} written and measured differ by {difference:.5f} ns at most")
        if difference > AGREEMENT:
            fail(f"{VIDEO_CLOCK} {table} differs from the measurement by {difference:.5f} ns")

    # Mark the register arcs non-unate, as the kit's flops are
    text, count = re.subn(r"^(        timing_type : (?:rising|falling)_edge;\n)", r"        timing_sense : non_unate;\n\1",
                          text, flags=re.M)
    print(f"handoff_liberty: {count} register arcs marked non_unate")

    # Add the video output arcs
    index = format_values(header["loads"])
    added = 0
    for name, tables in arcs.items():
        if name == VIDEO_CLOCK:
            continue
        if not VIDEO_OUTPUT.fullmatch(name):
            fail(f"measured arc to {name}, which is no video output")
        block = pin_block(text, name)
        if timing_groups(block.group(1)):
            fail(f"{name} already has an arc in the model")
        group = ['      timing() {', '        related_pin : "core_clk";', "        timing_sense : non_unate;",
                 "        timing_type : rising_edge;"]
        for table in TABLES:
            group += [f"        {table}({template}) {{", f'          index_1("{index}");',
                      f'          values("{format_values(tables[table])}");', "        }"]
        group.append("      }")
        text = text.replace(block.group(0), block.group(0)[:-len("    }\n")] + "\n".join(group) + "\n    }\n")
        added += 1
        print(f"handoff_liberty: {name} from core_clk, rise {tables['cell_rise'][0]:.3f} to "
              f"{tables['cell_rise'][-1]:.3f} ns, fall {tables['cell_fall'][0]:.3f} to {tables['cell_fall'][-1]:.3f} ns")
    if added != 20:
        fail(f"{added} video outputs measured, expected 20")

    Path(args.out).write_text(text)
    print(f"handoff_liberty: wrote {args.out}")


if __name__ == "__main__":
    main()
