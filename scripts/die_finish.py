#!/usr/bin/env python3
import argparse
import sys
import time

import klayout.db as db

# LAYERS
ACTIV = (1, 0)
GATPOLY = (5, 0)
METALS = {
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Metal3": (30, 0),
    "Metal4": (50, 0),
    "Metal5": (67, 0),
    "TopMetal1": (126, 0),
    "TopMetal2": (134, 0),
}
DENSITY_LAYERS = {"Activ": ACTIV, "GatPoly": GATPOLY, **METALS}
FILLER = 22
NOFILL = 23
SLIT = 24
PIN = 2
TRANS = (26, 0)
PASSIV = (9, 0)
NO_METAL_FILLER = (160, 0)
EDGESEAL = (39, 0)
EDGESEAL_BOUNDARY = (39, 4)

# LAYER CLASSES
# GDS layer numbers of the kit's layer list (sg13g2.lyp), every datatype of a number in its class.
# A die's front end is everything below Metal1: the layers that are not metallization.
METALLIZATION = {
    "Metal1": 8, "Via1": 19, "Metal2": 10, "Via2": 29, "Metal3": 30, "Via3": 49, "Metal4": 50, "Via4": 66,
    "Metal5": 67, "MIM": 36, "Vmim": 129, "TopVia1": 125, "TopMetal1": 126, "TopVia2": 133, "TopMetal2": 134,
    "Passiv": 9, "dfpad": 41, "Polimide": 98, "NoMetFiller": 160,
}
FRONT_END_LAYERS = {
    "Substrate": 40, "Activ": 1, "GatPoly": 5, "PolyRes": 128, "NWell": 31, "nBuLay": 32, "PWell": 46,
    "pSD": 14, "nSD": 7, "SalBlock": 28, "ThickGateOx": 44, "Cont": 6, "ThinFilmRes": 146, "IND": 27,
    "EdgeSeal": 39, "TEXT": 63, "Recog": 99, "DigiBnd": 16, "RES": 24, "SRAM": 25, "TRANS": 26,
    "DigiSub": 60, "HeatTrans": 51, "HeatRes": 52, "NoRCX": 148, "BiWind": 3, "BasPoly": 13, "EmWind": 33,
    "DeepCo": 35, "EmPoly": 55, "Varicap": 70, "EmWind3": 90, "EmWiHV3": 91, "ColOpen": 101, "ColWind": 139,
    "EmWiHV": 156, "DeepVia": 152, "LBE": 157, "BackMetal1": 20, "BackPassiv": 23, "IntBondVia": 72,
    "IntBondMet": 73, "DevBondVia": 74, "DevBondMet": 75, "DevTrench": 76, "Redist": 77, "FBE": 54,
    "AntVia1": 83, "AntMetal2": 84, "AntMetal1": 132, "FLM": 142, "SNSRing": 135, "Sensor": 136,
    "SNSArms": 137, "SNSCMOSVia": 138, "SNSBotVia": 149, "SNSTopVia": 151, "NLDB": 15, "PLDB": 45,
    "RedBuLay": 92, "NLDD": 112, "PLDD": 113, "NExt": 114, "PExt": 115, "INLDPWL": 127, "nBuLayCut": 131,
    "GraphBot": 78, "GraphTop": 79, "GraphCont": 85, "SiWG": 86, "SiGrating": 87, "SiNGrating": 88,
    "GraphPas": 89, "GraphPad": 97, "GraphMetal1": 109, "GraphMet1L": 110, "GraphGate": 118, "SiNWG": 119,
    "IC": 48, "NoDRC": 62, "RadHard": 68, "MemCap": 69, "SMOS": 93, "EXTBlock": 111, "NExtHV": 116,
    "PExtHV": 117, "MEMPAD": 124, "HafniumOx": 143, "MEMVia": 145, "RFMEM": 147, "FGEtch": 153,
    "CtrGat": 154, "FGImp": 155, "AlCuStop": 159, "prBoundary": 189, "Exchange0": 190, "Exchange1": 191,
    "Exchange2": 192, "Exchange3": 193, "Exchange4": 194, "isoNWell": 257,
}
FRONT_END_NUMBERS = set(FRONT_END_LAYERS.values())
METALLIZATION_NUMBERS = set(METALLIZATION.values())

