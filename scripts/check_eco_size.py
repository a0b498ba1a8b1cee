#!/usr/bin/env python3
"""Count the cells that a late change added, moved and removed, from the DEF of the base and of the change."""

import argparse
import re
import sys

MOST_ADDED = 300
MOST_MOVED_PCT = 1.0

# Fill and tap cells are placed again over the whole core after every change, so they count neither as added
# nor as moved.
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL|FILLERxp5)")


def read_components(path):
    components = {}
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        print(f"FAIL {path}: no COMPONENTS section")
        sys.exit(1)
    for entry in section.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        components[name] = (master, location)
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    arguments = parser.parse_args()

    base = {name: cell for name, cell in read_components(arguments.base).items() if not FILL.match(cell[0])}
    changed = {name: cell for name, cell in read_components(arguments.changed).items() if not FILL.match(cell[0])}
    added = sorted(set(changed) - set(base))
    removed = sorted(set(base) - set(changed))

    # a spare that a change takes for a new register is renamed in place, and counts as neither
    spots = {changed[name]: name for name in added}
    renamed = [name for name in removed if base[name] in spots]
    for name in renamed:
        added.remove(spots[base[name]])
        removed.remove(name)
    moved = sorted(name for name in set(base) & set(changed) if base[name][1] != changed[name][1])
    resized = sorted(name for name in set(base) & set(changed) if base[name][0] != changed[name][0])
    disturbed = len(moved) + len(removed)
    share = 100.0 * disturbed / len(base) if base else 0.0

    print(f"base {len(base)} cells, change {len(changed)} cells, fill and tap cells left out")
    print(f"added {len(added)}, removed {len(removed)}, moved {len(moved)}, resized {len(resized)}, "
          f"renamed in place {len(renamed)}")
    failed = False
    if len(added) > MOST_ADDED:
        print(f"FAIL {len(added)} cells added, more than {MOST_ADDED} (first {added[:3]})")
        failed = True
    if share > MOST_MOVED_PCT:
        print(f"FAIL {share:.2f}% of the base's instances moved or removed, more than {MOST_MOVED_PCT}% "
              f"(first {(moved + removed)[:3]})")
        failed = True
    if failed:
        sys.exit(1)
    print(f"PASS {len(added)} cells added, {share:.3f}% of instances moved or removed")


if __name__ == "__main__":
    main()
