# Electrical repair rounds

import os
import re
import shutil
import subprocess
import sys

# Usage: eco_rounds.py INPUT_DB OUTPUT_DB
# A repair on the routed wires reroutes what it touched and adds diodes, so each round is judged on an extraction of
# its own result. If misses are left after the last round, the database is still written and sign-off judges them.
input_db, output_db = sys.argv[1], sys.argv[2]
build = os.environ["BUILD_DIR"]
rounds = int(os.environ["ECO_ELECTRICAL_ROUNDS"])
openroad = ["openroad", "-no_init", "-no_splash", "-exit"]


def run(script, log, **extra):
    environment = dict(os.environ, **extra)
    with open(os.path.join(build, "logs", log), "w") as out:
        process = subprocess.Popen(openroad + [script], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
        text = []
        for line in process.stdout:
            out.write(line)
            text.append(line)
        status = process.wait()
    if status:
        sys.exit("eco_rounds: %s exited %d, see logs/%s" % (script, status, log))
    return "".join(text)


# Extract, count and repair until a round finds nothing
current = input_db
route_report = os.path.join(build, "reports", "eco_drc.rpt")
for number in range(1, rounds + 2):
    tag = "electrical_%d" % number
    run("flow/extract.tcl", tag + "_extract.log", INPUT_DB=current, SPEF_PREFIX=tag)
    repair = number <= rounds
    text = run("flow/eco_electrical.tcl", tag + ".log", INPUT_DB=current, SPEF_PREFIX=tag, ROUND_TAG=tag,
               ROUND_REPAIR="1" if repair else "0", OUTPUT_DB=os.path.join(build, tag + ".odb"),
               ROUTE_REPORT=route_report)
    found = re.search(r"^ROUND \S+ misses: slew (\d+) capacitance (\d+) fanout (\d+) markers (\d+) setup (\d+)$",
                      text, re.M)
    if not found:
        sys.exit("eco_rounds: no count of misses in logs/%s.log" % tag)
    slew, capacitance, fanout, markers, setup = (int(value) for value in found.groups())
    print("%s: %d slew, %d capacitance and %d fanout misses, %d nets with router markers, %d setup misses on %s"
          % (tag, slew, capacitance, fanout, markers, setup, os.path.basename(current)), flush=True)
    if slew + capacitance + fanout + markers + setup == 0:
        shutil.copyfile(current, output_db)
        print("STAGE eco_electrical: no miss after %d repair rounds" % (number - 1))
        sys.exit(0)
    if not repair:
        break

    # A round that changed nothing leaves the rest to sign-off
    if re.search(r"^ROUND \S+: no change$", text, re.M):
        shutil.copyfile(current, output_db)
        print("STAGE eco_electrical: %d slew, %d capacitance and %d fanout misses and %d setup misses that no repair "
              "here can take, after %d repair rounds; see reports/%s_before.txt" % (slew, capacitance, fanout, setup,
                                                                               number - 1, tag))
        sys.exit(0)
    current = os.path.join(build, tag + ".odb")
    route_report = os.path.join(build, "reports", tag + "_drc.rpt")
shutil.copyfile(current, output_db)
print("STAGE eco_electrical: %d slew, %d capacitance and %d fanout misses, %d nets with router markers and %d setup "
      "misses left after %d repair rounds; see reports/%s_before.txt" % (slew, capacitance, fanout, markers, setup,
                                                                        rounds, tag))
