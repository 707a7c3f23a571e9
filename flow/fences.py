# Placement fences

import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
input_db, output_tsv = sys.argv[1], sys.argv[2]
tech = Tech()
design = Design(tech)
design.readDb(input_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(float(value) * dbu))


# Find the column, its channels and the inner corner
srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == env["SRAM_MASTER"]),
               key=lambda inst: -inst.getBBox().yMin())
if len(srams) % 2 or not srams:
    sys.exit("fences: expected SRAM pairs, found %d SRAMs" % len(srams))
core = block.getCoreArea()
points = list(block.getCoreAreaPolygon().getPoints())
halo = um(env["SRAM_HALO"])
column_right = max(inst.getBBox().xMax() for inst in srams)
inner = [point for point in points if point.getX() not in (core.xMin(), core.xMax())
         and point.getY() not in (core.yMin(), core.yMax())]
if not inner:
    sys.exit("fences: the core is not L-shaped")
corner_x, corner_y = inner[0].getX(), inner[0].getY()
rows = sorted(block.getRows(), key=lambda row: row.getBBox().yMin())
row_height = rows[0].getSite().getHeight()
site_width = rows[0].getSite().getWidth()


def snap_rows(low, high):
    starts = [row.getBBox().yMin() for row in rows if row.getBBox().yMin() >= low and row.getBBox().yMax() <= high]
    return min(starts), max(starts) + row_height


# Name the fences
# Channel k holds the cells that serve only the SRAMs of pair k. The spine fence holds the rest of the line
# buffers, above the inner corner and clear of the pixel input pins on the notch's edge.
boxes = []
macro_fence = {}
for index in range(0, len(srams), 2):
    upper, lower = srams[index], srams[index + 1]
    low, high = snap_rows(lower.getBBox().yMax() + halo, upper.getBBox().yMin() - halo)
    boxes.append(("channel_%d" % (index // 2), core.xMin(), low, column_right, high))
    macro_fence[upper.getName()] = len(boxes) - 1
    macro_fence[lower.getName()] = len(boxes) - 1
# The spine fence is an L round the window array, which slices.py has fixed in the spine
window = [inst.getBBox() for inst in block.getInsts()
          if inst.isFixed() and re.match(r"u_(linebuf\.window|datapath\.u_window\.columns)\[", inst.getName().replace("\\", ""))]
if not window:
    sys.exit("fences: the window array is not placed")
window_left = min(box.xMin() for box in window) - um(env["SPINE_FENCE_MARGIN"]) // 4
window_left -= (window_left - core.xMin()) % site_width
window_top = max(box.yMax() for box in window)
spine_right = corner_x - um(env["SPINE_FENCE_MARGIN"])
spine_right -= (spine_right - core.xMin()) % site_width
spine_low, spine_high = snap_rows(srams[-1].getBBox().yMin() + halo, core.yMax())
upper_low, _ = snap_rows(window_top + um(env["SPINE_FENCE_LIFT"]), core.yMax())
boxes.append(("spine", column_right, spine_low, spine_right, spine_high))
spine = len(boxes) - 1
parts = {name: [(x0, y0, x1, y1)] for name, x0, y0, x1, y1 in boxes}
parts["spine"] = [(column_right, spine_low, window_left, spine_high), (window_left, upper_low, spine_right, spine_high)]

# Label the registers, clock gates and SRAMs by the fence they belong to
# A line-buffer register that slices.py has already fixed outside the spine stays out of every fence.
buffer_fence = {}
for inst in srams:
    match = re.search(r"g_buffer\[(\d+)\]", inst.getName().replace("\\", ""))
    buffer_fence[match.group(1)] = macro_fence[inst.getName()]
OUTSIDE = 1 << len(boxes)


def inside(inst, index):
    x, y = inst.getLocation()
    return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in parts[boxes[index][0]])


def endpoint_label(inst):
    master = inst.getMaster()
    name = inst.getName().replace("\\", "")
    if master.isBlock():
        return 1 << macro_fence[inst.getName()]
    match = re.match(r"u_linebuf\.g_buffer\[(\d+)\]\.u_ram\.", name)
    if match:
        return 1 << buffer_fence[match.group(1)]
    if name.startswith("u_linebuf.") and not (inst.isFixed() and not inside(inst, spine)):
        return 1 << spine
    return OUTSIDE


def is_endpoint(inst):
    master = inst.getMaster()
    return master.isBlock() or master.isSequential() or "lgcp" in master.getName()


# Give every other cell the union of the labels of what it drives
labels = {}


def label_of(start):
    stack = [(start, False)]
    while stack:
        inst, expanded = stack.pop()
        key = inst.getId()
        if key in labels and not expanded:
            continue
        loads = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if not iterm.isOutputSignal() or net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            loads.extend(other.getInst() for other in net.getITerms() if other.isInputSignal())
            if net.getBTerms():
                loads.append(None)
        if not expanded:
            labels[key] = OUTSIDE
            stack.append((inst, True))
            stack.extend((load, False) for load in loads
                         if load is not None and not is_endpoint(load) and load.getId() not in labels)
            continue
        value = 0
        for load in loads:
            if load is None:
                value |= OUTSIDE
            elif is_endpoint(load):
                value |= endpoint_label(load)
            else:
                value |= labels.get(load.getId(), OUTSIDE)
        labels[key] = value or OUTSIDE
    return labels[start.getId()]


# Assign the members
members = [[] for _ in boxes]
areas = [0.0] * len(boxes)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    value = endpoint_label(inst) if is_endpoint(inst) else label_of(inst)
    if value & OUTSIDE or bin(value).count("1") != 1:
        continue
    index = value.bit_length() - 1
    if inst.isFixed() and not inside(inst, index):
        continue
    members[index].append(inst.getName())
    areas[index] += master.getWidth() * master.getHeight() / dbu / dbu

# Report each fence's fill
failures = []
for (name, x0, y0, x1, y1), names, area in zip(boxes, members, areas):
    box_area = sum((right - left) * (top - bottom) for left, bottom, right, top in parts[name]) / dbu / dbu
    print("fence %-10s %s: %6d cells, %9.0f um2, %.1f%% of the fence"
          % (name, " ".join("(%.2f, %.2f) to (%.2f, %.2f)" % (left / dbu, bottom / dbu, right / dbu, top / dbu)
                            for left, bottom, right, top in parts[name]), len(names), area, 100.0 * area / box_area))
    if not names:
        failures.append("fence %s has no members" % name)
    if area > float(env["FENCE_MAX_FILL"]) * box_area:
        failures.append("fence %s is over %s full" % (name, env["FENCE_MAX_FILL"]))
for message in failures:
    print("FAIL fences: " + message)
if failures:
    sys.exit(1)

# Write the plan for global placement
# The strip under the column is listed too, because the first placement pass keeps every cell out of it.
column_bottom = srams[-1].getBBox().yMin()
under = (core.xMin(), core.yMin(), column_right, column_bottom - halo)
with open(output_tsv, "w") as out:
    for (name, *_), names in zip(boxes, members):
        kind = "spine" if name == "spine" else "channel"
        for left, bottom, right, top in parts[name]:
            out.write("box\t%s\t%s\t%d\t%d\t%d\t%d\n" % (name, kind, left, bottom, right, top))
        for inst_name in names:
            out.write("member\t%s\t%s\n" % (name, inst_name))
    out.write("box\tunder\tunder\t%d\t%d\t%d\t%d\n" % under)
print("STAGE fences: %d fences planned in %s" % (len(boxes), output_tsv))
