# Hand-off views

import os
import re
import shutil
import subprocess
import sys

OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]
CORNERS = ["slow", "typ", "fast"]
SIDES = ["max", "min"]
STA = ["sta", "-no_init", "-no_splash", "-exit"]
LIBRARIES = {"slow": ("CELL_LIB", "SRAM_LIB"), "typ": ("CELL_LIB_TYP", "SRAM_LIB_TYP"),
             "fast": ("CELL_LIB_FAST", "SRAM_LIB_FAST")}
SPEF_DATE = '*DATE "00:00:00 Thursday January 01, 1970"\n'
MODES = {"func": "", "shift": "_shift"}


def fail(message):
    print("views: FAILED, %s" % message, flush=True)
    sys.exit(1)


def run_session(view):
    print("views: session %s" % view, flush=True)
    status = subprocess.run(OPENROAD + ["flow/views.tcl"], env=dict(os.environ, VIEW=view)).returncode
    if status:
        fail("session %s exited with %d" % (view, status))


def copy_parasitics(source, target):
    # Copy a SPEF with a fixed date line, so that the same database gives the same bytes
    dated = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*DATE ") and not dated:
                line = SPEF_DATE
                dated += 1
            writer.write(line)
    if dated != 1:
        fail("no *DATE line in %s" % source)


def characterize(corners, base, work):
    # Measure the boundary of every corner in its own sta session, all corners at once
    os.makedirs(work, exist_ok=True)
    processes = {}
    for corner in corners:
        log = open(os.path.join(work, corner + ".log"), "w")
        environment = dict(os.environ, CHARACTERIZE_OUT=os.path.join(work, corner + ".txt"),
                           CHARACTERIZE_NETLIST=base + ".v", CHARACTERIZE_SPEF="%s_%s.spef" % (base, corner),
                           CHARACTERIZE_CELL_LIB=os.environ[LIBRARIES[corner][0]],
                           CHARACTERIZE_SRAM_LIB=os.environ[LIBRARIES[corner][1]])
        print("views: characterization of %s started" % corner, flush=True)
        processes[corner] = (subprocess.Popen(STA + ["flow/characterize.tcl"], env=environment, stdout=log,
                                              stderr=subprocess.STDOUT), log)
    for corner, (process, log) in processes.items():
        status = process.wait()
        log.close()
        if status or not os.path.exists(os.path.join(work, corner + ".txt")):
            fail("characterization of %s exited with %d, see %s" % (corner, status, os.path.join(work, corner + ".log")))
        print("views: characterization of %s done" % corner, flush=True)


def bounding_area(path):
    with open(path) as handle:
        match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", handle.read(), flags=re.MULTILINE)
    if not match:
        fail("no SIZE in %s" % path)
    return float(match.group(1)) * float(match.group(2))


