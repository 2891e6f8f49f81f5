#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy as np
from scipy import sparse
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import splu

MBIST_VOLTS = 1.08
BIN = 20.0
TOLERANCE = 0.002
PAD_RAIL_LAYERS = ("Metal3", "Metal4", "Metal5", "TopMetal1")
STRAP_UM = 500.0                # longest wire between the core ring and the pad row taken as a strap


class Failure(Exception):
    pass


# TECHNOLOGY
# A metal's DCCURRENTDENSITY is in mA per um of width, a cut layer's in mA per cut: the kit's process
# specification gives its via limits per via, and the LEF carries the same numbers.
def read_technology(lef_path):
    """Sheet or cut resistance and DC limit of each layer, in LEF order."""
    layers = {}
    name = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        # A via definition names its layers with a closing semicolon: only bare LAYER lines open one.
        if words[0] == "LAYER" and len(words) == 2:
            name = words[1]
            layers[name] = {"type": None, "sheet": None, "cut_ohms": None, "limit": None}
        elif name is None:
            continue
        elif words[0] == "TYPE":
            layers[name]["type"] = words[1].rstrip(";")
        elif words[0] == "RESISTANCE" and len(words) >= 3 and words[1] == "RPERSQ":
            layers[name]["sheet"] = float(words[2])
        elif words[0] == "RESISTANCE" and len(words) >= 2:
            layers[name]["cut_ohms"] = float(words[1].rstrip(";"))
        elif words[0] == "DCCURRENTDENSITY" and len(words) >= 3 and words[1] == "AVERAGE":
            layers[name]["limit"] = float(words[2])
        elif words[0] == "END" and len(words) >= 2 and words[1] == name:
            name = None
    layers = {key: value for key, value in layers.items() if value["limit"] is not None}
    if not layers:
        raise Failure(f"no DCCURRENTDENSITY in {lef_path}")
    return layers


# PARTITION
# The partition is solved by the router's own analysis with every TopMetal1 pin at the supply voltage.
def read_log(log_path):
    text = Path(log_path).read_text()
    results = {}
    for block in re.split(r"^POWER GRID NET ", text, flags=re.M)[1:]:
        net = block.split()[0]
        drop = re.search(r"Worstcase IR drop:\s*(\S+) V", block)
        connected = re.search(rf"All shapes on net {net} are connected", block)
        resistors = re.search(r"Number of resistors:\s*(\d+)", block)
        if not (drop and resistors):
            raise Failure(f"no IR or EM result for {net} in {log_path}")
        results[net] = {"drop": float(drop.group(1)), "connected": bool(connected)}
    if set(results) != {"VDD", "VSS"}:
        raise Failure(f"results for {sorted(results)} only in {log_path}")
    return results


