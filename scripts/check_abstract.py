# Abstract check

import argparse
import fnmatch
import json
import os
import re
import sys

from openroad import Design, Tech

RESULTS = {"PASS": 0, "FAIL": 0}

# Pin plan of the implementation guide: name patterns, edge, first and last pin centre along the edge (um)
PLAN = [
    ("s_axis_*", "notch", 940.38, 999.18),
    ("m_axis_*", "left", 208.32, 317.52),
    ("apb_*", "bottom", 239.52, 657.12),
    ("pclk", "bottom", 813.60, 914.40),
    ("presetn", "bottom", 813.60, 914.40),
    ("clk", "bottom", 813.60, 914.40),
    ("rst_n", "bottom", 813.60, 914.40),
    ("test_mode", "bottom", 813.60, 914.40),
    ("scan_*", "bottom", 813.60, 914.40),
    ("bist_*", "bottom", 1005.60, 1711.20),
]
OUTPUT_ORDER = ["m_axis_tvalid", "m_axis_tuser", "m_axis_tlast"]
OUTPUT_ORDER += ["m_axis_tdata[%d]" % bit for bit in range(23, -1, -1)]
FREE_LAYER = "TopMetal2"


def report(passed, name, detail):
    status = "PASS" if passed else "FAIL"
    RESULTS[status] += 1
    print("%s %-20s %s" % (status, name, detail), flush=True)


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
    return values


def plain(name):
    return name.replace("\\", "")


