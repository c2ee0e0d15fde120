#!/usr/bin/env python3
# Hand-off view checks of release 1.1, early views included

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# Leave no bytecode in the release's folders
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import handoff_check as release  # noqa: E402

CORNERS = ["slow", "typ", "fast"]
SPEFS = {"slow": "banburyn_slow.spef", "typ": "banburyn.spef", "fast": "banburyn_fast.spef"}
VIDEO_OUTPUTS = release.VIDEO_OUTPUTS
TABLES = ["cell_rise", "rise_transition", "cell_fall", "fall_transition"]
# Arcs that the early view takes over from the late one unchanged
KEPT = {"setup_rising", "max_clock_tree_path"}
# Transitions carry no derate, and the early and late slews of an output pad
# may round apart in the last written digit (ns)
ROUNDING = 0.00002
# The early view's video arcs must equal the netlist's earliest arrivals at the
# pads to this (ns), as the late view's vid_clk arc must equal its measurement
PAD_AGREEMENT = 0.002
# Through the two views, a video slack may exceed the netlist's by this (ns):
# the views give the timer six loads to interpolate 10 pF from
BOARD_ALLOWANCE = 0.005
STA_THREADS = 1

progress = release.progress
judge = release.judge
show = release.show


def run_session(script, environment, log, timeout=1800):
    progress(f"start {log.stem}")
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(STA_THREADS), "-exit", str(script)],
                                    stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout,
                                    env={**os.environ, **environment})
        status = result.returncode
    except subprocess.TimeoutExpired:
        status = "timeout"
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        match = re.search(r"module (\S+) not found", line)
        if match:
            release.black_boxes[match.group(1)] = release.black_boxes.get(match.group(1), 0) + 1
    progress(f"end {log.stem} in {time.time() - started:.0f} s, exit status {status}")
    return status, lines


# Run the release's OpenSTA sessions on the same thread count as the early ones
def run_release_sta(handoff, netlist, view, corner, log, sdc=None, timeout=1800, wrapper=None):
    environment = {"VIEW": view, "CORNER": corner, "HANDOFF": str(handoff), "NETLIST": str(netlist)}
    if sdc:
        environment["SDC"] = str(sdc)
    if wrapper:
        environment["WRAPPER"] = str(wrapper)
    return run_session(ROOT / "scripts" / "handoff_sta.tcl", environment, log, timeout)


release.run_sta = run_release_sta


# Read the early and late derates of the chip's constraints
def chip_derates():
    text = (ROOT / "constraints" / "board.sdc").read_text()
    found = re.findall(r"^set_timing_derate -(early|late) -(cell_delay|net_delay) ([\d.]+)\s*$", text, re.M)
    derates = {}
    for side, kind, value in found:
        derates.setdefault(side, set()).add(float(value))
    if len(found) != 4 or any(len(derates.get(side, ())) != 1 for side in ("early", "late")):
        raise ValueError(f"expected one early and one late derate on cells and nets in constraints/board.sdc, "
                         f"found {found}")
    return {side: derates[side].pop() for side in ("early", "late")}


# List the timing arcs of a Liberty view by pin, related pin, type and sense
def liberty_arcs(text):
    arcs = {}
    for pin in re.finditer(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}\n', text, re.M | re.S):
        for group in re.findall(r"^      timing\(\) \{\n(.*?)^      \}\n", pin.group(2), re.M | re.S):
            related = re.search(r'^        related_pin : "([^"]+)";$', group, re.M)
            kind = re.search(r"^        timing_type : (\w+);$", group, re.M)
            sense = re.search(r"^        timing_sense : (\w+);$", group, re.M)
            key = (pin.group(1), related.group(1) if related else "-", kind.group(1) if kind else "-",
                   sense.group(1) if sense else "-")
            tables = {}
            for name, index, values in re.findall(r'^        (\w+)\(\w+\) \{\n(?:          index_1\("([^"]+)"\);\n)?'
                                                  r'          values\("([^"]+)"\);', group, re.M):
                tables[name] = ([float(value) for value in index.split(",")] if index else None,
                                [float(value) for value in values.split(",")])
            arcs.setdefault(key, []).append(tables)
    return arcs


