# Spare cell groups

import math
import os
import re
import sys

import numpy
import odb
from openroad import Design, Tech

# Groups are added for coverage while a cell lies farther than this below the limit (um), because the detailed
# placer still moves the logic round the groups
COVERAGE_MARGIN = 20.0
GRID_MIN_CELLS = 20
# Largest distance from a group to the nearest register (um), below the 200 um in which a clock and a reset leaf
# must lie
REGISTER_REACH = 150.0
# The kit's Liberty sets default_max_fanout 8, which holds for a tie cell too
TIE_FANOUT = 8
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tie)")


def setting(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit("spares: setting %s is missing" % name)
    return value


if len(sys.argv) != 4:
    sys.exit("usage: openroad -python -exit flow/spares.py INPUT.odb OUTPUT.odb SPARE_FILE.tsv")
input_db, output_db, spare_file = sys.argv[1:4]
pitch = float(setting("SPARE_PITCH"))
limit = float(setting("SPARE_MAX_DISTANCE"))
group_spec = []
for item in setting("SPARE_GROUP").split():
    match = re.fullmatch(r"(\w+):(\d+)", item)
    if not match:
        sys.exit("spares: SPARE_GROUP entry '%s' is not MASTER:COUNT" % item)
    group_spec.append((match.group(1), int(match.group(2))))
channel_x = [float(value) for value in setting("SPARE_CHANNEL_X").split()]

tech = Tech()
design = Design(tech)
design.readDb(input_db)
block = design.getBlock()
db = design.getDb()
dbu = block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def to_dbu(value):
    return int(round(value * dbu))


def centre(box):
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


masters = {}
for name in [name for name, count in group_spec] + [setting("SPARE_TIE")]:
    masters[name] = db.findMaster(name)
    if masters[name] is None:
        sys.exit("spares: no master %s" % name)
tie_master = masters[setting("SPARE_TIE")]
tie_output = [term for term in tie_master.getMTerms() if term.getIoType() == "OUTPUT"]
if len(tie_output) != 1:
    sys.exit("spares: %s has no single output" % tie_master.getName())
if any(plain(inst.getName()).startswith("spare_") for inst in block.getInsts()):
    sys.exit("spares: the database already holds spare cells")

# Read the fence plan
boxes = {}
with open(setting("FENCE_FILE")) as handle:
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "box" and len(fields) == 7:
            boxes.setdefault(fields[1], []).append(tuple(int(value) for value in fields[3:7]))
        elif fields[0] != "member" or len(fields) != 3:
            sys.exit("spares: fence plan: unparsed line '%s'" % line.rstrip())
channels = sorted(name for name in boxes if re.fullmatch(r"channel_\d+", name))
if not channels or "under" not in boxes:
    sys.exit("spares: the fence plan has no pin channels or no strip under the column")

# Collect the rows by height
rows = list(block.getRows())
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
row_spans = {}
row_orient = {}
for row in rows:
    box = row.getBBox()
    row_spans.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    row_orient[box.yMin()] = row.getOrient()
row_origin_x = {row.getBBox().yMin(): row.getOrigin()[0] for row in rows}
row_ys = sorted(row_spans)

# Collect what a spare may not cover: fixed cells, SRAMs with their halo, hard blockages and the slice sites
halo = to_dbu(float(setting("SRAM_HALO")))
obstacles = {y: [] for y in row_ys}


def block_out(x0, y0, x1, y1):
    for y in row_ys:
        if y < y1 and y + row_height > y0:
            obstacles[y].append((x0, x1))


keepout = []
for inst in block.getInsts():
    if not inst.isFixed():
        continue
    box = inst.getBBox()
    if inst.getMaster().getName() == setting("SRAM_MASTER"):
        keepout.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    else:
        block_out(box.xMin(), box.yMin(), box.xMax(), box.yMax())
for blockage in block.getBlockages():
    if not blockage.isSoft():
        box = blockage.getBBox()
        keepout.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for box in keepout:
    block_out(*box)
slices = 0
with open(setting("SLICE_FILE")) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header[:8] != ["instance", "array", "stage", "bit", "x_um", "y_um", "orient", "master"]:
        sys.exit("spares: slice file: unexpected header %s" % " ".join(header))
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        master = db.findMaster(fields[7]) if len(fields) == 8 else None
        if master is None:
            sys.exit("spares: slice file: unparsed line '%s'" % line.rstrip())
        x, y = to_dbu(float(fields[4])), to_dbu(float(fields[5]))
        block_out(x, y, x + master.getWidth(), y + master.getHeight())
        slices += 1
print("obstacles: fixed cells, SRAM halos of %.2f um, hard blockages and %d slice sites" % (halo / dbu, slices))


# Free stretches of a row, less the excluded boxes and limited to the allowed box
free_cache = {}


def row_free(y):
    if y not in free_cache:
        spans = []
        for start, end in row_spans[y]:
            cursor = start
            for x0, x1 in sorted(obstacles[y]):
                if x1 <= cursor or x0 >= end:
                    continue
                if x0 > cursor:
                    spans.append((cursor, x0))
                cursor = max(cursor, x1)
            if cursor < end:
                spans.append((cursor, end))
        free_cache[y] = spans
    return free_cache[y]


def free_spans(y, excluded, allowed):
    spans = row_free(y)
    if allowed:
        x0, y0, x1, y1 = allowed
        if y < y0 or y + row_height > y1:
            return []
        spans = intersect(spans, [(x0, x1)])
    for x0, y0, x1, y1 in excluded:
        if y < y1 and y + row_height > y0:
            spans = [piece for start, end in spans for piece in ((start, min(end, x0)), (max(start, x1), end))
                     if piece[0] < piece[1]]
    return spans


def intersect(first, second):
    spans = []
    for a0, a1 in first:
        for b0, b1 in second:
            if max(a0, b0) < min(a1, b1):
                spans.append((max(a0, b0), min(a1, b1)))
    return spans


# Split a group over two rows, widest cell first into the shorter row
def pack(cells):
    lanes = [[], []]
    widths = [0, 0]
    for key, master in sorted(cells, key=lambda cell: -cell[1].getWidth()):
        lane = 0 if widths[0] <= widths[1] else 1
        lanes[lane].append((key, master))
        widths[lane] += master.getWidth()
    return lanes, max(widths)


# Find the free window of two adjacent rows nearest to the target
def find_window(target_x, target_y, width, excluded, allowed):
    best = None
    for y in sorted(row_ys, key=lambda y: abs(y + row_height - target_y)):
        lower_bound = abs(y + row_height - target_y)
        if best is not None and lower_bound >= best[0]:
            break
        if y + row_height not in row_spans:
            continue
        spans = intersect(free_spans(y, excluded, allowed), free_spans(y + row_height, excluded, allowed))
        for start, end in spans:
            origin = row_origin_x[y]
            low = origin + -(-(start - origin) // site_width) * site_width
            high = origin + ((end - width - origin) // site_width) * site_width
            if high < low:
                continue
            wanted = origin + int(round((target_x - width / 2.0 - origin) / site_width)) * site_width
            x = min(max(wanted, low), high)
            cost = abs(x + width / 2.0 - target_x) + lower_bound
            if best is None or cost < best[0]:
                best = (cost, x, y)
    return best


# Move a point to within reach of the nearest register
# A spare flip-flop needs a clock leaf and a reset leaf nearby, and those stand beside registers. Port buffers and
# repeaters can lie farther from any register than a group reaches.
def near_register(x, y):
    distance = numpy.abs(registers[:, 0] - x) + numpy.abs(registers[:, 1] - y)
    nearest = int(distance.argmin())
    if distance[nearest] <= register_reach:
        return x, y
    share = (distance[nearest] - register_reach) / distance[nearest]
    return x + (registers[nearest, 0] - x) * share, y + (registers[nearest, 1] - y) * share


# Create, tie and place one group
spare_records = []
spare_points = []
group_kinds = {}


def add_group(kind, target_x, target_y, excluded=(), allowed=None, fence=None):
    if kind != "channel":
        target_x, target_y = near_register(target_x, target_y)
    number = len(group_kinds)
    prefix = "spare_g%02d_" % number
    cells = []
    counts = {}
    for name, count in group_spec:
        function = re.sub(r"^sg13g2_|_\d+$", "", name)
        for _ in range(count):
            key = "%s%s_%d" % (prefix, function, counts.get(function, 0))
            counts[function] = counts.get(function, 0) + 1
            cells.append((key, masters[name]))
    inputs = sum(1 for key, master in cells for term in master.getMTerms()
                 if term.getIoType() == "INPUT" and term.getSigType() not in ("POWER", "GROUND"))
    ties = int(math.ceil(inputs / float(TIE_FANOUT)))
    cells += [("%stie_%d" % (prefix, index), tie_master) for index in range(ties)]
    lanes, width = pack(cells)
    window = find_window(target_x, target_y, width, excluded, allowed)
    if window is None:
        sys.exit("spares: no free window of %.2f um in two rows for group %d near (%.1f, %.1f)"
                 % (width / dbu, number, target_x / dbu, target_y / dbu))
    cost, x0, y0 = window
    group_kinds[number] = kind
    region_group = block.findGroup(fence) if fence else None

    # Place the cells side by side from the left of the window
    insts = {}
    for lane, members in enumerate(lanes):
        y = y0 + lane * row_height
        x = x0
        for key, master in members:
            inst = odb.dbInst_create(block, master, key)
            if inst is None:
                sys.exit("spares: cannot create %s" % key)
            inst.setOrient(row_orient[y])
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            if region_group is not None:
                region_group.addInst(inst)
            obstacles[y].append((x, x + master.getWidth()))
            free_cache.pop(y, None)
            insts[key] = inst
            x += master.getWidth()

    # Tie every input low, at most TIE_FANOUT loads a tie cell
    loads = [iterm for key, master in cells if master is not tie_master for iterm in insts[key].getITerms()
             if iterm.getMTerm().getIoType() == "INPUT" and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    for index in range(ties):
        net = odb.dbNet_create(block, "%stie_net_%d" % (prefix, index))
        insts["%stie_%d" % (prefix, index)].findITerm(tie_output[0].getName()).connect(net)
        for iterm in loads[index * TIE_FANOUT:(index + 1) * TIE_FANOUT]:
            iterm.connect(net)
        net.setDoNotTouch(True)

    # Keep the gates and ties as they are; a flop stays touchable, because the clock tree builder stops on it
    # Their supplies are connected first, since global_connect passes over a dont_touch instance.
    for key, master in cells:
        inst = insts[key]
        for iterm in inst.getITerms():
            supply = iterm.getMTerm().getSigType()
            if supply in ("POWER", "GROUND"):
                iterm.connect(supply_nets[supply])
        if not master.getName().startswith("sg13g2_sdf"):
            inst.setDoNotTouch(True)
        x, y = inst.getLocation()
        spare_records.append((key, number, master.getName(), x, y, inst.getOrient()))
        if master is not tie_master:
            spare_points.append((number, centre(inst.getBBox())))
    print("group %2d %-8s at (%7.2f, %7.2f), %.1f um from its target, %d cells with %d ties"
          % (number, kind, x0 / dbu, y0 / dbu, cost / dbu, len(cells), ties), flush=True)
    return number


# Find the supply nets
supply_nets = {}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") and net.isSpecial():
        if net.getSigType() in supply_nets:
            sys.exit("spares: more than one %s net" % net.getSigType().lower())
        supply_nets[net.getSigType()] = net
if set(supply_nets) != {"POWER", "GROUND"}:
    sys.exit("spares: the supply nets were not found")

# Collect the logic and the points that later cells will fill
logic = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or PHYSICAL.match(master.getName()) or plain(inst.getName()).startswith("spare_"):
        continue
    logic.append((plain(inst.getName()), centre(inst.getBBox())))
registers = numpy.array([centre(inst.getBBox()) for inst in block.getInsts()
                         if re.match(r"sg13g2_s?df", inst.getMaster().getName())
                         and not plain(inst.getName()).startswith("spare_")], dtype=float)
if not len(registers):
    sys.exit("spares: no register in the design")
register_reach = to_dbu(REGISTER_REACH)


# Move a cell that global placement left on an SRAM, a blockage or off the rows to the nearest row, as the
# legalizer will
def open_spans(y):
    spans = row_spans[y]
    for x0, y0, x1, y1 in keepout:
        if y < y1 and y + row_height > y0:
            spans = [piece for start, end in spans for piece in ((start, min(end, x0)), (max(start, x1), end))
                     if piece[0] < piece[1]]
    return spans


open_rows = {y: open_spans(y) for y in row_ys}
moved = 0
for index, (name, (x, y)) in enumerate(logic):
    below = [row_y for row_y in row_ys if row_y <= y < row_y + row_height]
    if below and any(start <= x <= end for start, end in open_rows[below[0]]):
        continue
    nearest = min((abs(min(max(x, start), end) - x) + abs(row_y + row_height / 2.0 - y),
                   min(max(x, start), end), row_y + row_height / 2.0)
                  for row_y in row_ys for start, end in open_rows[row_y])
    logic[index] = (name, nearest[1:])
    moved += 1
print("logic cells: %d, of which %d off the rows are taken at the nearest row" % (len(logic), moved))

# Cover every row of the pin channels as well as the cells where global placement left them, because the detailed
# placer spreads the channel cells along their fences
expected = []
for name in channels:
    for x0, y0, x1, y1 in boxes[name]:
        for y in row_ys:
            if y >= y0 and y + row_height <= y1:
                for x in range(x0, x1, to_dbu(10.0)):
                    expected.append(("%s row %.2f" % (name, y / dbu), (x + to_dbu(1.0), y + row_height / 2.0)))
print("points to cover beside the logic: %d in the pin channels" % len(expected))

# Give each pin channel its own groups along its centre
for name in channels:
    for x0, y0, x1, y1 in boxes[name]:
        for offset in channel_x:
            add_group("channel", block.getCoreArea().xMin() + to_dbu(offset), (y0 + y1) / 2.0, allowed=(x0, y0, x1, y1),
                      fence="fence_" + name)

# Lay a staggered grid over the logic outside the pin channels
# The groups stand on alternate points of a square grid, so that the diamonds of their Manhattan reach tile the core
# and every cell is at most one step from the nearest point. The step is SPARE_PITCH, cut to the reach with its
# margin. Each point with logic nearest to it gets a group, moved into the box of that logic.
core = block.getCoreArea()
step = float(to_dbu(min(pitch, limit - COVERAGE_MARGIN)))
origin_x, origin_y = core.xMin() + step / 2.0, core.yMin()
channel_boxes = [box for name in channels for box in boxes[name]]
tiles = {}
for name, (x, y) in logic:
    if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in channel_boxes):
        continue
    across, up = (x - origin_x) / step, (y - origin_y) / step
    key = (int(round((across + up) / 2.0)), int(round((across - up) / 2.0)))
    tiles.setdefault(key, []).append((x, y))
for rising, falling in sorted(tiles, key=lambda key: (key[0] - key[1], key[0] + key[1])):
    members = tiles[(rising, falling)]
    if len(members) < GRID_MIN_CELLS:
        continue
    x = origin_x + (rising + falling) * step
    y = origin_y + (rising - falling) * step
    x = min(max(x, min(point[0] for point in members)), max(point[0] for point in members))
    y = min(max(y, min(point[1] for point in members)), max(point[1] for point in members))
    add_group("grid", x, y, excluded=channel_boxes)


# Distance from each point to the nearest spare, Manhattan between centres
def distances(points):
    spares = numpy.array([point for number, point in spare_points], dtype=float)
    result = numpy.empty(len(points))
    for start in range(0, len(points), 2000):
        chunk = numpy.array([point for name, point in points[start:start + 2000]], dtype=float)
        result[start:start + len(chunk)] = (numpy.abs(chunk[:, None, 0] - spares[None, :, 0])
                                            + numpy.abs(chunk[:, None, 1] - spares[None, :, 1])).min(axis=1)
    return result


# Add groups where points are still too far, each where it covers the most of them
targets = logic + expected
reach = to_dbu(limit - COVERAGE_MARGIN)
for attempt in range(200):
    far = distances(targets)
    worst = int(far.argmax())
    if far[worst] <= reach:
        break
    uncovered = numpy.array([point for (name, point), distance in zip(targets, far) if distance > reach], dtype=float)
    candidates = [near_register(cx, cy) for cx, cy in uncovered[::max(1, len(uncovered) // 1000)]]
    counts = [(numpy.abs(uncovered[:, 0] - cx) + numpy.abs(uncovered[:, 1] - cy) <= 0.9 * reach).sum()
              for cx, cy in candidates]
    x, y = candidates[int(numpy.argmax(counts))]
    inside = [name for name in channels for box in boxes[name] if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    print("coverage: %d points beyond %.0f um, the worst %s at %.1f um"
          % (len(uncovered), reach / dbu, targets[worst][0], far[worst] / dbu))
    if inside:
        box = next(box for box in boxes[inside[0]] if box[0] <= x <= box[2] and box[1] <= y <= box[3])
        add_group("coverage", x, y, allowed=box, fence="fence_" + inside[0])
    else:
        add_group("coverage", x, y, excluded=channel_boxes)
else:
    sys.exit("spares: coverage still short after 200 added groups")

# Record the spares
with open(spare_file, "w") as handle:
    handle.write("instance\tgroup\tmaster\tx_um\ty_um\torient\n")
    for key, number, master, x, y, orient in spare_records:
        handle.write("%s\t%d\t%s\t%.3f\t%.3f\t%s\n" % (key, number, master, x / dbu, y / dbu, orient))

# Summarize
kinds = ("channel", "grid", "coverage")
counts = {}
for key, number, master, x, y, orient in spare_records:
    counts[master] = counts.get(master, 0) + 1
spares = sum(count for master, count in counts.items() if masters[master] is not tie_master)
share = 100.0 * spares / len(logic)
cell_far = distances(logic)
point_far = distances(expected)
print("groups: %d (%s)" % (len(group_kinds), ", ".join("%d %s" % (list(group_kinds.values()).count(kind), kind)
                                                       for kind in kinds)))
for master in sorted(counts):
    print("  %-18s %5d" % (master, counts[master]))
print("spare cells: %d gates and flip-flops with %d ties, %d in all" % (spares, len(spare_records) - spares,
                                                                      len(spare_records)))
print("share: %.2f%% of %d logic cells (%.2f%% with the ties)" % (share, len(logic),
                                                                  100.0 * len(spare_records) / len(logic)))
print("largest distance to a spare: %.1f um from %s, %.1f um from a channel row, limit %.0f um"
      % (cell_far.max() / dbu, logic[int(cell_far.argmax())][0], point_far.max() / dbu, limit))
if not 1.0 <= share <= 2.0:
    sys.exit("spares: share %.2f%% outside 1 to 2%%" % share)
print("STAGE spares: %d groups, %d cells, record in %s" % (len(group_kinds), len(spare_records), spare_file))
design.writeDb(output_db)
