# Synthesis cell counts

import json
import re
import sys

stat_path, report_path = sys.argv[1], sys.argv[2]
with open(stat_path) as handle:
    stat = json.load(handle)
counts = stat["design"]["num_cells_by_type"]

# Sort cells into groups
groups = {"macros": 0, "buffers": 0, "ties": 0, "flip-flops": 0, "clock gates": 0, "other logic": 0}
for cell, count in counts.items():
    if cell.startswith("RM_IHPSG13"):
        groups["macros"] += count
    elif re.match(r"sg13g2_buf_\d+$", cell):
        groups["buffers"] += count
    elif cell in ("sg13g2_tiehi", "sg13g2_tielo"):
        groups["ties"] += count
    elif re.match(r"sg13g2_s?df", cell):
        groups["flip-flops"] += count
    elif "lgcp" in cell:
        groups["clock gates"] += count
    else:
        groups["other logic"] += count
logic = groups["flip-flops"] + groups["clock gates"] + groups["other logic"]
cells = logic + groups["buffers"] + groups["ties"]

lines = ["Synthesis of %s" % next(iter(stat["modules"])).lstrip("\\"), ""]
lines += ["%-38s %10d" % (name, value) for name, value in groups.items()]
lines += ["", "%-38s %10d" % ("standard cells", cells),
          "%-38s %10d" % ("logic cells (buffers and ties aside)", logic),
          "%-38s %12.1f um2" % ("area with macros", stat["design"]["area"]),
          "%-38s %12.1f um2" % ("sequential area", stat["design"].get("sequential_area", 0.0))]
text = "\n".join(lines) + "\n"
with open(report_path, "w") as handle:
    handle.write(text)
print(text, end="")
print("STAGE synth: %d logic cells, %d flip-flops" % (logic, groups["flip-flops"]))
