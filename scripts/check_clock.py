#!/usr/bin/env python3
"""Holds the clock insertion delay at registers and SRAMs, from a stage report, to the skew bound."""
import argparse
import math
import re
import sys

LATENCY = re.compile(r"(\w+?)_(register|sram)_latency_ps pins (\d+) min (\S+) mean (\S+) max (\S+) earliest_fast (\S+)")
REQUIRED = (("clk", "register"), ("clk", "sram"), ("hclk", "register"))


def finite_numbers(words):
    try:
        values = [float(word) for word in words]
    except ValueError:
        return None
    return values if all(math.isfinite(value) for value in values) else None


def read_latencies(path, faults):
    sections = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if "_latency_ps" not in line:
            continue
        found = LATENCY.fullmatch(line)
        values = finite_numbers(found.groups()[3:]) if found else None
        if values is None:
            faults.append(f"{path} line {number} is not understood: '{line}'")
            continue
        clock, kind, pins = found.group(1), found.group(2), int(found.group(3))
        low, mean, high, earliest = values
        if (clock, kind) in sections:
            faults.append(f"{path} line {number} repeats the {clock} {kind} section")
        if pins == 0 or not low <= mean <= high:
            faults.append(f"{path} line {number} has no pins or its min, mean and max are out of order")
        sections[(clock, kind)] = {"pins": pins, "min": low, "mean": mean, "max": high, "earliest": earliest}
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="stage report with the clock latency lines (cts.rpt, global_route.rpt, route.rpt)")
    parser.add_argument("--max-skew", type=float, required=True, help="CTS_MAX_SKEW in ps")
    args = parser.parse_args()

    faults = []
    try:
        sections = read_latencies(args.report, faults)
    except OSError as error:
        sections = {}
        faults.append(f"cannot read {args.report}: {error.strerror}")
    for clock, kind in REQUIRED:
        if (clock, kind) not in sections:
            faults.append(f"{args.report} has no {clock} {kind} latency line")

    # insertion delay by clock and kind
    print(f"{'clock':6} {'kind':9} {'pins':>6} {'min':>7} {'mean':>7} {'max':>7} {'spread':>7} {'earliest_fast':>14}")
    for (clock, kind), figures in sorted(sections.items()):
        spread = figures["max"] - figures["min"]
        print(f"{clock:6} {kind:9} {figures['pins']:6d} {figures['min']:7.1f} {figures['mean']:7.1f} {figures['max']:7.1f}"
              f" {spread:7.1f} {figures['earliest']:14.1f}")
    print("latencies in ps at SS, earliest_fast at FF")

    # register spread, then SRAMs against their clock's registers
    for (clock, kind), figures in sorted(sections.items()):
        if kind != "register":
            continue
        spread = figures["max"] - figures["min"]
        print(f"{clock} register spread {spread:.1f} ps, limit {2 * args.max_skew:g} ps")
        if spread > 2 * args.max_skew:
            faults.append(f"{clock} register spread {spread:.1f} ps is above 2 x {args.max_skew:g} ps")
    for (clock, kind), figures in sorted(sections.items()):
        registers = sections.get((clock, "register"))
        if kind != "sram" or not registers:
            continue
        low = registers["min"] - args.max_skew
        high = registers["max"] + args.max_skew
        print(f"{clock} SRAM latency {figures['min']:.1f} to {figures['max']:.1f} ps, allowed {low:.1f} to {high:.1f} ps")
        for bound in ("min", "max"):
            if not low <= figures[bound] <= high:
                faults.append(f"{clock} SRAM {bound} latency {figures[bound]:.1f} ps is outside the registers'"
                              f" {registers['min']:.1f} to {registers['max']:.1f} ps widened by {args.max_skew:g} ps")

    for fault in faults:
        print("FAIL " + fault)
    print(f"check_clock: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
