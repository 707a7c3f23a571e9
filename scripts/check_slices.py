# Sliced register check

import os
import sys

import odb
from openroad import Design, Tech


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: openroad -python -exit scripts/check_slices.py ROUTED.odb|ROUTED.def [SLICES.tsv]")
    path = sys.argv[1]
    slice_file = sys.argv[2] if len(sys.argv) > 2 else os.path.join(os.path.dirname(path), "slices.tsv")

    # Read the layout
    tech = Tech()
    design = Design(tech)
    if path.endswith(".def"):
        env = os.environ
        for lef in (env["TECH_LEF"], env["CELL_LEF"], env["SRAM_LEF"]):
            odb.read_lef(design.getDb(), lef)
        odb.read_def(design.getDb().getTech(), path)
    else:
        design.readDb(path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    print("read %s: %d instances; sites from %s" % (path, len(instances), slice_file), flush=True)

    # Compare every scripted site
    passed = 0
    failed = 0
    with open(slice_file) as handle:
        header = next(handle).rstrip("\n").split("\t")
        for line in handle:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            name = row["instance"]
            wanted = (int(round(float(row["x_um"]) * dbu)), int(round(float(row["y_um"]) * dbu)))
            inst = instances.get(name)
            if inst is None:
                problem = "missing"
            else:
                location = tuple(inst.getLocation())
                problems = []
                if location != wanted:
                    problems.append("at (%.3f, %.3f), scripted (%.3f, %.3f)"
                                    % (location[0] / dbu, location[1] / dbu, wanted[0] / dbu, wanted[1] / dbu))
                if inst.getOrient() != row["orient"]:
                    problems.append("orientation %s, scripted %s" % (inst.getOrient(), row["orient"]))
                if "master" not in row:
                    problems.append("no scripted size in the site file")
                elif inst.getMaster().getName() != row["master"]:
                    problems.append("size %s, scripted %s" % (inst.getMaster().getName(), row["master"]))
                if not inst.isFixed():
                    problems.append("status %s, not fixed" % inst.getPlacementStatus())
                problem = ", ".join(problems)
            if problem:
                failed += 1
                print("FAIL %s (%s stage %s bit %s): %s" % (name, row["array"], row["stage"], row["bit"], problem))
            else:
                passed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


sys.exit(main())
