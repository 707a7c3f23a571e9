# SRAM column

import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
input_db, output_db = sys.argv[1], sys.argv[2]

tech = Tech()
design = Design(tech)
design.readDb(input_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
grid = block.getDataBase().getTech().getManufacturingGrid()


def to_dbu(value):
    return int(round(value * dbu))


# Find the SRAMs by master
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == env["SRAM_MASTER"]),
               key=lambda inst: inst.getName())
if not srams:
    sys.exit("no instance of %s" % env["SRAM_MASTER"])
print("found %d SRAMs: %s" % (len(srams), ", ".join(inst.getName() for inst in srams)))

core = block.getCoreArea()
channel, back_gap, halo = (to_dbu(float(env[name])) for name in ("SRAM_CHANNEL", "SRAM_BACK_GAP", "SRAM_HALO"))
height = srams[0].getMaster().getHeight()
width = srams[0].getMaster().getWidth()

# Stack facing pairs from the top-left corner of the core
top = core.yMax()
for index, inst in enumerate(srams):
    if index % 2 == 0:
        inst.setOrient("R0")
        inst.setLocation(core.xMin(), top - height)
    else:
        inst.setOrient("MX")
        inst.setLocation(core.xMin(), top - height - channel - height)
        top -= 2 * height + channel + back_gap
column_bottom = min(inst.getBBox().yMin() for inst in srams)
print("column %.2f um tall, %.2f um above the core's bottom edge"
      % ((core.yMax() - column_bottom) / dbu, (column_bottom - core.yMin()) / dbu))

# Check the placement
points = list(block.getCoreAreaPolygon().getPoints())
inner = [point for point in points if point.getX() not in (core.xMin(), core.xMax())
         and point.getY() not in (core.yMin(), core.yMax())]
notch_x, notch_y = (inner[0].getX(), inner[0].getY()) if inner else (core.xMax(), core.yMax())
failures = []
for inst in srams:
    box = inst.getBBox()
    name = inst.getName()
    if inst.getOrient() not in ("R0", "MX"):
        failures.append("%s has orientation %s" % (name, inst.getOrient()))
    if any(value % grid for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())):
        failures.append("%s is off the manufacturing grid" % name)
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() \
            or box.yMax() > core.yMax() or (box.xMax() > notch_x and box.yMax() > notch_y):
        failures.append("%s lies outside the core" % name)
    for other in srams:
        other_box = other.getBBox()
        if other.getName() > name and min(box.xMax(), other_box.xMax()) > max(box.xMin(), other_box.xMin()) \
                and min(box.yMax(), other_box.yMax()) > max(box.yMin(), other_box.yMin()):
            failures.append("%s overlaps %s" % (name, other.getName()))
for message in failures:
    print("FAIL macro placement: " + message)
if failures:
    sys.exit(1)
for inst in srams:
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    print("%-40s %-3s (%.2f, %.2f) to (%.2f, %.2f)" % (inst.getName(), inst.getOrient(), box.xMin() / dbu,
                                                       box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))

# Cut the rows under the SRAMs and their halo
design.evalTclString("cut_rows -halo_width_x %g -halo_width_y %g" % (halo / dbu, halo / dbu))

# Block the back gaps
# The channels get fences of their own in the fences stage, which keep every cell that does not serve the pair out.
rows = sorted((row.getBBox() for row in block.getRows()), key=lambda box: box.yMin())
right = core.xMin() + width
for upper, lower in zip(srams[0::2], srams[1::2]):
    low, high = lower.getBBox().yMax(), upper.getBBox().yMin()
    inside = sorted({box.yMin() for box in rows if box.yMin() >= low and box.yMax() <= high and box.xMin() < right})
    if len(inside) < 5:
        sys.exit("channel between %s and %s has only %d rows" % (upper.getName(), lower.getName(), len(inside)))
    print("channel %.2f to %.2f um: %d rows" % (low / dbu, high / dbu, len(inside)))
for above, below in zip(srams[1::2], srams[2::2]):
    odb.dbBlockage_create(block, core.xMin(), below.getBBox().yMax(), right, above.getBBox().yMin())

# Clear a back gap under the lowest SRAM
# Sign-off's DRC replaces each SRAM by a copy that keeps only the NWell near the cells' NWell, with no tap. Along
# the lowest SRAM's back edge, 2.41 um above the rows below, that copy kept the 260 NWell strips of the bit array,
# each then a net of its own, and the deck's NWell table reported NW.b1 in the 258 gaps of 1.66 um between them
# (run S2). The rows under that edge are cut back to the column's right edge and its halo, and the band is blocked.
bottom = srams[-1].getBBox().yMin()
band = bottom - back_gap
edge = right + halo
for row in list(block.getRows()):
    box = row.getBBox()
    if box.yMax() <= band or box.yMin() >= bottom or box.xMin() >= edge:
        continue
    site = row.getSite()
    start = edge + (-(edge - box.xMin()) % site.getWidth())
    sites = (box.xMax() - start) // site.getWidth()
    name, orient = row.getName(), row.getOrient()
    odb.dbRow_destroy(row)
    if sites > 0:
        odb.dbRow_create(block, name, site, start, box.yMin(), orient, "HORIZONTAL", sites, site.getWidth())
    print("row %s at %.2f um cut back to start at %.2f um" % (name, box.yMin() / dbu, start / dbu))
odb.dbBlockage_create(block, core.xMin(), band, edge, bottom)

print("STAGE macros: %d SRAMs placed in R0 and MX" % len(srams))
design.writeDb(output_db)
