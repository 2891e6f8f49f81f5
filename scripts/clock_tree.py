#!/usr/bin/env python3
import argparse
import statistics
import sys
from collections import defaultdict
from pathlib import Path

FIELDS = {"run": 3, "limit": 5, "clock": 6, "root": 5, "entry": 6, "end": (10, 11), "pin": 8, "failed": 2, "done": 2}
CLOCKED = ("register", "latch", "sram")
WORST_PINS = 10
LISTED_OVER = 50
TOLERANCE = 0.0005


class Run:
    def __init__(self, path):
        self.path = path
        self.mode, self.corner = path.stem.split("_", 1) if "_" in path.stem else (path.stem, "-")
        self.failures = []
        self.seconds = None
        self.limits = {"top": {}, "partition": {}}
        self.clocks = {}
        self.entries = defaultdict(list)
        self.roots = defaultdict(list)
        self.ends = defaultdict(list)
        self.pins = defaultdict(list)
        if not path.is_file():
            self.failures.append(f"no result, see {path.with_suffix('.log')}")
            return
        for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
            self.read_line(number, line)
        if self.seconds is None:
            self.failures.append(f"cut off before its end, see {path.with_suffix('.log')}")

    def read_line(self, number, line):
        fields = line.split("\t")
        expected = FIELDS.get(fields[0])
        counts = expected if isinstance(expected, tuple) else (expected,)
        if expected is None or (fields[0] != "failed" and len(fields) not in counts) or (fields[0] == "failed" and len(fields) < 2):
            self.failures.append(f"unparsed line {number} of {self.path.name}: {line[:80]}")
            return
        kind = fields[0]
        try:
            if kind == "run":
                self.mode, self.corner = fields[1:3]
            elif kind == "limit":
                level, clock, edge, value = fields[1:]
                if value != "none":
                    self.limits[level].setdefault(clock, {})[edge] = float(value)
                else:
                    self.limits[level].setdefault(clock, {})
            elif kind == "clock":
                self.clocks[fields[1]] = {"period": float(fields[2]), "sources": fields[5]}
            elif kind == "root":
                clock, pin, rise, fall = fields[1:]
                self.roots[clock].append({"pin": pin, "rise": float(rise), "fall": float(fall)})
            elif kind == "entry":
                clock, pin, place, early, late = fields[1:]
                self.entries[clock].append({"pin": pin, "place": place, "early": float(early), "late": float(late)})
            elif kind == "end":
                clock, end_kind, pin, place, delayed, edge, source_edge, early, late = fields[1:10]
                end = {"kind": end_kind, "pin": pin, "place": place, "delayed": delayed == "1", "edge": edge,
                       "source_edge": source_edge, "held": fields[10] if len(fields) > 10 else ""}
                if end_kind in CLOCKED:
                    end["early"], end["late"] = float(early), float(late)
                self.ends[clock].append(end)
            elif kind == "pin":
                clock, pin, place, side, rise, fall, limit = fields[1:]
                self.pins[clock].append({"pin": pin, "place": place, "side": side, "rise": float(rise),
                                         "fall": float(fall), "timer": None if limit == "-" and side == "board" else float(limit)})
            elif kind == "failed":
                self.failures.append("\t".join(fields[1:]))
            elif kind == "done":
                self.seconds = int(fields[1])
        except ValueError:
            self.failures.append(f"unparsed line {number} of {self.path.name}: {line[:80]}")


def spread(values):
    return max(values) - min(values) if values else None


def span(values):
    return f"{min(values):.3f}..{max(values):.3f}" if values else "-"


def number(value, width=7):
    return f"{value:{width}.3f}" if value is not None else f"{'-':>{width}}"


def collar_of(pin, registers):
    path = pin.rsplit("/", 1)[0]
    head, _, leaf = path.rpartition("/")
    parts = leaf.split(".")
    while len(parts) > 1:
        parts.pop()
        prefix = (head + "/" if head else "") + ".".join(parts) + "."
        around = [end["late"] for end in registers if end["pin"].startswith(prefix)]
        if len(around) >= 8:
            return prefix[:-1], around
    return None, []


