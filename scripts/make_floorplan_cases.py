#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
CHECK = ROOT / "scripts" / "check_floorplan.py"



def setting(config, name):
    text = (ROOT / config).read_text()
    return float(re.search(rf"^export {name} \??= *(\S+)", text, re.M).group(1))


# The good cases follow the outlines that the flow sets, so that they stay good when those move.
PARTITION = (setting("flow/channel_pair/config.mk", "PARTITION_WIDTH"), setting("flow/channel_pair/config.mk", "PARTITION_HEIGHT"))
ORIGIN = 380
RIM = 2
CHANNEL = 40
BAND = setting("flow/elbe_top/config.mk", "BAND_HEIGHT")
IMAGE = "RM_IHPSG13_1P_256x32_c2_bm_bist"
RING = "RM_IHPSG13_1P_512x32_c2_bm_bist"
IMAGE_HEIGHT = 118.78
RING_HEIGHT = 191.34
SRAM_WIDTH = 416.64
IMAGE_X = 40.74
RING_X = 643.14
# Chain 5 of the good top leaves as on the placed chip: a repair buffer, the test multiplexer and four
# repair inverters in front of the pad.
TAIL_STAGES = [("u_tail_buffer", "sg13g2_buf_1", "A", "X"), ("u_tail_mux", "sg13g2_mux2_2", "A1", "X")] + [(f"u_tail_inv{index}", "sg13g2_inv_8", "A", "Y") for index in range(4)]
# Band pins stand on the half of the south edge next to the chip's central column.
BAND_PIN_X = 1040
SRAM_ROWS = {name: y + PARTITION[1] - 1210 for name, y in {"u_image0": 1081.08, "u_ring0": 1005.48, "u_image1": 816.48, "u_ring1": 744.66}.items()}


def dbu(value):
    return int(round(value * 1000))


def header(design, width, height):
    return [
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
        "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {dbu(width)} {dbu(height)} ) ;",
    ]


def rows(x0, y0, x1, y1):
    count = int((x1 - x0) / 0.48)
    top = y0 + int((y1 - y0) / 3.78 - 1) * 3.78
    return [f"ROW ROW_0 CoreSite {dbu(x0)} {dbu(y0)} N DO {count} BY 1 STEP 480 0 ;",
            f"ROW ROW_1 CoreSite {dbu(x0)} {dbu(top)} FS DO {count} BY 1 STEP 480 0 ;"]


def section(name, lines):
    return [f"{name} {len(lines)} ;", *lines, f"END {name}"]


def component(name, master, x, y, orient="N", status="PLACED"):
    return f"- {name} {master} + {status} ( {dbu(x)} {dbu(y)} ) {orient} ;"


def net(name, *members):
    return f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in members) + " + USE SIGNAL ;"


def supply(layers):
    shapes = " NEW ".join(f"{layer} 2000 + SHAPE STRIPE ( 10000 10000 ) ( 400000 10000 )" for layer in layers)
    return [f"- VDD ( PIN VDD ) + ROUTED {shapes} + USE POWER ;",
            f"- VSS ( PIN VSS ) + ROUTED {shapes} + USE GROUND ;"]


# PARTITION

