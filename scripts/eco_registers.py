#!/usr/bin/env python3
"""Registers whose next state differs between a base netlist and a new one, and cut copies of both."""
import argparse
import hashlib
import re
import sys

import numpy as np

WORDS = 64  # 4,096 random patterns


class NetlistError(Exception):
    pass


# LIBERTY
def read_liberty(path):
    """Cell name to pins {name: (direction, function)} and the flop's next state, if any."""
    text = open(path).read()
    # Bus pins of macros are listed bit by bit.
    text = re.sub(r"\n\s*bus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", lambda match: "\n pin (" + match.group(1) + ") {", text)
    cells = {}
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth, position = 1, match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "input", function.group(1) if function else None)
        state = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,[^)]*\)\s*\{[^}]*next_state\s*:\s*\"([^\"]*)\"", body)
        latch = re.search(r"\blatch\s*\(", body)
        cells[name] = {"pins": pins, "next_state": state.group(2) if state else None,
                       "state_name": state.group(1) if state else None, "latch": bool(latch)}
    return cells


def is_gate(library):
    """A cell whose outputs are functions of its inputs alone. Pads, with their inout pin, are boxes."""
    if not library or library["next_state"] or library["latch"]:
        return False
    directions = {direction for direction, _ in library["pins"].values()}
    return "inout" not in directions and any(function for _, function in library["pins"].values())


def compile_function(function):
    expression = re.sub(r"(\w+)'", r"~\1", function)
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "ZERO", re.sub(r"\b1\b", "ONE", expression))
    return compile(expression, function, "eval")


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-F_xz]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.path = path
        self.text = open(path).read()
        self.ports = {}  # name: (direction, width list)
        self.buses = {}
        self.instances = {}  # name: (cell, {pin: [bits]})
        self._parse()

    def _parse(self):
        words = tokens(self.text)
        if "module" not in words:
            raise NetlistError(f"{self.path}: no module")
        position = words.index("module")
        position = words.index(";", position) + 1
        while position < len(words) and words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                end = words.index(";", position)
                declaration = words[position + 1:end]
                bits = None
                if declaration and declaration[0] == "[":
                    high, low = int(declaration[1]), int(declaration[3])
                    bits = list(range(low, high + 1)) if high >= low else list(range(high, low + 1))
                    declaration = declaration[5:]
                for name in [plain(item) for item in declaration if item != ","]:
                    if bits is not None:
                        self.buses[name] = bits
                    if word != "wire":
                        self.ports[name] = word
                position = end + 1
            elif word == "assign":
                raise NetlistError(f"{self.path}: assign statements are not read")
            else:
                cell, name = word, plain(words[position + 1])
                if words[position + 2] != "(":
                    raise NetlistError(f"{self.path}: cannot read the statement at {cell} {name}")
                position += 3
                pins = {}
                while words[position] != ")":
                    if words[position] == ",":
                        position += 1
                        continue
                    if words[position] != ".":
                        raise NetlistError(f"{self.path}: {name}: named connections only")
                    pin = words[position + 1]
                    depth, start = 0, position + 2
                    position = start
                    while True:
                        if words[position] == "(":
                            depth += 1
                        elif words[position] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        position += 1
                    pins[pin] = self._bits(words[start + 1:position])
                    position += 1
                position += 1
                if words[position] != ";":
                    raise NetlistError(f"{self.path}: {name}: no ';' after the connections")
                position += 1
                self.instances[name] = (cell, pins)

    def _bits(self, expression):
        """A connection as a list of bit names, most significant first."""
        if not expression:
            return []
        if expression[0] == "{":
            items, current, depth = [], [], 0
            for word in expression[1:-1]:
                if word == "," and depth == 0:
                    items.append(current)
                    current = []
                    continue
                depth += word == "{"
                depth -= word == "}"
                current.append(word)
            items.append(current)
            return [bit for item in items for bit in self._bits(item)]
        if re.match(r"\d+'b", expression[0]):
            return ["1'b" + value for value in expression[0].split("'b")[1].replace("_", "")]
        name = plain(expression[0])
        if len(expression) == 4 and expression[1] == "[":
            return [f"{name}[{expression[2]}]"]
        if len(expression) != 1:
            raise NetlistError(f"{self.path}: cannot read the connection {' '.join(expression)}")
        if name in self.buses:
            return [f"{name}[{bit}]" for bit in reversed(self.buses[name])]
        return [name]


# SIMULATION
def pattern(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    return np.random.default_rng(seed).integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2) + \
        np.random.default_rng(seed + 1).integers(0, 2, size=WORDS, dtype=np.uint64)


