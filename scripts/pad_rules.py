#!/usr/bin/env python3
"""Rule counts of the kit's maximal deck on the pad-ring clip, with the Pad rules counted per bond pad."""
import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

from extra_rules import (PAD_RING_MASTERS, BoxIndex, Design, SummaryError, anchor, pad_table, parse_marker,
                         read_lef_sizes)

LOGGER_LINE = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : ")
RULE_LINE = re.compile(r"^Rule (\S+): (\d+) error\(s\)$")
TOTAL_LINE = re.compile(r"^Number of DRC errors for maximum rule set: (\d+)$")


def read_log(path):
    """Rule counts of a finished run, every line of the log accounted for."""
    counts = []
    total = None
    finished = False
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        if LOGGER_LINE.match(line):
            finished = finished or "KLayout DRC run for maximum ruleSet completed in" in line
        elif RULE_LINE.match(line):
            rule, count = RULE_LINE.match(line).groups()
            counts.append((rule, int(count)))
        elif TOTAL_LINE.match(line):
            total = int(TOTAL_LINE.match(line).group(1))
        elif line.strip():
            raise SummaryError(f"{path}:{number}: line not understood: {line[:120]!r}")
    if not finished or total is None or not counts:
        raise SummaryError(f"{path} shows no finished run ({len(counts)} rule counts printed)")
    if total != sum(count for _, count in counts):
        raise SummaryError(f"{path} gives {total} errors in all, but its rule counts add up to "
                           f"{sum(count for _, count in counts)}")
    return counts


def read_report(path, top):
    root = ElementTree.parse(path).getroot()
    categories = {category.findtext("name") for category in root.iter("category") if category.find("name") is not None}
    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        if cell != top:
            raise SummaryError(f"marker of {rule} is held in cell {cell}, which a flat run cannot give")
        multiplicity = int(item.findtext("multiplicity") or 1)
        markers.extend([(rule, parse_marker(item.findtext("values/value")))] * multiplicity)
    return categories, markers


