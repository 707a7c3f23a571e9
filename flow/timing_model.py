# Liberty timing models from the boundary characterization

import argparse
import re
import sys

SIDES = {"max": "late", "min": "early"}
CONSTRAINTS = {"setup": "setup_rising", "hold": "hold_rising", "recovery": "recovery_rising",
               "removal": "removal_rising"}
CHECK_SIDES = {"max": ("setup", "recovery"), "min": ("hold", "removal")}


def fail(message):
    print("timing_model: FAILED, %s" % message, flush=True)
    sys.exit(1)


def read_measurements(path):
    found = {"capacitance": {}, "input": {}, "output": {}, "insertion": {}, "driver": {}, "driven": {},
             "derate": {"early": 1.0, "late": 1.0}, "sink": {}, "driven_sink": {}, "driven_input": {}}
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields == ["end"]:
                complete = True
            elif fields[0] == "capacitance" and len(fields) == 3:
                found["capacitance"][fields[1]] = float(fields[2])
            elif fields[0] == "input" and len(fields) == 8:
                port, clock, kind, edge, clock_slew, data_slew, value = fields[1:]
                found["input"].setdefault((port, clock, kind), {})[edge, float(clock_slew), float(data_slew)] = \
                    float(value)
            elif fields[0] == "driven_input" and len(fields) == 7:
                port, clock, kind, edge, clock_slew, value = fields[1:]
                found["driven_input"].setdefault((port, clock, kind), {})[edge, float(clock_slew)] = float(value)
            elif fields[0] == "output" and len(fields) == 9:
                port, clock, side, edge, clock_slew, load, delay, slew = fields[1:]
                found["output"].setdefault((port, clock), {})[side, edge, float(clock_slew), float(load)] = \
                    (float(delay), float(slew))
            elif fields[0] == "driver" and len(fields) == 4:
                found["driver"][fields[1]] = (fields[2], fields[3])
            elif fields[0] == "sink" and len(fields) == 6:
                clock, clock_slew, pin, early, late = fields[1:]
                found["sink"].setdefault((clock, pin), {})[float(clock_slew)] = (float(early), float(late))
            elif fields[0] == "driven_sink" and len(fields) == 5:
                found["driven_sink"][fields[1], fields[2]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "derate" and len(fields) == 3 and fields[1] in ("early", "late"):
                found["derate"][fields[1]] = float(fields[2])
            elif fields[0] == "driven_insertion" and len(fields) == 5:
                found["driven"][fields[1], fields[2]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "insertion" and len(fields) == 6:
                clock, edge, clock_slew, early, late = fields[1:]
                found["insertion"].setdefault(clock, {})[edge, float(clock_slew)] = (float(early), float(late))
            else:
                fail("%s line %d not understood: %s" % (path, number, line.strip()))
    if not complete:
        fail("%s ends early" % path)
    return found


def netlist_ports(path, design):
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s+%s\b" % re.escape(design), line):
                inside = True
            elif inside and re.match(r"\s*endmodule\b", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
                if match:
                    direction, left, right, name = match.groups()
                    bits = None if left is None else (int(left), int(right))
                    ports.append((direction, name, bits))
    if not ports:
        fail("no ports of %s in %s" % (design, path))
    return ports


def library_header(path):
    """Units, thresholds and operating point of the cell library that the corner was timed with."""
    with open(path) as handle:
        text = handle.read(200000)
    header = {}
    for name in ("nom_process", "nom_temperature", "nom_voltage", "input_threshold_pct_rise",
                 "input_threshold_pct_fall", "output_threshold_pct_rise", "output_threshold_pct_fall",
                 "slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_rise",
                 "slew_upper_threshold_pct_fall", "slew_derate_from_library"):
        match = re.search(r"^\s*%s\s*:\s*([-\d.]+)\s*;" % name, text, flags=re.MULTILINE)
        if not match:
            fail("no %s in %s" % (name, path))
        header[name] = match.group(1)
    for name, unit in (("time_unit", "1ns"), ("capacitive_load_unit", "1,pf")):
        pattern = r"time_unit\s*:\s*\"?1ns\"?" if name == "time_unit" else r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)"
        if not re.search(pattern, text, flags=re.IGNORECASE):
            fail("%s of %s is not %s" % (name, path, unit))
    return header


def driver_tables(path, cell, pin):
    """Delay and transition tables of a cell's arc to one output pin, each as (index_1, index_2, rows)."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*cell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text, flags=re.MULTILINE)
    if not start:
        fail("no cell %s in %s" % (cell, path))
    following = re.search(r"^\s*cell\s*\(", text[start.end():], flags=re.MULTILINE)
    body = text[start.end():start.end() + (following.start() if following else len(text))]
    output = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(pin), body)
    if not output:
        fail("no pin %s on %s" % (pin, cell))
    tables = {}
    for name in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
        match = re.search(r"%s\s*\(\s*\w+\s*\)\s*\{\s*index_1\s*\(\"([^\"]+)\"\);\s*index_2\s*\(\"([^\"]+)\"\);"
                          r"\s*values\s*\(([^;]+)\);" % name, body[output.end():])
        if not match:
            fail("no %s table on %s/%s" % (name, cell, pin))
        first = [float(value) for value in match.group(1).split(",")]
        second = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in group.split(",")] for group in re.findall(r"\"([^\"]+)\"", match.group(3))]
        tables[name] = (first, second, rows)
    return tables


def lookup(points, value):
    """Linear interpolation in (index, value) pairs, extrapolated from the end intervals."""
    position = 1
    while position < len(points) - 1 and value > points[position][0]:
        position += 1
    (low, low_value), (high, high_value) = points[position - 1], points[position]
    return low_value + (high_value - low_value) * (value - low) / (high - low)


def lookup_2d(table, one, two):
    first, second, rows = table
    column = [(index, lookup(list(zip(second, values)), two)) for index, values in zip(first, rows)]
    return lookup(column, one)


def lumped_capacitance(tables, edge, insertion, driven, total, derate, label):
    """Capacitance at which the driver's delay into a lumped load plus the model's figure (an insertion or a
    constraint), looked up at the driver's transition, equals the figure measured with the driver on the routed net.
    As the constraints read a driving cell, only its delay beyond the unloaded one counts, with the derate of its
    side."""
    delay, transition = tables["cell_" + edge], tables[edge + "_transition"]

    def excess(capacitance):
        added = lookup_2d(delay, 0.0, capacitance) - lookup_2d(delay, 0.0, 0.0)
        return derate * added + lookup(insertion, lookup_2d(transition, 0.0, capacitance)) - driven

    low, high = 0.0, 2.0 * total + 0.01
    if excess(low) > 0 or excess(high) < 0:
        fail("no lumped capacitance up to %.4f pF matches %s with the driver (%.4f ns)" % (high, label, driven))
    for _ in range(60):
        middle = (low + high) / 2
        if excess(middle) > 0:
            high = middle
        else:
            low = middle
    return (low + high) / 2


def row(values):
    return "\"%s\"" % ", ".join("%.5f" % value for value in values)


def table(lines, indent, name, template, first, second, lookup):
    lines.append("%s%s (%s) {" % (indent, name, template))
    lines.append("%s  index_1 (%s);" % (indent, row(first)))
    if second is None:
        lines.append("%s  values (%s);" % (indent, row([lookup(value) for value in first])))
    else:
        lines.append("%s  index_2 (%s);" % (indent, row(second)))
        rows = [row([lookup(one, two) for two in second]) for one in first]
        lines.append("%s  values (%s);" % (indent, (", \\\n%s          " % indent).join(rows)))
    lines.append("%s}" % indent)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("measurements")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--side", required=True, choices=sorted(SIDES))
    parser.add_argument("--cell-library", required=True)
    parser.add_argument("--area", type=float, required=True)
    parser.add_argument("--clock-slews", required=True)
    parser.add_argument("--data-slews", required=True)
    parser.add_argument("--loads", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    clock_slews = [float(value) for value in args.clock_slews.split()]
    data_slews = [float(value) for value in args.data_slews.split()]
    loads = [float(value) for value in args.loads.split()]
    found = read_measurements(args.measurements)
    ports = netlist_ports(args.netlist, args.design)
    header = library_header(args.cell_library)
    library = "%s_%s_%s" % (args.design, args.corner, args.side)
    clocks = sorted(found["insertion"])
    print("timing_model: %s from %s, %d ports, clocks %s" % (library, args.measurements, len(ports),
                                                              " ".join(clocks)), flush=True)

    # Header and templates
    lines = ["/* Generated by flow/timing_model.py from %s (flow/characterize.tcl); do not edit. */" % args.measurements,
             "library (%s) {" % library,
             "  comment : \"%s at %s, %s side: delays carry the block's on-chip variation (5%% derates)\";"
             % (args.design, args.corner, SIDES[args.side]),
             "  delay_model : table_lookup;",
             "  time_unit : \"1ns\";",
             "  voltage_unit : \"1V\";",
             "  current_unit : \"1uA\";",
             "  pulling_resistance_unit : \"1kohm\";",
             "  leakage_power_unit : \"1pW\";",
             "  capacitive_load_unit (1, pf);"]
    lines += ["  %s : %s;" % (name, value) for name, value in header.items()]
    lines += ["  voltage_map (VDD, %s);" % header["nom_voltage"],
              "  voltage_map (VSS, 0.0);",
              "  default_max_transition : %.5f;" % max(data_slews + clock_slews),
              "  lu_table_template (constraint) {",
              "    variable_1 : related_pin_transition;",
              "    variable_2 : constrained_pin_transition;",
              "    index_1 (%s);" % row(clock_slews),
              "    index_2 (%s);" % row(data_slews),
              "  }",
              "  lu_table_template (clock_to_output) {",
              "    variable_1 : input_net_transition;",
              "    variable_2 : total_output_net_capacitance;",
              "    index_1 (%s);" % row(clock_slews),
              "    index_2 (%s);" % row(loads),
              "  }",
              "  lu_table_template (insertion) {",
              "    variable_1 : input_net_transition;",
              "    index_1 (%s);" % row(clock_slews),
              "  }"]
    for direction, name, bits in ports:
        if bits:
            lines += ["  type (%s) {" % name, "    base_type : array;", "    data_type : bit;",
                      "    bit_width : %d;" % (abs(bits[0] - bits[1]) + 1), "    bit_from : %d;" % bits[0],
                      "    bit_to : %d;" % bits[1], "    downto : %s;" % ("true" if bits[0] >= bits[1] else "false"),
                      "  }"]

    # Give each clock pin the lumped capacitance that its routed net presents to the port driver
    lumped = {}
    for clock in clocks:
        if clock not in found["driver"]:
            fail("no driver measured on %s" % clock)
        tables = driver_tables(args.cell_library, *found["driver"][clock])
        lumped[clock] = {}
        # Match the rising edge at every register, and take the capacitance that leaves none of them optimistic
        # A register's arrival depends on the port's transition through its own branch of the tree, so one
        # capacitance cannot match every register at once. The late side takes the largest, the early side the
        # smallest, so that no register's clock comes out early on the late side or late on the early side.
        position = 1 if args.side == "max" else 0
        side = ("early", "late")[position]
        pins = sorted(pin for name, pin in found["driven_sink"] if name == clock)
        if not pins:
            fail("no registers measured on %s" % clock)
        matched = []
        for pin in pins:
            points = found["sink"].get((clock, pin), {})
            if any(slew not in points for slew in clock_slews):
                fail("register %s of %s is not measured at every transition" % (pin, clock))
            arrivals = [(slew, points[slew][position]) for slew in clock_slews]
            matched.append(lumped_capacitance(tables, "rise", arrivals, found["driven_sink"][clock, pin][position],
                                              found["capacitance"][clock], found["derate"][side],
                                              "the arrival at %s" % pin))
        lumped[clock]["rise"] = max(matched) if side == "late" else min(matched)
        print("timing_model: %s rise capacitance %.4f pF for the %s side, %.4f to %.4f pF over %d registers, against "
              "%.4f pF on the net" % (clock, lumped[clock]["rise"], side, min(matched), max(matched), len(pins),
                                       found["capacitance"][clock]), flush=True)

        # Match the falling edge at the extreme registers, since no register takes it
        if (clock, "fall") not in found["driven"]:
            fail("no driven insertion of %s fall" % clock)
        insertion = [(slew, found["insertion"][clock]["fall", slew][position]) for slew in clock_slews]
        lumped[clock]["fall"] = lumped_capacitance(tables, "fall", insertion, found["driven"][clock, "fall"][position],
                                                   found["capacitance"][clock], found["derate"][side],
                                                   "the %s fall insertion" % clock)

    # Give each data pin the lumped capacitance that its routed net presents to the port driver
    # The arcs themselves are matched, not the arrival at the port net's loads, because the wrapper looks each
    # constraint table up at the transition that the lumped load gives the driver, and on a long net that transition
    # moves the setup and hold figures about as much as the driver's delay does. Each arc and clock transition gives
    # one capacitance. The late model takes the largest of its setup and recovery arcs and the early model the
    # smallest of its hold and removal arcs, so that no arc comes out optimistic.
    side = SIDES[args.side]
    sign = 1.0 if args.side == "max" else -1.0
    reductions = []
    for port in sorted({key[0] for key in found["input"]} - set(clocks)):
        if port not in found["driver"]:
            fail("no driver measured on %s" % port)
        tables = driver_tables(args.cell_library, *found["driver"][port])
        total = found["capacitance"][port]
        matched = {"rise": [], "fall": []}
        for key in sorted(key for key in found["input"] if key[0] == port and key[2] in CHECK_SIDES[args.side]):
            points = found["input"][key]
            driven = found["driven_input"].get(key, {})
            for edge, clock_slew in sorted({(edge, one) for edge, one, _ in points}):
                if (edge, clock_slew) not in driven:
                    fail("%s %s %s against %s is not measured with its driver at clock transition %.3f ns"
                         % (port, edge, key[2], key[1], clock_slew))
                figures = [(slew, sign * points[edge, clock_slew, slew]) for slew in data_slews]
                label = "%s %s %s against %s at clock transition %.3f ns" % (port, edge, key[2], key[1], clock_slew)
                matched[edge].append(lumped_capacitance(tables, edge, figures, sign * driven[edge, clock_slew], total,
                                                        found["derate"][side], label))
        if not matched["rise"] and not matched["fall"]:
            continue
        choose = max if args.side == "max" else min
        lumped[port] = {edge: choose(values) if values else total for edge, values in matched.items()}
        reductions.append((min(lumped[port].values()) - total, port))
    if reductions:
        reductions.sort()
        largest = reductions[0][1]
        print("timing_model: %d data pins matched for the %s side, %d of them more than 5 fF below their net, the most "
              "%s at %.4f pF against %.4f pF" % (len(reductions), side, sum(value < -0.005 for value, _ in reductions),
                                                largest, min(lumped[largest].values()), found["capacitance"][largest]),
              flush=True)

    # Cell and supplies
    lines += ["  cell (%s) {" % args.design,
              "    area : %.3f;" % args.area,
              "    interface_timing : true;",
              "    dont_touch : true;",
              "    dont_use : true;",
              "    pg_pin (\"VDD\") {", "      pg_type : primary_power;", "      voltage_name : VDD;", "    }",
              "    pg_pin (\"VSS\") {", "      pg_type : primary_ground;", "      voltage_name : VSS;", "    }"]
    counts = {"constraint": 0, "output": 0, "plain": 0}

    def pin(bit, direction, indent):
        nonlocal lines
        lines.append("%spin (\"%s\") {" % (indent, bit))
        lines.append("%s  direction : %s;" % (indent, direction))
        inner = indent + "  "
        if direction == "input":
            if bit not in found["capacitance"]:
                fail("no capacitance for input %s" % bit)
            if bit in lumped:
                lines.append("%scapacitance : %.5f;" % (inner, max(lumped[bit].values())))
                lines += ["%s%s_capacitance : %.5f;" % (inner, edge, lumped[bit][edge]) for edge in ("rise", "fall")]
            else:
                lines.append("%scapacitance : %.5f;" % (inner, found["capacitance"][bit]))
        if bit in clocks:
            lines.append("%sclock : true;" % inner)
            lines.append("%smax_transition : %.5f;" % (inner, max(clock_slews)))
            points = found["insertion"][bit]
            for position, kind in enumerate(("min_clock_tree_path", "max_clock_tree_path")):
                lines += ["%stiming () {" % inner, "%s  timing_type : %s;" % (inner, kind),
                          "%s  timing_sense : positive_unate;" % inner]
                for edge in ("rise", "fall"):
                    if any((edge, slew) not in points for slew in clock_slews):
                        fail("insertion of %s %s is not measured at every transition" % (bit, edge))
                    table(lines, inner + "  ", "cell_" + edge, "insertion", clock_slews, None,
                          lambda slew, edge=edge, position=position: points[edge, slew][position])
                lines.append("%s}" % inner)
        elif direction == "input":
            arcs = sorted(key for key in found["input"] if key[0] == bit)
            if arcs:
                lines.append("%smax_transition : %.5f;" % (inner, max(data_slews)))
            for _, clock, kind in arcs:
                points = found["input"][bit, clock, kind]
                lines += ["%stiming () {" % inner, "%s  related_pin : \"%s\";" % (inner, clock),
                          "%s  timing_type : %s;" % (inner, CONSTRAINTS[kind])]
                edges = [edge for edge in ("rise", "fall") if any(key[0] == edge for key in points)]
                for edge in edges:
                    missing = [(one, two) for one in clock_slews for two in data_slews if (edge, one, two) not in points]
                    if missing:
                        fail("%s %s %s %s misses the points %s" % (bit, clock, kind, edge, missing[:3]))
                    table(lines, inner + "  ", edge + "_constraint", "constraint", clock_slews, data_slews,
                          lambda one, two, edge=edge: points[edge, one, two])
                lines.append("%s}" % inner)
                counts["constraint"] += 1
            if not arcs:
                counts["plain"] += 1
        else:
            arcs = sorted(key for key in found["output"] if key[0] == bit)
            if arcs:
                lines.append("%smax_capacitance : %.5f;" % (inner, max(loads)))
            for _, clock in arcs:
                points = found["output"][bit, clock]
                lines += ["%stiming () {" % inner, "%s  related_pin : \"%s\";" % (inner, clock),
                          "%s  timing_type : rising_edge;" % inner, "%s  timing_sense : non_unate;" % inner]
                for edge in ("rise", "fall"):
                    if not any(key[:2] == (args.side, edge) for key in points):
                        continue
                    missing = [(one, two) for one in clock_slews for two in loads
                               if (args.side, edge, one, two) not in points]
                    if missing:
                        fail("%s %s %s misses the points %s" % (bit, clock, edge, missing[:3]))
                    for position, name in enumerate(("cell_" + edge, edge + "_transition")):
                        table(lines, inner + "  ", name, "clock_to_output", clock_slews, loads,
                              lambda one, two, edge=edge, position=position: points[args.side, edge, one, two][position])
                lines.append("%s}" % inner)
                counts["output"] += 1
            if not arcs:
                counts["plain"] += 1
        lines.append("%s}" % indent)

    # Pins, buses in their own groups
    for direction, name, bits in ports:
        if not bits:
            pin(name, direction, "    ")
            continue
        lines += ["    bus (%s) {" % name, "      bus_type : %s;" % name, "      direction : %s;" % direction]
        step = -1 if bits[0] >= bits[1] else 1
        for bit in range(bits[0], bits[1] + step, step):
            pin("%s[%d]" % (name, bit), direction, "      ")
        lines.append("    }")
    lines += ["  }", "}", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print("timing_model: %s written, %d constraint arcs, %d clock-to-output arcs, %d ports without arcs"
          % (args.output, counts["constraint"], counts["output"], counts["plain"]), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
