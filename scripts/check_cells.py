#!/usr/bin/env python3
"""Holds the placed design to its planned size and the SLVT share of its cells, and finds cells that a corner leaves untimed."""
import argparse
import re
import sys

SLVT_LIMIT = 35.0
SIZE_TOLERANCE = 10.0
PLACED = ("PLACED", "FIXED", "FIRM", "COVER")


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        for line in open(path):
            found = re.match(r"MACRO\s+(\S+)\s*$", line.strip())
            if found:
                master = found.group(1)
                continue
            found = re.match(r"CLASS\s+(.*?)\s*;", line.strip())
            if found and master and master not in classes:
                classes[master] = " ".join(found.group(1).split())
            if line.strip() == f"END {master}":
                master = None
    return classes


def read_components(path, faults):
    declared = None
    text = []
    with open(path) as lines:
        for line in lines:
            if declared is None:
                found = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if found:
                    declared = int(found.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            text.append(line)
        else:
            faults.append(f"{path}: no complete COMPONENTS section")
            return []
    components = []
    for statement in " ".join(text).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            faults.append(f"{path}: unparsed component statement '{' '.join(words)[:80]}'")
            continue
        status = next((word for word in words[3:] if word in PLACED), None)
        components.append((words[1], words[2], status))
    if len(components) != declared:
        faults.append(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components


def count_cells(path, classes, untimed, faults):
    cells = 0
    slvt = 0
    excluded = {"taps": 0, "fill and decap": 0, "macros": 0}
    unplaced = []
    unknown = set()
    untimed_found = []
    for name, master, status in read_components(path, faults):
        if master in untimed:
            untimed_found.append(f"{name} ({master})")
        kind = classes.get(master)
        if kind is None:
            unknown.add(master)
            continue
        if kind == "BLOCK":
            excluded["macros"] += 1
            continue
        if kind == "CORE WELLTAP":
            excluded["taps"] += 1
            continue
        if kind == "CORE SPACER":
            excluded["fill and decap"] += 1
            continue
        if kind.split()[0] != "CORE":
            faults.append(f"{path}: {name} is a {master} of class {kind}, which the count does not cover")
            continue
        if status is None:
            unplaced.append(name)
        cells += 1
        if master.endswith("_SL"):
            slvt += 1
    if unknown:
        faults.append(f"{path}: no LEF class for {len(unknown)} masters, such as {', '.join(sorted(unknown)[:5])}")
    if untimed_found:
        faults.append(f"{path}: {len(untimed_found)} cells of a master that a corner leaves untimed, such as "
                      f"{', '.join(untimed_found[:5])}")
    if unplaced:
        faults.append(f"{path}: {len(unplaced)} cells are not placed, such as {', '.join(unplaced[:5])}")
    share = 100.0 * slvt / cells if cells else 0.0
    print(f"{path}: {cells} placed cells, {slvt} of them SLVT ({share:.1f}%)")
    print("  not counted: " + ", ".join(f"{kind} {count}" for kind, count in excluded.items()))
    if not cells:
        faults.append(f"{path}: no standard cells counted")
    elif share > SLVT_LIMIT:
        faults.append(f"{path}: SLVT share {share:.1f}% of {cells} cells is above {SLVT_LIMIT:.0f}%")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF of the placed design, before the clock tree")
    parser.add_argument("--final", help="DEF of the routed and filled design")
    parser.add_argument("--config", required=True, help="make file that sets PLANNED_CELLS")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
    args = parser.parse_args()

    faults = []
    classes = read_lef_classes(args.lef)
    settings = read_config(args.config)
    untimed = set(settings.get("UNTIMED_CELLS", "").split())
    if not untimed:
        faults.append(f"{args.config} sets no UNTIMED_CELLS")
    planned = settings.get("PLANNED_CELLS", "")
    planned = int(planned) if planned.isdigit() else 0
    if not planned:
        faults.append(f"{args.config} sets no PLANNED_CELLS")

    # size before the clock tree
    placed = count_cells(args.placed, classes, untimed, faults)
    if planned:
        offset = 100.0 * (placed - planned) / planned
        print(f"placed cells {placed} against the planned {planned}: {offset:+.1f}%, limit {SIZE_TOLERANCE:.0f}%")
        if abs(offset) > SIZE_TOLERANCE:
            faults.append(f"{args.placed}: placed cells {placed} lie {offset:+.1f}% from the planned {planned}")

    # routed and filled
    if args.final:
        final = count_cells(args.final, classes, untimed, faults)
        print(f"final cells {final}, {final - placed:+d} against placement")
    else:
        print("no final DEF given, so only the placed design was counted")

    for fault in faults:
        print("FAIL " + fault)
    print(f"check_cells: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
