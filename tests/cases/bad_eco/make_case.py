#!/usr/bin/env python3
"""Writes the DEF pair of the bad change: 100 base cells, of which 2 move and 1 goes, and 301 cells added."""


def write(path, cells):
    with open(path, "w") as out:
        out.write("# written by tests/cases/bad_eco/make_case.py\n")
        out.write("VERSION 5.8 ;\nDESIGN wcb ;\nUNITS DISTANCE MICRONS 1000 ;\n")
        out.write("DIEAREA ( 0 0 ) ( 100000 40000 ) ;\n")
        out.write(f"COMPONENTS {len(cells)} ;\n")
        for name, master, x, y in cells:
            out.write(f"    - {name} {master} + PLACED ( {x} {y} ) N ;\n")
        out.write("END COMPONENTS\nEND DESIGN\n")


base = [(f"u_regs.g{index}", "NAND2x1_ASAP7_75t_R", 1080 * (index % 50), 270 * (index // 50)) for index in range(100)]
base += [(f"FILLER_{index}", "FILLERxp5_ASAP7_75t_R", 540 + 1080 * index, 13500) for index in range(20)]
changed = [cell for cell in base if cell[0] != "u_regs.g99"]
changed = [(name, master, x + 2160 if name in ("u_regs.g3", "u_regs.g4") else x, y) for name, master, x, y in changed]
changed += [(f"change_g{index}", "INVx1_ASAP7_75t_R", 540 * (index % 100), 2700 + 270 * (index // 100))
            for index in range(301)]
changed += [(f"FILLER_new_{index}", "DECAPx1_ASAP7_75t_R", 540 * index, 16200) for index in range(30)]
write("base.def", base)
write("changed.def", changed)