# Compare the early view with the late view of its corner, arc by arc
# Clock-to-output delays and the least clock tree latency must come earlier,
# hold requirements must grow, transitions may not grow, and the arcs that an
# early analysis does not read must stay as they are.
def check_order(view, early_text, late_text):
    early = liberty_arcs(early_text)
    late = liberty_arcs(late_text)
    misses = []
    shifts = {"clock-to-output": [], "hold": [], "tree": []}
    for key in sorted(set(late) - set(early)):
        misses.append(f"arc {' '.join(key)} of the late view is missing")
    for key in sorted(set(early) - set(late)):
        misses.append(f"arc {' '.join(key)} is not in the late view")
    values = 0
    for key in sorted(set(early) & set(late)):
        pin, related, kind, _ = key
        if len(early[key]) != len(late[key]):
            misses.append(f"{' '.join(key)}: {len(early[key])} groups, {len(late[key])} in the late view")
            continue
        for early_tables, late_tables in zip(early[key], late[key]):
            if sorted(early_tables) != sorted(late_tables):
                misses.append(f"{' '.join(key)}: tables {sorted(early_tables)}, late {sorted(late_tables)}")
                continue
            for table, (index, early_values) in sorted(early_tables.items()):
                late_index, late_values = late_tables[table]
                if index != late_index or len(early_values) != len(late_values):
                    misses.append(f"{pin} {kind} {table}: index {index}, late {late_index}")
                    continue
                values += len(early_values)
                pairs = list(zip(early_values, late_values))
                if kind in KEPT:
                    wrong = [pair for pair in pairs if pair[0] != pair[1]]
                    rule = "equal to"
                elif table.endswith("transition"):
                    wrong = [pair for pair in pairs if pair[0] > pair[1] + ROUNDING]
                    rule = "no slower than"
                elif kind == "hold_rising":
                    wrong = [pair for pair in pairs if pair[0] <= pair[1]]
                    rule = "above"
                    shifts["hold"] += [a - b for a, b in pairs]
                elif kind in ("rising_edge", "min_clock_tree_path"):
                    wrong = [pair for pair in pairs if pair[0] >= pair[1]]
                    rule = "below"
                    shifts["clock-to-output" if kind == "rising_edge" else "tree"] += [a - b for a, b in pairs]
                else:
                    wrong = pairs
                    rule = "of a known type, and"
                if wrong:
                    misses.append(f"{pin} from {related} {kind} {table}: {len(wrong)} early values not {rule} the "
                                  f"late ones, first {wrong[0][0]:.5f} against {wrong[0][1]:.5f}")
    show(misses)
    ranges = ", ".join(f"{name} {min(found):+.3f} to {max(found):+.3f} ns" for name, found in shifts.items() if found)
    judge(view, "arcs", not misses and bool(early),
          f"{sum(len(groups) for groups in early.values())} arcs, {values} values against the late view; early minus "
          f"late: {ranges or 'none'}; {len(misses)} misses")
    return early


# Give the release's check of a late view the extraction that the view was written with
# The release check times the netlist with HANDOFF/banburyn.spef at every
# corner, so slow and fast are checked in a folder of links whose
# banburyn.spef is that corner's extraction.
def corner_folder(handoff, work, corner):
    if corner == "typ":
        return handoff
    folder = work / f"views_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    for name, target in (("banburyn.v", "banburyn.v"), (f"banburyn_{corner}.lib", f"banburyn_{corner}.lib"),
                         ("banburyn_func.sdc", "banburyn_func.sdc"), ("banburyn.spef", SPEFS[corner])):
        link = folder / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to(handoff / target)
    return folder


def read_slacks(lines):
    return {words[1]: (float(words[2]), float(words[3]))
            for words in (line.split() for line in lines if line.startswith("SLACK "))}


