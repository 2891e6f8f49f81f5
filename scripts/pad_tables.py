#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = (("slow", "sg13g2_io_slow_1p08V_3p0V_125C", "slow_1p08V_125C"),
           ("typ", "sg13g2_io_typ_1p2V_3p3V_25C", "typ_1p20V_25C"),
           ("fast", "sg13g2_io_fast_1p32V_3p6V_m40C", "fast_1p32V_m40C"))
CHANNEL_CELL = "sg13g2_IOPadInOut30mA"
MISO_CELL = "sg13g2_IOPadTriOut30mA"
UPLOAD_CELLS = ("sg13g2_IOPadOut30mA", "sg13g2_IOPadOut16mA")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
ARCS = (("c2p", "combinational"), ("c2p_en", "three_state_enable"))


class PadTableError(Exception):
    pass


# LIBERTY
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        token = match.group(0)
        yield token[1:-1] if token.startswith('"') else token


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise PadTableError("cannot read library %s (%s)" % (path, error.strerror))
    stream = list(tokens(text))
    position = 0
    root = Group("file", [path])
    stack = [root]

    def take():
        nonlocal position
        if position >= len(stream):
            raise PadTableError("%s ends inside group %s (%s)" % (path, stack[-1].kind, stack[-1].name))
        position += 1
        return stream[position - 1]

    while position < len(stream):
        word = take()
        if word == "}":
            if len(stack) == 1:
                raise PadTableError("%s has an unmatched '}'" % path)
            stack.pop()
            continue
        if word == ";":
            continue
        mark = take()
        if mark == ":":
            value = []
            token = take()
            while token not in (";", "}"):
                if token == ":":
                    raise PadTableError("%s: no ';' after attribute %s in group %s" % (path, word, stack[-1].kind))
                value.append(token)
                token = take()
            if token == "}":
                position -= 1
            stack[-1].attributes[word] = " ".join(value)
        elif mark == "(":
            arguments = []
            while True:
                token = take()
                if token == ")":
                    break
                if token != ",":
                    arguments.append(token)
            after = take()
            if after == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
            elif after == ";":
                stack[-1].attributes.setdefault(word, arguments)
            else:
                position -= 1
                stack[-1].attributes.setdefault(word, arguments)
        else:
            raise PadTableError("%s: cannot parse '%s %s' in group %s" % (path, word, mark, stack[-1].kind))
    if len(stack) != 1:
        raise PadTableError("%s ends inside group %s (%s)" % (path, stack[-1].kind, stack[-1].name))
    libraries = root.children("library")
    if len(libraries) != 1:
        raise PadTableError("%s holds %d library groups" % (path, len(libraries)))
    return libraries[0]


def numbers(values, where):
    try:
        return [float(value) for value in ",".join(values).split(",") if value.strip()]
    except ValueError:
        raise PadTableError("unparsed numbers in %s: %s" % (where, ",".join(values)[:60]))


