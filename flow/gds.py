# GDS from the final DEF

import os
import sys

import klayout.db as kdb

env = os.environ
def_file, gds_file = sys.argv[1], sys.argv[2]
design = env["DESIGN"]

# Read the DEF with the kit's layer map and the LEFs by absolute path
# The kit's technology file names its LEFs relative to the DEF's folder, and a DEF read from elsewhere would then
# lose its vias with only a warning.
technology = kdb.Technology()
technology.load(env["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.map_file = env["KLAYOUT_MAP"]
options.lefdef_config.lef_files = [env["TECH_LEF"], env["CELL_LEF"], env["SRAM_LEF"]]
options.lefdef_config.read_lef_with_def = False
layout = kdb.Layout()
layout.read(def_file, options)
top = layout.cell(design)
print("read %s: %d instances in %s" % (def_file, top.child_instances(), design), flush=True)

# Empty the abstracts, keeping the vias, and read the cells' layout over them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in (env["CELL_GDS"], env["SRAM_GDS"]):
    layout.read(path)
    print("merged %s" % path, flush=True)

# Copy the design's tree alone
stream = kdb.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)
top_cell = stream.cell(design)
empty = [stream.cell(index).name for index in top_cell.each_child_cell() if stream.cell(index).is_empty()]
orphans = [cell.name for cell in stream.each_cell() if cell.name != design and cell.parent_cells() == 0]
if empty or orphans:
    for name in empty:
        print("ERROR: cell %s has no layout" % name)
    for name in orphans:
        print("ERROR: cell %s is placed nowhere" % name)
    sys.exit(1)

# Write without time stamps, so that the same database gives the same bytes
options = kdb.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
stream.write(gds_file, options)

# Count the instances
masters = {}
for instance in stream.cell(design).each_inst():
    name = instance.cell.name
    masters[name] = masters.get(name, 0) + (instance.size() if instance.is_regular_array() else 1)
cells = sum(count for name, count in masters.items() if not name.startswith("VIA_"))
print("STAGE gds: %s, %d cell instances of %d masters" % (gds_file, cells,
                                                       len([name for name in masters if not name.startswith("VIA_")])))