def check_corner(handoff, netlist, work, corner, derates):
    view = f"early_{corner}"
    early_file = handoff / f"banburyn_{corner}_early.lib"
    late_file = handoff / f"banburyn_{corner}.lib"
    spef = handoff / SPEFS[corner]
    missing = [str(path) for path in (early_file, late_file, spef) if not path.is_file()]
    if missing:
        judge(view, "files", False, f"missing {', '.join(missing)}")
        return
    environment = {"CORNER": corner, "HANDOFF": str(handoff), "EARLY_DERATE": str(derates["early"]),
                   "LATE_DERATE": str(derates["late"]), "SPEF": str(spef)}
    script = ROOT / "eco" / "handoff_sta_early.tcl"

    # Read the view as a timer does
    status, lines = run_session(script, {**environment, "VIEW": "read"}, work / f"early_read_{corner}.log")
    read = release.between(lines, "BEGIN read_liberty", "END read_liberty")
    found = [line for line in lines if line.startswith("RESULT read")]
    if status != 0 or read is None or len(found) != 1:
        judge(view, "read", False, f"no result, exit status {status}, see {work / f'early_read_{corner}.log'}")
    else:
        words = found[0].split()
        figures = dict(zip(words[3::2], words[4::2]))
        show(read + [line for line in lines if line.startswith("MISS")])
        judge(view, "read_warnings", not [line for line in read if "Warning" in line or "Error" in line],
              f"{len(read)} lines while OpenSTA read {early_file.name}")
        judge(view, "ports", figures.get("mismatched") == "0",
              f"netlist {figures.get('ports')} ports, early view {figures.get('pins')} pins, "
              f"{figures.get('mismatched')} mismatched, {figures.get('arcs')} arc sets")

    # Compare it with the late view
    early_arcs = check_order(view, early_file.read_text(), late_file.read_text())

    # Measure the video pads on the netlist
    video = {name: tables for (name, related, kind, _), groups in early_arcs.items() for tables in groups
             if name in VIDEO_OUTPUTS and related == "core_clk" and kind == "rising_edge"}
    if sorted(video) != sorted(VIDEO_OUTPUTS) or any(sorted(tables) != sorted(TABLES) for tables in video.values()):
        judge(view, "video_pads", False, f"{len(video)} of {len(VIDEO_OUTPUTS)} video outputs have four tables "
              f"from core_clk in the early view")
        return
    loads = video["vid_clk"]["cell_rise"][0]
    if any(tables[table][0] != loads for tables in video.values() for table in TABLES):
        judge(view, "video_pads", False, f"the video arcs have other loads than vid_clk's {loads}")
        return
    log = work / f"early_pads_{corner}.log"
    status, lines = run_session(script, {**environment, "VIEW": "pads", "LOADS": ",".join(f"{load:g}" for load in loads)},
                                log)
    parasitics = release.between(lines, "BEGIN read_spef", "END read_spef")
    pads = {(words[1], words[2]): [float(value) for value in words[3].split(",")]
            for words in (line.split() for line in lines if line.startswith("PAD "))}
    chip = read_slacks(lines)
    if status != 0 or parasitics is None or len(pads) != 4 * len(VIDEO_OUTPUTS) or len(chip) != 20:
        judge(view, "video_pads", False, f"no measurement, exit status {status}, {len(pads)} tables, see {log}")
        return
    show(parasitics)
    judge(view, "spef_read", not [line for line in parasitics if "Warning" in line or "Error" in line],
          f"{len(parasitics)} lines while OpenSTA read {spef.name}")
    worst = max(((abs(a - b), name, table) for (name, table), measured in pads.items()
                 for a, b in zip(measured, video[name][table][1])), default=(float("inf"), "-", "-"))
    judge(view, "video_pads", worst[0] <= PAD_AGREEMENT,
          f"{len(VIDEO_OUTPUTS)} video outputs at {len(loads)} loads, earliest arrivals at the pads on the netlist "
          f"with {SPEFS[corner]} and derates {derates['early']}/{derates['late']}; early view apart by "
          f"{worst[0]:.5f} ns at most ({worst[1]} {worst[2]}), at most {PAD_AGREEMENT}")

    # Time the video outputs against vid_clk through both views
    wrapper = work / "board.v"
    if not release.write_wrapper(netlist, wrapper):
        judge(view, "video_board", False, f"no ports in {netlist}")
        return
    status, lines = run_session(script, {**environment, "VIEW": "board", "WRAPPER": str(wrapper)},
                                work / f"early_board_{corner}.log")
    board = read_slacks(lines)
    if status != 0 or sorted(board) != sorted(chip):
        judge(view, "video_board", False, f"no slacks through the views, exit status {status}, {len(board)} outputs")
        return
    differences = [[board[name][check] - chip[name][check] for name in board] for check in (0, 1)]
    setup = max(board, key=lambda name: board[name][0] - chip[name][0])
    hold = max(board, key=lambda name: board[name][1] - chip[name][1])
    judge(view, "video_board", max(max(found) for found in differences) <= BOARD_ALLOWANCE,
          f"least slack through the early and late views {min(value[0] for value in board.values()):.3f} ns setup, "
          f"{min(value[1] for value in board.values()):.3f} ns hold, on the netlist "
          f"{min(value[0] for value in chip.values()):.3f} and {min(value[1] for value in chip.values()):.3f} ns; "
          f"views minus netlist {min(differences[0]):+.3f} to {max(differences[0]):+.3f} ns setup ({setup}), "
          f"{min(differences[1]):+.3f} to {max(differences[1]):+.3f} ns hold ({hold}), "
          f"at most {BOARD_ALLOWANCE:+.3f}")


