# Timing model check

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time

STA = ["sta", "-threads", "1", "-no_init", "-no_splash", "-exit"]
CORNERS = ["slow", "typ", "fast"]
LIBRARIES = {"slow": ("CELL_LIB", "SRAM_LIB"), "typ": ("CELL_LIB_TYP", "SRAM_LIB_TYP"),
             "fast": ("CELL_LIB_FAST", "SRAM_LIB_FAST")}
GROUPS = ["s_axis_*", "m_axis_*", "apb_*", "bist_*", "scan_*", "rst_n", "presetn"]
CHECKS = [("input", "setup"), ("input", "hold"), ("output", "setup"), ("output", "hold")]

FLAT_TCL = """\
# Find the worst slack of the paths from or to one port
proc port_slack {port side} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option $port -path_delay $side]
  return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "INF"}]
}
read_liberty @CELL_LIB@
read_liberty @SRAM_LIB@
read_verilog @NETLIST@
link_design @DESIGN@
read_spef @SPEF@

# Read the project constraints in functional mode with the clocks propagated
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc @SDC@
set_propagated_clock [all_clocks]
write_sdc -no_timestamp @WORK@/flat.sdc
set results [open @WORK@/flat.txt w]

# Report the clock arrival at each reference pin of the port budgets
set handle [open @WORK@/flat.sdc]
set text [read $handle]
close $handle
set references [dict create]
foreach {match pin} [regexp -all -inline {\\-reference_pin \\[get_pins \\{([^\\}]+)\\}\\]} $text] {
  dict set references $pin 1
}
puts "flat: [dict size $references] reference pins"
foreach name [dict keys $references] {
  set pin [get_pins $name]
  puts $results "reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}

# Report the clock of every register and its clock pin arrival
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    puts $results "sink $clock_name [get_full_name $pin] $cell [get_property $pin arrival_max_rise]\\
      [get_property $pin arrival_min_rise]"
  }
}

# Report the worst slack of the paths from or to every port
# The slack property of a port is not used, because a port without any path reports the negative of its arrival.
foreach port [concat [all_inputs] [all_outputs]] {
  puts $results "port [get_full_name $port] [get_property $port direction]\\
    [port_slack $port max] [port_slack $port min]"
}

# Report the same without the derates, to tell their share of each difference
unset_timing_derate
foreach name [dict keys $references] {
  set pin [get_pins $name]
  puts $results "nominal_reference $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}
foreach clock [all_clocks] {
  set early 1e30
  set late -1e30
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    set late [expr {max($late, [get_property $pin arrival_max_rise])}]
  }
  puts $results "nominal_insertion [get_name $clock] $early $late"
}
foreach port [concat [all_inputs] [all_outputs]] {
  puts $results "nominal_port [get_full_name $port] [get_property $port direction]\\
    [port_slack $port max] [port_slack $port min]"
}
puts $results "end"
close $results
puts "flat: done"
"""

WRAPPER_TCL = """\
# Find the worst slack of the paths from or to one port
proc port_slack {port side} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option $port -path_delay $side]
  return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "INF"}]
}
read_liberty @MODEL@
read_liberty @CELL_LIB@
read_verilog @WORK@/wrapper.v
link_design @DESIGN@_wrapper
read_sdc @WORK@/@NAME@.sdc
set results [open @WORK@/@NAME@.txt w]

# Update the timing before any arrival is read, because sta crashes on an arrival query before the first update
report_worst_slack -max

# Report the clock arrival at the model's clock pins
foreach clock [all_clocks] {
  set pin [get_pins u_model/[get_name $clock]]
  puts $results "clock [get_name $clock] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}

# Report the worst slack of the paths from or to every port
# The slack property of a port is not used, because a port without any path reports the negative of its arrival.
foreach port [concat [all_inputs] [all_outputs]] {
  puts $results "port [get_full_name $port] [get_property $port direction]\\
    [port_slack $port max] [port_slack $port min]"
}
puts $results "end"
close $results
puts "wrapper: @NAME@ done"
"""


