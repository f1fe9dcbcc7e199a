import os
import re
import sys

import klayout.db as db


def words(name):
    return os.environ.get(name, "").split()


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


# {macro: (width, height)} of every macro in the LEF files
def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as lef:
            text = lef.read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            found = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            sizes[macro] = (float(found.group(1)), float(found.group(2))) if found else None
    return sizes


technology = db.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
config = options.lefdef_config

# The technology file names its LEF relative to the DEF's folder, so every LEF is given by its full
# path. Without the technology LEF every via of the routing would be dropped with only a warning.
lef_files = [os.path.abspath(path) for path in words("TECH_LEF") + words("SC_LEF") + words("ADDITIONAL_LEFS")]
config.lef_files = lef_files
config.read_lef_with_def = False

design = os.environ["DESIGN_NAME"]
layout = db.Layout()
layout.read(os.environ["DEF_FILE"], options)
top = layout.cell(design)
if top is None:
    fail(f"the DEF holds no cell {design}")

# cell layouts
libraries = []
for path in words("GDS_FILES"):
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        fail(f"{path} has a unit of {library.dbu} um, the DEF's is {layout.dbu} um")
    libraries.append(library)

# Only the macros named here may stay without a layout, each by its exact name and only if no GDS
# holds it. Their cells keep the LEF outline on the boundary layer and nothing else.
empty = set(words("GDS_EMPTY_MACROS"))
sizes = macro_sizes(lef_files)
boundary = layout.layer(100, 0)

instances = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in sizes:
        instances[name] = instances.get(name, 0) + instance.cell_inst.size()

filled = 0
missing = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name not in sizes:
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is not None:
        if cell.name in empty:
            fail(f"{cell.name} is listed as having no layout, but a GDS holds it")
        cell.clear()
        cell.copy_tree(source)
        cell.ghost_cell = False
        filled += 1
    elif cell.name in empty:
        if sizes[cell.name] is None:
            fail(f"{cell.name} has no SIZE in the LEF files")
        cell.clear()
        cell.ghost_cell = False
        width, height = sizes[cell.name]
        cell.shapes(boundary).insert(db.DBox(0, 0, width, height))
        print(f"stream: {cell.name} has no layout, {instances.get(cell.name, 0)} instances drawn as their outline only")
    else:
        missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout in any GDS: {' '.join(sorted(missing)[:10])}")

others = [cell.name for cell in layout.top_cells() if cell.name != design]
if others:
    fail(f"cells outside the design's top: {' '.join(others[:10])}")

# without a time stamp, an unchanged layout streams to an unchanged file
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(os.environ["GDS_FILE"], save)
print(f"stream: {filled} cells from the kit's GDS, {sum(instances.values())} instances, written to {os.environ['GDS_FILE']}")