def partition_parts():
    height = PARTITION[1]
    parts = {"components": [], "pins": [], "nets": [], "special": supply(["Metal5", "TopMetal1"])}
    for name, y in SRAM_ROWS.items():
        image = name.startswith("u_image")
        parts["components"].append(component(name, IMAGE if image else RING, IMAGE_X if image else RING_X, y, "N", "FIXED"))
    for chain in (0, 1):
        first, second, latch = f"u_chain{chain}_a", f"u_chain{chain}_b", f"scan_lockup_{chain}"
        base = 200 + 600 * chain
        parts["components"] += [component(first, "sg13g2_sdfrbpq_1", base, 100),
                                component(second, "sg13g2_sdfrbpq_1", base + 20, 100),
                                component(latch, "sg13g2_dllrq_1", base + 40, 100),
                                component(f"u_buffer{chain}", "sg13g2_buf_1", base + 10, 100)]
        parts["nets"] += [net(f"scan_in[{chain}]", ("PIN", f"scan_in[{chain}]"), (first, "SCD")),
                          net(f"chain{chain}_a", (first, "Q"), (f"u_buffer{chain}", "A")),
                          net(f"chain{chain}_buffered", (f"u_buffer{chain}", "X"), (second, "SCD")),
                          net(f"chain{chain}_b", (second, "Q"), (latch, "D")),
                          net(f"scan_out[{chain}]", (latch, "Q"), ("PIN", f"scan_out[{chain}]"))]
    west = [("pad_in[0]", "INPUT"), ("scan_in[0]", "INPUT"), ("scan_in[1]", "INPUT")]
    south = [("clk", "INPUT"), ("scan_out[0]", "OUTPUT"), ("scan_out[1]", "OUTPUT")]
    for index, (name, direction) in enumerate(west):
        parts["pins"].append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT "
                             f"+ LAYER Metal3 ( -400 -150 ) ( 400 150 ) + FIXED ( 400 {dbu(100 + 20 * index)} ) N ;")
    for index, (name, direction) in enumerate(south):
        parts["pins"].append(f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT "
                             f"+ LAYER Metal2 ( -150 -400 ) ( 150 400 ) + FIXED ( {dbu(BAND_PIN_X - 20 * index)} 400 ) N ;")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        parts["pins"].append(f"- {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use} + PORT "
                             f"+ LAYER TopMetal1 ( -2000 -300000 ) ( 2000 300000 ) + FIXED ( 900000 370000 ) N ;")
    return parts


def partition_def(parts):
    width, height = PARTITION
    lines = header("channel_pair", width, height) + rows(2.4, 3.78, width - 2.4, height - 3.78)
    lines += section("COMPONENTS", parts["components"]) + section("PINS", parts["pins"])
    lines += section("SPECIALNETS", parts["special"]) + section("NETS", parts["nets"])
    return "\n".join(lines + ["END DESIGN", ""])


# TOP

