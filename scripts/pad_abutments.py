#!/usr/bin/env python3
"""The kit's two DRC decks where the die's I/O cells abut.

The sign-off DRC takes the kit's I/O cells as black boxes, so shapes of two abutting cells are never
checked against each other there. This script cuts a window round every abutment of two cells of the
pad ring (pads, fillers, corners) out of the die's GDS, flat, and sums up what the kit's main deck and its
maximal deck find in those windows. Markers near a window's cut edge are counted apart, since the cut
makes them. So are markers that the same cell gives on its own: each cell of the ring, as the die's GDS
holds it, is checked alone, and a window's marker that lies in a cell at the place, in the cell's frame,
of one of that cell's own markers of the same rule belongs to the cell and not to the abutment. Those
are listed by cell. Any other marker fails the check.

  clip     windows of the die's GDS into one flat cell, with a JSON file of the windows and cells
  alone    each cell of the ring once, apart, from the same GDS, with a JSON file of their places
  case     a small GDS of kit cells in rows, for the check's own test
  summary  both decks' logs and marker databases on the windows and on the cells alone
"""
import argparse
import json
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter

import klayout.db as db

from extra_rules import SummaryError, parse_marker, read_lef_sizes

RING_CELLS = re.compile(r"^sg13g2_(IOPad\w+|Filler\d+|Corner)$")
LOGGER_LINE = re.compile(r"^\d{4}-\d\d-\d\d \d\d:\d\d:\d\d [+-]\d{4}: Memory Usage \(\d+K\) : (.*)$")
FINISHED = {
    "main": re.compile(r"^KLayout DRC run for tables '.*' completed in [\d.]+ seconds$"),
    "maximal": re.compile(r"^KLayout DRC run for maximum ruleSet completed in [\d.]+ seconds$"),
}
MAXIMAL_LINES = (re.compile(r"^Rule (\S+): (\d+) error\(s\)$"), re.compile(r"^Number of DRC errors for maximum rule set: (\d+)$"))


def ring_cells(layout, top, sizes):
    """Placed I/O cells of the top cell, as (box of the cell's LEF outline, cell name)."""
    cells = []
    for instance in top.each_inst():
        name = instance.cell.name
        if not RING_CELLS.match(name):
            continue
        if name not in sizes:
            raise SummaryError(f"no LEF size for {name}")
        if instance.is_regular_array():
            raise SummaryError(f"{name} is placed as an array, which the windows do not read")
        width, height = sizes[name]
        cells.append((instance.dcplx_trans * db.DBox(0, 0, width, height), name, instance.dcplx_trans))
    return cells


def abutments(cells):
    """Pairs of cells whose outlines share a piece of edge: (segment box, first cell, second cell)."""
    found = []
    ordered = sorted(range(len(cells)), key=lambda index: cells[index][0].left)
    for position, first in enumerate(ordered):
        box = cells[first][0]
        for second in ordered[position + 1:]:
            other = cells[second][0]
            if other.left > box.right + 0.001:
                break
            left, right = max(box.left, other.left), min(box.right, other.right)
            bottom, top = max(box.bottom, other.bottom), min(box.top, other.top)
            if right < left - 0.001 or top < bottom - 0.001:
                continue
            along = max(right - left, top - bottom)
            across = min(right - left, top - bottom)
            if across > 0.001:
                raise SummaryError(f"{cells[first][1]} at {box} and {cells[second][1]} at {other} overlap")
            if along > 0.001:
                found.append((db.DBox(left, bottom, right, top), cells[first], cells[second]))
    return found


def window(segment, reach, extend):
    """The window of one abutment: reach across the shared edge, extend beyond its two ends."""
    if segment.width() < segment.height():
        return db.DBox(segment.left - reach, segment.bottom - extend, segment.right + reach, segment.top + extend)
    return db.DBox(segment.left - extend, segment.bottom - reach, segment.right + extend, segment.top + reach)


