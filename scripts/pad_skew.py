#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The bus limits leave 2 ns between an SDA change and an SCL edge at the pads once 8 ns of sampling
# is taken from their 10 ns.
BUDGET_NS = 2.0
CORNERS = ("slow", "fast")
CHANNELS = range(8)
PADS = range(4)
PAD_NAMES = ("SCL/SCLK", "SDA/MOSI", "MISO", "CS_n")

SKEW_LINE = re.compile(
    r"^SKEW (\w+) (\d) (\d) (\S+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (\S+)$", re.M)


def read_logs(paths):
    pads = {}
    failures = []
    finished = set()
    for path in map(Path, paths):
        text = path.read_text(errors="replace")
        for match in SKEW_LINE.finditer(text):
            corner, channel, pad, port = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
            late_rise, late_fall, early_rise, early_fall, clock = map(float, match.group(5, 6, 7, 8, 9))
            pads[corner, channel, pad] = {
                "port": port, "late": {"rise": late_rise, "fall": late_fall},
                "early": {"rise": early_rise, "fall": early_fall}, "clock": clock}
        failures += re.findall(r"^FAIL (.*)$", text, re.M)
        finished.update(re.findall(r"^DONE (\w+) ", text, re.M))
        if not re.search(r"^DONE \w+ ", text, re.M):
            failures.append(f"{path}: the run did not finish")
    return pads, failures, finished


def channel_spread(pads):
    latest = max(max(pad["late"].values()) for pad in pads)
    earliest = min(min(pad["early"].values()) for pad in pads)
    same_edge = max(max(pad["late"][edge] for pad in pads) - min(pad["early"][edge] for pad in pads)
                    for edge in ("rise", "fall"))
    clocks = [pad["clock"] for pad in pads]
    return latest, earliest, latest - earliest, same_edge, max(clocks) - min(clocks)


def main():
    parser = argparse.ArgumentParser(description="Pad skew within each channel, from scripts/pad_skew.tcl")
    parser.add_argument("logs", nargs="+", help="one log a corner")
    parser.add_argument("--budget", type=float, default=BUDGET_NS, help="spread allowed within a channel, ns")
    args = parser.parse_args()

    pads, failures, finished = read_logs(args.logs)
    for corner in CORNERS:
        if corner not in finished:
            failures.append(f"no {corner} corner run")

    print(f"Pad skew within a channel, from the pads to the first synchronizer stages, budget {args.budget:.3f} ns")
    print(f"{'corner':6} {'channel':>7} {'latest':>7} {'earliest':>8} {'spread':>7} {'one edge':>8} {'clock':>6} "
          f"{'total':>6}  result")
    for corner in CORNERS:
        for channel in CHANNELS:
            found = [pads[corner, channel, pad] for pad in PADS if (corner, channel, pad) in pads]
            if len(found) < len(PADS):
                missing = [PAD_NAMES[pad] for pad in PADS if (corner, channel, pad) not in pads]
                failures.append(f"{corner} channel {channel}: no arrival for {', '.join(missing)}")
                print(f"{corner:6} {channel:>7} {'-':>7} {'-':>8} {'-':>7} {'-':>8} {'-':>6} {'-':>6}  FAIL")
                continue
            latest, earliest, spread, same_edge, clock = channel_spread(found)
            total = spread + clock
            result = "pass" if total <= args.budget else "FAIL"
            if total > args.budget:
                failures.append(f"{corner} channel {channel}: spread {total:.3f} ns over the {args.budget:.3f} ns budget")
            print(f"{corner:6} {channel:>7} {latest:>7.3f} {earliest:>8.3f} {spread:>7.3f} {same_edge:>8.3f} "
                  f"{clock:>6.3f} {total:>6.3f}  {result}")

    for reason in failures:
        print(f"FAIL {reason}")
    print("FAIL pad skew" if failures else "PASS pad skew")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
