#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# LIMITS
REPLY_CYCLES = 7
TRIGGER_CYCLES = 12

# The testbench drives a pad on the falling core_clk edge and counts whole cycles from there to the
# output register edge. In its latency run the channel uses FILTER 2, so the record's last sample is
# the second capture after the pad edge.
FILTER_CYCLES = 2

PAD_KEYS = ["period_ns", "chan_io_input_ns", "chan_io_output_ns", "trig_out_output_ns"]


def read_figures(paths):
    figures = {}
    logs = []
    for path in map(Path, paths):
        logs += sorted(path.rglob("*.log")) if path.is_dir() else [path]
    for log in logs:
        for name, value in re.findall(r"^FIGURE (reply_cycles|trigger_cycles) (\d+)", log.read_text(errors="replace"), re.M):
            figures[name] = max(figures.get(name, 0), int(value))
    return figures


def read_pads(path):
    pads = {}
    for name, value in re.findall(r"^PAD (\S+) (-?[0-9.]+)", Path(path).read_text(), re.M):
        pads[name] = float(value)
    return pads


def main():
    parser = argparse.ArgumentParser(description="Reply loop and trigger latency with pad timing")
    parser.add_argument("--bench", nargs="+", required=True, help="testbench logs, or folders of them")
    parser.add_argument("--pads", required=True, help="pad timing from scripts/latency.tcl")
    args = parser.parse_args()

    figures = read_figures(args.bench)
    pads = read_pads(args.pads)
    missing = [name for name in ("reply_cycles", "trigger_cycles") if name not in figures]
    missing += [name for name in PAD_KEYS if name not in pads]
    if missing:
        print("FAIL missing figures: " + ", ".join(missing))
        return 1

    period = pads["period_ns"]
    chan_in = pads["chan_io_input_ns"]
    chan_out = pads["chan_io_output_ns"]
    trig_out = pads["trig_out_output_ns"]
    reply_cycles = figures["reply_cycles"]
    trigger_cycles = figures["trigger_cycles"]

    # REPLY LOOP
    # A pad edge that just misses a capture waits one period plus the input setup seen from the pads,
    # then the pipeline runs from that capture to the output register, then the output path.
    reply = reply_cycles * period + chan_in + chan_out

    # TRIGGER
    # Counted from the clock edge that captures the record's last sample (E0), at the core_clk pad.
    # The pad-to-pad figure adds the filter's wait and the sampling of the first capture, as the
    # testbench counts it, and is reported only.
    trigger = (trigger_cycles - FILTER_CYCLES) * period + trig_out
    trigger_pads = trigger_cycles * period + chan_in + trig_out

    rows = [
        ("reply loop, pad to pad", reply_cycles, reply, REPLY_CYCLES * period),
        ("trigger, last sample to trig_out", trigger_cycles - FILTER_CYCLES, trigger, TRIGGER_CYCLES * period),
        ("trigger, pad to trig_out (not a limit)", trigger_cycles, trigger_pads, None),
    ]

    print(f"core_clk period {period:.3f} ns, channel pad setup from the pads {chan_in:.3f} ns, "
          f"channel pad output {chan_out:.3f} ns, trig_out {trig_out:.3f} ns")
    for name in sorted(set(pads) - set(PAD_KEYS)):
        print(f"{name} {pads[name]:.3f}")
    print(f"{'path':40} {'cycles':>6} {'ns':>8} {'limit':>8}  result")
    failed = False
    for name, cycles, value, limit in rows:
        if limit is None:
            result = "-"
            limit_text = "-"
        else:
            result = "pass" if value <= limit else "FAIL"
            failed |= value > limit
            limit_text = f"{limit:.1f}"
        print(f"{name:40} {cycles:>6} {value:>8.3f} {limit_text:>8}  {result}")

    print("FAIL latency" if failed else "PASS latency")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
