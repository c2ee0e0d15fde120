# Signal routing layers in a DEF

import argparse
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    # Read the signal nets' routed segments
    # Metal1 is allowed for pin access. Special nets (supplies) are left out.
    print(f"signal_layers: reading {args.def_path}", flush=True)
    in_nets = False
    net = None
    nets = 0
    segments = {}
    above = []
    try:
        handle = open(args.def_path)
    except OSError as error:
        print(f"signal_layers: FAIL ({error})")
        return 1
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                continue
            if not in_nets:
                continue
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
                nets += 1
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)", line):
                segments[layer] = segments.get(layer, 0) + 1
                if layer not in ALLOWED:
                    above.append((net, layer))

    # Report
    if nets == 0 or not segments:
        print("signal_layers: FAIL (no routed signal net in the DEF)")
        return 1
    for layer in sorted(segments):
        print(f"  {layer:10s} {segments[layer]} segments")
    if above:
        names = sorted({f"{name} on {layer}" for name, layer in above})
        print(f"signal_layers: FAIL ({len(above)} segments above Metal5, first {', '.join(names[:5])})")
        return 1
    print(f"signal_layers: PASS ({nets} signal nets routed on Metal1 to Metal5 only)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
