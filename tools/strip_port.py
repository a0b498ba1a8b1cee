#!/usr/bin/env python3
# Copies a flat netlist from stdin with one output port taken off, for a reference that lacks it.
import re
import sys

port = sys.argv[1]
name = re.escape(port)
text = sys.stdin.read()
text = re.sub(r",\s*\n\s*%s\);" % name, ");", text, count=1)
text = re.sub(r"\n\s*%s,?(?=\n)" % name, "", text, count=1)
text = re.sub(r",(\s*\);)", r"\1", text, count=1)
text = re.sub(r"\n\s*output\s+(\[\d+:\d+\]\s+)?%s;" % name, "", text, count=1)
text = re.sub(r"\n\s*assign\s+%s(\[\d+\])?\s*=\s*[^;]+;" % name, "", text)
# a cell that drives the port directly, such as a buffer added by repair, is left unconnected there
text = re.sub(r"\.(\w+)\(%s(\[\d+\])?\)" % name, r".\1()", text)
sys.stdout.write(text)
