#!/usr/bin/env python3
# Copies a flat netlist from stdin with one output port taken off, for a reference that lacks it.
import re
import sys

port = sys.argv[1]
text = sys.stdin.read()
text = re.sub(r"\n\s*%s,?(?=\n)" % re.escape(port), "", text, count=1)
text = re.sub(r",(\s*\);)", r"\1", text, count=1)
text = re.sub(r"\n\s*output\s+(\[\d+:\d+\]\s+)?%s;" % re.escape(port), "", text, count=1)
text = re.sub(r"\n\s*assign\s+%s(\[\d+\])?\s*=\s*[^;]+;" % re.escape(port), "", text)
sys.stdout.write(text)
