#!/usr/bin/env python3
"""Rule counts of the kit's maximal DRC deck on the die, with each marker placed in the cell it falls in."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def_boxes(path, sizes):
    """Placed boxes of the pad ring's cells and the macros, the rest being the top's own cells."""
    boxes = []
    units = 1000.0
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section):
        if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "kit pad ring" if master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")) else \
            "kit SRAM" if master.startswith("RM_IHPSG13") else "partition" if master == "channel_pair" else None
        if kind:
            x0, y0 = int(x) / units, int(y) / units
            boxes.append((x0, y0, x0 + width, y0 + height, kind, master, name))
    return boxes


def first_point(value):
    match = re.search(r"\((-?[\d.]+),(-?[\d.]+)", value or "")
    return (float(match.group(1)), float(match.group(2))) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the deck's printed output")
    parser.add_argument("report", help="its marker database (.lyrdb)")
    parser.add_argument("--def", dest="def_path", required=True, help="the die's DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    text = open(args.log, errors="replace").read()
    counts = re.findall(r"^Rule (\S+): (\d+) error\(s\)", text, re.M)
    if "completed in" not in text or not counts:
        print(f"EXTRA RULES ERROR: {args.log} shows no finished run ({len(counts)} rule counts printed)")
        return 1
    total = re.search(r"Number of DRC errors for maximum rule set: (\d+)", text)

    try:
        sizes = read_lef_sizes(args.lef)
        boxes = read_def_boxes(args.def_path, sizes)
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ValueError, ElementTree.ParseError) as error:
        print(f"EXTRA RULES ERROR: {error}")
        return 1

    places = defaultdict(Counter)
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        point = first_point(item.findtext("values/value"))
        place = f"cell {cell}"
        if cell == "elbe_top" and point:
            place = "top's own cells or wiring"
            for x0, y0, x1, y1, kind, master, name in boxes:
                if x0 - 0.01 <= point[0] <= x1 + 0.01 and y0 - 0.01 <= point[1] <= y1 + 0.01:
                    place = f"{kind} ({master})"
                    break
        places[rule][place] += 1

    rules = len(counts)
    marked = [(rule, int(count)) for rule, count in counts if int(count)]
    print(f"{rules} rule counts printed, {len(marked)} rules with markers, "
          f"{total.group(1) if total else sum(count for _, count in marked)} markers in all")
    for rule, count in counts:
        detail = ", ".join(f"{number} in {place}" for place, number in places.get(rule, {}).items())
        print(f"{rule:24} {count:>7}" + (f"  {detail}" if detail else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
