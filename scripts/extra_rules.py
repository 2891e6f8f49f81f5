#!/usr/bin/env python3
"""Rule counts of the kit's maximal DRC deck on the die, with each marker placed in the cell it falls in."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

# DEF orientation to KLayout's rotation code
ORIENT_CODES = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}
PAD_RING_MASTERS = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")
TOLERANCE = 0.01


class SummaryError(Exception):
    pass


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


def section(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        raise SummaryError(f"DEF has no {name} section")
    return text[start:end]


class Design:
    """Die area, placed macros and bond-pad ports of the die's DEF."""

    def __init__(self, path, sizes):
        text = open(path).read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        units = float(match.group(1)) if match else 1000.0
        match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not match:
            raise SummaryError(f"{path} has no DIEAREA")
        self.die = tuple(int(value) / units for value in match.groups())

        self.components = []
        for name, master, x, y, orient in re.findall(
                r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                section(text, "COMPONENTS")):
            if master not in sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
                continue
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) / units, int(y) / units
            self.components.append((x0, y0, x0 + width, y0 + height, master, name, orient))

        self.ports = {}
        for name in ("SPECIALNETS", "NETS"):
            for statement in section(text, name).split(";"):
                pads = re.findall(r"\(\s*(\S+)\s+pad\s*\)", statement)
                if not pads:
                    continue
                pins = re.findall(r"\(\s*PIN\s+(\S+)\s*\)", statement)
                net = statement.split()[1]
                for pad in pads:
                    self.ports.setdefault(pad, pins[0] if pins else net)

        self.bond_pads = []
        for x0, y0, x1, y1, master, name, orient in self.components:
            if master.startswith("bondpad"):
                self.bond_pads.append((x0, y0, x1, y1, name, self.edge((x0 + x1) / 2, (y0 + y1) / 2),
                                       self.ports.get(name, "-")))
        self.bond_pads.sort(key=self.ring_order)

    def ring_order(self, pad):
        """Counter-clockwise round the die, from the south-west corner."""
        x, y, edge = (pad[0] + pad[2]) / 2, (pad[1] + pad[3]) / 2, pad[5]
        return {"south": (0, x), "east": (1, y), "north": (2, -x), "west": (3, -y)}[edge]

    def edge(self, x, y):
        left, bottom, right, top = self.die
        gaps = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
        return min(gaps, key=gaps.get)

    def transform(self, component, sizes):
        """Placement of a component as a KLayout transformation of its LEF frame."""
        x0, y0, _, _, master, _, orient = component
        code = ORIENT_CODES[orient]
        corner = db.DTrans(code % 4, code >= 4, 0.0, 0.0) * db.DBox(0, 0, *sizes[master])
        return db.DTrans(code % 4, code >= 4, x0 - corner.left, y0 - corner.bottom)


def kind_of(master):
    if master.startswith(PAD_RING_MASTERS):
        return "kit pad ring"
    if master.startswith("RM_IHPSG13"):
        return "kit SRAM"
    if master == "channel_pair":
        return "partition"
    return None


