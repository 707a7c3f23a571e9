# Standalone constraints check

import argparse
import os
import re
import subprocess
import sys

CORNERS = ["slow", "typ", "fast"]
LIBRARIES = {"slow": ("CELL_LIB", "SRAM_LIB"), "typ": ("CELL_LIB_TYP", "SRAM_LIB_TYP"),
             "fast": ("CELL_LIB_FAST", "SRAM_LIB_FAST")}
# Clock periods (ns) of each mode, from constraints/ditso_rgbir.sdc
PERIODS = {"func": {"clk": 6.734, "pclk": 20.0}, "shift": {"clk": 40.0, "pclk": 40.0}}
RESULTS = {"PASS": 0, "FAIL": 0}

SESSION_TCL = """\
define_corners @CORNERS@
@LIBERTY@
read_verilog @NETLIST@
link_design @DESIGN@
@SPEF@

# Read the constraints between markers, so that their warnings can be told apart
puts "check: sdc begin"
if {[catch {read_sdc @SDC@} message]} {
  puts "check: sdc error $message"
}
puts "check: sdc end"

# Report the clocks
foreach clock [all_clocks] {
  puts "check: clock [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]\\
    [llength [get_property $clock sources]]"
}

# Report unclocked and unconstrained timing
puts "check: setup begin"
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -multiple_clock -loops \\
  -generated_clocks
puts "check: setup end"
puts "check: slack [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]"
puts "check: done"
"""


def report(passed, name, detail):
    status = "PASS" if passed else "FAIL"
    RESULTS[status] += 1
    print("%s %-24s %s" % (status, name, detail), flush=True)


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


def damage_copy(path, work):
    """Rename the first reference pin of a copy, so that one object matches nothing."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", text)
    if not match:
        sys.exit("FAIL damage: no reference pin in %s" % path)
    text = text.replace(match.group(1), match.group(1) + "_moved", 1)
    copy = os.path.join(work, "damaged_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    print("damaged: %s renamed to %s_moved once in %s" % (match.group(1), match.group(1), copy), flush=True)
    return copy


def check_text(label, path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    first = lines[0] if lines else ""
    report(first.startswith("#") and "enerated" in first and bool(re.search(r"\S+\.(py|tcl)\b", first)),
           "%s header" % label, first[:100] or "empty file")
    code = ["" if line.lstrip().startswith("#") else line for line in lines]
    sourced = [number + 1 for number, line in enumerate(code) if re.search(r"(^|[;\[{])\s*source\b", line)]
    outside = [number + 1 for number, line in enumerate(code) if re.search(r"(^|[\s{\"])/\w", line)]
    report(not sourced and not outside, "%s self-contained" % label,
           "source on lines %s, absolute paths on lines %s" % (sourced[:5] or "none", outside[:5] or "none"))


# The spare flip-flops' clock pins are tied low until a metal-only ECO takes one into use, so check_setup lists them
# as unclocked; any other pin that it lists is a finding
SPARE_PIN = re.compile(r"^spare_g\d+_\w+/\w+$")


def setup_findings(lines):
    """Return the lines of check_setup's report that are findings, and the number of spare pins set aside"""
    sections = []
    for line in lines:
        if not line.strip():
            continue
        if line.startswith((" ", "\t")) and sections:
            sections[-1][1].append(line.strip())
        else:
            sections.append((line.strip(), []))
    findings = []
    spares = 0
    for title, entries in sections:
        kept = [entry for entry in entries if not SPARE_PIN.match(entry)]
        spares += len(entries) - len(kept)
        if kept or not entries:
            findings += [title] + kept
    return findings, spares


