#!/usr/bin/env python3
import json
import math
import os
import re
import sys

ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
# core height steps hold whole rows and whole M4 tracks (0.27 and 0.048)
HEIGHT_STEP = 2.16
# core width steps hold whole sites and whole M5 tracks (0.054 and 0.048)
WIDTH_STEP = 0.432
TAP_ROW_MINIMUM = 14.0
ABUTTED = 0.13
# Abutted macros keep this much between their obstructions, the spacing that M4 asks beside wide metal. The site
# grid alone left 10 nm, and 64 nm still broke it.
OBSTRUCTION_SPACING = 0.072

TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}


def setting(name):
    return float(os.environ[name])


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def snap_down(value, step, origin=0.0):
    return origin + math.floor((value - origin) / step + 1e-9) * step


def snap_up(value, step, origin=0.0):
    return origin + math.ceil((value - origin) / step - 1e-9) * step


def snap_near(value, step, origin=0.0):
    return origin + round((value - origin) / step) * step


def on_track(layer, value):
    offset, pitch = TRACKS[layer]
    return snap_near(value, pitch, offset)


def find(macros, master, prefix):
    chosen = [m for m in macros if m["master"] == master and m["name"].startswith(prefix)]
    return sorted(chosen, key=lambda m: natural_key(m["name"]))


def size_core(inventory, macro_area):
    utilization = setting("CORE_UTILIZATION") / 100.0
    aspect = setting("CORE_ASPECT")
    tap_distance = setting("TAP_DISTANCE")
    tap_area_each = inventory["tap_width"] * ROW_HEIGHT
    logic = inventory["cell_area"] + inventory["scan_area"]
    area = (logic + macro_area) / utilization
    # taps grow with the core, so settle them by repeating
    for _ in range(20):
        height = math.sqrt(area / aspect)
        rows = height / ROW_HEIGHT
        taps = rows * (aspect * height / tap_distance + 2)
        area = (logic + macro_area + taps * tap_area_each) / utilization
    height = snap_near(math.sqrt(area / aspect), HEIGHT_STEP)
    width = snap_near(area / height, WIDTH_STEP)
    return width, height, taps * tap_area_each


def place_row(entries, start, core_lx):
    """entries: (macro, orientation, gap before it); returns placed macros left to right"""
    placed = []
    x = start
    for macro, orientation, gap in entries:
        x = snap_up(x + max(gap, OBSTRUCTION_SPACING), SITE_WIDTH, core_lx)
        placed.append({**macro, "x": x, "orient": orientation})
        x += macro["width"]
    return placed


def check_row(row, core, halo):
    for left, right in zip(row, row[1:]):
        gap = right["x"] - (left["x"] + left["width"])
        if gap < -1e-6:
            sys.exit(f"floorplan: {left['name']} and {right['name']} overlap")
        if ABUTTED < gap < TAP_ROW_MINIMUM + 2 * halo:
            sys.exit(f"floorplan: {gap:.2f} um between {left['name']} and {right['name']} leaves rows without taps")
    if row and row[-1]["x"] + row[-1]["width"] > core[2] + 1e-6:
        sys.exit(f"floorplan: {row[-1]['name']} ends at {row[-1]['x'] + row[-1]['width']:.2f}, past the core at {core[2]:.2f}")


def channels(row, y_low, y_high):
    """the gaps between facing pin edges in a row: (x_low, x_high, y_low, y_high)"""
    found = []
    for left, right in zip(row, row[1:]):
        if left["orient"] == "MY" and right["orient"] == "R0":
            found.append((left["x"] + left["width"], right["x"], y_low, y_high))
    return found


def spread(ports, low, high, layers, edge, die):
    """ports evenly from low to high along one edge, alternating layers"""
    placed = []
    step = (high - low) / len(ports)
    for index, port in enumerate(ports):
        layer = layers[index % len(layers)]
        position = on_track(layer, low + (index + 0.5) * step)
        if edge in ("west", "east"):
            x = die[0] if edge == "west" else die[2]
            placed.append((port, layer, x, position))
        else:
            placed.append((port, layer, position, die[3]))
    return placed


def bit(name):
    found = re.search(r"\[(\d+)\]$", name.replace("\\", ""))
    return int(found.group(1)) if found else -1


def byte_lanes(ports, data, mask):
    """data bits interleaved with their byte enable, lane by lane"""
    lanes = []
    data_bits = sorted((p for p in ports if p.replace("\\", "").startswith(data + "[")), key=bit)
    mask_bits = sorted((p for p in ports if p.replace("\\", "").startswith(mask + "[")), key=bit)
    for lane, enable in enumerate(mask_bits):
        lanes.append(enable)
        lanes.extend(data_bits[8 * lane:8 * lane + 8])
    return lanes


