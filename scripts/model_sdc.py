#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy an SDC without its set_driving_cell lines, for the timing views.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--clock", action="append", default=[], help="a clock that the copy must still create")
args = parser.parse_args()

with open(args.source) as handle:
    lines = handle.read().splitlines(keepends=True)

# A continued line would leave its tail behind, so any backslash in a dropped line is an error.
kept = []
dropped = 0
faults = []
for number, line in enumerate(lines, 1):
    if re.match(r"\s*set_driving_cell\b", line):
        if line.rstrip().endswith("\\"):
            faults.append(f"line {number} is continued and cannot be dropped alone")
        dropped += 1
        continue
    kept.append(line)

if dropped == 0:
    faults.append(f"no set_driving_cell line in {args.source}")
text = "".join(kept)
for clock in args.clock:
    if not re.search(rf"^\s*create_clock\b.*-name\s+{re.escape(clock)}\b", text, re.MULTILINE):
        faults.append(f"the copy creates no clock {clock}")

for fault in faults:
    print(f"FAIL {fault}")
if faults:
    sys.exit(1)

with open(args.target, "w") as handle:
    handle.write(text)
print(f"model_sdc: {dropped} set_driving_cell lines dropped, clocks {' '.join(args.clock)} kept")