def settings():
    values = {}
    pattern = re.compile(r"^(?:export\s+)?(\w+)\s*[?:]?=\s*(.*)$")
    with open("flow/settings.mk") as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                values[match.group(1)] = match.group(2).strip()
    for name in list(values):
        if name in os.environ:
            values[name] = os.environ[name]
    values["PDK_ROOT"] = os.environ.get("PDK_ROOT", "")
    for _ in range(4):
        for name, value in values.items():
            values[name] = re.sub(r"\$\((\w+)\)", lambda match: values.get(match.group(1), ""), value)
    return values


def netlist_ports(path, module):
    """Ports of one module in order, as (direction, range or None, name)."""
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s+%s\b" % re.escape(module), line):
                inside = True
            elif inside and re.match(r"\s*endmodule\b", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
                if match:
                    ports.append((match.group(1), (match.group(2) or "").strip() or None, match.group(3)))
    return ports


def write_wrapper(path, design, ports):
    lines = ["module %s_wrapper (%s);" % (design, ", ".join(name for _, _, name in ports))]
    lines += ["  %s %s%s;" % (direction, bits + " " if bits else "", name) for direction, bits, name in ports]
    connections = ",\n".join("    .%s(%s)" % (name, name) for _, _, name in ports)
    lines += ["  %s u_model (\n%s\n  );" % (design, connections), "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def commands(text):
    """Commands of an SDC file, comments dropped and continuation lines joined."""
    joined = re.sub(r"\\\n", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.strip().startswith("#")]


def words(command):
    """Split a command at top-level white space, keeping [] and {} groups whole."""
    found, current, depth = [], "", 0
    for char in command:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += char
    if current:
        found.append(current)
    return found


def objects(word):
    """The (kind, name) pairs of the get_* calls in one word."""
    return [(kind, name) for kind, names in re.findall(r"get_(ports|pins|cells|clocks) \{([^}]*)\}", word)
            for name in names.split()]


def wrapper_constraints(text, references, registers, derates=True):
    """Turn the flat run's written SDC into port budgets for the wrapper. Returns lines, notes and problems."""
    lines, problems = [], []
    notes = {"internal exceptions": 0, "reference pins replaced": 0, "derates": [], "factors": {}, "bounds": {}}
    for command in commands(text):
        parts = words(command)
        name = parts[0]
        if name == "current_design":
            continue
        if name in ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_load", "set_driving_cell",
                    "set_max_fanout"):
            lines.append(command)
            continue
        if name == "set_case_analysis":
            if all(kind == "ports" for kind, _ in objects(parts[-1])):
                lines.append(command)
            else:
                problems.append("case analysis on an internal object: %s" % command[:120])
            continue
        if name == "set_timing_derate":
            # Apply the derates to the whole wrapper, as an integrator applies the chip's own. They reach the model's
            # delay arcs and the port drivers as in the flat run, but not the model's setup and hold checks.
            if not derates:
                continue
            lines.append(command)
            notes["derates"].append(command)
            values = [word for word in parts[1:] if re.match(r"^[\d.]+$", word)]
            if values and "-net_delay" not in parts and not objects(command):
                for side in ("early", "late"):
                    if "-" + side in parts or not {"-early", "-late"} & set(parts):
                        notes["factors"][side] = float(values[0])
            continue
        if name in ("set_input_delay", "set_output_delay"):
            if "-reference_pin" not in parts:
                lines.append(command)
                continue
            index = parts.index("-reference_pin")
            pin = objects(parts[index + 1])
            if len(pin) != 1 or pin[0][1] not in references or "-clock_fall" in parts:
                problems.append("reference pin not understood: %s" % command[:120])
                continue
            late, early = references[pin[0][1]]
            rest = parts[:index] + parts[index + 2:]
            sides = [side for side in ("-max", "-min") if side in rest] or ["-max", "-min"]
            for side in sides:
                shift = late if side == "-max" else early
                value = float(rest[1]) + (shift if name == "set_input_delay" else -shift)
                others = [word for word in rest[2:] if word not in ("-max", "-min")]
                lines.append(" ".join([name, "%.4f" % value, side] + others))
            notes["reference pins replaced"] += 1
            continue
        if name in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            options = {}
            flags = []
            position = 1
            while position < len(parts):
                word = parts[position]
                if word in ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to"):
                    options[word] = parts[position + 1]
                    position += 2
                else:
                    flags.append(word)
                    position += 1
            sources = objects(options.get("-from", ""))
            targets = objects(options.get("-to", ""))
            kinds = {kind for kind, _ in sources + targets}
            if "ports" not in kinds:
                notes["internal exceptions"] += 1
                continue
            if set(options) - {"-from", "-to"} or {kind for kind, _ in sources} != {"ports"}:
                problems.append("exception not understood: %s" % command[:120])
                continue
            clocks = set()
            for kind, target in targets:
                instance = target.rsplit("/", 1)[0] if kind == "pins" else target
                if kind == "clocks":
                    clocks.add(target)
                elif instance in registers:
                    clocks.add(registers[instance])
                else:
                    problems.append("exception target %s is no register: %s" % (target, command[:80]))
            if name == "set_max_delay" and "-ignore_clock_latency" in flags:
                for _, port in sources:
                    notes["bounds"].setdefault(port, set()).update(
                        target.rsplit("/", 1)[0] for kind, target in targets if kind == "pins")
            line = [name] + [flag for flag in flags if flag.startswith("-")]
            line += ["-from", options["-from"]]
            if targets:
                line += ["-to", "[get_clocks {%s}]" % " ".join(sorted(clocks))]
            line += [flag for flag in flags if not flag.startswith("-")]
            lines.append(" ".join(line))
            continue
        problems.append("command not understood: %s" % command[:120])
    return lines, notes, problems


def read_results(path):
    """Lines of a results file by their first word, or None when the file is missing or ends early."""
    if not os.path.isfile(path):
        return None
    found = {}
    complete = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields == ["end"]:
                complete = True
            elif fields:
                found.setdefault(fields[0], []).append(fields[1:])
    return found if complete else None


def slack(value):
    return None if value.lower() in ("inf", "-inf") or abs(float(value)) >= 1e29 else float(value)


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT)


