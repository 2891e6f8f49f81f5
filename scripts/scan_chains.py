#!/usr/bin/env python3
"""Trace the stitched scan chains of the chip and write the plan of the scan shift simulation."""

import argparse
import math
import re
import sys

SCAN_FLOP = re.compile(r"sg13g2_sdfrbp")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO", "GCLK", "p2c", "A_DOUT"}
CONTROL_PINS = {"clk", "rst_n", "scan_en", "test_mode", "scan_in", "chan_reset"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*$", re.S)
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "supply0", "supply1"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def bits(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


class Netlist:
    """Flat view of one module: instances, pin nets and the drivers and readers of each net."""

    def __init__(self, path, module):
        self.instances = {}
        self.ports = {}
        self.readers = {}
        self.drivers = {}
        self.assigns = {}
        text = open(path).read()
        start = re.search(r"^module\s+%s\b" % re.escape(module), text, re.M)
        if not start:
            sys.exit("no module %s in %s" % (module, path))
        end = text.index("endmodule", start.end())
        body = text[start.end():end]
        header_end = body.index(";")
        for statement in body[header_end + 1:].split(";"):
            self.read_statement(statement)

    def read_statement(self, statement):
        declaration = DECLARATION.match(statement)
        if declaration:
            direction, _, high, low, name = declaration.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for index in range(int(low), int(high) + 1):
                    self.ports["%s[%d]" % (name, index)] = direction
            return
        assignment = re.match(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*$", statement, re.S)
        if assignment:
            self.assigns[net_name(assignment.group(1))] = net_name(assignment.group(2))
            return
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in KEYWORDS:
            return
        cell, name, connections = instance.group(1), net_name(instance.group(2)), instance.group(3)
        pins = {}
        for pin, expression in CONNECTION.findall(connections):
            pins[pin] = bits(expression)
        self.instances[name] = (cell, pins)
        for pin, nets in pins.items():
            for position, net in enumerate(nets):
                bit_pin = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - position)
                if pin in OUTPUT_PINS or self.is_box_output(cell, bit_pin):
                    self.drivers[net] = (name, bit_pin)
                else:
                    self.readers.setdefault(net, []).append((name, bit_pin))

    box_outputs = set()

    def is_box_output(self, cell, pin):
        return (cell, pin) in Netlist.box_outputs

    def pin_net(self, instance, pin):
        cell, pins = self.instances[instance]
        base = pin.split("[")[0]
        nets = pins[base]
        if len(nets) == 1:
            return nets[0]
        index = int(pin[len(base) + 1:-1])
        return nets[len(nets) - 1 - index]

    def forward(self, net, wanted, inverted=False, depth=0):
        """Pins of cells matching wanted that read net through buffers and inverters, with parity."""
        found = []
        if depth > 20:
            return found
        for instance, pin in self.readers.get(net, []):
            cell = self.instances[instance][0]
            if wanted(cell, pin):
                found.append((instance, pin, inverted))
            elif BUFFER.match(cell) and pin == "A":
                found += self.forward(self.pin_net(instance, "X"), wanted, inverted, depth + 1)
            elif INVERTER.match(cell) and pin == "A":
                found += self.forward(self.pin_net(instance, "Y"), wanted, not inverted, depth + 1)
        for target, source in self.assigns.items():
            if source == net:
                found += self.forward(target, wanted, inverted, depth + 1)
        return found

    def backward(self, net, inverted=False, depth=0):
        """Driver of net behind buffers and inverters, with parity."""
        while depth < 1000:
            if net in self.assigns:
                net = self.assigns[net]
                depth += 1
                continue
            if net not in self.drivers:
                return None, None, inverted
            instance, pin = self.drivers[net]
            cell = self.instances[instance][0]
            if BUFFER.match(cell):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(cell):
                net = self.pin_net(instance, "A")
                inverted = not inverted
            else:
                return instance, pin, inverted
            depth += 1
        return None, None, inverted


def scan_input(cell, pin):
    return bool(SCAN_FLOP.match(cell)) and pin == "SCD"


def latch_input(cell, pin):
    return bool(LOCKUP_LATCH.match(cell)) and pin == "D"


def data_input(cell, pin):
    return bool(SCAN_FLOP.match(cell)) and pin == "D"


def falling_edge(netlist, flop):
    """A flop whose clock pin sits behind an odd number of inverters from its clock source (a
    multiplexer, a clock gate or a pad) shifts on the falling edge."""
    return netlist.backward(netlist.pin_net(flop, "CLK"))[2]


def shift_times(netlist, flops, start=0.0):
    """Time of the shift edge at which each flop takes the bit that the first one took at start.
    A falling-edge flop behind a rising-edge one takes the bit in the same cycle."""
    times = []
    time = None
    for flop in flops:
        phase = 0.5 if falling_edge(netlist, flop) else 0.0
        if time is None:
            time = start + phase
        else:
            time = math.floor(time - phase) + 1 + phase
        times.append(time)
    return times


def follow_chain(netlist, net, where):
    """Flops from net onwards, in shift order, through lockup latches. Returns flops and the last net."""
    flops = []
    inverted = False
    while True:
        steps = netlist.forward(net, scan_input, inverted)
        if not steps:
            steps = netlist.forward(net, latch_input, inverted)
        if not steps:
            return flops, net, inverted
        if len(steps) > 1:
            sys.exit("%s: net %s feeds %d scan inputs" % (where, net, len(steps)))
        instance, pin, inverted = steps[0]
        if SCAN_FLOP.match(netlist.instances[instance][0]):
            if inverted:
                sys.exit("%s: inverted scan path into %s" % (where, instance))
            flops.append(instance)
        net = netlist.pin_net(instance, "Q")
        if len(flops) > 100000:
            sys.exit("%s: chain does not end" % where)


def trace(pair_path, top_path):
    pair = Netlist(pair_path, "channel_pair")
    for port, direction in pair.ports.items():
        if direction == "output":
            Netlist.box_outputs.add(("channel_pair", port))
    top = Netlist(top_path, "elbe_top")

    # PARTITION SEGMENTS
    pair_chains = []
    for chain in range(2):
        flops, last, _ = follow_chain(pair, "scan_in[%d]" % chain, "partition chain %d" % chain)
        driver, pin, _ = pair.backward("scan_out[%d]" % chain)
        if driver is None or pair.pin_net(driver, pin) != last:
            sys.exit("partition chain %d ends on %s, not on scan_out[%d]" % (chain, last, chain))
        pair_chains.append(flops)

    # TOP SEGMENTS
    partitions = sorted(name for name, (cell, _) in top.instances.items() if cell == "channel_pair")
    if len(partitions) != 4:
        sys.exit("expected 4 partitions in the top netlist, found %d" % len(partitions))
    chains = []
    for chain in range(8):
        partition = "g_pair[%d].u_pair" % (chain // 2)
        head = top.pin_net(partition, "scan_out[%d]" % (chain % 2))
        flops, last, _ = follow_chain(top, head, "top chain %d" % chain)
        chains.append((partition, chain % 2, flops))

    # SHIFT TIMES
    # The chip chain is the partition segment followed by the top segment. Its length in shifts is
    # one more than the time of its last flop, which must take its bit on a rising edge.
    pair_times = [shift_times(pair, flops) for flops in pair_chains]
    times = []
    for index, (partition, side, flops) in enumerate(chains):
        top_times = shift_times(top, flops)
        offset = pair_times[side][-1]
        # The partition's lockup latch passes its bit half a cycle late.
        if flops and top_times[0] <= offset % 1 + 0.5:
            top_times = [time + 1 for time in top_times]
        times.append(pair_times[side] + [math.floor(offset) + time for time in top_times])
        if times[index][-1] % 1:
            sys.exit("chain %d ends on a falling-edge flop" % index)

    # CAPTURE PATH
    # A top flop that reaches a partition input pin and a partition flop that takes it in, both
    # through buffers and inverters alone.
    capture = None
    for chain in range(8):
        partition = "g_pair[%d].u_pair" % (chain // 2)
        for port, direction in sorted(pair.ports.items()):
            if direction != "input" or port.split("[")[0] in CONTROL_PINS:
                continue
            source, pin, inverted = top.backward(top.pin_net(partition, port))
            if source is None or not SCAN_FLOP.match(top.instances[source][0]) or pin != "Q":
                continue
            targets = pair.forward(port, data_input)
            if len(targets) != 1:
                continue
            target, _, target_inverted = targets[0]
            launch = [(index, times[index][len(pair_chains[index % 2]) + position])
                      for index, (_, _, flops) in enumerate(chains)
                      for position, flop in enumerate(flops) if flop == source]
            segment = [(index, pair_times[index][position]) for index, flops in enumerate(pair_chains)
                       for position, flop in enumerate(flops) if flop == target]
            if not launch or not segment or launch[0][1] % 1 or segment[0][1] % 1:
                continue
            capture = {
                "launch": source,
                "capture": "%s/%s" % (partition, target),
                "port": port,
                "launch_chain": launch[0][0],
                "launch_position": int(launch[0][1]),
                "capture_chain": 2 * (chain // 2) + segment[0][0],
                "capture_position": int(segment[0][1]),
                "inverts": int(inverted != target_inverted),
            }
            break
        if capture:
            break
    if capture is None:
        sys.exit("no capture path from a top flop into a partition flop")

    lengths = [int(chain_times[-1]) + 1 for chain_times in times]
    falling = [sum(1 for time in chain_times if time % 1) for chain_times in times]
    return pair_chains, chains, lengths, capture, falling


def write_plan(path, pair_chains, chains, lengths, capture):
    with open(path, "w") as plan:
        plan.write("package scan_plan_pkg;\n")
        plan.write("localparam int CHAIN_LENGTH [8] = '{%s};\n" % ", ".join(str(n) for n in lengths))
        plan.write("localparam int LONGEST = %d;\n" % max(lengths))
        plan.write("localparam int LAUNCH_CHAIN = %d;\n" % capture["launch_chain"])
        plan.write("localparam int LAUNCH_POSITION = %d;\n" % capture["launch_position"])
        plan.write("localparam int CAPTURE_CHAIN = %d;\n" % capture["capture_chain"])
        plan.write("localparam int CAPTURE_POSITION = %d;\n" % capture["capture_position"])
        plan.write("localparam bit CAPTURE_INVERTS = 1'b%d;\n" % capture["inverts"])
        plan.write('localparam string CAPTURE_PATH = "%s to %s through %s";\n'
                   % (capture["launch"], capture["capture"], capture["port"]))
        plan.write("endpackage\n")


def swap_scan_inputs(source, target, pair_chains, position):
    """Copy of the partition netlist with the scan inputs of two flops of different chains swapped."""
    first, second = pair_chains[0][position], pair_chains[1][position]
    text = open(source).read()
    found = {}
    for flop in (first, second):
        pattern = re.compile(r"(\s%s\s*\([^;]*?\.SCD\()([^)]*)(\))" % re.escape("\\" + flop + " "), re.S)
        match = pattern.search(text)
        if not match:
            sys.exit("flop %s not found in %s" % (flop, source))
        found[flop] = (pattern, match.group(2))
    text = found[first][0].sub(lambda m: m.group(1) + found[second][1] + m.group(3), text, count=1)
    text = found[second][0].sub(lambda m: m.group(1) + found[first][1] + m.group(3), text, count=1)
    open(target, "w").write(text)
    return first, second


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pair", required=True, help="netlist of channel_pair")
    parser.add_argument("--top", required=True, help="netlist of elbe_top")
    parser.add_argument("--plan", required=True, help="SystemVerilog package to write")
    parser.add_argument("--swap", help="also write a partition netlist copy with two scan inputs swapped")
    arguments = parser.parse_args()

    pair_chains, chains, lengths, capture, falling = trace(arguments.pair, arguments.top)
    write_plan(arguments.plan, pair_chains, chains, lengths, capture)
    for index, (partition, side, flops) in enumerate(chains):
        print("chain %d: %s scan_in[%d], %d partition flops, %d top flops, %d on falling edges, length %d shifts, last %s"
              % (index, partition, side, len(pair_chains[side]), len(flops), falling[index], lengths[index],
                 flops[-1] if flops else pair_chains[side][-1]))
    spread = (max(lengths) - min(lengths)) / max(lengths) * 100.0
    print("lengths %d to %d, spread %.2f%%" % (min(lengths), max(lengths), spread))
    print("capture: %s to %s through %s (chain %d position %d to chain %d position %d, inverts %d)"
          % (capture["launch"], capture["capture"], capture["port"], capture["launch_chain"],
             capture["launch_position"], capture["capture_chain"], capture["capture_position"],
             capture["inverts"]))
    if arguments.swap:
        first, second = swap_scan_inputs(arguments.pair, arguments.swap, pair_chains, 100)
        print("swapped the scan inputs of %s and %s" % (first, second))


if __name__ == "__main__":
    main()