class Table:
    def __init__(self, library, group, where):
        self.where = where
        found = library.children("lu_table_template", group.name)
        if not found:
            raise PadTableError("%s names no known template (%s)" % (where, group.name or "none"))
        template = found[0]
        indices = []
        for key in ("index_1", "index_2"):
            values = group.attributes.get(key) or template.attributes.get(key)
            if not values:
                raise PadTableError("%s has no %s" % (where, key))
            indices.append(numbers(values, "%s %s" % (where, key)))
        self.slews, self.loads = indices
        self.own_loads = "index_2" in group.attributes
        variables = (template.attributes.get("variable_1"), template.attributes.get("variable_2"))
        if variables != ("input_net_transition", "total_output_net_capacitance"):
            raise PadTableError("%s has the axes %s, not input transition and load"
                                % (where, "/".join(map(str, variables))))
        if "values" not in group.attributes:
            raise PadTableError("%s has no values" % where)
        rows = group.attributes["values"]
        self.rows = [numbers([row], where) for row in rows]
        if len(self.rows) != len(self.slews) or any(len(row) != len(self.loads) for row in self.rows):
            raise PadTableError("%s is %d x %s, its indices %d x %d" % (
                where, len(self.rows), "/".join(sorted({str(len(row)) for row in self.rows})),
                len(self.slews), len(self.loads)))

    def along_load(self, row, load, extrapolate):
        loads = self.loads
        if load < loads[0] or load > loads[-1]:
            if not extrapolate:
                raise PadTableError("load %g pF is outside %s (%g to %g pF); extrapolation was not asked for"
                                    % (load, self.where, loads[0], loads[-1]))
            index = 0 if load < loads[0] else len(loads) - 2
        else:
            index = max(i for i in range(len(loads) - 1) if loads[i] <= load)
        low, high = loads[index], loads[index + 1]
        return row[index] + (row[index + 1] - row[index]) * (load - low) / (high - low)

    def value(self, slew, load, extrapolate=False):
        slews = self.slews
        if not slews[0] <= slew <= slews[-1]:
            raise PadTableError("input transition %g ns is outside %s (%g to %g ns)"
                                % (slew, self.where, slews[0], slews[-1]))
        index = max(i for i in range(len(slews) - 1) if slews[i] <= slew)
        low = self.along_load(self.rows[index], load, extrapolate)
        high = self.along_load(self.rows[index + 1], load, extrapolate)
        return low + (high - low) * (slew - slews[index]) / (slews[index + 1] - slews[index])

    def largest_step(self, load, reference, extrapolate):
        return max(self.along_load(row, load, extrapolate) - self.along_load(row, reference, False)
                   for row in self.rows)


