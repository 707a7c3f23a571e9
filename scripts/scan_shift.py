#!/usr/bin/env python3
# Scan shift simulation of the netlist

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time

CHAINS = 8
WALK = [0] * 8 + [1] + [0] * 8
MARGIN = 32

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.M | re.S)


def plain(name):
    return name.strip().lstrip("\\")


def kit_files():
    root = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    files = {
        "sram": os.path.join(root, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
        "core": os.path.join(root, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        "cells": os.path.join(root, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        "udp": os.path.join(root, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
    }
    missing = [path for path in files.values() if not os.path.isfile(path)]
    if missing:
        raise RuntimeError("missing kit model %s" % ", ".join(missing))
    return files


def export_netlist(database, build, timeout):
    netlist = os.path.join(build, os.path.splitext(os.path.basename(database))[0] + ".v")
    script = os.path.join(build, "export.tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (database, netlist))
    if os.path.exists(netlist):
        os.remove(netlist)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script],
                            capture_output=True, text=True, timeout=timeout)
    if result.returncode != 0 or not os.path.isfile(netlist):
        raise RuntimeError("openroad could not write %s:\n%s" % (netlist, (result.stdout + result.stderr)[-2000:]))
    return netlist


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "instance"]:
            raise RuntimeError("%s: unexpected header %s" % (path, " ".join(header)))
        for number, line in enumerate(handle, 2):
            fields = line.split()
            if len(fields) != 3:
                raise RuntimeError("%s:%d: expected three columns" % (path, number))
            chains.setdefault(int(fields[0]), {})[int(fields[1])] = fields[2]
    if sorted(chains) != list(range(CHAINS)):
        raise RuntimeError("%s: chains %s, expected 0 to %d" % (path, sorted(chains), CHAINS - 1))
    order = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise RuntimeError("%s: chain %d has gaps in its positions" % (path, chain))
        order[chain] = [positions[index] for index in range(len(positions))]
    return order


def break_chain(text, order, mode):
    # Cut the scan input of a flip-flop in the middle of chain 0, or swap it with that of the one before
    first = order[0][len(order[0]) // 2]
    second = order[0][len(order[0]) // 2 + 1]
    pins = {}
    for match in INSTANCE.finditer(text):
        name = plain(match.group(2))
        if name in (first, second):
            pins[name] = (match.start(3), match.end(3), match.group(3))
    if len(pins) != 2:
        raise RuntimeError("cannot find %s and %s in the netlist" % (first, second))
    nets = {name: re.search(r"\.SCD\(([^()]*)\)", body).group(1) for name, (_, _, body) in pins.items()}
    if mode == "cut":
        replacement = {first: nets[first], second: "1'b0"}
    else:
        replacement = {first: nets[second], second: nets[first]}
    for name, (start, end, body) in sorted(pins.items(), key=lambda item: -item[1][0]):
        body = re.sub(r"\.SCD\([^()]*\)", lambda match: ".SCD(%s)" % replacement[name], body)
        text = text[:start] + body + text[end:]
    if mode == "cut":
        print("break: chain 0, scan input of %s tied low" % second, flush=True)
    else:
        print("break: chain 0, scan inputs of %s and %s swapped" % (first, second), flush=True)
    return text


def wrap_flops(text, masters, cells_file, delay):
    # Give every flip-flop a small clock-to-Q delay, because with zero-delay cell models a flip-flop behind more
    # clock buffers samples its neighbour after the neighbour has already shifted
    with open(cells_file) as handle:
        library = handle.read()
    wrappers = ["`timescale 1ns / 1ps\n"]
    for master in sorted(masters):
        header = re.search(r"module %s \(([^)]*)\);(.*?)endmodule" % master, library, re.S)
        if header is None:
            raise RuntimeError("no model for %s in %s" % (master, cells_file))
        ports = [port.strip() for port in header.group(1).split(",")]
        outputs = set()
        for declaration in re.findall(r"^\s*output\s+([^;]*);", header.group(2), re.M):
            outputs.update(port.strip() for port in declaration.split(","))
        lines = ["module %s_delayed (%s);" % (master, ", ".join(ports))]
        for port in ports:
            lines.append("  %s %s;" % ("output" if port in outputs else "input", port))
            if port in outputs:
                lines.append("  wire %s_cell;" % port)
        connections = ", ".join(".%s(%s%s)" % (port, port, "_cell" if port in outputs else "") for port in ports)
        lines.append("  %s flop (%s);" % (master, connections))
        for port in sorted(outputs):
            lines.append("  assign #%s %s = %s_cell;" % (delay, port, port))
        lines.append("  always @(scan_shift_tb.probe) $display(\"probe %%b %%m\", %s);" % sorted(outputs)[0])
        lines.append("endmodule\n")
        wrappers.append("\n".join(lines))
    text = re.sub(r"^(\s*)(%s)(\s)" % "|".join(sorted(masters)), r"\1\2_delayed\3", text, flags=re.M)
    return text, "\n".join(wrappers)


def sequence(chain, length):
    generator = random.Random(7919 * (chain + 1))
    return WALK + [generator.getrandbits(1) for _ in range(length - len(WALK))]


def run(args):
    os.makedirs(args.build, exist_ok=True)
    kit = kit_files()
    order = read_chains(args.chains)
    netlist = args.netlist
    if netlist.endswith(".odb"):
        print("export: %s to Verilog" % netlist, flush=True)
        netlist = export_netlist(netlist, args.build, args.timeout)
    with open(netlist) as handle:
        text = handle.read()
    print("netlist: %s, chains: %s" % (netlist, args.chains), flush=True)

    # Check the chains file against the scan flip-flops of the netlist
    # Leave out the spare flip-flops, which sit on no chain with their inputs tied
    flops = {}
    spares = 0
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith("sg13g2_sdf"):
            if plain(match.group(2)).startswith("spare_"):
                spares += 1
                continue
            flops[plain(match.group(2))] = match.group(1)
    print("netlist: %d scan flip-flops, %d spare flip-flops left out" % (len(flops), spares), flush=True)
    listed = [name for chain in order.values() for name in chain]
    unknown = sorted(set(listed) - set(flops))
    repeated = len(listed) - len(set(listed))
    unlisted = len(set(flops) - set(listed))
    checks = [("chains file", not unknown and not repeated and not unlisted,
               "%d of %d scan flip-flops listed, %d unknown, %d listed twice%s" %
               (len(set(listed) & set(flops)), len(flops), len(unknown), repeated,
                " (%s)" % " ".join(unknown[:3]) if unknown else ""))]
    print("%s chains file: %s" % ("PASS" if checks[0][1] else "FAIL", checks[0][2]), flush=True)

    if args.break_chain:
        text = break_chain(text, order, args.break_chain)
    text, wrappers = wrap_flops(text, set(flops.values()), kit["cells"], args.delay)
    simulated = os.path.join(args.build, "shift_netlist.v")
    with open(simulated, "w") as handle:
        handle.write(text)
    wrapper_file = os.path.join(args.build, "shift_flops.v")
    with open(wrapper_file, "w") as handle:
        handle.write(wrappers)

    # Write one sequence a chain, each longer than the longest chain
    longest = max(len(chain) for chain in order.values())
    length = len(WALK) + longest + MARGIN
    cycles = longest + length
    patterns = {chain: sequence(chain, length) for chain in order}
    stimulus_file = os.path.join(args.build, "stimulus.txt")
    with open(stimulus_file, "w") as handle:
        for cycle in range(cycles):
            bits = [patterns[chain][cycle] if cycle < length else 0 for chain in range(CHAINS)]
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    # Compile and shift
    image = os.path.join(args.build, "scan_shift.vvp")
    log = os.path.join(args.build, "compile.log")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "scan_shift_tb", "-o", image, args.harness, wrapper_file,
               simulated, kit["sram"], kit["core"], "-l", kit["cells"], "-l", kit["udp"]]
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    with open(log) as handle:
        errors = [line for line in handle if "error" in line.lower()]
    if result.returncode != 0 or errors:
        raise RuntimeError("iverilog failed, see %s:\n%s" % (log, "".join(errors[:10])))
    print("compile: %.0f s, %d cells" % (time.time() - start, len(INSTANCE.findall(text))), flush=True)

    response_file = os.path.join(args.build, "response.txt")
    if os.path.exists(response_file):
        os.remove(response_file)
    start = time.time()
    process = subprocess.Popen(["vvp", "-n", image, "+stimulus=" + stimulus_file, "+response=" + response_file,
                                "+cycles=%d" % cycles, "+probe=%d" % (length - 1)],
                               stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    watchdog = threading.Timer(args.timeout, process.kill)
    watchdog.start()
    probes = {}
    tail = []
    for line in process.stdout:
        if line.startswith("probe "):
            value, path = line[6:].rstrip("\n").split(" ", 1)
            probes[plain(path.split(".dut.", 1)[-1].strip())] = value
        else:
            print("  " + line.rstrip(), flush=True)
            tail.append(line)
    process.wait()
    watchdog.cancel()
    if time.time() - start >= args.timeout:
        raise RuntimeError("vvp timed out after %d s" % args.timeout)
    if process.returncode != 0 or not any(line.startswith("shift done") for line in tail):
        raise RuntimeError("vvp stopped early (exit %d)" % process.returncode)
    with open(response_file) as handle:
        responses = [line.strip() for line in handle if line.strip()]
    if len(responses) != cycles:
        raise RuntimeError("%d of %d responses recorded" % (len(responses), cycles))
    print("shift: %d cycles in %.0f s" % (cycles, time.time() - start), flush=True)

    # Compare each scan_out with its pattern, delayed by the chain length
    for chain in range(CHAINS):
        expected_length = len(order[chain])
        pattern = "".join(str(bit) for bit in patterns[chain])
        observed = "".join(response[CHAINS - 1 - chain] for response in responses)
        found = observed.find(pattern)
        arrival = found + 1 if found >= 0 else None
        misplaced = sum(1 for position, name in enumerate(order[chain])
                        if probes.get(name) != str(patterns[chain][length - 1 - position]))
        passed = arrival == expected_length and misplaced == 0
        detail = "%d flip-flops in the chains file, %s, %d flip-flops out of order" % (
            expected_length,
            "pattern of %d bits arrived after %d cycles" % (length, arrival) if arrival else "pattern never arrived",
            misplaced)
        checks.append(("chain %d" % chain, passed, detail))
        print("%s chain %d: %s" % ("PASS" if passed else "FAIL", chain, detail), flush=True)
    return checks


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", default="build/flow/ditso_rgbir/final.odb",
                        help="Verilog netlist, or a database to write one from")
    parser.add_argument("--chains", default="build/flow/ditso_rgbir/chains.tsv")
    parser.add_argument("--harness", default="tests/xsim/scan_shift_tb.sv")
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--delay", default="0.01", help="clock-to-Q delay in ns")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--break", dest="break_chain", choices=["cut", "swap"],
                        help="cut or swap two scan connections of chain 0 in a scratch copy")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print("FAIL %s not found" % tool)
            print("0 passed, 1 failed")
            return 1
    try:
        checks = run(args)
    except Exception as error:
        print("FAIL %s: %s" % (type(error).__name__, error))
        print("0 passed, 1 failed")
        return 1
    failed = sum(1 for _, passed, _ in checks if not passed)
    print("%d passed, %d failed" % (len(checks) - failed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
