#!/usr/bin/env python3
import json
import os
import re
import sys

CURVE_BITS = 10


def hilbert_index(x, y):
    """position of a cell on a Hilbert curve over a 2^CURVE_BITS grid"""
    side = 1 << CURVE_BITS
    index = 0
    step = side // 2
    while step > 0:
        right = 1 if x & step else 0
        upper = 1 if y & step else 0
        index += step * step * ((3 * right) ^ upper)
        if upper == 0:
            if right == 1:
                x = side - 1 - x
                y = side - 1 - y
            x, y = y, x
        step //= 2
    return index


def first_stage(name):
    """the first flop of a synchronizer, which must not end a chain"""
    parts = name.replace("\\", "").split(".")
    return any(re.fullmatch(r"u_\w*sync\w*(\[\d+\])?", part) for part in parts[:-1]) and parts[-1].startswith("stage")


def split(flops, count):
    chains = []
    start = 0
    for chain in range(count):
        end = start + (len(flops) - start) // (count - chain)
        chains.append(flops[start:end])
        start = end
    return chains


def main(flops_path, geometry_path, tcl_path, text_path):
    geometry = json.load(open(geometry_path))
    core = geometry["core"]
    counts = {"core": int(os.environ["SCAN_CHAINS_CORE"]), "fabric": int(os.environ["SCAN_CHAINS_FABRIC"])}
    flops = {"core": [], "fabric": []}
    for line in open(flops_path):
        domain, name, x, y = line.rstrip("\n").split("\t")
        flops[domain].append((name, float(x), float(y)))

    scale = (1 << CURVE_BITS) - 1
    chains = []
    for domain in ("core", "fabric"):
        ordered = sorted(flops[domain], key=lambda f: hilbert_index(
            int((f[1] - core[0]) / (core[2] - core[0]) * scale), int((f[2] - core[1]) / (core[3] - core[1]) * scale)))
        for chain in split(ordered, counts[domain]):
            if not chain:
                sys.exit(f"scan_order: an empty chain in the {domain} domain")
            # a synchronizer's first stage moves back from the end of its chain
            last = len(chain) - 1
            while last >= 0 and first_stage(chain[last][0]):
                last -= 1
            if last < 0:
                sys.exit("scan_order: a chain holds only first stages of synchronizers")
            chain.append(chain.pop(last))
            chains.append((domain, chain))

    with open(tcl_path, "w") as tcl, open(text_path, "w") as text:
        tcl.write("set scan_chains {\n")
        for index, (domain, chain) in enumerate(chains):
            tcl.write("    {%d %s {\n" % (index, domain))
            for name, _, _ in chain:
                tcl.write("        {%s}\n" % name)
            tcl.write("    }}\n")
            text.write("chain %d %s %d %s %s\n" % (index, domain, len(chain), chain[0][0], chain[-1][0]))
        tcl.write("}\n")
        for index, (domain, chain) in enumerate(chains):
            text.write("order %d %s\n" % (index, " ".join(name for name, _, _ in chain)))
    print("scan_order: " + ", ".join(f"{len(c)}" for _, c in chains))


if __name__ == "__main__":
    main(*sys.argv[1:5])
