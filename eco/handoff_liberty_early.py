#!/usr/bin/env python3
# Early Liberty view from a late one

import argparse
import re
import sys
from pathlib import Path

# Leave no bytecode in the release's folders
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from handoff_liberty import format_values  # noqa: E402

# Arcs that an early analysis reads are measured again; the others are kept
MEASURED = {"rising_edge", "hold_rising", "min_clock_tree_path"}
KEPT = {"setup_rising", "max_clock_tree_path"}
# The late round of the measurement must give the late view's values to this (ns)
AGREEMENT = 0.002
PIN = re.compile(r'^    pin\("([^"]+)"\) \{\n.*?^    \}\n', re.M | re.S)
GROUP = re.compile(r"^      timing\(\) \{\n.*?^      \}\n", re.M | re.S)
TABLE = re.compile(r'^(        (\w+)\(\w+\) \{\n)(?:          index_1\("([^"]+)"\);\n)?(          values\(")([^"]+)("\);\n)',
                   re.M)


def fail(message):
    print(f"handoff_liberty_early: ERROR: {message}", flush=True)
    sys.exit(1)


def read_measurements(path):
    header = {}
    values = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("corner", "late_view") and len(words) == 2:
            header[words[0]] = words[1]
        elif len(words) > 5 and words[4] in ("early", "late"):
            try:
                numbers = [float(value) for value in words[5:]]
            except ValueError:
                fail(f"unread line in {path}: {line}")
            values.setdefault(tuple(words[:4]), {})[words[4]] = numbers
        else:
            fail(f"unread line in {path}: {line}")
    for key in ("corner", "late_view"):
        if key not in header:
            fail(f"no {key} line in {path}")
    return header, values


def main():
    parser = argparse.ArgumentParser(description="Write the early Liberty view of a corner from its late view")
    parser.add_argument("--late", required=True, help="the late view of flow/handoff_liberty.py")
    parser.add_argument("--arcs", required=True, help="the arcs measured by eco/handoff_early.tcl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    header, measured = read_measurements(Path(args.arcs))
    late = Path(args.late)
    if Path(header["late_view"]).resolve() != late.resolve():
        fail(f"{args.arcs} was measured on {header['late_view']}, not on {late}")
    corner = header["corner"]
    text = late.read_text()
    print(f"handoff_liberty_early: {corner} corner, {late}", flush=True)

    # Name the library and its generator
    text, count = re.subn(r"^library \(banburyn_" + corner + r"\) \{$", f"library (banburyn_{corner}_early) {{",
                          text, count=1, flags=re.M)
    if count != 1:
        fail(f"no library banburyn_{corner} in {late}")
    text, count = re.subn(r'^(  comment\s*:\s*)"[^"]*";', r'\1"earliest arrivals with the early derate, measured by '
                          r'eco/handoff_early.tcl; setup and max_clock_tree_path arcs as in the late view";',
                          text, count=1, flags=re.M)
    if count != 1:
        fail(f"no comment line in {late}")

    used = set()
    figures = {}

    # Put the early values into each measured table
    def edit_table(pin, related, kind, match):
        key = (pin, related, kind, match.group(2))
        if key not in measured or sorted(measured[key]) != ["early", "late"]:
            fail(f"no early and late measurement of {' '.join(key)}")
        used.add(key)
        written = [float(value) for value in match.group(5).split(",")]
        if match.group(3):
            loads_key = (pin, related, kind, "loads")
            used.add(loads_key)
            loads = [float(value) for value in match.group(3).split(",")]
            if measured.get(loads_key, {}).get("early") != loads or measured[loads_key].get("late") != loads:
                fail(f"{pin} {kind} {match.group(2)} index {loads}, measured at {measured.get(loads_key)}")
        early = measured[key]["early"]
        again = measured[key]["late"]
        if len(early) != len(written) or len(again) != len(written):
            fail(f"{' '.join(key)}: {len(written)} values written, {len(early)} and {len(again)} measured")
        difference = max(abs(a - b) for a, b in zip(again, written))
        if difference > AGREEMENT:
            fail(f"{' '.join(key)}: the late view has {match.group(5)}, the late round measured "
                 f"{format_values(again)}, {difference:.5f} ns apart")
        entry = figures.setdefault((kind, match.group(2)), {"count": 0, "agreement": 0.0, "shifts": []})
        entry["count"] += 1
        entry["agreement"] = max(entry["agreement"], difference)
        entry["shifts"] += [a - b for a, b in zip(early, written)]
        return match.group(1) + (f'          index_1("{match.group(3)}");\n' if match.group(3) else "") + \
            match.group(4) + format_values(early) + match.group(6)

    def edit_group(pin, match):
        group = match.group(0)
        related = re.search(r'^        related_pin : "([^"]+)";$', group, re.M)
        kind = re.search(r"^        timing_type : (\w+);$", group, re.M)
        if not kind or kind.group(1) not in MEASURED | KEPT:
            fail(f"arc of {pin} of type {kind.group(1) if kind else None}, which the early view cannot take")
        if kind.group(1) in KEPT:
            return group
        return TABLE.sub(lambda table: edit_table(pin, related.group(1) if related else "-", kind.group(1), table),
                         group)

    text = PIN.sub(lambda pin: GROUP.sub(lambda group: edit_group(pin.group(1), group), pin.group(0)), text)

    # Account for every measurement
    unused = sorted(set(measured) - used)
    if unused:
        fail(f"{len(unused)} measured arcs are not in the late view, first {' '.join(unused[0])}")
    for (kind, table), entry in sorted(figures.items()):
        print(f"handoff_liberty_early: {entry['count']} {kind} {table}, late round within {entry['agreement']:.5f} ns "
              f"of the late view, early minus late {min(entry['shifts']):+.3f} to {max(entry['shifts']):+.3f} ns")

    Path(args.out).write_text(text)
    print(f"handoff_liberty_early: wrote {args.out}")


if __name__ == "__main__":
    main()
