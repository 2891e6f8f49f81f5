#!/usr/bin/env python3
"""Copy a partition timing view whose clock tree path ends at the middle of its flip-flops' arrivals."""
import argparse
import re
import sys


def read_insertion(path, corner):
    figures = {}
    for line in open(path):
        found = re.match(r"INSERTION (\w+) (registers|late) (\d+) min (\S+) max (\S+)", line)
        if found and found.group(1) == corner:
            figures[found.group(2)] = (float(found.group(4)), float(found.group(5)))
    if "registers" not in figures:
        raise ValueError("no register insertion for %s in %s" % (corner, path))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--insertion", required=True, help="log of scripts/clock_insertion.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = read_insertion(args.insertion, args.corner)
    middle = sum(figures["registers"]) / 2
    latest = max(figures["registers"][1], figures.get("late", (0.0, 0.0))[1])
    shift = latest - middle
    text = open(args.lib).read()

    # Each max_clock_tree_path group holds a cell_rise and a cell_fall table of one row.
    def move(match):
        values = [float(value) - shift for value in match.group(2).split(",")]
        return match.group(1) + ",".join("%.5f" % value for value in values) + match.group(3)

    pieces = re.split(r"(timing_type\s*:\s*max_clock_tree_path\s*;)", text)
    if len(pieces) < 3:
        raise ValueError("no max_clock_tree_path in %s" % args.lib)
    for index in range(2, len(pieces), 2):
        head, rest = pieces[index], ""
        end = head.find("timing()")
        if end >= 0:
            head, rest = head[:end], head[end:]
        head, count = re.subn(r'(values\s*\(\s*")([^"]*)("\s*\))', move, head)
        if count != 2:
            raise ValueError("max_clock_tree_path in %s has %d tables, not 2" % (args.lib, count))
        pieces[index] = head + rest
    open(args.out, "w").write("".join(pieces))
    print("CTS VIEW %s: clock tree path moved by -%.4f ns from the latest flop (%.4f ns) to the middle of "
          "the others (%.4f ns)" % (args.corner, shift, latest, middle))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print("CTS VIEW ERROR: %s" % error)
        sys.exit(1)