def read_total_power(report_path):
    for line in Path(report_path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "Total" and len(words) >= 5:
            return float(words[4])
    raise Failure(f"no total in {report_path}")


class Shapes:
    """Wires, via pads and vias of one net, binned for lookup by point."""

    def __init__(self, path):
        self.bins = defaultdict(list)
        self.vias = []
        with open(path) as handle:
            for row in csv.DictReader(handle):
                box = tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax"))
                if row["kind"] == "via":
                    index = len(self.vias)
                    self.vias.append((row["layer"], box, int(row["cuts"]), float(row["cut_area"])))
                    self._add(("via", row["layer"]), box, index)
                else:
                    self._add(("metal", row["layer"]), box, box)

    def _add(self, key, box, item):
        for i in range(int(box[0] // BIN), int(box[2] // BIN) + 1):
            for j in range(int(box[1] // BIN), int(box[3] // BIN) + 1):
                self.bins[key + (i, j)].append((box, item))

    def find(self, key, x, y):
        found = []
        for box, item in self.bins.get(key + (int(x // BIN), int(y // BIN)), ()):
            if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE:
                found.append(item)
        return found


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def check_currents(out, net, limits, cut_between, macros):
    shapes = Shapes(out / f"shapes_{net}.csv")
    wire_worst = {}
    via_current = defaultdict(float)
    strap_feed = defaultdict(float)
    in_macros = 0
    unmatched = 0
    rows = 0
    with open(out / f"em_{net}.csv") as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            rows += 1
            layer0, x0, y0, layer1, x1, y1, current = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(float(row[6]))
            xm = (x0 + x1) / 2
            ym = (y0 + y1) / 2
            if layer0 == layer1:
                boxes = [box for box in shapes.find(("metal", layer0), xm, ym)
                         if inside(box, x0, y0) or inside(box, x1, y1)]
                if not boxes:
                    if any(inside(box, xm, ym) for box in macros):
                        in_macros += 1
                    else:
                        unmatched += 1
                    continue
                horizontal = abs(y1 - y0) < abs(x1 - x0)
                width = max((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in boxes)
                ratio = current * 1000.0 / (width * limits[layer0])
                if ratio > wire_worst.get(layer0, (0.0,))[0]:
                    wire_worst[layer0] = (ratio, current, width, xm, ym)
                continue
            cut = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
            vias = shapes.find(("via", cut), xm, ym)
            if not vias:
                if any(inside(box, xm, ym) for box in macros):
                    in_macros += 1
                else:
                    unmatched += 1
                continue
            via_current[vias[0]] += current
            # A strap that is the supply pin carries at most what its own vias take from it.
            if {layer0, layer1} == {"Metal5", "TopMetal1"}:
                strap_x = x1 if layer1 == "TopMetal1" else x0
                strap_feed[round(strap_x, 2)] += current
    if rows == 0:
        raise Failure(f"em_{net}.csv is empty")

    # The solver joins each cell to the nearest node, and a rail has nodes only at its via stacks, so a
    # rail piece shows almost no current. The stack's Via1 current is what the rail carries at most.
    via_worst = {}
    rail_worst = (0.0,)
    for index, current in via_current.items():
        cut, box, cuts, _ = shapes.vias[index]
        ratio = current * 1000.0 / (cuts * limits[cut])
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        if ratio > via_worst.get(cut, (0.0,))[0]:
            via_worst[cut] = (ratio, current, cuts, x, y)
        if cut == cut_between[("Metal1", "Metal2")]:
            rails = shapes.find(("metal", "Metal1"), x, y)
            if rails:
                width = min(min(rail[2] - rail[0], rail[3] - rail[1]) for rail in rails)
                rail_ratio = current * 1000.0 / (width * limits["Metal1"])
                if rail_ratio > rail_worst[0]:
                    rail_worst = (rail_ratio, current, width, x, y)
    return wire_worst, via_worst, rail_worst, strap_feed, in_macros, unmatched, rows


def check_partition(args, technology, limit_pct):
    out = Path(args.out)
    misses = []
    limits = {name: layer["limit"] for name, layer in technology.items()}
    metals = [name for name, layer in technology.items() if layer["type"] == "ROUTING"]
    cuts = [name for name, layer in technology.items() if layer["type"] == "CUT"]
    cut_between = {(metals[i], metals[i + 1]): cuts[i] for i in range(len(metals) - 1)}
    results = read_log(out / "run.log")
    total = read_total_power(out / "power_mbist.rpt")
    (out / "power.txt").write_text(f"{total:.6e}\n")
    macros = []
    with open(out / "macros.csv") as handle:
        for row in csv.DictReader(handle):
            macros.append(tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax")))

    print(f"{args.level}: MBIST power {total * 1000:.1f} mW (whole partition) at the slow corner, {MBIST_VOLTS} V")
    print()
    print(f"{'rail':6}{'worst drop':>12}{'share':>9}{'limit':>9}")
    for net in ("VDD", "VSS"):
        drop = results[net]["drop"]
        percent = drop / MBIST_VOLTS * 100
        print(f"{net:6}{drop * 1000:>9.2f} mV{percent:>8.2f}%{limit_pct:>8.2f}%")
        if not results[net]["connected"]:
            misses.append(f"{net} has shapes cut off from the sources")
        if percent > limit_pct:
            misses.append(f"{net} drop {percent:.2f}% over {limit_pct}%")

    for net in ("VDD", "VSS"):
        wire_worst, via_worst, rail_worst, strap_feed, in_macros, unmatched, rows = check_currents(
            out, net, limits, cut_between, macros)
        print()
        print(f"{net} currents against the LEF limits ({rows} resistors, {in_macros} inside macros not checked)")
        print(f"{'layer':10}{'I/limit':>9}{'current':>12}{'  width or cuts':16}{'at (um)':>20}")
        for layer in metals:
            if layer in wire_worst:
                ratio, current, width, x, y = wire_worst[layer]
                print(f"{layer:10}{ratio:>9.3f}{current * 1000:>9.3f} mA  {width:>7.2f} um{'':5}{x:>9.1f} {y:>9.1f}")
                if ratio > 1:
                    misses.append(f"{net} {layer} at {ratio:.2f} of its limit")
        if rail_worst[0] > 0:
            ratio, current, width, x, y = rail_worst
            print(f"{'Metal1':10}{ratio:>9.3f}{current * 1000:>9.3f} mA  {width:>7.2f} um{'':5}{x:>9.1f} {y:>9.1f}  rail, bound by its Via1 load")
            if ratio > 1:
                misses.append(f"{net} Metal1 rail at {ratio:.2f} of its limit")
        for layer in cuts:
            if layer in via_worst:
                ratio, current, count, x, y = via_worst[layer]
                print(f"{layer:10}{ratio:>9.3f}{current * 1000:>9.3f} mA  {count:>5} cuts{'':5}{x:>9.1f} {y:>9.1f}")
                if ratio > 1:
                    misses.append(f"{net} {layer} at {ratio:.2f} of its limit")
        if strap_feed:
            width = 4.0
            feed = max(strap_feed.values())
            ratio = feed * 1000.0 / (width * limits["TopMetal1"])
            print(f"{'TopMetal1':10}{ratio:>9.3f}{feed * 1000:>9.3f} mA  {width:>7.2f} um     supply pin strap, bound by its TopVia1 load")
            if ratio > 1:
                misses.append(f"{net} TopMetal1 pin strap at {ratio:.2f} of its limit")
        if unmatched:
            misses.append(f"{net}: {unmatched} resistors match no grid shape")
    return misses


# TOP GRID
# The top is solved here as one resistive network a supply: the pad ring's rails, the straps into the core
# ring, the ring, the TopMetal2 and TopMetal1 stripes, the joins onto the partitions' TopMetal1 pins and
# the pins themselves, the rails and via stacks down to every cell. Each core supply pad is an ideal
# source at its own cell, and cells, SRAMs and the partitions' pin feeds draw their currents as loads.
PARTS = ["pad ring rail", "pad strap", "pad strap via", "core ring", "TopMetal2 stripe", "TopVia2 join",
         "TopMetal1 stripe", "partition join", "partition pin", "SRAM grid", "SRAM join", "via stack", "Metal1 rail"]


class Wire:
    def __init__(self, layer, box, kind, name, conductance, parts, source=None):
        self.layer = layer
        self.box = box
        self.kind = kind
        self.name = name
        self.horizontal = (box[2] - box[0]) >= (box[3] - box[1])
        self.width = (box[3] - box[1]) if self.horizontal else (box[2] - box[0])
        self.centre = (box[1] + box[3]) / 2 if self.horizontal else (box[0] + box[2]) / 2
        self.start, self.end = (box[0], box[2]) if self.horizontal else (box[1], box[3])
        self.conductance = conductance       # siemens um, for one um of length
        self.parts = parts                   # (layer, width, conductance) of each metal in parallel
        self.source = source
        self.taps = {}


class Grid:
    def __init__(self, technology, net):
        self.technology = technology
        self.net = net
        self.parent = []
        self.position = []
        self.wires = []
        self.bins = defaultdict(list)
        self.free = {}
        self.pads = {}
        self.resistors = []
        self.details = []
        self.partitions = {}
        self.dangling = []

    # NODES
    def node(self, x, y):
        self.parent.append(len(self.parent))
        self.position.append((x, y))
        return len(self.parent) - 1

    def find(self, node):
        root = node
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[node] != root:
            self.parent[node], node = root, self.parent[node]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        sources = set(self.pads.values())
        if first in sources and second in sources:
            raise Failure(f"{self.net}: two supply pads joined without resistance")
        if second in sources:
            first, second = second, first
        self.parent[second] = first

    # WIRES
    def add_wire(self, wire):
        index = len(self.wires)
        self.wires.append(wire)
        box = wire.box
        for i in range(int((box[0] - 1) // BIN), int((box[2] + 1) // BIN) + 1):
            for j in range(int((box[1] - 1) // BIN), int((box[3] + 1) // BIN) + 1):
                self.bins[(wire.layer, i, j)].append(index)
        return index

    def plain_wire(self, layer, box, kind, name):
        sheet = self.technology[layer]["sheet"]
        width = min(box[2] - box[0], box[3] - box[1])
        return self.add_wire(Wire(layer, box, kind, name, width / sheet, [(layer, width, width / sheet)]))

    def wires_at(self, layer, x, y, tolerance=TOLERANCE):
        found = []
        for index in self.bins.get((layer, int(x // BIN), int(y // BIN)), ()):
            box = self.wires[index].box
            if box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance:
                found.append(index)
        return found

    def tap(self, index, coordinate):
        wire = self.wires[index]
        if wire.source is not None:
            return self.pads[wire.source]
        coordinate = round(min(max(coordinate, wire.start), wire.end), 3)
        if coordinate not in wire.taps:
            x, y = (coordinate, wire.centre) if wire.horizontal else (wire.centre, coordinate)
            wire.taps[coordinate] = self.node(x, y)
        return wire.taps[coordinate]

    def point(self, layer, x, y):
        """The node at a via's end: on every wire of the layer there, or a bare node between stacked vias."""
        found = self.wires_at(layer, x, y)
        if not found:
            key = (layer, round(x, 2), round(y, 2))
            if key not in self.free:
                self.free[key] = self.node(x, y)
            return self.free[key], []
        nodes = [self.tap(index, x if self.wires[index].horizontal else y) for index in found]
        for other in nodes[1:]:
            self.join(nodes[0], other)
        return nodes[0], found

    def overlaps(self):
        """Wires of one layer that touch are joined in the middle of their common area."""
        seen = set()
        for members in self.bins.values():
            for first in range(len(members)):
                for second in range(first + 1, len(members)):
                    pair = (members[first], members[second])
                    if pair in seen:
                        continue
                    seen.add(pair)
                    a, b = self.wires[pair[0]], self.wires[pair[1]]
                    x0, y0 = max(a.box[0], b.box[0]), max(a.box[1], b.box[1])
                    x1, y1 = min(a.box[2], b.box[2]), min(a.box[3], b.box[3])
                    if x1 < x0 - TOLERANCE or y1 < y0 - TOLERANCE:
                        continue
                    x, y = (x0 + x1) / 2, (y0 + y1) / 2
                    self.join(self.tap(pair[0], x if a.horizontal else y), self.tap(pair[1], x if b.horizontal else y))

    def add_resistor(self, first, second, ohms, detail):
        self.resistors.append((first, second, ohms))
        self.details.append(detail)

    def wire_resistors(self):
        for index, wire in enumerate(self.wires):
            if wire.source is not None or len(wire.taps) < 2:
                continue
            # A wire of several metals reaches its limit where the first of them does.
            limit = min(width * self.technology[layer]["limit"] * wire.conductance / conductance
                        for layer, width, conductance in wire.parts)
            coordinates = sorted(wire.taps)
            for low, high in zip(coordinates, coordinates[1:]):
                if high - low < 1e-6:
                    self.join(wire.taps[low], wire.taps[high])
                    continue
                self.add_resistor(wire.taps[low], wire.taps[high], (high - low) / wire.conductance,
                                  {"kind": wire.kind, "wire": index, "limit_ma": limit, "size": f"{wire.width:.2f} um"})


def box_of(row):
    return tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax"))


def read_csv(path):
    if not Path(path).is_file():
        raise Failure(f"missing input {path}")
    with open(path) as handle:
        return list(csv.DictReader(handle))


def side_of(box, ring):
    if box[2] <= ring[0] + TOLERANCE:
        return "west"
    if box[0] >= ring[2] - TOLERANCE:
        return "east"
    return "south" if box[3] <= ring[1] + TOLERANCE else "north"


def pad_ring_rails(grid, pins, own_pads, skipped_pads, ring):
    """Every pad, filler and corner carries each supply's rail on Metal3 to TopMetal1, tied by vias in
    each cell, so a cell's rail is one conductor with its metals in parallel."""
    by_instance = defaultdict(list)
    for row in pins:
        if row["kind"] == "pad":
            by_instance[row["instance"]].append(row)
    count = 0
    for instance, rows in by_instance.items():
        if instance in own_pads and instance not in skipped_pads:
            for row in rows:
                grid.add_wire(Wire(row["layer"], box_of(row), "supply pad", instance, 1.0, [],
                                   source=instance))
            continue
        tops = [box_of(row) for row in rows if row["layer"] == "TopMetal1"]
        if not tops:
            continue
        if rows[0]["master"] == "sg13g2_Corner":
            # Only stubs at its two inner edges are pins: the rail turns between them.
            if len(tops) != 2:
                raise Failure(f"corner {instance} has {len(tops)} TopMetal1 pins on {grid.net}")
            flat, upright = sorted(tops, key=lambda box: (box[3] - box[1]) - (box[2] - box[0]))
            elbow = ((flat[0] + flat[2]) / 2, (upright[1] + upright[3]) / 2)
            half = (flat[2] - flat[0]) / 2
            parts = {}
            for row in rows:
                if row["layer"] in PAD_RAIL_LAYERS:
                    box = box_of(row)
                    width = max(box[2] - box[0], box[3] - box[1])
                    parts[row["layer"]] = (row["layer"], width, width / grid.technology[row["layer"]]["sheet"])
            parts = list(parts.values())
            edge_y = flat[1] if abs(flat[1] - elbow[1]) > abs(flat[3] - elbow[1]) else flat[3]
            edge_x = upright[0] if abs(upright[0] - elbow[0]) > abs(upright[2] - elbow[0]) else upright[2]
            legs = ((elbow[0] - half, min(edge_y, elbow[1]), elbow[0] + half, max(edge_y, elbow[1])),
                    (min(edge_x, elbow[0]), elbow[1] - half, max(edge_x, elbow[0]), elbow[1] + half))
            for box in legs:
                grid.add_wire(Wire("TopMetal1", box, "pad ring rail", f"pad ring {side_of(box, ring)} {instance}",
                                   sum(part[2] for part in parts), parts))
            count += 1
            continue
        top = max(tops, key=lambda box: max(box[2] - box[0], box[3] - box[1]))
        along = max(top[2] - top[0], top[3] - top[1])
        parts = []
        for row in rows:
            box = box_of(row)
            if row["layer"] in PAD_RAIL_LAYERS and max(box[2] - box[0], box[3] - box[1]) >= along - TOLERANCE:
                width = min(box[2] - box[0], box[3] - box[1])
                parts.append((row["layer"], width, width / grid.technology[row["layer"]]["sheet"]))
        grid.add_wire(Wire("TopMetal1", top, "pad ring rail", f"pad ring {side_of(top, ring)} {instance}",
                           sum(part[2] for part in parts), parts))
        count += 1
    return count


def build_grid(technology, net, out, supply_pads, skipped_pads, macros):
    grid = Grid(technology, net)
    pads = [row for row in supply_pads if row["net"] == net and row["name"] not in skipped_pads]
    if not pads:
        raise Failure(f"no {net} supply pad")
    for row in pads:
        box = box_of(row)
        grid.pads[row["name"]] = grid.node((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    rows = read_csv(out / f"grid_{net}.csv")
    pins = read_csv(out / f"pins_{net}.csv")
    rings = [box_of(row) for row in rows if row["kind"] == "wire" and row["shape"] == "RING"]
    if not rings:
        raise Failure(f"no core ring on {net}")
    ring = (min(box[0] for box in rings), min(box[1] for box in rings),
            max(box[2] for box in rings), max(box[3] for box in rings))

    # WIRES OF THE NET
    for row in rows:
        if row["kind"] != "wire":
            continue
        box = box_of(row)
        layer = row["layer"]
        outside = box[0] < ring[0] - TOLERANCE or box[1] < ring[1] - TOLERANCE or \
            box[2] > ring[2] + TOLERANCE or box[3] > ring[3] + TOLERANCE
        outside = outside and max(box[2] - box[0], box[3] - box[1]) < STRAP_UM
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if row["shape"] == "RING":
            inner = (ring[0] + 30, ring[1] + 30, ring[2] - 30, ring[3] - 30)
            grid.plain_wire(layer, box, "core ring", f"core ring {side_of(box, inner)}")
        elif outside:
            grid.plain_wire(layer, box, "pad strap", f"pad strap {layer} at {middle[0]:.1f}, {middle[1]:.1f}")
        elif layer == "Metal1":
            grid.plain_wire(layer, box, "Metal1 rail", f"Metal1 rail y={middle[1]:.2f}")
        elif layer == "Metal5" and row["shape"] == "STRIPE":
            grid.plain_wire(layer, box, "SRAM grid", f"SRAM grid Metal5 y={middle[1]:.2f}")
        elif layer == "Metal5":
            grid.plain_wire(layer, box, "via stack", "via stack landing")
        elif layer == "TopMetal2":
            grid.plain_wire(layer, box, "TopMetal2 stripe", f"TopMetal2 stripe y={middle[1]:.1f} x {box[0]:.0f}-{box[2]:.0f}")
        elif layer == "TopMetal1":
            grid.plain_wire(layer, box, "TopMetal1 stripe", f"TopMetal1 stripe x={middle[0]:.1f} y {box[1]:.0f}-{box[3]:.0f}")
        else:
            raise Failure(f"{net} wire on {layer} at {middle[0]:.1f}, {middle[1]:.1f} is of no known part")

    # PINS OF THE PAD RING AND PARTITIONS
    own_pads = {row["name"] for row in supply_pads if row["net"] == net}
    if pad_ring_rails(grid, pins, own_pads, skipped_pads, ring) == 0:
        raise Failure(f"no pad ring rails on {net}")
    for row in pins:
        if row["kind"] == "partition" and row["layer"] == "TopMetal1":
            box = box_of(row)
            index = grid.plain_wire("TopMetal1", box, "partition pin",
                                    f"pin of {row['instance']} x={(box[0] + box[2]) / 2:.1f}")
            grid.partitions.setdefault(row["instance"], []).append(index)

    grid.overlaps()

    # VIAS
    for row in rows:
        if row["kind"] != "via":
            continue
        box = box_of(row)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        bottom, under = grid.point(row["bottom"], x, y)
        top, over = grid.point(row["top"], x, y)
        if (row["top"] in ("TopMetal1", "TopMetal2") and not over) or (row["bottom"] == "TopMetal1" and not under):
            grid.dangling.append(f"{row['layer']} at {x:.1f}, {y:.1f}")
        kinds = {grid.wires[index].kind for index in under + over}
        cut = row["layer"]
        cuts = int(row["cuts"])
        if "partition pin" in kinds:
            kind = "partition join"
        elif kinds & {"pad ring rail", "pad strap", "supply pad"}:
            kind = "pad strap via"
        elif row["shape"] == "RING":
            kind = "core ring"
        elif cut == "TopVia2":
            kind = "TopVia2 join"
        elif not under and any(inside(macro, x, y) for macro in macros):
            kind = "SRAM join"
        elif "SRAM grid" in kinds and cut == "TopVia1":
            kind = "SRAM grid"
        else:
            kind = "via stack"
        grid.add_resistor(bottom, top, technology[cut]["cut_ohms"] / cuts,
                          {"kind": kind, "via": (x, y), "limit_ma": cuts * technology[cut]["limit"],
                           "size": f"{cuts} cuts", "name": f"{cut} {cuts} cuts at {x:.1f}, {y:.1f}"})
    return grid


def attach_loads(grid, cells, feeds):
    """Taps of every load: a cell on its own Metal1 rail at its middle, an SRAM spread over the vias onto
    its pins, a partition over its own TopVia1 feeds. Returns load name: [(node, weight)] and misses."""
    taps = {}
    lost = []
    for row in cells:
        box = box_of(row)
        if row["kind"] == "cell":
            x = (box[0] + box[2]) / 2
            best = None
            for edge in (box[1], box[3]):
                for index in grid.wires_at("Metal1", x, edge, tolerance=0.3):
                    wire = grid.wires[index]
                    if wire.kind == "Metal1 rail" and (best is None or abs(wire.centre - edge) < best[0]):
                        best = (abs(wire.centre - edge), index)
            if best is None:
                lost.append(row["name"])
                continue
            taps[row["name"]] = [(grid.tap(best[1], x), 1.0)]
        elif row["kind"] == "macro":
            nodes = [first for (first, _, _), detail in zip(grid.resistors, grid.details)
                     if detail["kind"] == "SRAM join" and inside(box, *detail["via"])]
            if not nodes:
                lost.append(row["name"])
                continue
            taps[row["name"]] = [(node, 1.0 / len(nodes)) for node in nodes]
    for name, points in feeds.items():
        pins = set(grid.partitions.get(name, ()))
        placed = []
        for x, y, weight in points:
            found = [index for index in grid.wires_at("TopMetal1", x, y, tolerance=0.6) if index in pins]
            if found:
                wire = grid.wires[found[0]]
                placed.append((grid.tap(found[0], x if wire.horizontal else y), weight))
        total = sum(weight for _, weight in placed)
        if len(placed) < len(points) or total <= 0:
            lost.append(f"{name} ({len(points) - len(placed)} of {len(points)} feeds off its pins)")
            continue
        taps[name] = [(node, weight / total) for node, weight in placed]
    return taps, lost


def partition_feeds(pair_out, net, placements):
    """Where each partition takes its current from its TopMetal1 pins: the TopVia1 currents of the
    partition's own solution, moved into each instance."""
    path = Path(pair_out) / f"em_{net}.csv"
    if not path.is_file():
        raise Failure(f"missing input {path}")
    feeds = defaultdict(float)
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            if {row[0], row[3]} == {"Metal5", "TopMetal1"}:
                feeds[(float(row[1]), float(row[2]))] += abs(float(row[6]))
    if not feeds:
        raise Failure(f"no TopVia1 currents in {path}")
    placed = {}
    for name, (box, orient) in placements.items():
        flip_x = orient in ("MY", "R180")
        flip_y = orient in ("MX", "R180")
        if orient not in ("R0", "MX", "MY", "R180"):
            raise Failure(f"partition {name} in orientation {orient}")
        placed[name] = [(box[2] - x if flip_x else box[0] + x, box[3] - y if flip_y else box[1] + y, current)
                        for (x, y), current in feeds.items()]
    return placed


class Solution:
    """Drops of one supply for every case, each pad held at 0: a node's drop is how far it lies below
    VDD, or above VSS."""

    def __init__(self, grid, loads):
        roots = {}
        index = np.empty(len(grid.parent), dtype=int)
        for node in range(len(grid.parent)):
            index[node] = roots.setdefault(grid.find(node), len(roots))
        self.index = index
        count = len(roots)
        self.positions = {}
        for node, position in enumerate(grid.position):
            self.positions.setdefault(index[node], position)
        first = index[[r[0] for r in grid.resistors]]
        second = index[[r[1] for r in grid.resistors]]
        conductance = np.array([1.0 / r[2] for r in grid.resistors])
        conductance[first == second] = 0.0
        self.first, self.second, self.conductance = first, second, conductance
        keep = conductance > 0
        matrix = sparse.coo_matrix((np.concatenate([-conductance[keep], -conductance[keep], conductance[keep], conductance[keep]]),
                                    (np.concatenate([first[keep], second[keep], first[keep], second[keep]]),
                                     np.concatenate([second[keep], first[keep], first[keep], second[keep]]))),
                                   shape=(count, count)).tocsr()
        self.pad_index = {name: index[node] for name, node in grid.pads.items()}
        sources = np.zeros(count, dtype=bool)
        sources[list(self.pad_index.values())] = True

        # A load on a piece with no path to a pad is cut off; a bare piece is left out.
        _, labels = connected_components(matrix, directed=False)
        fed = np.zeros(labels.max() + 1, dtype=bool)
        fed[labels[sources]] = True
        self.cut_off = {}
        for case, case_loads in loads.items():
            lost = sum(current for node, current in case_loads.items() if not fed[labels[index[node]]])
            if lost > 0:
                self.cut_off[case] = lost
        self.unfed = int((~fed[labels]).sum())
        unknown = np.flatnonzero(fed[labels] & ~sources)
        factors = splu(matrix[unknown][:, unknown].tocsc())
        self.drop = {}
        self.current = {}
        for case, case_loads in loads.items():
            drawn = np.zeros(count)
            for node, current in case_loads.items():
                drawn[index[node]] += current
            drop = np.zeros(count)
            drop[unknown] = factors.solve(drawn[unknown])
            self.drop[case] = drop
            self.current[case] = (drop[second] - drop[first]) * conductance

    def pad_currents(self, case):
        result = {}
        for name, node in self.pad_index.items():
            flow = np.where(self.first == node, self.current[case], 0.0) - np.where(self.second == node, self.current[case], 0.0)
            result[name] = float(flow.sum())
        return result


def worst_path(solution, case, start):
    """From a load back to a pad, each step along the resistor that brings the node the most current.
    Where paths run side by side (pad ring and core ring, say) it follows the one that carries more."""
    drop = solution.drop[case]
    current = solution.current[case]
    neighbours = defaultdict(list)
    for position in np.flatnonzero(solution.conductance > 0):
        neighbours[solution.first[position]].append((solution.second[position], position))
        neighbours[solution.second[position]].append((solution.first[position], position))
    pads = set(solution.pad_index.values())
    node = solution.index[start]
    steps = []
    while node not in pads and len(steps) < 100000:
        best = None
        for other, position in neighbours[node]:
            if drop[other] < drop[node] and (best is None or abs(current[position]) > best[0]):
                best = (abs(current[position]), other, position)
        if best is None:
            break
        steps.append((node, best[1], best[2]))
        node = best[1]
    return steps, node


def describe(grid, detail):
    return grid.wires[detail["wire"]].name if "wire" in detail else detail["name"]


def load_cases(args, out):
    mbist_cells = read_csv(out / "cells_mbist.csv")
    work_cells = read_csv(out / "cells_workload.csv")
    measured = Path(args.pair_out) / "power.txt"
    if not measured.is_file():
        raise Failure(f"missing input {measured}")
    pair_mbist = float(measured.read_text().strip())
    if pair_mbist <= 0:
        raise Failure(f"no partition MBIST power in {measured}")
    figures = {}
    for label, path in (("top", args.workload_top), ("partition", args.workload_pair)):
        if not Path(path).is_file():
            raise Failure(f"missing input {path}")
        figures[label] = json.loads(Path(path).read_text()).get("figures", {})
    for label, key in (("top", "power_mw"), ("top", "pad_power_mw"), ("partition", "power_mw")):
        if not isinstance(figures[label].get(key), (int, float)):
            raise Failure(f"no {key} in the {label} sign-off report")
    partitions = {row["name"]: box_of(row) for row in mbist_cells if row["kind"] == "partition"}
    if not partitions:
        raise Failure("no partition among the top's instances")

    # The top's own cells take what sign-off leaves after the pad cells and partitions, spread by their
    # power at the default activity.
    pair_work = figures["partition"]["power_mw"] / 1000
    own_work = (figures["top"]["power_mw"] - figures["top"]["pad_power_mw"]) / 1000 - len(partitions) * pair_work
    estimated = sum(float(row["power"]) for row in work_cells if row["kind"] in ("cell", "macro"))
    if own_work <= 0 or estimated <= 0:
        raise Failure("the workload figures leave no power for the top's own cells")
    cases = {
        "MBIST": {"volts": MBIST_VOLTS, "corner": "slow", "partition": pair_mbist * args.scale,
                  "cells": {row["name"]: float(row["power"]) * args.scale
                            for row in mbist_cells if row["kind"] in ("cell", "macro")}},
        "workload": {"volts": args.workload_volts, "corner": "typical", "partition": pair_work * args.scale,
                     "cells": {row["name"]: float(row["power"]) * own_work / estimated * args.scale
                               for row in work_cells if row["kind"] in ("cell", "macro")}},
    }
    loaded = {row["name"]: row for row in mbist_cells + work_cells if row["kind"] in ("cell", "macro")}
    return cases, partitions, loaded, figures


def report_top(args, technology, limit_pct):
    out = Path(args.out)
    misses = []
    skipped = set(args.without_pad or [])
    supply_pads = read_csv(out / "supply_pads.csv")
    unknown = skipped - {row["name"] for row in supply_pads}
    if unknown:
        raise Failure(f"no supply pad {', '.join(sorted(unknown))}")
    cases, partitions, loaded, figures = load_cases(args, out)
    macros = [box_of(row) for row in loaded.values() if row["kind"] == "macro"]

    # LOADS
    print(f"{args.level}: own solve of the top's grid from the core supply pads to the partition pins and cells")
    print()
    print(f"{'case':10}{'corner':>9}{'supply':>8}{'own cells':>12}{'partition':>12}{'total':>10}{'current':>10}")
    for case, setting in cases.items():
        own = sum(setting["cells"].values())
        total = own + len(partitions) * setting["partition"]
        print(f"{case:10}{setting['corner']:>9}{setting['volts']:>7.2f}V{own * 1000:>9.1f} mW"
              f"{setting['partition'] * 1000:>9.1f} mW{total * 1000:>7.1f} mW{total / setting['volts'] * 1000:>7.1f} mA")
    print(f"MBIST: the MBIST run's activity, each partition at its own MBIST power ({args.pair_out}).")
    print(f"Workload: sign-off's power of the workload test, {figures['top']['power_mw']:.1f} mW less "
          f"{figures['top']['pad_power_mw']:.1f} mW of pad cells, {figures['partition']['power_mw']:.1f} mW a partition;")
    print("the top's own cells share their part by their power at the default activity.")
    print("Pad cells are left out: they draw from the pad ring and IOVDD. A partition draws its current where")
    print("its own MBIST solution feeds each TopMetal1 pin (MBIST), or evenly over those feeds (workload).")
    print("Every core supply pad is an ideal source at its own cell.")
    if args.scale != 1.0:
        print(f"Every load scaled by {args.scale}.")
    if skipped:
        print(f"Left out as if unbonded: {', '.join(sorted(skipped))}.")

    # SOLVE
    results = {}
    for net in ("VDD", "VSS"):
        grid = build_grid(technology, net, out, supply_pads, skipped, macros)
        pins = read_csv(out / f"pins_{net}.csv")
        orients = {row["instance"]: row["orient"] for row in pins if row["kind"] == "partition"}
        missing = set(partitions) - set(orients)
        if missing:
            raise Failure(f"no {net} pins on {', '.join(sorted(missing))}")
        feeds = partition_feeds(args.pair_out, net, {name: (box, orients[name]) for name, box in partitions.items()})
        taps, lost = attach_loads(grid, list(loaded.values()), feeds)
        for name in lost:
            misses.append(f"{net}: load {name} finds no supply metal")
        if grid.dangling:
            misses.append(f"{net}: {len(grid.dangling)} top vias land on no wire, first {grid.dangling[0]}")
        grid.wire_resistors()
        loads = {}
        for case, setting in cases.items():
            case_loads = defaultdict(float)
            for name, nodes in taps.items():
                if name in partitions:
                    amperes = setting["partition"] / setting["volts"]
                    if case == "workload":
                        nodes = [(node, 1.0 / len(nodes)) for node, _ in nodes]
                else:
                    amperes = setting["cells"].get(name, 0.0) / setting["volts"]
                for node, weight in nodes:
                    case_loads[node] += amperes * weight
            loads[case] = case_loads
        solution = Solution(grid, loads)
        kinds = [detail["kind"] for detail in grid.details]
        unclassified = set(kinds) - set(PARTS)
        if unclassified:
            raise Failure(f"{net}: resistors of no known part ({', '.join(sorted(unclassified))})")
        limits = np.array([detail["limit_ma"] for detail in grid.details])
        usage = {case: np.abs(solution.current[case]) * 1000 / limits for case in cases}
        results[net] = {"grid": grid, "solution": solution, "loads": loads, "taps": taps,
                        "kinds": np.array(kinds), "usage": usage}
        for case, current in solution.cut_off.items():
            misses.append(f"{net} {case}: {current * 1000:.2f} mA of loads cut off from every pad")

    # PAD CURRENTS
    for case in cases:
        print()
        print(f"{case}: current of each core supply pad, and the worst of its own joins against its limit")
        print(f"{'pad':20}{'edge':>7}{'net':>5}{'current':>12}{'share':>8}{'join I/limit':>14}")
        for net in ("VDD", "VSS"):
            result = results[net]
            solution = result["solution"]
            currents = solution.pad_currents(case)
            total = sum(currents.values())
            drawn = sum(result["loads"][case].values())
            for row in supply_pads:
                if row["net"] != net:
                    continue
                if row["name"] in skipped:
                    print(f"{row['name']:20}{row['edge']:>7}{net:>5}{'left out':>12}")
                    continue
                node = solution.pad_index[row["name"]]
                joins = np.flatnonzero(((solution.first == node) | (solution.second == node)) & (solution.conductance > 0))
                worst = result["usage"][case][joins].max() if joins.size else 0.0
                current = currents[row["name"]]
                print(f"{row['name']:20}{row['edge']:>7}{net:>5}{current * 1000:>9.2f} mA{current / total * 100:>7.1f}%{worst:>14.3f}")
                if joins.size == 0:
                    misses.append(f"{net}: pad {row['name']} joins no rail or strap")
            print(f"{'all':20}{'':>7}{net:>5}{total * 1000:>9.2f} mA   (loads {drawn * 1000:.2f} mA)")
            if abs(total - drawn) > 1e-6 + 1e-4 * drawn and not solution.cut_off:
                misses.append(f"{net} {case}: the pads give {total * 1000:.3f} mA for {drawn * 1000:.3f} mA of loads")

    # CURRENT AGAINST THE LEF LIMITS
    for case in cases:
        print()
        print(f"{case}: worst current against its LEF limit in each part of the grid")
        print(f"{'part':18}{'net':>5}{'I/limit':>9}{'current':>12}{'size':>10}  where")
        for part in PARTS:
            for net in ("VDD", "VSS"):
                result = results[net]
                members = np.flatnonzero(result["kinds"] == part)
                if members.size == 0:
                    continue
                position = members[np.argmax(result["usage"][case][members])]
                grid = result["grid"]
                ratio = result["usage"][case][position]
                current = abs(result["solution"].current[case][position]) * 1000
                name = describe(grid, grid.details[position])
                if "wire" in grid.details[position]:
                    x, y = result["solution"].positions[result["solution"].first[position]]
                    name += f", near {x:.0f}, {y:.0f}"
                print(f"{part:18}{net:>5}{ratio:>9.3f}{current:>9.2f} mA{grid.details[position]['size']:>10}  {name}")
                if ratio > 1:
                    misses.append(f"{net} {case} {part} at {ratio:.2f} of its limit ({name})")

    strap_rows = []
    for net in ("VDD", "VSS"):
        result = results[net]
        grid = result["grid"]
        for position in np.flatnonzero(np.isin(result["kinds"], ["pad strap", "pad strap via", "core ring"])):
            strap_rows.append([net, grid.details[position]["kind"], describe(grid, grid.details[position]),
                               grid.details[position]["size"]] +
                              [f"{abs(result['solution'].current[case][position]) * 1000:.3f}" for case in cases] +
                              [f"{result['usage'][case][position]:.4f}" for case in cases])
    with open(out / "straps.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "part", "piece", "size"] + [f"{case} mA" for case in cases] +
                        [f"{case} I/limit" for case in cases])
        writer.writerows(strap_rows)
    print(f"Every piece of the pad straps, their vias and the core ring: {out / 'straps.csv'}")

    # WHERE THE DROP BUILDS UP
    for case, setting in cases.items():
        print()
        print(f"{case}: worst drop at each stage, below {setting['volts']:.2f} V on VDD and above 0 V on VSS")
        print(f"{'stage':30}{'VDD mV':>9}{'at (um)':>18}{'VSS mV':>9}{'at (um)':>18}")
        table = defaultdict(dict)
        for net in ("VDD", "VSS"):
            result = results[net]
            grid, solution = result["grid"], result["solution"]
            drop = solution.drop[case]
            stages = defaultdict(list)
            for wire in grid.wires:
                if wire.kind == "pad ring rail":
                    stages[f"pad ring, {wire.name.split()[2]}"].extend(wire.taps.values())
                elif wire.kind == "pad strap":
                    stages["pad straps"].extend(wire.taps.values())
                elif wire.kind == "core ring":
                    stages[wire.name].extend(wire.taps.values())
                elif wire.kind in ("TopMetal2 stripe", "TopMetal1 stripe"):
                    stages[f"{wire.kind}s"].extend(wire.taps.values())
            stages["joins on partition pins"] = [grid.resistors[position][0] for position in
                                                 np.flatnonzero(result["kinds"] == "partition join")]
            for name, nodes in result["taps"].items():
                stage = "partition pin feeds" if name in partitions else "top cells"
                stages[stage].extend(node for node, _ in nodes)
            for stage, nodes in stages.items():
                if not nodes:
                    continue
                values = drop[solution.index[nodes]]
                best = int(np.argmax(values))
                table[stage][net] = (values[best] * 1000, solution.positions[solution.index[nodes[best]]])
        order = ["pad ring, north", "pad ring, west", "pad ring, east", "pad ring, south", "pad straps",
                 "core ring north", "core ring west", "core ring east", "core ring south", "TopMetal2 stripes",
                 "TopMetal1 stripes", "joins on partition pins", "partition pin feeds", "top cells"]
        print(f"{'supply pads':30}{0.0:>9.2f}{'':>18}{0.0:>9.2f}")
        for stage in order:
            if stage not in table:
                continue
            text = f"{stage:30}"
            for net in ("VDD", "VSS"):
                value, point = table[stage].get(net, (None, None))
                text += f"{value:>9.2f}{point[0]:>9.1f}{point[1]:>9.1f}" if value is not None else f"{'':>27}"
            print(text)
        for net in ("VDD", "VSS"):
            result = results[net]
            nodes = list(result["loads"][case])
            values = result["solution"].drop[case][result["solution"].index[nodes]]
            best = int(np.argmax(values))
            percent = values[best] / setting["volts"] * 100
            setting.setdefault("worst", {})[net] = (nodes[best], values[best], percent)
            if percent > limit_pct:
                misses.append(f"{net} {case} drop {percent:.2f}% over {limit_pct}%")
        print(f"{'worst load':30}" + "".join(f"{setting['worst'][net][1] * 1000:>9.2f}{setting['worst'][net][2]:>17.2f}%"
                                              for net in ("VDD", "VSS")))
        print(f"{'share limit':30}" + f"{limit_pct * setting['volts'] * 10:>9.2f}{limit_pct:>17.2f}%" * 2)

    # WORST PATHS
    for case, setting in cases.items():
        for net in ("VDD", "VSS"):
            result = results[net]
            grid, solution = result["grid"], result["solution"]
            start, value, percent = setting["worst"][net]
            owner = next(name for name, nodes in result["taps"].items() if any(node == start for node, _ in nodes))
            steps, end = worst_path(solution, case, start)
            drop = solution.drop[case]
            segments = []
            for node, other, position in steps:
                detail = grid.details[position]
                if detail["kind"] == "pad ring rail":
                    label = " ".join(grid.wires[detail["wire"]].name.split()[:3]) + " rail"
                elif detail["kind"] == "via stack" and "via" in detail:
                    label = f"via stack at {detail['via'][0]:.1f}, {detail['via'][1]:.1f}"
                else:
                    label = describe(grid, detail)
                piece = (drop[node] - drop[other]) * 1000
                if segments and segments[-1]["label"] == label:
                    segments[-1]["drop"] += piece
                else:
                    segments.append({"label": label, "drop": piece, "end": node, "kind": detail["kind"]})
            pad = next((name for name, node in solution.pad_index.items() if node == end), "no pad")
            print()
            print(f"{case} {net}: worst drop {value * 1000:.2f} mV ({percent:.2f}%) at {owner}, fed from {pad}")
            print(f"{'segment, from the pad':58}{'drop mV':>9}{'sum mV':>9}  ends at (um)")
            total = 0.0
            for segment in reversed(segments):
                total += segment["drop"]
                point = solution.positions[segment["end"]]
                print(f"{segment['label'][:57]:58}{segment['drop']:>9.2f}{total:>9.2f}  {point[0]:.1f}, {point[1]:.1f}")
            by_part = defaultdict(float)
            for segment in segments:
                by_part[segment["kind"]] += segment["drop"]
            print("by part (mV): " + ", ".join(f"{part} {piece:.2f}" for part, piece in
                                               sorted(by_part.items(), key=lambda item: -item[1])))

    for net in ("VDD", "VSS"):
        if results[net]["solution"].unfed:
            print(f"{net}: {results[net]['solution'].unfed} nodes on pieces with no pad and no load, left out")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pair-out", help="the partition's own results (top)")
    parser.add_argument("--workload-top", help="the top's sign-off report with the workload power figures")
    parser.add_argument("--workload-pair", help="the partition's sign-off report with its workload power")
    parser.add_argument("--workload-volts", type=float, default=1.20, help="supply of the sign-off power figures")
    parser.add_argument("--scale", type=float, default=1.0, help="factor on every load (top)")
    parser.add_argument("--without-pad", action="append", help="a supply pad taken as unbonded (top)")
    args = parser.parse_args()

    limit_pct = tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"]
    technology = read_technology(args.lef)
    if args.level == "elbe_top":
        if not (args.pair_out and args.workload_top and args.workload_pair):
            raise Failure("the top needs --pair-out, --workload-top and --workload-pair")
        misses = report_top(args, technology, limit_pct)
    else:
        misses = check_partition(args, technology, limit_pct)

    print()
    if misses:
        for miss in misses:
            print(f"MISS {miss}")
        print(f"POWER GRID FAIL {args.level}")
        return 1
    print(f"POWER GRID PASS {args.level}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError, ValueError, IndexError, RuntimeError, StopIteration) as error:
        print(f"POWER GRID ERROR: {error}")
        sys.exit(2)
