#!/usr/bin/env python3
# Reset edge sweep with delays

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time

HELD = 84
HELD_CELL = re.compile(r"^\s*sg13g2_\w+\s+\\u_apb_regs\.held_bus\[(\d+)\]_reg\s*\(", re.M)
RACE_CELLS = [
    "u_apb_reset.stage1_reg",
    "u_apb_reset.stage2_reg",
    "u_core_reset_pclk.stage1_reg",
    "u_core_reset_pclk.stage2_reg",
    "u_apb_regs.u_gate_held.u_icg",
]
CORE_SYNC = "u_core_reset_pclk.stage2_reg"
APB_SYNC = "u_apb_reset.stage2_reg"
CHECK = re.compile(r"^\((SETUP|HOLD|RECOVERY|REMOVAL) \((posedge|negedge) (\w+)\) \((posedge|negedge) (\w+)\) "
                   r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)\)$")
WIDTH = re.compile(r"^\(WIDTH \((posedge|negedge) (\w+)\) \(([-\d.]*):([-\d.]*):([-\d.]*)\)\)$")
BUS_PATH = re.compile(r"^(\s*)\(IOPATH (\w+)(?:\[\d+\])? (\w+)(\[\d+\])( .*)\)$")
RESULT = re.compile(r"^result offset (-?\d+) reset (\d+) unknown (\d+) x_seen (\d) pulses (\d+) widest ([-\d.]+) "
                    r"narrowest ([-\d.]+) core_rise ([-\d.]+) apb_fall ([-\d.]+)$")


