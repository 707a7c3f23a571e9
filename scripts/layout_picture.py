# Layout picture

import os
import re
import sys

import klayout.db as kdb
import klayout.lay as lay

if len(sys.argv) < 3:
    sys.exit("usage: $PYTHON_EXE scripts/layout_picture.py LAYOUT.def|LAYOUT.gds PICTURE.png [WIDTH]")
path, picture = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000
env = os.environ

# Read a DEF over the LEFs by absolute path, or a GDS as it is
options = kdb.LoadLayoutOptions()
if path.endswith(".def"):
    technology = kdb.Technology()
    technology.load(env["KLAYOUT_TECH"])
    options = technology.load_layout_options
    options.lefdef_config.map_file = env["KLAYOUT_MAP"]
    options.lefdef_config.lef_files = [env["TECH_LEF"], env["CELL_LEF"], env["SRAM_LEF"]]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.instance_property_name = "name"
source = kdb.Layout()
source.read(path, options)
top = source.top_cell()
print("read %s: %d instances in %s" % (path, top.child_instances(), top.name), flush=True)

# Take each cell's footprint from its LEF, since the DEF reader keeps the abstracts empty
sizes = {}
for lef in (env["CELL_LEF"], env["SRAM_LEF"]):
    with open(lef) as handle:
        text = handle.read()
    for name, width_um, height_um in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
        sizes[name] = kdb.Box(0, 0, int(round(float(width_um) / source.dbu)), int(round(float(height_um) / source.dbu)))

# Copy the die, the cell boxes, the SRAMs and the top-level wires to a picture of plain shapes
picture_layout = kdb.Layout()
picture_layout.dbu = source.dbu
canvas = picture_layout.create_cell(top.name)
die_layer = picture_layout.layer(1, 0)
cell_layer = picture_layout.layer(2, 0)
sram_layer = picture_layout.layer(3, 0)
wire_layer = picture_layout.layer(4, 0)
spare_layer = picture_layout.layer(5, 0)
reset_layer = picture_layout.layer(6, 0)
outline = source.find_layer(189, 4)
if outline is not None:
    canvas.shapes(die_layer).insert(top.shapes(outline))
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA") or name.startswith("sg13g2_fill"):
        continue
    # Mark the spare cells and the reset trees' buffers, which a DEF names
    instance_name = str(instance.property("name") or "")
    if name == env["SRAM_MASTER"]:
        layer = sram_layer
    elif instance_name.startswith("spare_"):
        layer = spare_layer
    elif instance_name.startswith("reset_"):
        layer = reset_layer
    else:
        layer = cell_layer
    box = sizes[name].transformed(instance.trans) if name in sizes else instance.bbox()
    canvas.shapes(layer).insert(box)
for number in (10, 30, 50, 67):
    index = source.find_layer(number, 0)
    if index is not None:
        canvas.shapes(wire_layer).insert(top.shapes(index))


# Draw each kind in its own colour
def show(view, index, fill, frame, pattern):
    info = picture_layout.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)


print("picture shapes: %d cells, %d SRAMs, %d spare cells, %d reset tree buffers"
      % (canvas.shapes(cell_layer).size(), canvas.shapes(sram_layer).size(), canvas.shapes(spare_layer).size(),
         canvas.shapes(reset_layer).size()), flush=True)
view = lay.LayoutView()
view.show_layout(picture_layout, False)
view.clear_layers()
show(view, wire_layer, 0xd09040, 0xd09040, 1)
show(view, cell_layer, 0x2050b0, 0x2050b0, 0)
show(view, sram_layer, 0xe0c040, 0x806010, 0)
show(view, reset_layer, 0x20a040, 0x20a040, 0)
show(view, spare_layer, 0xe02020, 0xe02020, 0)
show(view, die_layer, 0x000000, 0x000000, 1)
view.set_config("grid-visible", "false")
view.set_config("background-color", "#ffffff")

# Draw the whole die at the asked width
view.max_hier()
view.zoom_fit()
box = view.box()
height = int(round(width * box.height() / box.width()))
view.save_image(picture, width, height)
print("wrote %s (%d x %d px)" % (picture, width, height))
