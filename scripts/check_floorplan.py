# Floorplan and scan check

import fnmatch
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

RESULTS = {"PASS": 0, "FAIL": 0}


def report(passed, name, detail):
    status = "PASS" if passed else "FAIL"
    RESULTS[status] += 1
    print("%s %-22s %s" % (status, name, detail), flush=True)


def settings():
    values = {}
    pattern = re.compile(r"^export\s+(\w+)\s*[?:]?=\s*(.*)$")
    with open("flow/settings.mk") as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip()
    for name in list(values):
        if name in os.environ:
            values[name] = os.environ[name]
    for name, value in values.items():
        values[name] = re.sub(r"\$\((\w+)\)", lambda match: values.get(match.group(1), ""), value)
    values["PDK_ROOT"] = os.environ.get("PDK_ROOT", "")
    return values


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer)
    return layers


def plain(name):
    return name.replace("\\", "")


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: openroad -python -exit scripts/check_floorplan.py [--damage] [--routed] [--build FOLDER] "
                 "PLACED.odb|PLACED.def [ENTRY.odb]")
    damage = "--damage" in sys.argv
    if damage:
        sys.argv.remove("--damage")
    routed = "--routed" in sys.argv
    if routed:
        sys.argv.remove("--routed")

    # Take the placement entry and the slice file from another build, as for a database made by an ECO
    build = None
    if "--build" in sys.argv:
        position = sys.argv.index("--build")
        build = sys.argv[position + 1]
        del sys.argv[position:position + 2]
    path = sys.argv[1]
    build = build or os.path.dirname(path)
    config = settings()
    kit = os.path.join(config["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    print("checking %s" % path, flush=True)

    # Load the design
    tech = Tech()
    design = Design(tech)
    if path.endswith(".def"):
        for lef in ("sg13g2_stdcell/lef/sg13g2_tech.lef", "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
                    "sg13g2_sram/lef/%s.lef" % config["SRAM_MASTER"]):
            tech.readLef(os.path.join(kit, lef))
        design.readDef(path)
    else:
        design.readDb(path)
    block = design.getBlock()
    if block is None:
        sys.exit("FAIL no design in %s" % path)

    # Turn one SRAM round in memory, to see the check fail on a bad floorplan
    if damage:
        victim = next(inst for inst in block.getInsts() if inst.getMaster().getName() == config["SRAM_MASTER"])
        victim.setPlacementStatus("PLACED")
        victim.setOrient("R180")
        print("damaged: %s turned to R180 in memory" % victim.getName(), flush=True)
    db_tech = block.getDataBase().getTech()
    dbu = block.getDbUnitsPerMicron()
    with open(config["OUTLINE_FILE"]) as handle:
        outline = json.load(handle)

    def um(value):
        return value / dbu

    def dbu_of(value):
        return int(round(value * dbu))

    # Outline and die polygon
    die = {(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()}
    wanted = {(dbu_of(x), dbu_of(y)) for x, y in outline["die_polygon_um"]}
    report(die == wanted, "outline",
           "die polygon of %d corners, %.2f x %.2f um, notch from (%.2f, %.2f)"
           % (len(die), outline["die_width_um"], outline["die_height_um"], outline["notch_x_um"],
              outline["notch_y_um"]))
    width, height = dbu_of(outline["die_width_um"]), dbu_of(outline["die_height_um"])
    notch_x, notch_y = dbu_of(outline["notch_x_um"]), dbu_of(outline["notch_y_um"])
    margin = dbu_of(outline["margin_um"])
    core = block.getCoreArea()
    core_points = {(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()}
    core_wanted = {(dbu_of(x), dbu_of(y)) for x, y in outline["core_polygon_um"]}
    core_box = (min(x for x, y in core_wanted), min(y for x, y in core_wanted),
                max(x for x, y in core_wanted), max(y for x, y in core_wanted))
    if path.endswith(".def"):
        report((core.xMin(), core.yMin(), core.xMax(), core.yMax()) == core_box, "core",
               "rows span the core inset by %.2f um (a DEF keeps no core polygon)" % um(margin))
    else:
        report(core_points == core_wanted, "core", "core L inset by %.2f um" % um(margin))
    core_area = um(core.dx()) * um(core.dy()) - um(width - notch_x) * um(height - notch_y)

    # Utilization over the L
    def utilization(target_block):
        area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in target_block.getInsts())
        return area / dbu / dbu / core_area
    target = float(config["TARGET_UTIL"])
    entry_path = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "slices.odb")
    if os.path.exists(entry_path):
        entry_tech = Tech()
        entry_design = Design(entry_tech)
        entry_design.readDb(entry_path)
        entry = utilization(entry_design.getBlock())
        report(abs(entry - target) <= float(config["UTIL_TOLERANCE"]), "utilization",
               "%.1f%% over the L at placement entry (%s), target %.0f%%, %.1f%% in %s"
               % (100 * entry, entry_path, 100 * target, 100 * utilization(block), os.path.basename(path)))
    else:
        report(False, "utilization", "no database at placement entry (%s)" % entry_path)

    # Blockages over the notch and the channels
    blockages = list(block.getBlockages())
    notch_blocked = any(not item.isSoft() and item.getBBox().xMin() <= notch_x - margin
                        and item.getBBox().yMin() <= notch_y - margin and item.getBBox().xMax() >= width
                        and item.getBBox().yMax() >= height for item in blockages)
    report(notch_blocked, "notch blockage", "hard placement blockage over the notch")
    layers = config["NOTCH_OBSTRUCTION_LAYERS"].split()
    covered = set()
    for item in block.getObstructions():
        box = item.getBBox()
        if box.xMin() <= notch_x and box.yMin() <= notch_y and box.xMax() >= width and box.yMax() >= height:
            covered.add(box.getTechLayer().getName())
    report(set(layers) <= covered, "notch obstructions",
           "routing obstructions over the notch on %s" % " ".join(sorted(covered) or ["no layer"]))
    rows_in_notch = [row.getName() for row in block.getRows()
                     if row.getBBox().xMax() > notch_x - margin and row.getBBox().yMax() > notch_y - margin]
    report(not rows_in_notch, "notch rows", "%d rows reach into the notch" % len(rows_in_notch))

    # SRAM column
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == config["SRAM_MASTER"]),
                   key=lambda inst: -inst.getBBox().yMax())
    orients = sorted({inst.getOrient() for inst in srams})
    report(len(srams) > 0 and set(orients) <= {"R0", "MX"}, "macro orientation",
           "%d SRAMs in %s" % (len(srams), ", ".join(orients)))
    problems = []
    channel = dbu_of(float(config["SRAM_CHANNEL"]))
    back_gap = dbu_of(float(config["SRAM_BACK_GAP"]))
    if srams and srams[0].getBBox().yMax() != core.yMax():
        problems.append("top SRAM not flush with the core's top edge")
    for index, inst in enumerate(srams):
        box = inst.getBBox()
        if box.xMin() != core.xMin():
            problems.append("%s not flush with the core's left edge" % plain(inst.getName()))
        if inst.getOrient() != ("R0" if index % 2 == 0 else "MX"):
            problems.append("%s is %s at position %d" % (plain(inst.getName()), inst.getOrient(), index))
        if not inst.isFixed():
            problems.append("%s is not fixed" % plain(inst.getName()))
        if index:
            gap = srams[index - 1].getBBox().yMin() - box.yMax()
            if gap != (channel if index % 2 else back_gap):
                problems.append("gap of %.2f um above %s" % (um(gap), plain(inst.getName())))
    column = um(srams[0].getBBox().yMax() - srams[-1].getBBox().yMin()) if srams else 0.0
    report(srams and not problems, "macro column",
           "; ".join(problems) or "column of %d, %.2f um tall, facing pairs with %.0f um channels"
           % (len(srams), column, um(channel)))

    fences = [region for region in block.getRegions() if region.getName().startswith("fence_channel_")
              and region.getRegionType() == "EXCLUSIVE"]
    missing = 0
    for upper, lower in zip(srams[0::2], srams[1::2]):
        low, high = lower.getBBox().yMax(), upper.getBBox().yMin()
        if not any(box.yMin() >= low and box.yMax() <= high and box.xMin() <= core.xMin()
                   and box.xMax() >= upper.getBBox().xMax() for region in fences for box in region.getBoundaries()):
            missing += 1
    if routed:
        print("note channel fences        not checked, because the fences are taken off after placement", flush=True)
    else:
        report(srams and not missing, "channel fences",
               "%d of %d channels with an exclusive fence" % (len(srams) // 2 - missing, len(srams) // 2))

    # Pins
    terms = {plain(term.getName()): term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")}
    placed = {}
    for name, term in terms.items():
        pins = list(term.getBPins())
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if boxes:
            placed[name] = boxes[0]
    unplaced = sorted(set(terms) - set(placed))
    report(not unplaced, "pins placed", "%d of %d pins" % (len(placed), len(terms)))
    column_bottom = min(inst.getBBox().yMin() for inst in srams) if srams else height

    def side(box):
        if box.yMin() == 0:
            return "bottom"
        if box.xMin() == 0:
            return "left"
        if box.xMax() == notch_x and box.yMin() >= notch_y:
            return "notch"
        return "elsewhere"
    rules = [("s_axis_*", "notch", lambda box: box.yMax() <= notch_y + (height - notch_y) // 3, "lower third"),
             ("m_axis_*", "left", lambda box: box.yMax() <= column_bottom, "below the SRAM column"),
             ("apb_*", "bottom", None, ""), ("bist_*", "bottom", None, ""), ("scan_*", "bottom", None, ""),
             ("test_mode", "bottom", None, ""), ("clk", "bottom", None, ""), ("pclk", "bottom", None, ""),
             ("rst_n", "bottom", None, ""), ("presetn", "bottom", None, "")]
    for pattern, edge, extra, where in rules:
        names = [name for name in placed if fnmatch.fnmatchcase(name, pattern)]
        wrong = [name for name in names if side(placed[name]) != edge or (extra and not extra(placed[name]))]
        report(names and not wrong, "pins %s" % pattern,
               "%d pins on the %s edge%s%s" % (len(names) - len(wrong), edge, " " + where if where else "",
                                              (", wrong: " + " ".join(wrong[:5])) if wrong else ""))
    order = ["m_axis_tvalid", "m_axis_tuser", "m_axis_tlast"] + ["m_axis_tdata[%d]" % bit for bit in range(23, -1, -1)]
    heights = [placed[name].yMin() for name in order if name in placed]
    steps = {heights[index] - heights[index + 1] for index in range(len(heights) - 1)}
    report(len(heights) == len(order) and len(steps) == 1 and min(steps) > 0, "m_axis order",
           "top to bottom %s ... %s at a pitch of %s um" % (order[0], order[-1],
                                                          " ".join("%.2f" % um(step) for step in sorted(steps))))

    # Layers: signals up to the top routing layer, supplies on TopMetal1, TopMetal2 unused
    top = db_tech.findLayer(config["SIGNAL_LAYERS"].split("-")[1]).getRoutingLevel()
    high = set()
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        wire = net.getWire()
        if wire is not None and not special:
            if any(layer.getRoutingLevel() > top for layer in wire_layers(wire)):
                high.add(plain(net.getName()))
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    level = box.getTechLayer().getRoutingLevel()
                    if (not special and level > top) or box.getTechLayer().getName() == "TopMetal2":
                        high.add(plain(net.getName()))
    report(not high, "signal layers", "no signal pin or wire above %s%s"
           % (config["SIGNAL_LAYERS"].split("-")[1], (", but: " + " ".join(sorted(high)[:5])) if high else ""))
    top_metal2 = 0
    supply_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None:
                    if layer.getName() == "TopMetal2":
                        top_metal2 += 1
                    if net.getSigType() in ("POWER", "GROUND"):
                        supply_layers.add(layer.getName())
    report(top_metal2 == 0, "TopMetal2", "%d supply shapes on TopMetal2" % top_metal2)
    supply_pins = {box.getTechLayer().getName() for term in block.getBTerms()
                   if term.getSigType() in ("POWER", "GROUND") for pin in term.getBPins() for box in pin.getBoxes()}
    report(supply_pins == {"TopMetal1"}, "supply pins", "on %s" % (" ".join(sorted(supply_pins)) or "no layer"))
    report({"Metal1", "Metal5", "TopMetal1"} <= supply_layers, "grid layers",
           "supply wires on %s" % " ".join(sorted(supply_layers)))

    # Scan flip-flops and chains
    flops = [inst for inst in block.getInsts() if re.match(r"sg13g2_s?df", inst.getMaster().getName())]
    plain_flops = [plain(inst.getName()) for inst in flops if not inst.getMaster().getName().startswith("sg13g2_sdf")]
    latches = [plain(inst.getName()) for inst in block.getInsts() if re.match(r"sg13g2_dl[hl]", inst.getMaster().getName())]
    report(flops and not plain_flops and not latches, "scan flip-flops",
           "%d flip-flops, %d without scan, %d latches" % (len(flops), len(plain_flops), len(latches)))
    # Leave the spare flip-flops out of the chains, whose inputs the spare report checks tied
    spares = [inst for inst in flops if plain(inst.getName()).startswith("spare_")]
    flops = [inst for inst in flops if not plain(inst.getName()).startswith("spare_")]
    if spares:
        print("NOTE %-22s %d spare flip-flops are on no chain" % ("scan chains", len(spares)))
    stitched = [inst for inst in flops if inst.findITerm("SCD") is not None and inst.findITerm("SCD").getNet()]
    if not stitched:
        print("NOTE %-22s no scan chain is stitched yet, so the chains were not checked" % "scan chains")
    else:
        chains = int(config["SCAN_CHAINS"])
        report(len(stitched) == len(flops), "scan chains", "%d of %d scan inputs connected, %d chains planned"
               % (len(stitched), len(flops), chains))
        lengths = []

        # Find the next scan input or scan output behind a net, through buffers and delay cells
        def next_hop(net, index):
            frontier = [net]
            visited = set()
            while frontier:
                current = frontier.pop(0)
                if current.getName() in visited:
                    continue
                visited.add(current.getName())
                if any(plain(term.getName()) == "scan_out[%d]" % index for term in current.getBTerms()):
                    return None, True
                scan_inputs = [iterm for iterm in current.getITerms() if iterm.getMTerm().getName() == "SCD"]
                if scan_inputs:
                    return scan_inputs[0].getInst().findITerm("Q").getNet(), False
                for iterm in current.getITerms():
                    if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("sg13g2_buf",
                                                                                                   "sg13g2_dly")):
                        frontier.append(next(item for item in iterm.getInst().getITerms() if item.isOutputSignal()).getNet())
            return None, False

        for index in range(chains):
            start = terms.get("scan_in[%d]" % index)
            count = 0
            net = start.getNet() if start else None
            ends = False
            seen = set()
            while net is not None and net.getName() not in seen:
                seen.add(net.getName())
                net, ends = next_hop(net, index)
                if net is not None:
                    count += 1
            lengths.append((count, ends))
        report(all(ends for count, ends in lengths) and sum(count for count, ends in lengths) == len(flops),
               "scan chain trace", "chain lengths %s" % " ".join(str(count) for count, ends in lengths))

    # Slices against the scripted sites
    slice_file = config["SLICE_FILE"].replace("$(BUILD_DIR)", config.get("BUILD_DIR", ""))
    slice_file = os.path.join(build, os.path.basename(slice_file))
    if not os.path.exists(slice_file):
        report(False, "slices", "no slice file %s" % slice_file)
    else:
        instances = {plain(inst.getName()): inst for inst in block.getInsts()}
        moved = []
        total = 0
        with open(slice_file) as handle:
            header = next(handle).rstrip("\n").split("\t")
            for line in handle:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                total += 1
                inst = instances.get(row["instance"])
                if inst is None or tuple(inst.getLocation()) != (dbu_of(float(row["x_um"])), dbu_of(float(row["y_um"]))) \
                        or inst.getOrient() != row["orient"] or inst.getMaster().getName() != row["master"] \
                        or not inst.isFixed():
                    moved.append(row["instance"])
        report(total > 0 and not moved, "slices", "%d of %d registers at their scripted sites%s"
               % (total - len(moved), total, (", moved: " + " ".join(moved[:3])) if moved else ""))

    print("%d passed, %d failed" % (RESULTS["PASS"], RESULTS["FAIL"]))
    return 1 if RESULTS["FAIL"] else 0


sys.exit(main())