class Model:
    """Next state of every register, and the value at every box input and output port, over random states."""

    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.registers = {}
        self.values = {}
        zero = np.zeros(WORDS, dtype=np.uint64)
        one = ~zero
        self.values["1'b0"], self.values["1'b1"] = zero, one
        for name, direction in netlist.ports.items():
            if direction == "input":
                for bit in self._port_bits(name):
                    self.values[bit] = (one if constants.get(name) else zero) if name in constants else pattern("port " + bit)
        for name, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            if library and library["next_state"]:
                self.registers[name] = (cell, pins)
                for pin, (direction, function) in library["pins"].items():
                    if direction == "output" and pin in pins:
                        for bit in pins[pin]:
                            self.values[bit] = pattern("state " + name) if function == "IQ" else ~pattern("state " + name)
            elif is_gate(library):
                for pin, (direction, function) in library["pins"].items():
                    if direction == "output" and pin in pins and pins[pin]:
                        self.drivers[pins[pin][0]] = (name, cell, pins, function)
            else:
                # Boxes, pads, latches and macros: their outputs are free and named by the pin.
                if not library:
                    raise NetlistError(f"{netlist.path}: no library cell {cell} for {name}")
                for pin, bits in pins.items():
                    if library["pins"].get(pin, ("input",))[0] == "input":
                        continue
                    for index, bit in enumerate(bits):
                        if bit not in self.values and not bit.startswith("1'b"):
                            self.values.setdefault(("box", bit), (name, pin, len(bits) - 1 - index))

    def _port_bits(self, name):
        if name in self.netlist.buses:
            return [f"{name}[{bit}]" for bit in self.netlist.buses[name]]
        return [name]

    def _ready(self, bit):
        return bit in self.values and isinstance(self.values[bit], np.ndarray)

    def value(self, bit):
        """Depth first, with each gate marked while its inputs are open, to find loops."""
        open_gates = set()
        stack = [bit]
        while stack:
            current = stack[-1]
            if self._ready(current):
                stack.pop()
                continue
            if current not in self.drivers:
                box = self.values.get(("box", current))
                self.values[current] = pattern("box %s/%s[%d]" % box) if box else np.zeros(WORDS, dtype=np.uint64)
                stack.pop()
                continue
            name, cell, pins, function = self.drivers[current]
            inputs = [pin for pin, (direction, _) in self.cells[cell]["pins"].items() if direction == "input" and pin in pins]
            missing = [pins[pin][0] for pin in inputs if not self._ready(pins[pin][0])]
            if missing:
                if current in open_gates:
                    raise NetlistError(f"{self.netlist.path}: combinational loop through {name}")
                open_gates.add(current)
                stack.extend(missing)
                continue
            open_gates.discard(current)
            scope = {pin: self.values[pins[pin][0]] for pin in inputs}
            scope["ZERO"], scope["ONE"] = np.zeros(WORDS, dtype=np.uint64), ~np.zeros(WORDS, dtype=np.uint64)
            self.values[current] = np.asarray(eval(compile_function(function), {}, scope), dtype=np.uint64)
            stack.pop()
        return self.values[bit]

    def next_state(self, register):
        cell, pins = self.registers[register]
        library = self.cells[cell]
        scope = {pin: self.value(pins[pin][0]) for pin, (direction, _) in library["pins"].items()
                 if direction == "input" and pin in pins and pin not in ("CLK",)}
        scope["ZERO"], scope["ONE"] = np.zeros(WORDS, dtype=np.uint64), ~np.zeros(WORDS, dtype=np.uint64)
        return np.asarray(eval(compile_function(library["next_state"]), {}, scope), dtype=np.uint64)


# CUT COPIES
def cut_copy(netlist, output, cut, free, extra_ports):
    """Writes the netlist with each cut register's D from a new input and each free register replaced by one."""
    text = netlist.text
    for register, port in cut.items():
        pattern_text = re.escape("\\" + register if not re.match(r"^[A-Za-z_][\w$]*$", register) else register)
        block = re.search(pattern_text + r"\s*\((.*?)\);", text, re.S)
        if not block:
            raise NetlistError(f"{netlist.path}: no instance {register}")
        body, count = re.subn(r"\.D\s*\(\s*[^()]*?\s*\)", f".D({port})", block.group(1))
        if count != 1:
            raise NetlistError(f"{netlist.path}: {register} has {count} D pins")
        text = text[:block.start(1)] + body + text[block.end(1):]
    for register, port in free.items():
        cell, pins = netlist.instances[register]
        pattern_text = re.escape("\\" + register if not re.match(r"^[A-Za-z_][\w$]*$", register) else register)
        block = re.search(r"\n[^\n;]*?" + pattern_text + r"\s*\(.*?\);", text, re.S)
        if not block:
            raise NetlistError(f"{netlist.path}: no instance {register}")
        q = pins.get("Q", [None])[0]
        assign = f"\n  sg13g2_buf_1 eco_free_{port} (.A({port}), .X({escaped(q)}));" if q else ""
        text = text[:block.start()] + assign + text[block.end():]
    header = re.search(r"module\s+\w+\s*\(", text)
    text = text[:header.end()] + "".join(f"{port}, " for port in extra_ports) + text[header.end():]
    declarations = re.search(r"module\s+\w+\s*\([^;]*\);", text, re.S)
    text = text[:declarations.end()] + "".join(f"\n  input {port};" for port in extra_ports) + text[declarations.end():]
    open(output, "w").write(text)


