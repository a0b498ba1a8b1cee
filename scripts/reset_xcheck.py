#!/usr/bin/env python3
"""Four-state simulation of the RTL through both resets, failing on any unknown control output."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CELLS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


# Copy the RTL and delete one reset assignment, to show that the check catches it.
def drop_reset(files, work, file_name, text):
    copy = os.path.join(work, "rtl")
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    copied = []
    for name in files:
        target = os.path.join(copy, os.path.basename(name))
        shutil.copy(os.path.join(ROOT, name), target)
        copied.append(target)
    target = os.path.join(copy, os.path.basename(file_name))
    with open(target) as source:
        lines = source.readlines()
    kept = [line for line in lines if line.strip() != text]
    if len(lines) - len(kept) != 1:
        fail(f"'{text}' is not exactly one line of {file_name}")
    with open(target, "w") as changed:
        changed.writelines(kept)
    print(f"removed '{text}' from a copy of {file_name}")
    return copied


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", required=True, help="four-state simulator command that compiles and runs")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--drop-reset", metavar="FILE:LINE", help="simulate a copy of the RTL without this line")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    with open(os.path.join(ROOT, "design.json")) as design:
        files = [os.path.join(ROOT, name) for name in json.load(design)["files"]]
    if arguments.drop_reset:
        file_name, text = arguments.drop_reset.split(":", 1)
        files = drop_reset([os.path.relpath(name, ROOT) for name in files], arguments.work, file_name, text)

    listing = os.path.join(arguments.work, "files.f")
    with open(listing, "w") as out:
        for name in CELLS:
            out.write(f"-v {os.path.join(arguments.kit, name)}\n")
        out.write(f"-y {os.path.join(ROOT, 'sim')}\n+libext+.sv\n")
        out.writelines(f"{name}\n" for name in files)
        out.write(f"{os.path.join(ROOT, 'tests/xcheck/reset_x_tb.sv')}\n")

    command = shlex.split(arguments.sim) + ["--top", "reset_x_tb", "-f", listing]
    log_path = os.path.join(arguments.work, "xcheck.log")
    print(" ".join(command))
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    seconds = time.time() - started

    with open(log_path) as log:
        lines = log.read().splitlines()
    assertions = {}
    for line in lines:
        match = re.match(r"ERROR: (\S+): .*assertion failed", line)
        if match:
            place = os.path.relpath(match.group(1), ROOT)
            assertions[place] = assertions.get(place, 0) + 1
    for place, count in sorted(assertions.items()):
        print(f"assertion failed: {place} ({count} instances)")
    for line in lines:
        if re.search(r"output .* is unknown|^note:|^every output|^XCHECK", line):
            print(line)
    passed = any(line.startswith("XCHECK PASS") for line in lines)
    print(f"simulator exit {result.returncode} after {seconds:.0f} s, log in {log_path}")
    if result.returncode != 0 or assertions or not passed:
        if not passed and not any(line.startswith("XCHECK FAIL") for line in lines):
            print("\n".join(lines[-20:]))
            print("XCHECK FAIL: the simulation did not finish with a result")
        elif passed:
            print("XCHECK FAIL: the outputs are known, but the simulator reported errors")
        sys.exit(1)


if __name__ == "__main__":
    main()
