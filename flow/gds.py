import re
import sys

import pya

# READ THE ROUTED DEF
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# CELL LAYOUTS
# The cells that the DEF reader built from LEF abstracts are emptied, and the GDS files
# then fill them under the same names. Via cells stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files.split():
    layout.read(path)

# CHECKS
# Only the top's own tree is written, and every cell in it must have a layout unless its
# name is allowed to stay empty.
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
allowed = re.compile(empty) if empty else None
missing = []
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        missing.append(cell.name)
for cell in result.each_cell():
    if cell.is_empty() and allowed and allowed.match(cell.name):
        print("gds: %s has no layout in the kit and stays empty" % cell.name)
if missing:
    print("gds: ERROR cells without a layout: %s" % " ".join(missing[:10]))
    sys.exit(1)

result.write(out)
print("gds: wrote %s with %d cells" % (out, result.cells()))
