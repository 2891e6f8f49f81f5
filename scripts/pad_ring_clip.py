#!/usr/bin/env python3
"""Flat clip of the die's pad ring: everything outside the core box, whose edge runs at a given depth in the I/O ring."""
import argparse
import json
import sys
import time

import klayout.db as db

from extra_rules import PAD_RING_MASTERS, Design, SummaryError, read_lef_sizes


def io_ring(design):
    """Outer box and opening of the I/O cells, corners and fillers, which must close into one ring."""
    cells = db.Region()
    for x0, y0, x1, y1, master, _, _ in design.components:
        if master.startswith(PAD_RING_MASTERS) and not master.startswith("bondpad"):
            cells.insert(db.DBox(x0, y0, x1, y1).to_itype(0.001))
    cells.merge()
    polygons = list(cells.each())
    if len(polygons) != 1 or polygons[0].holes() != 1:
        raise SummaryError(f"the pad ring's cells do not form one closed ring ({len(polygons)} pieces)")
    hole = db.Polygon(list(polygons[0].each_point_hole(0)))
    if not hole.is_box():
        raise SummaryError("the pad ring's opening is not a rectangle")
    return polygons[0].bbox().to_dtype(0.001), hole.bbox().to_dtype(0.001)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="elbe_top")
    parser.add_argument("--clip-top", default="pad_ring")
    parser.add_argument("--depth", type=float, required=True,
                        help="inset of the core box from the I/O cells' outer edge, um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--geometry", required=True, help="JSON file with the clip's boxes, for the summary")
    args = parser.parse_args()
    start = time.time()

    try:
        design = Design(args.def_path, read_lef_sizes(args.lef))
        io_outer, opening = io_ring(design)
    except (OSError, ValueError, SummaryError) as error:
        print(f"PAD RING CLIP ERROR: {error}")
        return 1
    core = io_outer.enlarged(-args.depth, -args.depth)
    if args.depth <= 0 or core.empty():
        print(f"PAD RING CLIP ERROR: depth {args.depth} um leaves no core box inside {io_outer}")
        return 1
    margin = min(core.left - opening.left, core.bottom - opening.bottom, opening.right - core.right,
                 opening.top - core.top)

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"PAD RING CLIP ERROR: {args.gds} has no cell {args.top}")
        return 1

    # The DEF places the bond pads that the summary matches markers to, so it must be the GDS's own.
    masters = {component[4] for component in design.components if component[4].startswith("bondpad")}
    in_def = {tuple(round(value, 3) for value in pad[:4]) for pad in design.bond_pads}
    in_gds = set()
    for instance in top.each_inst():
        if instance.cell.name in masters:
            box = instance.dbbox()
            in_gds.add((round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)))
    if in_def != in_gds:
        print(f"PAD RING CLIP ERROR: bond pads of {args.gds} and {args.def_path} differ "
              f"({len(in_gds - in_def)} only in the GDS, {len(in_def - in_gds)} only in the DEF)")
        return 1

    # RING REGION
    # The clip's outer box clears the top cell's extent, so the only cut is the inner one round the core box.
    dbu = layout.dbu
    extent = top.bbox().enlarged(db.Vector(int(round(1.0 / dbu)), int(round(1.0 / dbu))))
    ring = db.Region(extent) - db.Region(core.to_itype(dbu))

    # FLAT CLIP
    clip = db.Layout()
    clip.dbu = dbu
    clip_top = clip.create_cell(args.clip_top)
    shapes = 0
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        target = clip.layer(info)
        search = db.RecursiveShapeIterator(layout, top, layer, ring, False)
        polygons = db.Region(search) & ring
        texts = db.Texts(db.RecursiveShapeIterator(layout, top, layer, ring, False)).interacting(ring)
        clip_top.shapes(target).insert(polygons)
        clip_top.shapes(target).insert(texts)
        shapes += polygons.count() + texts.count()
    clip.write(args.out)

    pads = [db.DBox(*pad[:4]) for pad in design.bond_pads]
    geometry = {
        "source": args.gds,
        "top": args.clip_top,
        "extent": [value * dbu for value in (extent.left, extent.bottom, extent.right, extent.top)],
        "io_outer": [io_outer.left, io_outer.bottom, io_outer.right, io_outer.top],
        "opening": [opening.left, opening.bottom, opening.right, opening.top],
        "core": [core.left, core.bottom, core.right, core.top],
        "depth": args.depth,
        "margin": margin,
        "nearest_pad_to_core": min(
            max(core.left - pad.right, pad.left - core.right, core.bottom - pad.top, pad.bottom - core.top)
            for pad in pads) if pads else None,
    }
    with open(args.geometry, "w") as out:
        json.dump(geometry, out, indent=1)
    print(f"clip {args.out}: core box {core} cut out of {extent.to_dtype(dbu)}, {args.depth:g} um inside the I/O "
          f"cells' outer edge, {shapes} shapes, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
