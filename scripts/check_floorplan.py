# Floorplan and scan check
#
# Run inside OpenROAD:
#   openroad -python -no_init -exit scripts/check_floorplan.py build/flow/results/3_place.odb
# A DEF works too, read with the flow's LEFs.

import os
import re
import sys

import odb

SOUTH_ORDER = (
    [f"img_data_{bit}" for bit in range(16)]
    + ["img_clk", "img_valid", "img_ready", "vid_clk"]
    + [name for beam in range(4)
       for name in [f"vid_lv_{beam}"] + [f"vid_data_{4 * beam + bit}" for bit in range(4)]]
)
OTHER_SIGNALS = (
    ["core_clk", "test_clk", "rst_n", "test_mode", "scan_en", "spi_sclk", "spi_cs_n",
     "spi_mosi", "spi_miso", "bd", "facet_index", "irq"]
    + [f"mark_{bit}" for bit in range(4)]
)
SUPPLIES = {"vdd": 6, "vss": 6, "iovdd": 5, "iovss": 5}
SOUTH_SUPPLIES = {"vdd": 1, "vss": 1, "iovdd": 2, "iovss": 2}
MACRO_MASTERS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": 12, "RM_IHPSG13_1P_512x32_c2_bm_bist": 1}
SCAN_MASTERS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
PLAIN_MASTERS = {"sg13g2_dfrbp_1", "sg13g2_dfrbp_2", "sg13g2_dfrbpq_1", "sg13g2_dfrbpq_2"}

failures = []


def check(condition, message):
    """Print one result and remember a failure."""
    print(("  ok    " if condition else "  FAIL  ") + message, flush=True)
    if not condition:
        failures.append(message)


def setting(path, pattern):
    """The first group of a pattern in a flow file, or None."""
    match = re.search(pattern, open(path).read(), re.MULTILINE)
    return match.group(1) if match else None


def load(path):
    """The block of an .odb, or of a DEF read with the flow's LEFs."""
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    else:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
        sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
        for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"):
            odb.read_lef(db, os.path.join(platform, name))
        for name in MACRO_MASTERS:
            odb.read_lef(db, os.path.join(sram, name + ".lef"))
        odb.read_def(db.getTech(), path)
    return db.getChip().getBlock()


def plain(name):
    """An instance name without escapes."""
    return name.replace("\\", "")


if len(sys.argv) != 2:
    print("usage: check_floorplan.py PLACED.odb|PLACED.def")
    sys.exit(2)

print(f"check_floorplan: reading {sys.argv[1]}", flush=True)
block = load(sys.argv[1])
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = {plain(inst.getName()): inst for inst in block.getInsts()}
print(f"  {len(insts)} instances, die {die.dx() / dbu:.1f} x {die.dy() / dbu:.1f} um, "
      f"core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um", flush=True)

# Flow settings
print("flow settings", flush=True)
utilization = setting("flow/floorplan.tcl", r"^set utilization ([0-9.]+)")
check(utilization == "0.53", f"floorplan starts at 53% utilization (set utilization {utilization})")
halo = setting("flow/macros.tcl", r"^set halo ([0-9.]+)")
check(halo is not None and float(halo) >= 10.0, f"macro keep-out of at least 10 um (set halo {halo})")
layers = setting("flow/common.tcl", r"set_routing_layers -signal (\S+)")
check(layers == "Metal2-Metal5", f"signal routing on Metal2 to Metal5 ({layers})")
tech = block.getTech()
low = tech.findRoutingLayer(block.getMinRoutingLayer())
high = tech.findRoutingLayer(block.getMaxRoutingLayer())
if low and high:
    check((low.getName(), high.getName()) == ("Metal2", "Metal5"),
          f"database routing layers {low.getName()} to {high.getName()}")

