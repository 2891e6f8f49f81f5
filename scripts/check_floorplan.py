#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION = 0.66
# The outlines move in 10 um steps, about 1.4 points of a partition's utilization, so two points
# either way leaves one step of freedom.
UTILIZATION_TOLERANCE = 0.02
MACRO_SIDE_MARGIN = 40.0
MACRO_SPACING = 20.0
CHANNEL_WIDTH = 40.0
CHANNEL_KEEPOUT = 40.0
CENTRAL_COLUMN = 190.0
# A staging SRAM stands at an outer end of the band, at most this far in from the partitions' outer edge.
BAND_END = 10.0
# Rows in front of an SRAM pin edge: the capture and BIST registers of one macro (about 133 flops and
# 300 gates, 11,500 um2) at 66% along its 416.64 um edge, plus the 6 um wiring channel.
PIN_STRIP = 48.0
# Gates allowed between a chain's last flop and its pad, besides buffers and inverters (the test multiplexer).
TAIL_GATES = 2
CHAIN_SPREAD = 0.05
CHAINS_PER_PARTITION = 2
PARTITIONS = 4
PADS_PER_EDGE = 20
# Core ring: 10 um off the core, two 10 um rings 5 um apart, and room for the pad connections.
RING_GAP = 50.0
PAD_PITCH = 80.0
# The narrowest I/O filler, which stands between a supply pad and any pad it would otherwise abut.
SUPPLY_GAP = 1.0
PARTITION_ORIENT = {0: "N", 1: "FS", 2: "FN", 3: "S"}
PARTITION_CORNER = {0: ("west", "north"), 1: ("west", "south"), 2: ("east", "north"), 3: ("east", "south")}
PARTITION_LAYERS = {"max_routing": "Metal5", "power": {"TopMetal1"}}
TOP_LAYERS = {"max_routing": "TopMetal1", "power": {"TopMetal1", "TopMetal2"}}
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SUPPLY_PADS = {
    "west": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "east": {"sg13g2_IOPadVdd": 1, "sg13g2_IOPadVss": 1, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "south": {"sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "north": {"sg13g2_IOPadVdd": 3, "sg13g2_IOPadVss": 3, "sg13g2_IOPadIOVdd": 2, "sg13g2_IOPadIOVss": 2},
}
SRAM_LEFS = ["RM_IHPSG13_1P_512x32_c2_bm_bist.lef", "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"]
IMAGE_SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
RING_SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|dlyb)")


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(path, macros):
    if not Path(path).is_file():
        raise CheckError(f"missing LEF {path}")
    macro = None
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Macro(words[1])
                macros[macro.name] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro.kind = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro.width, macro.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = {"direction": "", "use": "SIGNAL", "rects": []}
                macro.pins[words[1]] = pin
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                pin["rects"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in macro.pins:
                    pin = None
                elif words[1] == macro.name:
                    macro = None


# DEF

DEF_SECTIONS = {"COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "SCANCHAINS",
                "PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "PINPROPERTIES"}
DEF_HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
              "GCELLGRID", "TECHNOLOGY", "HISTORY"}


class Design:
    def __init__(self, path):
        self.path = path
        self.name = ""
        self.scale = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.special_layers = set()
        self.scanchains = []
        self.sections = set()
        self.row_height = 0.0
        self.read()
        self.terminals = {}
        for net, members in self.nets.items():
            for inst, pin in members:
                self.terminals.setdefault(inst, {})[pin] = net

    def um(self, text):
        return float(text) / self.scale

    def statements(self):
        if not Path(self.path).is_file():
            raise CheckError(f"missing DEF {self.path}")
        section = None
        words = []
        with open(self.path) as handle:
            for number, line in enumerate(handle, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                if not words and tokens[0] == "END":
                    if section is not None and tokens[1:2] == [section]:
                        section = None
                        continue
                    if tokens[1:2] == ["DESIGN"]:
                        return
                    raise CheckError(f"{self.path}:{number}: unparsed line: {line.strip()}")
                for token in tokens:
                    if token == ";":
                        yield section, words, number
                        if section is None and words and words[0] in DEF_SECTIONS:
                            section = words[0]
                            self.sections.add(section)
                        words = []
                    else:
                        words.append(token)
        raise CheckError(f"{self.path}: no END DESIGN")

    def read(self):
        for section, words, number in self.statements():
            where = f"{self.path}:{number}"
            if section is None:
                if words[0] in DEF_SECTIONS:
                    continue
                if words[0] not in DEF_HEADER:
                    raise CheckError(f"{where}: unparsed statement {' '.join(words[:4])}")
                if words[0] == "DESIGN":
                    self.name = words[1]
                elif words[0] == "UNITS":
                    self.scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [self.um(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    self.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    self.rows.append(self.read_row(words, where))
            elif words[0] != "-":
                raise CheckError(f"{where}: unparsed statement {' '.join(words[:4])}")
            elif section == "COMPONENTS":
                self.read_component(words, where)
            elif section == "PINS":
                self.read_pin(words, where)
            elif section == "NETS":
                self.read_net(words, where)
            elif section == "SPECIALNETS":
                if words[1] not in self.nets:
                    self.read_net(words, where)
                for index, word in enumerate(words[:-1]):
                    if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON"):
                        self.special_layers.add(words[index + 1])
            elif section == "BLOCKAGES":
                self.read_blockage(words, where)
            elif section == "SCANCHAINS":
                self.scanchains.append(words)
        for needed in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if needed not in self.sections:
                raise CheckError(f"{self.path}: no {needed} section")
        if self.die is None or not self.rows:
            raise CheckError(f"{self.path}: no DIEAREA or no ROW")

    def read_row(self, words, where):
        try:
            x, y = self.um(words[3]), self.um(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x, step_y = self.um(words[11]), self.um(words[12])
        except (IndexError, ValueError):
            raise CheckError(f"{where}: unparsed ROW")
        return words[2], x, y, count_x, count_y, step_x, step_y

    def read_component(self, words, where):
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise CheckError(f"{where}: unparsed placement of {name}")
                place = (word, self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
        self.components[name] = (master, place)

    def read_pin(self, words, where):
        pin = {"net": words[1], "direction": "", "use": "SIGNAL", "special": False,
               "shapes": [], "place": None}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "NET":
                pin["net"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "LAYER":
                numbers = [self.um(value) for value in words[index + 2:index + 10] if value not in "()"]
                if len(numbers) != 4:
                    raise CheckError(f"{where}: unparsed pin shape of {words[1]}")
                pin["shapes"].append((words[index + 1], *numbers))
            elif word in ("PLACED", "FIXED", "COVER") and pin["place"] is None:
                pin["place"] = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
            index += 1
        self.pins[words[1]] = pin

    def read_net(self, words, where):
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            if index + 3 >= len(words) or words[index + 3] != ")":
                raise CheckError(f"{where}: unparsed connection in net {words[1]}")
            members.append((words[index + 1], words[index + 2]))
            index += 4
        if index < len(words) and words[index] != "+":
            raise CheckError(f"{where}: unparsed net {words[1]}")
        self.nets[words[1]] = members

    def read_blockage(self, words, where):
        component = words[words.index("COMPONENT") + 1] if "COMPONENT" in words else None
        if "RECT" in words:
            at = words.index("RECT")
            numbers = [self.um(value) for value in words[at + 1:at + 9] if value not in "()"]
            self.blockages.append((words[1], component, tuple(numbers)))

    def core(self):
        boxes = [(x, y, x + count_x * step_x, y + count_y * max(step_y, 0) + self.row_height)
                 for _, x, y, count_x, count_y, step_x, step_y in self.rows]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    def net_of(self, inst, pin):
        return self.terminals.get(inst, {}).get(pin)

    def port_net(self, port):
        return self.net_of("PIN", port)


# GEOMETRY

def oriented_size(macro, orient):
    if orient in ("W", "E", "FW", "FE"):
        return macro.height, macro.width
    return macro.width, macro.height


def local_point(macro, orient, x, y):
    width, height = macro.width, macro.height
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def box_of(macro, place):
    width, height = oriented_size(macro, place[3])
    return place[1], place[2], place[1] + width, place[2] + height


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return (min(first[2], second[2]) - max(first[0], second[0]) > 1e-6 and
            min(first[3], second[3]) - max(first[1], second[1]) > 1e-6)


def distance(first, second):
    dx = max(0.0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0.0, max(first[1], second[1]) - min(first[3], second[3]))
    return math.hypot(dx, dy)


def grow(box, x, y):
    return box[0] - x, box[1] - y, box[2] + x, box[3] + y


def nearest_edge(box, x, y):
    gaps = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
    return min(gaps, key=gaps.get), min(gaps.values())


def pin_edge(macro, orient):
    """Edge of the placed macro that its signal pins face."""
    rects = [rect for pin in macro.pins.values() if pin["use"] == "SIGNAL" for rect in pin["rects"]]
    if not rects:
        return None
    x = sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects)
    y = sum((rect[2] + rect[4]) / 2 for rect in rects) / len(rects)
    width, height = oriented_size(macro, orient)
    return nearest_edge((0, 0, width, height), *local_point(macro, orient, x, y))[0]


def strip_depth(box, edge, obstacles, boundary):
    """Free depth in front of one edge of a box, up to the nearest obstacle across it or the boundary."""
    axis = 0 if edge in ("west", "east") else 1
    across = 1 - axis
    facing = [other for other in obstacles if other != box
              and min(other[across + 2], box[across + 2]) - max(other[across], box[across]) > 1e-6]
    if edge in ("south", "west"):
        limit = max([other[axis + 2] for other in facing if other[axis + 2] <= box[axis] + 1e-6] + [boundary[axis]])
        return box[axis] - limit
    limit = min([other[axis] for other in facing if other[axis] >= box[axis + 2] - 1e-6] + [boundary[axis + 2]])
    return limit - box[axis + 2]


def transform_box(outer, place, box):
    corners = [local_point(outer, place[3], x, y) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [corner[0] + place[1] for corner in corners]
    ys = [corner[1] + place[2] for corner in corners]
    return min(xs), min(ys), max(xs), max(ys)


def form(box):
    return f"({box[0]:.1f}, {box[1]:.1f}) to ({box[2]:.1f}, {box[3]:.1f})"


# CONFIG

def read_config(path):
    if not Path(path).is_file():
        raise CheckError(f"missing flow settings {path}")
    values = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(\?=|:=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        if operator == "?=" and name in os.environ:
            value = os.environ[name]
        value = re.sub(r"\$\(([A-Z_][A-Z0-9_]*)\)", lambda found: values.get(found.group(1), found.group(0)), value)
        values[name] = value.strip()
    return values


def config_number(config, name):
    try:
        return float(config[name])
    except (KeyError, ValueError):
        raise CheckError(f"flow setting {name} missing or not a number")


# REPORT

class Report:
    def __init__(self, pending):
        self.pending = pending
        self.failed = []
        self.used = set()

    def item(self, level, name, good, figure):
        key = f"floorplan_{level}_{name}"
        status = "PASS"
        if not good:
            rows = [row for row in self.pending if fnmatch.fnmatchcase(key, row)]
            status = "OPEN" if rows else "FAIL"
            self.used.update(rows)
            if status == "FAIL":
                self.failed.append(key)
        print(f"{status:5} {key:42} {figure}")

    def broken(self, level, name, error):
        self.item(level, name, False, f"cannot check: {error}")


def read_pending(path):
    rows = []
    if path and Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows.append(words[0])
    return rows


# LEVEL CONTEXT

class Level:
    def __init__(self, design, macros, config):
        self.design = design
        self.macros = macros
        self.config = config
        missing = sorted({master for master, _ in design.components.values() if master not in macros})
        if missing:
            raise CheckError(f"{design.path}: no LEF for {', '.join(missing[:5])}")
        unplaced = [name for name, (_, place) in design.components.items() if place is None]
        if unplaced:
            raise CheckError(f"{design.path}: {len(unplaced)} unplaced instances, first {plain(unplaced[0])}")
        design.row_height = macros["sg13g2_inv_1"].height

    def master(self, inst):
        return self.macros[self.design.components[inst][0]]

    def box(self, inst):
        master, place = self.design.components[inst]
        return box_of(self.macros[master], place)

    def blocks(self):
        return sorted(name for name, (master, _) in self.design.components.items()
                      if self.macros[master].kind.startswith("BLOCK"))

    def logic_cells(self):
        return [name for name, (master, _) in self.design.components.items()
                if self.macros[master].kind in ("CORE", "CORE ANTENNACELL", "CORE TIEHIGH", "CORE TIELOW")]


def is_flop(macro):
    return {"CLK", "Q"} <= set(macro.pins) and "GATE" not in macro.pins and "GATE_N" not in macro.pins


def is_latch(macro):
    return "D" in macro.pins and "Q" in macro.pins and ("GATE" in macro.pins or "GATE_N" in macro.pins)


def output_pins(macro):
    return [name for name, pin in macro.pins.items() if pin["direction"] == "OUTPUT" and pin["use"] == "SIGNAL"]


# CHECKS

def keepouts(level):
    """Macros grown by their halos and the placement blockages the flow draws itself."""
    halo = level.config.get("MACRO_PLACE_HALO", "0 0").split()
    halo_x, halo_y = (float(halo[0]), float(halo[1])) if len(halo) == 2 else (0.0, 0.0)
    boxes = [grow(level.box(block), halo_x, halo_y) for block in level.blocks()]
    boxes += [box for kind, component, box in level.design.blockages if kind == "PLACEMENT" and component is None]
    return boxes


def free_row_area(level, zones):
    """Row area outside the keep-outs. A keep-out that touches a row takes the row over its width."""
    design = level.design
    total = 0.0
    for _, x, y, count_x, count_y, step_x, step_y in design.rows:
        for index in range(max(count_y, 1)):
            bottom = y + index * step_y
            top = bottom + design.row_height
            right = x + count_x * step_x
            cuts = sorted((max(zone[0], x), min(zone[2], right)) for zone in zones
                          if zone[1] < top - 1e-6 and zone[3] > bottom + 1e-6 and zone[0] < right and zone[2] > x)
            covered = 0.0
            reach = x
            for start, end in cuts:
                if end > reach:
                    covered += end - max(start, reach)
                    reach = end
            total += (right - x - covered) * design.row_height
    return total


def check_utilization(report, level, key, counted_blocks):
    """Cells and counted macros over the row area less the keep-outs, plus those macros."""
    zones = keepouts(level)
    blocks = sum(area(level.box(name)) for name in counted_blocks)
    cells = 0.0
    for name in level.logic_cells():
        box = level.box(name)
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not any(zone[0] <= middle[0] <= zone[2] and zone[1] <= middle[1] <= zone[3] for zone in zones):
            cells += area(box)
    rows = free_row_area(level, zones)
    own_area = rows + blocks
    used = cells + blocks
    figure = used / own_area if own_area > 0 else 0.0
    good = abs(figure - UTILIZATION) <= UTILIZATION_TOLERANCE
    report.item(key, "utilization", good,
                f"{figure * 100:.1f}% ({used / 1e6:.3f} of {own_area / 1e6:.3f} mm2: "
                f"{rows / 1e6:.3f} of rows outside keep-outs and {blocks / 1e6:.3f} of macros, "
                f"target {UTILIZATION * 100:.0f} +- {UTILIZATION_TOLERANCE * 100:.0f}%)")
    return figure


def check_halos(report, level, key, blocks):
    halo = level.config.get("MACRO_PLACE_HALO", "").split()
    if len(halo) != 2:
        report.broken(key, "macro_halos", "MACRO_PLACE_HALO not set")
        return
    halo_x, halo_y = map(float, halo)
    zones = [grow(level.box(block), halo_x, halo_y) for block in blocks]
    intruders = [cell for cell in level.logic_cells()
                 if any(overlap(level.box(cell), zone) for zone in zones)]
    figure = f"{len(intruders)} cells inside the {halo_x:g} x {halo_y:g} um halos of {len(blocks)} macros"
    if intruders:
        figure += f", first {plain(intruders[0])}"
    report.item(key, "macro_halos", not intruders, figure)


def check_layers(report, level, key, target):
    design = level.design
    setting = level.config.get("MAX_ROUTING_LAYER", "")
    report.item(key, "routing_layers", setting == target["max_routing"],
                f"MAX_ROUTING_LAYER {setting or 'unset'} (wanted {target['max_routing']})")
    power = {layer for layer in design.special_layers if layer.startswith(("Metal", "TopMetal"))}
    top_layer = max(power, key=LAYER_ORDER.index) if power else "none"
    wanted = target["power"]
    good = wanted <= power and top_layer == max(wanted, key=LAYER_ORDER.index)
    report.item(key, "power_layers", good,
                f"grid on {', '.join(sorted(power, key=LAYER_ORDER.index)) or 'nothing'} "
                f"(wanted {', '.join(sorted(wanted))} and nothing above)")


# Shift-mode hold repair strings delay cells on a scan hop between far flops, more than eight in
# series on the current top.
def trace_segment(level, net, limit=64):
    """Follow a scan path from a net to the next scan input through buffers and inverters."""
    design = level.design
    found = []
    frontier = [net]
    for _ in range(limit):
        following = []
        for current in frontier:
            for inst, pin in design.nets.get(current, []):
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append((inst, pin))
                    continue
                macro = level.master(inst)
                if is_flop(macro) and pin == "SCD":
                    found.append((inst, pin))
                elif is_latch(macro) and pin == "D":
                    found.append((inst, pin))
                elif PASS_THROUGH.match(macro.name) and macro.pins.get(pin, {}).get("direction") == "INPUT":
                    following += [design.net_of(inst, out) for out in output_pins(macro)]
        frontier = [item for item in following if item]
        if not frontier:
            break
    return found


def trace_chain(level, net):
    """Flops of one chain from a start net, the latches met, the end (port or None) and every
    flop and latch in shift order."""
    flops = []
    latches = []
    order = []
    seen = set()
    while True:
        found = trace_segment(level, net)
        if not found:
            return flops, latches, None, order
        if len(found) > 1:
            raise CheckError(f"scan path forks after {plain(flops[-1]) if flops else 'its start'}")
        inst, pin = found[0]
        if inst == "PIN":
            return flops, latches, pin, order
        if inst in seen:
            raise CheckError(f"scan path loops at {plain(inst)}")
        seen.add(inst)
        (latches if pin == "D" else flops).append(inst)
        order.append(inst)
        net = level.design.net_of(inst, "Q")
        if net is None:
            return flops, latches, None, order


def falling_edge(level, inst, limit=32):
    """True for a flop whose clock pin sits behind an odd number of inverters."""
    design = level.design
    net = design.net_of(inst, "CLK")
    inverted = False
    for _ in range(limit):
        drivers = [(member, pin) for member, pin in design.nets.get(net, [])
                   if member != "PIN" and level.master(member).pins.get(pin, {}).get("direction") == "OUTPUT"]
        if not drivers:
            break
        member, _ = drivers[0]
        macro = level.master(member)
        if macro.name.startswith("sg13g2_inv"):
            inverted = not inverted
        elif not macro.name.startswith("sg13g2_buf"):
            break
        net = design.net_of(member, "A")
    return inverted


def shift_time(level, order, time=None):
    """Shift edge, in cycles, at which the last element of a chain takes the bit that the first one
    took at time 0 or 0.5. A flop takes its bit at the first of its own edges after the one before
    it; a low-transparent lockup latch passes it on at the next falling edge."""
    for inst in order:
        if is_latch(level.master(inst)):
            time = time + 0.5 if time % 1 == 0 else time
            continue
        phase = 0.5 if falling_edge(level, inst) else 0.0
        time = phase if time is None else math.floor(time - phase) + 1 + phase
    return time


def first_stage(name):
    return "stage1" in plain(name)


# PARTITION

def check_partition(report, level):
    design = level.design
    key = "partition"
    die = design.die
    core = design.core()
    blocks = level.blocks()
    if design.scanchains:
        print(f"note  {design.path}: SCANCHAINS section present, chains are traced in the netlist")

    check_utilization(report, level, key, blocks)

    # Macros
    boxes = {block: level.box(block) for block in blocks}
    side = min((min(box[0] - die[0], die[2] - box[2]) for box in boxes.values()), default=0.0)
    report.item(key, "macro_side_margin", bool(blocks) and side >= MACRO_SIDE_MARGIN,
                f"{side:.2f} um from the west or east edge (at least {MACRO_SIDE_MARGIN:g})")
    gaps = [distance(boxes[first], boxes[second]) for index, first in enumerate(blocks) for second in blocks[index + 1:]]
    spacing = min(gaps, default=0.0)
    report.item(key, "macro_spacing", len(blocks) > 1 and spacing >= MACRO_SPACING,
                f"{spacing:.2f} um between macros (at least {MACRO_SPACING:g})")
    check_halos(report, level, key, blocks)
    images = [boxes[block] for block in blocks if design.components[block][0] == IMAGE_SRAM]
    rings = [boxes[block] for block in blocks if design.components[block][0] == RING_SRAM]
    north = min((die[3] - box[3] for box in boxes.values()), default=die[3])
    in_order = bool(images) and bool(rings) and max(box[2] for box in images) <= min(box[0] for box in rings)
    rows = sorted({round(box[3], 1) for box in boxes.values()}, reverse=True)
    paired = len(images) == 2 and len(rings) == 2 and all(
        any(abs(image[3] - ring[3]) <= MACRO_SPACING for ring in rings) for image in images)
    stacked = len(images) == 2 and len(rings) == 2 and min(images, key=lambda box: box[1])[3] <= max(images, key=lambda box: box[1])[1] \
        and min(rings, key=lambda box: box[1])[3] <= max(rings, key=lambda box: box[1])[1]
    report.item(key, "macro_rows", in_order and paired and stacked and north <= MACRO_SPACING,
                f"{len(images)} image and {len(rings)} ring SRAMs in {'two rows' if paired and stacked else 'no two rows'}, "
                f"images at the pad end: {'yes' if in_order else 'no'}, "
                f"north row {north:.2f} um below the north edge (at most {MACRO_SPACING:g})")
    facing = {plain(block): (design.components[block][1][3], pin_edge(level.master(block), design.components[block][1][3]))
              for block in blocks}
    wrong = [name for name, (_, edge) in facing.items() if edge != "south"]
    report.item(key, "macro_orientation", bool(blocks) and not wrong,
                f"orientations {', '.join(sorted({orient for orient, _ in facing.values()}))}, "
                f"{len(blocks) - len(wrong)} of {len(blocks)} with pins facing south")
    depths = {plain(block): strip_depth(boxes[block], facing[plain(block)][1] or "south", list(boxes.values()), die)
              for block in blocks}
    shallow = min(depths, key=depths.get) if depths else None
    report.item(key, "pin_strips", bool(depths) and depths[shallow] >= PIN_STRIP,
                f"{depths[shallow] if depths else 0.0:.2f} um of rows in front of {shallow or 'no macro'} "
                f"(at least {PIN_STRIP:g} in front of every pin edge)")

    # Pins
    misplaced = []
    pad_side = 0
    for name, pin in design.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or not pin["shapes"]:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["place"][0], pin["place"][1]
        layer, x0, y0, x1, y1 = pin["shapes"][0]
        edge, gap = nearest_edge(die, x + (x0 + x1) / 2, y + (y0 + y1) / 2)
        wanted = "west" if name.startswith(("pad_", "scan_in")) else "south"
        pad_side += wanted == "west"
        if edge != wanted or gap > 2.0:
            misplaced.append(f"{name} on {edge}")
        elif wanted == "south" and x + (x0 + x1) / 2 < (die[0] + die[2]) / 2:
            misplaced.append(f"{name} on the west half of the band edge")
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(PARTITION_LAYERS["max_routing"]):
            misplaced.append(f"{name} on {layer}")
    report.item(key, "pin_sides", not misplaced,
                f"{pad_side} pad and scan_in pins west, {len(design.pins) - pad_side} others on the east half of the south "
                f"edge or supply; "
                + (f"{len(misplaced)} wrong, first {misplaced[0]}" if misplaced else "none wrong"))

    # Layers
    check_layers(report, level, key, PARTITION_LAYERS)
    supply = [layer for name, pin in design.pins.items() if pin["use"] in ("POWER", "GROUND")
              for layer, *_ in pin["shapes"]]
    report.item(key, "supply_pins", bool(supply) and set(supply) == {"TopMetal1"},
                f"supply pins on {', '.join(sorted(set(supply))) or 'nothing'} (wanted TopMetal1)")

    # Scan
    return check_partition_scan(report, level)


def check_partition_scan(report, level):
    design = level.design
    key = "partition"
    chains = {}
    times = {}
    problems = []
    for index in range(CHAINS_PER_PARTITION):
        start = design.port_net(f"scan_in[{index}]")
        if start is None:
            problems.append(f"scan_in[{index}] has no net")
            continue
        try:
            flops, latches, end, order = trace_chain(level, start)
        except CheckError as error:
            problems.append(f"chain {index}: {error}")
            continue
        times[index] = shift_time(level, order)
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end or 'no port'}")
        if not latches:
            problems.append(f"chain {index} has no lockup latch")
        if flops and first_stage(flops[-1]):
            problems.append(f"chain {index} ends on {plain(flops[-1])}")
        chains[index] = flops
    flops = {name for name, (master, _) in design.components.items() if is_flop(level.macros[master])}
    stitched = {name for members in chains.values() for name in members}
    loose = sorted(flops - stitched)
    if loose:
        problems.append(f"{len(loose)} flops on no chain, first {plain(loose[0])}")
    configured = re.findall(r"\{([^}]*)\}", level.config.get("SCAN_CHAINS", ""))
    if len(configured) != CHAINS_PER_PARTITION:
        problems.append(f"SCAN_CHAINS lists {len(configured)} chains")
    lengths = [len(chains.get(index, [])) for index in range(CHAINS_PER_PARTITION)]
    ends = ", ".join(plain(members[-1]) for members in chains.values() if members)
    falling = sum(falling_edge(level, name) for name in stitched)
    report.item(key, "scan_chains", not problems,
                f"lengths {' '.join(map(str, lengths))} of {len(flops)} flops ({falling} on the falling edge), "
                f"last {ends or 'none'}" + (f"; {problems[0]}" if problems else ""))
    return [(lengths[index], times.get(index, 0.0)) for index in range(CHAINS_PER_PARTITION)]


# TOP

def check_top(report, level, partition, partition_lengths):
    design = level.design
    key = "top"
    die = design.die
    config = level.config
    pairs = {}
    for name in level.blocks():
        if design.components[name][0] == partition.design.name:
            match = re.search(r"(\d+)", plain(name))
            if match:
                pairs[int(match.group(1))] = name
    if sorted(pairs) != list(range(PARTITIONS)):
        raise CheckError(f"found partitions {sorted(pairs)}, wanted 0 to {PARTITIONS - 1}")
    pair_box = {index: level.box(name) for index, name in pairs.items()}
    staging = [name for name in level.blocks() if name not in pairs.values()]

    # Outline
    width, height = partition.design.die[2], partition.design.die[3]
    origin = config_number(config, "PARTITION_ORIGIN")
    channel = config_number(config, "CHANNEL_WIDTH")
    band = config_number(config, "BAND_HEIGHT")
    wanted = (2 * origin + 2 * width + channel, 2 * origin + 2 * height + band)
    good = abs(die[2] - die[0] - wanted[0]) < 0.01 and abs(die[3] - die[1] - wanted[1]) < 0.01

    # Gap from the core to the inner edge of each pad row, which holds the core ring.
    core = design.core()
    inner = {"west": [], "east": [], "south": [], "north": []}
    for name, (master, place) in design.components.items():
        if master.startswith("sg13g2_IOPad"):
            box = level.box(name)
            edge, _ = nearest_edge(die, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            inner[edge].append(box)
    gaps = {
        "west": core[0] - max((box[2] for box in inner["west"]), default=die[0]),
        "east": min((box[0] for box in inner["east"]), default=die[2]) - core[2],
        "south": core[1] - max((box[3] for box in inner["south"]), default=die[1]),
        "north": min((box[1] for box in inner["north"]), default=die[3]) - core[3],
    }
    good = good and min(gaps.values()) >= RING_GAP
    report.item(key, "outline", good,
                f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, from a {width:g} x {height:g} um "
                f"partition {wanted[0]:.2f} x {wanted[1]:.2f}, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f}, "
                f"pad rows " + " ".join(f"{edge} {gap:.2f}" for edge, gap in gaps.items())
                + f" um off the core (at least {RING_GAP:g})")

    # Utilization
    # The plain channels are blockages and the rim round the partitions lies inside their halos, so
    # the rows that count are those of the band.
    check_utilization(report, level, key, staging)

    # Partitions
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    wrong = []
    for index, name in pairs.items():
        orient = design.components[name][1][3]
        box = pair_box[index]
        corner = ("west" if box[2] <= centre_x else "east", "north" if box[1] >= centre_y else "south")
        if orient != PARTITION_ORIENT[index] or corner != PARTITION_CORNER[index]:
            wrong.append(f"u_pair{index} {orient} {'-'.join(corner)}")
    report.item(key, "partition_orientation", not wrong,
                " ".join(f"u_pair{index} {design.components[pairs[index]][1][3]}" for index in sorted(pairs))
                + (f"; wrong: {', '.join(wrong)}" if wrong else ""))

    # Macros in top coordinates
    outer_macro = Macro(partition.design.name)
    outer_macro.width, outer_macro.height = width, height
    inner = []
    for index, name in pairs.items():
        place = design.components[name][1]
        inner += [transform_box(outer_macro, place, partition.box(block)) for block in partition.blocks()]
    macro_boxes = inner + [level.box(name) for name in staging]

    # Plain channels
    figures = []
    good = True
    for west, east, label in ((0, 2, "north"), (1, 3, "south")):
        left, right = pair_box[west], pair_box[east]
        gap = right[0] - left[2]
        lane = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
        nearest = min(distance(box, lane) for box in macro_boxes)
        good &= 0 < gap <= CHANNEL_WIDTH and nearest >= CHANNEL_KEEPOUT
        figures.append(f"{label} {gap:.2f} um wide, nearest macro {nearest:.2f} um")
    report.item(key, "channels", good,
                "; ".join(figures) + f" (at most {CHANNEL_WIDTH:g} wide, macros at least {CHANNEL_KEEPOUT:g} away)")

    # Staging SRAMs
    band_box = (die[0], max(pair_box[1][3], pair_box[3][3]), die[2], min(pair_box[0][1], pair_box[2][1]))
    outer = (min(box[0] for box in pair_box.values()), max(box[2] for box in pair_box.values()))
    problems = []
    strips = []
    boxes = sorted((level.box(name), name) for name in staging)
    for box, name in boxes:
        orient = design.components[name][1][3]
        if orient not in ("N", "FN") or pin_edge(level.master(name), orient) != "south":
            problems.append(f"{plain(name)} {orient}")
        if box[1] < band_box[1] or box[3] > band_box[3] or (box[1] + box[3]) / 2 < (band_box[1] + band_box[3]) / 2:
            problems.append(f"{plain(name)} not in the north half of the band")
        depth = strip_depth(box, "south", macro_boxes + list(pair_box.values()), die)
        strips.append(depth)
        if depth < PIN_STRIP:
            problems.append(f"{plain(name)} has {depth:.2f} um of rows in front")
    ends = (boxes[0][0][0] - outer[0], outer[1] - boxes[-1][0][2]) if len(boxes) == 2 else (math.inf, math.inf)
    if max(abs(end) for end in ends) > BAND_END:
        problems.append(f"SRAMs {ends[0]:.2f} and {ends[1]:.2f} um in from the band ends")
    column = (boxes[0][0][2], boxes[1][0][0]) if len(boxes) == 2 else (centre_x, centre_x)

    # Every band pin of a partition must lie between the two SRAMs, so that no partition wire crosses one.
    band_pins = []
    for index, name in pairs.items():
        place = design.components[name][1]
        for pin_name, pin in partition.design.pins.items():
            if pin["special"] or pin["use"] in ("POWER", "GROUND") or pin["place"] is None or not pin["shapes"]:
                continue
            _, x0, y0, x1, y1 = pin["shapes"][0]
            x, y = pin["place"][0] + (x0 + x1) / 2, pin["place"][1] + (y0 + y1) / 2
            if nearest_edge(partition.design.die, x, y)[0] == "south":
                band_pins.append((transform_box(outer_macro, place, (x, y, x, y))[0], f"u_pair{index}/{pin_name}"))
    blocked = [pin for pin in band_pins if not column[0] <= pin[0] <= column[1]]
    if blocked:
        problems.append(f"{len(blocked)} partition band pins outside the central column, first {blocked[0][1]}")
    if column[1] - column[0] < CENTRAL_COLUMN:
        problems.append("no central column between two SRAMs")
    span = (min(pin[0] for pin in band_pins), max(pin[0] for pin in band_pins)) if band_pins else (0.0, 0.0)
    report.item(key, "staging_srams", not problems,
                f"{len(boxes)} SRAMs at the band ends ({min(ends):.2f} to {max(ends):.2f} um in, at most {BAND_END:g}), "
                f"central column {column[0]:.2f} to {column[1]:.2f} um holding {len(band_pins)} partition band pins "
                f"({span[0]:.2f} to {span[1]:.2f}), band {band_box[3] - band_box[1]:.2f} um high, "
                f"{min(strips, default=0.0):.2f} um of rows in front (at least {PIN_STRIP:g})"
                + (f"; wrong: {', '.join(problems)}" if problems else ""))
    check_halos(report, level, key, staging)

    # Pads
    pad_edges = check_pads(report, level, pair_box)
    check_layers(report, level, key, TOP_LAYERS)
    check_top_scan(report, level, pairs, partition_lengths, pad_edges)


def pad_port(design, inst):
    net = design.net_of(inst, "pad")
    for member, pin in design.nets.get(net, []):
        if member == "PIN":
            return pin
    return None


def wanted_edge(port):
    match = re.fullmatch(r"chan_io\[(\d+)\]", port)
    if match:
        return "west" if int(match.group(1)) < 16 else "east"
    if port.startswith("upload_"):
        return "south"
    return "north"


def check_pads(report, level, pair_box):
    design = level.design
    key = "top"
    die = design.die
    pads = {}
    for name, (master, place) in design.components.items():
        if master.startswith("sg13g2_IOPad"):
            box = level.box(name)
            edge, _ = nearest_edge(die, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            pads[name] = (master, edge, box, pad_port(design, name))
    problems = []
    counts = {edge: sum(1 for pad in pads.values() if pad[1] == edge) for edge in SUPPLY_PADS}
    for edge, supplies in SUPPLY_PADS.items():
        if counts[edge] != PADS_PER_EDGE:
            problems.append(f"{counts[edge]} pads {edge}")
        for master, count in supplies.items():
            found = [plain(name) for name, pad in pads.items() if pad[0] == master and pad[1] == edge]
            if len(found) != count:
                problems.append(f"{len(found)} {master} {edge} (wanted {count})")
            problems += [f"{name} {edge}" for name in found if edge not in name]
    for name, (master, edge, _, _) in pads.items():
        if master in SUPPLY_PADS["north"] and master not in SUPPLY_PADS[edge]:
            problems.append(f"{plain(name)} {edge}")
    ports = {}
    for name, (master, edge, box, port) in pads.items():
        if master in SUPPLY_PADS["north"]:
            continue
        if port is None:
            problems.append(f"{plain(name)} has no port")
            continue
        ports[port] = (edge, box)
        if edge != wanted_edge(port):
            problems.append(f"{port} {edge}")
        match = re.fullmatch(r"chan_io\[(\d+)\]", port)
        if match:
            home = pair_box[int(match.group(1)) // 8]
            middle = (box[1] + box[3]) / 2
            if not home[1] <= middle <= home[3]:
                problems.append(f"{port} not beside u_pair{int(match.group(1)) // 8}")
    signal = [port for port in design.pins if not design.pins[port]["special"]
              and design.pins[port]["use"] not in ("POWER", "GROUND")]
    unpadded = [port for port in signal if port not in ports]
    if unpadded:
        problems.append(f"{len(unpadded)} ports without a pad, first {unpadded[0]}")
    report.item(key, "pad_order", not problems,
                "pads per edge " + " ".join(f"{edge} {count}" for edge, count in counts.items())
                + (f"; wrong: {', '.join(problems[:4])}" if problems else ""))

    # Pad order along each edge, west to east and south to north
    for edge in SUPPLY_PADS:
        axis = 1 if edge in ("west", "east") else 0
        row = sorted((pad[2][axis] + pad[2][axis + 2], pad_label(name, pad)) for name, pad in pads.items() if pad[1] == edge)
        print(f"note  pads {edge}: {' '.join(label for _, label in row)}")

    # Upload cluster
    # The I/O pair of the south edge stands in the middle of the cluster, with half the upload pads on each side.
    upload = sorted(box for port, (edge, box) in ports.items() if port.startswith("upload_"))
    south_lane = (pair_box[1][2], pair_box[3][0])
    span = (upload[0][0], upload[-1][2]) if upload else (0.0, 0.0)
    middle = lambda box: (box[0] + box[2]) / 2
    supply = sorted(middle(pad[2]) for pad in pads.values() if pad[1] == "south" and pad[0] in SUPPLY_PADS["south"])
    inside = [plain(name) for name, pad in pads.items() if pad[1] == "south" and not (pad[3] or "").startswith("upload_")
              and pad[0] not in SUPPLY_PADS["south"] and span[0] < middle(pad[2]) < span[1]]
    west = sum(1 for box in upload if supply and middle(box) < supply[0])
    east = sum(1 for box in upload if supply and middle(box) > supply[-1])
    paired = len(supply) == 2 and span[0] < supply[0] and supply[-1] < span[1] and west == east == len(upload) // 2 \
        and supply[1] - supply[0] <= PAD_PITCH + SUPPLY_GAP + 0.01
    good = len(upload) == 18 and paired and not inside and span[0] <= south_lane[0] and south_lane[1] <= span[1]
    report.item(key, "upload_cluster", good,
                f"{len(upload)} upload pads from x {span[0]:.1f} to {span[1]:.1f} um, I/O pair at x "
                f"{' and '.join(f'{x:.1f}' for x in supply) or 'none'} with {west} and {east} upload pads either side, "
                f"{len(inside)} other pads between, south channel {south_lane[0]:.1f} to {south_lane[1]:.1f}")
    return ports


def pad_label(name, pad):
    """Port of a signal pad, or the supply of a supply pad."""
    if pad[3]:
        return pad[3]
    return pad[0].replace("sg13g2_IOPad", "").upper()


def pad_for(design, port):
    """Instance of the pad cell on a chip port."""
    for member, name in design.nets.get(design.port_net(port) or "", []):
        if member != "PIN" and design.components[member][0].startswith("sg13g2_IOPad"):
            return member
    return None


def reaches(level, net, target, gates=TAIL_GATES, limit=24):
    """True if a net reaches the target instance through buffers, inverters and at most a few gates."""
    design = level.design
    frontier = [(net, 0)]
    seen = set()
    for _ in range(limit):
        following = []
        for current, count in frontier:
            for inst, pin in design.nets.get(current, []):
                if inst == target:
                    return True
                if inst == "PIN" or inst in seen:
                    continue
                seen.add(inst)
                macro = level.master(inst)
                if is_flop(macro) or is_latch(macro) or macro.kind.startswith(("BLOCK", "PAD")):
                    continue
                cost = count + (not PASS_THROUGH.match(macro.name))
                if cost <= gates:
                    following += [(design.net_of(inst, out), cost) for out in output_pins(macro)]
        frontier = [item for item in following if item[0]]
    return False


def drives(level, net, target, limit=16):
    """True if the net is driven from the target instance through at most limit buffers or inverters."""
    design = level.design
    for _ in range(limit):
        drivers = [(inst, pin) for inst, pin in design.nets.get(net, [])
                   if inst != "PIN" and level.master(inst).pins.get(pin, {}).get("direction") == "OUTPUT"]
        if not drivers:
            return False
        inst, pin = drivers[0]
        if inst == target:
            return True
        macro = level.master(inst)
        if not PASS_THROUGH.match(macro.name):
            return False
        inputs = [name for name, item in macro.pins.items() if item["direction"] == "INPUT"]
        net = design.net_of(inst, inputs[0]) if inputs else None
        if net is None:
            return False
    return False


def check_top_scan(report, level, pairs, partition_lengths, ports, key="top"):
    design = level.design
    problems = []
    lengths = []
    shifts = []
    falling = 0
    ends = []
    for index in range(PARTITIONS * CHAINS_PER_PARTITION):
        pair, local = divmod(index, CHAINS_PER_PARTITION)
        inst = pairs[pair]
        head_pad = pad_for(design, f"chan_io[{4 * index}]")
        head = design.net_of(inst, f"scan_in[{local}]")
        if head is None or head_pad is None or not drives(level, head, head_pad):
            problems.append(f"chain {index} does not enter on chan_io[{4 * index}]")
        start = design.net_of(inst, f"scan_out[{local}]")
        flops = []
        order = []
        if start is None:
            problems.append(f"chain {index}: u_pair{pair} scan_out[{local}] unconnected")
        else:
            try:
                flops, latches, end, order = trace_chain(level, start)
            except CheckError as error:
                problems.append(f"chain {index}: {error}")
        if not flops:
            problems.append(f"chain {index} has no top segment")
        else:
            tail_pad = pad_for(design, f"upload_data[{index}]")
            if tail_pad is None or not reaches(level, design.net_of(flops[-1], "Q"), tail_pad):
                problems.append(f"chain {index} does not leave on upload_data[{index}]")
            if first_stage(flops[-1]):
                problems.append(f"chain {index} ends on {plain(flops[-1])}")
            ends.append(plain(flops[-1]))
        length, time = partition_lengths[local]
        lengths.append(length + len(flops))
        time = shift_time(level, order, time)
        falling += sum(falling_edge(level, name) for name in flops)
        # The chain ends on a rising edge, so a chain that shifts in its flop count ends at count - 1.
        shifts.append(time + 1)
        if time % 1:
            problems.append(f"chain {index} ends on a falling-edge flop")
        elif shifts[-1] != lengths[-1]:
            problems.append(f"chain {index} shifts in {shifts[-1]:g} cycles, not its {lengths[-1]} flops")
    flops = {name for name, (master, _) in design.components.items() if is_flop(level.macros[master])}
    configured = re.findall(r"\{([^}]*)\}", level.config.get("SCAN_CHAINS", ""))
    if len(configured) != PARTITIONS * CHAINS_PER_PARTITION:
        problems.append(f"SCAN_CHAINS lists {len(configured)} chains")
    spread = (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else 1.0
    if spread > CHAIN_SPREAD:
        problems.append(f"lengths differ by {spread * 100:.1f}%")
    report.item(key, "scan_chains", not problems,
                f"lengths {' '.join(map(str, lengths))} ({len(flops)} top flops, {falling} on the falling edge), "
                f"shift cycles {' '.join(f'{shift:g}' for shift in shifts)}, spread {spread * 100:.1f}% "
                f"(at most {CHAIN_SPREAD * 100:g}%)" + (f"; {len(problems)} faults, first: {problems[0]}" if problems else ""))


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Hold placed DEFs and flow settings to the floorplan and scan targets.")
    parser.add_argument("--partition", required=True, help="placed DEF of channel_pair")
    parser.add_argument("--top", help="placed DEF of elbe_top")
    parser.add_argument("--partition-config", default="flow/channel_pair/config.mk")
    parser.add_argument("--top-config", default="flow/elbe_top/config.mk")
    parser.add_argument("--top-final", help="final DEF of elbe_top, whose scan chains are checked again")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    report = Report(read_pending(args.pending))
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    macros = {}
    partition = None
    try:
        read_lef(pdk / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef", macros)
        for name in SRAM_LEFS:
            read_lef(pdk / "sg13g2_sram" / "lef" / name, macros)
        read_lef(pdk / "sg13g2_io" / "lef" / "sg13g2_io.lef", macros)
        partition = Level(Design(args.partition), macros, read_config(args.partition_config))
        lengths = check_partition(report, partition)
    except CheckError as error:
        report.broken("partition", "input", error)

    if args.top:
        try:
            if partition is None:
                raise CheckError("the partition could not be read")
            outline = Macro(partition.design.name)
            outline.kind = "BLOCK"
            outline.width, outline.height = partition.design.die[2], partition.design.die[3]
            macros[outline.name] = outline
            # Bond pads come from the flow platform, not the PDK, and only their names matter here.
            macros.setdefault("bondpad_70x70", Macro("bondpad_70x70")).kind = "COVER"
            top = Level(Design(args.top), macros, read_config(args.top_config))
            check_top(report, top, partition, lengths)
        except CheckError as error:
            report.broken("top", "input", error)

    # The final layout has hold buffers and, after an ECO, added and removed flops in its chains.
    if args.top and args.top_final:
        try:
            final = Level(Design(args.top_final), macros, read_config(args.top_config))
            pairs = {}
            for name in final.blocks():
                if final.design.components[name][0] == partition.design.name:
                    match = re.search(r"(\d+)", plain(name))
                    if match:
                        pairs[int(match.group(1))] = name
            check_top_scan(report, final, pairs, lengths, None, key="top_final")
        except CheckError as error:
            report.broken("top_final", "input", error)

    levels = ["partition"] + (["top"] if args.top else [])
    for row in report.pending:
        if any(row.startswith(f"floorplan_{level}_") for level in levels) and row not in report.used:
            report.item(row[len("floorplan_"):].split("_")[0], "pending", False, f"row {row} matches nothing that fails")
    print(f"floorplan check: {len(report.failed)} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