def pad_rows():
    """Pad name, master, port, edge and centre along the edge."""
    width, height = PARTITION
    die_x = 2 * ORIGIN + 2 * width + CHANNEL
    pads = []
    north_bits = [ORIGIN + 2 * height + BAND - 60 - 80 * bit for bit in range(8)]
    south_bits = [ORIGIN + 60 + 80 * bit for bit in range(8)]
    slots = [south_bits[-1] + 100 + (north_bits[-1] - south_bits[-1] - 200) * index / 3 for index in range(4)]
    for edge, first in (("west", 0), ("east", 16)):
        for bit in range(8):
            pads.append((f"u_pad_chan_io_{first + bit}", "sg13g2_IOPadInOut30mA", f"chan_io[{first + bit}]", edge, north_bits[bit]))
            pads.append((f"u_pad_chan_io_{first + 8 + bit}", "sg13g2_IOPadInOut30mA", f"chan_io[{first + 8 + bit}]", edge, south_bits[bit]))
        for slot, kind in zip(slots, ("IOVdd", "IOVss", "Vdd", "Vss")):
            pads.append((f"u_pad_{kind.lower()}_{edge}", f"sg13g2_IOPad{kind}", None, edge, slot))
    south = [f"upload_data[{bit}]" for bit in range(8)] + ["upload_clk", "IOVdd", "IOVss", "upload_valid"] \
        + [f"upload_data[{bit}]" for bit in range(8, 16)]
    first = die_x / 2 - 80 * 9.5
    for index, port in enumerate(south):
        if port.startswith("IO"):
            pads.append((f"u_pad_{port.lower()}_south", f"sg13g2_IOPad{port}", None, "south", first + 80 * index))
        else:
            pads.append(("u_pad_" + re.sub(r"\W", "_", port).strip("_"), "sg13g2_IOPadOut30mA", port, "south", first + 80 * index))
    north = [("spi_sclk", "sg13g2_IOPadIn"), ("spi_cs_n", "sg13g2_IOPadIn"), ("spi_mosi", "sg13g2_IOPadIn"),
             ("spi_miso", "sg13g2_IOPadTriOut30mA"), ("test_mode", "sg13g2_IOPadIn"), ("core_clk", "sg13g2_IOPadIn"),
             ("rst_n", "sg13g2_IOPadIn"), ("scan_en", "sg13g2_IOPadIn"), ("trig_in", "sg13g2_IOPadIn"),
             ("trig_out", "sg13g2_IOPadOut30mA")]
    first = die_x / 2 - 80 * 5
    for index, (port, master) in enumerate(north):
        pads.append((f"u_pad_{port}", master, port, "north", first + 80 * index))
    supplies = ["IOVdd", "IOVss", "Vdd", "Vss", "Vdd", "Vss", "IOVdd", "IOVss", "Vdd", "Vss"]
    for index, kind in enumerate(supplies):
        side = index % 2
        centre = 500 + 250 * (index // 2) if side == 0 else die_x - 500 - 250 * (index // 2)
        pads.append((f"u_pad_{kind.lower()}_north_{index}", f"sg13g2_IOPad{kind}", None, "north", centre))
    return pads


def pad_component(name, master, edge, centre, die):
    die_x, die_y = die
    if edge == "west":
        return component(name, master, 140, centre - 40, "FW", "FIXED")
    if edge == "east":
        return component(name, master, die_x - 320, centre - 40, "W", "FIXED")
    if edge == "south":
        return component(name, master, centre - 40, 140, "N", "FIXED")
    return component(name, master, centre - 40, die_y - 320, "FS", "FIXED")


def top_parts(pads=None, extra=()):
    width, height = PARTITION
    die = (2 * ORIGIN + 2 * width + CHANNEL, 2 * ORIGIN + 2 * height + BAND)
    parts = {"die": die, "components": [], "pins": [], "nets": [], "special": supply(["TopMetal1", "TopMetal2"])}
    low, high = ORIGIN + 0.36, ORIGIN + height + BAND + 0.18
    places = {0: (ORIGIN + 0.16, high, "N"), 1: (ORIGIN + 0.16, low, "FS"),
              2: (ORIGIN + width + CHANNEL + 0.16, high, "FN"), 3: (ORIGIN + width + CHANNEL + 0.16, low, "S")}
    parts["places"] = places
    for index, (x, y, orient) in places.items():
        parts["components"].append(component(f"g_pair\\[{index}\\].u_pair", "channel_pair", x, y, orient, "FIXED"))
    sram_y = high - 2 - IMAGE_HEIGHT
    centre = die[0] / 2
    parts["staging_x"] = (ORIGIN, die[0] - ORIGIN - SRAM_WIDTH)
    parts["components"] += [component(f"u_staging{index}", IMAGE, x, sram_y, "N", "FIXED")
                            for index, x in enumerate(parts["staging_x"])]
    for name, master, port, edge, middle in pads or pad_rows():
        parts["components"].append(pad_component(name, master, edge, middle, die))
        if port:
            direction = "INOUT" if port.startswith("chan_io") else "OUTPUT" if port.startswith(("upload", "spi_miso", "trig_out")) else "INPUT"
            parts["pins"].append(f"- {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;")
            parts["nets"].append(net(port, ("PIN", port), (name, "pad")))
    for chain in range(8):
        pair, local = divmod(chain, 2)
        flop = f"u_segment{chain}"
        parts["components"].append(component(flop, "sg13g2_sdfrbpq_1", centre - 40 + 10 * chain, ORIGIN + height + 20))
        parts["nets"].append(net(f"scan_head{chain}", (f"u_pad_chan_io_{4 * chain}", "p2c"), (f"g_pair\\[{pair}\\].u_pair", f"scan_in[{local}]")))
        driver = (f"g_pair\\[{pair}\\].u_pair", f"scan_out[{local}]")
        # Flops ahead of the segment's own, some of them clocked through an inverter.
        for index, falling in enumerate(extra):
            name = f"u_segment{chain}_{index}"
            parts["components"].append(component(name, "sg13g2_sdfrbpq_1", centre - 40 + 10 * chain, ORIGIN + height + 30 + 6 * index))
            parts["nets"].append(net(f"scan_body{chain}_{index}", driver, (name, "SCD")))
            if falling:
                parts.setdefault("falling", []).append((name, "CLK"))
            driver = (name, "Q")
        parts["nets"].append(net(f"scan_body{chain}", driver, (flop, "SCD")))
        driver = (flop, "Q")
        if chain == 5:
            for name, master, data, out in TAIL_STAGES:
                parts["components"].append(component(name, master, centre + 20, ORIGIN + height + 30))
                parts["nets"].append(net(f"{name}_in", driver, (name, data)))
                driver = (name, out)
        parts["nets"].append(net(f"scan_tail{chain}", driver, (f"u_pad_upload_data_{chain}", "c2p")))
    if parts.get("falling"):
        parts["components"].append(component("u_clock_inverter", "sg13g2_inv_1", centre, ORIGIN + height + 60))
        parts["nets"].append(net("falling_clock", ("u_clock_inverter", "Y"), *parts["falling"]))
    return parts


def top_def(parts):
    die = parts["die"]
    lines = header("elbe_top", *die) + rows(ORIGIN - RIM, ORIGIN - RIM, die[0] - ORIGIN + RIM, die[1] - ORIGIN + RIM)
    lines += section("COMPONENTS", parts["components"]) + section("PINS", parts["pins"])
    lines += section("SPECIALNETS", parts["special"]) + section("NETS", parts["nets"])
    return "\n".join(lines + ["END DESIGN", ""])


def replace(lines, name, text):
    found = [index for index, line in enumerate(lines) if line.startswith(f"- {name} ")]
    assert len(found) == 1, name
    lines[found[0]] = text


# CASES

def partition_cases():
    cases = {}

    parts = partition_parts()
    replace(parts["components"], "u_ring1", component("u_ring1", RING, PARTITION[0] - 30 - SRAM_WIDTH, SRAM_ROWS["u_ring1"], "N", "FIXED"))
    cases["partition_macro_side_margin"] = partition_def(parts)

    parts = partition_parts()
    replace(parts["components"], "u_image1", component("u_image1", IMAGE, IMAGE_X, SRAM_ROWS["u_image0"] - 10 - IMAGE_HEIGHT, "N", "FIXED"))
    cases["partition_macro_spacing"] = partition_def(parts)

    parts = partition_parts()
    parts["components"].append(component("u_stray", "sg13g2_inv_1", 100, SRAM_ROWS["u_image1"] - 4))
    cases["partition_macro_halos"] = partition_def(parts)

    parts = partition_parts()
    for name, y in SRAM_ROWS.items():
        image = name.startswith("u_image")
        replace(parts["components"], name, component(name, IMAGE if image else RING, RING_X if image else IMAGE_X, y, "N", "FIXED"))
    cases["partition_macro_rows"] = partition_def(parts)

    parts = partition_parts()
    replace(parts["components"], "u_ring0", component("u_ring0", RING, RING_X, SRAM_ROWS["u_ring0"], "FS", "FIXED"))
    cases["partition_macro_orientation"] = partition_def(parts)

    parts = partition_parts()
    replace(parts["components"], "u_ring1", component("u_ring1", RING, RING_X, SRAM_ROWS["u_ring0"] - 30 - RING_HEIGHT, "N", "FIXED"))
    cases["partition_pin_strips"] = partition_def(parts)

    parts = partition_parts()
    parts["pins"][0] = parts["pins"][0].replace("FIXED ( 400 100000 )", "FIXED ( 300000 400 )")
    cases["partition_pin_sides"] = partition_def(parts)

    parts = partition_parts()
    parts["pins"][3] = parts["pins"][3].replace(f"FIXED ( {dbu(BAND_PIN_X)} 400 )", "FIXED ( 300000 400 )")
    cases["partition_pin_sides.half"] = partition_def(parts)

    parts = partition_parts()
    parts["special"] = supply(["Metal5", "TopMetal1", "TopMetal2"])
    cases["partition_power_layers"] = partition_def(parts)

    text = partition_def(partition_parts())
    cases["partition_routing_layers"] = text
    cases["partition_scan_chains.stage1"] = text.replace("u_chain0_b", "u_sync.stage1_q")
    cases["partition_scan_chains.broken"] = text.replace("( u_chain1_b SCD )", "( u_chain1_b D )")
    cases["partition_input.statement"] = text.replace("END COMPONENTS", "- u_cut\nEND COMPONENTS")
    cases["partition_input.section"] = re.sub(r"NETS \d+ ;.*END NETS\n", "", text, flags=re.S)
    return cases


def top_cases():
    cases = {}
    height = PARTITION[1]

    parts = top_parts()
    parts["die"] = (parts["die"][0], parts["die"][1] + 40)
    cases["top_outline"] = top_def(parts)

    parts = top_parts()
    parts["components"][1] = parts["components"][1].replace(" FS ;", " N ;")
    cases["top_partition_orientation"] = top_def(parts)

    parts = top_parts()
    for index in (2, 3):
        x, y, orient = parts["places"][index]
        parts["components"][index] = component(f"g_pair\\[{index}\\].u_pair", "channel_pair", x + 20, y, orient, "FIXED")
    cases["top_channels"] = top_def(parts)

    parts = top_parts()
    replace(parts["components"], "u_staging1", component("u_staging1", IMAGE, parts["staging_x"][1],
                                                         ORIGIN + height + 20, "FS", "FIXED"))
    cases["top_staging_srams"] = top_def(parts)

    parts = top_parts()
    high = parts["places"][0][1]
    # Still in the north half of the band, with 46 um of rows in front.
    replace(parts["components"], "u_staging0", component("u_staging0", IMAGE, parts["staging_x"][0],
                                                         ORIGIN + height + 46, "N", "FIXED"))
    cases["top_staging_srams.strip"] = top_def(parts)

    # Beside the central column, where the partitions' band wires must pass over the SRAMs.
    parts = top_parts()
    centre = parts["die"][0] / 2
    for index, x in enumerate((centre - 100.08 - SRAM_WIDTH, centre + 100.08)):
        replace(parts["components"], f"u_staging{index}", component(f"u_staging{index}", IMAGE, x,
                                                                    high - 2 - IMAGE_HEIGHT, "N", "FIXED"))
    cases["top_staging_srams.column"] = top_def(parts)

    parts = top_parts()
    replace(parts["components"], "u_staging1", component("u_staging1", IMAGE, parts["staging_x"][1] - 60,
                                                         high - 2 - IMAGE_HEIGHT, "N", "FIXED"))
    cases["top_staging_srams.end"] = top_def(parts)

    parts = top_parts()
    parts["components"].append(component("u_stray", "sg13g2_inv_1", parts["staging_x"][1] + 100, ORIGIN + height + BAND - 2 - IMAGE_HEIGHT - 4))
    cases["top_macro_halos"] = top_def(parts)

    pads = pad_rows()
    names = [pad[0] for pad in pads]
    first, second = names.index("u_pad_chan_io_0"), names.index("u_pad_spi_sclk")
    pads[first], pads[second] = (pads[first][:3] + pads[second][3:]), (pads[second][:3] + pads[first][3:])
    cases["top_pad_order"] = top_def(top_parts(pads))

    pads = pad_rows()
    names = [pad[0] for pad in pads]
    first, second = names.index("u_pad_upload_data_15"), names.index("u_pad_iovss_south")
    pads[first], pads[second] = (pads[first][:3] + pads[second][3:]), (pads[second][:3] + pads[first][3:])
    cases["top_upload_cluster"] = top_def(top_parts(pads))

    # The I/O pair of the south edge at the two ends of the cluster instead of its middle.
    pads = [pad for pad in pad_rows() if pad[3] != "south"]
    upload = [f"upload_data[{bit}]" for bit in range(8)] + ["upload_clk", "upload_valid"] + [f"upload_data[{bit}]" for bit in range(8, 16)]
    first = parts["die"][0] / 2 - 80 * 8.5
    for index, port in enumerate(upload):
        pads.append(("u_pad_" + re.sub(r"\W", "_", port).strip("_"), "sg13g2_IOPadOut30mA", port, "south", first + 80 * index))
    pads.append(("u_pad_iovdd_south", "sg13g2_IOPadIOVdd", None, "south", first - 100))
    pads.append(("u_pad_iovss_south", "sg13g2_IOPadIOVss", None, "south", first + 80 * 17 + 100))
    cases["top_upload_cluster.ends"] = top_def(top_parts(pads))

    # A core supply pad of the west edge and an I/O supply pad of the north edge change places.
    pads = pad_rows()
    names = [pad[0] for pad in pads]
    first, second = names.index("u_pad_vdd_west"), names.index("u_pad_iovdd_north_0")
    pads[first], pads[second] = (pads[first][:3] + pads[second][3:]), (pads[second][:3] + pads[first][3:])
    cases["top_pad_order.supply"] = top_def(top_parts(pads))

    parts = top_parts()
    parts["special"] = supply(["TopMetal1"])
    cases["top_power_layers"] = top_def(parts)

    text = top_def(top_parts())
    cases["top_routing_layers"] = text
    cases["top_scan_chains.stage1"] = text.replace("u_segment5", "u_sync_trig_in.stage1")
    cases["top_scan_chains.head"] = text.replace("( u_pad_chan_io_12 p2c )", "( u_pad_chan_io_13 p2c )")
    extra = component("u_segment0_extra", "sg13g2_sdfrbpq_1", 2000, ORIGIN + height + 40)
    # A falling-edge flop behind a rising-edge one takes its bit in the same cycle, so each chain
    # shifts one cycle short of its flop count. With the falling one first it would not.
    cases["top_scan_chains.shifts"] = top_def(top_parts(extra=(False, True)))
    cases["top_scan_chains.lengths"] = (text.replace("END COMPONENTS", extra + "\nEND COMPONENTS")
                                        .replace("( u_segment0 Q ) ( u_pad_upload_data_0 c2p )",
                                                 "( u_segment0 Q ) ( u_segment0_extra SCD ) + USE SIGNAL ;\n"
                                                 "- scan_tail0_extra ( u_segment0_extra Q ) ( u_pad_upload_data_0 c2p )"))
    return cases


SETTINGS = {
    "partition_routing_layers": ("flow/channel_pair/config.mk", "MAX_ROUTING_LAYER = Metal5", "MAX_ROUTING_LAYER = TopMetal1"),
    "top_routing_layers": ("flow/elbe_top/config.mk", "MAX_ROUTING_LAYER = TopMetal1", "MAX_ROUTING_LAYER = TopMetal2"),
}


def write():
    CASES.mkdir(parents=True, exist_ok=True)
    files = {"good_partition.def": partition_def(partition_parts()), "good_top.def": top_def(top_parts())}
    files.update({f"{name}.def": text for name, text in {**partition_cases(), **top_cases()}.items()})
    for name, (source, old, new) in SETTINGS.items():
        text = (ROOT / source).read_text()
        assert old in text, source
        files[f"{name}.mk"] = text.replace(old, new)
    for name, text in sorted(files.items()):
        (CASES / name).write_text(text)
        print(f"wrote {CASES.relative_to(ROOT) / name} ({len(text)} bytes)")


# RUN

def check(partition, top=None, partition_config=None, top_config=None):
    command = [sys.executable, str(CHECK), "--partition", str(partition), "--pending", "/dev/null"]
    if top:
        command += ["--top", str(top)]
    if partition_config:
        command += ["--partition-config", str(partition_config)]
    if top_config:
        command += ["--top-config", str(top_config)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def status(output, key):
    match = re.search(rf"^(PASS|FAIL|OPEN)\s+{re.escape(key)}\s", output, re.M)
    return match.group(1) if match else None


def run():
    good_partition = CASES / "good_partition.def"
    _, good_output = check(good_partition, CASES / "good_top.def")
    failures = 0
    for case in sorted(CASES.glob("*_*.def")):
        if case.name.startswith("good_"):
            continue
        item = case.name.split(".")[0]
        level = item.split("_")[0]
        key = f"floorplan_{item}"
        settings = case.with_name(f"{item}.mk")
        settings = settings if settings.exists() else None
        if level == "partition":
            code, output = check(case, partition_config=settings)
        else:
            code, output = check(good_partition, case, top_config=settings)
        control = status(good_output, key)
        found = status(output, key)
        # An input that cannot be read has no item in a good run.
        expected = None if item.endswith("_input") else "PASS"
        good = code == 1 and found == "FAIL" and control == expected
        failures += not good
        print(f"{'PASS' if good else 'FAIL':5} {case.name:38} check exit {code}, {key} {found}, good input {control}")
    print(f"floorplan cases: {failures} not caught")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write the bad floorplan inputs, or run the check on them.")
    parser.add_argument("--run", action="store_true", help="run the check on every case instead of writing them")
    args = parser.parse_args()
    if args.run:
        return run()
    write()
    return 0


if __name__ == "__main__":
    sys.exit(main())