class PadCell:
    def __init__(self, library, cell, corner):
        self.name = cell.name
        self.corner = corner
        pins = cell.children("pin", "pad")
        if not pins:
            raise PadTableError("%s has no pad pin in %s" % (self.name, corner))
        self.pin = pins[0]
        self.direction = self.pin.attributes.get("direction", "")
        self.enable = self.pin.attributes.get("three_state")
        self.max_capacitance = self.pin.attributes.get("max_capacitance")
        self.capacitance = self.pin.attributes.get("capacitance")
        self.tables = {}
        for timing in self.pin.children("timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            for name in TABLES:
                for group in timing.children(name):
                    where = "%s/pad %s %s from %s (%s)" % (self.name, name, kind, related, corner)
                    self.tables[(related, kind, name)] = Table(library, group, where)

    def table(self, related, kind, name):
        if (related, kind, name) not in self.tables:
            raise PadTableError("%s has no %s table for %s from %s in %s"
                                % (self.name, name, kind, related, self.corner))
        return self.tables[(related, kind, name)]

    def load_range(self):
        if not self.tables:
            return None
        return (max(table.loads[0] for table in self.tables.values()),
                min(table.loads[-1] for table in self.tables.values()))


def load_corners(library_dir):
    corners = {}
    for corner, name, _ in CORNERS:
        library = parse_liberty(os.path.join(library_dir, name + ".lib"))
        thresholds = {}
        for key in ("slew_lower_threshold_pct_rise", "slew_upper_threshold_pct_rise",
                    "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_fall",
                    "output_threshold_pct_rise", "output_threshold_pct_fall"):
            if key not in library.attributes:
                raise PadTableError("%s has no %s" % (name, key))
            thresholds[key] = float(library.attributes[key])
        cells = {cell.name: cell for cell in library.children("cell")}
        corners[corner] = (library, cells, thresholds)
    return corners


def pad_cell(corners, corner, name):
    library, cells, _ = corners[corner]
    if name not in cells:
        raise PadTableError("no cell %s in the %s library" % (name, corner))
    return PadCell(library, cells[name], corner)


def picofarads(value):
    return "-" if value is None else "%.3f" % float(value)


# REPORTS
def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise PadTableError("cannot read %s %s (%s)" % (what, path, error.strerror))


def reply_loop_budget(spec):
    text = read_text(spec, "specification")
    section = re.search(r"^Latencies\n-+\n(.*?)(?:\n\S[^\n]*\n[=-]{3,}\n)", text, re.S | re.M)
    if not section:
        raise PadTableError("no Latencies section in %s" % spec)
    body = section.group(1)
    total = re.search(r"^total\s+([0-9.]+)\s*$", body, re.M)
    pad = re.search(r"^core_clk at its pad to channel pad output valid.*?([0-9.]+)\s*$", body, re.M)
    limit = re.search(r"The limit is ([0-9.]+) ns", body)
    if not (total and pad and limit):
        raise PadTableError("no reply loop total, pad row or limit in the Latencies section of %s" % spec)
    return float(total.group(1)), float(pad.group(1)), float(limit.group(1))


def paths(text):
    return ["Startpoint:" + block for block in re.split(r"^Startpoint:", text, flags=re.M)[1:]]


def pad_line(block, instance, cell):
    found = re.search(r"^\s*(?:[0-9]+\s+)?([0-9.]+)\s+([0-9.]+)\s+([0-9.]+)\s+[0-9.]+ [v^] (%s)\.u_cell/pad \(%s\)"
                      % (instance, cell), block, re.M)
    return found and (found.group(4), float(found.group(1)), float(found.group(2)), float(found.group(3)))


def slack(block):
    found = re.search(r"^\s*(-?[0-9.]+)\s+slack", block, re.M)
    return found and float(found.group(1))


def latency_pad_load(log):
    for block in paths(read_text(log, "latency log")):
        if re.search(r"^Endpoint: chan_io\[", block, re.M):
            found = pad_line(block, r"u_pad_chan_io_\d+", CHANNEL_CELL)
            if found:
                return found
    raise PadTableError("no channel pad output path in %s" % log)


# Sign-off writes its timing reports in fF.
def signoff_miso(folder, corner):
    path = os.path.join(folder, corner, "setup.rpt")
    for block in paths(read_text(path, "sign-off report")):
        if re.search(r"^Endpoint: spi_miso ", block, re.M):
            found = pad_line(block, r"u_pad_spi_miso", MISO_CELL)
            if not found or slack(block) is None:
                raise PadTableError("no pad or slack line on the spi_miso path in %s" % path)
            start = re.match(r"Startpoint: (\S+)", block).group(1)
            return start, found[1] / 1000, found[2], found[3], slack(block)
    raise PadTableError("no spi_miso path in %s" % path)


def signoff_pad_loads(folder, corner):
    path = os.path.join(folder, corner, "max_capacitance.rpt")
    text = read_text(path, "sign-off report")
    loads = {}
    for instance, load in re.findall(r"^(u_pad_\S+?)\.u_cell/pad\s+[0-9.]+\s+([0-9.]+)", text, re.M):
        group = "chan_io" if instance.startswith("u_pad_chan_io_") else instance[len("u_pad_"):]
        loads.setdefault(group, set()).add(float(load) / 1000)
    for group in ("chan_io", "spi_miso"):
        if group not in loads:
            raise PadTableError("no %s pad in %s" % (group, path))
    return loads


def signoff_upload_slack(folder, corner, side):
    path = os.path.join(folder, corner, side + ".rpt")
    slacks = [slack(block) for block in paths(read_text(path, "sign-off report"))
              if re.search(r"^Endpoint: upload_(data\[\d+\]|valid) ", block, re.M)]
    if not slacks or None in slacks:
        raise PadTableError("no upload path with a slack in %s" % path)
    return min(slacks)


# LOAD RANGE
def load_ranges(corners, load):
    print("THREE-STATE PAD CELLS IN THE KIT (pad pin output or inout with an enable)")
    print("%-24s %-5s %-7s %-8s %-16s %-16s %s" % ("cell", "corner", "pad", "enable", "table loads, pF",
                                                 "max_capacitance", "pin capacitance"))
    served = []
    others = []
    for corner, _, _ in CORNERS:
        library, cells, _ = corners[corner]
        for name in sorted(cells):
            pins = cells[name].children("pin", "pad")
            if not pins or pins[0].attributes.get("direction") not in ("output", "inout"):
                continue
            cell = PadCell(library, cells[name], corner)
            span = cell.load_range()
            if not cell.enable:
                others.append((cell, span))
                continue
            if span is None:
                raise PadTableError("%s has no delay or transition table on its pad pin (%s)" % (name, corner))
            served.append((cell, span))
            print("%-24s %-5s %-7s %-8s %5.2f to %5.2f   %-16s %s" % (
                name, corner, cell.direction, cell.enable, span[0], span[1],
                picofarads(cell.max_capacitance), picofarads(cell.capacitance)))
    if not served:
        raise PadTableError("no three-state pad cell found")
    reaching = [cell for cell, span in served if span[1] >= load]
    print()
    if reaching:
        print("Characterized at %.2f pF or more: %s" % (load, ", ".join(
            "%s (%s)" % (cell.name, cell.corner) for cell in reaching)))
    else:
        print("Characterized at %.2f pF or more: none. Every three-state pad table of the kit ends at %s pF."
              % (load, "/".join(sorted({"%g" % span[1] for _, span in served}))))
    limits = [(float(cell.max_capacitance), cell) for cell, _ in served if cell.max_capacitance]
    largest = max(limits, key=lambda item: item[0])
    print("max_capacitance of %.2f pF or more: %s. The largest is %.3f pF (%s, %s)." % (
        load, ", ".join(cell.name for value, cell in limits if value >= load) or "none", largest[0],
        largest[1].name, largest[1].corner))
    print("Output pads without an enable, for comparison (they cannot drive a bus or spi_miso):")
    for cell, span in others:
        text = "no tables" if span is None else "%g to %g pF" % span
        if span and not all(table.own_loads for table in cell.tables.values()):
            text = "template only"
        print("  %-24s %-5s %-7s %-15s max_capacitance %s" % (cell.name, cell.corner, cell.direction, text,
                                                              picofarads(cell.max_capacitance)))
    print()


# TIMING BEYOND THE TABLE
def extrapolated(corners, load, reference, slew, extrapolate):
    print("PAD TIMING AT %.2f pF (input transition %.2f ns)" % (load, slew))
    if load > pad_cell(corners, "slow", CHANNEL_CELL).load_range()[1]:
        print("%.2f pF lies beyond the tables, so its values are a linear extrapolation from the last two"
              % load)
        print("load points. The step is the largest over every input transition of the table.")
    print("%-24s %-5s %-7s %-16s %9s %9s %8s" % ("cell", "corner", "from", "table", "%g pF" % reference,
                                                 "%.2f pF" % load, "step"))
    steps = {}
    for cell_name in (CHANNEL_CELL, MISO_CELL):
        for corner, _, _ in CORNERS:
            cell = pad_cell(corners, corner, cell_name)
            for related, kind in ARCS:
                for name in TABLES:
                    table = cell.table(related, kind, name)
                    at_reference = table.value(slew, reference)
                    at_load = table.value(slew, load, extrapolate)
                    step = table.largest_step(load, reference, extrapolate)
                    if name.startswith("cell_") and step > steps.get((cell_name, corner), (-1.0, ""))[0]:
                        steps[(cell_name, corner)] = step, "%s %s" % (related, name)
                    print("%-24s %-5s %-7s %-16s %9.3f %9.3f %8.4f" % (cell_name, corner, related, name,
                                                                      at_reference, at_load, step))
    print()
    return steps


def reply_loop(steps, spec, latency_log, derate, load, reference):
    total, pad, limit = reply_loop_budget(spec)
    step, arc = steps[(CHANNEL_CELL, "slow")]
    margin = limit - total
    extra = step * (1 + derate)
    print("REPLY LOOP (slow corner, the specification's Latencies section)")
    print("total %.3f ns with %.3f ns of pad output, limit %.1f ns, margin %.3f ns" % (total, pad, limit, margin))
    print("extra delay of %.2f pF over %g pF: %.4f ns (%s), %.4f ns with the %.0f%% late derate"
          % (load, reference, step, arc, extra, derate * 100))
    print("margin at %.2f pF if the loop was timed at %g pF: %.3f ns %s"
          % (load, reference, margin - extra, "MET" if margin - extra >= 0 else "MISSED"))
    if latency_log:
        instance, timed, slew, delay = latency_pad_load(latency_log)
        print("the latency check timed %s at %.3f pF on the pad pin (%.3f ns, transition %.3f ns)"
              % (instance, timed, delay, slew))
        if timed >= load:
            print("so the loop total already holds a load above %.2f pF, and its margin stays %.3f ns"
                  % (load, margin))
    print()


def miso(corners, steps, folder, derate, load, slew):
    print("MISO VALID WITHIN 25 ns OF SCLK FALLING (sign-off setup, %s)" % MISO_CELL)
    print("%-5s %-10s %-9s %-9s %-9s %-8s %-8s %s" % ("corner", "from", "pad pin", "load pF", "pad ns",
                                                       "slack", "step", "slack at %.2f pF" % load))
    for corner, _, folder_corner in CORNERS:
        start, timed, _, delay, slack = signoff_miso(folder, folder_corner)
        step = steps[(MISO_CELL, corner)][0] * (1 + derate)
        pin = "c2p_en" if start == "spi_cs_n" else "c2p"
        print("%-5s %-10s %-9s %-9.3f %-9.3f %-8.3f %-8.4f %.3f" % (corner, start, pin, timed, delay, slack, step,
                                                                    slack - step))
    cell = pad_cell(corners, "slow", MISO_CELL)
    part = max(cell.table("c2p", "combinational", name).value(slew, load, True) for name in ("cell_rise", "cell_fall"))
    print("pad part of the shift register path at the slow corner, %.2f pF: %.3f ns (%.3f ns derated)"
          % (load, part, part * (1 + derate)))
    print("sign-off timed the pads at (pF):")
    for corner, _, folder_corner in CORNERS:
        loads = signoff_pad_loads(folder, folder_corner)
        print("  %-5s chan_io %s, spi_miso %s" % (
            corner, "/".join("%.3f" % value for value in sorted(loads["chan_io"])),
            "/".join("%.3f" % value for value in sorted(loads["spi_miso"]))))
    print()


# UPLOAD PADS
def upload(corners, load, slew, skew_limit, half_period, derate, folder):
    print("UPLOAD PADS AT %g pF (input transition %.2f ns)" % (load, slew))
    print("%-22s %-5s %-9s %-9s %-9s %-9s %-12s %s" % ("cell", "corner", "rise ns", "fall ns", "rise tr",
                                                         "fall tr", "table loads", "max_capacitance"))
    timing = {}
    for corner, _, _ in CORNERS:
        for name in UPLOAD_CELLS:
            cell = pad_cell(corners, corner, name)
            values = {table: cell.table("c2p", "combinational", table).value(slew, load) for table in TABLES}
            timing[(name, corner)] = values
            span = cell.load_range()
            print("%-22s %-5s %-9.3f %-9.3f %-9.3f %-9.3f %-12s %s" % (
                name, corner, values["cell_rise"], values["cell_fall"], values["rise_transition"],
                values["fall_transition"], "%g to %g pF" % span, picofarads(cell.max_capacitance)))
    print()

    print("CLOCK TO DATA SKEW OF THE PADS (clock falls, data rises or falls; limit %.1f ns)" % skew_limit)
    print("Tables: the spread of the data delays about the clock's fall delay. Derated: late data against")
    print("an early clock (setup side) and late clock against early data (hold side), %.0f%% each way."
          % (derate * 100))
    print("%-22s %-22s %-5s %-8s %-8s %-8s %-8s %s" % ("clock pad", "data pads", "corner", "tables", "setup",
                                                        "hold", "worst", "left of 1.5 ns"))
    sides = {}
    for clock_cell in UPLOAD_CELLS:
        for data_cell in UPLOAD_CELLS:
            for corner, _, _ in CORNERS:
                clock = timing[(clock_cell, corner)]["cell_fall"]
                data = (timing[(data_cell, corner)]["cell_rise"], timing[(data_cell, corner)]["cell_fall"])
                spread = max(abs(value - clock) for value in data)
                setup = max(data) * (1 + derate) - clock * (1 - derate)
                hold = clock * (1 + derate) - min(data) * (1 - derate)
                sides[(clock_cell, data_cell, corner)] = setup, hold
                worst = max(spread, setup, hold)
                print("%-22s %-22s %-5s %-8.3f %-8.3f %-8.3f %-8.3f %.3f" % (
                    clock_cell, data_cell, corner, spread, setup, hold, worst, skew_limit - worst))
    print()

    if folder:
        built = UPLOAD_CELLS[0]
        print("SIGN-OFF UPLOAD SLACK, BUILT %s AND ESTIMATED WITH ALL 18 PADS CHANGED" % built)
        print("The estimate moves the reported slack by the change of the derated pad part alone.")
        print("%-22s %-5s %-9s %-9s" % ("pads", "corner", "setup", "hold"))
        for corner, _, folder_corner in CORNERS:
            setup = signoff_upload_slack(folder, folder_corner, "setup")
            hold = signoff_upload_slack(folder, folder_corner, "hold")
            base = sides[(built, built, corner)]
            for name in UPLOAD_CELLS:
                now = sides[(name, name, corner)]
                print("%-22s %-5s %-+9.3f %-+9.3f" % (name, corner, setup - (now[0] - base[0]),
                                                       hold - (now[1] - base[1])))
        print()

    print("RECEIVER WINDOW (data changes within %.1f ns of the clock's fall, sampled at the rise %.1f ns later)"
          % (skew_limit, half_period))
    _, _, thresholds = corners["slow"]
    print("The data edge counts from its 50%% point to the %g%%/%g%% thresholds of the Liberty's transition,"
          % (thresholds["slew_lower_threshold_pct_rise"], thresholds["slew_upper_threshold_pct_rise"]))
    print("and the clock's low time is the half period plus its pad's rise less fall delay.")
    print("%-22s %-5s %-10s %-10s %-9s %-9s" % ("pads", "corner", "edge ns", "low ns", "setup", "hold"))
    for corner, _, _ in CORNERS:
        _, _, thresholds = corners[corner]
        for name in UPLOAD_CELLS:
            values = timing[(name, corner)]
            settle = max(
                values["rise_transition"] * (thresholds["slew_upper_threshold_pct_rise"] -
                                             thresholds["output_threshold_pct_rise"]) /
                (thresholds["slew_upper_threshold_pct_rise"] - thresholds["slew_lower_threshold_pct_rise"]),
                values["fall_transition"] * (thresholds["output_threshold_pct_fall"] -
                                             thresholds["slew_lower_threshold_pct_fall"]) /
                (thresholds["slew_upper_threshold_pct_fall"] - thresholds["slew_lower_threshold_pct_fall"]))
            distortion = values["cell_rise"] - values["cell_fall"]
            setup = half_period + distortion - skew_limit - settle
            hold = half_period - distortion - skew_limit - settle
            print("%-22s %-5s %-10.3f %-10.3f %-+9.3f %-+9.3f" % (name, corner, settle, half_period + distortion,
                                                                  setup, hold))
    print()


def main():
    parser = argparse.ArgumentParser(description="Pad Liberty tables at the board load")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_io/lib"))
    parser.add_argument("--load", type=float, default=10.39, help="board, pad pin and bond pad, pF")
    parser.add_argument("--board-load", type=float, default=10.0, help="pF")
    parser.add_argument("--extrapolate", action="store_true", help="extend a table beyond its last load")
    parser.add_argument("--slew", type=float, default=0.4, help="input transition of the channel and MISO pads, ns")
    parser.add_argument("--upload-slew", type=float, default=0.1, help="input transition of the upload pads, ns")
    parser.add_argument("--derate", type=float, default=0.05, help="timing derate of the sign-off constraints")
    parser.add_argument("--skew-limit", type=float, default=1.5, help="upload clock to data, ns")
    parser.add_argument("--half-period", type=float, default=8.0, help="upload_clk fall to rise, ns")
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--latency-log", help="pad timing log of the latency check")
    parser.add_argument("--signoff", help="sign-off timing folder of one mode, with a folder per corner")
    args = parser.parse_args()

    corners = load_corners(args.lib_dir)
    load_ranges(corners, args.load)
    steps = extrapolated(corners, args.load, args.board_load, args.slew, args.extrapolate)
    reply_loop(steps, args.spec, args.latency_log, args.derate, args.load, args.board_load)
    if args.signoff:
        miso(corners, steps, args.signoff, args.derate, args.load, args.slew)
    upload(corners, args.board_load, args.upload_slew, args.skew_limit, args.half_period, args.derate, args.signoff)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except PadTableError as error:
        print("PAD TABLES ERROR: %s" % error)
        sys.exit(1)
