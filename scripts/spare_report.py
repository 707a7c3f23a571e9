# Spare cell report

import re
import sys
import traceback

from openroad import Design, Tech

LIMIT = 200.0
SHARE = (1.0, 2.0)
# The kit's Liberty sets default_max_fanout 8
FANOUT = 8
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tie|tap)")
REPEATER = re.compile(r"sg13g2_(buf|inv)_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
CAPTURE = re.compile(r"u_linebuf\.g_buffer\[\d+\]\.u_ram\.capture\[\d+\]_reg")
FLOP_INPUTS = ("D", "SCD", "SCE", "CLK", "RESET_B")
RESULTS = {"PASS": 0, "FAIL": []}


def report(passed, name, detail):
    if passed:
        RESULTS["PASS"] += 1
    else:
        RESULTS["FAIL"].append(name)
    print("%s %-18s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2.0, (box.yMin() + box.yMax()) / 2.0)


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else centre(iterm.getInst())


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.getMTerm().getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND")]


def driver_of(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 and not list(net.getBTerms()) else None


def loads_of(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]


def is_register(inst):
    if inst.getMaster().isBlock():
        return False
    return inst.getMaster().isSequential() or re.match(r"sg13g2_s?df", inst.getMaster().getName()) is not None


# Nets reached from a net through buffers and inverters, and through clock gates if asked
def repeater_cone(start, through_gates=False):
    seen = {}
    pending = [start]
    while pending:
        net = pending.pop()
        if net is None or net.getId() in seen:
            continue
        seen[net.getId()] = net
        for iterm in loads_of(net):
            master = iterm.getInst().getMaster().getName()
            if REPEATER.match(master) or through_gates and CLOCK_GATE.match(master) and iterm.getMTerm().getName() == "CLK":
                pending.extend(output_nets(iterm.getInst()))
    return list(seen.values())


def clock_leaves(block, port):
    term = block.findBTerm(port)
    if term is None or term.getNet() is None:
        return None
    leaves = []
    # A leaf behind a clock gate counts, since a spare flip-flop that joins a gated bank takes the bank's clock
    for net in repeater_cone(term.getNet(), through_gates=True):
        driver = driver_of(net)
        if driver is None or not REPEATER.match(driver.getInst().getMaster().getName()):
            continue
        loads = loads_of(net)
        if any(iterm.getMTerm().getSigType() == "CLOCK" or iterm.getMTerm().getName() == "CLK"
               for iterm in loads if is_register(iterm.getInst()) or CLOCK_GATE.match(iterm.getInst().getMaster().getName())):
            leaves.append(net)
    return leaves


# The reset root is the net after the test-mode bypass: of the nets a few gates past the second stage, the one whose
# buffer and inverter tree reaches the most register reset pins
def reset_leaves(block, synchronizer):
    stage = block.findInst(synchronizer + ".stage2_reg")
    if stage is None or stage.findITerm("Q") is None or stage.findITerm("Q").getNet() is None:
        return None, None
    frontier = [stage.findITerm("Q").getNet()]
    candidates = []
    for depth in range(3):
        following = []
        for net in frontier:
            for iterm in loads_of(net):
                inst = iterm.getInst()
                if is_register(inst) or inst.getMaster().isBlock():
                    continue
                following.extend(output_nets(inst))
        candidates.extend(following)
        frontier = following
    best = None
    for net in candidates:
        cone = repeater_cone(net)
        pins = sum(1 for other in cone for iterm in loads_of(other) if iterm.getMTerm().getName() == "RESET_B")
        if pins and (best is None or pins > best[0]):
            best = (pins, net, cone)
    if best is None:
        return None, None
    leaves = [net for net in best[2] if any(iterm.getMTerm().getName() == "RESET_B" for iterm in loads_of(net))]
    return best[1], leaves


def main():
    arguments = sys.argv[1:]
    damage = None
    if "--damage" in arguments:
        position = arguments.index("--damage")
        if position + 1 >= len(arguments) or arguments[position + 1] not in ("far-group", "untie", "moved"):
            sys.exit("FAIL spare report: --damage takes far-group, untie or moved")
        damage = arguments[position + 1]
        del arguments[position:position + 2]
    leaves_checked = "--no-leaves" not in arguments
    if not leaves_checked:
        arguments.remove("--no-leaves")
    if len(arguments) != 2:
        sys.exit("usage: openroad -python -exit scripts/spare_report.py DB.odb SPARE_FILE.tsv "
                 "[--damage far-group|untie|moved] [--no-leaves]")
    path, spare_file = arguments
    print("checking the spares of %s against %s" % (path, spare_file), flush=True)

    # Load the design and the record
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise RuntimeError("no design in %s" % path)
    dbu = block.getDbUnitsPerMicron()
    records = []
    with open(spare_file) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "group", "master", "x_um", "y_um", "orient"]:
            raise RuntimeError("%s: unexpected header %s" % (spare_file, " ".join(header)))
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise RuntimeError("%s: unparsed line '%s'" % (spare_file, line.rstrip()))
            records.append((fields[0], int(fields[1]), fields[2], int(round(float(fields[3]) * dbu)),
                            int(round(float(fields[4]) * dbu)), fields[5]))
    if not records:
        raise RuntimeError("%s lists no spare" % spare_file)
    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    record_of = {record[0]: record for record in records}
    site_width = next(iter(block.getRows())).getSite().getWidth()

    # Damage the copy in memory
    # odb refuses to move a FIRM instance, so each is released for the move and fixed again
    def shift(inst, x, y):
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setLocation(x, y)
        inst.setPlacementStatus(status)

    if damage == "far-group":
        core = block.getCoreArea()
        for name, group, master, x, y, orient in records:
            if group == 0 and name in instances:
                shift(instances[name], core.xMin(), core.yMin())
        print("damaged: every spare of group 0 moved to the lower-left corner of the core in memory", flush=True)
    elif damage == "untie":
        name = next(record[0] for record in records if record[1] == 0 and not record[2].startswith("sg13g2_tie"))
        iterm = signal_inputs(instances[name])[0]
        net = iterm.getNet()
        instances[name].setDoNotTouch(False)
        net.setDoNotTouch(False)
        iterm.disconnect()
        net.setDoNotTouch(True)
        instances[name].setDoNotTouch(True)
        print("damaged: %s/%s disconnected from %s in memory" % (name, iterm.getMTerm().getName(), net.getName()),
              flush=True)
    elif damage == "moved":
        name = records[0][0]
        x, y = instances[name].getLocation()
        shift(instances[name], x + site_width, y)
        print("damaged: %s moved one site right in memory" % name, flush=True)

    # Count the spares and the logic
    by_master = {}
    groups = {}
    for name, group, master, x, y, orient in records:
        by_master[master] = by_master.get(master, 0) + 1
        groups.setdefault(group, []).append(name)
    ties = {name for name, group, master, x, y, orient in records if master.startswith("sg13g2_tie")}
    flops = {name for name, group, master, x, y, orient in records if re.match(r"sg13g2_s?df", master)}
    present = {name: instances[name] for name in record_of if name in instances}
    logic = [(name, inst) for name, inst in instances.items()
             if not inst.getMaster().isBlock() and not PHYSICAL.match(inst.getMaster().getName())
             and not name.startswith("spare_")]
    for master in sorted(by_master):
        print("  %-18s %5d" % (master, by_master[master]))
    spares = len(records) - len(ties)
    share = 100.0 * spares / len(logic) if logic else 0.0
    report(SHARE[0] <= share <= SHARE[1], "share",
           "%d groups, %d gates and flip-flops with %d ties: %.2f%% of %d logic cells (%.0f to %.0f%%)"
           % (len(groups), spares, len(ties), share, len(logic), SHARE[0], SHARE[1]))

    # Check that every spare is there as recorded
    missing = sorted(set(record_of) - set(present))
    unknown = sorted(name for name in instances if name.startswith("spare_") and name not in record_of)
    report(not missing and not unknown, "present",
           "%d of %d spares in the database%s%s" % (len(present), len(records),
                                                   ", missing: " + " ".join(missing[:5]) if missing else "",
                                                   ", not recorded: " + " ".join(unknown[:5]) if unknown else ""))
    changed = []
    loose = []
    for name, inst in present.items():
        record = record_of[name]
        x, y = inst.getLocation()
        if (inst.getMaster().getName(), x, y, inst.getOrient()) != (record[2], record[3], record[4], record[5]):
            changed.append("%s %s at (%.3f, %.3f) %s, recorded %s at (%.3f, %.3f) %s"
                           % (name, inst.getMaster().getName(), x / dbu, y / dbu, inst.getOrient(), record[2],
                              record[3] / dbu, record[4] / dbu, record[5]))
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            loose.append("%s %s" % (name, inst.getPlacementStatus()))
    report(not changed, "unchanged", "%d spares differ in master, position or orientation from the record%s"
           % (len(changed), ": " + "; ".join(changed[:3]) if changed else ""))
    report(not loose, "fixed", "%d spares not FIRM or LOCKED%s" % (len(loose), ": " + " ".join(loose[:5]) if loose else ""))
    wrong = [name for name, inst in present.items() if inst.isDoNotTouch() != (name not in flops)]
    wrong += [net.getName() for name in ties if name in present for net in output_nets(present[name])
              if not net.isDoNotTouch()]
    report(not wrong, "dont_touch", "gates, ties and tie nets dont_touch, flip-flops not: %d wrong%s"
           % (len(wrong), ", " + " ".join(wrong[:5]) if wrong else ""))

    # Check the ties
    loose_pins = []
    for name, inst in present.items():
        if name in ties:
            continue
        group = record_of[name][1]
        for iterm in signal_inputs(inst):
            net = iterm.getNet()
            driver = driver_of(net) if net is not None else None
            source = plain(driver.getInst().getName()) if driver is not None else ""
            if source not in ties or record_of[source][1] != group:
                loose_pins.append("%s/%s" % (name, iterm.getMTerm().getName()))
    report(not loose_pins, "tied", "%d spare inputs not on a tie of their own group%s"
           % (len(loose_pins), ": " + " ".join(loose_pins[:5]) if loose_pins else ""))
    heavy = []
    tie_nets = 0
    for name in sorted(ties):
        for net in output_nets(present[name]) if name in present else []:
            tie_nets += 1
            if len(loads_of(net)) > FANOUT:
                heavy.append("%s %d" % (net.getName(), len(loads_of(net))))
    report(tie_nets == len(ties) and not heavy, "tie fanout", "%d of %d ties drive a net, %d with more than %d loads%s"
           % (tie_nets, len(ties), len(heavy), FANOUT, ": " + " ".join(heavy[:5]) if heavy else ""))

    # Check that no spare flip-flop is on a scan chain or a clock tree
    joined = []
    for name in sorted(flops):
        inst = present.get(name)
        if inst is None:
            continue
        for pin in FLOP_INPUTS:
            iterm = inst.findITerm(pin)
            driver = driver_of(iterm.getNet()) if iterm is not None and iterm.getNet() is not None else None
            if driver is None or plain(driver.getInst().getName()) not in ties:
                joined.append("%s/%s" % (name, pin))
        output = inst.findITerm("Q").getNet()
        if output is not None and (loads_of(output) or list(output.getBTerms())):
            joined.append("%s/Q" % name)
    report(not joined, "flip-flops alone", "%d spare flip-flops with D, SCD, SCE, CLK and RESET_B tied low and Q "
           "free, %d pins joined%s" % (len(flops), len(joined), ": " + " ".join(joined[:5]) if joined else ""))

    # Measure the distance from every logic cell to the nearest spare, Manhattan between centres
    points = {}
    for name, inst in present.items():
        if name not in ties:
            points.setdefault(record_of[name][1], []).append(centre(inst))
    spare_points = [point for group in points.values() for point in group]
    bins = {}
    size = 50.0 * dbu
    for x, y in spare_points:
        bins.setdefault((int(x // size), int(y // size)), []).append((x, y))

    def nearest(x, y):
        column, row = int(x // size), int(y // size)
        best = None
        for ring in range(0, 200):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for px, py in bins.get((i, j), []):
                        distance = abs(px - x) + abs(py - y)
                        if best is None or distance < best:
                            best = distance
            if best is not None and best <= ring * size:
                return best
        return best

    worst = (-1.0, "")
    captures = (-1.0, "", 0)
    for name, inst in logic:
        distance = nearest(*centre(inst))
        if distance is None:
            raise RuntimeError("no spare to measure against")
        if distance > worst[0]:
            worst = (distance, name)
        if CAPTURE.fullmatch(name):
            captures = (max(captures[0], distance), name if distance > captures[0] else captures[1], captures[2] + 1)
    report(worst[0] <= LIMIT * dbu and captures[2] > 0, "distance",
           "largest %.1f um from %s to a spare, limit %.0f um; %d capture registers, the farthest %.1f um (%s)"
           % (worst[0] / dbu, worst[1], LIMIT, captures[2], captures[0] / dbu, captures[1]))

    # Find the leaves of the clocks and resets
    if not leaves_checked:
        print("note the leaf checks were not run (--no-leaves): before the clock tree there are no clock leaves")
        return
    sources = {}
    sources["clk"] = clock_leaves(block, "clk")
    sources["pclk"] = clock_leaves(block, "pclk")
    core_root, sources["core reset"] = reset_leaves(block, "u_core_reset")
    apb_root, sources["APB reset"] = reset_leaves(block, "u_apb_reset")
    for kind, root in (("core reset", core_root), ("APB reset", apb_root)):
        print("%s root: %s" % (kind, root.getName() if root is not None else "not found"), flush=True)
    for kind, leaves in sources.items():
        count = len(leaves) if leaves is not None else 0
        small = len([net for net in leaves or [] if len(loads_of(net)) < FANOUT])
        print("%s: %d leaves, %d with fewer than %d loads" % (kind, count, small, FANOUT), flush=True)

    # Measure from each group to its nearest leaf with room for a spare
    shortfalls = {"clk": [], "core reset": []}
    notes = {}
    print("group  %-40s %-40s %-40s %s" % ("clk leaf", "core reset leaf", "pclk leaf", "APB reset leaf"))
    for group in sorted(groups):
        members = [centre(present[name]) for name in groups[group] if name in present]
        cells = []
        for kind in ("clk", "core reset", "pclk", "APB reset"):
            best = None
            for net in sources[kind] or []:
                loads = loads_of(net)
                if len(loads) >= FANOUT:
                    continue
                ends = [(pin_point(iterm), "load") for iterm in loads]
                driver = driver_of(net)
                if driver is not None:
                    ends.append((pin_point(driver), "driver"))
                for (px, py), end in ends:
                    for x, y in members:
                        distance = abs(px - x) + abs(py - y)
                        if best is None or distance < best[0]:
                            best = (distance, net.getName(), len(loads), end)
            if best is None:
                cells.append("none")
                if kind in shortfalls:
                    shortfalls[kind].append("g%02d none" % group)
                else:
                    notes.setdefault(kind, []).append("g%02d" % group)
                continue
            cells.append("%s (%d, %.0f um to %s)" % (best[1], best[2], best[0] / dbu, best[3]))
            if kind in shortfalls and best[0] > LIMIT * dbu:
                shortfalls[kind].append("g%02d %.0f um" % (group, best[0] / dbu))
        print("g%02d    %-40s %-40s %-40s %s" % (group, cells[0], cells[1], cells[2], cells[3]), flush=True)
    for kind, missing in notes.items():
        print("note %d groups have no %s leaf with fewer than %d loads: %s" % (len(missing), kind, FANOUT,
                                                                             " ".join(missing)))
    for kind, misses in shortfalls.items():
        report(sources[kind] is not None and not misses, "%s leaves" % kind,
               "every group within %.0f um of a %s leaf with fewer than %d loads%s"
               % (LIMIT, kind, FANOUT, ", missed: " + " ".join(misses[:6]) if misses else "")
               if sources[kind] is not None else "no %s source found" % kind)
    print("distances are Manhattan from the group's nearest spare to the nearest load pin or the driver of the leaf")


try:
    main()
except SystemExit:
    raise
except Exception:
    traceback.print_exc()
    print("FAIL spare report: the check did not run to the end")
    sys.exit(1)
if RESULTS["FAIL"]:
    print("FAIL spare report: %s" % ", ".join(RESULTS["FAIL"]))
    sys.exit(1)
print("PASS spare report (%d checks)" % RESULTS["PASS"])