# CLOCK FIGURES
def analyse(run, clock):
    ends = run.ends[clock]
    registers = [end for end in ends if end["kind"] == "register"]
    latches = [end for end in ends if end["kind"] == "latch"]
    srams = [end for end in ends if end["kind"] == "sram"]
    result = {"clock": clock, "sinks": len(registers) + len(latches) + len(srams), "registers": registers,
              "latches": latches, "srams": srams, "stopped": [end for end in ends if end["kind"] == "stopped"],
              "other": [end for end in ends if end["kind"] in ("other", "port")], "failures": []}
    # Flops behind delay cells are clocked late on purpose and are shown apart, as the latches are.
    timed = [end for end in registers if not end["delayed"]]
    late = [end["late"] for end in timed]
    result["insertion"] = (min(late), max(late)) if late else (None, None)
    result["skew"] = spread(late)
    result["top_spread"] = spread([end["late"] for end in timed if end["place"] == "top"])

    macros = defaultdict(list)
    for end in srams:
        macros[end["pin"].rsplit("/", 1)[0]].append(end["late"])
    advances = []
    for macro, arrivals in sorted(macros.items()):
        collar, around = collar_of(macro + "/", registers)
        if collar is None:
            result["failures"].append(f"{clock}: no registers found around {macro}")
            continue
        advances.append((macro, collar, len(around), statistics.median(around) - max(arrivals)))
    result["advances"] = advances

    # SLEWS
    pins = run.pins[clock]
    top_limit = run.limits["top"].get(clock, {})
    partition_limit = run.limits["partition"].get(clock, {})
    tree = [pin for pin in pins if pin["side"] == "tree"]
    if result["sinks"] and not top_limit:
        result["failures"].append(f"{clock}: the top constraints set no clock-path transition limit "
                                  "(set_max_transition -clock_path)")
    if result["sinks"] and any(pin["place"] != "top" for pin in tree) and not partition_limit:
        result["failures"].append(f"{clock}: the partition constraints set no clock-path transition limit "
                                  "(set_max_transition -clock_path)")
    if top_limit:
        loose = [pin for pin in tree if pin["timer"] > min(top_limit.values()) + TOLERANCE]
        if loose:
            result["failures"].append(f"{clock}: the timer checks {len(loose)} pins against a limit above the "
                                      f"constraints' {min(top_limit.values()):.3f} ns, first {loose[0]['pin']} "
                                      f"({loose[0]['timer']:.3f} ns)")
    checks = []
    for pin in tree:
        for edge in ("rise", "fall"):
            limits = [pin["timer"], top_limit.get(edge)]
            if pin["place"] != "top":
                limits.append(partition_limit.get(edge))
            limit = min(value for value in limits if value is not None)
            checks.append((limit - pin[edge], pin, edge, limit))
    worst = {}
    for margin, pin, edge, limit in checks:
        if pin["pin"] not in worst or margin < worst[pin["pin"]][0]:
            worst[pin["pin"]] = (margin, pin, edge, limit)
    ranked = sorted(worst.values(), key=lambda check: check[0])
    result["tree_pins"] = len(tree)
    result["board"] = [pin for pin in pins if pin["side"] == "board"]
    result["worst_pins"] = ranked[:max(WORST_PINS, min(LISTED_OVER, sum(check[0] < 0 for check in ranked)))]
    result["over"] = [check for check in ranked if check[0] < 0]
    if result["over"]:
        result["failures"].append(f"{clock}: {len(result['over'])} clock pins over their transition limit, worst "
                                  f"{result['over'][0][1]['pin']} {result['over'][0][1][result['over'][0][2]]:.3f} ns "
                                  f"against {result['over'][0][3]:.3f} ns")
    return result


def expected_sinks(run, clock, result):
    if result["sinks"] or result["stopped"] or not any(pin["side"] == "tree" for pin in run.pins[clock]):
        return None
    return f"{clock}: its tree reaches no register or SRAM clock pin"


# REPORT
HEADER = (f"{'mode':<6} {'corner':<6} {'clock':<11} {'sinks':>6} {'ins min':>7} {'ins max':>7} {'skew':>7} "
          f"{'top spr':>7} {'SRAM advance':>13} {'slew':>6} {'limit':>6} {'over':>6}  status")


def no_sinks(run, result):
    if result["stopped"]:
        return "no sinks, held off by case analysis at " + ", ".join(end["pin"] for end in result["stopped"])
    return "no sinks, defined at " + run.clocks[result["clock"]]["sources"]


def row(run, result, failed):
    if not result["sinks"]:
        return f"{run.mode:<6} {run.corner:<6} {result['clock']:<11} {0:>6}  {no_sinks(run, result)}" + ("  FAIL" if failed else "")
    advance = span([item[3] for item in result["advances"]])
    slew, limit = "-", "-"
    if result["worst_pins"]:
        margin, pin, edge, value = result["worst_pins"][0]
        slew, limit = f"{pin[edge]:.3f}", f"{value:.3f}"
    minimum, maximum = result["insertion"]
    return (f"{run.mode:<6} {run.corner:<6} {result['clock']:<11} {result['sinks']:>6} {number(minimum)} "
            f"{number(maximum)} {number(result['skew'])} {number(result['top_spread'])} {advance:>13} "
            f"{slew:>6} {limit:>6} {len(result['over']):>6}  {'FAIL' if failed else 'PASS'}")


def group_line(label, ends):
    early = [end["early"] for end in ends]
    late = [end["late"] for end in ends]
    return f"    {label:<44} {len(ends):>6}  {span(early):>13}  {span(late):>13}  {number(spread(late))}"