# Placement and utilization
print("placement", flush=True)
unplaced = [name for name, inst in insts.items() if not inst.isPlaced()]
check(not unplaced, f"every instance placed ({len(unplaced)} not: {unplaced[:3]})")
core_area = core.dx() * core.dy() / dbu ** 2
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in insts.values() if inst.getMaster().isCore()) / dbu ** 2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in insts.values() if inst.getMaster().isBlock()) / dbu ** 2
placed_utilization = (cell_area + macro_area) / core_area
check(0.53 <= placed_utilization <= 0.70,
      f"placed utilization {100 * placed_utilization:.1f}% within 53% to 70%")

# Macros
print("macros", flush=True)
macros = [inst for inst in insts.values() if inst.getMaster().isBlock()]
for master, count in MACRO_MASTERS.items():
    found = [inst for inst in macros if inst.getMaster().getName() == master]
    check(len(found) == count, f"{count} x {master} ({len(found)} found)")
for inst in macros:
    name = plain(inst.getName())
    box = inst.getBBox()
    check(inst.getOrient() in ("R0", "MX"), f"{name} orientation {inst.getOrient()} is R0 or MX")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} is fixed")
    check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
          and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(), f"{name} inside the core")
halo_dbu = int(float(halo or 0) * dbu)
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = first.getBBox(), second.getBBox()
        apart = a.xMax() <= b.xMin() or b.xMax() <= a.xMin() or a.yMax() <= b.yMin() or b.yMax() <= a.yMin()
        if not apart:
            check(False, f"{plain(first.getName())} overlaps {plain(second.getName())}")
intruders = []
for name, inst in insts.items():
    if not inst.getMaster().isCore():
        continue
    box = inst.getBBox()
    for macro in macros:
        m = macro.getBBox()
        if (box.xMax() > m.xMin() - halo_dbu and box.xMin() < m.xMax() + halo_dbu
                and box.yMax() > m.yMin() - halo_dbu and box.yMin() < m.yMax() + halo_dbu):
            intruders.append(name)
            break
check(not intruders, f"no standard cell inside a macro keep-out ({len(intruders)}: {intruders[:3]})")

# Pads
print("pad ring", flush=True)
pads = {name[len("pad_"):]: inst for name, inst in insts.items()
        if name.startswith("pad_") and inst.getMaster().getName().startswith("sg13g2_IOPad")}


def edge(inst):
    """The die edge that a pad stands on."""
    box = inst.getBBox()
    distances = {
        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
        "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
    }
    return min(distances, key=distances.get)


sides = {name: edge(inst) for name, inst in pads.items()}
missing = [name for name in SOUTH_ORDER + OTHER_SIGNALS if name not in pads]
check(not missing, f"every signal pad present ({missing[:3]} missing)")
south = sorted((inst.getBBox().xMin(), name) for name, inst in pads.items() if sides[name] == "south")
check(len(south) == 46, f"46 pads on the south edge ({len(south)})")
south_signals = [name for _, name in south if not re.match(r"(io)?v(dd|ss)_\d+$", name)]
check(south_signals == SOUTH_ORDER, "south edge order img_data[0..15], img_clk, img_valid, img_ready, "
      "vid_clk, then vid_lv[b], vid_data[4b..4b+3] for each beam")
wrong_side = [name for name in OTHER_SIGNALS if sides.get(name) == "south"]
check(not wrong_side, f"other signal pads on the north, east and west edges ({wrong_side})")
check(sides.get("core_clk") == "north", "core_clk on the north edge")
if "core_clk" in pads:
    box = pads["core_clk"].getBBox()
    middle = (box.xMin() + box.xMax()) / 2
    check(abs(middle - (die.xMin() + die.xMax()) / 2) < die.dx() / 6, "core_clk near the middle of the north edge")
for kind, count in SUPPLIES.items():
    found = [name for name in pads if re.match(rf"{kind}_\d+$", name)]
    check(len(found) == count, f"{count} {kind.upper()} pads ({len(found)})")
for side in ("north", "east", "south", "west"):
    for kind in ("vdd", "vss"):
        found = [name for name in pads if sides[name] == side and re.match(rf"{kind}_\d+$", name)]
        check(found, f"{kind.upper()} pad on the {side} edge ({len(found)})")