class BoxIndex:
    """Placed boxes bucketed on a coarse grid, so many markers can be looked up quickly."""

    def __init__(self, boxes, step=100.0):
        self.step = step
        self.buckets = defaultdict(list)
        for box in boxes:
            for column in range(int(box[0] // step), int(box[2] // step) + 1):
                for row in range(int(box[1] // step), int(box[3] // step) + 1):
                    self.buckets[column, row].append(box)

    def find(self, x, y):
        for box in self.buckets.get((int(x // self.step), int(y // self.step)), ()):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                return box
        return None


def parse_marker(value):
    """Point groups of a marker value: the two edges of an edge pair, else a single group."""
    kind, _, body = (value or "").partition(":")
    number = r"-?\d+(?:\.\d*)?(?:[eE]-?\d+)?"
    parts = body.split(")/(") if kind.strip() == "edge-pair" else [body]
    groups = [[(float(x), float(y)) for x, y in re.findall(rf"({number}),({number})", part)] for part in parts]
    if kind.strip() not in ("edge-pair", "edge", "polygon", "box") or not all(groups):
        raise SummaryError(f"marker value not understood: {value!r}")
    return groups


def anchor(groups):
    """Middle of the first group, which is the pad's edge when the pad is the first operand of a check."""
    points = groups[0]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_log(path):
    text = open(path, errors="replace").read()
    counts = re.findall(r"^Rule (\S+): (\d+) error\(s\)", text, re.M)
    if "completed in" not in text or not counts:
        raise SummaryError(f"{path} shows no finished run ({len(counts)} rule counts printed)")
    total = re.search(r"Number of DRC errors for maximum rule set: (\d+)", text)
    return text, counts, total


class Hierarchy:
    """Every placement of a GDS cell in the die's top cell, as transformations in microns."""

    def __init__(self, path, top):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.cell(top)
        if self.top is None:
            raise SummaryError(f"{path} has no cell {top}")
        self.memo = {self.top.cell_index(): [db.DCplxTrans()]}

    def placements(self, name):
        cell = self.layout.cell(name)
        if cell is None:
            raise SummaryError(f"a marker is held in cell {name}, which the GDS does not contain")
        return self._paths(cell.cell_index())

    def _paths(self, index):
        if index not in self.memo:
            paths = []
            for parent in self.layout.cell(index).each_parent_inst():
                instance = parent.child_inst()
                for outer in self._paths(parent.parent_cell_index()):
                    paths.extend(outer * trans for trans in instance.dcell_inst.each_cplx_trans())
            self.memo[index] = paths
        return self.memo[index]


def same_orientation(first, second):
    return first.rot() == second.rot() and abs(first.mag - second.mag) < 1e-9


def read_report(path, top, hierarchy):
    """Markers of the report, each cell-held one repeated at every instance of its cell variant."""
    root = ElementTree.parse(path).getroot()

    variants = {}
    for cell in root.iter("cell"):
        name = cell.findtext("name")
        if name is None:
            continue
        variant = cell.findtext("variant") or ""
        key = f"{name}:{variant}" if variant else name
        if name == top:
            variants[key] = [db.DCplxTrans()]
            continue
        orientation = db.DCplxTrans.from_s(variant) if variant else None
        if orientation and orientation.disp.abs() > 1e-9:
            raise SummaryError(f"cell variant {key} carries a displacement, which this summary cannot place")
        placements = [trans for trans in hierarchy.placements(name)
                      if orientation is None or same_orientation(trans, orientation)]
        if not placements:
            raise SummaryError(f"cell variant {key} has no instance in the die")

        # The report's own reference to the top must be one of the placements found in the GDS.
        for reference in cell.iter("ref"):
            if reference.findtext("parent") == top:
                trans = db.DCplxTrans.from_s(reference.findtext("trans") or "")
                if not any(str(trans) == str(placement) for placement in placements):
                    raise SummaryError(f"reference {trans} of {key} is not a placement of {name} in the GDS")
        variants[key] = placements

    markers = []
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        if cell not in variants:
            raise SummaryError(f"marker of {rule} is held in {cell!r}, which the report does not list")
        groups = parse_marker(item.findtext("values/value"))
        placed = []
        for trans in variants[cell]:
            placed.append([[(point.x, point.y) for point in (trans * db.DPoint(x, y) for x, y in group)]
                           for group in groups])
        markers.append((rule, cell, groups, placed))
    return markers


def pad_table(rules, markers, design):
    """Markers of the Pad rules counted at the bond pad their pad edge lies on."""
    index = BoxIndex(design.bond_pads, step=200.0)
    counts = defaultdict(Counter)
    elsewhere = Counter()
    for rule, groups in markers:
        if rule not in rules:
            continue
        pad = index.find(*anchor(groups))
        if pad:
            counts[pad[4]][rule] += 1
        else:
            elsewhere[rule] += 1

    width = max([len(pad[4]) for pad in design.bond_pads] + [8])
    ports = max([len(pad[6]) for pad in design.bond_pads] + [4])
    print(f"{'bond pad':{width}}  {'edge':5}  {'port':{ports}}" + "".join(f"  {rule:>7}" for rule in rules))
    for pad in design.bond_pads:
        print(f"{pad[4]:{width}}  {pad[5]:5}  {pad[6]:{ports}}"
              + "".join(f"  {counts[pad[4]][rule]:>7}" for rule in rules))
    for rule in rules:
        flagged = [pad for pad in design.bond_pads if counts[pad[4]][rule]]
        total = sum(counts[pad[4]][rule] for pad in design.bond_pads)
        edges = ", ".join(f"{edge} {sum(pad[5] == edge for pad in flagged)}" for edge in ("south", "east", "north", "west"))
        print(f"{rule}: {total} markers at {len(flagged)} of {len(design.bond_pads)} bond pads ({edges}), "
              f"{elsewhere[rule]} away from bond pads")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the deck's printed output")
    parser.add_argument("report", help="its marker database (.lyrdb)")
    parser.add_argument("--def", dest="def_path", required=True, help="the die's DEF")
    parser.add_argument("--gds", required=True, help="the die's GDS, for the placements of cell-held markers")
    parser.add_argument("--top", default="elbe_top")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    try:
        text, counts, total = read_log(args.log)
        sizes = read_lef_sizes(args.lef)
        design = Design(args.def_path, sizes)
        hierarchy = Hierarchy(args.gds, args.top)
        markers = read_report(args.report, args.top, hierarchy)
    except (OSError, ValueError, KeyError, IndexError, ElementTree.ParseError, SummaryError) as error:
        print(f"EXTRA RULES ERROR: {error}")
        return 1

    boxes = [(x0, y0, x1, y1, kind_of(master), master, name)
             for x0, y0, x1, y1, master, name, _ in design.components if kind_of(master)]
    index = BoxIndex(boxes)

    def place_of(point):
        box = index.find(*point)
        return f"{box[4]} ({box[5]})" if box else "top's own cells or wiring"

    # AS HELD IN THE REPORT
    places = defaultdict(Counter)
    for rule, cell, groups, placed in markers:
        if cell == args.top:
            places[rule][place_of(groups[0][0])] += 1
        else:
            places[rule][f"cell {cell} ({len(placed)} instances)"] += 1

    rules = len(counts)
    marked = [(rule, int(count)) for rule, count in counts if int(count)]
    print(f"{rules} rule counts printed, {len(marked)} rules with markers, "
          f"{total.group(1) if total else sum(count for _, count in marked)} markers in all")
    for rule, count in counts:
        detail = ", ".join(f"{number} in {place}" for place, number in places.get(rule, {}).items())
        print(f"{rule:24} {count:>7}" + (f"  {detail}" if detail else ""))

    # PLACED IN THE DIE
    print()
    print("Markers placed in the die (a marker held in a cell variant counts once per instance of that variant)")
    placed_places = defaultdict(Counter)
    for rule, cell, groups, placed in markers:
        for copy in placed:
            placed_places[rule][place_of(copy[0][0])] += 1
    for rule in dict.fromkeys(rule for rule, _ in marked):
        detail = ", ".join(f"{number} in {place}" for place, number in placed_places[rule].items())
        print(f"{rule:24} {sum(placed_places[rule].values()):>7}  {detail}")

    # PAD RULES BY BOND PAD
    print()
    pad_rules = list(dict.fromkeys(rule for rule, _ in counts if rule.startswith("Pad.")))
    pad_table(pad_rules, [(rule, copy) for rule, _, _, placed in markers for copy in placed], design)
    return 0


if __name__ == "__main__":
    sys.exit(main())
