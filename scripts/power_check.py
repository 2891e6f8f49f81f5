#!/usr/bin/env python3

import argparse
import csv
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SUPPLY_VOLTS = 1.08
BIN = 20.0
TOLERANCE = 0.002


class Failure(Exception):
    pass


def read_current_limits(lef_path):
    limits = {}
    kinds = {}
    layer = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "TYPE" and layer:
            kinds[layer] = words[1].rstrip(";")
        elif len(words) >= 3 and words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE" and layer:
            limits[layer] = float(words[2])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    if not limits:
        raise Failure(f"no DCCURRENTDENSITY in {lef_path}")
    return limits, kinds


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


def check_currents(out, net, limits, kinds, cut_between, macros):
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
        cut, box, cuts, cut_area = shapes.vias[index]
        ratio = current * 1000.0 / (cuts * cut_area * limits[cut])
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


def pad_currents(out, net):
    sources = []
    with open(out / f"sources_{net}.csv") as handle:
        for line in handle:
            x, y, size, _ = (float(value) for value in line.split(","))
            sources.append((x - size / 2, y - size / 2, x + size / 2, y + size / 2))
    pads = []
    with open(out / "supply_pads.csv") as handle:
        for row in csv.DictReader(handle):
            if row["net"] == net:
                pads.append((row["name"], float(row["x"]), float(row["y"])))
    if not pads:
        raise Failure(f"no {net} supply pad")
    feed = [0.0] * len(sources)
    with open(out / f"em_{net}.csv") as handle:
        reader = csv.reader(handle)
        next(reader)
        for row in reader:
            x0, y0, x1, y1, current = float(row[1]), float(row[2]), float(row[4]), float(row[5]), abs(float(row[6]))
            for index, box in enumerate(sources):
                if inside(box, x0, y0) != inside(box, x1, y1):
                    feed[index] += current
    per_pad = defaultdict(float)
    for box, current in zip(sources, feed):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        nearest = min(pads, key=lambda pad: math.hypot(pad[1] - x, pad[2] - y))
        per_pad[nearest[0]] += current
    return {name: per_pad.get(name, 0.0) for name, _, _ in pads}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    misses = []

    limit_pct = tomllib.loads(Path(args.limits).read_text())["limits"]["ir_drop_pct"]
    limits, kinds = read_current_limits(args.lef)
    metals = [layer for layer in limits if kinds.get(layer) == "ROUTING"]
    cuts = [layer for layer in limits if kinds.get(layer) == "CUT"]
    cut_between = {(metals[i], metals[i + 1]): cuts[i] for i in range(len(metals) - 1)}
    results = read_log(out / "run.log")
    total = read_total_power(out / "power.rpt")
    (out / "power.txt").write_text(f"{total:.6e}\n")
    macros = []
    with open(out / "macros.csv") as handle:
        for row in csv.DictReader(handle):
            macros.append(tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax")))

    scope = "own cells, partitions apart" if args.level == "elbe_top" else "whole partition"
    print(f"{args.level}: MBIST power {total * 1000:.1f} mW ({scope}) at the slow corner, {SUPPLY_VOLTS} V")
    print()
    print(f"{'rail':6}{'worst drop':>12}{'share':>9}{'limit':>9}")
    for net in ("VDD", "VSS"):
        drop = results[net]["drop"]
        percent = drop / SUPPLY_VOLTS * 100
        print(f"{net:6}{drop * 1000:>9.2f} mV{percent:>8.2f}%{limit_pct:>8.2f}%")
        if not results[net]["connected"]:
            misses.append(f"{net} has shapes cut off from the sources")
        if percent > limit_pct:
            misses.append(f"{net} drop {percent:.2f}% over {limit_pct}%")

    for net in ("VDD", "VSS"):
        wire_worst, via_worst, rail_worst, strap_feed, in_macros, unmatched, rows = check_currents(
            out, net, limits, kinds, cut_between, macros)
        print()
        print(f"{net} currents against the LEF limits ({rows} resistors, {in_macros} inside macros and pad cells not checked)")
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
        if args.level == "channel_pair" and strap_feed:
            width = 4.0
            feed = max(strap_feed.values())
            ratio = feed * 1000.0 / (width * limits["TopMetal1"])
            print(f"{'TopMetal1':10}{ratio:>9.3f}{feed * 1000:>9.3f} mA  {width:>7.2f} um     supply pin strap, bound by its TopVia1 load")
            if ratio > 1:
                misses.append(f"{net} TopMetal1 pin strap at {ratio:.2f} of its limit")
        if unmatched:
            misses.append(f"{net}: {unmatched} resistors match no grid shape")
        if args.level == "elbe_top":
            print()
            print(f"{net} supply pad currents (the kit gives no current limit for a supply pad)")
            for name, current in sorted(pad_currents(out, net).items()):
                print(f"  {name:24}{current * 1000:>8.2f} mA")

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
    except (Failure, OSError, KeyError, ValueError, IndexError) as error:
        print(f"POWER GRID ERROR: {error}")
        sys.exit(2)
