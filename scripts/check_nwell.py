# NWell clearance of a filled placement

import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET

# Usage: check_nwell.py DATABASE_OR_GDS WORK_DIR
database, work = sys.argv[1], sys.argv[2]
shutil.rmtree(work, ignore_errors=True)
os.makedirs(work)
env = dict(os.environ)
design = env.get("DESIGN", "ditso_rgbir")
def_file = os.path.join(work, "filled.def")
gds_file = os.path.join(work, "filled.gds")


def run(command, log, extra=None):
    with open(os.path.join(work, log), "w") as out:
        status = subprocess.call(command, stdout=out, stderr=subprocess.STDOUT, env=dict(env, **(extra or {})))
    if status:
        sys.exit("FAIL check_nwell: %s exited %d, see %s" % (command[0], status, os.path.join(work, log)))


# Fill the rows and stream the copy, unless given a GDS
if database.endswith(".gds"):
    gds_file = database
else:
    print("check_nwell: filling and streaming %s" % database, flush=True)
    run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/nwell_fill.tcl"], "fill.log",
        {"INPUT_DB": database, "OUTPUT_DEF": def_file})
    run([env["GDS_PYTHON"], "flow/gds.py", def_file, gds_file], "gds.log")
# Run the deck's NWell table
print("check_nwell: running the deck's NWell table on %s" % gds_file, flush=True)
deck = os.path.join(env["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")
run([env["GDS_PYTHON"], deck, "--path=" + gds_file, "--topcell=" + design, "--table=nwell", "--run_dir=" + work,
     "--run_mode=deep"], "drc.log")
# Measure the SRAMs' NWell against the rows' NWell
# A deck that reads part of the die at a time can see the two as different nets, so the clearance of rule NW.b1
# (1.8 um) is held whatever the nets.
import klayout.db as kdb

layout = kdb.Layout()
layout.read(gds_file)
top = layout.cell(design)
nwell = layout.layer(31, 0)
sram_nwell, row_nwell = kdb.Region(), kdb.Region()
for instance in top.each_inst():
    shapes = kdb.Region(instance.cell.begin_shapes_rec(nwell))
    shapes.transform(instance.cplx_trans)
    if instance.cell.name == env["SRAM_MASTER"]:
        sram_nwell += shapes
    elif not instance.cell.name.startswith("VIA"):
        row_nwell += shapes
sram_nwell.merge()
row_nwell.merge()
clearance = sram_nwell.separation_check(row_nwell, int(round(1.8 / layout.dbu)))
print("check_nwell: %d SRAM NWell polygons, %d row NWell polygons, %d places under 1.8 um"
      % (sram_nwell.count(), row_nwell.count(), clearance.count()))
close = [pair.bbox() for pair in clearance.each()]
if close:
    print("FAIL clearance: %d places where a row cell's NWell is under 1.8 um from an SRAM's NWell" % len(close))
    for box in close[:20]:
        print("  (%.2f, %.2f) to (%.2f, %.2f)" % (box.left * layout.dbu, box.bottom * layout.dbu,
                                                 box.right * layout.dbu, box.top * layout.dbu))

# Read the deck's report
reports = [name for name in os.listdir(work) if name.endswith(".lyrdb")]
if len(reports) != 1:
    sys.exit("FAIL check_nwell: expected one report in %s, found %d" % (work, len(reports)))
root = ET.parse(os.path.join(work, reports[0])).getroot()
categories = [item.findtext("name") for item in root.find("categories")]
if not any(name and "NW" in name for name in categories):
    sys.exit("FAIL check_nwell: the report names no NWell rule, so the table did not run")
markers = {}
for item in root.find("items"):
    category = (item.findtext("category") or "").strip("'")
    values = [value.text for value in item.find("values")]
    markers.setdefault(category, []).append(values[0] if values else "")
if not markers and not close:
    print("check_nwell: %s has no NWell marker (%d rules run) and no SRAM clearance under 1.8 um" % (database,
                                                                                                   len(categories)))
    sys.exit(0)
for category, places in sorted(markers.items()):
    print("FAIL %s: %d markers" % (category, len(places)))
    for place in places[:20]:
        print("  " + place[:160])
sys.exit(1)