# Global density limits of the kit's rules, for the report only.
LIMITS = {
    "Activ": (35, 55), "GatPoly": (15, None),
    "Metal1": (35, 60), "Metal2": (35, 60), "Metal3": (35, 60), "Metal4": (35, 60), "Metal5": (35, 60),
    "TopMetal1": (25, 70), "TopMetal2": (25, 70),
}

# FILL PATTERNS
# Each pass is (square, gap): squares of that size on a pitch of square + gap. Later passes fill what
# the earlier ones left. Metal squares stay below the 5 um filler width limit, top metal squares
# between its 5 and 10 um limits. Metal2 is the sparsest layer in the partitions, so its squares are
# packed closer. The upper metals stay looser because the pad ring already holds them at about 80%.
METAL_PASSES = {
    "Metal1": [(4.0, 1.0), (1.6, 0.6)],
    "Metal2": [(4.4, 0.6), (1.6, 0.45), (1.0, 0.45)],
    "Metal3": [(4.0, 1.0), (1.6, 0.6), (1.0, 0.5)],
    "Metal4": [(4.0, 1.0), (1.6, 0.6), (1.0, 0.5)],
    "Metal5": [(4.0, 1.0), (1.6, 0.6), (1.0, 0.5)],
    "TopMetal1": [(8.0, 3.6)],
    "TopMetal2": [(8.0, 3.6)],
}
METAL_SPACE = {"TopMetal1": 3.5, "TopMetal2": 3.5}  # to drawn metal; others 0.45
METAL_TRANS_SPACE = {"TopMetal1": 5.0, "TopMetal2": 5.0}  # others 1.1

# One Activ square crossed by a GatPoly bar, like a dummy gate: the bar ends 0.3 um past the square
# (GatPoly filler end cap 0.18), and neighbouring tiles keep 0.6 um of Activ and 0.8 um of GatPoly
# filler between them.
ACTIV_SQUARE = 4.6
POLY_BAR = 3.0
POLY_OVERHANG = 0.3
TILE_X = ACTIV_SQUARE + 2 * POLY_OVERHANG + 0.8
TILE_Y = ACTIV_SQUARE + 0.6

# KEEP-OUTS
SEAL_MARGIN = 6.0       # fill to the inner edge of the seal ring
OUTLINE_MARGIN = 1.5    # Activ and GatPoly filler to any cell outline
PAD_MARGIN = 2.0        # metal filler to pad cells, bond pads and corners
SRAM_FILL_TOP = "Metal4"  # no metal filler over SRAMs up to this layer

FRONT_END_KEEPOUT = [ACTIV, GATPOLY, (6, 0), (7, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21), TRANS]
FRONT_END_SPACE = 1.5   # filler to drawn front-end shapes in the top cell, such as the seal ring's

PAD_CELLS = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad")
SRAM_CELLS = ("RM_IHPSG13",)


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.layer(layer, datatype)
    return index


# Layers are read hierarchically, so that a partition's four instances are worked on once.
STORE = db.DeepShapeStore()


def layer_region(layout, cell, layer, datatype):
    return db.Region(cell.begin_shapes_rec(layer_index(layout, layer, datatype)), STORE)


def top_region(layout, cell, layer, datatype):
    return db.Region(cell.shapes(layer_index(layout, layer, datatype)))


def outlines(layout, top, prefixes, recursive):
    boxes = db.Region()
    if recursive:
        iterator = db.RecursiveInstanceIterator(layout, top)
        while not iterator.at_end():
            cell = layout.cell(iterator.inst_cell().cell_index())
            if cell.name.startswith(prefixes):
                boxes.insert(cell.bbox().transformed(iterator.trans() * iterator.inst_trans()))
            iterator.next()
    else:
        for instance in top.each_inst():
            if prefixes is None or instance.cell.name.startswith(prefixes):
                boxes.insert(instance.bbox())
    return boxes.merged()


