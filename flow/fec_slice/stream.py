import fnmatch
import os
import re
import sys

import klayout.db as db

lef_files = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
masters = set()
for path in lef_files:
    with open(path) as file:
        masters.update(re.findall(r"^MACRO\s+(\S+)", file.read(), re.M))

# The layer map is the platform's. Its LEF paths would count from the DEF's
# folder, so they are given in full here.
technology = db.Technology()
technology.load(os.environ["LAYER_MAP"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = db.Layout()
layout.read(os.environ["INPUT_DEF"], options)
top = layout.top_cell()

# cell layouts
# Each cell that the DEF places is replaced by its drawing in the kit's GDS,
# and stays an instance. A macro that the kit draws nowhere is kept as an
# empty cell only where its name is allowed to be empty.
library = db.Layout()
for path in os.environ["CELL_GDS"].split():
    library.read(path)
allowed_empty = os.environ["GDS_ALLOW_EMPTY"].split()
missing = []
empty = []
for cell in list(layout.each_cell()):
    if cell.name not in masters:
        continue
    source = library.cell(cell.name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
    elif any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in allowed_empty):
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"no GDS for {len(missing)} cells, such as {', '.join(missing[:5])}")

# pins on the drawn datatype
# The DEF's pin shapes come on the pin datatype, and the deck reads metal on
# the drawn one, so each pin shape is copied there too.
pin_datatype = int(os.environ["PIN_DATATYPE"])
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == pin_datatype:
        drawn = layout.layer(info.layer, 0)
        for shape in top.shapes(index).each():
            if not shape.is_text():
                top.shapes(drawn).insert(shape)
                copied += 1

layout.write(os.environ["OUTPUT_GDS"])
print(f"cells {layout.cells()}, empty by permission: {' '.join(sorted(set(empty))) or 'none'}, pin shapes copied {copied}")
