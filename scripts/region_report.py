# Region utilization and congestion report

import os
import re
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) < 3:
    sys.exit("usage: openroad -python -exit scripts/region_report.py ROUTED.odb REPORT [GLOBAL_ROUTE.log]")
path, report_path = sys.argv[1], sys.argv[2]
log_path = sys.argv[3] if len(sys.argv) > 3 else None
env = os.environ
adjustments = dict((item.split(":")[0], float(item.split(":")[1])) for item in env.get("GRT_ADJUSTMENTS", "").split())

tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
print("read %s" % path, flush=True)


def um(value):
    return value / dbu


# Find the column, its channels and the inner corner of the L
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == env["SRAM_MASTER"]),
               key=lambda inst: -inst.getBBox().yMin())
column_right = max(inst.getBBox().xMax() for inst in srams)
column_bottom = min(inst.getBBox().yMin() for inst in srams)
channels = [(srams[index + 1].getBBox().yMax(), srams[index].getBBox().yMin()) for index in range(0, len(srams), 2)]
core = block.getCoreArea()
inner = [point for point in block.getCoreAreaPolygon().getPoints()
         if point.getX() not in (core.xMin(), core.xMax()) and point.getY() not in (core.yMin(), core.yMax())][0]
inner_x, inner_y = inner.getX(), inner.getY()


def region(x, y):
    if x < column_right:
        if y < column_bottom:
            return "left strip below the column"
        if any(bottom <= y < top for bottom, top in channels):
            return "pin channels"
        return "column"
    if x < inner_x and y >= column_bottom:
        return "spine"
    return "bottom arm"


names = ["bottom arm", "spine", "pin channels", "left strip below the column", "column"]

# Sum cell and row area by region, fill and macros aside
cell_area = dict((name, 0.0) for name in names)
cell_count = dict((name, 0) for name in names)
row_area = dict((name, 0.0) for name in names)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.isFiller() or master.getName().startswith("sg13g2_fill"):
        continue
    box = inst.getBBox()
    name = region((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)
    cell_area[name] += um(box.getDX()) * um(box.getDY())
    cell_count[name] += 1
site_width = None
for row in block.getRows():
    box = row.getBBox()
    site_width = row.getSite().getWidth()
    for x in range(box.xMin(), box.xMax(), 48 * site_width):
        end = min(x + 48 * site_width, box.xMax())
        name = region((x + end) // 2, (box.yMin() + box.yMax()) // 2)
        row_area[name] += um(end - x) * um(box.dy())

# Count the global-route demand of each tile from the guides
grid = block.getGCellGrid()
xs = sorted(grid.getGridX()) if grid is not None else []
ys = sorted(grid.getGridY()) if grid is not None else []
layers = [layer for layer in block.getTech().getLayers()
          if layer.getType() == "ROUTING" and re.fullmatch(r"Metal[2-5]", layer.getName())]
demand = {}
guides = 0
if xs and ys:
    import bisect
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for guide in net.getGuides():
            box = guide.getBox()
            layer = guide.getLayer().getName()
            guides += 1
            first_x = bisect.bisect_right(xs, box.xMin()) - 1
            last_x = bisect.bisect_left(xs, box.xMax()) - 1
            first_y = bisect.bisect_right(ys, box.yMin()) - 1
            last_y = bisect.bisect_left(ys, box.yMax()) - 1
            for column in range(max(first_x, 0), max(last_x, first_x) + 1):
                for row in range(max(first_y, 0), max(last_y, first_y) + 1):
                    key = (column, row, layer)
                    demand[key] = demand.get(key, 0) + 1
print("%d guides counted" % guides, flush=True)


def capacity(column, row, layer):
    width = xs[column + 1] - xs[column] if column + 1 < len(xs) else xs[1] - xs[0]
    height = ys[row + 1] - ys[row] if row + 1 < len(ys) else ys[1] - ys[0]
    horizontal = layer.getDirection() == "HORIZONTAL"
    tracks = height / (0.42 * dbu) if horizontal else width / (0.48 * dbu)
    return max(tracks * (1.0 - adjustments.get(layer.getName(), 0.0)), 1.0)


# Rank the tiles near the channel mouths, where the channels open into the spine
mouth_reach = 60 * dbu
tiles = []
for (column, row, name), count in demand.items():
    x, y = xs[column], ys[row]
    near = [index for index, (bottom, top) in enumerate(channels)
            if abs(x - column_right) <= mouth_reach and bottom - mouth_reach <= y <= top + mouth_reach]
    if not near:
        continue
    layer = block.getTech().findLayer(name)
    tiles.append((count / capacity(column, row, layer), count, capacity(column, row, layer), name, um(x), um(y), near[0]))
tiles.sort(reverse=True)

# Read the router's own overflow table
overflow_lines = []
if log_path and os.path.exists(log_path):
    with open(log_path) as handle:
        lines = handle.read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Layer") and "Resource" in line]
    if starts:
        start = starts[-1]
        end = start
        while end < len(lines) and not lines[end].startswith("Total"):
            end += 1
        overflow_lines = lines[start:end + 1]
    overflow_lines += [line for line in lines if "Final number of vias" in line or "Final usage 3D" in line
                       or re.search(r"Total (wire length|overflow)", line)]

# Write the report
with open(report_path, "w") as handle:
    handle.write("Regions of %s\n\n" % os.path.basename(path))
    handle.write("Column right edge %.2f um, column bottom %.2f um, inner corner (%.2f, %.2f) um\n\n"
                 % (um(column_right), um(column_bottom), um(inner_x), um(inner_y)))
    handle.write("%-30s %8s %12s %12s %8s\n" % ("region", "cells", "cell um2", "row um2", "util"))
    for name in names:
        if not row_area[name] and not cell_count[name]:
            continue
        share = 100 * cell_area[name] / row_area[name] if row_area[name] else 0.0
        handle.write("%-30s %8d %12.0f %12.0f %7.1f%%\n" % (name, cell_count[name], cell_area[name], row_area[name], share))
    total_cells = sum(cell_area.values())
    total_rows = sum(row_area.values())
    handle.write("%-30s %8d %12.0f %12.0f %7.1f%%\n\n" % ("all", sum(cell_count.values()), total_cells, total_rows,
                                                          100 * total_cells / total_rows))
    handle.write("Global route overflow, as the router reported it\n")
    handle.write("\n".join(overflow_lines) + "\n\n" if overflow_lines else "no router log given\n\n")
    handle.write("Most used tiles within 60 um of a channel mouth\n")
    handle.write("A tile's guides include the pin access of every net with a pin in it, so the ratio of guides to the\n"
                 "tracks left after adjustment ranks the tiles and can exceed 1 where the router found room.\n")
    handle.write("%7s %6s %7s %-7s %9s %9s %8s\n" % ("ratio", "guides", "tracks", "layer", "x um", "y um", "channel"))
    for ratio, count, tracks, name, x, y, channel in tiles[:20]:
        handle.write("%7.2f %6d %7.1f %-7s %9.2f %9.2f %8d\n" % (ratio, count, tracks, name, x, y, channel))
print("region report written to %s" % report_path)
