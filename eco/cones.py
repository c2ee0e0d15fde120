#!/usr/bin/env python3
"""Changed cones between two synthesized netlists."""
import argparse
import hashlib
import json
import re
import sys

LEAF_TYPES = re.compile(r"^(RM_|sg13g2_IOPad|sg13g2_s?df|sg13g2_dl[lh]|sg13g2_s?lgcp|sg13g2_tie)")
SYNTHESIS_CELL = re.compile(r"/_[0-9]+_$")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            module = json.load(handle)["modules"]["banburyn"]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = ("cell", name, pin)
        self.memo = {}

    def is_leaf(self, name):
        return bool(LEAF_TYPES.match(self.cells[name]["type"]))

    def is_synthesis_buffer(self, name):
        cell = self.cells[name]
        return cell["type"].startswith("sg13g2_buf_") and bool(SYNTHESIS_CELL.search(name))

    def source(self, bit):
        """Driver of a bit, through the synthesis buffers."""
        while True:
            if isinstance(bit, str):
                return ("const", bit)
            driver = self.driver.get(bit)
            if driver is None:
                return ("undriven", bit)
            if driver[0] == "cell" and self.is_synthesis_buffer(driver[1]):
                bit = self.cells[driver[1]]["connections"]["A"][0]
                continue
            return driver

    def signature(self, bit):
        """Structural hash of the cone that drives a bit."""
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            driver = self.source(top)
            if driver[0] != "cell" or self.is_leaf(driver[1]):
                self.memo[top] = self.digest(repr(driver))
                stack.pop()
                continue
            cell = self.cells[driver[1]]
            inputs = [(pin, cell["connections"][pin][0]) for pin, direction in
                      sorted(cell["port_directions"].items()) if direction == "input"]
            waiting = [input_bit for _, input_bit in inputs if input_bit not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            text = repr((cell["type"], driver[2], [(pin, self.memo[input_bit]) for pin, input_bit in inputs]))
            self.memo[top] = self.digest(text)
            stack.pop()
        return self.memo[bit]

    @staticmethod
    def digest(text):
        return hashlib.sha1(text.encode()).hexdigest()

    def leaf_inputs(self):
        """Input pins of every register, latch, clock gate, memory and pad."""
        for name, cell in self.cells.items():
            if not self.is_leaf(name):
                continue
            for pin, direction in sorted(cell["port_directions"].items()):
                if direction == "input":
                    yield name, pin, cell["connections"][pin][0]


def reference(netlist, driver):
    if driver[0] == "const":
        return {"const": driver[1]}
    if driver[0] == "port":
        return {"port": driver[1], "index": driver[2]}
    if driver[0] == "cell":
        return {"cell": driver[1], "pin": driver[2]}
    raise ValueError(f"undriven bit {driver[1]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="flattened netlist of the start, as JSON")
    parser.add_argument("--new", required=True, help="flattened netlist of the change, as JSON")
    parser.add_argument("--expect", required=True, help="file of patterns that every changed pin must match")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    sys.setrecursionlimit(10000)

    print("cones: reading the netlists")
    old = Netlist(args.old)
    new = Netlist(args.new)
    with open(args.expect) as handle:
        expected = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]

    # Compare every leaf input pin
    old_leaves = {(name, pin): bit for name, pin, bit in old.leaf_inputs()}
    new_leaves = {(name, pin): bit for name, pin, bit in new.leaf_inputs()}
    only_old = sorted(set(old_leaves) - set(new_leaves))
    only_new = sorted(set(new_leaves) - set(old_leaves))
    if only_old or only_new:
        sys.exit(f"cones: registers or pins differ by name, old only {only_old[:5]}, new only {only_new[:5]}")
    changed = []
    for key in sorted(new_leaves):
        if new.signature(new_leaves[key]) != old.signature(old_leaves[key]):
            changed.append(key)
    print(f"cones: {len(new_leaves)} leaf input pins compared, {len(changed)} changed")

    # Patch only the pins of the change
    # Synthesis of the patched copy also restructures logic elsewhere, so a
    # pin outside the change whose cone differs keeps its logic, and the
    # equivalence check against the patched synthesis must prove it.
    def matches(text, pattern):
        return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), text) is not None

    def in_change(name, pin):
        return any(matches(f"{name}/{pin}", pattern) for pattern in expected)

    restructured = [f"{name}/{pin}" for name, pin in changed if not in_change(name, pin)]
    changed = [(name, pin) for name, pin in changed if in_change(name, pin)]
    for pattern in expected:
        if not any(matches(f"{name}/{pin}", pattern) for name, pin in changed):
            sys.exit(f"cones: no changed pin matches {pattern}")
    print(f"cones: {len(changed)} pins of the change, {len(restructured)} restructured pins left to the equivalence check")

    # Copy each changed cone down to registers, pads, memories and the cells
    # that the RTL instantiates, which are matched by name
    cells = {}
    resolved = {}

    def resolve(bit, anchor):
        driver = new.source(bit)
        if driver[0] == "undriven":
            raise SystemExit(f"cones: bit {bit} of the new netlist has no driver")
        if driver[0] != "cell" or new.is_leaf(driver[1]) or not SYNTHESIS_CELL.search(driver[1]):
            if driver[0] == "cell":
                counterpart = old.cells.get(driver[1])
                if counterpart is None or counterpart["type"] != new.cells[driver[1]]["type"]:
                    raise SystemExit(f"cones: {driver[1]} has no counterpart of its type in the start")
            return {"old": reference(new, driver)}
        if bit in resolved:
            cells[resolved[bit]]["anchors"].add(anchor)
            return {"new": resolved[bit]}
        name = driver[1]
        cell = new.cells[name]
        resolved[bit] = name
        entry = {"type": cell["type"], "output": driver[2], "anchors": {anchor}, "inputs": {}}
        cells[name] = entry
        for pin, direction in sorted(cell["port_directions"].items()):
            if direction == "input":
                entry["inputs"][pin] = resolve(cell["connections"][pin][0], anchor)
        return {"new": name}

    connections = []
    for name, pin in changed:
        anchor = f"{name}/{pin}"
        connections.append({"cell": name, "pin": pin, "source": resolve(new_leaves[(name, pin)], anchor)})
        print(f"cones: {anchor} takes {connections[-1]['source']}")

    # Anchor each copied cell at every pin that it serves
    changed_anchors = True
    while changed_anchors:
        changed_anchors = False
        for entry in cells.values():
            for source in entry["inputs"].values():
                if "new" in source:
                    feeder = cells[source["new"]]["anchors"]
                    if not entry["anchors"] <= feeder:
                        feeder |= entry["anchors"]
                        changed_anchors = True

    plan = {
        "changed": [f"{name}/{pin}" for name, pin in changed],
        "restructured": restructured,
        "cells": [{"name": name, "type": entry["type"], "output": entry["output"],
                   "anchors": sorted(entry["anchors"]), "inputs": entry["inputs"]}
                  for name, entry in sorted(cells.items())],
        "connections": connections,
    }
    with open(args.out, "w") as handle:
        json.dump(plan, handle, indent=1)
    print(f"cones: {len(changed)} pins reconnected, {len(cells)} cells copied, plan in {args.out}")


if __name__ == "__main__":
    main()
