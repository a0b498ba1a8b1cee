#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the stitched netlist and compare each scan output."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

CHAINS = 17
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    lengths = {}
    members = {}
    with open(path) as chains:
        for line in chains:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) >= 4:
                lengths[int(words[1])] = int(words[3])
            elif words[0] == "order" and len(words) >= 2:
                members[int(words[1])] = [name.replace("\\", "") for name in words[2:]]
            else:
                fail(f"{path}: unread line starting '{line[:40].strip()}'")
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}, expected 0 to {CHAINS - 1}")
    for chain, length in lengths.items():
        if len(members.get(chain, [])) != length:
            fail(f"chain {chain} has length {length} but {len(members.get(chain, []))} flops in its order")
    return lengths, members


# The kit models only the RVT cells. The other flavours get a wrapper around the RVT cell of the same function.
def write_wrappers(netlist_text, kit, path):
    used = set(re.findall(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", netlist_text, re.MULTILINE))
    headers = {}
    for name in KIT_FILES[:4]:
        with open(os.path.join(kit, name)) as source:
            text = source.read()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R \(([^)]*)\);\n((?:\s*(?:input|output)[^;]*;\n)+)",
                                 text, re.MULTILINE):
            headers[match.group(1)] = (match.group(2), match.group(3))
    used = {(cell, vt) for cell, vt in used if not cell.startswith("SDFH")}
    missing = sorted(f"{cell}_ASAP7_75t_{vt}" for cell, vt in used if cell not in headers)
    if missing:
        fail(f"no kit model for {', '.join(missing)}")
    with open(path, "w") as wrappers:
        for cell, vt in sorted(used):
            ports, declarations = headers[cell]
            wrappers.write(f"module {cell}_ASAP7_75t_{vt} ({ports});\n{declarations}")
            wrappers.write(f"  {cell}_ASAP7_75t_R base ({ports});\nendmodule\n\n")
    return len(used)


# Reconnect the scan input of a flop in mid-chain to the net that feeds the flop before it, so that one
# stage is skipped.
def break_chain(netlist_text, members, chain):
    order = members[chain]
    middle = len(order) // 2

    def scan_input(name):
        pattern = re.compile(r"\\" + re.escape(name) + r" +\((?:[^;]*?)\.SI\(([^)]*)\)\);", re.DOTALL)
        match = pattern.search(netlist_text)
        if not match:
            fail(f"flop {name} not found in the netlist")
        return match

    before = scan_input(order[middle - 1]).group(1)
    target = scan_input(order[middle])
    print(f"breaking chain {chain}: SI of {order[middle]} moved from {target.group(1)} to {before}")
    start, end = target.span(1)
    return netlist_text[:start] + before + netlist_text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="simulator command that compiles and runs")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--break-chain", type=int, help="simulate a copy with this chain broken")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    lengths, members = read_chains(arguments.chains)
    with open(arguments.netlist) as source:
        netlist_text = source.read()
    for port in ("scan_in", "scan_out"):
        declared = re.search(rf"^\s*(?:input|output) \[(\d+):0\] {port};", netlist_text, re.MULTILINE)
        if not declared or int(declared.group(1)) != CHAINS - 1:
            fail(f"the netlist has no {port}[{CHAINS - 1}:0]")

    # spare flops wait for a late change and join a chain only then
    flops = set(re.findall(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+\\?(\S+)\s", netlist_text, re.MULTILINE))
    chained = [name for chain in members.values() for name in chain]
    outside = sorted(name for name in flops.difference(chained) if not name.startswith("spare_"))
    strangers = sorted(set(chained).difference(flops))
    if outside or strangers or len(chained) != len(set(chained)):
        fail(f"{len(outside)} scan flops outside every chain (first {outside[:3]}), {len(strangers)} chain members "
             f"that are no scan flop (first {strangers[:3]}), {len(chained) - len(set(chained))} listed twice")
    print(f"{len(chained)} scan flops in {CHAINS} chains, {len(flops) - len(chained)} spare flops outside them")

    netlist = os.path.abspath(arguments.netlist)
    if arguments.break_chain is not None:
        netlist = os.path.abspath(os.path.join(arguments.work, "place_broken.v"))
        with open(netlist, "w") as broken:
            broken.write(break_chain(netlist_text, members, arguments.break_chain))

    wrappers = os.path.abspath(os.path.join(arguments.work, "cell_flavours.v"))
    write_wrappers(netlist_text, arguments.kit, wrappers)

    files = os.path.join(arguments.work, "files.f")
    with open(files, "w") as listing:
        for name in KIT_FILES:
            listing.write(f"-v {os.path.join(arguments.kit, name)}\n")
        listing.write(f"-v {wrappers}\n")
        listing.write(f"-v {os.path.join(ROOT, 'tests/scan/scan_cells.v')}\n")
        listing.write(f"-y {os.path.join(ROOT, 'sim')}\n+libext+.sv\n")
        listing.write(f"{netlist}\n")
        listing.write(f"{os.path.join(ROOT, 'tests/scan/scan_shift_tb.sv')}\n")

    command = shlex.split(arguments.sim) + ["--timescale", "1ns/1ps", "--top", "scan_shift_tb", "-f", files]
    command += [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    log_path = os.path.join(arguments.work, "scan_shift.log")
    print(" ".join(command))
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - started

    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("chain ") or line.startswith("SCAN "):
            print(line)
    passed = any(line.startswith("SCAN PASS") for line in lines)
    failed = any(line.startswith("SCAN FAIL") for line in lines)
    print(f"simulator exit {result.returncode} after {seconds:.0f} s, log in {log_path}")
    if result.returncode != 0 or failed or not passed:
        if not failed:
            print("\n".join(lines[-20:]))
            print("SCAN FAIL: the simulation did not finish with a result")
        sys.exit(1)


if __name__ == "__main__":
    main()
