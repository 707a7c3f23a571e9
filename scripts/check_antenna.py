# Antenna check of a GDS

import argparse
import math
import os
import re
import signal
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ET

import klayout.db as kdb

# Short names of the deck's cumulative ratios
METALS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5", "TopMetal1": "tm1",
          "TopMetal2": "tm2"}
VIAS = {"Via1": "v1", "Via2": "v2", "Via3": "v3", "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}
REQUIRED_RULES = ["Ant.a", "Ant.c"] + ["Ant.b_" + metal for metal in METALS]

# Deck lines printed as progress
PROGRESS = re.compile(r"Loading database|Total no\. of polygons|Evaluating \w+_drw ratio|Executing rule")
VALUE = re.compile(r"^(?:\[#([^\]]+)\] )?([a-z-]+): (.*)$")
GEOMETRY = {"polygon": kdb.DPolygon, "box": kdb.DBox, "edge": kdb.DEdge, "edge-pair": kdb.DEdgePair,
            "path": kdb.DPath}


def fail(message):
    print("check-antenna: FAIL " + message, flush=True)
    sys.exit(1)


def strict_deck(kit_deck, build):
    deck_dir = os.path.dirname(kit_deck)
    # Count a diode only from the layer that joins it, and never as the has_diode flag, so that Ant.b holds on
    # every layer below the join.
    substitutions = [
        ("area(d) > 0.16 ? 1 : 0", re.escape("area(d) > 0.16 ? 1 : 0"), lambda match: "0"),
        ("{ var =>", re.escape("{ var =>"), lambda match: '{ "d" => diode, var =>'),
        ("area(#{var})", re.escape("area(#{var})"), lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
        ("script_dir = ", r"^ *script_dir = .*", lambda match: "script_dir = '%s'" % deck_dir),
    ]
    with open(kit_deck) as source:
        lines = source.read().split("\n")
    counts = [0] * len(substitutions)
    for number, line in enumerate(lines):
        for index, (_, pattern, replace) in enumerate(substitutions):
            line, hits = re.subn(pattern, replace, line, count=1)
            counts[index] += hits
        lines[number] = line
    for (text, _, _), hits in zip(substitutions, counts):
        if hits == 0:
            fail("the kit's deck %s has no line with '%s', so the strict copy cannot be made" % (kit_deck, text))
    deck = os.path.join(build, "strict.drc")
    with open(deck, "w") as out:
        out.write("\n".join(lines))
    print("check-antenna: wrote %s (%s lines changed)" % (deck, "+".join(str(hits) for hits in counts)), flush=True)
    return deck


def run_klayout(deck, gds, topcell, report, log_path, threads, timeout):
    command = ["klayout", "-b", "-r", deck, "-rd", "input=" + gds, "-rd", "topcell=" + topcell, "-rd",
               "report=" + report, "-rd", "threads=%d" % threads]
    print("check-antenna: klayout on %s (%s), %d threads, time-out %d s, log %s" % (gds, topcell, threads, timeout,
                                                                                log_path), flush=True)
    started = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        fail("klayout could not be started: %s" % error)
    log = open(log_path, "w")

    # Copy the deck's output to the log and echo its steps
    def follow():
        for line in process.stdout:
            log.write(line)
            message = line.rstrip().split(" : ", 1)[-1]
            if PROGRESS.search(message):
                print("check-antenna: [%6.0f s] %s" % (time.time() - started, message), flush=True)

    reader = threading.Thread(target=follow, daemon=True)
    reader.start()
    # Wait, with a note every five minutes
    status = None
    while status is None:
        left = started + timeout - time.time()
        if left <= 0:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            reader.join()
            log.close()
            fail("klayout did not finish within %d s, see %s" % (timeout, log_path))
        try:
            status = process.wait(timeout=min(300, left))
        except subprocess.TimeoutExpired:
            print("check-antenna: [%6.0f s] klayout still running" % (time.time() - started), flush=True)
    reader.join()
    log.close()
    elapsed = time.time() - started
    with open(log_path) as text:
        lines = text.readlines()
    if status != 0:
        for line in lines[-15:]:
            print("  " + line.rstrip())
        fail("klayout exited %d after %.1f s, see %s" % (status, elapsed, log_path))

    # Fail on errors that klayout logs while exiting 0
    # A report that cannot be saved is logged as ERROR at clean-up, and the exit status stays 0.
    errors = [line.rstrip() for line in lines if line.startswith("ERROR")]
    if errors:
        for line in errors[:10]:
            print("  " + line)
        fail("klayout logged %d errors after %.1f s, see %s" % (len(errors), elapsed, log_path))
    print("check-antenna: klayout finished in %.1f s" % elapsed, flush=True)
    return elapsed


def ratio_name(rule):
    family, _, layer = rule.partition("_")
    if family in ("Ant.b", "Ant.e") and layer in METALS:
        return "m1_ratio" if layer == "Metal1" else "sum_m1_" + METALS[layer]
    if family in ("Ant.d", "Ant.f") and layer in VIAS:
        return "sum_v1" if layer == "Via1" else "sum_v1_" + VIAS[layer]
    return None


def read_report(report, topcell):
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail("cannot read the report %s: %s" % (report, error))
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        fail("%s is not a complete report database" % report)
    if root.findtext("top-cell") != topcell:
        fail("%s is for top cell %r, not %r" % (report, root.findtext("top-cell"), topcell))

    # Read the rules and their limits
    limits = {}
    for category in root.find("categories"):
        name = category.findtext("name")
        if not name:
            fail("%s has a rule without a name" % report)
        found = re.search(r"[=:]\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", category.findtext("description") or "")
        limits[name] = float(found.group(1)) if found else None
    missing = [rule for rule in REQUIRED_RULES if rule not in limits]
    if missing:
        fail("%s lacks the rules %s, so the deck did not run in full" % (report, " ".join(missing)))

    # Place every cell in the top cell
    placements = {}
    for cell in root.find("cells") if root.find("cells") is not None else []:
        references = []
        for reference in cell.iter("ref"):
            try:
                references.append((reference.findtext("parent"), kdb.DCplxTrans.from_s(reference.findtext("trans"))))
            except (RuntimeError, TypeError):
                fail("cannot read a reference of cell %s in %s" % (cell.findtext("name"), report))
        placements[cell.findtext("name")] = references

    def to_top(cell, depth=0):
        if cell == topcell:
            return [kdb.DCplxTrans()]
        if cell not in placements or depth > 50:
            fail("cell %s of %s cannot be placed in %s" % (cell, report, topcell))
        return [trans * inner for parent, trans in placements[cell] for inner in to_top(parent, depth + 1)]

    # Read the items
    items = []
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in limits:
            fail("%s has an item of the unknown rule %r" % (report, rule))
        shapes, values = [], {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            found = VALUE.match(text)
            if not found:
                fail("cannot parse the value %r of a %s item in %s" % (text, rule, report))
            tag, kind, body = found.groups()
            if kind in GEOMETRY:
                try:
                    shapes.append(GEOMETRY[kind].from_s(body).bbox())
                except RuntimeError:
                    fail("cannot parse the %s %r of a %s item in %s" % (kind, body, rule, report))
            elif kind == "float" and tag:
                try:
                    values[tag] = float(body)
                except ValueError:
                    fail("cannot parse the value %r of a %s item in %s" % (text, rule, report))
            elif kind in ("string", "text") and tag:
                values[tag] = body
            else:
                fail("cannot parse the value %r of a %s item in %s" % (text, rule, report))
        if not shapes:
            fail("a %s item in %s has no marker shape" % (rule, report))
        box = kdb.DBox()
        for shape in shapes:
            box += shape
        for trans in to_top(item.findtext("cell")):
            items.append({"rule": rule, "box": trans * box, "values": values})
    return limits, items


def name_gates(gds, topcell, items):
    print("check-antenna: reading %s to name the instances at %d items" % (gds, len(items)), flush=True)
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(topcell)
    gatpoly = layout.find_layer(5, 0)
    for item in items:
        item["instance"] = "in " + topcell
        if top is None or gatpoly is None:
            continue
        for instance in top.each_overlapping_inst(item["box"]):
            inner = instance.dcplx_trans.inverted() * item["box"]
            if kdb.Region(instance.cell.begin_shapes_rec_overlapping(gatpoly, inner)).is_empty():
                continue
            name = instance.property(1)
            item["instance"] = "in %s (%s)" % (name, instance.cell.name) if name else "in " + instance.cell.name
            break


def main():
    parser = argparse.ArgumentParser(description="Antenna check of a GDS with a strict copy of the kit's deck")
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--build", required=True, help="folder for the deck, log and report")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--allow", type=float, default=220.0,
                        help="cumulative metal ratio that may stand above the deck's limit")
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    args = parser.parse_args()

    print("check-antenna: start on %s, top cell %s" % (args.gds, args.topcell), flush=True)
    if not os.path.isfile(args.gds):
        fail("no GDS %s" % args.gds)
    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        fail("no antenna deck %s" % kit_deck)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)
    deck = strict_deck(kit_deck, build)

    # Run the strict deck
    report = os.path.join(build, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    elapsed = run_klayout(deck, os.path.abspath(args.gds), args.topcell, report, os.path.join(build, "klayout.log"),
                          args.threads, args.timeout)
    if not os.path.isfile(report):
        fail("klayout wrote no report %s" % report)
    limits, items = read_report(report, args.topcell)
    print("check-antenna: %s has %d rules and %d items" % (report, len(limits), len(items)), flush=True)
    if items:
        name_gates(args.gds, args.topcell, items)

    # Sort the items into standing and failing
    summary = {rule: {"items": 0, "standing": 0, "failing": 0, "worst": None} for rule in limits}
    over, unread = 0, 0
    for item in items:
        rule = item["rule"]
        key = ratio_name(rule)
        ratio = item["values"].get(key) if key else None
        if not isinstance(ratio, float) or not math.isfinite(ratio):
            verdict, ratio_text, ratio = "FAIL", "no ratio", None
            unread += 1
        # Let only the cumulative metal ratio stand above its limit, because the via and gate limits lie far
        # below the allowance.
        elif rule.startswith(("Ant.b_", "Ant.e_")) and ratio <= args.allow:
            verdict, ratio_text = "STANDS", "ratio %.1f" % ratio
        else:
            verdict, ratio_text = "FAIL", "ratio %.1f" % ratio
            over += 1
        entry = summary[rule]
        entry["items"] += 1
        entry["standing" if verdict == "STANDS" else "failing"] += 1
        if ratio is not None and (entry["worst"] is None or ratio > entry["worst"]):
            entry["worst"] = ratio
        center = item["box"].center()
        print("%-6s %-16s %-12s at (%.3f, %.3f) um %s" % (verdict, rule, ratio_text, center.x, center.y,
                                                          item.get("instance", "")), flush=True)

    # Summarize by rule
    print("check-antenna: %-16s %8s %6s %9s %8s %8s" % ("rule", "limit", "items", "standing", "failing", "worst"))
    for rule, entry in summary.items():
        limit = "%g" % limits[rule] if limits[rule] is not None else "-"
        worst = "%.1f" % entry["worst"] if entry["worst"] is not None else "-"
        print("check-antenna: %-16s %8s %6d %9d %8d %8s" % (rule, limit, entry["items"], entry["standing"],
                                                           entry["failing"], worst))

    standing = sum(entry["standing"] for entry in summary.values())
    if over or unread:
        rules = " ".join(rule for rule, entry in summary.items() if entry["failing"])
        fail("%d items fail and %d have no ratio, in %s, with %d standing up to %g, klayout %.1f s"
             % (over, unread, rules, standing, args.allow, elapsed))
    print("check-antenna: PASS %s (%s), %d rules, %d items standing up to %g, klayout %.1f s"
          % (args.gds, args.topcell, len(limits), standing, args.allow, elapsed), flush=True)


if __name__ == "__main__":
    main()
