#!/usr/bin/env python3
"""Cells that the ECO changed, and the frozen exceptions."""
import argparse
import sys


def read_cells(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = split_list(line.strip())
            if len(fields) != 5:
                sys.exit(f"frozen: unread line in {path}: {line.strip()}")
            name, master, x, y, orient = fields
            cells[name] = (master, int(x), int(y), orient)
    if not cells:
        sys.exit(f"frozen: no cells in {path}")
    return cells


def split_list(text):
    """Split one line of a Tcl list, with braces around names that need them."""
    fields = []
    index = 0
    while index < len(text):
        if text[index] == " ":
            index += 1
        elif text[index] == "{":
            end = text.index("}", index)
            fields.append(text[index + 1:end])
            index = end + 1
        else:
            end = text.find(" ", index)
            end = len(text) if end < 0 else end
            fields.append(text[index:end])
            index = end
    return fields


def is_fill(master):
    return master.startswith("sg13g2_fill_")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    start = read_cells(args.start)
    final = read_cells(args.final)

    # Sort every difference
    groups = {"added": [], "removed": [], "resized": [], "moved": [],
              "fill added": [], "fill removed": [], "fill replaced": []}
    for name, (master, x, y, orient) in final.items():
        if name not in start:
            groups["fill added" if is_fill(master) else "added"].append(name)
            continue
        old_master, old_x, old_y, old_orient = start[name]
        if is_fill(old_master) or is_fill(master):
            if (old_master, old_x, old_y, old_orient) != (master, x, y, orient):
                groups["fill replaced"].append(name)
        elif old_master != master:
            groups["resized"].append(name)
        elif (old_x, old_y, old_orient) != (x, y, orient):
            groups["moved"].append(name)
    for name, (master, x, y, orient) in start.items():
        if name not in final:
            groups["fill removed" if is_fill(master) else "removed"].append(name)

    # Write the exceptions
    # The frozen check leaves fill cells out, and fails on an exception that
    # matches no change, so only logic cells of the start are listed. The
    # names are the database's, whose brackets carry a backslash that the
    # checker does not print.
    names = sorted(set(groups["removed"] + groups["resized"] + groups["moved"]))
    with open(args.toml, "w") as handle:
        handle.write("# Written by eco/frozen.py from the start and final databases\n")
        handle.write("[frozen]\nexcept = [\n")
        for name in names:
            plain = name.replace("\\", "")
            handle.write(f'  "{plain}",\n')
        handle.write("]\n")
    with open(args.summary, "w") as handle:
        for group, members in groups.items():
            handle.write(f"{group} {len(members)}\n")
            for name in sorted(members):
                handle.write(f"  {name}\n")
    for group, members in groups.items():
        print(f"frozen: {len(members)} cells {group}")
    print(f"frozen: {len(names)} exceptions in {args.toml}")


if __name__ == "__main__":
    main()
