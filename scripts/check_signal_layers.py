#!/usr/bin/env python3
import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def wiring_layers(lines, section):
    """Yields (net, layer) for every wire or via on a layer in the given NETS section."""
    inside = False
    net = None
    for line in lines:
        if line.startswith(section + " "):
            inside = True
            continue
        if line.startswith("END " + section):
            inside = False
            continue
        if not inside:
            continue
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            net = start.group(1)
        for layer in re.findall(r"(?:ROUTED|FIXED|COVER|NEW|SHIELD)\s+(\w+)", line):
            yield net, layer


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top-layer", default="TopMetal1")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    try:
        lines = open(args.def_file).read().splitlines()
    except OSError as error:
        print(f"FAIL cannot read {args.def_file}: {error}")
        return 2
    if not any(line.startswith("NETS ") for line in lines):
        print(f"FAIL {args.def_file} has no NETS section")
        return 2

    limit = LAYERS.index(args.top_layer)
    above = set()
    supplies_above = set()
    wires = 0
    for section in ("NETS", "SPECIALNETS"):
        for net, layer in wiring_layers(lines, section):
            if layer not in LAYERS:
                continue
            if section == "SPECIALNETS" and net in args.supplies:
                if LAYERS.index(layer) > limit:
                    supplies_above.add(net)
                continue
            wires += 1
            if LAYERS.index(layer) > limit:
                above.add((net, layer))

    if wires == 0:
        print(f"FAIL {args.def_file}: no signal wiring found")
        return 2
    # The requirements put power on TopMetal1 and TopMetal2.
    if supplies_above:
        print(f"supply nets on {', '.join(LAYERS[limit + 1:])}, left out: {' '.join(sorted(supplies_above))}")
    for net, layer in sorted(above)[:10]:
        print(f"  {net} on {layer}")
    if above:
        print(f"FAIL {len(above)} signal nets wired above {args.top_layer}")
        return 1
    print(f"PASS {wires} signal wires and vias, none above {args.top_layer}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