for kind, count in SOUTH_SUPPLIES.items():
    found = [name for name in pads if sides[name] == "south" and re.match(rf"{kind}_\d+$", name)]
    check(len(found) == count, f"{count} {kind.upper()} on the south edge ({len(found)})")
abutting = []
for name, inst in pads.items():
    if not re.match(r"(io)?v(dd|ss)_\d+$", name):
        continue
    box = inst.getBBox()
    for other, neighbour in pads.items():
        near = neighbour.getBBox()
        if other == name or sides[other] != sides[name]:
            continue
        if sides[name] in ("north", "south"):
            touching = near.xMin() == box.xMax() or near.xMax() == box.xMin()
        else:
            touching = near.yMin() == box.yMax() or near.yMax() == box.yMin()
        if touching:
            abutting.append(f"{name}|{other}")
check(not abutting, f"an I/O filler beside every supply pad ({abutting[:3]})")

# Supplies
print("supplies", flush=True)
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    check(net is not None and net.isSpecial() and len(net.getSWires()) > 0, f"{net_name} has a grid")
for inst in macros:
    for iterm in inst.getITerms():
        pin = iterm.getMTerm().getName()
        if pin in ("VDD!", "VDDARRAY!", "VSS!"):
            net = iterm.getNet()
            wanted = "VSS" if pin == "VSS!" else "VDD"
            if net is None or net.getName() != wanted:
                check(False, f"{plain(inst.getName())}/{pin} on {wanted}")
open_supply = []
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
            open_supply.append(plain(inst.getName()))
            break
check(not open_supply, f"every supply pin of every cell connected ({len(open_supply)} open: {open_supply[:3]})")
core_pads = [name for name in pads if re.match(r"v(dd|ss)_\d+$", name)]
for name in core_pads:
    nets = {iterm.getNet().getName() for iterm in pads[name].getITerms() if iterm.getNet()}
    check({"VDD", "VSS"} <= nets, f"pad_{name} on the core supply nets")

# Scan
print("scan", flush=True)
scan = [name for name, inst in insts.items() if inst.getMaster().getName() in SCAN_MASTERS]
left = [name for name, inst in insts.items() if inst.getMaster().getName() in PLAIN_MASTERS]
check(len(scan) > 0, f"scan flops present ({len(scan)})")
check(all("stagger_code" in name for name in left) and len(left) <= 4,
      f"only the stagger code flops are plain ({len(left)}: {left[:3]})")


def buffer_tree(net):
    """Ids of a net and of every net that buffers drive from it."""
    nets = [net]
    seen = {net.getId()}
    for current in nets:
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith("sg13g2_buf_"):
                output = inst.findITerm("X").getNet()
                if output is not None and output.getId() not in seen:
                    seen.add(output.getId())
                    nets.append(output)
    return seen


def net_id(net):
    """A net's id, or None for an open pin."""
    return net.getId() if net is not None else None


# Scan enable qualified with test_mode
# Every scan flop's SCE must hang on the AND of scan_en and test_mode, so that
# scan_en does nothing while test_mode is low.
gate = insts.get("u_core/u_scan_enable")
check(gate is not None and gate.getMaster().getName().startswith("sg13g2_and2_"),
      "scan enable gate u_core/u_scan_enable is an AND")
enable_nets = set()
if gate is not None:
    for pin, pad in (("A", "pad_scan_en"), ("B", "pad_test_mode")):
        source = insts[pad].findITerm("p2c").getNet() if pad in insts else None
        check(source is not None and net_id(gate.findITerm(pin).getNet()) in buffer_tree(source),
              f"u_core/u_scan_enable/{pin} comes from {pad}")
    output = gate.findITerm("X").getNet()
    enable_nets = buffer_tree(output) if output is not None else set()
off_tree = [name for name in scan if net_id(insts[name].findITerm("SCE").getNet()) not in enable_nets]
check(enable_nets and not off_tree,
      f"every scan flop's SCE is on the scan enable tree ({len(off_tree)} off it{': ' + off_tree[0] if off_tree else ''})")

print(f"check_floorplan: {len(failures)} failure(s)", flush=True)
sys.exit(1 if failures else 0)
