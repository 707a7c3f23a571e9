# Timing model check

import argparse
import bisect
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
OPTIMISM = 0.005
DRIVERS = ["sg13g2_buf_2", "sg13g2_buf_8", "sg13g2_buf_16"]

PROCS_TCL = """\
# Find the worst slack of the paths from or to one port
proc port_slack {port side} {
  set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $option $port -path_delay $side]
  return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "INF"}]
}

# Report the worst slack of every check that a bounded port reaches, by clock and kind of check
# A bound with the clock latency ignored marks an asynchronous port. Its ends are listed one by one, because a model
# pin can hold a setup and a recovery arc against the same clock.
proc bounded_ends {results constraints} {
  set handle [open $constraints]
  set text [read $handle]
  close $handle
  set ports [dict create]
  foreach command [split [string map {"\\\\\\n" " "} $text] "\\n"] {
    if {[regexp {^set_max_delay .*-ignore_clock_latency.* -from (.*) -to } $command match from]} {
      foreach {match names} [regexp -all -inline {get_ports \\{([^\\}]+)\\}} $from] {
        foreach name $names {
          dict set ports $name 1
        }
      }
    }
  }
  foreach name [dict keys $ports] {
    foreach end [find_timing_paths -from [get_ports $name] -path_delay max -group_path_count 100 \\
                   -endpoint_path_count 8] {
      puts $results "bound $name [get_name [get_property $end endpoint_clock]] [$end check_role]\\
        [get_full_name [get_property $end endpoint]] [get_property $end slack]"
    }
  }
  puts "[dict size $ports] bounded ports: [dict keys $ports]"
}
"""

FLAT_TCL = PROCS_TCL + """\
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
bounded_ends $results @WORK@/flat.sdc

# Report the range of clock arrivals at the registers with other drivers on the clock ports
foreach cell {@DRIVERS@} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set_driving_cell -lib_cell $cell -pin X [get_ports [get_full_name $source]]
    }
  }
  foreach clock [all_clocks] {
    set late -1e30
    set early 1e30
    foreach pin [all_registers -clock $clock -clock_pins] {
      set late [expr {max($late, [get_property $pin arrival_max_rise])}]
      set early [expr {min($early, [get_property $pin arrival_min_rise])}]
    }
    puts $results "driven $cell [get_name $clock] $late $early"
  }
  puts "flat: clock arrivals with $cell"
}
puts $results "end"
close $results
puts "flat: done"
"""

WRAPPER_TCL = PROCS_TCL + """\
read_liberty -max @MODEL_MAX@
read_liberty -min @MODEL_MIN@
read_liberty @CELL_LIB@
read_verilog @WORK@/wrapper.v
link_design @DESIGN@_wrapper
read_sdc @WORK@/@NAME@.sdc

# Leave the model's arcs underated
# The models carry the block's own on-chip variation, so the chip's derates apply only outside the block.
foreach library {@MAX_LIBRARY@ @MIN_LIBRARY@} {
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0 [get_lib_cells $library/@DESIGN@]
    set_timing_derate $side -cell_check 1.0 [get_lib_cells $library/@DESIGN@]
  }
}
set results [open @WORK@/@NAME@.txt w]

# Update the timing before any arrival is read, because sta crashes on an arrival query before the first update
report_worst_slack -max

# Report the clock arrival and transition at the model's clock pins
foreach clock [all_clocks] {
  set pin [get_pins u_model/[get_name $clock]]
  puts $results "clock [get_name $clock] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]\\
    [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]"
}

# Report the worst slack of the paths from or to every port
# The slack property of a port is not used, because a port without any path reports the negative of its arrival.
foreach port [concat [all_inputs] [all_outputs]] {
  puts $results "port [get_full_name $port] [get_property $port direction]\\
    [port_slack $port max] [port_slack $port min]"
}
bounded_ends $results @WORK@/@NAME@.sdc

# Report the clock arrival and transition at the model's clock pins with other drivers on the clock ports
foreach cell {@DRIVERS@} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set_driving_cell -lib_cell $cell -pin X [get_ports [get_full_name $source]]
    }
  }
  foreach clock [all_clocks] {
    set pin [get_pins u_model/[get_name $clock]]
    puts $results "driven $cell [get_name $clock] [get_property $pin arrival_max_rise]\\
      [get_property $pin arrival_min_rise] [get_property $pin slew_max_rise] [get_property $pin slew_min_rise]"
  }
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
    """Minimum and maximum clock tree path tables (rise) of one clock pin, as lists of (transition, delay)."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r'pin \("%s"\) \{(.*?)\n    \}' % re.escape(clock), text, flags=re.DOTALL)
    if not match:
        return None
    found = {}
    for kind, group in re.findall(r"timing \(\) \{\s*timing_type : (\w+);(.*?)\n      \}", match.group(1),
                                  flags=re.DOTALL):
        rise = re.search(r'cell_rise \(insertion\) \{\s*index_1 \("([^"]+)"\);\s*values \("([^"]+)"\);', group)
        if rise and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            index = [float(value) for value in rise.group(1).split(",")]
            values = [float(value) for value in rise.group(2).split(",")]
            found[kind[:3]] = list(zip(index, values))
    return (found["min"], found["max"]) if len(found) == 2 else None