def main():
    global STA_THREADS
    parser = argparse.ArgumentParser(description="Read back the hand-off views, the early Liberty views included")
    parser.add_argument("--handoff", default="build/eco1/handoff")
    parser.add_argument("--views", default="lef,liberty,sdc,spef,early")
    parser.add_argument("--corners", default=",".join(CORNERS), help="corners of the late and early Liberty views")
    parser.add_argument("--work", default="")
    parser.add_argument("--threads", type=int, default=1, help="threads of each OpenSTA session")
    args = parser.parse_args()
    STA_THREADS = args.threads

    handoff = (ROOT / args.handoff).resolve()
    work = (ROOT / args.work).resolve() if args.work else handoff / "checks"
    work.mkdir(parents=True, exist_ok=True)
    netlist = handoff / "banburyn.v"
    views = args.views.split(",")
    corners = args.corners.split(",")
    unknown = sorted(set(views) - {"lef", "liberty", "sdc", "spef", "early"}) + sorted(set(corners) - set(CORNERS))
    if unknown:
        judge("arguments", "names", False, f"unknown views or corners {unknown}")
    progress(f"hand-off views in {handoff}, checks {' '.join(views)}, corners {' '.join(corners)}")
    if shutil.which("sta") is None:
        judge("tools", "sta", False, "OpenSTA (sta) not found")
    elif any(view in views for view in ("liberty", "sdc", "spef", "early")) and not netlist.is_file():
        judge("netlist", "file", False, f"missing {netlist}")
    elif not unknown:
        if "liberty" in views:
            for corner in corners:
                folder = corner_folder(handoff, work, corner)
                release.check_liberty(folder, folder / "banburyn.v", work, [corner])
        if "sdc" in views:
            files = [("banburyn_func.sdc", "slow"), ("banburyn_capture.sdc", "slow")] + \
                [(f"banburyn_shift_{corner}.sdc", corner) for corner in CORNERS]
            release.check_sdc(handoff, netlist, work, files)
        if "spef" in views:
            release.check_spef(handoff, netlist, work)
        if "early" in views:
            missing = [f"banburyn_{corner}_early.lib" for corner in CORNERS
                       if not (handoff / f"banburyn_{corner}_early.lib").is_file()]
            judge("early", "corners", not missing, f"early views of {', '.join(CORNERS)}; missing {missing}")
            try:
                derates = chip_derates()
            except ValueError as error:
                judge("early", "derates", False, str(error))
            else:
                for corner in corners:
                    check_corner(handoff, netlist, work, corner, derates)
    if release.black_boxes:
        logic = sorted(name for name in release.black_boxes if not release.PHYSICAL_ONLY.fullmatch(name))
        judge("netlist", "views", not logic, f"cells without Liberty: {', '.join(sorted(release.black_boxes))}; "
              f"{len(logic)} of them are not pad-ring cells {logic}")
    if "lef" in views and not unknown:
        release.check_lef(handoff / "banburyn.lef", handoff / "banburyn.gds")

    results = release.results
    failed = [f"{view}:{item}" for view, item, passed in results if not passed]
    if not results:
        print("eco handoff checks: FAIL (nothing was checked)")
        sys.exit(1)
    if failed:
        print(f"eco handoff checks: FAIL ({len(failed)} of {len(results)}: {' '.join(failed)})")
        sys.exit(1)
    print(f"eco handoff checks: PASS ({len(results)} items)")


if __name__ == "__main__":
    main()
