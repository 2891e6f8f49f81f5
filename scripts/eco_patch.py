#!/usr/bin/env python3
"""Fan-in cones of the ECO's registers in the new netlist, written as Tcl lists for the ECO stage."""
import argparse
import re
import sys

from eco_registers import NetlistError, Netlist, is_gate, read_liberty

# Flops of the new netlist take their scan twins, as the floorplan's scan swap gives the base.
SCAN_MASTERS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2"}


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--registers", required=True, help="output of eco_registers.py")
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            cells.update(read_liberty(path))
        new, base = Netlist(args.new), Netlist(args.base)
    except (OSError, NetlistError) as error:
        print(f"ECO PATCH ERROR: {error}", file=sys.stderr)
        return 1

    changed, added, removed = [], [], []
    for line in open(args.registers):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        {"changed": changed, "added": added, "removed": removed}.get(words[0], []).append(words[1])
    unknown = [name for name in changed + added if name not in new.instances]
    if unknown or not changed + added:
        print(f"ECO PATCH ERROR: registers not in the new netlist: {unknown[:3]}", file=sys.stderr)
        return 1

    # DRIVERS OF THE NEW NETLIST
    drivers = {}
    for name, (cell, pins) in new.instances.items():
        library = cells.get(cell)
        if not library:
            print(f"ECO PATCH ERROR: no library cell {cell}", file=sys.stderr)
            return 1
        for pin, bits in pins.items():
            if library["pins"].get(pin, ("input",))[0] != "input":
                for index, bit in enumerate(bits):
                    drivers[bit] = (name, pin, len(bits) - 1 - index if len(bits) > 1 else None)

    # CONES
    # Back from each D pin through gates, to registers, boxes, pads and ports.
    cone, stack = [], []
    for register in changed + added:
        stack.extend(new.instances[register][1]["D"])
    seen_cells = set()
    while stack:
        bit = stack.pop()
        if bit not in drivers:
            continue
        name, _, _ = drivers[bit]
        cell, pins = new.instances[name]
        if name in seen_cells or not is_gate(cells[cell]):
            continue
        seen_cells.add(name)
        cone.append(name)
        for pin, (direction, _) in cells[cell]["pins"].items():
            if direction == "input" and pin in pins:
                stack.extend(pins[pin])

    # NET REFERENCES
    # A net of the cone is new when a cone cell or an added register drives it. Otherwise it is found
    # in the base through what drives it there: a register's output, a box pin or a port.
    new_drivers = set(cone) | set(added)

    def reference(bit):
        if bit.startswith("1'b"):
            return f"const {bit[-1]}"
        driver = drivers.get(bit)
        if driver is None:
            if bit in new.ports or re.sub(r"\[\d+\]$", "", bit) in new.ports:
                return f"port {tcl_word(bit)}"
            raise NetlistError(f"net {bit} has no driver")
        name, pin, index = driver
        if name in new_drivers:
            return f"net {tcl_word(args.prefix + bit)}"
        if name not in base.instances:
            raise NetlistError(f"{name} drives {bit} but is not in the base")
        return f"pin {tcl_word(name)} {tcl_word(pin if index is None else f'{pin}[{index}]')}"

    lines = []
    try:
        lines.append("set eco_cells {")
        for name in cone:
            lines.append(f"  {{{tcl_word(args.prefix + name)} {new.instances[name][0]}}}")
        for name in added:
            master = new.instances[name][0]
            lines.append(f"  {{{tcl_word(name)} {SCAN_MASTERS.get(master, master)}}}")
        lines.append("}")

        lines.append("set eco_pins {")
        for name in cone:
            cell, pins = new.instances[name]
            for pin, bits in pins.items():
                lines.append(f"  {{{tcl_word(args.prefix + name)} {pin} {reference(bits[0]) if cells[cell]['pins'][pin][0] == 'input' else 'net ' + tcl_word(args.prefix + bits[0])}}}")
        for name in added:
            cell, pins = new.instances[name]
            lines.append(f"  {{{tcl_word(name)} D {reference(pins['D'][0])}}}")
            lines.append(f"  {{{tcl_word(name)} Q net {tcl_word(args.prefix + pins['Q'][0])}}}")
        lines.append("}")

        lines.append("set eco_d {")
        for name in changed:
            lines.append(f"  {{{tcl_word(name)} {reference(new.instances[name][1]['D'][0])}}}")
        lines.append("}")

        # Clock and reset of added flops: the nets that registers sharing them in the new netlist
        # have in the base, nearest and least loaded chosen by the stage.
        lines.append("set eco_flop_pins {")
        for name in added:
            cell, pins = new.instances[name]
            for pin in ("CLK", "RESET_B"):
                partners = [other for other, (other_cell, other_pins) in new.instances.items()
                            if other in base.instances and other_pins.get(pin) == pins[pin] and
                            cells.get(other_cell, {}).get("next_state")]
                if not partners:
                    raise NetlistError(f"{name}/{pin}: no register of the base shares its net")
                lines.append(f"  {{{tcl_word(name)} {pin} {{{' '.join(tcl_word(item) for item in sorted(partners))}}}}}")
        lines.append("}")

        lines.append("set eco_removed {")
        for name in removed:
            if name not in base.instances:
                raise NetlistError(f"removed register {name} is not in the base")
            lines.append(f"  {tcl_word(name)}")
        lines.append("}")
    except NetlistError as error:
        print(f"ECO PATCH ERROR: {error}", file=sys.stderr)
        return 1

    print(f"# {len(cone)} cone cells, {len(changed)} changed, {len(added)} added and {len(removed)} removed registers")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
