#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# RULE
TOPMETAL2 = (134, 0)        # TopMetal2 drawing
WIDE_UM = 5.0               # a line wider than this is wide
SPACE_UM = 5.0              # minimum space next to a wide line
RUN_UM = 50.0               # parallel run above which the space applies


def load_topmetal2(path, cell_name):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    options.layer_map = layer_map
    options.create_other_layers = False

    layout = db.Layout()
    layout.read(path, options)

    if cell_name:
        cell = layout.cell(cell_name)
        if cell is None:
            raise ValueError(f"no cell {cell_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(top.name for top in tops)
            raise ValueError(f"{path} has {len(tops)} top cells ({names}), name one with --cell")
        cell = tops[0]

    layer = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    if layer is None:
        return layout, cell, db.Region()
    return layout, cell, db.Region(cell.begin_shapes_rec(layer))


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 space beside wide lines on long runs (rule TM2.bR)")
    parser.add_argument("gds")
    parser.add_argument("--cell", help="cell to check (default: the only top cell)")
    parser.add_argument("--expect-none", action="store_true",
                        help="the level has no TopMetal2, so an empty layer passes")
    args = parser.parse_args()

    try:
        layout, cell, metal = load_topmetal2(args.gds, args.cell)
    except Exception as error:
        print(f"FAIL {args.gds}: {error}")
        return 2

    # EMPTY LAYER
    if metal.is_empty():
        if args.expect_none:
            print(f"PASS {args.gds} ({cell.name}): no TopMetal2, none expected at this level")
            return 0
        print(f"FAIL {args.gds} ({cell.name}): no TopMetal2 on {TOPMETAL2[0]}/{TOPMETAL2[1]}")
        return 1

    # WIDE LINES
    # Shrinking by half the width and growing back keeps the parts wider than the limit. A line of
    # exactly 5 um shrinks to nothing and is not wide.
    dbu = layout.dbu
    half_width = int(round(WIDE_UM / 2 / dbu))
    metal.merge()
    wide = metal.sized(-half_width).sized(half_width) & metal

    # SPACE ON LONG RUNS
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu)) + 1
    # Shielding is off: with it, the copy of a wide line in the first input hides that line from the
    # second, and a pair of wide lines goes unseen. Each such pair is then found from both sides.
    pairs = metal.separation_check(wide, space, False, db.Region.Projection, None, run, None, False)

    print(f"{args.gds} ({cell.name}): {metal.count()} TopMetal2 polygons, {wide.count()} wide parts, "
          f"rule: {SPACE_UM} um beside a line over {WIDE_UM} um wide on a run over {RUN_UM} um")

    # MARGIN
    nearby = metal.separation_check(wide, 2 * space, False, db.Region.Projection, None, run, None, False)
    if not nearby.is_empty():
        closest = min(pair.distance() for pair in nearby.each()) * dbu
        print(f"  closest space on such a run: {closest:.3f} um")

    # REPORT
    violations = 0
    seen = set()
    for pair in pairs.each():
        box = pair.bbox()
        if (box.left, box.bottom, box.right, box.top) in seen:
            continue
        seen.add((box.left, box.bottom, box.right, box.top))
        violations += 1
        run_length = min(pair.first.length(), pair.second.length()) * dbu
        print(f"  violation {violations}: space {pair.distance() * dbu:.3f} um, run {run_length:.1f} um, "
              f"box ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

    if violations:
        print(f"FAIL {args.gds}: {violations} TopMetal2 spacing violation{'s' if violations > 1 else ''}")
        return 1
    print(f"PASS {args.gds}: no TopMetal2 spacing violation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
