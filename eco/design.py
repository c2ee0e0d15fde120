#!/usr/bin/env python3
"""Patched copy's design description."""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--src", required=True)
    parser.add_argument("--tests", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point the sources at the patched copy
    def moved(path):
        if path.startswith("rtl/") or path.startswith("tb/"):
            return f"{args.src}/{path}"
        return path

    design["files"] = [moved(path) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]

    # Add the release's own bench runs
    with open(args.tests) as handle:
        tests = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    for test in tests:
        plusarg = f"+test={test}"
        if plusarg in bench["plusargs"]:
            sys.exit(f"design.py: {plusarg} is already a bench run")
        bench["plusargs"].append(plusarg)

    text = json.dumps(design, indent=2) + "\n"
    try:
        with open(args.out) as handle:
            if handle.read() == text:
                return
    except FileNotFoundError:
        pass
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
