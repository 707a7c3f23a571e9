#!/usr/bin/env python3
# Reset X check in Icarus

import argparse
import json
import os
import shutil
import subprocess
import sys

CASES = [
    ("core", "rst_n alone after a joint reset"),
    ("apb", "presetn alone after a joint reset"),
    ("powerup", "rst_n and presetn together from power-up"),
]

INJECT_MODULE = "ditso_output_stage.sv"
INJECT_LINE = "      m_valid <= 1'b0;\n"

# The held bus of release 1.3 is reset from a synchronizer without a reset of its own, so pclk must run while both
# resets are asserted. The probe counts the edges that the design sees then.
MIN_JOINT_PCLK = 3
PCLK_LINE = "    .pclk          (pclk),\n"
PCLK_GATED = "    .pclk          (pclk & (rst_n | presetn)),\n"

PROBE = """// Reset X check probe

`timescale 1ns / 1ps

module reset_xsim_probe;

  int joint_edges = 0;

  // Count the design's pclk edges while both reset ports are asserted
  always @(posedge reset_xsim_tb.dut.pclk)
    if (!reset_xsim_tb.rst_n && !reset_xsim_tb.presetn) joint_edges++;

  final $display("PROBE joint_pclk_edges %0d", joint_edges);

endmodule
"""


def kit_files():
    root = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    sram = os.path.join(root, "sg13g2_sram", "verilog")
    cells = os.path.join(root, "sg13g2_stdcell", "verilog")
    files = [
        os.path.join(sram, "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
        os.path.join(sram, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(cells, "sg13g2_stdcell.v"),
        os.path.join(cells, "sg13g2_udp.v"),
    ]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise RuntimeError("missing kit model %s" % ", ".join(missing))
    return files


def inject_x(sources, build):
    # Drop the m_valid reset in a scratch copy of the design's own output stage
    matches = [path for path in sources if os.path.basename(path) == INJECT_MODULE]
    if len(matches) != 1:
        raise RuntimeError("the design lists %d copies of %s" % (len(matches), INJECT_MODULE))
    original = matches[0]
    with open(original) as handle:
        text = handle.read()
    if text.count(INJECT_LINE) != 1:
        raise RuntimeError("cannot find the m_valid reset in %s" % original)
    scratch = os.path.join(build, "inject")
    os.makedirs(scratch, exist_ok=True)
    copy = os.path.join(scratch, INJECT_MODULE)
    with open(copy, "w") as handle:
        handle.write(text.replace(INJECT_LINE, ""))
    print("inject: %s without the m_valid reset" % copy, flush=True)
    return [copy if path == original else path for path in sources]


def stop_pclk(harness, build):
    # Gate the design's pclk off while both resets are asserted, in a scratch copy of the harness
    with open(harness) as handle:
        text = handle.read()
    if text.count(PCLK_LINE) != 1:
        raise RuntimeError("cannot find the pclk connection in %s" % harness)
    scratch = os.path.join(build, "inject")
    os.makedirs(scratch, exist_ok=True)
    copy = os.path.join(scratch, os.path.basename(harness))
    with open(copy, "w") as handle:
        handle.write(text.replace(PCLK_LINE, PCLK_GATED))
    print("stop-pclk: %s with pclk held low while both resets are asserted" % copy, flush=True)
    return copy


def joint_pclk_problem(output):
    # Read the probe's count, which every case must print
    counts = [line.split()[2] for line in output.splitlines()
              if line.startswith("PROBE joint_pclk_edges ") and len(line.split()) == 3]
    if len(counts) != 1 or not counts[0].isdigit():
        return "the probe did not report the pclk edges of the joint reset"
    edges = int(counts[0])
    print("  joint reset: %d pclk edges" % edges)
    if edges < MIN_JOINT_PCLK:
        return "%d pclk edges while both resets were asserted, below %d" % (edges, MIN_JOINT_PCLK)
    return None


def run(args):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise RuntimeError("%s not found" % tool)
    with open(args.design) as handle:
        sources = json.load(handle)["files"]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        raise RuntimeError("%s lists missing files: %s" % (args.design, ", ".join(missing)))
    os.makedirs(args.build, exist_ok=True)
    if args.inject_x:
        sources = inject_x(sources, args.build)
    harness = stop_pclk(args.harness, args.build) if args.stop_pclk else args.harness
    probe = os.path.join(args.build, "reset_xsim_probe.sv")
    with open(probe, "w") as handle:
        handle.write(PROBE)

    # Compile the harness first so that its timescale covers the RTL
    image = os.path.join(args.build, "reset_xsim.vvp")
    log = os.path.join(args.build, "compile.log")
    kit = kit_files()
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_xsim_tb", "-s", "reset_xsim_probe", "-o", image,
               harness, probe]
    command += sources + kit[:2] + ["-l", kit[2], "-l", kit[3]]
    print("compile: %d RTL files of %s, log in %s" % (len(sources), args.design, log), flush=True)
    if os.path.exists(image):
        os.remove(image)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    with open(log) as handle:
        messages = handle.read().splitlines()
    errors = [line for line in messages if "error" in line.lower()]
    if result.returncode != 0 or errors or not os.path.isfile(image):
        raise RuntimeError("iverilog exit %d\n%s" % (result.returncode, "\n".join(errors[:20])))
    kit_warnings = len([line for line in messages if line.startswith(tuple(os.path.dirname(path) for path in kit))])
    print("compile: done, %d warnings in the design and %d in the kit models" %
          (len(messages) - kit_warnings, kit_warnings), flush=True)

    # Run every case from an all-X start, with pclk running through the joint reset
    passed = 0
    for name, title in CASES:
        print("case %s: %s" % (name, title), flush=True)
        try:
            result = subprocess.run(["vvp", "-n", image, "+case=" + name], capture_output=True, text=True,
                                    timeout=args.timeout)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output = "time-out after %d s" % args.timeout
        verdict = [line for line in output.splitlines() if line.startswith("RESULT ")]
        for line in output.splitlines():
            if line.startswith("  "):
                print(line)
        problem = joint_pclk_problem(output)
        if problem:
            print("  %s" % problem)
        if len(verdict) == 1 and verdict[0].split()[2] == "PASS" and not problem:
            passed += 1
            print("PASS %s" % name, flush=True)
        else:
            print(verdict[0] if verdict else output[-2000:])
            print("FAIL %s" % name, flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check that every reset leaves the outputs known.")
    parser.add_argument("--design", default="design.json", help="design description whose RTL files are simulated")
    parser.add_argument("--harness", default="tests/xsim/reset_xsim_tb.sv")
    parser.add_argument("--build", default="build/xsim")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--inject-x", action="store_true", help="leave m_axis_tvalid without reset")
    parser.add_argument("--stop-pclk", action="store_true", help="hold the design's pclk low during the joint reset")
    args = parser.parse_args()

    try:
        passed = run(args)
    except Exception as error:
        print("FAIL %s: %s" % (type(error).__name__, error))
        passed = 0
    failed = len(CASES) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