def clip(args):
    start = time.time()
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise SummaryError(f"{args.gds} has no cell {args.top}")
    cells = ring_cells(layout, top, read_lef_sizes(args.lef))
    joins = abutments(cells)
    if not joins:
        raise SummaryError(f"{args.gds} has no abutting I/O cells")
    if args.ring and len(joins) != len(cells):
        # A closed ring of n cells has n abutments; fewer means a gap or a cell out of the ring.
        ends = Counter()
        for _, first, second in joins:
            ends[first[0].center().x, first[0].center().y] += 1
            ends[second[0].center().x, second[0].center().y] += 1
        loose = [f"{name} at {box}" for box, name, _ in cells if ends[box.center().x, box.center().y] != 2]
        raise SummaryError(f"the {len(cells)} I/O cells have {len(joins)} abutments, not one closed ring; "
                           f"cells without two neighbours: {', '.join(loose[:4])}")

    dbu = layout.dbu
    windows = [window(segment, args.reach, args.extend) for segment, _, _ in joins]
    region = db.Region()
    for box in windows:
        region.insert(box.to_itype(dbu))
    region.merge()

    result = db.Layout()
    result.dbu = dbu
    result_top = result.create_cell(args.clip_top)
    shapes = 0
    for layer in layout.layer_indexes():
        target = result.layer(layout.get_info(layer))
        polygons = db.Region(db.RecursiveShapeIterator(layout, top, layer, region, False)) & region
        texts = db.Texts(db.RecursiveShapeIterator(layout, top, layer, region, False)).interacting(region)
        result_top.shapes(target).insert(polygons)
        result_top.shapes(target).insert(texts)
        shapes += polygons.count() + texts.count()
    if not shapes:
        raise SummaryError("the windows hold no shapes")
    result.write(args.out)

    geometry = {
        "source": args.gds,
        "top": args.clip_top,
        "reach": args.reach,
        "extend": args.extend,
        "cells": [{"name": name, "box": [box.left, box.bottom, box.right, box.top],
                   "trans": [trans.angle, trans.is_mirror(), trans.disp.x, trans.disp.y]} for box, name, trans in cells],
        "abutments": [{"edge": [segment.left, segment.bottom, segment.right, segment.top],
                       "cells": [first[1], second[1]]} for segment, first, second in joins],
    }
    with open(args.geometry, "w") as out:
        json.dump(geometry, out, indent=1)
    kinds = Counter(" | ".join(sorted(pair["cells"])) for pair in geometry["abutments"])
    print(f"clip {args.out}: {len(joins)} abutments of {len(cells)} I/O cells, windows {2 * args.reach:g} um wide "
          f"reaching {args.extend:g} um past each end, {region.count()} pieces, {shapes} shapes, "
          f"{time.time() - start:.0f} s")
    for kind, count in sorted(kinds.items()):
        print(f"  {count:4}  {kind}")
    return 0


def alone(args):
    """Each cell named in the clip's geometry once, from the same GDS, 100 um apart in a row."""
    geometry = json.load(open(args.geometry))
    masters = sorted({cell["name"] for cell in geometry["cells"]})
    layout = db.Layout()
    layout.read(geometry["source"])
    top = layout.create_cell(args.clip_top)
    places = {}
    x = 0.0
    for name in masters:
        cell = layout.cell(name)
        if cell is None:
            raise SummaryError(f"{geometry['source']} has no cell {name}")
        extent = cell.dbbox()
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x - extent.left, -extent.bottom)))
        places[name] = [x - extent.left, -extent.bottom]
        x += extent.width() + 100.0
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(args.clip_top)
    for layer in layout.layer_indexes():
        target = result.layer(layout.get_info(layer))
        result_top.shapes(target).insert(db.Region(top.begin_shapes_rec(layer)))
        result_top.shapes(target).insert(db.Texts(top.begin_shapes_rec(layer)))
    result.write(args.out)
    with open(args.places, "w") as out:
        json.dump({"source": geometry["source"], "top": args.clip_top, "places": places}, out, indent=1)
    print(f"alone {args.out}: {len(masters)} cells, flat")
    return 0


def case(args):
    """Rows of the kit's cells placed by their LEF outlines, each row given as cell names joined by commas."""
    sizes = read_lef_sizes(args.lef)
    layout = db.Layout()
    layout.read(args.kit_gds)
    top = layout.create_cell(args.top)
    for number, row in enumerate(args.rows):
        x = 0.0
        for name in row.split(","):
            cell = layout.cell(name)
            if cell is None or name not in sizes:
                raise SummaryError(f"no kit cell {name}")
            top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, args.pitch * number)))
            x += sizes[name][0]
    for cell in layout.top_cells():
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)
    layout.write(args.out)
    print(f"case {args.out}: {len(args.rows)} rows")
    return 0