def gap(box, core):
    """Distance of a marker's box from the core box, zero where they touch or overlap."""
    dx = max(core.left - box.right, box.left - core.right, 0.0)
    dy = max(core.bottom - box.top, box.bottom - core.top, 0.0)
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the deck's printed output")
    parser.add_argument("report", help="its marker database (.lyrdb)")
    parser.add_argument("--geometry", required=True, help="JSON file written with the clip")
    parser.add_argument("--def", dest="def_path", required=True, help="the die's DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", help="the clip, for the Activ shapes that Pad.d1R measures to")
    parser.add_argument("--band", type=float, required=True,
                        help="markers this close to the inner cut are counted apart, um")
    parser.add_argument("--clean", nargs="*", default=[], help="rules that must have no marker in the ring")
    args = parser.parse_args()

    try:
        counts = read_log(args.log)
        geometry = json.load(open(args.geometry))
        core = db.DBox(*geometry["core"])
        if geometry["nearest_pad_to_core"] is None or geometry["nearest_pad_to_core"] < 2 * args.band:
            raise SummaryError(f"a bond pad is {geometry['nearest_pad_to_core']} um from the inner cut")
        categories, markers = read_report(args.report, geometry["top"])
        sizes = read_lef_sizes(args.lef)
        design = Design(args.def_path, sizes)
    except (OSError, ValueError, KeyError, TypeError, ElementTree.ParseError, SummaryError) as error:
        print(f"PAD RULES ERROR: {error}")
        return 1

    # LOG AGAINST REPORT
    logged = defaultdict(int)
    for rule, count in counts:
        logged[rule] += count
    reported = Counter(rule for rule, _ in markers)
    problems = [f"{rule} logged {logged[rule]}, reported {reported[rule]}"
                for rule in sorted(set(logged) | set(reported)) if logged[rule] != reported[rule]]
    if set(logged) != categories:
        problems.append(f"rules logged but not in the report: {sorted(set(logged) - categories)}, "
                        f"in the report but not logged: {sorted(categories - set(logged))}")
    if problems:
        print("PAD RULES ERROR: log and report differ: " + "; ".join(problems))
        return 1

    # RING AND CUT
    ring = []
    at_cut = Counter()
    for rule, groups in markers:
        points = [db.DPoint(x, y) for group in groups for x, y in group]
        box = db.DBox()
        for point in points:
            box += point
        if gap(box, core) <= args.band:
            at_cut[rule] += 1
        else:
            ring.append((rule, groups))
    in_ring = Counter(rule for rule, _ in ring)

    print(f"{len(counts)} rule counts printed, {sum(1 for count in logged.values() if count)} rules with markers, "
          f"{len(markers)} markers in all, {sum(at_cut.values())} of them within {args.band:g} um of the inner cut "
          f"(core box {core}, clip of {geometry['source']})")
    if args.band >= geometry["margin"]:
        print(f"The band reaches {args.band - max(geometry['margin'], 0):g} um into the I/O cells, whose own markers "
              f"there are counted at the cut.")
    print(f"{'rule':24} {'count':>7} {'ring':>7} {'at cut':>7}")
    for rule, count in counts:
        print(f"{rule:24} {count:>7} {in_ring[rule]:>7} {at_cut[rule]:>7}")

    # PAD RULES BY BOND PAD
    print()
    pad_rules = list(dict.fromkeys(rule for rule, _ in counts if rule.startswith("Pad.")))
    pad_table(pad_rules, [(rule, groups) for rule, groups in ring], design)

    # PAD.D1R CAUSES
    # The deck measures from the pad opening to Activ, so the second edge of each pair is the Activ edge.
    try:
        activ = None
        if args.gds:
            clip = db.Layout()
            clip.read(args.gds)
            activ = db.Region(clip.cell(geometry["top"]).begin_shapes_rec(clip.layer(1, 0)))
        cells = BoxIndex([component for component in design.components
                          if component[4].startswith(PAD_RING_MASTERS) and not component[4].startswith("bondpad")])
        pads = BoxIndex(design.bond_pads, step=200.0)
        cause_pads = defaultdict(set)
        cause_markers = Counter()
        for rule, groups in ring:
            if rule != "Pad.d1R":
                continue
            pad_edge, activ_edge = (db.DEdge(*group[0], *group[-1]) for group in groups)
            pad = pads.find(*anchor(groups))
            cell = cells.find(*anchor(groups[1:]))
            if pad is None or cell is None:
                raise SummaryError(f"Pad.d1R marker {groups} is not between a bond pad and an I/O cell")
            placement = design.transform(cell, sizes)
            shape = "-"
            if activ is not None:
                probe = db.Region(activ_edge.bbox().enlarged(0.002, 0.002).to_itype(clip.dbu))
                touching = activ.interacting(probe) & db.Region(db.DBox(*cell[:4]).to_itype(clip.dbu))
                if touching.is_empty():
                    raise SummaryError(f"no Activ shape at the Pad.d1R edge {activ_edge}")
                shape = str(placement.inverted() * touching.bbox().to_dtype(clip.dbu))
            space = db.DEdgePair(pad_edge, activ_edge).distance()
            cause = (pad[5], cell[4], shape, f"{space:.3f}")
            cause_pads[cause].add(pad[4])
            cause_markers[cause] += 1
    except (OSError, ValueError, AttributeError, SummaryError) as error:
        print(f"PAD RULES ERROR: {error}")
        return 1

    print()
    print("Pad.d1R markers by what they measure to (Activ box in the I/O cell's own frame, um)")
    print(f"{'edge':5}  {'I/O cell':24}  {'Activ in the cell':36}  {'space':>7}  {'markers':>7}  {'pads':>5}")
    order = {"south": 0, "east": 1, "north": 2, "west": 3}
    for cause in sorted(cause_markers, key=lambda cause: (order[cause[0]], cause[1:])):
        edge, master, shape, space = cause
        print(f"{edge:5}  {master:24}  {shape:36}  {space:>7}  {cause_markers[cause]:>7}  {len(cause_pads[cause]):>5}")

    dirty = [rule for rule in args.clean if in_ring[rule]]
    if dirty:
        print(f"PAD RULES FAIL: markers in the ring for {', '.join(f'{rule} ({in_ring[rule]})' for rule in dirty)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