def netlist_ports(path):
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
            if not match:
                continue
            direction, left, right, name = match.groups()
            if left is None:
                ports[name] = direction
                continue
            for bit in range(min(int(left), int(right)), max(int(left), int(right)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
    return ports


def lef_contents(path):
    pins = {}
    obstructions = set()
    section = pin = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "layers": set()}
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER" and section == "pin":
                pins[pin]["layers"].add(words[1])
            elif words[0] == "LAYER" and section == "obs":
                obstructions.add(words[1])
            elif words == ["END", pin] or (words == ["END"] and section == "obs"):
                section = None
    return pins, obstructions


def free_top_metal(path):
    # Drop the abstract's TopMetal2 obstructions
    # The floorplan blocks every layer over the notch, TopMetal2 too, but the block draws nothing on TopMetal2, and the
    # chip's supply straps must be free to cross the whole outline.
    kept, layer, section, dropped = [], None, None, 0
    with open(path) as handle:
        lines = handle.readlines()
    for line in lines:
        words = line.replace(";", " ").split()
        if words[:1] == ["OBS"]:
            section = "obs"
        elif section == "obs" and words[:1] == ["LAYER"]:
            layer = words[1]
        elif section == "obs" and words == ["END"]:
            section = layer = None
        if section == "obs" and layer == "TopMetal2":
            dropped += words[:1] != ["LAYER"]
            continue
        kept.append(line)
    with open(path, "w") as handle:
        handle.writelines(kept)
    print("views: %d TopMetal2 obstruction shapes dropped from the abstract" % dropped, flush=True)


def main():
    design = os.environ["DESIGN"]
    build = os.environ["BUILD_DIR"]
    views = os.environ["VIEWS_DIR"]
    base = os.path.join(views, design)
    names = [design + suffix for suffix in [".lef", ".v", "_pg.v"]]
    names += ["%s_%s_%s.lib" % (design, corner, side) for corner in CORNERS for side in SIDES]
    names += ["%s_%s.spef" % (design, corner) for corner in CORNERS]
    names += [design + suffix + ".sdc" for suffix in MODES.values()]
    names += [design + ".gds"]

    # Clear the old views
    os.makedirs(views, exist_ok=True)
    for name in names + ["manifest.txt"]:
        path = os.path.join(views, name)
        if os.path.exists(path):
            os.remove(path)

    # Copy the layout and parasitics
    shutil.copyfile(os.environ["INPUT_GDS"], base + ".gds")
    for corner in ["slow", "fast"]:
        copy_parasitics(os.path.join(build, "final_%s.spef" % corner), "%s_%s.spef" % (base, corner))
    print("views: layout and parasitics copied", flush=True)

    # Derive the nominal parasitics for the typical corner
    # The extraction scales the slow and fast corners through the capacitance unit alone, so a unit of 1 PF in the
    # slow file restores the nominal extraction.
    with open(base + "_slow.spef") as handle:
        text = handle.read()
    text, count = re.subn(r"^\*C_UNIT \S+ PF$", "*C_UNIT 1 PF", text, count=1, flags=re.MULTILINE)
    if count != 1:
        fail("no *C_UNIT line in %s_slow.spef" % base)
    with open(base + "_typ.spef", "w") as handle:
        handle.write(text)
    del text
    print("views: nominal parasitics written for the typical corner", flush=True)

    # Write the abstract, the netlists and one timing model for each corner
    run_session("abstract")
    free_top_metal(base + ".lef")
    # Time the final netlist flat at each corner and write a late and an early model from it
    work = os.path.join(views, "characterization")
    characterize(CORNERS, base, work)
    area = bounding_area(base + ".lef")
    for corner in CORNERS:
        for side in SIDES:
            command = [sys.executable, "flow/timing_model.py", os.path.join(work, corner + ".txt"),
                       "--netlist", base + ".v", "--design", design, "--corner", corner, "--side", side,
                       "--cell-library", os.environ[LIBRARIES[corner][0]], "--area", "%.3f" % area,
                       "--clock-slews", os.environ["MODEL_CLOCK_SLEWS"], "--data-slews", os.environ["MODEL_DATA_SLEWS"],
                       "--loads", os.environ["MODEL_LOADS"], "--output", "%s_%s_%s.lib" % (base, corner, side)]
            if subprocess.run(command).returncode:
                fail("model %s %s not written" % (corner, side))
    run_session("readback")

    # Write standalone constraints for each mode
    # The project SDC sources a helper that only this machine has. OpenSTA resolves it while the SDC is read, and
    # write_sdc then gives plain commands on the final netlist.
    for mode, suffix in MODES.items():
        run_session("constraints_" + mode)
        written = "%s_%s.written.sdc" % (base, mode)
        with open(written) as handle:
            lines = handle.read().splitlines()
        os.remove(written)
        sourced = [line for line in lines if re.match(r"\s*source\b", line)]
        if not lines or sourced:
            fail("constraints of mode %s are empty or source another file" % mode)
        header = ["# Generated by flow/views.py (write_sdc in flow/views.tcl) from %s, mode %s"
                  % (os.environ["SDC_FILE"], mode),
                  "# Port budgets refer to the register clock pin nearest the mean clock arrival of this layout.",
                  "# Use with %s.v and its SPEF." % design]
        with open(base + suffix + ".sdc", "w") as handle:
            handle.write("\n".join(header + lines) + "\n")
        print("views: %s%s.sdc written, %d lines" % (design, suffix, len(lines)), flush=True)

    # Check that every view was written
    sizes = {}
    for name in names:
        path = os.path.join(views, name)
        sizes[name] = os.path.getsize(path) if os.path.exists(path) else 0
    empty = [name for name in names if not sizes[name]]
    if empty:
        fail("missing or empty: %s" % " ".join(empty))

    # Check the abstract against the netlists
    ports = netlist_ports(base + ".v")
    supplies = set(netlist_ports(base + "_pg.v")) - set(ports)
    if not ports or not supplies:
        fail("no ports or no supply ports in the netlists")
    pins, obstructions = lef_contents(base + ".lef")
    missing = sorted((set(ports) | supplies) - set(pins))
    extra = sorted(set(pins) - set(ports) - supplies)
    if missing or extra:
        fail("LEF pins differ from the netlist, missing %s, extra %s" % (missing[:10], extra[:10]))
    supply_layer = os.environ["VIEWS_SUPPLY_LAYER"]
    for supply in sorted(supplies):
        if pins[supply]["use"] not in ("POWER", "GROUND") or supply_layer not in pins[supply]["layers"]:
            fail("supply pin %s is not a %s power or ground pin in the LEF" % (supply, supply_layer))
    wanted = os.environ["VIEWS_OBS_LAYERS"].split()
    unobstructed = [layer for layer in wanted if layer not in obstructions]
    if unobstructed:
        fail("LEF has no obstruction on %s" % " ".join(unobstructed))
    print("views: LEF has %d signal pins, supplies %s on %s, obstructions on %s"
          % (len(ports), " ".join(sorted(supplies)), supply_layer, " ".join(sorted(obstructions))), flush=True)

    # Check the model pins against the netlist
    for corner in CORNERS:
        for side in SIDES:
            with open("%s_%s_%s.lib" % (base, corner, side)) as handle:
                model = set(re.findall(r'^\s*(?:pg_)?pin \("([^"]+)"\)', handle.read(), flags=re.MULTILINE))
            if model != set(ports) | supplies:
                fail("%s_%s_%s.lib pins differ from the netlist, missing %s, extra %s"
                     % (design, corner, side, sorted(set(ports) - model)[:10],
                        sorted(model - set(ports) - supplies)[:10]))

    # Report the sizes
    with open(os.path.join(views, "manifest.txt"), "w") as handle:
        for name in names:
            handle.write("%s\t%d\n" % (name, sizes[name]))
            print("STAGE views: %-28s %12d bytes" % (name, sizes[name]), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
