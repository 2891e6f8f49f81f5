import re
import sys

netlist, output, *ports = sys.argv[1:]
text = open(netlist).read()

# PORTS
# A dropped output leaves the module header and stays behind as a wire, so that its drivers keep a net.
for port in ports:
    text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda match: match.group(1) + ",".join(
        item for item in match.group(2).split(",") if item.strip() != port) + ");", text, count=1)
    text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"\1wire\2" + port + ";", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"no output port {port} in {netlist}")

# PAD CELLS
# The checker reads no inout pin of a cell, so each signal pad becomes the cells and wires that its
# Liberty function describes, as the reference writes them. Supply pads carry no signal and go.
lowered = 0


def lower(match):
    global lowered
    kind, name = match.group(1), match.group(2)
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
    lowered += 1
    if kind == "IOPadIn":
        return f"  assign {pins['p2c']} = {pins['pad']} ;\n"
    if kind.startswith("IOPadOut"):
        return f"  assign {pins['pad']} = {pins['c2p']} ;\n"
    if kind.startswith(("IOPadTriOut", "IOPadInOut")):
        enable = f"pad_enable_n_{lowered}"
        lines = [f"  wire {enable};\n",
                 f"  sg13g2_inv_1 pad_enable_{lowered} (.A({pins['c2p_en']} ), .Y({enable}));\n",
                 f"  sg13g2_ebufn_2 pad_driver_{lowered} (.A({pins['c2p']} ), .TE_B({enable}), .Z({pins['pad']} ));\n"]
        if "p2c" in pins and pins["p2c"]:
            lines.append(f"  sg13g2_buf_1 pad_receiver_{lowered} (.A({pins['pad']} ), .X({pins['p2c']} ));\n")
        return "".join(lines)
    return ""


text = re.sub(r"^\s*sg13g2_(IOPad\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*\n", lower, text, flags=re.M | re.S)

# Bond pads, pad fillers and corners are metal alone.
text = re.sub(r"^\s*(?:bondpad_\w+|sg13g2_Filler\d+|sg13g2_Corner)\s+(?:\\\S+|\w+)\s*\((?:[^;]*?)\);\s*\n", "", text,
              flags=re.M | re.S)
open(output, "w").write(text)
