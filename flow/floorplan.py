# L-shaped floorplan

import json
import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
input_db, output_db = sys.argv[1], sys.argv[2]
with open(env["OUTLINE_FILE"]) as handle:
    outline = json.load(handle)

tech = Tech()
design = Design(tech)
design.readDb(input_db)
block = design.getBlock()
db_tech = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()


def to_dbu(value):
    return int(round(value * dbu))


def polygon(points):
    return odb.Polygon(odb.Points([odb.Point(to_dbu(x), to_dbu(y)) for x, y in points]))


# Check the outline against the netlist
if outline["design"] != block.getName():
    sys.exit("outline %s is for %s, not %s" % (env["OUTLINE_FILE"], outline["design"], block.getName()))
width, height = outline["die_width_um"], outline["die_height_um"]
notch_x, notch_y = outline["notch_x_um"], outline["notch_y_um"]
margin = outline["margin_um"]

# Set the die and core polygons
block.setDieArea(polygon(outline["die_polygon_um"]))
block.setCoreArea(polygon(outline["core_polygon_um"]))

# Create rows inside the core L only
site = None
for lib in block.getDataBase().getLibs():
    site = site or lib.findSite(env["SITE"])
if site is None:
    sys.exit("site %s not found" % env["SITE"])
site_width, row_height = site.getWidth(), site.getHeight()
for row in list(block.getRows()):
    odb.dbRow_destroy(row)
core_x0, core_y0 = to_dbu(margin), to_dbu(margin)
core_x1, core_y1 = to_dbu(width - margin), to_dbu(height - margin)
arm_x1, arm_y1 = to_dbu(notch_x - margin), to_dbu(notch_y - margin)
rows = (core_y1 - core_y0) // row_height
for index in range(rows):
    y = core_y0 + index * row_height
    right = core_x1 if y + row_height <= arm_y1 else arm_x1
    sites = (right - core_x0) // site_width
    orient = "R0" if index % 2 == 0 else "MX"
    odb.dbRow_create(block, "ROW_%d" % index, site, core_x0, y, orient, "HORIZONTAL", sites, site_width)
print("created %d rows, %d of them across the full width" % (rows, sum(
    1 for index in range(rows) if core_y0 + (index + 1) * row_height <= arm_y1)))

# Create routing tracks on the cells' grid
for grid in list(block.getTrackGrids()):
    odb.dbTrackGrid_destroy(grid)
for name, x_pitch, y_pitch in ((layer.split(":")[0], float(layer.split(":")[1]), float(layer.split(":")[2]))
                               for layer in env["TRACKS"].split()):
    layer = db_tech.findLayer(name)
    grid = odb.dbTrackGrid_create(block, layer)
    x_step, y_step = to_dbu(x_pitch), to_dbu(y_pitch)
    grid.addGridPatternX(0, to_dbu(width) // x_step + 1, x_step)
    grid.addGridPatternY(0, to_dbu(height) // y_step + 1, y_step)

# Keep cells out of the notch. OpenDB obstructs every layer over it already, as it lies outside the die polygon.
odb.dbBlockage_create(block, arm_x1, arm_y1, to_dbu(width), to_dbu(height))
covered = {item.getBBox().getTechLayer().getName() for item in block.getObstructions()
           if item.getBBox().xMin() <= to_dbu(notch_x) and item.getBBox().yMin() <= to_dbu(notch_y)}
missing = set(env["NOTCH_OBSTRUCTION_LAYERS"].split()) - covered
if missing:
    sys.exit("no obstruction over the notch on %s" % " ".join(sorted(missing)))

# Report utilization over the L
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts()) / dbu / dbu
core_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows()) / dbu / dbu
print("die %.2f x %.2f um, notch x >= %.2f, y >= %.2f, margin %.2f um" % (width, height, notch_x, notch_y, margin))
print("STAGE floorplan: core L %.0f um2, cells and macros %.0f um2, utilization %.1f%%"
      % (core_area, cell_area, 100 * cell_area / core_area))

design.writeDb(output_db)
