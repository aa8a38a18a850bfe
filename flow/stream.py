import os
import re
import sys

import pya

level = os.environ["LEVEL"]
out = os.environ["OUT"]
platform = os.environ["PLATFORM"]

# the technology's LEF paths count from the DEF's folder, where the kit isn't, so every LEF is named in full
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in
                                  [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() +
                                  os.environ["MACRO_LEFS"].split()]

layout = pya.Layout()
layout.read(os.path.join(out, "6_final.def"), options)
top = layout.cell(level)

# cell views from the kit's GDS take the place of the LEF abstracts. vias that the DEF brings stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in os.environ["GDS_FILES"].split():
    layout.read(path)

# a partition's cell takes its final layout, whose top cell has the partition's name; the kit's cells and the vias
# that it holds as well are taken as it has them. a missing file stops the stream.
partition_options = pya.LoadLayoutOptions()
partition_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in os.environ.get("PARTITION_GDS", "").split():
    if not os.path.isfile(path):
        print(f"error: no partition layout {path}")
        sys.exit(1)
    layout.read(path, partition_options)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(level).copy_tree(top)

# the SRAMs come as abstracts without a layout, and stay empty
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"empty by design: {cell.name}")
        else:
            print(f"error: no layout for {cell.name}")
            errors += 1
    elif cell.name != level and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1
# klayout ends with status 0 on sys.exit with a message, so the count is printed and the status given apart
if errors:
    print(f"{errors} cells without a layout")
    sys.exit(1)

final.write(os.path.join(out, "6_final.gds"))
print(f"wrote {os.path.join(out, '6_final.gds')}: {sum(1 for _ in final.each_cell())} cells")
