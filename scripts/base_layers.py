#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from die_finish import FRONT_END_LAYERS, METALLIZATION, METALLIZATION_NUMBERS  # noqa: E402

LAYER_NAMES = {number: name for name, number in {**FRONT_END_LAYERS, **METALLIZATION}.items()}
LAST_LAYER = 65535


def fail(message):
    print(f"BASE LAYERS ERROR: {message}")
    sys.exit(2)


def compared(layer, all_layers):
    return all_layers or layer not in METALLIZATION_NUMBERS


def layer_name(layer):
    return LAYER_NAMES.get(layer, "unlisted")


# LAYER MAP
# Layers missing from the kit's list are compared as well, so the map selects every layer number
# outside the metallization rather than the listed front-end numbers alone.
def write_map(path):
    ranges, start = [], 0
    for number in sorted(METALLIZATION_NUMBERS) + [LAST_LAYER + 1]:
        if number > start:
            ranges.append(f"{start}-{number - 1}" if number - 1 > start else f"{start}")
        start = number + 1
    with open(path, "w") as stream:
        for numbers in ranges:
            stream.write(f"[{numbers}/*]\n")


# STRMXOR SUMMARY
ROW = re.compile(r"^\s*(\d+)/(\d+)\s+(\d+)/(\d+)\s+(\d+)(?:\s*/\s*(\d+))?\s*$")
HEADER = re.compile(r"^\s*Layer\s+Output\s+Differences\b")


def read_summary(path, status):
    if not os.path.isfile(path):
        fail(f"no strmxor log {path}")
    rows, same, summary = {}, False, False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or set(text) == {"-"} or HEADER.match(text):
                continue
            if text == "No differences found":
                same = True
            elif text == "Result summary (layers without differences are not shown):":
                summary = True
            elif summary and ROW.match(text):
                match = ROW.match(text)
                rows[(int(match[1]), int(match[2]))] = int(match[5])
            else:
                fail(f"{path}:{number}: unparsed line: {text}")
    if status == 0 and same and not summary and not rows:
        return rows
    if status == 1 and summary and rows and not same:
        return rows
    fail(f"strmxor exit status {status} does not match its summary "
         f"({'no differences' if same else f'{len(rows)} layers with differences'})")


# LAYOUT CONTENT
def read_layout(path):
    if not os.path.isfile(path):
        fail(f"no layout {path}")
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def present_layers(layout, top, all_layers):
    return {(info.layer, info.datatype) for index, info in zip(layout.layer_indexes(), layout.layer_infos())
            if compared(info.layer, all_layers) and not top.bbox_per_layer(index).empty()}


# XOR ignores labels, so those are compared cell by cell, by string and position. Where a cell
# is placed is left to the XOR, because every cell with such labels holds front-end shapes as well.
# A flat comparison would take minutes, with several million labels in the memory arrays.
def labels(layout, all_layers):
    result = {}
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if not compared(info.layer, all_layers):
            continue
        found = {}
        for cell in layout.each_cell():
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                key = (cell.name, shape.text.string, shape.text.x, shape.text.y)
                found[key] = found.get(key, 0) + 1
        if found:
            result[(info.layer, info.datatype)] = found
    return result


def label_differences(first, second):
    counts = {}
    for key in set(first) | set(second):
        a, b = first.get(key, {}), second.get(key, {})
        counts[key] = sum(abs(a.get(label, 0) - b.get(label, 0)) for label in set(a) | set(b))
    return counts


# REPORT
def report(args):
    rows = read_summary(args.summary, args.status)
    if not os.path.isfile(args.xor):
        fail(f"no XOR output {args.xor}")
    xor_layout, xor_top = read_layout(args.xor)
    dbu = xor_layout.dbu
    differences = {}
    for index, info in zip(xor_layout.layer_indexes(), xor_layout.layer_infos()):
        region = db.Region(xor_top.begin_shapes_rec(index)).merged()
        if not region.is_empty():
            differences[(info.layer, info.datatype)] = (region.area() * dbu * dbu, region.count())
    if set(differences) != set(rows):
        fail(f"strmxor lists layers {sorted(rows)} but its output holds {sorted(differences)}")

    layers = set(differences)
    texts = []
    for path in (args.die, args.base):
        layout, top = read_layout(path)
        layers |= present_layers(layout, top, args.all_layers)
        texts.append(labels(layout, args.all_layers))
    label_counts = label_differences(*texts)
    layers |= set(label_counts)
    if not layers:
        fail("no layer to compare in either layout")

    lines = [f"{'layer':12s} {'GDS':>8s} {'XOR um2':>12s} {'shapes':>8s} {'labels':>7s}"]
    changed = []
    for layer, datatype in sorted(layers):
        area, count = differences.get((layer, datatype), (0.0, 0))
        moved = label_counts.get((layer, datatype), 0)
        lines.append(f"{layer_name(layer):12s} {f'{layer}/{datatype}':>8s} {area:12.3f} {count:8d} {moved:7d}")
        if count or moved:
            changed.append(f"{layer_name(layer)} {layer}/{datatype} ({area:.3f} um2, {count} shapes, {moved} labels)")
    kind = "layers" if args.all_layers else "layers below Metal1"
    if changed:
        lines.append(f"BASE LAYERS FAIL: {len(changed)} of {len(layers)} {kind} differ: {'; '.join(changed)}")
    else:
        lines.append(f"BASE LAYERS PASS: {len(layers)} {kind} equal, no XOR shape and no label differs")
    text = "\n".join(lines) + "\n"
    if args.table:
        with open(args.table, "w") as stream:
            stream.write(text)
    print(text, end="")
    return 1 if changed else 0


# MOVED FILLER
# The filler instance lowest on the die, leftmost among equals, is moved along x.
def move_filler(args):
    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cells()[0]
    cell = layout.cell(args.cell)
    if cell is None:
        fail(f"{args.input} has no cell {args.cell}")
    fillers = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not fillers:
        fail(f"{top.name} holds no instance of {args.cell}")
    filler = min(fillers, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
    before = filler.trans
    filler.transform(db.Trans(db.Vector(int(round(args.shift / layout.dbu)), 0)))
    print(f"moved {args.cell} at {before} to {filler.trans}, one of {len(fillers)} in {top.name}")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.output, options)


def main():
    parser = argparse.ArgumentParser(description="Compares the layers below Metal1 of two dies.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("map", help="write the strmxor layer map of the layers below Metal1")
    command.add_argument("output")

    command = commands.add_parser("report", help="tabulate a strmxor run, exit 1 on any difference")
    command.add_argument("die")
    command.add_argument("base")
    command.add_argument("--summary", required=True, help="strmxor's printed output")
    command.add_argument("--status", type=int, required=True, help="strmxor's exit status")
    command.add_argument("--xor", required=True, help="strmxor's output layout")
    command.add_argument("--table")
    command.add_argument("--all-layers", action="store_true", help="the run compared metal layers too")

    command = commands.add_parser("move-filler", help="copy a die with one filler of its top cell moved")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--cell", default="sg13g2_fill_2")
    command.add_argument("--shift", type=float, default=0.1, help="um along x")

    args = parser.parse_args()
    if args.command == "map":
        write_map(args.output)
    elif args.command == "report":
        sys.exit(report(args))
    else:
        move_filler(args)


if __name__ == "__main__":
    main()
