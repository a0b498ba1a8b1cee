#!/usr/bin/env python3
"""Fails the flow on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply."""
import argparse
import re
import sys

# OpenSTA's words for an object list that matched nothing
UNMATCHED = re.compile(r"\[WARNING STA-\d+\] .*(not found|does nothing|is empty)")


def read_report(path):
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2:
            figures[words[0]] = words[1]
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="the placement report")
    parser.add_argument("--setup", required=True, help="the constraint check of the placed design")
    parser.add_argument("--logs", nargs="+", required=True, help="logs of every step that read the constraints")
    args = parser.parse_args()

    faults = []
    figures = read_report(args.report)
    for key in ("illegal_macros", "unconnected_supply_pins", "grid_VDD", "grid_VSS", "wns_ps", "tns_ps"):
        if key not in figures:
            faults.append(f"the report has no {key}")
    if figures.get("illegal_macros", "0") != "0":
        faults.append(f"{figures['illegal_macros']} illegal macros")
    if figures.get("unconnected_supply_pins", "0") != "0":
        faults.append(f"{figures['unconnected_supply_pins']} unconnected supply pins")
    for net in ("VDD", "VSS"):
        if figures.get(f"grid_{net}", "pass") != "pass":
            faults.append(f"the {net} grid is not connected")

    setup = [line.strip() for line in open(args.setup) if line.startswith("Warning")]
    faults += [f"constraints: {line}" for line in setup]

    for path in args.logs:
        for line in open(path, errors="replace"):
            if UNMATCHED.search(line):
                faults.append(f"{path}: {line.strip()}")

    for fault in faults[:40]:
        print("FAIL " + fault)
    print(f"check_flow: {len(faults)} faults, WNS {figures.get('wns_ps')} ps, TNS {figures.get('tns_ps')} ps")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