def read_log(path, deck):
    """Lines of a finished run; the maximal deck's rule counts too."""
    counts = Counter()
    total = None
    finished = False
    for number, line in enumerate(open(path, errors="replace"), 1):
        line = line.rstrip("\n")
        match = LOGGER_LINE.match(line)
        if match:
            finished = finished or bool(FINISHED[deck].match(match.group(1)))
        elif deck == "maximal" and MAXIMAL_LINES[0].match(line):
            rule, count = MAXIMAL_LINES[0].match(line).groups()
            counts[rule] += int(count)
        elif deck == "maximal" and MAXIMAL_LINES[1].match(line):
            total = int(MAXIMAL_LINES[1].match(line).group(1))
        elif line.strip():
            raise SummaryError(f"{path}:{number}: line not understood: {line[:120]!r}")
    if not finished:
        raise SummaryError(f"{path} shows no finished run of the {deck} deck")
    if deck == "maximal" and (total is None or total != sum(counts.values()) or not counts):
        raise SummaryError(f"{path} gives {total} errors in all against {sum(counts.values())} in "
                           f"{len(counts)} rule counts")
    return counts


def read_report(path, top):
    root = ElementTree.parse(path).getroot()
    if root.findtext("top-cell") != top:
        raise SummaryError(f"{path} is not a report on cell {top}")
    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if item.findtext("cell") != top:
            raise SummaryError(f"marker of {rule} is held in cell {item.findtext('cell')}, which a flat run cannot give")
        multiplicity = int(item.findtext("multiplicity") or 1)
        markers.extend([(rule, parse_marker(item.findtext("values/value")))] * multiplicity)
    return markers


def marker_box(groups):
    box = db.DBox()
    for group in groups:
        for x, y in group:
            box += db.DPoint(x, y)
    return box


def read_decks(main_log, main_report, maximal_log, maximal_report, top):
    """Markers of both decks' runs on one cell, as (deck, rule, point groups)."""
    found = []
    for deck, log, report in (("main", main_log, main_report), ("maximal", maximal_log, maximal_report)):
        counts = read_log(log, deck)
        markers = read_report(report, top)
        reported = Counter(rule for rule, _ in markers)
        if deck == "maximal" and +counts != +reported:
            raise SummaryError(f"the maximal deck's log and report on {top} differ: "
                               f"{sorted(set(counts.items()) ^ set(reported.items()))[:4]}")
        found.extend((deck, rule, groups) for rule, groups in markers)
    return found