def details(run, results):
    lines = [f"{run.mode} {run.corner} ({run.seconds if run.seconds is not None else '-'} s)"]
    limits = []
    for level in ("top", "partition"):
        for clock, edges in sorted(run.limits[level].items()):
            if clock == "-":
                continue
            values = "/".join(f"{value:.3f}" for value in sorted(set(edges.values()))) or "none"
            limits.append(f"{level} {clock} {values}")
    lines.append("  clock-path transition limits in the constraints (ns): " + (", ".join(limits) or "none"))
    for result in results:
        clock = result["clock"]
        lines.append(f"  {clock}")
        if not result["sinks"]:
            lines.append("    " + no_sinks(run, result))
        else:
            lines.append(f"    {'active edge from its source edge (ns)':<44} {'pins':>6}  {'early':>13}  {'late':>13}  {'spread':>7}")
            places = sorted({end["place"] for end in result["registers"]}, key=lambda place: (place != "top", place))
            for place in places:
                here = [end for end in result["registers"] if end["place"] == place]
                for delayed, label in ((False, "registers"), (True, "registers behind delay cells")):
                    for source_edge in ("rise", "fall"):
                        group = [end for end in here if end["delayed"] == delayed and end["source_edge"] == source_edge]
                        if group:
                            suffix = ", inverted branch" if source_edge != group[0]["edge"] else ""
                            lines.append(group_line(f"{place} {label}{suffix}", group))
            lines.append(group_line("all registers", result["registers"]))
            if result["latches"]:
                lines.append(group_line(f"latches ({result['latches'][0]['edge']} edge at the pin)", result["latches"]))
            for place in sorted({end["place"] for end in result["srams"]}, key=lambda place: (place != "top", place)):
                lines.append(group_line(f"{place} SRAM clock pins", [end for end in result["srams"] if end["place"] == place]))
            for root in run.roots[clock]:
                lines.append(f"    tree root {root['pin']}, late arrival from the source's rising edge {root['rise']:.3f}, "
                             f"from its falling edge {root['fall']:.3f}")
            for entry in sorted(run.entries[clock], key=lambda entry: entry["place"]):
                lines.append(f"    {'clock pin of ' + entry['place']:<44} {1:>6}  {entry['early']:>13.3f}  {entry['late']:>13.3f}")
            for label, group in (("", result["registers"]),
                                 ("top ", [end for end in result["registers"] if end["place"] == "top"])):
                if group:
                    first = min(group, key=lambda end: end["late"])
                    last = max(group, key=lambda end: end["late"])
                    lines.append(f"    earliest {label}register {first['pin']} {first['late']:.3f}")
                    lines.append(f"    latest {label}register {last['pin']} {last['late']:.3f}")
            if result["advances"]:
                lines.append("    SRAM advance over the median register of its collar (ns)")
                for macro, collar, count, advance in result["advances"]:
                    lines.append(f"      {macro:<72} {advance:6.3f}  ({count} registers)")
            for end in result["stopped"]:
                lines.append(f"    held off by case analysis at {end['pin']} ({end['held']})")
            for end in result["other"]:
                lines.append(f"    ends at {end['pin']} ({end['kind']})")
        lines.append(f"    slews: {result['tree_pins']} tree pins, {len(result['over'])} over the limit")
        for margin, pin, edge, limit in result["worst_pins"]:
            lines.append(f"      {pin['pin']:<80} {edge:<4} {pin[edge]:6.3f}  limit {limit:.3f}")
        for pin in result["board"]:
            lines.append(f"      board side, outside the tree: {pin['pin']} {max(pin['rise'], pin['fall']):.3f}")
    for reason in run.failures + [reason for result in results for reason in result["failures"]]:
        lines.append(f"  failed: {reason}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Clock tree figures of the flat runs, one data file each.")
    parser.add_argument("data", nargs="+", type=Path)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--note", action="append", default=[])
    arguments = parser.parse_args()

    table, blocks, status = [], [], 0
    for path in arguments.data:
        run = Run(path)
        results = [analyse(run, clock) for clock in run.clocks]
        for result in results:
            reason = expected_sinks(run, result["clock"], result)
            if reason:
                result["failures"].append(reason)
        failed = bool(run.failures) or any(result["failures"] for result in results)
        if not run.clocks and not run.failures:
            run.failures.append("no clocks in the result")
            failed = True
        if failed:
            status = 1
        if results:
            table += [row(run, result, bool(run.failures or result["failures"])) for result in results]
        else:
            table.append(f"{run.mode:<6} {run.corner:<6} {'-':<11} no result  FAIL")
        blocks += details(run, results) + [""]

    text = arguments.note + [""] if arguments.note else []
    text += [HEADER] + table + ["", "Insertion, skew and spread are late arrivals of the rising edge at flop clock pins, counted from",
                                "the source edge that makes it. Skew takes the flops of both levels but those behind delay cells,",
                                "top spread the flops of the top.",
                                "SRAM advance is the median register of its collar less its clock pin. Times in ns.", ""]
    text += blocks
    arguments.report.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    return status


if __name__ == "__main__":
    sys.exit(main())
