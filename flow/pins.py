# Pin placement

import fnmatch
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

# Pin groups: edge, name patterns in order, centre along the edge as a fraction of its free span
GROUPS = [
    ("notch", ["s_axis_tvalid", "s_axis_tuser", "s_axis_tlast", "s_axis_tdata*"], None),
    ("left", ["m_axis_tvalid", "m_axis_tuser", "m_axis_tlast", "m_axis_tdata*"], None),
    ("bottom", ["apb_*"], 0.22),
    ("bottom", ["pclk", "presetn", "clk", "rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"], 0.43),
    ("bottom", ["bist_*"], 0.68),
]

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


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


width, height = to_dbu(outline["die_width_um"]), to_dbu(outline["die_height_um"])
notch_x, notch_y = to_dbu(outline["notch_x_um"]), to_dbu(outline["notch_y_um"])
margin = to_dbu(outline["margin_um"])
tracks = int(env["PIN_PITCH_TRACKS"])
length = to_dbu(float(env["PIN_LENGTH"]))
horizontal = db_tech.findLayer(env["PIN_LAYER_H"])
vertical = db_tech.findLayer(env["PIN_LAYER_V"])
h_pitch = horizontal.getPitchY() or horizontal.getPitch()
v_pitch = vertical.getPitchX() or vertical.getPitch()

# Find the lowest SRAM, whose bottom bounds the output pins
srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == env["SRAM_MASTER"]]
column_bottom = min(inst.getBBox().yMin() for inst in srams) if srams else height

# Free span of each edge, from low to high
spans = {
    "bottom": (margin, width - margin),
    "left": (margin, column_bottom - margin),
    "notch": (notch_y + margin, notch_y + (height - notch_y) // 3),
}

# Sort the ports into groups
signals = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
taken = set()
placements = []
for edge, patterns, centre in GROUPS:
    members = []
    for pattern in patterns:
        found = sorted((term for term in signals if fnmatch.fnmatchcase(term.getName(), pattern)
                        and term.getName() not in taken), key=lambda term: bit_key(term.getName()))
        if not found:
            sys.exit("pin pattern %s matches no port" % pattern)
        if edge != "bottom" and len(found) > 1:
            found.reverse()
        members += found
        taken.update(term.getName() for term in found)
    placements.append((edge, members, centre))
left_over = [term.getName() for term in signals if term.getName() not in taken]
if left_over:
    sys.exit("ports without a pin group: %s" % " ".join(left_over))

# Place each group at an even pitch
for edge, members, centre in placements:
    low, high = spans[edge]
    pitch = tracks * (v_pitch if edge == "bottom" else h_pitch)
    span = (len(members) - 1) * pitch
    middle = (low + high) // 2 if centre is None else low + int(centre * (high - low))
    start = max(low, min(high - span, middle - span // 2))
    if start + span > high:
        sys.exit("%d pins do not fit on the %s edge" % (len(members), edge))
    if edge == "bottom":
        start = (start // v_pitch) * v_pitch
    else:
        start = (start // h_pitch) * h_pitch + span
    for index, term in enumerate(members):
        pin = odb.dbBPin_create(term)
        if edge == "bottom":
            x = start + index * pitch
            half = vertical.getWidth() // 2
            odb.dbBox_create(pin, vertical, x - half, 0, x + half, length)
        else:
            y = start - index * pitch
            half = horizontal.getWidth() // 2
            x0 = 0 if edge == "left" else notch_x - length
            odb.dbBox_create(pin, horizontal, x0, y - half, x0 + length, y + half)
        pin.setPlacementStatus("FIRM")
    first, last = members[0].getName(), members[-1].getName()
    if edge == "bottom":
        where = "x %.2f to %.2f um" % (start / dbu, (start + span) / dbu)
    else:
        where = "y %.2f down to %.2f um" % (start / dbu, (start - span) / dbu)
    print("%-6s edge: %3d pins from %s to %s, %s, pitch %.2f um" % (edge, len(members), first, last, where,
                                                                   pitch / dbu))

print("STAGE pins: %d pins placed" % len(signals))
design.writeDb(output_db)
