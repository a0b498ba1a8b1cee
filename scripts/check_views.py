#!/usr/bin/env python3
import argparse
import mmap
import re
import struct
import sys
from pathlib import Path

# voltage (V) and temperature (C) of each corner, as the kit's libraries give them
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}
MODES = ["func", "shift"]
CLOCKS = ["clk", "hclk"]

parser = argparse.ArgumentParser(description="Check the hand-off views of a layout.")
parser.add_argument("--views", required=True)
parser.add_argument("--cell", required=True)
args = parser.parse_args()
folder = Path(args.views)
cell = args.cell
faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def present(name):
    path = folder / name
    if not path.is_file():
        fail(f"{name} is missing")
        return None
    if path.stat().st_size == 0:
        fail(f"{name} is empty")
        return None
    return path


def head(path, size=1 << 20):
    with open(path, "rb") as handle:
        return handle.read(size).decode("ascii", "replace")


# layout: a HEADER record first, and a structure of the cell's name
path = present(f"{cell}.gds")
if path:
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        name = cell.encode() + (b"\0" if len(cell) % 2 else b"")
        record = struct.pack(">HBB", 4 + len(name), 0x06, 0x06) + name
        if data[2:4] != b"\x00\x02":
            fail(f"{cell}.gds does not begin with a GDS header record")
        elif data.find(record) < 0:
            fail(f"{cell}.gds has no structure {cell}")
        else:
            print(f"pass {cell}.gds: structure {cell}, {path.stat().st_size} bytes")

# abstract
path = present(f"{cell}.lef")
if path:
    text = path.read_text(errors="replace")
    pins = len(re.findall(r"^\s*PIN\s+\S+", text, re.MULTILINE))
    if not re.search(rf"^\s*MACRO\s+{re.escape(cell)}\s*$", text, re.MULTILINE):
        fail(f"{cell}.lef has no MACRO {cell}")
    elif not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+", text, re.MULTILINE) or pins == 0:
        fail(f"{cell}.lef has no SIZE or no PIN")
    else:
        print(f"pass {cell}.lef: MACRO {cell}, {pins} pins")

# netlist
path = present(f"{cell}.v")
if path:
    if re.search(rf"^module\s+{re.escape(cell)}\s*\(", path.read_text(errors="replace"), re.MULTILINE):
        print(f"pass {cell}.v: module {cell}")
    else:
        fail(f"{cell}.v has no module {cell}")

# timing, one corner a file
for corner, (voltage, temperature) in CORNERS.items():
    path = present(f"{cell}_{corner}.lib")
    if not path:
        continue
    text = path.read_text(errors="replace")
    if not re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.MULTILINE):
        fail(f"{cell}_{corner}.lib has no cell {cell}")
        continue
    found = {}
    for key in ["nom_voltage", "nom_temperature"]:
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.eE+]+)\s*;", text, re.MULTILINE)
        if match:
            found[key] = float(match.group(1))
    if "nom_voltage" not in found or "nom_temperature" not in found:
        fail(f"{cell}_{corner}.lib gives no nominal voltage or temperature")
        continue
    if abs(found["nom_voltage"] - voltage) > 1e-6 or abs(found["nom_temperature"] - temperature) > 1e-6:
        fail(f"{cell}_{corner}.lib is at voltage {found['nom_voltage']:g} V and {found['nom_temperature']:g} C, "
             f"not {voltage:g} V and {temperature:g} C")
        continue
    arcs = len(re.findall(r"^\s*timing\s*\(", text, re.MULTILINE))
    if arcs == 0:
        fail(f"{cell}_{corner}.lib has no timing arc")
        continue
    print(f"pass {cell}_{corner}.lib: cell {cell}, {voltage:g} V, {temperature:g} C, {arcs} arcs")

# parasitics
for corner in CORNERS:
    path = present(f"{cell}_{corner}.spef")
    if not path:
        continue
    if re.search(rf'^\*DESIGN\s+"?{re.escape(cell)}"?\s*$', head(path, 4096), re.MULTILINE):
        print(f"pass {cell}_{corner}.spef: design {cell}")
    else:
        fail(f"{cell}_{corner}.spef has no *DESIGN {cell}")

# constraints, one mode a file
for mode in MODES:
    path = present(f"{cell}_{mode}.sdc")
    if not path:
        continue
    text = path.read_text(errors="replace")
    missing = [clock for clock in CLOCKS
               if not re.search(rf"^\s*create_clock\b.*-name\s+{clock}\b", text, re.MULTILINE)]
    if missing:
        fail(f"{cell}_{mode}.sdc creates no clock {' '.join(missing)}")
    elif "source " in text or "at_mean_arrival" in text:
        fail(f"{cell}_{mode}.sdc still calls a helper")
    else:
        print(f"pass {cell}_{mode}.sdc: clocks {' '.join(CLOCKS)}")

if faults:
    print(f"check_views: {len(faults)} faults in {folder}")
    sys.exit(1)
print(f"check_views: every view of {cell} in {folder}")
