import re
import sys

import pya


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


# the platform's technology, with the LEF files given by path
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
# Cells that have a FOREIGN name stay empty until their GDS is read over them.
options.lefdef_config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()
design = top.name

# cell layouts
for path in gds.split():
    layout.read(path)

# cells without a layout
allowed = re.compile(allow_empty)
blank = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_ghost_cell() or cell.is_empty():
        blank.add(cell.name)
refused = sorted(name for name in blank if not allowed.fullmatch(name))
if refused:
    fail(f"no layout for {', '.join(refused)}")
for name in sorted(blank):
    print(f"stream: {name} stays a black box")

# Port pins come from the DEF on the pin datatype only, so their shapes are copied to the drawn metal.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        top.shapes(drawn).insert(shape)
        copied += 1
print(f"stream: {copied} pin shapes copied to the drawn layers")

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.name != design:
        cell.prune_cell()

layout.write(out)
print(f"stream: wrote {out} with top cell {design}")