def escaped(bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match and not re.match(r"^[A-Za-z_][\w$]*$", match.group(1)):
        return "\\" + bit + " "
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", bit):
        return bit
    return "\\" + bit + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, nargs="+", help="cell, pad and macro libraries")
    parser.add_argument("--new", required=True, help="netlist of the new RTL")
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--hold", nargs="*", default=["scan_en", "test_mode"], help="inputs held at 0")
    parser.add_argument("--cut-new", help="write the new netlist with the changed registers cut")
    parser.add_argument("--cut-base", help="write the base netlist with the changed registers cut")
    parser.add_argument("--leave-uncut", action="append", default=[], help="a changed register not to cut (tests)")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            cells.update(read_liberty(path))
        new, base = Netlist(args.new), Netlist(args.base)
        constants = {name: 0 for name in args.hold}
        new_model, base_model = Model(new, cells, constants), Model(base, cells, constants)
    except (OSError, NetlistError) as error:
        print(f"ECO REGISTERS ERROR: {error}")
        return 1

    only_new = sorted(set(new_model.registers) - set(base_model.registers))
    only_base = sorted(set(base_model.registers) - set(new_model.registers))
    changed = []
    for register in sorted(set(new_model.registers) & set(base_model.registers)):
        if not np.array_equal(new_model.next_state(register), base_model.next_state(register)):
            changed.append(register)

    # Box inputs and outputs must agree, or the change reaches beyond the registers.
    differing_pins = []
    for name, (cell, pins) in new.instances.items():
        if cell in cells and (cells[cell]["next_state"] or is_gate(cells[cell])):
            continue
        if name not in base.instances:
            differing_pins.append(f"{name} (no such instance in the base)")
            continue
        library_pins = cells.get(cell, {}).get("pins", {})
        for pin, bits in pins.items():
            if library_pins.get(pin, ("input",))[0] == "output" or pin not in base.instances[name][1]:
                continue
            other = base.instances[name][1][pin]
            for bit, other_bit in zip(bits, other):
                if ("box", bit) in new_model.values or ("box", other_bit) in base_model.values:
                    continue
                if not np.array_equal(new_model.value(bit), base_model.value(other_bit)):
                    differing_pins.append(f"{name}/{pin}")
                    break
    for port, direction in new.ports.items():
        if direction != "output":
            continue
        for bit in new_model._port_bits(port):
            if bit in new_model.drivers or bit in base_model.drivers:
                if not np.array_equal(new_model.value(bit), base_model.value(bit)):
                    differing_pins.append(f"port {port}")
                    break

    print(f"# {len(new_model.registers)} registers in the new netlist, {len(base_model.registers)} in the base, "
          f"{WORDS * 64} random states")
    for register in changed:
        print(f"changed {register}")
    for register in only_new:
        print(f"added {register}")
    for register in only_base:
        print(f"removed {register}")
    for pin in sorted(set(differing_pins)):
        print(f"pin {pin}")

    if args.cut_new and args.cut_base:
        unknown = [name for name in args.leave_uncut if name not in changed]
        if unknown:
            print(f"ECO REGISTERS ERROR: {unknown[0]} is not a changed register")
            return 1
        cut = {register: f"eco_cut_{index}" for index, register in enumerate(changed) if register not in args.leave_uncut}
        free_new = {register: f"eco_free_{index}" for index, register in enumerate(only_new)}
        free_base = {register: f"eco_free_{index + len(only_new)}" for index, register in enumerate(only_base)}
        ports = list(cut.values()) + list(free_new.values()) + list(free_base.values())
        try:
            cut_copy(new, args.cut_new, cut, free_new, ports)
            cut_copy(base, args.cut_base, cut, free_base, ports)
        except NetlistError as error:
            print(f"ECO REGISTERS ERROR: {error}")
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