def model_insertion(path, clock):
    """Minimum and maximum clock tree path (rise) of one clock pin in a Liberty model."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % re.escape(clock), text, flags=re.DOTALL)
    if not match:
        return None
    found = {}
    for group in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", match.group(1), flags=re.DOTALL):
        kind = re.search(r"timing_type\s*:\s*(\w+)", group)
        rise = re.search(r'cell_rise\(scalar\)\s*\{\s*values\("([^"]+)"\)', group)
        if kind and rise and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
            found[kind.group(1)[:3]] = float(rise.group(1))
    return (found["min"], found["max"]) if len(found) == 2 else None


def output_tables(path):
    """Most clock-to-output timing groups that one output of a Liberty model has for one related clock."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name, body in re.findall(r'pin\("([^"]+)"\)\s*\{(.*?)\n    \}', text, flags=re.DOTALL):
        if not re.search(r"direction\s*:\s*output", body):
            continue
        counts = {}
        for group in re.findall(r"timing\(\)\s*\{(.*?)\n      \}", body, flags=re.DOTALL):
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            if kind and related and kind.group(1) in ("rising_edge", "falling_edge"):
                counts[related.group(1)] = counts.get(related.group(1), 0) + 1
        found[name] = max(counts.values()) if counts else 0
    return found


def time_wrapper(folder, name, lines, model, cell_library, design):
    """Time the model wrapper with one set of budgets. Returns its results, or None."""
    with open(os.path.join(folder, name + ".sdc"), "w") as handle:
        handle.write("# Port budgets for the model wrapper, written by scripts/check_models.py\n")
        handle.write("\n".join(lines) + "\n")
    if os.path.exists(os.path.join(folder, name + ".txt")):
        os.remove(os.path.join(folder, name + ".txt"))
    script = WRAPPER_TCL
    for key, value in {"MODEL": model, "CELL_LIB": cell_library, "WORK": folder, "DESIGN": design,
                       "NAME": name}.items():
        script = script.replace("@%s@" % key, value)
    with open(os.path.join(folder, name + ".tcl"), "w") as handle:
        handle.write(script)
    process = run(STA + [os.path.join(folder, name + ".tcl")], os.path.join(folder, name + ".log"))
    process.wait()
    results = read_results(os.path.join(folder, name + ".txt"))
    if process.returncode or results is None or not results.get("port"):
        return None
    return results


def compare_ports(flat_ports, wrapper_ports):
    """Worst slack difference, model minus flat, of each group and check, with the ports timed on one side only."""
    found = {}
    for group in GROUPS:
        members = [name for name in sorted(flat_ports) if fnmatch.fnmatchcase(name, group) and name in wrapper_ports]
        for direction, check in CHECKS:
            index = 1 if check == "setup" else 2
            worst, unconstrained, one_sided = None, 0, []
            for name in members:
                if flat_ports[name][0] != direction:
                    continue
                ours, theirs = slack(wrapper_ports[name][index]), slack(flat_ports[name][index])
                if ours is None and theirs is None:
                    unconstrained += 1
                elif ours is None or theirs is None:
                    one_sided.append((name, "flat run" if ours is None else "model"))
                elif worst is None or abs(ours - theirs) > abs(worst[0]):
                    worst = (ours - theirs, name)
            found[group, direction, check] = (worst, unconstrained, one_sided)
    return found


def print_table(flat_ports, wrapper_ports, found):
    print("  %-9s %5s %7s  %-22s %-22s %-22s %-22s" % ("group", "ports", "no path", "input setup", "input hold",
                                                        "output setup", "output hold"), flush=True)
    for group in GROUPS:
        members = [name for name in flat_ports if fnmatch.fnmatchcase(name, group)]
        idle = [name for name in members if name in wrapper_ports
                and all(slack(value) is None for value in flat_ports[name][1:] + wrapper_ports[name][1:])]
        cells = []
        for direction, check in CHECKS:
            worst, unconstrained, _ = found[group, direction, check]
            if worst:
                cells.append("%+.3f %s" % (worst[0], worst[1][:15]))
            elif unconstrained:
                cells.append("unconstrained (%d)" % unconstrained)
            else:
                cells.append("-")
        print("  %-9s %5d %7d  %-22s %-22s %-22s %-22s" % ((group, len(members), len(idle)) + tuple(cells)),
              flush=True)


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty models with flat timing of the final netlist")
    parser.add_argument("views", help="views folder")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--model-corner", choices=CORNERS, help="model corner, against --flat-corner")
    parser.add_argument("--flat-corner", choices=CORNERS, help="flat corner, against --model-corner")
    parser.add_argument("--tolerance", type=float, default=0.020, help="largest slack difference per port (ns)")
    parser.add_argument("--work", default="build/flow/ditso_rgbir/checks/models")
    parser.add_argument("--jobs", type=int, default=3, help="flat sessions run at the same time")
    args = parser.parse_args()
    config = settings()
    design = config["DESIGN"]
    if bool(args.model_corner) != bool(args.flat_corner):
        parser.error("give --model-corner and --flat-corner together")
    if args.model_corner:
        pairs = [(args.model_corner, args.flat_corner)]
    else:
        pairs = [(corner, corner) for corner in args.corners]
    netlist = os.path.abspath(os.path.join(args.views, design + ".v"))
    work = os.path.abspath(args.work)
    print("tolerance %.0f ps on every port slack and insertion delay" % (1000 * args.tolerance), flush=True)

    # Check the inputs
    needed = [netlist, os.path.abspath(config["SDC_FILE"])]
    for model_corner, flat_corner in pairs:
        needed += [os.path.join(args.views, "%s_%s.lib" % (design, model_corner)),
                   os.path.join(args.views, "%s_%s.spef" % (design, flat_corner))]
        needed += [config[name] for name in LIBRARIES[flat_corner] + LIBRARIES[model_corner]]
    missing = sorted({path for path in needed if not os.path.isfile(path)})
    if missing:
        for path in missing:
            print("FAIL missing %s" % path, flush=True)
        return 1
    ports = netlist_ports(netlist, design)
    if not ports:
        print("FAIL no ports of module %s in %s" % (design, netlist), flush=True)
        return 1

    # Run the flat timing of each corner
    flats = sorted({flat for _, flat in pairs}, key=CORNERS.index)
    waiting = list(flats)
    running = {}
    started = {}
    status = {}
    while waiting or running:
        while waiting and len(running) < max(1, args.jobs):
            corner = waiting.pop(0)
            folder = os.path.join(work, "flat_" + corner)
            os.makedirs(folder, exist_ok=True)
            for name in ("flat.txt", "flat.sdc"):
                if os.path.exists(os.path.join(folder, name)):
                    os.remove(os.path.join(folder, name))
            script = FLAT_TCL
            for key, value in {"CELL_LIB": config[LIBRARIES[corner][0]], "SRAM_LIB": config[LIBRARIES[corner][1]],
                               "NETLIST": netlist, "DESIGN": design, "WORK": folder,
                               "SPEF": os.path.abspath(os.path.join(args.views, "%s_%s.spef" % (design, corner))),
                               "SDC": os.path.abspath(config["SDC_FILE"])}.items():
                script = script.replace("@%s@" % key, value)
            with open(os.path.join(folder, "flat.tcl"), "w") as handle:
                handle.write(script)
            print("%s: flat timing of %s.v with %s_%s.spef started" % (corner, design, design, corner), flush=True)
            started[corner] = time.time()
            running[corner] = run(STA + [os.path.join(folder, "flat.tcl")], os.path.join(folder, "flat.log"))
        time.sleep(2)
        for corner, process in list(running.items()):
            if process.poll() is not None:
                status[corner] = process.returncode
                del running[corner]
                print("%s: flat timing ended with status %d after %.0f s" % (corner, process.returncode,
                                                                             time.time() - started[corner]), flush=True)

    # Compare each model with its flat timing
    verdicts = {}
    for model_corner, flat_corner in pairs:
        label = model_corner
        if model_corner != flat_corner:
            label = "%s model against %s flat" % (model_corner, flat_corner)
        flat_folder = os.path.join(work, "flat_" + flat_corner)
        flat = read_results(os.path.join(flat_folder, "flat.txt"))
        if status.get(flat_corner) or flat is None or not flat.get("port"):
            print("FAIL %s: flat timing gave no complete report, see %s/flat.log" % (label, flat_folder), flush=True)
            verdicts[label] = False
            continue

        # Build the wrapper and its budgets, with the derates and without them
        folder = os.path.join(work, "wrapper_%s_%s" % (model_corner, flat_corner))
        os.makedirs(folder, exist_ok=True)
        write_wrapper(os.path.join(folder, "wrapper.v"), design, ports)
        registers = {fields[1].rsplit("/", 1)[0]: fields[0] for fields in flat.get("sink", [])}
        with open(os.path.join(flat_folder, "flat.sdc")) as handle:
            sdc = handle.read()
        references = {fields[0]: (float(fields[1]), float(fields[2])) for fields in flat.get("reference", [])}
        lines, notes, problems = wrapper_constraints(sdc, references, registers)
        underated_lines = wrapper_constraints(sdc, references, registers, derates=False)[0]
        references = {fields[0]: (float(fields[1]), float(fields[2])) for fields in flat.get("nominal_reference", [])}
        nominal_lines = wrapper_constraints(sdc, references, registers, derates=False)[0]
        for problem in problems:
            print("FAIL %s: %s" % (label, problem), flush=True)
        print("%s: wrapper budgets with %d reference pins replaced by their clock arrival, %d internal exceptions "
              "left out" % (label, notes["reference pins replaced"], notes["internal exceptions"]), flush=True)

        # Time the wrapper
        model = os.path.abspath(os.path.join(args.views, "%s_%s.lib" % (design, model_corner)))
        cell_library = config[LIBRARIES[model_corner][0]]
        wrapper = time_wrapper(folder, "wrapper", lines, model, cell_library, design)
        nominal = time_wrapper(folder, "nominal", nominal_lines, model, cell_library, design)
        underated = time_wrapper(folder, "underated", underated_lines, model, cell_library, design)
        if wrapper is None or nominal is None or underated is None:
            print("FAIL %s: wrapper timing gave no complete report, see the logs in %s" % (label, folder), flush=True)
            verdicts[label] = False
            continue
        print("%s: wrapper timed with %s_%s.lib and the derates of the SDC (%s), which reach the model's delay arcs "
              "and the port drivers but not the model's setup and hold checks"
              % (label, design, model_corner, "; ".join(notes["derates"]) or "none"), flush=True)

        # Compare the port slacks by group
        flat_ports = {fields[0]: fields[1:] for fields in flat["port"]}
        wrapper_ports = {fields[0]: fields[1:] for fields in wrapper["port"]}
        found = compare_ports(flat_ports, wrapper_ports)
        nominal_found = compare_ports({fields[0]: fields[1:] for fields in flat.get("nominal_port", [])},
                                      {fields[0]: fields[1:] for fields in nominal["port"]})
        passed = not problems
        if set(flat_ports) != set(wrapper_ports):
            print("FAIL %s: port sets differ, flat only %s, wrapper only %s"
                  % (label, sorted(set(flat_ports) - set(wrapper_ports))[:5],
                     sorted(set(wrapper_ports) - set(flat_ports))[:5]), flush=True)
            passed = False
        for group in GROUPS:
            if not any(fnmatch.fnmatchcase(name, group) for name in flat_ports):
                print("FAIL %s: no port matches %s" % (label, group), flush=True)
                passed = False
        print("%s: slack of the model minus flat slack (ns), worst per group, both with the derates" % label,
              flush=True)
        print_table(flat_ports, wrapper_ports, found)
        print("%s: the same with the derates left out of both runs" % label, flush=True)
        print_table(flat_ports, wrapper_ports, nominal_found)
        underated_found = compare_ports(flat_ports, {fields[0]: fields[1:] for fields in underated["port"]})
        closed = ["%s %s %s" % key for key, (worst, _, _) in found.items()
                  if worst and abs(worst[0]) <= args.tolerance
                  and underated_found[key][0] and abs(underated_found[key][0][0]) > args.tolerance]
        print("%s: within the tolerance only with the derates in the wrapper: %s"
              % (label, ", ".join(closed) or "none"), flush=True)

        # Name the cause of each difference beyond the tolerance
        tables = output_tables(model)
        sinks = {fields[1].rsplit("/", 1)[0]: (float(fields[3]), float(fields[4])) for fields in flat.get("sink", [])}
        items = {"limit of the model": 0, "derates": 0, "cause not established": 0}
        for group in GROUPS:
            for direction, check in CHECKS:
                worst, _, one_sided = found[group, direction, check]
                for name, side in one_sided:
                    print("FAIL %s: %s %s constrained only in the %s" % (label, name, check, side), flush=True)
                    items["cause not established"] += 1
                if not worst or abs(worst[0]) <= args.tolerance:
                    continue
                difference, name = worst
                nominal_worst = nominal_found[group, direction, check][0]
                without = "%+.3f ns without derates" % nominal_worst[0] if nominal_worst else "no nominal comparison"
                bounded = sorted(notes["bounds"].get(name, ()))
                arrivals = [sinks[instance] for instance in bounded if instance in sinks]
                latest = max((late for late, _ in arrivals), default=0.0)
                if direction == "output" and check == "hold" and tables.get(name) == 1 and difference > 0:
                    kind = "limit of the model"
                    reason = ("one clock-to-output table per output serves setup and hold, so hold takes the late "
                              "path (%s)" % without)
                elif check == "setup" and arrivals and 0 < difference <= latest + args.tolerance:
                    kind = "limit of the model"
                    reason = ("the set_max_delay -ignore_clock_latency bound became a setup arc, which takes off "
                              "the clock arrival at %s (%.3f to %.3f ns in the flat run)"
                              % (" ".join(bounded), min(early for _, early in arrivals), latest))
                else:
                    kind = "cause not established"
                    if nominal_worst and abs(nominal_worst[0]) <= args.tolerance:
                        kind = "derates"
                    reason = without
                    if direction == "input" and notes["derates"] and nominal_worst \
                            and abs(nominal_worst[0]) < abs(difference):
                        reason += ", and the model's setup and hold checks take no delay derate"
                items[kind] += 1
                print("FAIL %s: %s %s %s %+.3f ns at %s, %s: %s"
                      % (label, group, direction, check, difference, name, kind, reason), flush=True)
                passed = False

        # Compare the insertion delay of each clock
        # The model carries the tree from its clock pin, so the wrapper's arrival at that pin is added to it. The
        # derates are applied to the carried delays as to any other arc of the model.
        entries = {fields[0]: (float(fields[1]), float(fields[2])) for fields in wrapper.get("clock", [])}
        nominal_entries = {fields[0]: (float(fields[1]), float(fields[2])) for fields in nominal.get("clock", [])}
        flat_nominal = {fields[0]: (float(fields[1]), float(fields[2])) for fields in flat.get("nominal_insertion", [])}
        early_factor = notes["factors"].get("early", 1.0)
        late_factor = notes["factors"].get("late", 1.0)
        clocks = sorted({fields[0] for fields in flat.get("sink", [])})
        if not clocks or set(clocks) != set(entries):
            print("FAIL %s: clocks with sinks in the flat run %s, clocks at the wrapper %s"
                  % (label, " ".join(clocks) or "none", " ".join(sorted(entries)) or "none"), flush=True)
            passed = False
        for clock in clocks:
            carried = model_insertion(model, clock)
            if carried is None or clock not in entries:
                print("FAIL %s: no clock tree paths on %s in %s_%s.lib, or no arrival at the wrapper's pin"
                      % (label, clock, design, model_corner), flush=True)
                passed = False
                continue
            late, early = entries[clock]
            arrivals = [(float(fields[3]), float(fields[4])) for fields in flat["sink"] if fields[0] == clock]
            flat_range = (min(value for _, value in arrivals), max(value for value, _ in arrivals))
            model_range = (early + early_factor * carried[0], late + late_factor * carried[1])
            differences = (model_range[0] - flat_range[0], model_range[1] - flat_range[1])
            worst = max(differences, key=abs)
            print("  insertion %-4s model %.3f to %.3f ns (%.3f at the pin, %.3f to %.3f inside, derated), flat %.3f "
                  "to %.3f ns over %d sinks, worst difference %+.3f ns"
                  % (clock, model_range[0], model_range[1], late, carried[0], carried[1], flat_range[0], flat_range[1],
                     len(arrivals), worst), flush=True)
            if abs(worst) <= args.tolerance:
                continue
            kind, without = "cause not established", "no nominal comparison"
            if clock in nominal_entries and clock in flat_nominal:
                nominal_late, nominal_early = nominal_entries[clock]
                nominal_worst = max((nominal_early + carried[0] - flat_nominal[clock][0],
                                     nominal_late + carried[1] - flat_nominal[clock][1]), key=abs)
                if abs(nominal_worst) <= args.tolerance:
                    kind = "derates"
                without = "%+.3f ns without derates" % nominal_worst
            items[kind] += 1
            print("FAIL %s: insertion %s %+.3f ns, %s: %s" % (label, clock, worst, kind, without), flush=True)
            passed = False
        if not passed:
            print("%s: beyond the tolerance %s" % (label, ", ".join("%d %s" % (count, kind)
                                                                    for kind, count in items.items())), flush=True)
        verdicts[label] = passed
        print("%s %s" % ("PASS" if passed else "FAIL", label), flush=True)

    failed = [label for label, passed in verdicts.items() if not passed]
    print("%d passed, %d failed" % (len(verdicts) - len(failed), len(failed)), flush=True)
    return 1 if failed or not verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
