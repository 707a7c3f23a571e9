# Bit-sliced register placement

import os
import re
import sys

import odb
from openroad import Design, Tech

DIVIDER_W = 28
SUM_KINDS = (("x", 12, 14), ("y", 12, 14), ("xx", 22, 24), ("xy", 22, 24))
CHANNELS = ("red", "green", "blue")


# The sliding sums of green keep a history one bit wider than those of red and blue
def sum_members(channel, kind, column_width):
    scope = r"u_datapath\.u_regression\."
    history_width = column_width if CHANNELS[channel] == "green" else column_width - 1
    return [
        (scope + r"column_%s\[(\d+)\]_reg" % kind,
         lambda index, lane=channel, width=column_width: (0, index % width) if index // width == lane else None),
        (scope + r"g_channel\[%d\]\.u_sum_%s\.history\[(\d+)\]_reg" % (channel, kind),
         lambda index, width=history_width: (index // width + 1, index % width)),
        (scope + r"g_channel\[%d\]\.u_sum_%s\.difference\[(\d+)\]_reg" % (channel, kind),
         lambda index: (6, index)),
        (scope + r"g_channel\[%d\]\.u_sum_%s\.sum\[(\d+)\]_reg" % (channel, kind),
         lambda index: (7, index)),
    ]


# Arrays: name, origin relative to the inner corner of the L (um), rows per bit, stage pitch (um),
# members as (name pattern with the flat index, index to (stage, bit)). A quotient bit keeps the row of its
# final significance, because the quotient shifts up by one bit in every stage.
ARRAYS = [
    ("window", (-190.0, -160.0), 1, 21.6, [
        (r"u_linebuf\.window\[(\d+)\]_reg", lambda index: (0, (6 - index // 12) * 12 + index % 12)),
        (r"u_datapath\.u_window\.columns\[(\d+)\]_reg", lambda index: (index // 84 + 1, index % 84)),
    ]),
    ("divider", (-600.0, -560.0), 2, 52.8, [
        (r"u_datapath\.u_divider\.remainder\[(\d+)\]_reg",
         lambda index: (10 - index // DIVIDER_W, index % DIVIDER_W)),
        (r"u_datapath\.u_divider\.divisor\[(\d+)\]_reg",
         lambda index: (10 - index // DIVIDER_W, index % DIVIDER_W)),
        (r"u_datapath\.u_divider\.quotient\[(\d+)\]_reg",
         lambda index: (10 - index // 10, index % 10 + index // 10)),
    ]),
]
top = -40.0
for kind, column_width, sum_width in SUM_KINDS:
    bottom = top - sum_width * 3.78
    for channel in range(3):
        ARRAYS.append(("sum_%s_%s" % (kind, CHANNELS[channel]), (40.0 + channel * 200.0, bottom), 1, 24.0,
                       sum_members(channel, kind, column_width)))
    top = bottom - 15.0

CAPTURE = r"u_linebuf\.g_buffer\[(\d+)\]\.u_ram\.capture\[(\d+)\]_reg"

env = os.environ
input_db, output_db, slice_file = sys.argv[1], sys.argv[2], sys.argv[3]
tech = Tech()
design = Design(tech)
design.readDb(input_db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def to_dbu(value):
    return int(round(value * dbu))


instances = {plain(inst.getName()): inst for inst in block.getInsts()}
rows = sorted(block.getRows(), key=lambda row: (row.getOrigin()[1], row.getOrigin()[0]))
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
occupied = {}
sites = []
failures = []


def row_at(y):
    return [row for row in rows if row.getOrigin()[1] == y]


def place(inst, x, y, array, stage, bit):
    master = inst.getMaster()
    candidates = [row for row in row_at(y) if row.getBBox().xMin() <= x and x + master.getWidth() <= row.getBBox().xMax()]
    if not candidates:
        failures.append("%s: no row at (%.2f, %.2f)" % (inst.getName(), x / dbu, y / dbu))
        return
    row = candidates[0]
    x = row.getOrigin()[0] + ((x - row.getOrigin()[0]) // site_width) * site_width
    for start, end, other in occupied.get(y, []):
        if x < end and start < x + master.getWidth():
            failures.append("%s overlaps %s" % (plain(inst.getName()), other))
            return
    occupied.setdefault(y, []).append((x, x + master.getWidth(), plain(inst.getName())))
    inst.setOrient(row.getOrient())
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    sites.append((plain(inst.getName()), array, stage, bit, x, y, row.getOrient(), inst.getMaster().getName()))


def first_row_beyond(edge, downward):
    starts = sorted({row.getOrigin()[1] for row in rows})
    if downward:
        return max(y for y in starts if y + row_height <= edge)
    return min(y for y in starts if y >= edge)


# Capture registers under the SRAM data pins
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == env["SRAM_MASTER"]]
halo = to_dbu(float(env["SRAM_HALO"]))
captured = 0
capture_master = design.getDb().findMaster(env["CAPTURE_MASTER"])
if capture_master is None:
    sys.exit("no master %s for the capture registers" % env["CAPTURE_MASTER"])
for sram in srams:
    box = sram.getBBox()
    pins_down = sram.getOrient() == "R0"
    edge = box.yMin() - halo if pins_down else box.yMax() + halo
    near = first_row_beyond(edge, pins_down)
    far = near - row_height if pins_down else near + row_height
    for iterm in sram.getITerms():
        match = re.match(r"A_DOUT\[(\d+)\]$", iterm.getMTerm().getName())
        if not match or iterm.getNet() is None:
            continue
        bit = int(match.group(1))
        loads = [other for other in iterm.getNet().getITerms() if other.getInst().getName() != sram.getName()]
        flops = [other.getInst() for other in loads if other.getMTerm().getName() == "D"]
        names = [re.match(CAPTURE, plain(inst.getName())) for inst in flops]
        if len(flops) != 1 or not names[0] or int(names[0].group(2)) != bit:
            failures.append("%s/A_DOUT[%d] does not drive exactly one capture register" % (sram.getName(), bit))
            continue
        pin_box = iterm.getBBox()
        centre = (pin_box.xMin() + pin_box.xMax()) // 2
        flop = flops[0]
        # The capture register drives its read data across the channel to the logic: the stronger size keeps the
        # load of that wire (up to 380 fF in run S2) under its drive's capacitance limit, with no repeater beside it
        if flop.getMaster().getName() != capture_master.getName():
            flop.swapMaster(capture_master)
        place(flop, centre - flop.getMaster().getWidth() // 2, near if bit % 2 == 0 else far,
              "capture_%s" % names[0].group(1), 0, bit)
        captured += 1
print("capture registers: %d placed under the data pins of %d SRAMs" % (captured, len(srams)))

# Bit-sliced arrays from the inner corner of the L
core = block.getCoreArea()
points = list(block.getCoreAreaPolygon().getPoints())
inner = [point for point in points if point.getX() not in (core.xMin(), core.xMax())
         and point.getY() not in (core.yMin(), core.yMax())]
if not inner:
    sys.exit("the core is not L-shaped")
corner_x, corner_y = inner[0].getX(), inner[0].getY()
for name, origin, pitch_rows, stage_pitch, members in ARRAYS:
    found = {}
    for pattern, decode in members:
        hits = 0
        for inst_name, inst in instances.items():
            match = re.fullmatch(pattern, inst_name)
            if not match:
                continue
            slot = decode(int(match.group(1)))
            if slot is None:
                continue
            found[inst_name] = (inst, slot)
            hits += 1
        if not hits:
            failures.append("array %s: pattern %s matches no register" % (name, pattern))
    x0 = corner_x + to_dbu(origin[0])
    y0 = first_row_beyond(corner_y + to_dbu(origin[1]), False)
    stage_members = {}
    for inst, (stage, bit) in found.values():
        stage_members.setdefault((stage, bit), []).append(inst)
    for (stage, bit), insts in sorted(stage_members.items()):
        x = x0 + to_dbu(stage * stage_pitch)
        for inst in sorted(insts, key=lambda inst: inst.getName()):
            place(inst, x, y0 + bit * pitch_rows * row_height, name, stage, bit)
            x += inst.getMaster().getWidth()
    bits = 1 + max(bit for stage, bit in stage_members) if stage_members else 0
    stages = 1 + max(stage for stage, bit in stage_members) if stage_members else 0
    print("array %-14s %4d registers, %2d stages of %2d bits" % (name, len(found), stages, bits))

# Check that every direct stage-to-stage connection stays on its row
row_of = {site[0]: site[5] for site in sites}
crossed = 0
for name, y in row_of.items():
    inst = instances[name]
    net = inst.findITerm("D").getNet()
    if net is None:
        continue
    for iterm in net.getITerms():
        source = plain(iterm.getInst().getName())
        if iterm.isOutputSignal() and source in row_of and row_of[source] != y:
            crossed += 1
            if crossed <= 5:
                failures.append("%s feeds %s across rows" % (source, name))
if crossed > 5:
    failures.append("%d direct connections cross rows in all" % crossed)

for message in failures:
    print("FAIL slices: " + message)
if failures:
    sys.exit(1)

# Record the scripted sites for the later comparison
with open(slice_file, "w") as handle:
    handle.write("instance\tarray\tstage\tbit\tx_um\ty_um\torient\tmaster\n")
    for name, array, stage, bit, x, y, orient, master in sites:
        handle.write("%s\t%s\t%d\t%d\t%.3f\t%.3f\t%s\t%s\n" % (name, array, stage, bit, x / dbu, y / dbu, orient,
                                                         master))
print("STAGE slices: %d registers fixed, sites in %s" % (len(sites), slice_file))
design.writeDb(output_db)