# SEAL RING
def add_seal_ring(layout, top, seal_layout, metal_only=False):
    seal_top = seal_layout.top_cells()[0]
    for index in seal_layout.layer_indexes():
        info = seal_layout.get_info(index)
        if metal_only and info.layer not in METALLIZATION_NUMBERS:
            continue
        target = top.shapes(layer_index(layout, info.layer, info.datatype))
        iterator = seal_top.begin_shapes_rec(index)
        while not iterator.at_end():
            target.insert(iterator.shape(), iterator.trans())
            iterator.next()


def seal_ring_inside(layout, top):
    ring = top_region(layout, top, *EDGESEAL).merged()
    inside = ring.holes()
    if inside.is_empty():
        sys.exit("die_finish: the seal ring is not closed")
    return inside.sized(-int(SEAL_MARGIN / layout.dbu))


# FRONT END FROM A BASE DIE
def check_listed(layout, cell, what, recursive):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        present = not cell.bbox_per_layer(index).empty() if recursive else not cell.shapes(index).is_empty()
        if present and info.layer not in FRONT_END_NUMBERS | METALLIZATION_NUMBERS:
            sys.exit(f"die_finish: {what} holds shapes on {info.layer}/{info.datatype}, "
                     f"which is not in the kit's layer list")


def front_end(layout, cell, recursive):
    """Polygons and labels of every front-end layer, by (layer, datatype)."""
    content = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in FRONT_END_NUMBERS:
            continue
        if recursive:
            # A region read through a shape iterator that meets only labels is not empty, but holds
            # no polygon, so the labels are left to their own iterator.
            iterator = cell.begin_shapes_rec(index)
            iterator.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
            polygons = db.Region(iterator)
            labels = set()
            iterator = cell.begin_shapes_rec(index)
            iterator.shape_flags = db.Shapes.STexts
            while not iterator.at_end():
                text = iterator.shape().text.transformed(iterator.trans())
                labels.add((text.string, text.x, text.y))
                iterator.next()
        else:
            polygons = db.Region(cell.shapes(index))
            texts = cell.shapes(index).each(db.Shapes.STexts)
            labels = {(shape.text.string, shape.text.x, shape.text.y) for shape in texts}
        if not polygons.is_empty() or labels:
            content[(info.layer, info.datatype)] = (polygons, labels)
    return content


def not_in_base(content, base):
    missing = []
    for (layer, datatype), (polygons, labels) in sorted(content.items()):
        base_polygons, base_labels = base.get((layer, datatype), (db.Region(), set()))
        extra = polygons - base_polygons
        if not extra.is_empty() or labels - base_labels:
            missing.append(f"{layer}/{datatype} ({extra.count()} polygons, {len(labels - base_labels)} labels)")
    return missing


def read_base_die(path, layout, top):
    base_layout = db.Layout()
    base_layout.read(path)
    tops = [cell for cell in base_layout.top_cells() if cell.name == top.name]
    if len(tops) != 1 or base_layout.dbu != layout.dbu:
        sys.exit(f"die_finish: {path} has no top cell {top.name} at {layout.dbu} um per unit")
    base_top = tops[0]
    check_listed(layout, top, "the input's top cell", False)
    check_listed(base_layout, base_top, "the base die's top cell", False)
    base = front_end(base_layout, base_top, False)
    missing = not_in_base(front_end(layout, top, False), base)
    if missing:
        sys.exit(f"die_finish: the input's top cell holds front-end shapes that {path} lacks: {', '.join(missing)}")
    log(f"read {path}: {sum(base_top.shapes(base_layout.find_layer(*key)).size() for key in base)} "
        f"front-end shapes in {base_top.name}")
    return base_layout, base_top, base


# The flow's own front-end shapes of the top cell are dropped before the copy, because the base die
# already holds them and a second copy would double every such shape.
def replace_front_end(layout, top, base_layout, base_top):
    mapping = db.LayerMapping()
    for index in base_layout.layer_indexes():
        info = base_layout.get_info(index)
        if info.layer in FRONT_END_NUMBERS:
            mapping.map(index, layer_index(layout, info.layer, info.datatype))
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in FRONT_END_NUMBERS:
            top.shapes(index).clear()
    top.copy_shapes(base_top, mapping)


