# Die outline from the scan-mapped netlist

import json
import os
import re
import sys

from openroad import Design, Tech

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78


def grid(value, step, offset=0.0):
    return offset + round((value - offset) / step) * step


def core_l_area(width, height, notch_x, notch_y, margin):
    core_width, core_height = width - 2 * margin, height - 2 * margin
    return core_width * core_height - (width - notch_x) * (height - notch_y)


def main():
    env = os.environ
    target = float(env["TARGET_UTIL"])
    aspect = float(env["DIE_ASPECT"])
    notch_fx, notch_fy = float(env["NOTCH_X"]), float(env["NOTCH_Y"])
    margin = float(env["CORE_MARGIN"])
    out_path = sys.argv[2]

    # Sum the cell and macro areas
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    cell_area = macro_area = 0.0
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
            cells += 1
    need = (cell_area + macro_area) / target
    print("cells %d, cell area %.0f um2, macro area %.0f um2, core L area needed %.0f um2"
          % (cells, cell_area, macro_area, need))

    # Grow the die row by row until the core L holds the target
    rows = int((need / aspect) ** 0.5 / ROW_HEIGHT)
    while True:
        height = rows * ROW_HEIGHT + 2 * margin
        width = grid(aspect * height - 2 * margin, SITE_WIDTH) + 2 * margin
        notch_x = grid(notch_fx * width - margin, SITE_WIDTH, margin) + margin
        notch_y = grid(notch_fy * height - margin, ROW_HEIGHT, margin) + margin
        area = core_l_area(width, height, notch_x, notch_y, margin)
        if area >= need:
            break
        rows += 1

    def snap(value):
        return round(value, 3)

    die = [(0, 0), (width, 0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0, height)]
    core = [(margin, margin), (width - margin, margin), (width - margin, notch_y - margin),
            (notch_x - margin, notch_y - margin), (notch_x - margin, height - margin), (margin, height - margin)]
    outline = {
        "design": block.getName(),
        "die_width_um": snap(width),
        "die_height_um": snap(height),
        "notch_x_um": snap(notch_x),
        "notch_y_um": snap(notch_y),
        "margin_um": margin,
        "core_rows": rows,
        "die_polygon_um": [[snap(x), snap(y)] for x, y in die],
        "core_polygon_um": [[snap(x), snap(y)] for x, y in core],
        "die_area_um2": round(width * height - (width - notch_x) * (height - notch_y)),
        "core_area_um2": round(area),
        "sized_from": {
            "cell_area_um2": round(cell_area),
            "macro_area_um2": round(macro_area),
            "cells": cells,
            "target_utilization": target,
            "utilization": round((cell_area + macro_area) / area, 4),
        },
    }
    text = json.dumps(outline, indent=2)
    text = re.sub(r"\[\s+([-\d.]+),\s+([-\d.]+)\s+\]", r"[\1, \2]", text)
    with open(out_path, "w") as handle:
        handle.write(text + "\n")
    print("die %.2f x %.2f um, notch from (%.2f, %.2f), core L %.0f um2, utilization %.1f%%"
          % (width, height, notch_x, notch_y, area, 100 * (cell_area + macro_area) / area))
    print("outline written to %s" % out_path)


main()
