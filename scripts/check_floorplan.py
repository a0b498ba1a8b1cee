#!/usr/bin/env python3
"""Holds a placed layout and the flow settings to the floorplan and scan targets."""
import argparse
import re
import sys

MACRO_MASTERS = ("fakeram7_256x256", "fakeram7_64x256", "fakeram7_128x64", "fakeregfile_64x64")
UTILIZATION_TOLERANCE = 1.0
FLUSH_TOLERANCE = 0.05
WEST = ("st_", "pq_", "pr_")
EAST = ("ln_", "mq_")
SIDE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5", "M7"}}
TOP_SIGNAL_LAYER = 7


def read_config(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def statements(text, section):
    found = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not found:
        return []
    return [s.strip() for s in found.group(1).split(";") if s.strip().startswith("-")]


class Layout:
    def __init__(self, path):
        text = open(path).read()
        self.unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.unit for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = die
        self.rows = []
        for found in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            _, x, y, count, _, step, _ = found.groups()
            x, y = float(x) / self.unit, float(y) / self.unit
            self.rows.append((x, y, x + int(count) * float(step) / self.unit))
        self.components = []
        for statement in statements(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", statement)
            self.components.append({
                "name": words[1], "master": words[2],
                "x": float(place.group(2)) / self.unit if place else None,
                "y": float(place.group(3)) / self.unit if place else None,
                "orient": place.group(4) if place else None,
                "halo": [float(v) / self.unit for v in halo.groups()] if halo else None,
            })
        self.blockages = [s for s in statements(text, "BLOCKAGES") if "PLACEMENT" in s]
        self.pins = []
        for statement in statements(text, "PINS"):
            if "+ SPECIAL" in statement:
                continue
            name = statement.split()[1]
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            self.pins.append((name, layer.group(1) if layer else None,
                              float(place.group(1)) / self.unit if place else None,
                              float(place.group(2)) / self.unit if place else None))
        self.nets = {}
        for statement in statements(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement)

    def reach(self, port):
        """the pins on the net of a port, through any buffers and inverters that repair put in"""
        masters = {c["name"]: c["master"] for c in self.components}
        nets_of = {}
        for name, pins in self.nets.items():
            for instance, _ in pins:
                nets_of.setdefault(instance, []).append(name)
        start = next((name for name, pins in self.nets.items() if ("PIN", port) in pins), None)
        found, seen, queue = set(), set(), [start] if start else []
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.nets[net]:
                found.add((instance, pin))
                if masters.get(instance, "").startswith(("BUF", "INV")):
                    queue.extend(nets_of[instance])
        return found

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27)


def side(name):
    if name.startswith(WEST):
        return "west"
    if name.startswith(EAST):
        return "east"
    return "north"


def first_stage(name):
    parts = name.replace("\\", "").split(".")
    return any(re.fullmatch(r"u_\w*sync\w*(\[\d+\])?", part) for part in parts[:-1]) and parts[-1].startswith("stage")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    floorplan = Layout(args.floorplan_def)
    placed = Layout(args.placed_def)

    # utilization at the floorplan: cells, taps and macros over the core
    core = floorplan.core()
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = {c["master"] for c in floorplan.components if c["master"] not in sizes}
    if missing:
        faults.append(f"no LEF size for {sorted(missing)[:5]}")
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in floorplan.components if c["master"] in sizes)
    utilization = 100.0 * used / core_area
    target = float(settings["CORE_UTILIZATION"])
    print(f"utilization {utilization:.2f}% of {core_area:.0f} um2, target {target:.0f}% within {UTILIZATION_TOLERANCE}")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {utilization:.2f}% is not within {UTILIZATION_TOLERANCE} of {target}%")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(settings["CORE_ASPECT"])
    if abs(width / height - aspect) > 0.05 * aspect:
        faults.append(f"core {width:.1f} x {height:.1f} um is not {aspect}:1")

    # macros: orientation, halo, flush with the core's south or north edge
    halo = float(settings["MACRO_HALO"])
    macros = [c for c in placed.components if c["master"] in MACRO_MASTERS]
    if len(macros) != 22:
        faults.append(f"{len(macros)} macros, expected 22")
    core = placed.core()
    for macro in macros:
        if macro["orient"] not in ("N", "FN"):
            faults.append(f"{macro['name']} has orientation {macro['orient']}, not R0 or MY")
        if not macro["halo"] or min(macro["halo"]) < halo - 1e-6:
            faults.append(f"{macro['name']} has no halo of {halo} um")
        w, h = sizes.get(macro["master"], (0, 0))
        south = abs(macro["y"] - core[1]) <= FLUSH_TOLERANCE
        north = abs(macro["y"] + h - core[3]) <= FLUSH_TOLERANCE
        if not (south or north):
            faults.append(f"{macro['name']} is flush with neither the south nor the north edge")
        if macro["master"] == "fakeram7_256x256" and not south:
            faults.append(f"{macro['name']} is not in the south row")
        if macro["master"] != "fakeram7_256x256" and not north:
            faults.append(f"{macro['name']} is not in the north row")
    soft = [b for b in placed.blockages if "SOFT" in b]
    if len(soft) < 11:
        faults.append(f"{len(soft)} soft blockages at the channel mouths, expected 11")

    # pins: each on its edge and layers
    for name, layer, x, y in placed.pins:
        edge = side(name)
        if x is None or layer is None:
            faults.append(f"pin {name} is not placed")
            continue
        at = {"west": abs(x - placed.die[0]), "east": abs(x - placed.die[2]), "north": abs(y - placed.die[3])}[edge]
        if at > 1.0 or layer not in SIDE_LAYERS[edge]:
            faults.append(f"pin {name} on {layer} at ({x:.2f}, {y:.2f}) is not on the {edge} edge on {'/'.join(sorted(SIDE_LAYERS[edge]))}")

    # scan chains: count, and no chain ending on a synchronizer's first stage
    chains = [line.split() for line in open(args.chains) if line.startswith("chain ")]
    expected = {"core": int(settings["SCAN_CHAINS_CORE"]), "fabric": int(settings["SCAN_CHAINS_FABRIC"])}
    for domain, count in expected.items():
        found = sum(1 for c in chains if c[2] == domain)
        if found != count:
            faults.append(f"{found} scan chains in the {domain} domain, expected {count}")
    for _, index, domain, length, head, tail in chains:
        if first_stage(tail):
            faults.append(f"chain {index} ends on the synchronizer stage {tail}")
        if (tail, "QN") not in placed.reach(f"scan_out[{index}]"):
            faults.append(f"scan_out[{index}] is not driven by {tail}")
        if (head, "SI") not in placed.reach(f"scan_in[{index}]"):
            faults.append(f"scan_in[{index}] does not reach {head}")

    # routing layers within M1 to M7
    for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
        found = re.fullmatch(r"M(\d)-M(\d)", settings.get(key, ""))
        if not found or int(found.group(1)) < 1 or int(found.group(2)) > TOP_SIGNAL_LAYER:
            faults.append(f"{key} = {settings.get(key)} is not within M1-M{TOP_SIGNAL_LAYER}")

    for fault in faults[:40]:
        print("FAIL " + fault)
    if len(faults) > 40:
        print(f"FAIL and {len(faults) - 40} more")
    print(f"check_floorplan: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
