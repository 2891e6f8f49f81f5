#!/usr/bin/env python3
import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys


def fail(message):
    print(f"HANDOFF FAIL {message}")
    sys.exit(1)


# INPUTS
def check_inputs(args):
    problems = []
    for path in args.files:
        if not os.path.isfile(path):
            problems.append(f"missing input {path}")
        elif os.path.getsize(path) == 0:
            problems.append(f"empty input {path}")
    for newer, older in args.after or []:
        if os.path.isfile(newer) and os.path.isfile(older) and os.path.getmtime(newer) < os.path.getmtime(older):
            problems.append(f"{newer} is older than {older}")
    for problem in problems:
        print(f"HANDOFF FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"inputs: {len(args.files)} files present, {len(args.after or [])} in order")


# PAD LIST
def read_def_pads(path):
    text = open(path).read()
    unit = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    x0, y0, x1, y1 = (float(value) / unit for value in
                      re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups())
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    pads = {}
    bond_pads = {}
    for statement in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(sg13g2_IOPad\w+|bondpad\w+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+"
                         r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
        if found:
            name, cell, x, y, orient = found.groups()
            (bond_pads if cell.startswith("bondpad") else pads)[name] = (cell, float(x) / unit, float(y) / unit, orient)
    return (x0, y0, x1, y1), pads, bond_pads


def read_sizes(path):
    sizes = {}
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_netlist(path):
    text = open(path).read()
    directions = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.replace(",", " ").split():
            name = name.lstrip("\\")
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    directions[f"{name}[{bit}]"] = direction
            else:
                directions[name] = direction
    ports = {}
    for cell, name, body in re.findall(r"^\s*(sg13g2_IOPad\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        found = re.search(r"\.pad\(\s*\\?([^\s)]+)\s*\)", body)
        if found:
            ports[name.lstrip("\\")] = found.group(1)
    return directions, ports


def sdc_commands(path):
    text = open(path).read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def ports_of(command):
    found = []
    for names in re.findall(r"\[get_ports \{([^}]*)\}\]", command):
        found.extend(names.split())
    return found


def number(command, pattern):
    found = re.search(pattern, command)
    return float(found.group(1)) if found else None


def board_timing(path):
    timing = {}

    def put(port, key, value):
        timing.setdefault(port, {})[key] = value

    for command in sdc_commands(path):
        verb = command.split()[0]
        if verb in ("set_input_delay", "set_output_delay"):
            side = "input" if verb == "set_input_delay" else "output"
            value = number(command, r"^\S+\s+(-?[\d.]+)")
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", command).group(1)
            if "-clock_fall" in command:
                clock += " fall"
            bounds = [bound for bound in ("min", "max") if f"-{bound}" in command.split()] or ["min", "max"]
            for port in ports_of(command):
                put(port, f"{side}_clock", clock)
                for bound in bounds:
                    put(port, f"{side}_{bound}", value)
        elif verb == "set_max_delay" and "-from" in command and "-to" not in command and "-through" not in command:
            value = number(command, r"(-?[\d.]+)\s*$")
            for port in ports_of(command):
                put(port, "max_delay", value)
        elif verb == "set_load":
            for port in ports_of(command):
                put(port, "load", number(command, r"(-?[\d.]+)\s+\[get_ports"))
        elif verb == "set_input_transition":
            for port in ports_of(command):
                put(port, "transition", number(command, r"^\S+\s+(-?[\d.]+)"))
        elif verb == "create_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            period = number(command, r"-period (-?[\d.]+)")
            for port in ports_of(command):
                put(port, "source", f"source of {name} ({period:g} ns)")
        elif verb == "create_generated_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            master = re.search(r"-source \[get_ports \{([^}]*)\}\]", command).group(1)
            divide = number(command, r"-divide_by (\d+)")
            for port in ports_of(re.sub(r"-source \[get_ports \{[^}]*\}\]", "", command)):
                put(port, "source", f"source of {name} ({master} divided by {divide:g})")
    return timing


def figure(timing, key):
    return "" if timing.get(key) is None else f"{timing[key]:g}"


SUPPLIES = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD", "sg13g2_IOPadIOVss": "IOVSS"}


def edge_of(die, size, x, y, orient):
    width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
    centre_x, centre_y = x + width / 2, y + height / 2
    distances = {"west": centre_x - die[0], "east": die[2] - centre_x, "south": centre_y - die[1], "north": die[3] - centre_y}
    edge = min(distances, key=distances.get)
    return edge, (centre_y if edge in ("west", "east") else centre_x)


def write_pads(args):
    die, placed, bond_pads = read_def_pads(args.def_file)
    sizes = read_sizes(args.lef)
    sizes.update(read_sizes(args.bond_lef))
    directions, ports = read_netlist(args.netlist)
    functional = board_timing(args.func)
    shift = board_timing(args.shift)
    if not placed:
        fail(f"no pad cell in {args.def_file}")

    rows = []
    for name, (cell, x, y, orient) in placed.items():
        if cell not in sizes:
            fail(f"pad cell {cell} has no size in {args.lef}")
        if name in ports:
            port = ports[name]
            if port not in directions:
                fail(f"pad {name} drives {port}, which is no port of the netlist")
            direction = directions[port]
        elif cell in SUPPLIES:
            port, direction = SUPPLIES[cell], "supply"
        else:
            fail(f"pad {name} ({cell}) has no port in {args.netlist}")
        edge, along = edge_of(die, sizes[cell], x, y, orient)
        # The place_bondpad naming: each bond pad is its pad cell's name behind IO_BOND_.
        bond = bond_pads.get(f"IO_BOND_{name}")
        if bond is None or bond[0] not in sizes:
            fail(f"pad {name} has no bond pad in {args.def_file}")
        bond_width, bond_height = sizes[bond[0]] if bond[3] in ("N", "S", "FN", "FS") else sizes[bond[0]][::-1]
        centre = (bond[1] + bond_width / 2, bond[2] + bond_height / 2)
        rows.append((edge, along, name, cell, port, direction, centre))
    unpadded = sorted(set(directions) - set(ports.values()))
    if unpadded:
        fail(f"ports without a pad cell: {' '.join(unpadded)}")

    columns = ["edge", "position", "pad", "cell", "port", "direction", "bond_pad_x_um", "bond_pad_y_um", "clock",
               "input_min_ns", "input_max_ns",
               "output_min_ns", "output_max_ns", "max_delay_ns", "input_transition_ns", "load_pf",
               "shift_input_max_ns", "shift_output_max_ns"]
    functional_keys = ["input_min", "input_max", "output_min", "output_max", "max_delay", "transition", "load"]
    order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows.sort(key=lambda row: (order[row[0]], row[1]))
    with open(args.out, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(columns)
        position = {}
        for edge, along, name, cell, port, direction, centre in rows:
            position[edge] = position.get(edge, 0) + 1
            timing = functional.get(port, {})
            clocks = []
            for key in ("source", "input_clock", "output_clock"):
                if key in timing and timing[key] not in clocks:
                    clocks.append(timing[key])
            figures = [figure(timing, key) for key in functional_keys]
            figures += [figure(shift.get(port, {}), key) for key in ("input_max", "output_max")]
            writer.writerow([edge, position[edge], name, cell, port, direction, f"{centre[0]:.3f}", f"{centre[1]:.3f}",
                             "; ".join(clocks), *figures])
    counts = ", ".join(f"{position.get(edge, 0)} {edge}" for edge in order)
    print(f"pads: {len(rows)} ({counts}) in {args.out}")


# MANIFEST
def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def write_manifest(args):
    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = f"dirty ({len(changed)} paths changed or untracked)" if changed else "clean"
    missing = [path for path in args.files if not os.path.isfile(path)]
    if missing:
        fail(f"missing view {' '.join(missing)}")
    with open(args.out, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256", "commit", "tree"])
        for path in sorted(args.files):
            digest = hashlib.sha256()
            with open(path, "rb") as view:
                for block in iter(lambda: view.read(1 << 20), b""):
                    digest.update(block)
            writer.writerow([os.path.relpath(path, os.path.dirname(args.out)), os.path.getsize(path),
                             digest.hexdigest(), commit, tree])
    print(f"manifest: {len(args.files)} files, commit {commit[:12]}, tree {tree}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    inputs = commands.add_parser("inputs")
    inputs.add_argument("files", nargs="+")
    inputs.add_argument("--after", nargs=2, action="append", metavar=("NEWER", "OLDER"))
    inputs.set_defaults(run=check_inputs)

    pads = commands.add_parser("pads")
    pads.add_argument("--def", dest="def_file", required=True)
    pads.add_argument("--netlist", required=True)
    pads.add_argument("--lef", required=True)
    pads.add_argument("--bond-lef", required=True, help="LEF of the bond pad cell")
    pads.add_argument("--func", required=True)
    pads.add_argument("--shift", required=True)
    pads.add_argument("--out", required=True)
    pads.set_defaults(run=write_pads)

    manifest = commands.add_parser("manifest")
    manifest.add_argument("files", nargs="+")
    manifest.add_argument("--out", required=True)
    manifest.set_defaults(run=write_manifest)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