def interpolate(points, value):
    """Linear interpolation in a table of (index, value), extrapolated at its ends as Liberty readers do."""
    indexes = [index for index, _ in points]
    position = min(max(bisect.bisect_left(indexes, value), 1), len(points) - 1)
    (low, low_value), (high, high_value) = points[position - 1], points[position]
    return low_value + (high_value - low_value) * (value - low) / (high - low)


def time_wrapper(folder, name, lines, models, cell_library, design, drivers):
    """Time the model wrapper with one set of budgets. Returns its results, or None."""
    with open(os.path.join(folder, name + ".sdc"), "w") as handle:
        handle.write("# Port budgets for the model wrapper, written by scripts/check_models.py\n")
        handle.write("\n".join(lines) + "\n")
    if os.path.exists(os.path.join(folder, name + ".txt")):
        os.remove(os.path.join(folder, name + ".txt"))
    script = WRAPPER_TCL
    for key, value in {"MODEL_MAX": models["max"], "MODEL_MIN": models["min"],
                       "MAX_LIBRARY": os.path.basename(models["max"])[:-4],
                       "MIN_LIBRARY": os.path.basename(models["min"])[:-4],
                       "CELL_LIB": cell_library, "WORK": folder, "DESIGN": design, "NAME": name,
                       "DRIVERS": " ".join(drivers)}.items():
        script = script.replace("@%s@" % key, value)
    with open(os.path.join(folder, name + ".tcl"), "w") as handle:
        handle.write(script)
    process = run(STA + [os.path.join(folder, name + ".tcl")], os.path.join(folder, name + ".log"))
    process.wait()
    results = read_results(os.path.join(folder, name + ".txt"))
    if process.returncode or results is None or not results.get("port"):
        return None
    return results


def bounded_arcs(results):
    """Worst slack of each bounded port by clock and kind of check, None for an unconstrained end."""
    found = {}
    for port, clock, kind, _, value in results.get("bound", []):
        key = (port, clock, kind)
        value = slack(value)
        if key not in found or value is None or (found[key] is not None and value < found[key]):
            found[key] = value
    return found