def main():
    parser = argparse.ArgumentParser(description="Read the hand-off SDC in a fresh OpenSTA session with the views only")
    parser.add_argument("views", help="views folder")
    parser.add_argument("--sdc", nargs="+", help="check these files instead, as mode:path (func or shift)")
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--work", default="build/flow/ditso_rgbir/checks/sdc")
    parser.add_argument("--damage", action="store_true", help="check a copy with one reference pin renamed")
    args = parser.parse_args()
    config = settings()
    design = config["DESIGN"]
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    if args.sdc:
        files = [entry.split(":", 1) for entry in args.sdc]
        if any(len(entry) != 2 for entry in files):
            parser.error("give each --sdc as mode:path")
    else:
        files = [["func", os.path.join(args.views, design + ".sdc")],
                 ["shift", os.path.join(args.views, design + "_shift.sdc")]]
    netlist = os.path.abspath(os.path.join(args.views, design + ".v"))
    spefs = {corner: os.path.abspath(os.path.join(args.views, "%s_%s.spef" % (design, corner)))
             for corner in args.corners}
    needed = [netlist] + list(spefs.values()) + [path for _, path in files]
    needed += [config[name] for corner in args.corners for name in LIBRARIES[corner]]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing or any(mode not in PERIODS for mode, _ in files):
        report(False, "inputs", "missing %s, modes %s" % (" ".join(missing) or "nothing",
                                                           " ".join(mode for mode, _ in files)))
        return 1

    # Start one session for each file
    sessions = []
    for mode, path in files:
        if args.damage:
            path = damage_copy(path, work)
        check_text(mode, path)
        liberty = "\n".join("read_liberty -corner %s %s" % (corner, config[name])
                            for corner in args.corners for name in LIBRARIES[corner])
        spef = "\n".join("read_spef -corner %s %s" % (corner, spefs[corner]) for corner in args.corners)
        script = SESSION_TCL
        for key, value in {"CORNERS": " ".join(args.corners), "LIBERTY": liberty, "NETLIST": netlist,
                           "DESIGN": design, "SPEF": spef, "SDC": os.path.abspath(path)}.items():
            script = script.replace("@%s@" % key, value)
        tcl = os.path.join(work, "read_%s.tcl" % mode)
        with open(tcl, "w") as handle:
            handle.write(script)
        log = os.path.join(work, "read_%s.log" % mode)
        print("%s: reading %s in sta with %s.v, the kit's Liberty and the SPEF of %s"
              % (mode, path, design, " ".join(args.corners)), flush=True)
        with open(log, "w") as handle:
            # Run in the work folder, so that no file beside the views is found by a relative path
            process = subprocess.Popen(["sta", "-threads", "1", "-no_init", "-no_splash", "-exit", tcl],
                                       stdout=handle, stderr=subprocess.STDOUT, cwd=work)
        sessions.append((mode, log, process))

    # Judge each session from its log
    for mode, log, process in sessions:
        process.wait()
        with open(log) as handle:
            lines = handle.read().splitlines()
        markers = [line for line in lines if line.startswith("check: ")]
        if process.returncode or "check: done" not in markers or "check: sdc end" not in markers:
            report(False, "%s session" % mode, "sta ended with status %d before its last report, see %s"
                   % (process.returncode, log))
            continue
        begin, end = lines.index("check: sdc begin"), lines.index("check: sdc end")
        complaints = [line for line in lines[begin + 1:end] if re.search(r"\b(Warning|Error)\b", line)
                      or line.startswith("check: sdc error")]
        report(not complaints, "%s read" % mode, "%d warnings or errors while reading%s"
               % (len(complaints), (": " + " | ".join(complaints[:3])) if complaints else ""))

        # Check the clocks
        clocks = {}
        for line in markers:
            fields = line.split()
            if fields[1] == "clock" and len(fields) == 6:
                clocks[fields[2]] = (float(fields[3]), fields[4] == "1", int(fields[5]))
        for name, period in PERIODS[mode].items():
            found = clocks.get(name)
            report(found is not None and abs(found[0] - period) < 1e-4 and found[1] and found[2] == 1,
                   "%s clock %s" % (mode, name),
                   "period %s ns, %s, wanted %.3f ns propagated" % (
                       "%.3f" % found[0] if found else "missing", "propagated" if found and found[1] else "ideal",
                       period))
        extra = sorted(set(clocks) - set(PERIODS[mode]))
        if extra:
            report(False, "%s clocks" % mode, "unexpected clocks %s" % " ".join(extra))

        # Check for unconstrained timing
        start, stop = lines.index("check: setup begin"), lines.index("check: setup end")
        findings, spares = setup_findings(lines[start + 1:stop])
        report(not findings, "%s check_setup" % mode, "%d lines%s%s" % (len(findings), (": " + " | ".join(
            line.strip() for line in findings[:3])) if findings else ", nothing unclocked or unconstrained",
            ", %d spare flip-flop pins (clock tied low) set aside" % spares if spares else ""))
        slacks = [line.split()[2:] for line in markers if line.startswith("check: slack")]
        if slacks:
            print("%s: worst setup slack %.3f ns, worst hold slack %.3f ns over %s"
                  % (mode, float(slacks[0][0]), float(slacks[0][1]), " ".join(args.corners)), flush=True)

    print("%d passed, %d failed" % (RESULTS["PASS"], RESULTS["FAIL"]), flush=True)
    return 1 if RESULTS["FAIL"] else 0


if __name__ == "__main__":
    sys.exit(main())