def read_lef(path):
    """Pins, obstructions and size of one macro. Every statement must be known, or the parse fails."""
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "class": None, "pins": {}, "obs": {},
             "overlap": [], "unparsed": []}
    pin = layer = None
    section = "top"
    with open(path) as handle:
        lines = [line.split("#")[0] for line in handle]
    for words in (part.split() for part in " ".join(lines).split(";")):
        # Take the statements that end without a semicolon
        while words:
            head = words[0]
            if head == "END" and len(words) > 1 and words[1] in ("UNITS", "LIBRARY") and section in ("units", "top"):
                section, words = "top", words[2:]
            elif head == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section, pin, words = "macro", None, words[2:]
            elif head == "END" and section in ("port", "obs"):
                section, words = ("pin" if section == "port" else "macro"), words[1:]
            elif head == "END" and section == "macro" and len(words) > 1 and words[1] == macro["name"]:
                section, words = "top", words[2:]
            elif head == "UNITS" and section == "top":
                section, words = "units", words[1:]
            elif head == "MACRO" and section == "top" and len(words) > 1:
                if macro["name"]:
                    macro["unparsed"].append("second macro %s" % words[1])
                macro["name"], section, words = words[1], "macro", words[2:]
            elif head == "PIN" and section == "macro" and len(words) > 1:
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
                section, words = "pin", words[2:]
            elif head == "PORT" and section == "pin":
                section, layer, words = "port", None, words[1:]
            elif head == "OBS" and section == "macro":
                section, layer, words = "obs", None, words[1:]
            else:
                break
        if not words:
            continue

        # Read one statement
        head = words[0]
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and section == "top":
            pass
        elif head == "DATABASE" and section == "units":
            pass
        elif head in ("FOREIGN", "SYMMETRY") and section == "macro":
            pass
        elif head == "CLASS" and section == "macro":
            macro["class"] = " ".join(words[1:])
        elif head == "ORIGIN" and section == "macro" and len(words) == 3:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif head == "SIZE" and section == "macro" and len(words) == 4:
            macro["size"] = (float(words[1]), float(words[3]))
        elif head in ("DIRECTION", "USE", "SHAPE") and section == "pin":
            macro["pins"][pin][head.lower()] = words[1]
        elif head == "LAYER" and section in ("port", "obs"):
            layer = words[1]
        elif head == "RECT" and section in ("port", "obs") and layer and len(words) == 5:
            x0, y0, x1, y1 = (float(value) for value in words[1:])
            shape = (layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if section == "port":
                macro["pins"][pin]["shapes"].append(shape)
            elif layer == "OVERLAP":
                macro["overlap"].append(shape[1:])
            else:
                macro["obs"].setdefault(layer, []).append(shape[1:])
        else:
            macro["unparsed"].append(" ".join(words))
    if section != "top":
        macro["unparsed"].append("file ends inside a %s section" % section)
    return macro


def covered(area, boxes):
    """Part of the box area (x0, y0, x1, y1) that the union of boxes covers, from 0 to 1."""
    x0, y0, x1, y1 = area
    clipped = [(max(x0, a), max(y0, b), min(x1, c), min(y1, d)) for a, b, c, d in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    if not clipped:
        return 0.0
    xs = sorted({value for box in clipped for value in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in clipped if box[0] <= left and box[2] >= right)
        height = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                height += high - low
                top = high
            elif high > top:
                height += high - top
                top = high
        total += (right - left) * height
    return total / ((x1 - x0) * (y1 - y0))


def netlist_ports(path):
    ports = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if not match:
                continue
            direction, left, right, name = match.groups()
            if left is None:
                ports.add(name)
            else:
                ports.update("%s[%d]" % (name, bit) for bit in range(min(int(left), int(right)),
                                                                    max(int(left), int(right)) + 1))
    return ports


def damage_copy(path, work):
    """Move the first pixel input pin to the layer above, in a copy of the LEF."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"(  PIN s_axis_tvalid\n.*?LAYER )(\w+)( ;.*?  END s_axis_tvalid\n)", text, flags=re.DOTALL)
    if not match:
        sys.exit("FAIL damage: no pin s_axis_tvalid in %s" % path)
    moved = {"Metal2": "Metal3", "Metal3": "Metal4"}.get(match.group(2), "Metal5")
    text = text[:match.start()] + match.group(1) + moved + match.group(3) + text[match.end():]
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "damaged.lef")
    with open(copy, "w") as handle:
        handle.write(text)
    print("damaged: s_axis_tvalid moved from %s to %s in %s" % (match.group(2), moved, copy), flush=True)
    return copy


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off LEF against the final database and pin plan")
    parser.add_argument("views", help="views folder")
    parser.add_argument("database", help="final database (read only)")
    parser.add_argument("--work", default="build/flow/ditso_rgbir/checks/abstract", help="folder for the damaged copy")
    parser.add_argument("--damage", action="store_true", help="check a copy of the LEF with one pin on a wrong layer")
    args = parser.parse_args()
    config = settings()
    design_name = config["DESIGN"]
    lef_path = os.path.join(args.views, design_name + ".lef")
    for path in (lef_path, args.database, os.path.join(args.views, design_name + ".v"),
                 os.path.join(args.views, design_name + "_pg.v"), config["OUTLINE_FILE"]):
        if not os.path.isfile(path):
            report(False, "inputs", "missing %s" % path)
            return 1
    if args.damage:
        lef_path = damage_copy(lef_path, args.work)

    # Read the abstract
    print("reading %s" % lef_path, flush=True)
    macro = read_lef(lef_path)
    report(not macro["unparsed"], "parse",
           "%d pins, obstructions on %d layers%s" % (len(macro["pins"]), len(macro["obs"]),
                                                     ("; unparsed: " + " | ".join(macro["unparsed"][:5]))
                                                     if macro["unparsed"] else ""))
    report(macro["name"] == design_name and macro["class"] == "BLOCK", "macro",
           "MACRO %s CLASS %s" % (macro["name"], macro["class"]))

    # Read the final database
    print("reading %s" % args.database, flush=True)
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        report(False, "database", "no block in %s" % args.database)
        return 1
    dbu = block.getDbUnitsPerMicron()
    with open(config["OUTLINE_FILE"]) as handle:
        outline = json.load(handle)

    def um(value):
        return round(value / dbu, 3)

    # Compare the size with the die
    die = block.getDieArea()
    die_size = (um(die.dx()), um(die.dy()))
    wanted = (outline["die_width_um"], outline["die_height_um"])
    report(macro["size"] == die_size == wanted and macro["origin"] == (0.0, 0.0) and (die.xMin(), die.yMin()) == (0, 0),
           "size", "LEF SIZE %s, die box %s, outline %s um"
           % ("%.2f x %.2f" % macro["size"] if macro["size"] else "missing", "%.2f x %.2f" % die_size,
              "%.2f x %.2f" % wanted))

    # Compare the pin set with the netlists and the database
    ports = netlist_ports(os.path.join(args.views, design_name + ".v"))
    supplies = netlist_ports(os.path.join(args.views, design_name + "_pg.v")) - ports
    terms = {plain(term.getName()): term for term in block.getBTerms()}
    lef_pins = set(macro["pins"])
    differences = []
    for label, names in (("netlist", ports | supplies), ("database", set(terms))):
        if lef_pins != names:
            differences.append("%s has %s, LEF has %s"
                               % (label, sorted(names - lef_pins)[:5], sorted(lef_pins - names)[:5]))
    report(ports and supplies and not differences, "pin set",
           "; ".join(differences) or "%d signal pins and %s, as in the netlist and the database"
           % (len(ports), " ".join(sorted(supplies))))

    # Compare the pin shapes with the database
    moved = []
    for name in sorted(lef_pins & set(terms)):
        stored = sorted((box.getTechLayer().getName(), um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
                        for pin in terms[name].getBPins() for box in pin.getBoxes())
        if sorted(macro["pins"][name]["shapes"]) != stored and name not in supplies:
            moved.append(name)
    report(not moved, "pin shapes", "%d signal pins differ from the database%s"
           % (len(moved), (": " + " ".join(moved[:5])) if moved else ""))

    # Check the edge and layer of every signal pin
    width, height = wanted
    notch_x, notch_y = outline["notch_x_um"], outline["notch_y_um"]
    layer_of = {"bottom": config["PIN_LAYER_V"], "left": config["PIN_LAYER_H"], "notch": config["PIN_LAYER_H"]}

    def edge_of(shape):
        layer, x0, y0, x1, y1 = shape
        if y0 == 0:
            return "bottom", (x0 + x1) / 2
        if x0 == 0 and y1 <= notch_y:
            return "left", (y0 + y1) / 2
        if x1 == notch_x and y0 >= notch_y:
            return "notch", (y0 + y1) / 2
        return "elsewhere", 0.0

    planned = set()
    for pattern, edge, first, last in PLAN:
        names = sorted(name for name in ports if fnmatch.fnmatchcase(name, pattern))
        planned.update(names)
        wrong = []
        for name in names:
            shapes = macro["pins"].get(name, {"shapes": []})["shapes"]
            places = [edge_of(shape) for shape in shapes]
            if len(shapes) != 1 or shapes[0][0] != layer_of[edge] or places[0][0] != edge \
                    or not first - 0.005 <= places[0][1] <= last + 0.005:
                wrong.append("%s (%s)" % (name, ", ".join("%s %s at %.2f" % (shape[0], place[0], place[1])
                                                          for shape, place in zip(shapes, places)) or "no shape"))
        report(names and not wrong, "pins %s" % pattern,
               "%d on the %s edge, %s, %.2f to %.2f um%s" % (len(names), edge, layer_of[edge], first, last,
                                                             ("; wrong: " + " ".join(wrong[:4])) if wrong else ""))
    outside = sorted(ports - planned)
    report(not outside, "pin plan", "ports outside the plan: %s" % (" ".join(outside[:5]) or "none"))

    # Check the output pin order from the top down
    heights = [macro["pins"][name]["shapes"][0][2] for name in OUTPUT_ORDER
               if name in macro["pins"] and macro["pins"][name]["shapes"]]
    steps = sorted({round(upper - lower, 3) for upper, lower in zip(heights, heights[1:])})
    report(len(heights) == len(OUTPUT_ORDER) and len(steps) == 1 and steps[0] > 0, "m_axis order",
           "%s down to %s, pitch %s um"
           % (OUTPUT_ORDER[0], OUTPUT_ORDER[-1], " ".join("%.2f" % step for step in steps)))

    # Check the supply pins
    supply_layer = config["VIEWS_SUPPLY_LAYER"]
    uses = {"VDD": "POWER", "VSS": "GROUND"}
    for name in sorted(uses):
        entry = macro["pins"].get(name)
        layers = sorted({shape[0] for shape in entry["shapes"]}) if entry else []
        report(entry is not None and entry["use"] == uses[name] and layers == [supply_layer], "supply %s" % name,
               "USE %s, %d shapes on %s" % (entry["use"] if entry else "missing", len(entry["shapes"]) if entry else 0,
                                             " ".join(layers) or "no layer"))

    # Check the obstructions
    routing = config["VIEWS_OBS_LAYERS"].split()
    counts = ", ".join("%s %d" % (layer, len(macro["obs"][layer])) for layer in sorted(macro["obs"]))
    report(all(macro["obs"].get(layer) for layer in routing), "obstructions", counts or "none")
    top_shapes = len(macro["obs"].get(FREE_LAYER, [])) + sum(1 for entry in macro["pins"].values()
                                                             for shape in entry["shapes"] if shape[0] == FREE_LAYER)
    where = ", ".join("%.2f %.2f %.2f %.2f" % box for box in macro["obs"].get(FREE_LAYER, [])[:3])
    report(not top_shapes, "%s free" % FREE_LAYER,
           "%d %s shapes%s" % (top_shapes, FREE_LAYER, (" (obstruction %s)" % where) if where else ""))
    others = sorted(set(macro["obs"]) - set(routing) - {FREE_LAYER})
    if others:
        print("note: obstructions also on %s" % " ".join(others), flush=True)

    # Find how the abstract represents the notch
    notch = (notch_x, notch_y, width, height)
    shares = {layer: covered(notch, macro["obs"].get(layer, [])) for layer in routing}
    pins_in_notch = [name for name, entry in macro["pins"].items() for shape in entry["shapes"]
                     if covered(notch, [shape[1:]]) > 0]
    print("notch from (%.2f, %.2f) um, share obstructed: %s"
          % (notch_x, notch_y, ", ".join("%s %.0f%%" % (layer, 100 * share) for layer, share in shares.items())),
          flush=True)
    l_area = width * height - (width - notch_x) * (height - notch_y)
    overlap_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in macro["overlap"])
    described = bool(macro["overlap"]) and covered(notch, macro["overlap"]) == 0 and abs(overlap_area - l_area) < 0.01
    # Compare the shares with a tolerance, since the union's area sums round (Metal3 gave 1.0000000000000002 in S3)
    if all(abs(share - 1.0) < 1e-9 for share in shares.values()):
        report(not pins_in_notch, "notch", "obstructed on every layer from %s to %s" % (routing[0], routing[-1]))
    elif all(share < 1e-9 for share in shares.values()) and described:
        report(not pins_in_notch, "notch", "left free, and the OVERLAP outline of the LEF is the L")
    else:
        report(False, "notch", "neither obstructed on every layer nor left free under an OVERLAP outline of the L")

    print("%d passed, %d failed" % (RESULTS["PASS"], RESULTS["FAIL"]), flush=True)
    return 1 if RESULTS["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
