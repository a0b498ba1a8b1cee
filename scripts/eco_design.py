#!/usr/bin/env python3
"""Point the patched design.json of a source copy at the files of that copy."""
import argparse
import json
import os


def moved(path, root):
    copy = os.path.join(root, path)
    return copy if os.path.exists(copy) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("root", help="folder of the source copy, relative to the project")
    args = parser.parse_args()

    name = os.path.join(args.root, "design.json")
    with open(name) as handle:
        design = json.load(handle)

    # sign-off reads these paths from the project's root
    count = 0
    for table, keys in ((design, ("files", "inc")), (design.get("bench", {}), ("files", "inc", "data"))):
        for key in keys:
            if key in table:
                table[key] = [moved(path, args.root) for path in table[key]]
                count += sum(path.startswith(args.root) for path in table[key])
    for key in ("spec", "model"):
        if key in design:
            design[key] = moved(design[key], args.root)
            count += design[key].startswith(args.root)

    if count == 0:
        raise SystemExit(f"eco_design: no file of {name} lies in {args.root}")
    with open(name, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {count} paths of {name} point into {args.root}")


if __name__ == "__main__":
    main()