# DENSITY
def densities(layout, top, die):
    result = {}
    for name, (layer, datatype) in DENSITY_LAYERS.items():
        region = layer_region(layout, top, layer, datatype) + layer_region(layout, top, layer, FILLER)
        region -= layer_region(layout, top, layer, SLIT)
        result[name] = region.area() / die.area()
    return result


def print_densities(before, after):
    print(f"{'layer':10s} {'limits %':>9s} {'before %':>9s} {'after %':>9s}")
    for name in DENSITY_LAYERS:
        low, high = LIMITS[name]
        limits = f"{low}-{high or ''}"
        print(f"{name:10s} {limits:>9s} {100 * before[name]:9.2f} {100 * after[name]:9.2f}")


# FILL
def fill(layout, top, region, tile, name):
    """Places the tile over the region and copies its shapes flat into the top cell."""
    shapes, pitch = tile
    dbu = layout.dbu
    cell = layout.create_cell(name)
    for index, box in shapes:
        cell.shapes(index).insert(box)
    step_x, step_y = int(round(pitch[0] / dbu)), int(round(pitch[1] / dbu))
    scratch = layout.create_cell(f"{name}_ARRAY")
    scratch.fill_region(region, cell.cell_index(), db.Box(0, 0, step_x, step_y), db.Vector(step_x, 0),
                        db.Vector(0, step_y), None, None, db.Vector(0, 0), None)
    first = top.shapes(shapes[0][0]).size()
    for index, _ in shapes:
        top.shapes(index).insert(scratch.begin_shapes_rec(index))
    count = top.shapes(shapes[0][0]).size() - first
    layout.delete_cell(scratch.cell_index())
    layout.delete_cell(cell.cell_index())
    log(f"  {name}: {count} tiles")


def square_tile(index, square, gap, dbu):
    inset = int(round(gap / 2 / dbu))
    side = int(round(square / dbu))
    return [(index, db.Box(inset, inset, inset + side, inset + side))], (square + gap, square + gap)


def fill_metals(layout, top, inside, pad_outlines, sram_outlines, names):
    dbu = layout.dbu
    trans = layer_region(layout, top, *TRANS)
    blocked_all = layer_region(layout, top, *NO_METAL_FILLER) + layer_region(layout, top, *PASSIV).sized(int(3.0 / dbu))
    blocked_all = blocked_all.flatten() + pad_outlines.sized(int(PAD_MARGIN / dbu))
    order = list(METALS)
    for name in names:
        layer, datatype = METALS[name]
        start = time.time()
        space = int(round(METAL_SPACE.get(name, 0.45) / dbu))
        blocked = layer_region(layout, top, layer, datatype) + layer_region(layout, top, layer, PIN)
        blocked += layer_region(layout, top, layer, FILLER) + layer_region(layout, top, layer, SLIT)
        blocked = blocked.sized(space) + layer_region(layout, top, layer, NOFILL)
        blocked += trans.sized(int(METAL_TRANS_SPACE.get(name, 1.1) / dbu))
        blocked = blocked.flatten() + blocked_all
        if order.index(name) <= order.index(SRAM_FILL_TOP):
            blocked += sram_outlines.sized(space)
        free = inside - blocked
        log(f"{name}: free area {free.area() * dbu * dbu / 1e6:.3f} mm2")
        index = layer_index(layout, layer, FILLER)

        # Passes from large to small squares. A tile's footprint holds half the gap on each side, so
        # the region grows by half a gap and the square keeps the full distance to drawn metal.
        placed = db.Region()
        for number, (square, gap) in enumerate(METAL_PASSES[name]):
            left = free - placed.sized(int(gap / dbu)) if number else free
            fill(layout, top, left.sized(int(gap / 2 / dbu)), square_tile(index, square, gap, dbu),
                 f"FILL_{name}_{number}")
            placed = top_region(layout, top, layer, FILLER)
        log(f"{name}: done in {time.time() - start:.0f} s")


