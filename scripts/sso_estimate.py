#!/usr/bin/env python3
"""Estimate the ground bounce of the upload pads when all of them switch on one edge.

No package model is given, so the result is a voltage per nH of shared IOVSS
return inductance. Each pad's load current is taken as a triangle over the
output's full swing, scaled from the transition between the Liberty's slew thresholds.
"""
import argparse
import os
import re
import sys

PADS = ("sg13g2_IOPadOut30mA", "sg13g2_IOPadOut16mA")
LIBRARIES = (("fast", "sg13g2_io_fast_1p32V_3p6V_m40C.lib"),
             ("typ", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
             ("slow", "sg13g2_io_slow_1p08V_3p0V_125C.lib"))


def group_body(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position]
    raise ValueError("unbalanced group")


def pad_table(text, cell, kind):
    found = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % cell, text)
    if not found:
        raise ValueError("no cell %s" % cell)
    body = group_body(text, found.start())
    pin = re.search(r'pin\s*\(\s*"?pad"?\s*\)', body)
    if not pin:
        raise ValueError("no pad pin in %s" % cell)
    table = re.search(r"%s\s*\(" % kind, body[pin.start():])
    if not table:
        raise ValueError("no %s in %s" % (kind, cell))
    block = group_body(body, pin.start() + table.start())
    loads = [float(value) for value in re.search(r'index_2\s*\(\s*"([^"]*)"', block).group(1).split(",")]
    values = re.search(r"values\s*\((.*?)\)\s*;", block, re.S).group(1)
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', values)]
    if not rows or any(len(row) != len(loads) for row in rows):
        raise ValueError("bad %s table in %s" % (kind, cell))
    return loads, rows[0]


def interpolate(x, xs, ys):
    for low, high, y_low, y_high in zip(xs, xs[1:], ys, ys[1:]):
        if low <= x <= high:
            return y_low + (y_high - y_low) * (x - low) / (high - low)
    raise ValueError("load %g pF outside the table (%g to %g)" % (x, xs[0], xs[-1]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"),
                                                          "ihp-sg13g2/libs.ref/sg13g2_io/lib"))
    parser.add_argument("--load", type=float, default=10.0, help="board load, pF")
    parser.add_argument("--pads", type=int, default=18, help="outputs switching on one edge")
    parser.add_argument("--limit", type=float, default=0.4, help="bounce allowed, V")
    args = parser.parse_args()

    print("pad                    corner  IOVDD  transition   di/dt a pad  bounce a nH  inductance for %.1f V"
          % args.limit)
    for corner, name in LIBRARIES:
        path = os.path.join(args.lib_dir, name)
        text = open(path).read()
        supply = float(re.search(r"voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)", text).group(1))
        lower = re.search(r"slew_lower_threshold_pct_fall\s*:\s*([0-9.]+)", text)
        upper = re.search(r"slew_upper_threshold_pct_fall\s*:\s*([0-9.]+)", text)
        span = (float(upper.group(1)) - float(lower.group(1))) / 100 if lower and upper else 0.6
        for pad in PADS:
            fall = interpolate(args.load, *pad_table(text, pad, "fall_transition"))
            rise = interpolate(args.load, *pad_table(text, pad, "rise_transition"))
            swing = min(fall, rise) / span * 1e-9
            slope = 4 * args.load * 1e-12 * supply / swing ** 2
            bounce = args.pads * slope * 1e-9
            print("%-22s %-6s  %4.2f V  %7.3f ns   %6.1f mA/ns  %7.3f V    %5.2f nH"
                  % (pad, corner, supply, min(fall, rise), slope * 1e-6, bounce, args.limit / bounce))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, AttributeError) as error:
        print("SSO ESTIMATE ERROR: %s" % error)
        sys.exit(1)