def compare_ports(flat_ports, wrapper_ports):
    """Per group and check: the largest slack difference (model minus flat), the most optimistic one, and the ports
    timed on one side only."""
    found = {}
    for group in GROUPS:
        members = [name for name in sorted(flat_ports) if fnmatch.fnmatchcase(name, group) and name in wrapper_ports]
        for direction, check in CHECKS:
            index = 1 if check == "setup" else 2
            worst, optimistic, unconstrained, one_sided = None, None, 0, []
            for name in members:
                if flat_ports[name][0] != direction:
                    continue
                ours, theirs = slack(wrapper_ports[name][index]), slack(flat_ports[name][index])
                if ours is None and theirs is None:
                    unconstrained += 1
                elif ours is None or theirs is None:
                    one_sided.append((name, "flat run" if ours is None else "model"))
                else:
                    if worst is None or abs(ours - theirs) > abs(worst[0]):
                        worst = (ours - theirs, name)
                    if optimistic is None or ours - theirs > optimistic[0]:
                        optimistic = (ours - theirs, name)
            found[group, direction, check] = (worst, optimistic, unconstrained, one_sided)
    return found


def print_table(flat_ports, wrapper_ports, found):
    print("  %-9s %5s %7s  %-24s %-24s %-24s %-24s" % ("group", "ports", "no path", "input setup", "input hold",
                                                        "output setup", "output hold"), flush=True)
    for group in GROUPS:
        members = [name for name in flat_ports if fnmatch.fnmatchcase(name, group)]
        idle = [name for name in members if name in wrapper_ports
                and all(slack(value) is None for value in flat_ports[name][1:] + wrapper_ports[name][1:])]
        cells = []
        for direction, check in CHECKS:
            worst, optimistic, unconstrained, _ = found[group, direction, check]
            if worst:
                cells.append("%+.4f %s" % (worst[0], worst[1][:16]))
            elif unconstrained:
                cells.append("unconstrained (%d)" % unconstrained)
            else:
                cells.append("-")
        print("  %-9s %5d %7d  %-24s %-24s %-24s %-24s" % ((group, len(members), len(idle)) + tuple(cells)),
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
    parser.add_argument("--drivers", nargs="+", default=DRIVERS,
                        help="other clock port drivers, each with its output on pin X, for the clock pin capacitance")
    parser.add_argument("--driver-tolerance", type=float, default=0.050,
                        help="largest insertion difference with another clock port driver (ns)")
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
    print("tolerance %.0f ps on every port slack and insertion delay, and at most %.0f ps optimistic"
          % (1000 * args.tolerance, 1000 * OPTIMISM), flush=True)
    print("tolerance %.0f ps on the insertion delay with the clock ports driven by %s"
          % (1000 * args.driver_tolerance, " ".join(args.drivers)), flush=True)

    # Check the inputs
    needed = [netlist, os.path.abspath(config["SDC_FILE"])]
    for model_corner, flat_corner in pairs:
        needed += [os.path.join(args.views, "%s_%s_%s.lib" % (design, model_corner, side)) for side in ("max", "min")]
        needed += [os.path.join(args.views, "%s_%s.spef" % (design, flat_corner))]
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
                               "SDC": os.path.abspath(config["SDC_FILE"]), "DRIVERS": " ".join(args.drivers)}.items():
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

        # Build the wrapper and its budgets
        folder = os.path.join(work, "wrapper_%s_%s" % (model_corner, flat_corner))
        os.makedirs(folder, exist_ok=True)
        write_wrapper(os.path.join(folder, "wrapper.v"), design, ports)
        registers = {fields[1].rsplit("/", 1)[0]: fields[0] for fields in flat.get("sink", [])}
        with open(os.path.join(flat_folder, "flat.sdc")) as handle:
            sdc = handle.read()
        references = {fields[0]: (float(fields[1]), float(fields[2])) for fields in flat.get("reference", [])}
        lines, notes, problems = wrapper_constraints(sdc, references, registers)
        for problem in problems:
            print("FAIL %s: %s" % (label, problem), flush=True)
        print("%s: wrapper budgets with %d reference pins replaced by their clock arrival, %d internal exceptions "
              "left out" % (label, notes["reference pins replaced"], notes["internal exceptions"]), flush=True)

        # Time the wrapper
        models = {side: os.path.abspath(os.path.join(args.views, "%s_%s_%s.lib" % (design, model_corner, side)))
                  for side in ("max", "min")}
        cell_library = config[LIBRARIES[model_corner][0]]
        wrapper = time_wrapper(folder, "wrapper", lines, models, cell_library, design, args.drivers)
        if wrapper is None:
            print("FAIL %s: wrapper timing gave no complete report, see the logs in %s" % (label, folder), flush=True)
            verdicts[label] = False
            continue
        print("%s: wrapper timed with %s_%s_max.lib (late) and _min.lib (early), the model's arcs underated and the "
              "derates of the SDC (%s) on the rest" % (label, design, model_corner,
                                                       "; ".join(notes["derates"]) or "none"), flush=True)

        # Compare the port slacks by group
        flat_ports = {fields[0]: fields[1:] for fields in flat["port"]}
        wrapper_ports = {fields[0]: fields[1:] for fields in wrapper["port"]}
        found = compare_ports(flat_ports, wrapper_ports)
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
        print("%s: slack of the model minus flat slack (ns), largest per group" % label, flush=True)
        print_table(flat_ports, wrapper_ports, found)
        optimistic = [(value[1][0], value[1][1], key) for key, value in found.items() if value[1]]
        if optimistic:
            most = max(optimistic)
            print("%s: most optimistic %+.4f ns, %s %s %s at %s" % (label, most[0], most[2][0], most[2][1], most[2][2],
                                                                     most[1]), flush=True)
        for group in GROUPS:
            for direction, check in CHECKS:
                worst, optimistic, _, one_sided = found[group, direction, check]
                for name, side in one_sided:
                    print("FAIL %s: %s %s constrained only in the %s" % (label, name, check, side), flush=True)
                    passed = False
                if worst and abs(worst[0]) > args.tolerance:
                    print("FAIL %s: %s %s %s differs by %+.4f ns at %s" % (label, group, direction, check,
                                                                            worst[0], worst[1]), flush=True)
                    passed = False
                if optimistic and optimistic[0] > OPTIMISM:
                    print("FAIL %s: %s %s %s is %.4f ns optimistic at %s" % (label, group, direction, check,
                                                                              optimistic[0], optimistic[1]), flush=True)
                    passed = False

        # Compare the insertion delay of each clock
        # The model carries the tree from its clock pin, looked up at the pin's transition in the wrapper, and the
        # wrapper's arrival at that pin is added to it.
        entries = {fields[0]: [float(value) for value in fields[1:5]] for fields in wrapper.get("clock", [])}
        clocks = sorted({fields[0] for fields in flat.get("sink", [])})
        if not clocks or set(clocks) != set(entries):
            print("FAIL %s: clocks with sinks in the flat run %s, clocks at the wrapper %s"
                  % (label, " ".join(clocks) or "none", " ".join(sorted(entries)) or "none"), flush=True)
            passed = False
        for clock in clocks:
            carried = model_insertion(models["max"], clock)
            if carried is None or clock not in entries:
                print("FAIL %s: no clock tree paths on %s in %s_%s_max.lib, or no arrival at the wrapper's pin"
                      % (label, clock, design, model_corner), flush=True)
                passed = False
                continue
            late, early, late_slew, early_slew = entries[clock]
            arrivals = [(float(fields[3]), float(fields[4])) for fields in flat["sink"] if fields[0] == clock]
            flat_range = (min(value for _, value in arrivals), max(value for value, _ in arrivals))
            model_range = (early + interpolate(carried[0], early_slew), late + interpolate(carried[1], late_slew))
            differences = (model_range[0] - flat_range[0], model_range[1] - flat_range[1])
            worst = max(differences, key=abs)
            print("  insertion %-4s model %.4f to %.4f ns (%.4f and %.4f at the pin), flat %.4f to %.4f ns over %d "
                  "sinks, differences %+.4f and %+.4f ns"
                  % (clock, model_range[0], model_range[1], early, late, flat_range[0], flat_range[1], len(arrivals),
                     differences[0], differences[1]), flush=True)
            if abs(worst) > args.tolerance:
                print("FAIL %s: insertion %s differs by %+.4f ns" % (label, clock, worst), flush=True)
                passed = False
            if differences[0] > OPTIMISM or differences[1] < -OPTIMISM:
                print("FAIL %s: insertion %s range is narrower than flat by more than %.0f ps"
                      % (label, clock, 1000 * OPTIMISM), flush=True)
                passed = False

        # Compare the bounded ports by clock and kind of check
        # A port's worst slack can hide a check of the wrong kind, since one port may reach a setup and a recovery
        # check of the same clock.
        flat_bounds, wrapper_bounds = bounded_arcs(flat), bounded_arcs(wrapper)
        if not flat_bounds:
            print("FAIL %s: no bounded port reaches a check in the flat run" % label, flush=True)
            passed = False
        for key in sorted(set(flat_bounds) | set(wrapper_bounds)):
            port, clock, kind = key
            ours, theirs = wrapper_bounds.get(key), flat_bounds.get(key)
            if ours is None or theirs is None:
                print("FAIL %s: %s %s against %s is timed only in the %s" % (label, port, kind, clock,
                                                                          "model" if theirs is None else "flat run"),
                      flush=True)
                passed = False
                continue
            print("  bounded %-8s %-8s against %-4s model %8.4f ns, flat %8.4f ns, difference %+.4f ns"
                  % (port, kind, clock, ours, theirs, ours - theirs), flush=True)
            if abs(ours - theirs) > args.tolerance:
                print("FAIL %s: %s %s against %s differs by %+.4f ns" % (label, port, kind, clock, ours - theirs),
                      flush=True)
                passed = False
            if ours - theirs > OPTIMISM:
                print("FAIL %s: %s %s against %s is %.4f ns optimistic" % (label, port, kind, clock, ours - theirs),
                      flush=True)
                passed = False

        # Compare the clock arrival range with other drivers on the clock ports
        # The clock pins' lumped capacitance is matched to the constraints' driver only, so another driver measures
        # its error. The error moves every register of a clock alike, as a skew against the chip's registers, and
        # its limit is the constraints' hold uncertainty, which a chip that keeps it on these clocks already covers.
        flat_driven = {(fields[0], fields[1]): [float(value) for value in fields[2:4]]
                       for fields in flat.get("driven", [])}
        wrapper_driven = {(fields[0], fields[1]): [float(value) for value in fields[2:6]]
                          for fields in wrapper.get("driven", [])}
        for cell in args.drivers:
            for clock in clocks:
                carried = model_insertion(models["max"], clock)
                if carried is None or (cell, clock) not in flat_driven or (cell, clock) not in wrapper_driven:
                    print("FAIL %s: no arrival of %s with %s in the flat run or at the wrapper" % (label, clock, cell),
                          flush=True)
                    passed = False
                    continue
                late, early, late_slew, early_slew = wrapper_driven[cell, clock]
                flat_late, flat_early = flat_driven[cell, clock]
                model_range = (early + interpolate(carried[0], early_slew), late + interpolate(carried[1], late_slew))
                differences = (model_range[0] - flat_early, model_range[1] - flat_late)
                print("  driver %-13s %-4s model %.4f to %.4f ns (transition %.4f ns), flat %.4f to %.4f ns, "
                      "differences %+.4f and %+.4f ns" % (cell, clock, model_range[0], model_range[1], late_slew,
                                                          flat_early, flat_late, differences[0], differences[1]),
                      flush=True)
                if max(abs(value) for value in differences) > args.driver_tolerance:
                    print("FAIL %s: insertion %s with %s differs by %+.4f ns" % (label, clock, cell,
                                                                               max(differences, key=abs)), flush=True)
                    passed = False
        verdicts[label] = passed
        print("%s %s" % ("PASS" if passed else "FAIL", label), flush=True)

    failed = [label for label, passed in verdicts.items() if not passed]
    print("%d passed, %d failed" % (len(verdicts) - len(failed), len(failed)), flush=True)
    return 1 if failed or not verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
