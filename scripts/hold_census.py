#!/usr/bin/env python3
"""Sums up the hold census: hold buffers by the pins that they delay and by stage, chain depth, the clock arrivals of
the worst ends on the final extraction and the stage estimates, and the ends whose clock difference routing changed."""
import argparse
import csv
import json
import statistics
import sys

from cell_census import lef_classes, stage_origins

CLASSES = ["scan", "data", "sram", "clock_gate", "port", "other"]
LABELS = {"scan": "scan input", "data": "register data", "sram": "SRAM input", "clock_gate": "clock-gate enable",
          "port": "output port", "other": "other logic pin", "mixed": "more than one class"}
ESTIMATES = ["cts", "global_route"]


def picoseconds(text):
    return None if text == "-" else float(text) * 1e12


def read_table(path):
    try:
        with open(path) as listing:
            rows = list(csv.DictReader(listing, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"hold_census: FAIL cannot read {path}: {error.strerror}")
    if not rows:
        raise SystemExit(f"hold_census: FAIL {path} holds no row")
    timing = {}
    for row in rows:
        for key in ("launch_arrival", "capture_arrival", "crpr", "slack"):
            row[key] = picoseconds(row[key])
        timing[(row["end"], row["corner"])] = row
    return rows, timing


def difference(row, with_crpr=False):
    if row is None or row["capture_arrival"] is None or row["launch_arrival"] is None:
        return None
    return row["capture_arrival"] - row["launch_arrival"] + (row["crpr"] if with_crpr else 0.0)


def figure(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="folder with the stage DEFs")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro")
    parser.add_argument("--tables", required=True, help="prefix of hold_census.tcl's tables (PREFIX.final.tsv and so on)")
    parser.add_argument("--out", required=True, help="output prefix, written as PREFIX.txt and PREFIX.json")
    parser.add_argument("--buffer-ps", type=float, default=12.0, help="delay of one hold buffer at FF")
    parser.add_argument("--surplus-ps", type=float, default=15.0, help="hold slack at FF taken as surplus")
    args = parser.parse_args()

    kept, left_out, origin = stage_origins(args.build, lef_classes(args.lef))
    rows, final = read_table(args.tables + ".final.tsv")
    estimates = {stage: read_table(f"{args.tables}.{stage}.tsv")[1] for stage in ESTIMATES}

    # ends and the buffers in front of them
    ends = {}
    fed = {}
    for row in rows:
        if row["end"] in ends:
            continue
        chain = row["chain"].split(",")
        if int(row["depth"]) != len(chain) or not all(chain):
            raise SystemExit(f"hold_census: FAIL end {row['end']} has depth {row['depth']} and chain {row['chain']}")
        ends[row["end"]] = {"class": row["class"], "depth": len(chain), "chain": chain}
        for buffer in chain:
            fed.setdefault(buffer, set()).add(row["end"])
    hold_buffers = {name for name in kept["final"] if name.startswith("hold")}
    faults = []
    if set(fed) != hold_buffers:
        faults.append(f"{len(hold_buffers)} hold buffers in final.def, {len(fed)} in front of an end "
                      f"(such as {sorted(hold_buffers ^ set(fed))[:3]})")
    untimed = [name for name in ends if final.get((name, "fast"), {}).get("slack") is None]
    if untimed:
        faults.append(f"{len(untimed)} buffered ends have no hold check at FF, such as {untimed[:3]}")

    # buffers by class and stage
    stages = ["place", "cts", "global_route", "route", "eco", "hold"]
    by_class = {}
    for buffer, names in fed.items():
        classes = {ends[name]["class"] for name in names}
        kind = classes.pop() if len(classes) == 1 else "mixed"
        stage = origin.get(buffer, "-")
        by_class.setdefault(kind, {}).setdefault(stage, 0)
        by_class[kind][stage] += 1
    class_rows = []
    for kind in CLASSES + ["mixed"]:
        counts = by_class.get(kind, {})
        ends_of_class = [entry for entry in ends.values() if entry["class"] == kind]
        if kind == "mixed" and not counts:
            continue
        class_rows.append({"class": LABELS[kind], "ends": len(ends_of_class),
                           "buffers": sum(counts.values()), "by_stage": {stage: counts.get(stage, 0) for stage in stages},
                           "deepest": max((entry["depth"] for entry in ends_of_class), default=0)})

    depths = {}
    for entry in ends.values():
        depths[entry["depth"]] = depths.get(entry["depth"], 0) + 1

    # worst member of each class: the longest chain, and the least hold slack at FF
    worst_rows = []
    for kind in CLASSES:
        members = [name for name, entry in ends.items() if entry["class"] == kind]
        if not members:
            continue
        deepest = max(members, key=lambda name: (ends[name]["depth"], -(final[(name, "fast")]["slack"] or 0.0)))
        tightest = min(members, key=lambda name: final[(name, "fast")]["slack"])
        for pick, name in (("longest chain", deepest), ("least slack", tightest)):
            entry = {"class": LABELS[kind], "pick": pick, "end": name, "depth": ends[name]["depth"],
                     "launch": final[(name, "fast")]["launch"], "capture": final[(name, "fast")]["capture"],
                     "slack_ff": final[(name, "fast")]["slack"], "timing": {}}
            for source, table in [("final", final)] + [(stage, estimates[stage]) for stage in ESTIMATES]:
                for corner, label in (("fast", "ff"), ("slow", "ss")):
                    row = table.get((name, corner))
                    entry["timing"][f"{source}_{label}"] = {
                        "launch": None if row is None else row["launch_arrival"],
                        "capture": None if row is None else row["capture_arrival"],
                        "difference": difference(row)}
            worst_rows.append(entry)

    # clock difference at FF on the estimate of the buffer's own stage against the final extraction
    shrunk = {stage: set() for stage in ESTIMATES}
    compared = {stage: set() for stage in ESTIMATES}
    shifts = {stage: [] for stage in ESTIMATES}
    for name, entry in ends.items():
        after = difference(final[(name, "fast")], with_crpr=True)
        for stage in ESTIMATES:
            own = [buffer for buffer in entry["chain"] if origin.get(buffer) == stage]
            if not own:
                continue
            before = difference(estimates[stage].get((name, "fast")), with_crpr=True)
            if before is None or after is None:
                continue
            compared[stage].update(own)
            shifts[stage].append(before - after)
            if before - after > args.buffer_ps:
                shrunk[stage].update(own)
    shift_rows = []
    for stage in ESTIMATES:
        values = shifts[stage]
        own_total = sum(1 for buffer in fed if origin.get(buffer) == stage)
        shift_rows.append({"stage": stage, "buffers": own_total, "compared": len(compared[stage]),
                           "ends": len(values), "median_shrink": statistics.median(values) if values else None,
                           "ends_shrunk": sum(1 for value in values if value > args.buffer_ps),
                           "ends_grown": sum(1 for value in values if value < -args.buffer_ps),
                           "buffers_on_shrunk_ends": len(shrunk[stage])})
    if not all(row["compared"] for row in shift_rows if row["buffers"]):
        faults.append("a stage estimate gave no clock difference for its own buffers")

    # surplus: ends with hold to spare at FF, and the buffers whose every end has it
    surplus_ends = {name for name in ends if final[(name, "fast")]["slack"] is not None
                    and final[(name, "fast")]["slack"] > args.surplus_ps}
    surplus_buffers = [buffer for buffer, names in fed.items() if names <= surplus_ends]
    surplus_by_stage = {}
    for buffer in surplus_buffers:
        surplus_by_stage[origin.get(buffer, "-")] = surplus_by_stage.get(origin.get(buffer, "-"), 0) + 1

    # text
    lines = [f"{len(fed)} hold buffers in front of {len(ends)} ends", ""]
    header = "".join(f"{stage:>8}" for stage in ["place", "cts", "groute", "route", "eco", "hold"])
    lines.append(f"{'class':<22}{'ends':>6}{'buffers':>9}{header}{'deepest':>9}")
    for row in class_rows:
        counts = "".join(f"{row['by_stage'][stage]:>8}" for stage in stages)
        lines.append(f"{row['class']:<22}{row['ends']:>6}{row['buffers']:>9}{counts}{row['deepest']:>9}")
    lines += ["", "chain depth  ends"]
    lines += [f"{depth:>11}  {count:>4}" for depth, count in sorted(depths.items())]
    lines += ["", "clock arrival (ps) of launch and capture register, difference capture minus launch"]
    lines.append(f"{'class':<18}{'pick':<14}{'depth':>5}{'slack FF':>9}  {'timing':<16}{'launch FF':>10}"
                 f"{'capture FF':>11}{'diff FF':>8}{'launch SS':>10}{'capture SS':>11}{'diff SS':>8}")
    for entry in worst_rows:
        first = True
        for source in ["final"] + ESTIMATES:
            fast = entry["timing"][f"{source}_ff"]
            slow = entry["timing"][f"{source}_ss"]
            lead = (f"{entry['class']:<18}{entry['pick']:<14}{entry['depth']:>5}{figure(entry['slack_ff']):>9}" if first
                    else " " * 46)
            lines.append(f"{lead}  {source:<16}{figure(fast['launch']):>10}{figure(fast['capture']):>11}"
                         f"{figure(fast['difference']):>8}{figure(slow['launch']):>10}{figure(slow['capture']):>11}"
                         f"{figure(slow['difference']):>8}")
            first = False
        lines.append(f"{'':<18}end {entry['end']}, launched by {entry['launch']}")
    lines += ["", f"clock difference at FF with CRPR, estimate of the buffer's stage minus final extraction "
                  f"(shrunk or grown by more than {args.buffer_ps:.0f} ps)"]
    lines.append(f"{'stage':<14}{'buffers':>8}{'compared':>9}{'ends':>6}{'median':>8}{'shrunk':>8}{'grown':>7}"
                 f"{'buffers on shrunk ends':>24}")
    for row in shift_rows:
        lines.append(f"{row['stage']:<14}{row['buffers']:>8}{row['compared']:>9}{row['ends']:>6}"
                     f"{figure(row['median_shrink']):>8}{row['ends_shrunk']:>8}{row['ends_grown']:>7}"
                     f"{row['buffers_on_shrunk_ends']:>24}")
    lines += ["", f"{len(surplus_ends)} buffered ends have more than {args.surplus_ps:.0f} ps of hold at FF; "
                  f"{len(surplus_buffers)} buffers feed only such ends: "
                  + ", ".join(f"{stage} {count}" for stage, count in sorted(surplus_by_stage.items()))]
    lines += [f"FAIL {fault}" for fault in faults]
    text = "\n".join(lines) + "\n"
    with open(args.out + ".txt", "w") as output:
        output.write(text)
    with open(args.out + ".json", "w") as output:
        json.dump({"classes": class_rows, "depths": depths, "worst": worst_rows, "shifts": shift_rows,
                   "surplus_ends": len(surplus_ends), "surplus_buffers": surplus_by_stage, "faults": faults},
                  output, indent=1)
    print(text, end="")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
