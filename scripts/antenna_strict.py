#!/usr/bin/env python3
# Antenna ratios on the GDS, with the hardened blocks' metal and gates
#
# The sign-off's antenna check and the router's check_antennas read the
# top-level wires and the blocks' abstracts. This check reads the GDS, where
# the SRAMs' and pad cells' own wires and gates are drawn, with the kit's
# antenna deck changed so that a driver or diode counts for a layer only when
# the metal up to that layer joins it to the gate: the kit's deck counts a
# diode that any higher metal joins. The deck is made at run time from the
# kit's own, in the work folder, by three substitutions, each of which must
# apply once or more, or the check fails.
#
# A marker is a net whose ratio reaches the deck's limit on some layer. The
# check fails on any marker above STAND (220, against the technology's 200;
# 'signoff help closing' says a ratio up to 220 may stand) and on any marker
# whose ratio it cannot read, and lists the markers between the two.

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ET

DECK_DIR = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# The three substitutions, as regular expressions on the kit's deck
SUBSTITUTIONS = [
    ("the diode flag", re.escape("area(d) > 0.16 ? 1 : 0"), "0"),
    ("the diode on each layer's net", re.escape("{ var =>"), '{ "d" => diode, var =>'),
    ("the ratio only without a joined diode", re.escape("area(#{var})"), r"area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"antenna-strict: FAIL {message}")
    sys.exit(1)


def make_deck(work):
    source = os.path.join(DECK_DIR, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck is missing: {source}")
    with open(source) as handle:
        text = handle.read()
    for title, pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, lambda _match, r=replacement: r, text)
        if count == 0:
            fail(f"the kit's deck has changed: the substitution for {title} found nothing")
    # The deck finds its rule values beside itself
    text, count = re.subn(r"^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{DECK_DIR}'",
                          text, flags=re.M)
    if count == 0:
        fail("the kit's deck has changed: no script_dir line")
    deck = os.path.join(work, "strict_antenna.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


def run_deck(deck, gds, top, report, log, threads, timeout):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", f"log={log}.deck"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"the deck did not end within {timeout} s (log {log})")
        except FileNotFoundError:
            fail("klayout is not on the path")
    print(f"antenna-strict: deck ran {time.time() - start:.0f} s on {gds}")
    if result.returncode != 0:
        fail(f"klayout ended with code {result.returncode} (log {log})")
    with open(log) as handle:
        text = handle.read()
    if "Executing rule Ant.i" not in text:
        fail(f"the deck's log does not reach its last rule (log {log})")


def read_report(report):
    if not os.path.isfile(report):
        fail(f"no report from the deck: {report}")
    try:
        root = ET.parse(report).getroot()
    except ET.ParseError as error:
        fail(f"the report does not parse: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail("the report has no categories or items section")
    names = []
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name:
            names.append(name.strip("'"))
    for expected in ("Ant.a", "Ant.c", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.g"):
        if expected not in names:
            fail(f"the report lacks the category {expected}")
    markers = []
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        markers.append((category, values))
    return names, markers


def marker_place(values):
    for value in values:
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.split(")")[0])] \
            if value.startswith(("polygon", "box")) else []
        if len(numbers) >= 2:
            xs = numbers[0::2]
            ys = numbers[1::2]
            return f"{(min(xs) + max(xs)) / 2:.2f} {(min(ys) + max(ys)) / 2:.2f} um"
    return "at no readable place"


def marker_ratio(category, values):
    """The cumulative ratio that the marker's rule tests, or None."""
    layer = category.split("_", 1)[1] if "_" in category else ""
    wanted = {
        "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
        "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
        "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
    }.get(layer)
    if wanted is None:
        return None
    # The values read "[#sum_m1_m3] float: 221.4"; the Metal1 and Via1 steps
    # test the layer's own ratio
    for value in values:
        match = re.fullmatch(r"\[#?" + wanted + r"\]\s*\w*:\s*([-\d.eE+]+)", value.strip())
        if match:
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="banburyn")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=4 * 3600)
    parser.add_argument("--limit", type=float, default=200.0, help="the technology's ratio")
    parser.add_argument("--stand", type=float, default=220.0, help="the ratio that may stand")
    args = parser.parse_args()
    # The deck reads a relative path from the layout's folder, so every path
    # it gets is absolute
    args.gds = os.path.abspath(args.gds)
    args.work = os.path.abspath(args.work)

    if not os.path.isfile(args.gds):
        fail(f"no GDS: {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    deck = make_deck(args.work)
    report = os.path.join(args.work, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    run_deck(deck, args.gds, args.top, report, os.path.join(args.work, "deck.log"), args.threads, args.timeout)
    names, markers = read_report(report)

    # A gate over the limit on one layer is marked again on every layer above,
    # since the ratios add up: each gate is listed once, at its first layer,
    # with its highest ratio
    gates = {}
    unread = []
    other = []
    for category, values in markers:
        place = marker_place(values)
        if category.startswith(("Ant.b_", "Ant.d_")):
            ratio = marker_ratio(category, values)
            if ratio is None:
                unread.append(f"{category} {place}: {' | '.join(values)[:200]}")
                continue
            rule = category.split("_", 1)[0]
            entry = gates.setdefault((rule, place), [category, ratio])
            entry[1] = max(entry[1], ratio)
        else:
            other.append(f"{category} at {place}")
    over = []
    standing = []
    for (rule, place), (category, ratio) in sorted(gates.items(), key=lambda item: -item[1][1]):
        line = f"{category} ratio {ratio:.1f} at the gate at {place}"
        if rule == "Ant.b" and ratio <= args.stand:
            standing.append(line)
        else:
            over.append(line)

    print(f"antenna-strict: {len(markers)} markers in {len(names)} categories, on {len(gates)} gates")
    for line in standing:
        print(f"  stands (up to {args.stand:.0f}): {line}")
    for line in over + other:
        print(f"  over: {line}")
    for line in unread:
        print(f"  unread: {line}")
    if unread:
        fail(f"{len(unread)} markers without a readable ratio")
    if over or other:
        fail(f"{len(over) + len(other)} gates or markers over their limits")
    print(f"antenna-strict: PASS, no ratio above {args.stand:.0f} "
          f"({len(standing)} between {args.limit:.0f} and {args.stand:.0f})")


if __name__ == "__main__":
    main()