def group(ports, prefixes):
    return sorted((p for p in ports if p.replace("\\", "").startswith(prefixes)), key=natural_key)


def main(inventory_path, tcl_path, json_path):
    inventory = json.load(open(inventory_path))
    macros = inventory["macros"]
    halo = setting("MACRO_HALO")
    margin = setting("CORE_MARGIN")

    banks = find(macros, "fakeram7_256x256", "u_hot_pages.")
    regfiles = find(macros, "fakeregfile_64x64", "u_store_buffer.")
    sectors = find(macros, "fakeram7_64x256", "u_packer.")
    remaps = find(macros, "fakeram7_128x64", "u_packer.")
    if (len(banks), len(regfiles), len(sectors), len(remaps)) != (8, 9, 4, 1) or len(macros) != 22:
        sys.exit(f"floorplan: expected 8, 9, 4 and 1 macros, found {len(banks)}, {len(regfiles)}, {len(sectors)}, {len(remaps)} of {len(macros)}")

    macro_area = sum(m["width"] * m["height"] for m in macros)
    width, height, tap_area = size_core(inventory, macro_area)
    core = (margin, margin, margin + width, margin + height)
    die = (0.0, 0.0, core[2] + margin, core[3] + margin)

    # south row: the hot-page banks as mirrored pairs around their pin channels
    bank_channel = setting("BANK_CHANNEL")
    entries = []
    for index, macro in enumerate(banks):
        if index == 0:
            entries.append((macro, "MY", setting("BANK_WEST_OFFSET")))
        elif index % 2:
            entries.append((macro, "R0", bank_channel))
        else:
            entries.append((macro, "MY", 0.0))
    south = place_row(entries, core[0], core[0])
    for macro in south:
        macro["y"] = core[1]
    bank_starts = [m["x"] for m in south[::2]]

    # north row, west half: the store buffer's regfiles, the odd one facing the west end
    regfile_channel = setting("REGFILE_CHANNEL")
    entries = [(regfiles[-1], "R0", bank_starts[0] - core[0])]
    for index, macro in enumerate(regfiles[:-1]):
        entries.append((macro, "MY" if index % 2 == 0 else "R0", 0.0 if index % 2 == 0 else regfile_channel))
    north_west = place_row(entries, core[0], core[0])

    # north row, east end: the sector SRAMs in pairs, then the remap SRAM on its own channel
    packer_channel = setting("PACKER_CHANNEL")
    entries = []
    for index, macro in enumerate(sectors):
        if index == 0:
            entries.append((macro, "MY", 0.0))
        else:
            entries.append((macro, "MY" if index % 2 == 0 else "R0", 0.0 if index % 2 == 0 else packer_channel))
    entries.append((remaps[0], "R0", setting("REMAP_CHANNEL")))
    north_east = place_row(entries, core[0], core[0])
    # The packer group sits at the east end, PACKER_EAST_GAP short of the edge, where its lines leave. Above banks 2 and 3
    # it closed the north row over the middle of the die, where the west-east buses cross and had only M6 left.
    end = core[2] - setting("PACKER_EAST_GAP")
    first = entries[0]
    entries[0] = (first[0], first[1], snap_down(end - north_east[-1]["x"] - north_east[-1]["width"], SITE_WIDTH))
    north_east = place_row(entries, core[0], core[0])
    overflow = north_east[-1]["x"] + north_east[-1]["width"] - end
    if overflow > 0:
        entries[0] = (first[0], first[1], entries[0][2] - snap_up(overflow, SITE_WIDTH))
        north_east = place_row(entries, core[0], core[0])
    north = north_west + north_east
    for macro in north:
        # flush with the north edge, with the pins on M4 tracks
        macro["y"] = snap_down(core[3] - macro["height"], TRACKS["M4"][1])

    check_row(south, core, halo)
    check_row(north, core, halo)
    if min(m["y"] for m in north) - south[0]["height"] - core[1] < 30:
        sys.exit("floorplan: the band between the macro rows is under 30 um")

    # soft blockages where the pin channels open into the band
    depth = setting("MOUTH_DEPTH")
    mouths = []
    for x_low, x_high, _, _ in channels(south, core[1], core[1] + south[0]["height"]):
        top = core[1] + south[0]["height"]
        mouths.append((x_low, top, x_high, top + depth))
    for row in (north_west, north_east):
        for left, right in zip(row, row[1:]):
            if left["orient"] == "MY" and right["orient"] == "R0":
                bottom = min(left["y"], right["y"])
                mouths.append((left["x"] + left["width"], bottom - depth, right["x"], bottom))
    remap = north_east[-1]
    mouths.append((remap["x"] - setting("REMAP_CHANNEL"), remap["y"] - depth, remap["x"], remap["y"]))

    # Bank channels are kept nearly empty below their mouths, so that the bank registers and the read-return gates
    # stand in the band. Cells in the channel drew the buses between the banks down over the south row, where only M6
    # runs west to east.
    bank_channels = channels(south, core[1], core[1] + south[0]["height"])

    # pins: host ports west, back-end ports east, the rest north
    ports = inventory["ports"]
    west_store = group(ports, ("st_valid", "st_ready", "st_addr")) + byte_lanes(ports, "st_data", "st_be")
    west_probe = group(ports, ("pq_",)) + group(ports, ("pr_valid", "pr_hit", "pr_tag")) + byte_lanes(ports, "pr_data", "pr_mask")
    east_control = group(ports, ("mq_",)) + group(ports, ("ln_valid", "ln_ready", "ln_kind", "ln_addr"))
    east_lanes = byte_lanes(ports, "ln_data", "ln_mask")
    half = len(east_lanes) // 2
    north_ports = group(ports, ("ahb_",)) + group(ports, ("hclk", "hresetn", "clk", "rst_n")) + group(ports, ("scan_",))
    placed_ports = set(west_store + west_probe + east_control + east_lanes + north_ports)
    missing = [p for p in ports if p not in placed_ports]
    if missing:
        sys.exit(f"floorplan: no edge for ports {missing[:8]}")

    middle = (core[1] + core[3]) / 2
    pins = []
    pins += spread(west_probe, core[1], middle, ("M4", "M6"), "west", die)
    pins += spread(west_store, middle, core[3], ("M4", "M6"), "west", die)
    pins += spread(east_lanes[:half] + east_control + east_lanes[half:], core[1], core[3], ("M4", "M6"), "east", die)
    # north ports over the gap between the regfiles and the sector SRAMs
    gap_low = north_west[-1]["x"] + north_west[-1]["width"] + halo
    gap_high = north_east[0]["x"] - halo
    pins += spread(north_ports, gap_low, gap_high, ("M5", "M7"), "north", die)

    placed = south + north
    result = {
        "die": die, "core": core, "core_area": width * height, "macro_area": macro_area,
        "cell_area": inventory["cell_area"], "scan_area": inventory["scan_area"], "tap_area_estimate": tap_area,
        "utilization": setting("CORE_UTILIZATION"), "halo": halo,
        "macros": [{k: m[k] for k in ("name", "master", "x", "y", "orient", "width", "height")} for m in placed],
        "blockages": mouths,
        "channel_blockages": bank_channels,
        "pins": [{"port": p, "layer": layer, "x": x, "y": y} for p, layer, x, y in pins],
    }
    json.dump(result, open(json_path, "w"), indent=1)

    with open(tcl_path, "w") as tcl:
        tcl.write("set die_area {%.3f %.3f %.3f %.3f}\n" % die)
        tcl.write("set core_area {%.3f %.3f %.3f %.3f}\n" % core)
        tcl.write("set macro_halo %.3f\n" % halo)
        tcl.write("set macro_places {\n")
        for m in placed:
            tcl.write("    {{%s} %.3f %.3f %s}\n" % (m["name"], m["x"], m["y"], m["orient"]))
        tcl.write("}\n")
        tcl.write("set mouth_blockages {\n")
        for box in mouths:
            tcl.write("    {%.3f %.3f %.3f %.3f}\n" % box)
        tcl.write("}\n")
        tcl.write("set channel_blockages {\n")
        for x_low, x_high, y_low, y_high in bank_channels:
            tcl.write("    {%.3f %.3f %.3f %.3f}\n" % (x_low, y_low, x_high, y_high))
        tcl.write("}\n")
        tcl.write("set pin_places {\n")
        for port, layer, x, y in pins:
            tcl.write("    {{%s} %s %.3f %.3f}\n" % (port, layer, x, y))
        tcl.write("}\n")
    print(f"core {width:.3f} x {height:.3f} um, macros {macro_area:.0f} um2, "
          f"cells {inventory['cell_area']:.0f} um2 and {inventory['scan_area']:.0f} um2 for scan")


if __name__ == "__main__":
    main(*sys.argv[1:4])
