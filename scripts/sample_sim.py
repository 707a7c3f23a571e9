#!/usr/bin/env python3
# Reset sampling simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

MODEL = "tests/sampling/ditso_sampled_reset_sync.sv"
CELL_MODEL = "tests/sampling/sg13g2_slgcp_1.sv"
REPLACED = "ditso_sampled_reset_sync.sv"
SRAM_MODELS = ["RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
                   "--x-initial", "unique", "--x-assign", "unique", "-O1"]

SUMMARY = re.compile(r"^run (\w+): (\d+) trials, (\d+) failed(?:, (\d+) lost a commit)?")
SAMPLING = re.compile(r"^sampling: (\S+): (\d+) ambiguous samples, (\d+) took the old value, (\d+) disagreed")


def git_file(rev, path):
    result = subprocess.run(["git", "show", "%s:%s" % (rev, path)], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("git show %s:%s failed: %s" % (rev, path, result.stderr.strip()))
    return result.stdout


def design_sources(rev, build):
    # Take the RTL of the working tree, or write that of a commit into the build folder
    if rev is None:
        with open("design.json") as handle:
            files = json.load(handle)["files"]
        missing = [path for path in files if not os.path.isfile(path)]
        if missing:
            raise RuntimeError("design.json lists missing files: %s" % ", ".join(missing))
        return files
    folder = os.path.join(build, "rev")
    files = []
    for path in json.loads(git_file(rev, "design.json"))["files"]:
        copy = os.path.join(folder, path)
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as handle:
            handle.write(git_file(rev, path))
        files.append(copy)
    print("rtl: %d files of %s written to %s" % (len(files), rev, folder), flush=True)
    return files


def sram_models():
    folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    files = [os.path.join(folder, name) for name in SRAM_MODELS]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise RuntimeError("missing kit model %s" % ", ".join(missing))
    return files


def build_bench(args, build):
    with open("design.json") as handle:
        design = json.load(handle)
    bench = design["bench"]
    sources = design_sources(args.rev, build)

    # Put the sampling model in place of the synchronizer
    replaced = [path for path in sources if os.path.basename(path) == REPLACED]
    if len(replaced) != 1:
        raise RuntimeError("the design lists %d copies of %s" % (len(replaced), REPLACED))
    if not args.no_model:
        sources = [MODEL if path == replaced[0] else path for path in sources]
        print("model: %s in place of %s" % (MODEL, replaced[0]), flush=True)
    else:
        print("model: none, %s as it is" % replaced[0], flush=True)

    # Verilate and compile
    obj = os.path.join(build, "obj")
    if os.path.isdir(obj):
        shutil.rmtree(obj)
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(args.jobs), "--Mdir", obj, "--top-module", bench["top"],
                                                 "-o", "bench"]
    command += ["-I" + os.path.dirname(path) for path in bench["files"]]
    command += sram_models() + [CELL_MODEL] + sources + bench["files"]
    log = os.path.join(build, "build.log")
    print("build: verilator, %d RTL files and %d bench files, log in %s" % (len(sources), len(bench["files"]), log),
          flush=True)
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    binary = os.path.join(obj, "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        with open(log) as handle:
            errors = [line.rstrip() for line in handle if "%Error" in line or "error:" in line]
        raise RuntimeError("verilator exit %d\n%s" % (result.returncode, "\n".join(errors[:20])))
    print("build: done in %.0f s" % (time.time() - started), flush=True)
    return binary, design["clocks"][0]["period_ns"]


def run_bench(args, binary, period, build):
    plusargs = ["+test=" + args.test, "+sample_seed=%d" % args.seed, "+period_ns=%s" % period]
    if args.trials is not None:
        plusargs.append("+sample_trials=%d" % args.trials)
    log = os.path.join(build, "run.%s.log" % args.test)
    print("run: %s %s, log in %s" % (os.path.basename(binary), " ".join(plusargs), log), flush=True)
    started = time.time()
    lines = []
    with open(log, "w") as handle:
        process = subprocess.Popen([binary] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("run ", "BENCH")):
                print("  " + line.rstrip("\n"), flush=True)
        process.wait(timeout=args.timeout)
    print("run: exit %d after %.1f s" % (process.returncode, time.time() - started), flush=True)
    return process.returncode, lines


def report(args, status, lines):
    summary = None
    for line in lines:
        match = SUMMARY.match(line)
        if match and match.group(1) == args.test:
            summary = match
    ambiguous = 0
    disagreed = 0
    for line in lines:
        match = SAMPLING.match(line)
        if match:
            ambiguous += int(match.group(2))
            disagreed += int(match.group(4))
            print("model: %s, %s ambiguous samples, %s took the old value, %s disagreed" %
                  (match.group(1), match.group(2), match.group(3), match.group(4)))
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    errors = [line for line in lines if line.startswith("error:")]
    passed = status == 0 and bench_lines[-1:] == ["BENCH PASS"] and "BENCH FAIL" not in bench_lines and not errors
    trials = int(summary.group(2)) if summary else 0
    failed = int(summary.group(3)) if summary else 0
    lost = summary.group(4) if summary else None
    if not args.no_model:
        print("model: %d ambiguous samples, %d edges resolved differently by the two synchronizers" %
              (ambiguous, disagreed))
    for line in errors[:10]:
        print("  " + line)
    if lost is not None and int(lost) > 0:
        print("FAIL %s: %s of %d trials lost a commit that answered without apb_pslverr, %d failed in all, seed %d" %
              (args.test, lost, trials, failed, args.seed))
        return 1
    if failed > 0 or not passed:
        print("FAIL %s: %d of %d trials failed, %d bench errors, seed %d" %
              (args.test, failed, trials, len(errors), args.seed))
        return 1
    if not args.no_model and disagreed == 0:
        print("FAIL %s: no edge was resolved differently by the two synchronizers, so the case was not reached" %
              args.test)
        return 1
    print("PASS %s: %d trials, seed %d%s" % (args.test, trials, args.seed, "" if args.no_model else
                                             ", %d edges resolved differently" % disagreed))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Run a testbench run with a sampling model of the reset "
                                                 "synchronizers' first stages")
    parser.add_argument("--test", default="presetn_sample", help="run of tb/ditso_rgbir_tb.sv")
    parser.add_argument("--rev", help="take the RTL from this commit instead of the working tree")
    parser.add_argument("--no-model", action="store_true", help="keep the RTL synchronizer")
    parser.add_argument("--seed", type=int, default=1, help="seed of the sampling model")
    parser.add_argument("--trials", type=int, help="trials of the run, default its own")
    parser.add_argument("--build", help="build folder")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    build = args.build or os.path.join("build", "sample_sim", (args.rev or "work") + ("_rtl" if args.no_model else ""))
    os.makedirs(build, exist_ok=True)
    try:
        binary, period = build_bench(args, build)
        status, lines = run_bench(args, binary, period, build)
    except (RuntimeError, subprocess.TimeoutExpired) as problem:
        print("FAIL %s: %s" % (args.test, problem))
        return 1
    return report(args, status, lines)


if __name__ == "__main__":
    sys.exit(main())