def fill_front_end(layout, top, inside):
    dbu = layout.dbu
    start = time.time()
    blocked = outlines(layout, top, None, False).sized(int(OUTLINE_MARGIN / dbu))
    for layer in FRONT_END_KEEPOUT:
        blocked += top_region(layout, top, *layer).sized(int(FRONT_END_SPACE / dbu))
    blocked += top_region(layout, top, ACTIV[0], NOFILL) + top_region(layout, top, GATPOLY[0], NOFILL)
    free = inside - blocked
    log(f"Activ and GatPoly: free area {free.area() * dbu * dbu / 1e6:.3f} mm2")

    activ = layer_index(layout, ACTIV[0], FILLER)
    poly = layer_index(layout, GATPOLY[0], FILLER)
    x0 = int(round((TILE_X - ACTIV_SQUARE) / 2 / dbu))
    y0 = int(round((TILE_Y - ACTIV_SQUARE) / 2 / dbu))
    side = int(round(ACTIV_SQUARE / dbu))
    overhang = int(round(POLY_OVERHANG / dbu))
    bar = int(round(POLY_BAR / dbu))
    shapes = [
        (activ, db.Box(x0, y0, x0 + side, y0 + side)),
        (poly, db.Box(x0 - overhang, y0 + (side - bar) // 2, x0 + side + overhang, y0 + (side + bar) // 2)),
    ]
    fill(layout, top, free, (shapes, (TILE_X, TILE_Y)), "FILL_ACTIV")
    log(f"Activ and GatPoly: done in {time.time() - start:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Adds the seal ring and density fill to a merged GDS.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--seal-ring", help="GDS from the kit's sealring.py; without it the layout's extent is filled")
    parser.add_argument("--layers", default="Activ," + ",".join(METALS),
                        help="layers to fill, comma separated (Activ brings GatPoly)")
    parser.add_argument("--no-partition-metal", action="store_true",
                        help="keep metal filler off the channel_pair instances")
    parser.add_argument("--base-die", metavar="GDS",
                        help="take every layer below Metal1 of the top cell from this die and fill metal only")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if args.base_die and not args.seal_ring:
        parser.error("--base-die needs --seal-ring")
    STORE.threads = args.threads
    names = [name for name in args.layers.split(",") if name]

    start = time.time()
    layout = db.Layout()
    layout.read(args.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"die_finish: expected one top cell, found {[cell.name for cell in tops]}")
    top = tops[0]
    log(f"read {args.input}: top cell {top.name}, {layout.cells()} cells")
    if args.base_die:
        base_layout, base_top, base = read_base_die(args.base_die, layout, top)

    # The seal ring's boundary is the die, and the kit's density rules take their area from it.
    if args.seal_ring:
        seal_layout = db.Layout()
        seal_layout.read(args.seal_ring)
        die = db.Region(seal_layout.top_cells()[0].begin_shapes_rec(seal_layout.find_layer(*EDGESEAL_BOUNDARY))).bbox()
        design = top.bbox()
        if die.empty() or not die.contains(design.p1) or not die.contains(design.p2):
            sys.exit(f"die_finish: the seal ring boundary {die} does not hold the design {design}")
        if args.base_die:
            check_listed(seal_layout, seal_layout.top_cells()[0], args.seal_ring, True)
            missing = not_in_base(front_end(seal_layout, seal_layout.top_cells()[0], True), base)
            if missing:
                sys.exit(f"die_finish: the seal ring's front end differs from {args.base_die}: {', '.join(missing)}")
        before = densities(layout, top, die)
        if args.base_die:
            replace_front_end(layout, top, base_layout, base_top)
        add_seal_ring(layout, top, seal_layout, metal_only=bool(args.base_die))
        inside = seal_ring_inside(layout, top)
    else:
        die = top.bbox()
        before = densities(layout, top, die)
        inside = db.Region(die)
    log(f"die {die.width() * layout.dbu:.1f} x {die.height() * layout.dbu:.1f} um")

    pads = outlines(layout, top, PAD_CELLS, False)
    srams = outlines(layout, top, SRAM_CELLS, True)
    if args.no_partition_metal:
        pads += outlines(layout, top, ("channel_pair",), False)
    if args.base_die:
        log(f"Activ and GatPoly: taken from {args.base_die}")
    elif "Activ" in names:
        fill_front_end(layout, top, inside)
    fill_metals(layout, top, inside, pads, srams, [name for name in names if name in METALS])

    after = densities(layout, top, die)
    print_densities(before, after)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(args.output, options)
    log(f"wrote {args.output} in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