def summary(args):
    geometry = json.load(open(args.geometry))
    joins = [(db.DBox(*pair["edge"]), pair["cells"]) for pair in geometry["abutments"]]
    if not joins:
        raise SummaryError(f"{args.geometry} lists no abutments")
    if args.band >= geometry["reach"] or args.band >= geometry["extend"]:
        raise SummaryError(f"a band of {args.band:g} um leaves no part of the windows judged")
    dbu = 0.001
    region = db.Region()
    for segment, _ in joins:
        region.insert(window(segment, geometry["reach"], geometry["extend"]).to_itype(dbu))
    region.merge()

    found = read_decks(args.main_log, args.main_report, args.maximal_log, args.maximal_report, geometry["top"])
    places = json.load(open(args.places))
    own_markers = {}
    for deck, rule, groups in read_decks(args.alone_main_log, args.alone_main_report, args.alone_maximal_log,
                                         args.alone_maximal_report, places["top"]):
        own_markers.setdefault((deck, rule), []).append(marker_box(groups))
    cells = [(db.DBox(*cell["box"]), cell["name"], db.DCplxTrans(1.0, cell["trans"][0], cell["trans"][1],
                                                                  cell["trans"][2], cell["trans"][3]))
             for cell in geometry["cells"]]
    missing = sorted({name for _, name, _ in cells} - set(places["places"]))
    if missing:
        raise SummaryError(f"no run of {', '.join(missing)} alone")

    def own(deck, rule, box):
        """The cell, if the marker stands where one of its own markers of that rule stands."""
        for outline, name, trans in cells:
            if not outline.enlarged(1.0, 1.0).contains(box.center()):
                continue
            x, y = places["places"][name]
            alone_box = db.DCplxTrans(x, y) * trans.inverted() * box
            for other in own_markers.get((deck, rule), []):
                if all(abs(a - b) <= 0.002 for a, b in zip((alone_box.left, alone_box.bottom, alone_box.right, alone_box.top),
                                                           (other.left, other.bottom, other.right, other.top))):
                    return name
        return None

    judged = []
    at_cut = Counter()
    in_cell = Counter()
    for deck, rule, groups in found:
        box = marker_box(groups)
        grown = db.Region(box.enlarged(args.band, args.band).to_itype(dbu))
        if not (grown - region).is_empty():
            at_cut[deck, rule] += 1
            continue
        cell = own(deck, rule, box)
        if cell:
            in_cell[deck, rule, cell] += 1
            continue
        centre = box.center()
        nearest = min(joins, key=lambda join: join[0].center().distance(centre))
        judged.append((deck, rule, box, nearest))

    print(f"{len(joins)} abutments of {len(cells)} I/O cells in {geometry['source']}, windows "
          f"{2 * geometry['reach']:g} um across each shared edge and {geometry['extend']:g} um past its ends; "
          f"markers within {args.band:g} um of a window's cut edge, and those that a cell gives alone, are counted apart")
    print(f"{'deck':8} {'rule':20} {'judged':>7} {'at cut':>7} {'cell':>7}")
    rules = sorted({(deck, rule) for deck, rule, _ in found})
    for deck, rule in rules:
        count = sum(1 for item in judged if item[:2] == (deck, rule))
        cell = sum(value for key, value in in_cell.items() if key[:2] == (deck, rule))
        print(f"{deck:8} {rule:20} {count:>7} {at_cut[deck, rule]:>7} {cell:>7}")
    if not rules:
        print("no markers from either deck")
    for (deck, rule, name), count in sorted(in_cell.items()):
        print(f"  {deck} {rule}: {count} markers that {name} gives alone")
    places = Counter((deck, rule, tuple(round(value, 3) for value in (segment.left, segment.bottom, segment.right,
                                                                       segment.top)), " | ".join(names))
                     for deck, rule, _, (segment, names) in judged)
    for (deck, rule, edge, names), count in sorted(places.items()):
        print(f"  {deck} {rule}: {count} markers at the abutment {names}, edge {edge}")
    if judged:
        print(f"PAD ABUTMENTS FAIL: {len(judged)} markers away from the cut edges, at {len(places)} abutments")
        return 1
    print(f"PAD ABUTMENTS PASS: no marker away from the cut edges at {len(joins)} abutments")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("clip")
    one.add_argument("gds")
    one.add_argument("--top", required=True)
    one.add_argument("--lef", nargs="+", required=True)
    one.add_argument("--clip-top", default="pad_abutments")
    one.add_argument("--reach", type=float, required=True, help="window half-width across a shared edge, um")
    one.add_argument("--extend", type=float, required=True, help="window length past each end of a shared edge, um")
    one.add_argument("--ring", action="store_true", help="the cells must close into one ring")
    one.add_argument("--out", required=True)
    one.add_argument("--geometry", required=True)
    four = commands.add_parser("alone")
    four.add_argument("--geometry", required=True, help="JSON file written with the clip")
    four.add_argument("--clip-top", default="pad_abutments")
    four.add_argument("--out", required=True)
    four.add_argument("--places", required=True)
    two = commands.add_parser("case")
    two.add_argument("kit_gds")
    two.add_argument("rows", nargs="+")
    two.add_argument("--lef", nargs="+", required=True)
    two.add_argument("--top", default="case")
    two.add_argument("--pitch", type=float, default=400.0, help="distance of the rows, um")
    two.add_argument("--out", required=True)
    three = commands.add_parser("summary")
    three.add_argument("--geometry", required=True)
    three.add_argument("--main-log", required=True)
    three.add_argument("--main-report", required=True)
    three.add_argument("--maximal-log", required=True)
    three.add_argument("--maximal-report", required=True)
    three.add_argument("--places", required=True, help="JSON file written with the cells alone")
    three.add_argument("--alone-main-log", required=True)
    three.add_argument("--alone-main-report", required=True)
    three.add_argument("--alone-maximal-log", required=True)
    three.add_argument("--alone-maximal-report", required=True)
    three.add_argument("--band", type=float, required=True, help="markers this close to a cut edge are counted apart, um")
    args = parser.parse_args()
    try:
        return {"clip": clip, "alone": alone, "case": case, "summary": summary}[args.command](args)
    except (OSError, ValueError, KeyError, TypeError, ElementTree.ParseError, SummaryError) as error:
        print(f"PAD ABUTMENTS ERROR: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