def kit_files():
    root = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    files = {
        "cells": os.path.join(root, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        "udp": os.path.join(root, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        "sram": os.path.join(root, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
        "core": os.path.join(root, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        "cell_lib": os.path.join(root, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
        "sram_lib": os.path.join(root, "sg13g2_sram", "lib", "RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib"),
    }
    missing = [path for path in files.values() if not os.path.isfile(path)]
    if missing:
        raise RuntimeError("missing kit file %s" % ", ".join(missing))
    return files


def parse_offsets(text):
    offsets = []
    for group in text.split(","):
        fields = [int(field) for field in group.split(":")]
        if len(fields) == 1:
            offsets.append(fields[0])
        elif len(fields) == 3 and fields[2] > 0 and fields[1] >= fields[0]:
            offsets.extend(range(fields[0], fields[1] + 1, fields[2]))
        else:
            raise RuntimeError("offset group %s is neither a value nor start:stop:step" % group)
    return sorted(set(offsets))


def local_models(kit, build):
    # Copy the cell models with a 1 ps precision, because at 10 ps every annotated delay would be rounded by up to
    # half the sweep step
    folder = os.path.join(build, "models")
    os.makedirs(folder, exist_ok=True)
    copies = {}
    for name in ("cells", "udp", "sram", "core"):
        with open(kit[name]) as handle:
            text = handle.read()
        text, count = re.subn(r"`timescale\s+1\s*ns\s*/\s*10\s*ps", "`timescale 1ns/1ps", text)
        if name == "cells" and count == 0:
            raise RuntimeError("no 10 ps timescale found in %s" % kit[name])
        copies[name] = os.path.join(folder, os.path.basename(kit[name]))
        with open(copies[name], "w") as handle:
            handle.write(text)
    return copies


def write_sdf(args, kit, sdf, timeout):
    # Enable the asynchronous clear arcs, or OpenSTA writes a zero delay from RESET_B to Q
    script = os.path.join(args.build, "write_sdf.tcl")
    with open(script, "w") as handle:
        handle.write("set sta_preset_clear_arcs_enabled 1\n")
        handle.write("read_liberty %s\nread_liberty %s\n" % (kit["cell_lib"], kit["sram_lib"]))
        handle.write("read_verilog %s\nlink_design ditso_rgbir\n" % args.netlist)
        handle.write("read_spef %s\n" % args.spef)
        handle.write("set ::SIGNOFF_MODE func\nset ::clock_tree_built 1\n")
        handle.write("read_sdc %s\n" % args.sdc)
        handle.write("write_sdf -digits 4 -no_timestamp %s\n" % sdf)
    if os.path.exists(sdf):
        os.remove(sdf)
    log = os.path.join(args.build, "write_sdf.log")
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                                stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    with open(log) as handle:
        errors = [line.rstrip() for line in handle if line.startswith("Error")]
    if result.returncode != 0 or errors or not os.path.isfile(sdf):
        raise RuntimeError("sta could not write %s (exit %d), see %s\n%s" %
                           (sdf, result.returncode, log, "\n".join(errors[:10])))


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def plain_path(path, names):
    instance, slash, pin = path.rpartition("/")
    if not slash:
        return path, False
    return names.get(unescape(instance), instance) + "/" + pin, pin.endswith("]")


def read_sdf(sdf, cells, names):
    # Split the SDF into the copy that Icarus annotates and the timing checks of the race cells
    checks = []
    clear_arcs = 0
    zero_clear_arcs = 0
    dropped = []
    kept = []
    wanted = set(cells)
    with open(sdf) as handle:
        lines = handle.read().split("\n")

    # Merge the delays to the bits of a macro's bus pin into one path, the latest of them
    # Icarus reads no bit index in an IOPATH.
    buses = {}
    instance = None
    for line in lines:
        match = re.match(r"^\s*\(INSTANCE\s*(.*)\)$", line)
        if match:
            instance = match.group(1)
        match = BUS_PATH.match(line)
        if match:
            key = (instance, match.group(2), match.group(3))
            values = [float(value) for value in re.findall(r"[-\d.]+", match.group(5))]
            buses[key] = [max(pair) for pair in zip(buses[key], values)] if key in buses else values
    merged = set()

    instance = None
    escaped_instance = None
    in_checks = False
    depth = 0
    for line in lines:
        stripped = line.strip()
        match = re.match(r"^\(INSTANCE\s*(.*)\)$", stripped)
        if match:
            instance = unescape(match.group(1))
            if instance in names:
                line = line.replace(match.group(1), names[instance])
            escaped_instance = match.group(1)
        match = BUS_PATH.match(line)
        if match:
            key = (escaped_instance, match.group(2), match.group(3))
            if key in merged:
                continue
            merged.add(key)
            values = buses[key]
            if len(values) != 4:
                raise RuntimeError("%s: bus path delay not understood: %s" % (sdf, stripped))
            line = "%s(IOPATH %s %s (%.4f::%.4f) (%.4f::%.4f))" % (match.group(1), match.group(2), match.group(3),
                                                                 *values)
        match = re.match(r"^(\s*\(INTERCONNECT )(\S+) (\S+)( .*)$", line)
        if match:
            source, source_bit = plain_path(match.group(2), names)
            sink, sink_bit = plain_path(match.group(3), names)
            # Icarus cannot annotate a wire to one bit of a macro's bus pin, so these few SRAM pin wires are left out
            if source_bit or sink_bit:
                dropped.append(stripped)
                continue
            line = match.group(1) + source + " " + sink + match.group(4)
        if stripped.startswith("(IOPATH RESET_B Q "):
            clear_arcs += 1
            values = re.findall(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)", stripped)
            if values and all(float(value[2] or 0) == 0.0 for value in values):
                zero_clear_arcs += 1
        if stripped == "(TIMINGCHECK":
            in_checks = True
            depth = 1
            continue
        if in_checks:
            depth += stripped.count("(") - stripped.count(")")
            if depth <= 0:
                in_checks = False
                continue
            if instance in wanted:
                match = CHECK.match(stripped)
                width = WIDTH.match(stripped)
                if match:
                    kind, data_edge, data, reference_edge, reference, low, typical, high = match.groups()
                    checks.append((instance, kind, data, data_edge == "posedge", reference,
                                   reference_edge == "posedge", float(high or typical or low)))
                elif width:
                    edge, pin, low, typical, high = width.groups()
                    checks.append((instance, "WIDTH", pin, edge == "posedge", pin, edge != "posedge",
                                   float(high or typical or low)))
                else:
                    raise RuntimeError("%s: timing check of %s not understood: %s" % (sdf, instance, stripped))
            continue
        kept.append(line)
    if clear_arcs == 0 or zero_clear_arcs == clear_arcs:
        raise RuntimeError("%s: %d clear arcs, %d of them zero" % (sdf, clear_arcs, zero_clear_arcs))
    found = set(check[0] for check in checks)
    missing = sorted(wanted - found)
    if missing:
        raise RuntimeError("%s: no timing checks for %s" % (sdf, ", ".join(missing[:5])))
    return "\n".join(kept), checks, dropped


def simulation_netlist(text):
    # Rename every escaped instance to a plain identifier and leave out the fillers
    # Icarus splits the SDF wire paths at every dot, escaped or not, so it finds no cell named u_apb_regs\.held_bus.
    names = {}
    taken = set(re.findall(r"^\s*\w+\s+(\w+)\s*\(", text, re.M))
    lines = []
    fillers = 0
    skipping = False
    for line in text.split("\n"):
        if skipping:
            skipping = not line.rstrip().endswith(";")
            continue
        match = re.match(r"^(\s*)(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\(", line)
        if match and match.group(2).startswith("sg13g2_fill"):
            fillers += 1
            skipping = not line.rstrip().endswith(";")
            continue
        if match and match.group(3).startswith("\\"):
            name = match.group(3)[1:]
            plain = re.sub(r"\W", "_", name)
            while plain in taken:
                plain += "_"
            taken.add(plain)
            names[name] = plain
            line = line[:match.start(3)] + plain + " " + line[match.end(3):]
        lines.append(line)
    return "\n".join(lines), names, fillers


def probe(names, cell):
    return "dut.%s" % names.get(cell, cell)


def write_probes(path, held, checks, names):
    lines = []
    for index in range(HELD):
        lines.append("assign held_q[%d] = %s.Q;" % (index, probe(names, held[index])))
        lines.append("assign held_reset_n[%d] = %s.RESET_B;" % (index, probe(names, held[index])))
    lines.append("assign core_sync_q = %s.Q;" % probe(names, CORE_SYNC))
    lines.append("assign apb_sync_q = %s.Q;" % probe(names, APB_SYNC))
    lines.append("wire pclk_probe = %s.CLK;" % probe(names, APB_SYNC))
    lines.append("localparam string PCLK_PROBE = \"%s/CLK\";" % APB_SYNC)
    written = 0
    for cell, kind, data, data_rise, reference, reference_rise, limit in checks:
        if limit <= 0.0:
            continue
        side = {"SETUP": 0, "RECOVERY": 0, "HOLD": 1, "REMOVAL": 1, "WIDTH": 2}[kind]
        lines.append("sweep_check #(.CELL(\"%s\"), .KIND(\"%s\"), .SIDE(%d), .DATA(\"%s\"), .DATA_RISE(1'b%d), "
                     ".REFERENCE(\"%s\"), .REFERENCE_RISE(1'b%d), .LIMIT(%.4f)) check_%d "
                     "(.data(%s.%s), .reference(%s.%s));" %
                     (cell, kind, side, data, data_rise, reference, reference_rise, limit, written,
                      probe(names, cell), data, probe(names, cell), reference))
        written += 1
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return written


def compile_bench(args, netlist, models, timeout):
    image = os.path.join(args.build, "reset_edge_sweep.vvp")
    log = os.path.join(args.build, "compile.log")
    command = ["iverilog", "-g2012", "-gspecify", "-ginterconnect", "-Tmax", "-s", "reset_edge_sweep_tb",
               "-I", args.build, "-o", image, args.harness, netlist, models["sram"], models["core"],
               "-l", models["cells"], "-l", models["udp"]]
    if os.path.exists(image):
        os.remove(image)
    with open(os.path.join(args.build, "compile.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    with open(log) as handle:
        messages = handle.read().splitlines()
    errors = [line for line in messages if "error" in line.lower()]
    if result.returncode != 0 or errors or not os.path.isfile(image):
        raise RuntimeError("iverilog exit %d, see %s\n%s" % (result.returncode, log, "\n".join(errors[:10])))
    sorry = sorted(set(re.sub(r"^.*?: sorry: ", "", line) for line in messages if ": sorry: " in line))
    print("compile: %.0f s, %d messages, %d of them 'sorry'" %
          (time.time() - start, len(messages), sum(1 for line in messages if ": sorry: " in line)), flush=True)
    for text in sorry:
        print("  sorry: %s" % text, flush=True)
    return image


def simulate(args, image, sdf, offset_file, count, timeout):
    log = os.path.join(args.build, "sweep.log")
    command = ["vvp", "-n", image, "+sdf=" + sdf, "+offsets=" + offset_file, "+preset_low=%s" % args.preset_low]
    with open(os.path.join(args.build, "simulate.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    start = time.time()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(timeout, process.kill)
    watchdog.start()
    phase = "setup"
    results = {}
    violations = {}
    sdf_messages = {}
    delay = None
    annotation = None
    finished = False
    failure = None
    with open(log, "w") as handle:
        for line in process.stdout:
            handle.write(line)
            line = line.rstrip("\n")
            if line.startswith("SDF "):
                key = re.sub(r"^(SDF \w+): \S+:\d+: ", r"\1: ", line)
                key = re.sub(r"\b\S+\.\S+\b", "<name>", key)
                sdf_messages[key] = sdf_messages.get(key, 0) + 1
            elif line.startswith("violation "):
                violations.setdefault(phase, []).append(line[len("violation "):])
            elif line.startswith("sweep offset "):
                phase = int(line.split()[2])
            elif line.startswith("result "):
                match = RESULT.match(line)
                if match is None:
                    failure = "result line not understood: %s" % line
                    continue
                values = match.groups()
                offset = int(values[0])
                results[offset] = {
                    "reset": int(values[1]), "unknown": int(values[2]), "x_seen": int(values[3]),
                    "pulses": int(values[4]), "widest": float(values[5]), "narrowest": float(values[6]),
                    "core_rise": float(values[7]), "apb_fall": float(values[8]),
                }
                print("  offset %+5d ps: %2d reset, %s, %2d reset pins pulsed, %d violations (%.0f s)" %
                      (offset, results[offset]["reset"],
                       "X" if results[offset]["x_seen"] or results[offset]["unknown"] else "no X",
                       results[offset]["pulses"], len(violations.get(offset, [])), time.time() - start), flush=True)
                phase = "restore after %+d ps" % offset
            elif line.startswith("delay pclk to "):
                delay = float(line.rsplit(":", 1)[1].split()[0])
                print("  " + line, flush=True)
            elif line.startswith("sweep done"):
                finished = True
                print("  " + line, flush=True)
            elif line.startswith("annotated "):
                print("  %s in %.0f s" % (line, time.time() - start), flush=True)
                annotation = time.time() - start
            elif "$finish" not in line:
                print("  " + line, flush=True)
    process.wait()
    watchdog.cancel()
    elapsed = time.time() - start
    if elapsed >= timeout:
        raise RuntimeError("vvp timed out after %d s" % timeout)
    for key, number in sorted(sdf_messages.items()):
        print("  %6d x %s" % (number, key), flush=True)
    if failure:
        raise RuntimeError(failure)
    if process.returncode != 0 or not finished:
        raise RuntimeError("vvp stopped early (exit %d), see %s" % (process.returncode, log))
    if any(key.startswith("SDF ERROR") for key in sdf_messages):
        raise RuntimeError("SDF annotation reported errors, see %s" % log)
    if annotation is None or delay is None or delay <= 0.0:
        raise RuntimeError("clock path delay %s: the SDF delays are not in effect" % delay)
    if len(results) != count:
        raise RuntimeError("%d of %d offsets have a result" % (len(results), count))
    print("simulate: %d offsets in %.0f s" % (count, elapsed), flush=True)
    return results, violations, sdf_messages, [("annotation", annotation), ("sweep", elapsed - annotation)]


def where(lines):
    groups = {}
    for line in lines:
        kind, cell, pins = line.split()[:3]
        groups.setdefault("%s %s" % (kind, pins), set()).add(cell)
    parts = []
    for key, cells in sorted(groups.items()):
        if len(cells) > 3:
            parts.append("%s on %d cells" % (key, len(cells)))
        else:
            parts.append("%s on %s" % (key, " ".join(sorted(cells))))
    return ", ".join(parts)


def report(args, digests, results, violations, sdf_messages, times):
    lines = ["Reset edge sweep", ""]
    for name, path in (("netlist", args.netlist), ("spef", args.spef), ("sdc", args.sdc)):
        lines.append("%-8s %s  sha256 %s" % (name, path, digests[path][:16]))
    lines += ["", "presetn low for %s ns from the offset, measured from the second pclk rise after rst_n is released" %
              args.preset_low, ""]
    lines.append("%8s %6s %4s %7s %9s %9s %10s %10s %6s  %s" %
                 ("offset", "reset", "X", "pulsed", "widest", "narrowest", "core rise", "apb fall", "checks", "where"))
    for offset in sorted(results):
        result = results[offset]
        found = violations.get(offset, [])
        unknown = result["unknown"] or result["x_seen"]
        lines.append("%+6d ps %6d %4s %7d %9s %9s %10s %10s %6d  %s" % (
            offset, result["reset"], "yes" if unknown else "no", result["pulses"],
            "%.3f" % result["widest"] if result["pulses"] else "-",
            "%.3f" % result["narrowest"] if result["pulses"] else "-",
            "%.3f" % result["core_rise"] if result["core_rise"] >= 0 else "-",
            "%.3f" % result["apb_fall"] if result["apb_fall"] >= 0 else "-",
            len(found), where(found)))
    partial = [offset for offset, result in sorted(results.items()) if 0 < result["reset"] < HELD]
    unknown = [offset for offset, result in sorted(results.items()) if result["unknown"] or result["x_seen"]]
    full = [offset for offset, result in sorted(results.items()) if result["reset"] == HELD]
    lines.append("")
    lines.append("offsets %d, whole held bus reset at %d, none at %d, partial reset at %d%s, X at %d%s" % (
        len(results), len(full), len(results) - len(full) - len(partial), len(partial),
        " (%+d to %+d ps)" % (partial[0], partial[-1]) if partial else "",
        len(unknown), " (%+d to %+d ps)" % (unknown[0], unknown[-1]) if unknown else ""))
    other = {phase: found for phase, found in violations.items() if not isinstance(phase, int)}
    lines.append("timing checks outside the sequences: %d%s" % (
        sum(len(found) for found in other.values()),
        "".join("\n  %s: %s" % (phase, where(found)) for phase, found in sorted(other.items()))))
    lines.append("SDF messages: %s" % (", ".join("%d x %s" % (number, key) for key, number in
                                                   sorted(sdf_messages.items())) or "none"))
    lines.append("run times: %s" % ", ".join("%s %.0f s" % (name, seconds) for name, seconds in times))
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.build, "report.txt"), "w") as handle:
        handle.write(text)
    print(text, flush=True)
    with open(os.path.join(args.build, "violations.tsv"), "w") as handle:
        handle.write("phase\tcheck\tcell\tpins\ttime_ns\tmeasured_ns\tlimit_ns\n")
        for phase, found in sorted(violations.items(), key=lambda item: str(item[0])):
            for line in found:
                match = re.match(r"^(\w+) (\S+) (\S+) at ([-\d.]+) ns: ([-\d.]+) ns, limit ([-\d.]+) ns$", line)
                if match is None:
                    raise RuntimeError("violation line not understood: %s" % line)
                handle.write("%s\t%s\n" % (phase, "\t".join(match.groups())))
    with open(os.path.join(args.build, "results.tsv"), "w") as handle:
        handle.write("offset_ps\treset\tunknown\tx_seen\tpulsed\twidest_ns\tnarrowest_ns\tcore_rise_ns\tapb_fall_ns\t"
                     "violations\n")
        for offset in sorted(results):
            result = results[offset]
            handle.write("%d\t%d\t%d\t%d\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%d\n" % (
                offset, result["reset"], result["unknown"], result["x_seen"], result["pulses"], result["widest"],
                result["narrowest"], result["core_rise"], result["apb_fall"], len(violations.get(offset, []))))


def run(args):
    for tool in ("sta", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError("%s not found" % tool)
    for path in (args.netlist, args.spef, args.sdc, args.harness):
        if not os.path.isfile(path):
            raise RuntimeError("missing %s" % path)
    digests = {}
    for path in (args.netlist, args.spef, args.sdc):
        with open(path, "rb") as handle:
            digests[path] = hashlib.sha256(handle.read()).hexdigest()
    os.makedirs(args.build, exist_ok=True)
    kit = kit_files()
    offsets = parse_offsets(args.offsets)
    times = []

    # Find the held bus in the netlist
    with open(args.netlist) as handle:
        text = handle.read()
    held = {}
    for match in HELD_CELL.finditer(text):
        held[int(match.group(1))] = "u_apb_regs.held_bus[%s]_reg" % match.group(1)
    if sorted(held) != list(range(HELD)):
        raise RuntimeError("%s: %d held bus flip-flops, expected %d" % (args.netlist, len(held), HELD))
    for cell in RACE_CELLS:
        if not re.search(r"^\s*sg13g2_\w+\s+\\%s\s" % re.escape(cell), text, re.M):
            raise RuntimeError("%s: no cell %s" % (args.netlist, cell))
    print("netlist: %s, %d held bus flip-flops" % (args.netlist, len(held)), flush=True)
    text, names, fillers = simulation_netlist(text)
    netlist = os.path.join(args.build, "ditso_rgbir_sim.v")
    with open(netlist, "w") as handle:
        handle.write(text)
    print("netlist: %s without %d fillers, %d escaped instance names made plain" % (netlist, fillers, len(names)),
          flush=True)

    # Write the delays
    start = time.time()
    sdf = os.path.join(args.build, "ditso_rgbir_slow.sdf")
    print("sdf: sta with %s and %s" % (args.spef, args.sdc), flush=True)
    write_sdf(args, kit, sdf, args.timeout)
    annotated, checks, dropped = read_sdf(sdf, list(held.values()) + RACE_CELLS, names)
    simulated = os.path.join(args.build, "ditso_rgbir_slow_delays.sdf")
    with open(simulated, "w") as handle:
        handle.write(annotated)
    times.append(("sdf", time.time() - start))
    pins = sorted(set(re.sub(r"\[\d+\]$", "", path.rpartition("/")[2]) for line in dropped
                      for path in line.split()[1:3] if path.endswith("]")))
    print("sdf: %s in %.0f s, %d timing checks of the race cells, %d wires to SRAM bus pins left out (%s)" %
          (sdf, times[-1][1], len(checks), len(dropped), " ".join(pins)), flush=True)

    # Build the bench
    start = time.time()
    models = local_models(kit, args.build)
    probes = write_probes(os.path.join(args.build, "sweep_probes.svh"), held, checks, names)
    print("bench: %d timing checks in the harness" % probes, flush=True)
    image = compile_bench(args, netlist, models, args.timeout)
    times.append(("compile", time.time() - start))

    # Run every offset in one simulation
    offset_file = os.path.join(args.build, "offsets.txt")
    with open(offset_file, "w") as handle:
        handle.write("\n".join(str(offset) for offset in offsets) + "\n")
    print("simulate: %d offsets from %+d to %+d ps" % (len(offsets), offsets[0], offsets[-1]), flush=True)
    results, violations, sdf_messages, phases = simulate(args, image, simulated, offset_file, len(offsets),
                                                         args.timeout)
    times.extend(phases)
    report(args, digests, results, violations, sdf_messages, times)


def main():
    parser = argparse.ArgumentParser(description="Sweep presetn across the rst_n release edge in a netlist "
                                                 "simulation with delays.")
    parser.add_argument("--netlist", default="build/flow/ditso_rgbir/views/ditso_rgbir.v")
    parser.add_argument("--spef", default="build/flow/ditso_rgbir/views/ditso_rgbir_slow.spef")
    parser.add_argument("--sdc", default="constraints/ditso_rgbir.sdc")
    parser.add_argument("--build", default="build/sweep")
    parser.add_argument("--harness", default="tests/xsim/reset_edge_sweep_tb.sv")
    parser.add_argument("--offsets", default="-3000:-1000:1000,-800,-600:600:20,-240:0:5,800,1000:3000:1000",
                        help="ps from the pclk edge, comma-separated values or start:stop:step groups")
    parser.add_argument("--preset-low", default="30.0", help="presetn low time in ns, under two pclk periods")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    try:
        run(args)
    except Exception as error:
        print("FAIL %s: %s" % (type(error).__name__, error), flush=True)
        return 1
    print("sweep: done, results in %s" % os.path.join(args.build, "report.txt"), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
