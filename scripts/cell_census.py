#!/usr/bin/env python3
"""Counts the cells of the final layout by the stage that added them, from the component lists of the stage DEFs."""
import argparse
import json
import re
import sys
from fnmatch import fnmatch

STAGES = ["floorplan", "place", "cts", "global_route", "route", "eco", "hold", "hold_again", "final"]

# Fill, decap, taps, end caps and SRAMs are known by their LEF class, as the stage reports count them.
NOT_COUNTED = {"CORE SPACER": "fill and decap", "CORE WELLTAP": "taps", "ENDCAP": "end caps", "BLOCK": "macros"}

# groups by instance name, first match wins
GROUPS = {
    "floorplan": [("synthesis", "*")],
    "place": [("spares", "spare_*"), ("hold buffers", "hold*"), ("repair", "*")],
    "cts": [("clock buffers", "clkbuf*"), ("clock buffers", "sram_clock_*"), ("hold buffers", "hold*"),
            ("repair", "*")],
    "global_route": [("hold buffers", "hold*"), ("repair", "*")],
    "route": [("hold buffers", "hold*"), ("repair", "*")],
    "eco": [("port buffers", "port_buffer*"), ("clock delay buffers", "skew_buffer*"),
            ("slew buffers", "slew_buffer*"), ("SRAM hold buffers", "sram_hold_buffer*"),
            ("hold buffers", "hold*"), ("repair", "*")],
    "hold": [("hold buffers", "hold_eco_buffer*"), ("other", "*")],
    "hold_again": [("hold buffers", "hold_eco_buffer*"), ("other", "*")],
    "final": [("other", "*")],
}


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words[:1] == ["CLASS"]:
                    classes.setdefault(master, " ".join(words[1:]).rstrip(" ;"))
                elif master and words == ["END", master]:
                    master = None
    if not classes:
        raise SystemExit(f"cell_census: FAIL no MACRO read from {' '.join(paths)}")
    return classes


def components(path):
    declared = None
    statement = []
    found = {}
    try:
        lines = open(path)
    except OSError as error:
        raise SystemExit(f"cell_census: FAIL cannot read {path}: {error.strerror}")
    with lines:
        for line in lines:
            if declared is None:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.append(line)
            if ";" not in line:
                continue
            words = " ".join(statement).split()
            statement = []
            if len(words) < 3 or words[0] != "-":
                raise SystemExit(f"cell_census: FAIL {path}: component statement not understood: {' '.join(words)[:80]}")
            found[words[1]] = words[2]
        else:
            raise SystemExit(f"cell_census: FAIL {path}: no complete COMPONENTS section")
    if len(found) != declared:
        raise SystemExit(f"cell_census: FAIL {path}: COMPONENTS declares {declared}, {len(found)} read")
    return found


def counted(cells, classes, path):
    unknown = sorted({master for master in cells.values() if master not in classes})
    if unknown:
        raise SystemExit(f"cell_census: FAIL {path}: no LEF class for {len(unknown)} masters, such as {unknown[:3]}")
    kept = {}
    left_out = {}
    for name, master in cells.items():
        kind = classes[master]
        label = NOT_COUNTED.get(kind) or NOT_COUNTED.get(kind.split()[0])
        if label:
            left_out[label] = left_out.get(label, 0) + 1
        elif kind.split()[0] == "CORE":
            kept[name] = master
        else:
            raise SystemExit(f"cell_census: FAIL {path}: {name} is a {master} of class {kind}, which the census does not cover")
    return kept, left_out


def group_of(stage, name):
    return next(group for group, pattern in GROUPS[stage] if fnmatch(name, pattern))


def reported_cells(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise SystemExit(f"cell_census: FAIL cannot read the stage report {path}: {error.strerror}")
    match = re.search(r"^placed_cells (\d+)$", text, re.M) or re.search(r"^cells (\d+)$", text, re.M)
    if not match:
        raise SystemExit(f"cell_census: FAIL {path} has no placed_cells line")
    return int(match.group(1))


def stage_origins(build, classes):
    """Counted cells of every stage DEF, and the stage from which each final cell stays in every later DEF."""
    kept = {}
    left_out = {}
    for stage in STAGES:
        kept[stage], left_out[stage] = counted(components(f"{build}/{stage}.def"), classes, stage)
        if not kept[stage]:
            raise SystemExit(f"cell_census: FAIL {stage}.def holds no counted cell")
    origin = {}
    for name in kept["final"]:
        stage = "final"
        for earlier in reversed(STAGES[:-1]):
            if name not in kept[earlier]:
                break
            stage = earlier
        origin[name] = stage
    return kept, left_out, origin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder with STAGE.def and STAGE.rpt of every stage")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
    parser.add_argument("--out", required=True, help="output prefix, written as PREFIX.txt and PREFIX.json")
    args = parser.parse_args()

    kept, left_out, origin = stage_origins(args.build, lef_classes(args.lef))
    final = kept["final"]

    rows = []
    for index, stage in enumerate(STAGES):
        before = kept[STAGES[index - 1]] if index else {}
        added = {}
        for name in kept[stage]:
            if name not in before:
                group = group_of(stage, name)
                added[group] = added.get(group, 0) + 1
        surviving = {}
        for name, first in origin.items():
            if first == stage:
                group = group_of(stage, name)
                surviving[group] = surviving.get(group, 0) + 1
        for group in dict.fromkeys(group for group, pattern in GROUPS[stage]):
            if added.get(group) or surviving.get(group):
                rows.append({"stage": stage, "group": group, "added": added.get(group, 0),
                             "in_final": surviving.get(group, 0)})

    totals = []
    for stage in STAGES:
        reported = reported_cells(f"{args.build}/{stage}.rpt")
        totals.append({"stage": stage, "cells": len(kept[stage]), "reported": reported,
                       "not_counted": left_out[stage]})

    faults = [f"{entry['stage']}: {entry['cells']} cells counted, the stage report gives {entry['reported']}"
              for entry in totals if entry["cells"] != entry["reported"]]
    if sum(row["in_final"] for row in rows) != len(final):
        faults.append(f"the stages of origin cover {sum(row['in_final'] for row in rows)} of {len(final)} final cells")

    lines = [f"{'stage':<14}{'group':<22}{'added':>9}{'in final':>10}"]
    for row in rows:
        lines.append(f"{row['stage']:<14}{row['group']:<22}{row['added']:>9}{row['in_final']:>10}")
    lines.append(f"{'final':<14}{'total':<22}{'':>9}{len(final):>10}")
    lines.append("")
    lines.append(f"{'stage':<14}{'cells':>9}{'report':>9}  not counted")
    for entry in totals:
        left = ", ".join(f"{label} {count}" for label, count in entry["not_counted"].items())
        lines.append(f"{entry['stage']:<14}{entry['cells']:>9}{entry['reported']:>9}  {left}")
    lines += [f"FAIL {fault}" for fault in faults]
    text = "\n".join(lines) + "\n"
    with open(args.out + ".txt", "w") as output:
        output.write(text)
    with open(args.out + ".json", "w") as output:
        json.dump({"origin": rows, "totals": totals, "faults": faults}, output, indent=1)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
